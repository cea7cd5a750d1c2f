Outline at 46%, port registers on the free mean, and the tree repair in a session of its own
============================================================================================

Run G, the layout of RTL 6173463, failed the port skew at SS that run E had met, missed hold at
SS, was worse than the listed setup and clock-layer figures, and started at 47.34% in the outline
frozen for RTL 300fbfd. The outline and the tree stage change, so run H lays the block out again
from the floorplan on the unchanged synthesis of RTL 6173463.

Outline
-------

The locked limits now allow a die of up to 26,160 um2, the outline at 46% of the synthesis of RTL
6173463. The core is 583 rows (157.41 um) and the die 161.73 um. The floorplan stage prints:

.. code-block:: text

   FLOORPLAN cells 9068.8 um2 macros 2340.8 um2 core 157.410 um square die 161.730 um utilisation 46.05%

The pins, the SRAMs, the fences and the grid are placed from the outline by their scripts, so
they follow it: the north and east pins spread over 0.49 um instead of 0.48 um, the SRAMs keep
their distances from the edges, and the fences still fill to 51.7% and 51.5%. The keep-out is
(136.73, 136.73) to (161.73, 161.73) um. The VDD and VSS bumps of the 50 um grid still number nine
each. ``make check`` again fails on any starting utilisation other than 46% (within half a
point), with no listed miss, and its new bad case ``tests/cases/floorplan_outline_575_rows.tcl``,
which reads the 575-row core, fails with
``FLOORPLAN FAIL starting utilisation 47.34%, not 46%``.

Port registers on the free mean
-------------------------------

Run G's tree stage aimed each clock gate up to 30 ps off the free mean by the setup slack of the
paths that its registers launch and capture. The receive gates of the five input units and the
ten output-register gates of ``u_tx_pins`` launch tighter paths than they capture, so they were
aimed 30 ps early, and with them the port registers: run G's sign-off read them up to 74.5 ps
from the mean at SS, against the 62.5 ps that the check allows. The port budgets count from the
mean register arrival, so a gate that clocks a port register now stays on the free mean. The
stage finds the port registers through the buffers and inverters next to the link ports (1,330
registers; the stage stops below 1,000), and the log shows the offsets:

.. code-block:: text

   CTS port registers 1330
   CTS gate offset u_input_l.u_gate_rx.u_cell: capture 959.7 ps, launch -14.6 ps, offset +0.0 ps
   CTS gate offset u_tx_pins.gen_output[0].u_gate_word0.u_cell: capture 884.1 ps, launch 154.0 ps, offset +0.0 ps

The first try of the stage matched the timer's register names against the database's, which
escape the brackets, found no port register among a gate's cells and left the offsets at -30 ps;
it was stopped at its log line and mended before the tree was built.

Tree repair in a session of its own
-----------------------------------

On run H's placement the tree stage stopped twice alike, at the start of its first
``repair_design``, with a segmentation fault in ``odb::dbModITerm::getParent`` called from
``sta::dbNetwork::findFlatDbNet``. The database written just before that command, read in a new
session, repaired to its end. The stage is therefore split: ``flow/cts.tcl`` builds, balances and
legalises the tree, writes ``4_1_cts_tree.odb`` and stops; ``flow/cts_repair.tcl`` reads it, reads
the constraints over the built tree and repairs. The commands and their order are those of the
one stage before. Run H's tree database is the one written by the second of the two failed
sessions, which had the same script up to that point.

Run H
-----

Run H is ``make gds`` at this flow from the floorplan on, on the synthesis of RTL 6173463 (71,892
cells), on twelve threads after the placement. The placement and its repair met setup on their
estimate (``wns max 0.00`` after the three repair rounds). After the tree:

.. code-block:: text

   CTS gate balance pass 2, 19 gates moved: gated registers off the free mean by 9.5 ps on average, 41.6 at most
   CTS clk_noc register arrival 331.8 to 439.4 ps, mean 384.3

On the tree database, with placement parasitics, the 1,330 port registers lie within 41.2 ps of
the mean register arrival. The tree repair ended with setup met and hold at +0.01 ps at SS; the
hold stage left -0.92 ps at FF. The global route:

.. code-block:: text

   GRT after the first global route: 42 nets with detours, 4439 um over their half-perimeters
   worst slack max -34.52
   worst slack min 10.34
   GRT after the second global route: 10 nets with detours, 1186 um over their half-perimeters
   [INFO GRT-0018] Total wirelength: 978709 um
   tns max -8.52
   wns max -8.52
   worst slack min 16.65

