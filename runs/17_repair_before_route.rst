Denser grid, repair on the global route, threshold-voltage ECO
==============================================================

The first clean route (``runs/16_fence_spread.rst``) left setup, hold and slew to the ECO stage,
whose first routing session stopped on a fault of OpenROAD. This record finds why routing again
after the route cannot serve here, moves the repair before the detailed router, replaces the
ECO stage's buffering with threshold-voltage swaps that change no wire, and takes the denser
power grid into the flow.

Routing again after the route
-----------------------------

The ECO stage's first round on the clean route (commit cffdf4d's flow) repaired 4,000 nets at
SS and 1,457 at FF and then wrote the database for a session of its own that destroys the
changed nets' wires and runs the detailed router. That session stopped on a segmentation fault.
Run again here on the same database, under a debugger with six threads, it did not stop, but
the detailed router worked through the whole block:

.. list-table::
   :header-rows: 1

   * - Detailed route
     - Track assignment
     - Markers at 30% of iteration 0
     - at 50%
     - at 60%
   * - first route, from the global route (8 threads)
     - whole block
     - 7,549
     - 7,549
     - 14,659
   * - ECO session, every guide of the database kept
     - 452,750 vertical and 328,720 horizontal wires
     - 1,345,953
     - stopped
     - ``-``
   * - ECO session, guides kept only on the 4,961 nets without a wire
     - 24,800 vertical and 18,482 horizontal wires
     - 1,346,607
     - 1,346,607
     - 2,151,864

Clearing the guides of the nets that kept their wires cut the track assignment to the changed
nets, but the marker count stayed the same, so the markers come from the wires read back from
the database, not from the new routes. Every marker printed lies on a net that the round did
not change (for example ``u_switch_b/_01054_``, on M3), in boxes of one or two wire widths. The
sign-off DRC of that same route found nothing (``runs/16_fence_spread.rst``). Both runs were
stopped, the second after 45 minutes and 31 GB. The cause inside the router was not found.

The ECO stage therefore changes no wire. It swaps threshold voltages only, since the LVT, RVT
and SLVT forms of a cell share footprint and pins (``flow/eco_swap.tcl``), and slew, setup and
hold are repaired with margins on the global route, before the detailed router
(``flow/global_route.tcl``), where only new and resized cells may move.

The swaps on the clean route
----------------------------

