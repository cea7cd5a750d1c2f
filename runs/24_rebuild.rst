Rebuild from the committed files, clock nets routed again by the ECO, and register swaps for hold
=================================================================================================

Run I is ``make views`` on a new machine with an empty ``build`` folder: every result from
synthesis to the GDS and the views is rebuilt from the committed files, on eight threads up to
the placement and twelve after it. The RTL is 6173463, as in run H. Up to the ECO stage the flow
is run H's (commit 8b14810), and the rebuild repeats run H: 46.05% at the floorplan, the same
tree (gated registers within 41.6 ps of the free mean after two balance passes, register arrival
331.8 to 439.4 ps), -8.52 ps after the second global route, and a detailed route with the same
markers at every iteration (47,431 at the first, none after the 30th), 810,084 um of wire and
1,163,697 vias, in 85.1 minutes. The ECO stage's checks before its repair read as run H's.

The ECO stage now also routes again the clock nets that the layer check lists, and a new stage
after it swaps registers that miss hold at the fast corner.

The clock nets below M6
-----------------------

Run H kept wire below M6 away from the pins on 90 of the 348 clock nets above the leaf buffers,
although the global route had given those nets guides on M6 and M7 apart from 221 um on M5 and
41 um on M4. The wire below M6 is the detailed router's, which steps down where a track on M6 or
M7 is taken, and the router has no layer range for a single net. So the ECO's repair round now
takes the wires off the nets that the check lists and routes them again from their guides, in the
same detailed route as the hold buffers' nets. The check (``scripts/clock_layers.tcl``) writes the
names of the nets it lists to the file that ``CHECK_LIST`` names, and the ECO stage runs it on the
routed database before the repair round.

Tried first alone on run H's ECO database (the 90 nets' wires destroyed and ``detailed_route``
from the old guides, twelve threads), the router reached no marker in 25.8 minutes and the check
read 76 findings, with 165, 285, 297 and 501 um on M2 to M5 away from the pins. In run I the
router stopped twice with ``DRT-1231`` on the scan-enable pins that stopped run H's ECO route
(``u_input_s.read_flit[20]``, then ``u_switch_a/grant_word[8]``), and the third session reached no
marker after six iterations (1,800, 122, 32, 2, 2, 0) in 27.6 minutes. On the ECO stage's
database:

.. code-block:: text

   CLOCK LAYERS wire length in um, upper: M1 0, M2 165, M3 286, M4 298, M5 501, M6 5083, M7 4283; ...
   CLOCK LAYERS FAIL 78 findings

The findings left are short steps on M5 between two M6 tracks, and runs of 2 to 7 um on M3 and M4
beside the pins of a buffer.

Registers that miss hold at the fast corner
-------------------------------------------

After the ECO stage's two swap rounds, hold at FF read -2.3 ps in the functional mode, on 22
receive registers of ``u_input_e``, each behind an input buffer and up to three hold buffers, all
BUFx2 of RVT. Their clock runs through ``clkbuf_twin_gate_clkbuf_1_1_0_clk_noc_regs``, whose net
the route took again, and reached the registers 35 ps after the mean register arrival at FF. The
ECO's swaps keep register masters, and its second round swapped none of its 88 candidates. An RVT register has the footprint and pins of the LVT one and a shorter hold time;
swapped in a query session, the 22 registers took the worst hold at FF to +0.02 ps without
changing setup at SS.

The new stage (``flow/eco_flops.tcl``, ``make eco_flops``) lists, at FF in each mode, the LVT and
SLVT registers whose data input has under 2 ps of hold slack, and makes RVT those whose output has
40 ps of setup slack at SS. Its first form swapped them all and took back, in the same session,
those whose pins then read under 0 of setup; that session read -1054.9 ps of setup after its swaps,
while a new session on the written database read +11.2 ps, so the stage now judges only the
written database, in new sessions. With all 111 swapped, setup at SS read -10.7 ps and the stage
stopped, as it must. Run I's stage:

.. code-block:: text

   FLOPS func FF hold -2.3 ps: 131 endpoints under 2 ps, 111 LVT or SLVT registers
   FLOPS shift FF hold 0.8 ps: 3 endpoints under 2 ps, 0 LVT or SLVT registers
   FLOPS func SS 109 registers to RVT, 2 kept for setup
   FLOPS func FF after the swaps: hold 0.1 ps
   FLOPS shift FF after the swaps: hold 0.8 ps
   FLOPS func SS after the swaps: setup 11.2 ps

