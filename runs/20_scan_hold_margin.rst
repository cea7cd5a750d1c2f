Hold margin on the scan inputs, and repair with routing on the extraction
========================================================================

Run B of ``runs/19_tree_trunk.rst`` routed with no marker, but the ECO stage's checks on its
extraction read hold -29.3 ps at FF on scan inputs of ``u_switch_a``. The hold stage repairs hold
at FF to zero on the placement's parasitics, and the global-route stage repairs it at SS only, so
nothing had covered the fast corner's loss to routing. This record gives the scan inputs a margin
at the hold stage (run C), and reworks the ECO stage's round of repair with routing, which is off
by default. The machine of the earlier records was replaced, so run C rebuilt every stage from
synthesis (``make gds`` at this commit's flow, eight threads to placement and twelve after); its
tree stage gave the same 2,771 hold buffers as run B, so the stages before the hold stage repeat
run B.

A margin for every endpoint
---------------------------

``repair_timing -hold -hold_margin 15`` at the hold stage found 4,347 endpoints under the margin,
where run B's repair to zero found 297, and inserted 4,786 buffers. A session on that database
counted the pins that the new cells drive:

.. list-table::
   :header-rows: 1

   * - Loads of the new buffers
     - Pins
   * - scan inputs (SDFHx1 SI)
     - 3,788
   * - data inputs (SDFHx1 D)
     - 19
   * - SRAM write data and addresses
     - 80
   * - reset pins (DFFASRHQNx1 RESETN)
     - 4
   * - inputs of other cells (logic, and buffers of the same chains)
     - 1,081

At SS on the placement's parasitics the worst setup path then ran through one of them, a BUFx2 of
RVT in front of ``u_input_l.u_sram_word0`` write data bit 59 (56.0 ps at SS): -63.0 ps. The first
global route read setup -183.5 ps and hold -43.4 ps at SS (run B: -31.4 and -65.9), and the run
was stopped there. The fast-corner session cannot see the slow corner's setup, so a margin for
every endpoint puts buffers on paths that are critical at SS.

Run C: the margin on scan inputs only
-------------------------------------

The hold stage now repairs to zero as before (321 buffers for 297 endpoints, as in run B) and then
puts a BUFx2 of RVT in front of each scan input with under 15 ps of hold slack, in two passes:
3,808 in the first and 33 in the second. A scan input starts no functional path, so these cost no
setup. Cells then take 14,854 um2 (62%).

.. list-table::
   :header-rows: 1

   * - Global-route stage
     - Run C
     - Run B (``runs/19_tree_trunk.rst``)
   * - first global route
     - overflow iterations needed, none left, 984,606 um; 120 detoured nets (14,099 um); setup
       -66.0 ps, hold -17.7 ps at SS
     - no overflow, 973,117 um; 103 detoured nets (11,682 um); setup -31.4 ps, hold -65.9 ps
   * - repair
     - 1,850 slew misses, 565 cells resized, 3,079 buffers in 1,561 nets; 289 setup endpoints,
       +30.1 ps with the 30 ps margin (53 buffers, 397 cells resized, 336 of them by threshold
       voltage); 510 hold endpoints under the 20 ps margin, 541 buffers
     - 1,825 slew misses, 558 resized, 2,987 buffers; +30.3 ps with the margin; 652 hold
       endpoints, 330 buffers
   * - legalisation of the new and resized cells
     - 0.1 um mean and 23.8 um largest move
     - 0.1 um mean and 22.2 um largest move
   * - incremental global route
     - 38 detoured nets (3,893 um)
     - 33 detoured nets (3,445 um)
   * - second global route
     - overflow iterations needed, none left, 998,166 um; 47 detoured nets (5,329 um); setup
       -20.4 ps (TNS -0.38 ns, ``u_input_l.slot_port[79]``), hold +10.5 ps at SS; 449 pins over
       the slew limit; cells 15,202 um2 (63%); 34.8 minutes
     - no overflow, 985,981 um; 56 detoured nets (6,446 um); setup -4.6 ps, hold -1.8 ps

The scan-input buffers took the stage's hold from -1.8 to +10.5 ps at SS. Setup ends 15.8 ps worse
than in run B: the second global route lost 50.5 ps from the repair's +30.1 ps (run B lost 34.9
ps), and the first route needed overflow iterations, which run B's did not.