One endpoint missed setup there, ``u_input_n.u_sram_word0`` ``wdata_in[57]`` (-8.5 ps); the next
had +17.4 ps. Run G had read -32.6 ps at the same point. The detailed route reached no marker after
30 iterations in 83.6 minutes (35.7 GB at peak), with 810,084 um of wire and 1,163,697 vias:

.. code-block:: text

   iteration   0     1     2     3    4    5    6    7    8    9   10   11   12   13  14  15  19  29
   markers  47431 16513 15345  2307  863  518  378  243  193  154  119   62   24   10   6   5   1   0

With the threshold-voltage swaps alone (``ECO_REPAIR`` = 0, two rounds), the final database read
setup +18.2 ps and hold +2.9 ps at SS, but hold -8.6 ps at FF on 81 endpoints, most of them
receive registers of ``u_input_s`` behind their input buffers. Their gates are now aimed at the
free mean, where run G aimed them 30 ps before it, and run G's worst FF hold was -4.4 ps, on SRAM
write inputs. The whole sign-off run on that database read:

.. code-block:: text

   FAIL  clocks       16 of 17 items passed, 1670 s
           fail pending/*: nothing fails under the pending row gaillardia_rtr:clocks: remove the row
   SIGNOFF FAIL gaillardia_rtr (not signed off): 23 passed; failed: clocks; open: power, ir, slack, electrical; ...

Its port skew items passed at every corner: 53.7 ps at SS, 40.1 ps at TT and 34.0 ps at FF, with
0 of 1,353 port registers over 62.5 ps. The worst is
``u_input_l.g_config.request_table[83]``, 53.7 ps before the mean at SS: the sign-off counts 1,353
port registers, the tree stage's search 1,330, and the local unit's request table, which takes
the port's flit through its enable, is not among the stage's, so its gate keeps its -30 ps aim.
The pending row of the port skew is removed.

The ECO stage now buffers the fast corner's hold endpoints before the swaps
(``ECO_REPAIR`` = hold, ``flow/eco_repair.tcl``): a BUFx2 of RVT in front of each pin that misses
hold at FF, two where it misses by more than 10 ps, when the slow corner's setup slack there
covers them. The changed nets and the nets of the cells beside the new buffers are routed again.
The stage's first try ran beside the sign-off run and a second ECO stage that a check's ``make``
had started on the same stale stamp; the machine ran out of memory and killed its router. Run
alone:

.. code-block:: text

   ECO REPAIR 139 buffers on 134 fast-corner hold endpoints, 0 left for want of setup slack, 0 not found:
   ECO REPAIR 273 nets changed, 847 nets of neighbouring cells, 574 wires taken off here

The router stopped twice with DRT-1231 on a scan-enable pin beside a new buffer
(``u_input_s.read_flit[20]`` SE, then ``u_switch_a/grant_word[8]`` SE); each time the stuck net's
wire was taken off and a new session routed it, and the second reached no marker in 20.8 minutes
(1,170, 85, 25, 1, 1, 0).

The swap rounds that follow then read:

.. code-block:: text

   ECO CHECK func SS setup 18.2 ps hold 14.7 ps slew 190 capacitance 0 fanout 0 unclocked 0 fail
   ECO CHECK func TT setup 338.7 ps hold 15.8 ps slew 63 capacitance 0 fanout 0 unclocked 0 fail
   ECO CHECK func FF setup 466.5 ps hold 0.1 ps slew 36 capacitance 0 fanout 0 unclocked 0 fail
   ECO compare to stall 177.3 ps, clock-gate enables 189.4 ps
   ECO SRAM inputs hold 50.4 ps, setup 18.2 ps, read paths setup 28.5 ps

Checks of the final database
----------------------------

Each was run by its ``make`` target on run H's ``6_final.odb`` and ``6_final.spef``.

.. code-block:: text

   TIMING func SS setup worst 18.2 ps, total 0.000 ns, 0 violating endpoints
   TIMING func SS hold worst 8.2 ps, total 0.000 ns, 0 violating endpoints
   TIMING func SS transition 190 pins over their limit
   TIMING func FF hold worst 0.1 ps, total 0.000 ns, 0 violating endpoints
   TIMING func FF transition 36 pins over their limit
   TIMING func SS clock clk_noc mean register arrival 360.9 ps, transition at the pin 16.2 ps
   CLOCK TRANSITION FAIL 29 pins over 50.0 ps, worst 68.3 ps at u_switch_b/gen_comm_input[3].u_gate.u_cell/CLK on clkbuf_twin_net_gate_clkbuf_1_0_0_clk_noc_regs, clk_noc, driver clkbuf_twin_gate_clkbuf_1_0_0_clk_noc_regs BUFx24_ASAP7_75t_L, fanout 12, span 146.6 um, 155.1 um routed
   CLOCK LAYERS 348 nets above the leaf buffers, 1328 leaf nets
   CLOCK LAYERS wire length in um, upper: M1 0, M2 179, M3 306, M4 317, M5 516, M6 5051, M7 4233; leaf: M1 0, M2 2145, M3 4517, M4 3882, M5 1318, M6 2518, M7 1393
   CLOCK LAYERS FAIL 90 findings
   IR VDD worst drop 17.00 mV (2.70% of 0.63 V), average 3.70 mV, 79.70 mW through 367349 pins
   IR VSS worst drop 16.30 mV (2.59% of 0.63 V), average 3.12 mV, 79.70 mW through 367349 pins
   SCAN PASS
   FLOORPLAN core 157.410 um square, starting utilisation 46.05%, now 62.52%
   FLOORPLAN cells 102001, SLVT 13.4%
   FLOORPLAN PASS
   LOCKSTEP copy A 19139 cells 2044 registers, copy B 18522 cells 2044 registers

- Setup and hold are met at every corner in both modes. The SRAM write inputs, run G's worst
  paths, keep +18.2 ps at SS, and the SRAM read paths +28.5 ps.
- 190 pins stay over the transition limits at SS, against 317 in run G; the worst, 254.5 ps, is
  on a placement buffer of copy A.
- The clock transition misses at 29 pins, inputs of tree buffers (20) and clock gates (9); the
  worst is a twin that drives twelve loads over 155 um. Register clock pins read 46.4 ps at worst
  and SRAM clock pins 27.5 ps.
- 90 clock nets above the leaves keep wire below M6 away from their pins, against 78 in run E and
  89 in run G. Before the detailed route, the global route gave those 348 nets guides on M6 and
  M7 apart from 221 um on M5 and 41 um on M4 (8 nets with a guide longer than 3 um below M6), so
  the wire below M6 is the detailed router's, most of it short steps on M5 and M3. No change was
  made for it in this run.
- Scan shifts through all eight chains of 1,310 flops of the final netlist, and every signal pin
  is where the pin stage put it (1,363 shapes compared box for box). ``make views-check`` passes:
  the keep-out holds no cell and no wire below M5, and the abstract leaves it open to the north
  and east edges.

Placement of the SRAM write paths
---------------------------------

Run G's worst paths, from the receive registers of ``u_input_n`` to its SRAM's write inputs,
crossed the die twice: part of that unit's route and ECC logic stood by the south edge, below
``u_input_s``'s SRAMs, 140 um from its registers and SRAM, from the global placement on. On run
H's global placement the same structure shows: the worst estimated paths there start at
``u_config.node_y[2]``, by the south edge, and a decoded copy of it is buffered through
(85, 141) um to the route logic of ``u_input_e``, ``u_input_n`` and ``u_input_s``; the placement's
repair met setup on its estimate, and the routed block meets it. Two tries to keep that logic
beside its unit were judged at global placement only and not taken: leaving the loads of
``u_config``'s registers out of the placer's first pass took run H's estimated setup there from
-190 to -607 ps, and a least-wire relaxation of the cells outside the fences, computed on run G's
global placement, would have moved 14,110 cells by more than 50 um rather than the stray group
alone.

Sign-off
--------

The whole sign-off run (signoff 1.6d, ``--record``) on run H's final database, with the pending
rows of the port skew and of the slack removed:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 364 s
   OPEN  electrical   7 of 13 items passed, 358 s
           fail slew/func/SS: 190 pins over; worst u_switch_a/place39049/A 0.2545 ns (at most 0.09), ...
   OPEN  power        0 of 1 items passed, 459 s
   OPEN  ir           0 of 1 items passed, 459 s
   PASS  clocks       16 of 16 items passed, 1498 s
   SIGNOFF OPEN gaillardia_rtr (not signed off): 25 passed; open: power, ir, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures read setup +18.2 ps and hold +0.1 ps. Power and IR met the same refusal of the locked
SRAM power (``macro_mw`` = -2.43) as on every routed database before. A clean-clone run of
``.ci/run`` with an empty HOME passed at commit 488c036 in 10.5 minutes beside this run.
