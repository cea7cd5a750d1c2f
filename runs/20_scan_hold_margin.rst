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