The new ECO stage ran outside ``make`` on the same clean route and its extraction (commit
cffdf4d's flow for everything before the ECO), with two rounds:

.. list-table::
   :header-rows: 1

   * - Checks at SS, func
     - Setup (ps)
     - Hold (ps)
     - Pins over the slew limit
     - Swaps
   * - before
     - -72.9
     - -43.8
     - 1,345
     - ``-``
   * - after round 1
     - -16.3
     - -37.0
     - 666
     - 517 cells to RVT, 516 to SLVT
   * - after round 2
     - -16.3
     - -37.0
     - 673
     - 4 to RVT, 15 to SLVT

The first round took setup from -72.9 to -16.3 ps (the compare-to-stall path from -48.5 to
+52.8 ps), and the second found little left to swap: the worst setup paths are SRAM read paths
whose cells are SLVT already. Hold hardly moved. Its worst endpoints are the east input unit's
pin registers (``u_input_e.in_flit[*]``, -37.0 ps at SS and -29.8 ps at FF after the round),
fed from the ports through a buffer or two, and the shift paths from one flop's QN to the next
flop's SI, which have no data cell to swap. Those need hold buffers, which is why hold is now
repaired before the detailed router.

During the first session the timer of the same session read a worst setup slack of -868.7 ps
after the swaps, with ``replace_cell`` and with the database's own ``swapMaster`` alike, while
the written database read -16.3 ps when loaded again with the same extraction. The stage
therefore judges every round by the checks of fresh sessions (``flow/eco.tcl``), never by the
swapping session's own figures.

The denser grid in the flow
---------------------------

Commit 97fd61f takes the grid of the trial in ``runs/16_fence_spread.rst`` into
``flow/pdn.tcl``: M5 straps at a 1.8 um pitch, M7 at 5.4 um, M8 and M9 2.0 um wide at 6.0 um.
M5 gives 19% of its tracks to power and M7 14%. ``flow/bumps.tcl`` gave the new feed points of
``[power]`` (two or three straps a pad). The flow was rebuilt from the grid stage by ``make
THREADS=6 LATE_THREADS=10 global_route``, with the tree stage's scan order of commit 9cf64ca.

.. list-table::
   :header-rows: 1

   * - Stage (commit 97fd61f's flow)
     - Figure
   * - placement
     - legal wire 646,772 um
   * - tree
     - register clock arrivals 329.4 to 400.5 ps, mean 360.2 ps; 1,840 hold buffers at SS
   * - hold (FF)
     - 364 hold buffers, hold 0.00 ps, setup +339.9 ps (placement parasitics); SRAM clocks
       0.7 to 20.5 ps ahead of their launching registers
   * - static IR on the hold stage's database
     - 14.90 mV (2.37%) on VDD, 17.20 mV (2.73%) on VSS: pass
   * - global route, before repair
     - no overflow after 12 iterations, 965,549 um; setup -99.7 ps, hold -75.2 ps at SS
   * - repair on the global route
     - 1,805 slew misses: 504 cells resized, 3,015 buffers in 1,534 nets; setup -163.1 ps to
       -11.2 ps with the 30 ps margin (70 buffers, 532 cells resized, 447 of them by threshold
       voltage, 32 pin swaps); hold 418 endpoints under the 20 ps margin, 30 buffers, to +4.0 ps
   * - legalisation of the 4,594 new and resized cells
     - 0.1 um mean and 22.5 um largest move, wire +1%
   * - incremental global route
     - no overflow; setup -64.2 ps (TNS -2.21 ns), hold +9.9 ps, 103 pins over the slew limit,
       cells 14,861 um2 (62%)

The repair met its margin before legalisation, but the legaliser moved new buffers up to
22.5 um and the incremental route put the changed nets on new paths, which took setup back to
-64.2 ps. The worst endpoints are in the local input unit: the write data of
``u_input_l.u_sram_word0`` (-64.2 ps) and the ``slot_port`` registers (-47.1 ps), the same
paths as on the first clean route. A second repair after the incremental route was not tried,
since each run of the stage takes 54 minutes (of which pin access 10 and ``repair_design``
about 25).

The two stops of the stage before this run: ``join_fences`` ran after the tree stage, which
removes the fences, and stopped on the missing group; and a clock-buffer enlargement by
``replace_cell`` within the incremental global route made ``repair_design`` stop with
``EST-0104 inconsistent parasitics state``. Both were taken out; the clock slew of the first
clean route (66.5 ps at TT on nine pins) is therefore not repaired by this flow.

Detailed route
--------------

``make THREADS=6 LATE_THREADS=12 route`` on that global route ended with no marker after 22
iterations, in 121.4 minutes on twelve threads (34.2 GB at most), with 812,146 um of wire and
1,121,607 vias. Markers after each iteration:

47,903, 15,482, 14,649, 1,932, 567, 350, 242, 175, 107, 48, 17, 17, 2, 2, 2, 2, 1, 1, 1, 1, 1, 0.

The first route (``runs/16_fence_spread.rst``, the sparser grid, no repair before the router)
started at 35,061 and ended after ten iterations with 780,883 um. The denser grid and the 4,594
new and resized cells cost a third more markers after the first iteration and twelve more
iterations, eleven of them on 17 markers or fewer.

ECO stage on the new route
--------------------------

``make LATE_THREADS=7 eco`` (two rounds of swaps) on that route, with the checks of
``flow/eco_check.tcl`` on the extraction of the routed block (``flow.sdc`` for func, so the scan
enable is free there):

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After round 1
     - After round 2
   * - setup, func, SS
     - -97.9 ps
     - -86.9 ps
     - no swap made
   * - hold, func, SS / TT / FF
     - -3.2 / -1.0 / -21.3 ps
     - +3.3 / +2.9 / -16.6 ps
     - no swap made
   * - hold, shift, SS / TT / FF
     - -19.1 / -7.0 / -21.3 ps
     - -18.5 / -6.8 / -16.6 ps
     - no swap made
   * - pins over the slew limit, SS / TT / FF
     - 495 / 83 / 69
     - 170 / 77 / 67
     - no swap made
   * - compare to stall, SS
     - -78.4 ps
     - +46.9 ps
     - ``-``
   * - swaps
     - ``-``
     - 440 cells to RVT, 308 to SLVT
     - none (467 hold candidates, 370 setup or slew cells, none eligible)

Against the first clean route after its own swaps (``runs/16`` and above), hold at SS and the
slew misses are much better, since they were repaired before the router; setup is worse. The
worst setup endpoints are again the local input unit's: the write data of
``u_input_l.u_sram_word0`` (-86.9 ps, from ``u_input_l.in_flit[22]`` through the check tree of
the flit) and its ``slot_port`` registers (-74.1 ps). Every cell on those paths is SLVT already,
so the swaps can do no more there; the path needs a change of placement or of the SRAM's clock
arrival, which this run did not try. The worst hold endpoints at FF are SRAM inputs (-16.6 ps).
The stage wrote its database; finish, GDS and the sign-off run were not run on it in this
session.

Sign-off run on the ECO stage's database
----------------------------------------

``make LATE_THREADS=6 gds`` wrote the finish stage and the GDS from the ECO stage's database,
and ``signoff run signoff/gaillardia_rtr.toml`` (signoff 1.6d, without ``--record``) ran on it.
The figures below are from the checks that had ended when this record was written; the run
was not recorded, so ``runs/signoff.csv`` is unchanged.

- equiv and rtl pass: the register that the scan-order fault changed on the first clean route
  now matches, which confirms the correction of commit 9cf64ca through the tree stage, the
  route and the comparison. Their pending rows are removed.
- slack: setup -86.9 ps at SS (109 of 20,820 endpoints, worst ``u_input_l.in_flit[41]`` to
  ``u_input_l.u_sram_word0`` write data), hold -9.4 ps at SS (49 endpoints, worst
  ``n_rx_flit[10]`` into ``u_input_n.in_flit[10]``), -0.3 ps at TT (one endpoint) and -16.6 ps
  at FF (280 endpoints, worst into ``u_input_s.u_sram_word1`` write data), both modes alike.
- electrical: 170 pins over the slew limit at SS, 77 at TT, 67 at FF, worst
  ``u_switch_a/_21006_/B1`` at 416 ps.
- drc fails, where the first clean route passed: 19,687 of V1.M2.EN.2, 2,017 of M3.S.6, 511 of
  M2.S.6, 8 of V1.S.3, 4 of M4.S.2 and 1 of M3.S.2, most of them around (80 to 90, 70 to 80) um,
  and 9 wires, vias or pins of the database on M2 missing from the GDS (gds/wires), which fails
  lvs too. The detailed router reported no marker, so these come from the router's last
  iterations, the denser grid or the GDS writing; the cause was not looked into.
- power and ir refuse ``macro_mw = -2.43`` again (tool rows kept).
- routing fails 17 of its 22 rule items, where the first clean route passed: corner spacing
  on M2 to M7 (1,611, 8,535, 4,863, 696, 23 and 11) and end-of-line keep-out on M3 and M4
  (12 and 18), all on a route whose router reported no marker. A pending row stands for it.