Slew at the end of the global-route stage
-----------------------------------------

The stage's own report on the second route's parasitics lists 449 pins over the slew limit at SS
(``5_1_electrical.rpt``), worst 281.4 ps at ``u_switch_a/_28148_/B1``; 265 of them are in the
switch copies and 18 in the compare, and 80 are pins of the clock tree (clock-gate clock pins
and tree buffer inputs, up to 239.3 ps on the route's estimate; the routed block of run B read
53.25 ps at worst on a register clock pin at TT in the old flow and was not read at these pins). A
session on the stage's database measured the guides of the nets of the five worst pins: each is
driven by a buffer of the placement's repair (BUFx3 or BUFx5), has four or five loads over a
half-perimeter of 57.6 to 71.1 um, and has 176.7 to 232.6 um of guide, about three times the
half-perimeter. So the slew misses that the routed block of run B showed (913 pins at SS before
the swaps) are already in the global route that the detailed router follows: the second route
sends these nets round the places that its overflow iterations cleared, after the repair had sized
them on the first route.

Two options of the global router
--------------------------------

A session read the stage's database (``5_1_grt.odb``, SS, ``flow.sdc``, three threads), set the
stage's layers and adjustments, and routed the whole block globally once more, as the stage's
second route does, with one option of the router added. The stage's route itself is the control:

.. list-table::
   :header-rows: 1

   * - Second global route
     - Wire
     - Detoured nets
     - Setup, TNS at SS
     - Hold at SS
     - Pins over the slew limit
   * - the stage's (no option)
     - 998,166 um
     - 47 (5,329 um)
     - -20.4 ps, -0.38 ns
     - +10.5 ps
     - 449
   * - ``-critical_nets_percentage 10``
     - 998,166 um
     - 47 (5,329 um)
     - -20.4 ps, -0.38 ns
     - +10.5 ps
     - 449
   * - ``-resistance_aware``
     - 994,758 um
     - 38 (4,393 um)
     - +5.2 ps, 0
     - +10.2 ps
     - 346

The first option changed nothing at all; the session's route without it was not run again,
since the option's figures equal the stage's to the last digit. The resistance-aware route, which
weighs each layer's resistance when it assigns layers, took setup from -20.4 to +5.2 ps and a
quarter of the slew misses away, on the same placement and repair. The global-route stage now
routes its second route so (``flow/global_route.tcl``); run C was made before that change, and
no detailed route has been made with it.

Run C's detailed route and ECO stage
------------------------------------

The routing stage ended with no router marker after 17 iterations (48,739 markers after the
first, 1,786 after the fourth, 9 at the fifteenth) in 65.7 minutes on twelve threads, 34.6 GB at
most, with 831,484 um of wire (run B: 121.5 minutes, 817,907 um). The ECO stage's checks on the
extraction, before the swaps and after its two rounds:

.. list-table::
   :header-rows: 1

   * - Check (ECO stage, func)
     - Run C, before the swaps
     - Run C, after two rounds
     - Run B, before / after the first round
   * - setup, SS
     - -61.0 ps
     - -60.8 ps (``u_input_l.slot_port[106]``, 59 endpoints)
     - -37.4 / -21.0 ps
   * - hold, SS / TT / FF
     - -1.3 / -9.3 / -25.3 ps
     - +10.7 / +5.6 / -14.7 ps (119 endpoints at FF)
     - -9.7 / -18.3 / -29.3 ps, both
   * - pins over the slew limit, SS / TT / FF
     - 845 / 293 / 215
     - 480 / 263 / 205
     - 913 / 322 / 256; 490 / 294 / 244
   * - SRAM write inputs: hold at FF; setup at SS
     - -11.7 ps; -28.0 ps
     - -6.4 ps; -27.7 ps
     - -10.9 ps; -35.7 ps
   * - compare to stall, SS
     - +0.9 ps
     - +14.9 ps
     - +60.8 / +57.2 ps