Setup at SS falls from +19.4 to +11.2 ps, on the write inputs of ``u_input_l``'s first SRAM,
whose paths start at the swapped receive registers.

The electrical repair in the ECO
--------------------------------

Run H left 190 pins over the transition limits at SS, all of them data pins against the 90 ps
limit. On run H's final database, ``repair_design`` with a 10% slew margin added 464 buffers and
left 36 pins over on its estimate; with a 20% margin it added 1,517 buffers, and with a maximum
wire length of 40 um 3,522 buffers and -42 ps of setup, so neither was taken. On run H's database
before the ECO, the 10% repair added 535 buffers and resized 140 cells, and setup at SS fell from
-3.17 to -35.4 ps on the compare paths into the input units' ``initial_index`` registers; a setup
repair after it took it to +10.9 ps with 19 swaps. A BUFx4f half way between the driver and the
loads over the limit, on each net whose input pins stayed over it, took the pins over from 51 to
16 (24 buffers); most of those nets are inputs that fan out to both copies.

That repair ran as ``ECO_REPAIR=electrical`` on run H's routed database: 1,553 nets changed,
8,421 nets of neighbouring cells and 6,868 wires taken off. The router stopped twice with
``DRT-1231`` on the same scan-enable pins as above, and the third session went from 36,653 markers
to 267 after 12 iterations, at about 7 minutes an iteration, with every marker in the centre of
the block (x and y from 70 to 90 um). The machine stopped during the 13th iteration, and its
results were lost with it. A repair whose neighbours make the ECO's route almost a whole detailed
route is not the default: ``ECO_REPAIR=electrical`` stays in the flow as an option, and the
default stays ``hold``.

Checks of the final database
----------------------------

Each was run by its ``make`` target on run I's ``6_final.odb`` and ``6_final.spef``.

.. code-block:: text

   TIMING func SS setup worst 11.2 ps, total 0.000 ns, 0 violating endpoints
   TIMING func SS hold worst 9.7 ps, total 0.000 ns, 0 violating endpoints
   TIMING func SS transition 198 pins over their limit
   TIMING func FF hold worst 0.1 ps, total 0.000 ns, 0 violating endpoints
   TIMING func FF transition 36 pins over their limit
   TIMING func SS clock clk_noc mean register arrival 362.0 ps, transition at the pin 16.2 ps
   CLOCK TRANSITION FAIL 29 pins over 50.0 ps, worst 62.8 ps at u_switch_b/gen_comm_input[3].u_gate.u_cell/CLK on clkbuf_twin_net_gate_clkbuf_1_0_0_clk_noc_regs, clk_noc, driver clkbuf_twin_gate_clkbuf_1_0_0_clk_noc_regs BUFx24_ASAP7_75t_L, fanout 12, span 146.6 um, 155.3 um routed
   CLOCK LAYERS 348 nets above the leaf buffers, 1328 leaf nets
   CLOCK LAYERS wire length in um, upper: M1 0, M2 165, M3 286, M4 298, M5 501, M6 5083, M7 4283; leaf: M1 0, M2 2145, M3 4517, M4 3882, M5 1318, M6 2518, M7 1393
   CLOCK LAYERS FAIL 78 findings
   IR VDD worst drop 17.00 mV (2.70% of 0.63 V), average 3.70 mV, 79.60 mW through 367349 pins
   IR VSS worst drop 16.30 mV (2.59% of 0.63 V), average 3.12 mV, 79.60 mW through 367349 pins
   SCAN PASS
   FLOORPLAN core 157.410 um square, starting utilisation 46.05%, now 62.52%
   FLOORPLAN cells 102001, SLVT 13.4%
   FLOORPLAN PASS
   LOCKSTEP copy A 19139 cells 2044 registers, copy B 18522 cells 2044 registers

- Setup and hold are met at every corner in both modes. Setup at SS is 7 ps below run H's, on the
  SRAM write paths that start at the swapped receive registers.
- 198 pins stay over the transition limits at SS, against 190 in run H. The 8 more are the nets
  of three receive registers of ``u_input_l`` (``in_flit[54]``, ``[35]`` and ``[32]``), which the
  register stage made RVT for the fast corner's hold: their outputs read 104.5, 94.8 and 92.8 ps
  at SS, where their LVT forms read 84.4, 76.5 and 74.9 ps. The stage did not look at transitions.
