Configuration repairs, keep-out at the die corner and clock transition at SS
============================================================================

Three faults of the RTL against the interface specification, one fault of the floorplan's
keep-out and an unmeasured target are mended together here, so that the block is laid out once.
The RTL changes at 6173463 and the floorplan changes, so run G lays the block out again from
synthesis.

RTL repairs
-----------

- A replayed configuration read returned the registers as they stood at the replay, because
  ``rtr_config`` computes the read data at every read of the slot. A read of ``CE_COUNT`` behind an
  ``INJECT`` write and ahead of a clear of that count came back as 0 and the clear erased the
  count. ``u_input_l`` now keeps the response data of each request's first execution per slot
  (21 slots of 24 used bits) and a replay returns it.
- The error summary was registered from the counts with the flags still waiting to be added, but
  without the pending clear, so an error that a clear wins over raised it for one cycle. It now
  applies ``clear_ue`` and ``clear_ce`` as the read data does.
- A summary shorter than a ``clk_safe`` period reached ``safe_error`` only when an edge fell in
  it. The synchroniser now takes ``error_level``, a flop of ``u_config`` held 16 ``clk_noc``
  cycles after the summary falls. ``STATUS`` still reads the summary itself.
- ``INJECT`` cleared its mode on any injection that acted. A count of ``INJECT`` writes whose
  responses have not yet armed now keeps the mode while a later write waits, so the field returns
  to 0 only when the injection armed by the held value has acted. ``u_lockstep`` gives the arm
  pulse (``inject_armed``).

Each has a bench step that fails on the RTL of 6bfc41d and passes on 6173463:

.. list-table::
   :header-rows: 1

   * - Step
     - On 6bfc41d
     - On 6173463
   * - ``test=config``, inject behind a read
     - ``read 00000123, expected 00000000``
     - pass
   * - ``test=config``, replayed read 0 to 2 (3, 5 and 7 CEs)
     - ``CE_COUNT N after 3 CEs, read replayed ahead of its clear: read 00000000, expected 00000003``
     - pass
   * - ``test=ecc``, clear against a CE or UE, eight ``clk_safe`` phases
     - ``STATUS 2 cycles after a UE and a clear of UE_COUNT in one cycle: read 00000006, expected 00000004``
     - pass
   * - ``test=reset_safe``, short summary, d = 1 to 7, eight phases, UE and CE
     - ``safe_error`` showed 35 of 56 summaries ended by a clear and 28 of 56 ended by a ``THRESHOLD`` write
     - 56 of 56 and 56 of 56
   * - ``test=config``, inject read back
     - ``INJECT while the injection on E is armed: read 00000020, expected 00000021``
     - pass

Two older steps encoded the faulty behaviour (a replayed ``MISMATCH`` read expected 0x123, and a
fixed 60-cycle wait for ``safe_error`` to fall) and now follow the specification. On 6173463 the
sign-off command's bench, coverage and mutant checks pass: 12 of 12 runs, 652 of 652 lines and 283
of 283 branches, 30 of 30 mutants and 19 of 20 in control, with the known survivor in
``release_wait``. Three hand mutants of the new logic pass every run (doc/verification.rst,
section Mutants). ``make ci-xcheck`` passes: the four-state reset check, the fault-injection bench
with its bad case, and the proof of the surviving mutant (15,603 signals).