The swaps made 302 cells RVT and 371 SLVT (SLVT 14.0% of 100,492 cells). The worst hold
endpoints at FF are no longer scan inputs but data inputs of the output words of
``u_switch_b``'s crossbar (``gen_output[0].gen_word[1].word_q[16]``, -25.3 ps before the swaps).
The worst setup path runs from ``u_input_l.in_flit[3]``, a register of the unit's gated receive
clock reached 440.4 ps after the pin at SS, through the flit check's XNOR tree, all SLVT, to
``u_input_l.slot_port[106]``, reached at 322.8 ps: the 117.6 ps between the two clock arrivals,
less 47.1 ps of reconvergence credit, is more than the path misses by. The swaps cannot mend it.
Setup lost 40.6 ps between the global route's estimate and the extraction (run B: 32.8 ps).

A cell in the orientation of the other row
------------------------------------------

The project's IR check stopped on this database with PSM-0069 on both rails: ``hold51225``, a
BUFx2 that the hold stage's repair added at (26.41, 114.21) um beside the local unit's first
SRAM, stands R0 in a row whose orientation is MX, so its VDD pin lies on the VSS rail and its VSS
pin on the VDD rail. A session that compared each core cell's orientation with its row's found
none such in the tree stage's database and this one cell in the hold stage's and every later
database. The hold stage legalises with ``detailed_placement -incremental``, which leaves a new
cell that already stands on a free site where the resizer put it, in the orientation that the
resizer gave it. The sign-off run's LVS fails on the same cell (two shorts of VDD to VSS, and
its two supply pins open). ``flow/hold.tcl`` now turns every cell to its row's orientation after
its legalisation (one cell on run C's hold database, with its corner kept in place); that change
came after run C and has not been through a run.

The ECO stage's repair with routing, on the extraction
------------------------------------------------------

The round of repair with routing (``ECO_REPAIR=1``, off by default) was run on run C's routed
database outside ``make`` (``flow/eco.tcl`` with its own results folder, eight threads), with the
changes of this commit: the repair times on the extraction, and the wires of the signal nets of
every cell within 0.1 um of a new or changed cell are taken off before the detailed route.

- The checks listed 2 launch registers, 7 tree buffers and 227 fast-corner hold endpoints. With
  the registers made SDFHx3 and the buffers BUFx16f, setup on the extraction read -79.3 ps at SS,
  against -61.0 ps before.
- ``repair_design`` found 649 slew misses and put 631 buffers in 610 nets (182 cells resized);
  setup repair then read +10.3 ps and SS hold repair added 20 buffers, and the fast-corner list
  330 buffers. Setup here is read with the changed nets unannotated, which is short of their
  wire.
- 2,206 nets changed and 11,088 more belong to neighbouring cells: 8,931 wires were taken off.
- The detailed router stopped on ``DRT-1231`` 2.5 minutes into its first iteration, on the SE
  pin of ``u_input_n.slot_port[154]``, whose net had not changed. The stage took that net's wire
  off and routed again in a new session: 8,189 markers in the report of its first iteration,
  1,054 after the third, 9 after the eleventh, and none at the end, after 55.9 minutes, 33 GB at
  most. So with the neighbours' wires off and a new session after the stop, the router converges
  where the first try's (``runs/18_eco_reroute.rst``) stayed at 5,132.

The checks on the new extraction, before the round's swaps:

.. list-table::
   :header-rows: 1

   * - Check (func)
     - Before the round
     - After the round
   * - setup, SS
     - -61.0 ps
     - -145.8 ps
   * - hold, SS / TT / FF
     - -1.3 / -9.3 / -25.3 ps
     - +5.2 / -3.9 / -23.3 ps
   * - pins over the slew limit, SS / TT / FF
     - 845 / 293 / 215
     - 337 / 136 / 117
   * - SRAM write inputs: setup at SS; hold at FF
     - -28.0 ps; -11.7 ps
     - -59.1 ps; -23.3 ps
   * - compare to stall, SS
     - +0.9 ps
     - -36.2 ps

Slew misses fell by 60%, but setup is far worse. On the worst path, the same as before the
round, the launch register made SDFHx3 takes 104.9 ps from its clock, against 67.2 ps as SDFHx1,
and its larger clock pin brings its clock 16.4 ps later (456.8 against 440.4 ps); a BUFx2 that
the electrical repair put on the path takes 60.1 ps. So the register swap, chosen for a weak
driver on the old route, costs here, and the repair's buffers were timed without their wires.
After the first round of swaps that followed, the checks read setup -135.4 ps at SS, hold +5.1,
-4.0 and -13.6 ps at SS, TT and FF, and 271, 130 and 117 slew pins. The round stays off by
default; its database did not go on to the finish stage.

The sign-off run on run C's final database
------------------------------------------

A first ``signoff run ... --record`` (``-j 4``) was made while the ECO experiment's detailed
router ran beside it: with the router at 33 GB and sign-off's own process at 7 GB the machine ran
out of memory, and the kernel ended sign-off's main process. An ``--only
slack,electrical,clocks,power,ir`` run (``-j 2``, not recorded) then gave the slack and slew
figures, and after the experiment the whole run was made again with ``--record`` (``-j 4``,
2,001 s):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, structure, placement, crossings, equiv, rtl, bench, coverage,
       mutants, gatesim, macros, parasitics, corners, exceptions, constrained, sdc, goals
     - pass
   * - drc
     - pass (52 of 256 windows drawn)
   * - routing
     - fail: one short of VDD to VSS on M1 at (26.406, 114.210) um, ``hold51225``
   * - grid, lvs
     - open: the same cell's supply pins cut off, two shorts of VDD to VSS
   * - slack
     - open: setup -60.8 ps at SS (59 of 20,820 endpoints); hold -14.7 ps at FF (119 endpoints)
       in both modes; hold at SS passes
   * - electrical
     - open: 480 / 263 / 205 pins over the slew limit at SS / TT / FF, worst
       ``u_switch_b/place36393/A`` at 323.1 ps
   * - clocks
     - open: clock slew 115.34 ps at TT at ``u_input_e.slot_port[77]``, 3 of 9,994 register clock
       pins over 50 ps; port skew passes
   * - power, ir
     - open: the same refusal of ``macro_mw = -2.43`` as on every routed database

Verdict: SIGNOFF FAIL, with routing failed and grid, power, ir, lvs, slack, clocks and
electrical open. ``runs/signoff.csv`` holds the run's figures (setup -0.060774 ns, hold
-0.014682 ns, 829,417 um of wire, 12,727.2 um2 of cells). The hold miss at SS of the old route
(-9.4 ps, on a link input) is gone.