- The clock transition misses at 29 pins, inputs of tree buffers (19) and clock gates (10); the
  worst, 62.8 ps against run H's 68.3, is on the same twin net, whose wire the ECO routed again.
- 78 clock nets above the leaves keep wire below M6 away from their pins, against 90 in run H.
- Scan shifts through all eight chains of the final netlist, and ``make views-check`` passes.

Sign-off
--------

The whole sign-off run (signoff 1.6d, ``--record``) on run I's final database:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 604 s
   OPEN  electrical   7 of 13 items passed, 600 s
           fail slew/func/SS: 198 pins over; worst u_switch_a/place39049/A 0.2545 ns (at most 0.09), ...
   OPEN  power        0 of 1 items passed, 848 s
           error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero ...
   OPEN  ir           0 of 1 items passed, 848 s
   PASS  clocks       16 of 16 items passed, 2001 s
   SIGNOFF OPEN gaillardia_rtr (not signed off): 25 passed; open: power, ir, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The port registers lie within 55.0 ps of their mean at SS (362.0 ps), 41.3 ps at TT and 35.1 ps at
FF, with 0 of 1,353 over 62.5 ps; the worst is again ``u_input_l.g_config.request_table[83]``.
Power and IR met the same refusal of the locked SRAM power (``macro_mw`` = -2.43) as on every
routed database before. The pending rows of electrical, clock transition and clock layers now
give run I's figures.

Run J: the register stage with a transition guard
-------------------------------------------------

The register stage now also leaves a register alone when its output transition at SS, times
1.25, would pass the 90 ps data limit: the RVT forms read 1.23 to 1.24 times the LVT forms in
run I. Run J is run I's ECO database taken through that stage, then the finish stage, the GDS and
the views; nothing before the stage ran again.

.. code-block:: text

   FLOPS func FF hold -2.3 ps: 131 endpoints under 2 ps, 111 LVT or SLVT registers
   FLOPS shift FF hold 0.8 ps: 3 endpoints under 2 ps, 0 LVT or SLVT registers
   FLOPS func SS 106 registers to RVT, 5 kept for setup or transition
   FLOPS func FF after the swaps: hold 0.1 ps
   FLOPS shift FF after the swaps: hold 0.8 ps
   FLOPS func SS after the swaps: setup 19.4 ps

The checks of run J's final database, each by its ``make`` target:

.. code-block:: text

   TIMING func SS setup worst 19.4 ps, total 0.000 ns, 0 violating endpoints
   TIMING func SS hold worst 9.7 ps, total 0.000 ns, 0 violating endpoints
   TIMING func SS transition 188 pins over their limit
   TIMING func FF hold worst 0.1 ps, total 0.000 ns, 0 violating endpoints
   TIMING func FF transition 36 pins over their limit
   CLOCK TRANSITION FAIL 29 pins over 50.0 ps, worst 62.8 ps at u_switch_b/gen_comm_input[3].u_gate.u_cell/CLK ...
   CLOCK LAYERS FAIL 78 findings
   IR VDD worst drop 17.00 mV (2.70% of 0.63 V), average 3.70 mV, 79.60 mW through 367349 pins
   IR VSS worst drop 16.30 mV (2.59% of 0.63 V), average 3.12 mV, 79.60 mW through 367349 pins
   FLOORPLAN cells 102001, SLVT 13.4%
   LOCKSTEP copy A 19139 cells 2044 registers, copy B 18522 cells 2044 registers
   SCAN PASS
   VIEWS PASS layout
   VIEWS PASS netlist and constraints
   VIEWS PASS liberty

Setup at SS is back at +19.4 ps, and 188 pins are over the transition limits at SS, 2 fewer than
run H's 190 and as many as the ECO stage's last check. The whole sign-off run (signoff 1.6d,
``--record``) on run J's final database:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 405 s
   OPEN  electrical   7 of 13 items passed, 399 s
           fail slew/func/SS: 188 pins over; worst u_switch_a/place39049/A 0.2545 ns (at most 0.09), ...
   OPEN  power        0 of 1 items passed, 515 s
   OPEN  ir           0 of 1 items passed, 515 s
   PASS  clocks       16 of 16 items passed, 1426 s
   SIGNOFF OPEN gaillardia_rtr (not signed off): 25 passed; open: power, ir, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The port registers lie within 55.0 ps of their mean at SS, 41.3 ps at TT and 35.1 ps at FF, as in
run I, and power and IR met the same refusal of the locked SRAM power. The pending rows give run
J's figures.