Three hand mutants of the new logic passed every run of that bench: the response table written at
every read of a slot, a hold of 7 to 17 cycles instead of 16, and ``error_level`` set from the
registered summary. Two steps were then added at commit 35a0ce3. In ``test=config`` one read is
replayed twice, with a write to its register right behind it, and in ``test=reset_safe`` the length
of ``safe_error`` is checked against the interface specification's (L + 16) / 8 rule over summaries
of 1 to 8 cycles at every phase. Each mutant fails one of them, every hold from 0 to 31 cycles other
than 16 fails, and the RTL of 6173463 passes all twelve runs with 30 of 30 and 19 of 20 mutants and
full line and branch coverage (``--only lock,design,bench,mutants,coverage``, 482 s on three cores
beside run G's detailed route).

Keep-out at the die corner
--------------------------

``flow/keepout.tcl`` took the 25 um square from the core's corner, 2.16 um inside the die, and the
abstract blocked M1 to M4 over the rest of the outline, so two strips of obstruction sealed the
square from the north and east edges. The square is now (134.57, 134.57) to (159.57, 159.57) um,
from the die corner, and the abstract leaves it open on M1 to M4 to both edges. The pins keep
their places. The floorplan check and the layout check of the views test the corner and the
opening, and four new bad cases fail them (``floorplan_keepout_at_core``,
``floorplan_rail_in_margin``, ``views_keepout_sealed``, ``views_shape_in_margin``).

Clock transition at SS
----------------------

The 50 ps clock limit had only been read at TT, at register clock pins, by the sign-off command.
``make clock-transition`` now reads every pin of both clock networks at SS, on the final database
with its SPEF (or on placement parasitics when asked), and fails above 50 ps. Its bad case, a leaf
buffer swapped for an HB1xp67, fails it at 236.3 ps.

On the tree stage of the previous flow, run on run G's placement, the estimate read 117.5 ps at
worst and 172 pins over 50 ps. Most lay on the first two levels of the register tree, which
carried the gates and their drivers (up to 28 loads over 155 um), and the rest on the gates' own
leaf nets and the clock port's 80 um net. The tree stage now:

- hangs the gates and SRAM leaf buffers on a BUFx24 twin beside their tap, not on the tap's net,
  each SRAM on a twin of its own;
- uses BUFx12 gate drivers, within 100 um;
- drives each clock port's net from a BUFx24 beside the pin;
- upsizes tree buffers and gates whose nets end above 45 ps to BUFx24 and ICGx3, or splits off
  their loads beyond 40 um.

.. list-table::
   :header-rows: 1

   * - Tree stage, run G's placement, placement parasitics
     - Worst
     - Pins over 50 ps
   * - previous flow
     - 117.5 ps
     - 172
   * - new flow, SRAM leaf buffers of three SRAMs on one twin
     - 72.9 ps
     - 4
   * - new flow, a twin for each SRAM
     - 47.9 ps (a read-clock tree buffer of ``u_input_s``)
     - 0 of 14,913

The tree stage's log reads the gated registers 10.8 ps off their aim on average and 86.3 ps at
most, and the registers clocked 323.0 to 447.5 ps after the pin.

Outline
-------

The outline stays as it was frozen for RTL 300fbfd (575 rows, a 155.25 um core, a 159.57 um die),
because the locked limits hold the die area at 25,463 um2. The response table raises the
synthesised cells to 9,068.8 um2, so the starting utilisation in that outline is now 47.34%
against the specification's 46%. ``make check`` lists that one finding as a miss and fails on any
other finding, and every floorplan bad case now has to fail with its own finding:

.. code-block:: text

   FLOORPLAN FAIL starting utilisation 47.34%, not 46%
   FLOORPLAN LISTED MISS starting utilisation 47.34%, not 46% (signoff/pending)

With ``CHECK_CASE=tests/cases/floorplan_slvt_heavy.tcl`` the same target prints
``FLOORPLAN FAIL findings not listed as misses`` and fails. The pins of run G's floorplan are
those of the earlier flow box for box (1,363 pin shapes compared).

Run G
-----

Run G is ``make gds`` from synthesis at commit 9c82326's flow, on twelve threads.

.. code-block:: text

   GRT after the first global route: 101 nets with detours, 12039 um over their half-perimeters
   worst slack max -77.65
   worst slack min -26.75
   GRT after the second global route: 38 nets with detours, 4387 um over their half-perimeters
   [INFO GRT-0018] Total wirelength: 1022722 um
   tns max -388.74
   wns max -32.62
   worst slack min 8.51

At the global route the worst setup paths end at the SRAM write inputs of word 0 in ``u_input_l``
and ``u_input_n`` (-32.6 ps), the port rewrite of the stored word, whose SRAMs are clocked ahead
of the registers for their hold time. The switch copies' front entries and speculative read
pointers follow at -7 to -17 ps.

The detailed route started at 19:52 on twelve threads (27 GB). Its markers fell slowly after the
third iteration, unlike run E's, which had none after 72.5 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 52683.
   [INFO DRT-0199]   Number of violations = 20265.
   [INFO DRT-0199]   Number of violations = 18547.
   [INFO DRT-0199]   Number of violations = 3859.
   ...
   [INFO DRT-0199]   Number of violations = 313.
   [INFO DRT-0199]   Number of violations = 233.
   [INFO DRT-0199]   Number of violations = 196.

The session ended that detailed route at iteration 14. ``make gds`` then resumed from the
detailed route in a new session, on the same database and threads, and ran the same iterations to
the same counts. It reached no markers after 32 iterations and 170.8 minutes (34.7 GB at peak),
with 847,439 um of wire and 1,211,975 vias:

.. code-block:: text

   iteration   0     1     2     3     4     5    10    13    14    16    19    21    27    28    32
   markers  52683 20265 18547  3859  2239  1433   313   145   113    72    30    24    23     6     0

The last 24 markers stood from iteration 21 to 27, most of them at spacing to the VDD and VSS via
stacks on M3. After iteration 14, 49 of 84 markers lay in one 8 x 10 um window of copy A, from
(63, 113) to (71, 123) um, 2 um inside the north edge of its fence, and 15 in a 6 um square of copy
B at (73, 38) um, by its south edge. The first window holds 75.4 um2 of cells in 80 um2 (94%)
after global routing, and was 95% full in the detailed placement already, so the tree and hold
stages did not cause it. The fences are filled to 52% on average, and the placer packs the cells
that take the north and south input units' buses against the fence edges nearest those units.
Run E had the same fences and routed without markers in 72.5 minutes. No change was made for this.

The ECO stage (``ECO_REPAIR`` = 0, two rounds of threshold-voltage swaps) moved 52 cells to RVT for
hold and 374 to SLVT for setup and slew, which took setup at SS from -72.6 to -47.5 ps and the
slew misses at SS from 650 to 317 pins:

.. code-block:: text

   ECO CHECK func SS setup -72.6 ps hold 1.5 ps slew 650 capacitance 0 fanout 0 unclocked 0 fail
   ECO CHECK func SS setup -47.5 ps hold 1.5 ps slew 317 capacitance 0 fanout 0 unclocked 0 fail
   ECO CHECK func TT setup 328.1 ps hold 11.4 ps slew 148 capacitance 0 fanout 0 unclocked 0 fail
   ECO CHECK func FF setup 455.5 ps hold -4.4 ps slew 109 capacitance 0 fanout 0 unclocked 0 fail
   ECO compare to stall 237.4 ps, clock-gate enables 241.7 ps
   ECO SRAM inputs hold 51.2 ps, setup -47.5 ps, read paths setup 80.7 ps

Checks of the final database
----------------------------

Each was run by its ``make`` target on run G's ``6_final.odb`` and ``6_final.spef``.

.. code-block:: text

   TIMING func SS setup worst -47.5 ps, total -0.203 ns, 8 violating endpoints
   TIMING func SS hold worst -3.5 ps, total -0.006 ns, 2 violating endpoints
   TIMING func SS transition 317 pins over their limit
   TIMING func FF hold worst -4.4 ps, total -0.040 ns, 25 violating endpoints
   TIMING func FF transition 109 pins over their limit
   TIMING func SS clock clk_noc mean register arrival 352.2 ps, transition at the pin 16.3 ps
   CLOCK TRANSITION 1665 clock nets, 14913 pins, 48 pins over 50.0 ps
   CLOCK TRANSITION FAIL 48 pins over 50.0 ps, worst 71.7 ps at clkbuf_leaf_18_clk_noc/A on delaynet_30_clk_noc, clk_noc, driver delaybuf_30_clk_noc BUFx24_ASAP7_75t_L, fanout 4, span 165.3 um, 184.8 um routed
   CLOCK LAYERS 337 nets above the leaf buffers, 1328 leaf nets
   CLOCK LAYERS FAIL 89 findings
   IR VDD worst drop 16.00 mV (2.54% of 0.63 V), average 3.70 mV, 83.90 mW through 341064 pins
   IR VSS worst drop 17.10 mV (2.71% of 0.63 V), average 3.33 mV, 83.90 mW through 341064 pins
   SCAN PASS
   LOCKSTEP copy A 19552 cells 2044 registers, copy B 18718 cells 2044 registers
   FLOORPLAN LISTED MISS FLOORPLAN FAIL starting utilisation 47.34%, not 46% (signoff/pending)

- Setup misses only at eight write inputs of ``u_input_n.u_sram_word0``, worst ``wdata_in[60]``.
  The SRAM read paths, run E's worst, keep +80.7 ps. Hold misses by 3.5 ps at SS on two receive
  registers and by 4.4 ps at FF on 25 SRAM write inputs.
- The clock transition misses at SS by 21.7 ps. Every pin over 50 ps is the input of a tree
  buffer (35) or a clock gate (13), on the trunk's delay buffers, the twins and the gates'
  BUFx12 drivers, whose nets run 41 to 185 um. Register and SRAM clock pins read 33.6 and 30.6 ps
  at worst. The tree stage's estimate read 47.9 ps on the same tree, so the routed wires added
  about 24 ps. The check's first run on this database stopped without a verdict, because
  ``dbWire getLength`` hands Tcl a pointer. The script now sums the wire's segments, and its bad
  case fails at 232.7 ps on the same database.
- The monitor keep-out holds no cell and no wire below M5, and the abstract leaves it open to the
  north and east edges (``make views-check``).
- Every signal pin is where the pin stage put it, 1,363 shapes compared box for box.
- ``make signoff`` stopped at ``make check-clock``, before the sign-off run. The target now runs
  every check and the sign-off run, and fails at the end if any of them failed.

Sign-off run
------------

``signoff run signoff/gaillardia_rtr.toml --record --out build/signoff/full`` on run G's final
database took 28 minutes:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 1696 s
           fail port_skew/func/SS/clk_noc: 0.07448 ns (at most 0.0625), u_input_l.in_flit[95]$_DFF_P_/CLK at 0.2777, mean 0.3522; 260 of 1352 port registers over
   OPEN  electrical   7 of 13 items passed, 427 s
   OPEN  slack        43 of 48 items passed, 438 s
   OPEN  power        0 of 1 items passed, 635 s
   OPEN  ir           0 of 1 items passed, 635 s
   PASS  drc          3 of 3 items passed, 620 s
   PASS  lvs          7 of 7 items passed, 376 s
   PASS  routing      6 of 6 items passed, 1043 s
   SIGNOFF FAIL gaillardia_rtr (not signed off): 23 passed; failed: clocks; open: power, ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

- The command's slack and slew agree with ``make timing-report``: setup -47.5 ps at SS, hold
  -3.5 ps at SS and -4.4 ps at FF, and 317, 148 and 109 pins over the transition limits at SS, TT
  and FF. Its clock slew item reads 28.5 ps at TT at register clock pins.
- Power and IR: the command refused the locked ``macro_mw`` = -2.43 again, with the same line.
- Port skew at SS is new. Run E's tree put every port register within 30.98 ps of the mean. The
  tree stage of this flow aims the receive-register gates of all five input units and the ten
  output-register gates of ``u_tx_pins`` 30 ps before the free mean, because the paths that those
  registers launch have the least setup slack. Those gates clock the port registers, which thus
  lie 75 ps before the mean at worst. At TT and FF the spread is 53.9 and 43.9 ps and passes.
  Aiming those gates at the mean would move the receive registers later by up to 30 ps, and
  they launch the SRAM write paths of ``u_input_n`` that miss setup already. The miss is listed
  in ``signoff/pending`` as ``gaillardia_rtr:clocks``. ``signoff run ... --only clocks`` with that
  row then reads ``OPEN clocks 15 of 16 items passed`` (27.5 minutes).
- ``.ci/run`` on a clean clone with an empty HOME passed at commit 290abc7 (9.6 minutes beside the
  ``--only clocks`` run) and again at 7b134ae.
- ``make views`` and ``make views-check`` pass on this database, and the views' netlist equals the
  one that the sign-off run simulated.

.. image:: route_layout_22.png

Not run or not checked
----------------------

- The tree stage's log reads one gate 86.3 ps from its aim; which gate it is was not traced.
- A further variant of the tree stage, which also makes every buffer that drives a twin a BUFx24,
  was tried outside the repository on the previous netlist and is not part of this flow.
- No change was tried for the dense windows by the fence edges or for the clock transition: each
  needs a new layout from placement or from the tree stage.