Views and checks on run C's final database
------------------------------------------

``make views`` and ``make views-check`` (after the sign-off run, whose netlist the check reads)
on run C's final database:

- the LEF and the GDS agree: 159.570 um square, 1,365 of 1,365 pins found by label and shape on
  M4, M5 and M9, the keep-out 25 um square at (132.41, 132.41) um open on M1 to M4 with no shape
  below M5, and the ten SRAMs left as empty cells;
- the netlist view equals the one written from the database and the one that sign-off simulated
  and compared (101,160 instances, 1,365 ports);
- each mode's SDC reads back (func 1,250 ps with ``scan_en`` 0, shift 10,000 ps with 1; 678 input
  and 680 output budgets);
- the aged slow-corner Liberty model equals the block's own timing within 5 ps at every port
  (680 ports for clock to output, 678 for setup and hold).

The project's other checks on it: ``make scan-shift`` passes (9,986 flops on eight chains of
1,248 and 1,249, no mismatch, safety outputs low in 6,265 samples), ``make check`` passes
(utilisation 63.07%, SLVT 14.0% of 100,492 cells; copies 19,345 and 18,857 cells with 2,044
registers each), ``make timing-report`` fails with the slack and slew misses above, and ``make
check-clock`` fails: 80 of the 261 nets above the leaf buffers have wire on M2 to M5 away from
their pins (156, 301, 484 and 631 um, against 4,018 and 3,016 um on M6 and M7).

.. image:: route_layout_20.png

Run C's final database as drawn by ``flow/layout_image.py`` from the finish stage's DEF (``make
route-image``).
