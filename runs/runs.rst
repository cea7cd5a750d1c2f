Runs
====

One row for each flow run that decided something. All runs are at the aged slow corner settings of ``constraints/func.sdc`` and ``flow/config.mk``. A dash means the run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Record
   * - first synthesis
     - NUM_VCS 4
     - synthesis, regions stage stopped
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 76,627 to 78,507
     - 01_first_synthesis.rst
   * - synthesis at three VCs
     - NUM_VCS 3
     - synthesis
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 68,816
     - 01_first_synthesis.rst (size decision in doc/spec.rst)
   * - fenced placement, no joining
     - NUM_VCS 4
     - global placement, legalisation stalled after 15 minutes
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 4,526 repair buffers added
     - 02_fenced_legalisation.rst
   * - fenced placement, buffers joined to fences
     - NUM_VCS 3
     - global placement, 151 cells not legalised (DPL-0036)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 9,688 cells joined to fences
     - 02_fenced_legalisation.rst
   * - fenced placement, legaliser reach 80 um
     - NUM_VCS 3
     - detailed placement
     - -520.2
     - -400.7
     - ``-``
     - not reached (stopped)
     - ``-``
     - 94,399 placed (99,665 instances)
     - 03_placement.rst
   * - inclusive fences, legalisation trials
     - NUM_VCS 3
     - global placement without timing passes, legalisation only
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 80,574 placed
     - 04_fence_legalisation.rst
   * - front entries, fences joined by connection
     - front entries
     - global placement (legalised, HPWL +39%)
     - -215.9
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 68,939 synthesised
     - 05_front_entries_placement.rst
   * - front entries, placement
     - front entries
     - detailed placement
     - -285.9
     - -86.5
     - ``-``
     - ``-``
     - ``-``
     - 14,030 um2, 58%
     - 05_front_entries_placement.rst
   * - front entries, repair rounds
     - front entries
     - repair on the legal placement, three rounds
     - -3.4
     - -0.009
     - ``-``
     - ``-``
     - ``-``
     - 14,038 um2, 58%
     - 05_front_entries_placement.rst
   * - front entries, clock tree
     - front entries
     - clock tree and hold repair at SS and FF
     - -168.5
     - -43.5
     - 0.00 at FF
     - ``-``
     - ``-``
     - 15,172 um2, 63%
     - 06_clock_tree.rst
   * - front entries, global route
     - front entries
     - global route, stopped after 60 minutes
     - ``-``
     - ``-``
     - ``-``
     - 553,944 (no overflow iterations)
     - ``-``
     - 100,736 nets
     - 07_global_route.rst
   * - fences at 52%, placement
     - front entries
     - repair on the legal placement, three rounds
     - met (no violation)
     - 0
     - ``-``
     - 55,883 (probe)
     - ``-``
     - 13,442 um2, 56%
     - 08_fences_at_half.rst
   * - fences at 52%, clock tree
     - front entries
     - clock tree and hold repair at SS and FF
     - met (no violation)
     - 0
     - +0.04 at SS, +0.01 at FF
     - 64,074 (probe)
     - ``-``
     - 14,433 um2, 60%
     - 08_fences_at_half.rst
   * - fences at 52%, global route
     - front entries
     - global route, eight overflow iterations
     - -41.1
     - -0.149
     - -118.6 at SS
     - 20,395 left
     - ``-``
     - 92,648 routed nets
     - 08_fences_at_half.rst
   * - fences at 52%, first routed pass
     - front entries
     - detailed route (two iterations), finish, GDS, sign-off run
     - -57.6
     - -0.565
     - -141.0 at SS, -120.5 at FF
     - ``-``
     - 79,752 router markers, 1,022 shorts
     - 14,433 um2, 60%
     - 08_fences_at_half.rst
   * - copies north and south, probe
     - front entries
     - global placement without the timing-driven passes
     - ``-``
     - ``-``
     - ``-``
     - 6,849 (probe)
     - ``-``
     - ``-``
     - 09_copies_north_south.rst
   * - fixed RTL, placement
     - 300fbfd
     - repair on the legal placement
     - met (no violation)
     - 0
     - ``-``
     - 13,985 (probe)
     - ``-``
     - 13,722 um2, 57%
     - 09_copies_north_south.rst
   * - fixed RTL, clock tree
     - 300fbfd
     - clock tree and hold repair at SS and FF
     - -1.5
     - -0.007
     - +0.01 at FF
     - ``-``
     - ``-``
     - 14,731 um2, 61%
     - 09_copies_north_south.rst
   * - fixed RTL, global route, M6 and M7 at a fifth
     - 300fbfd
     - global route, 30 overflow iterations
     - -517.9
     - -371.8
     - -173.1 at SS
     - 310 left
     - ``-``
     - 95,294 routed nets
     - 09_copies_north_south.rst
   * - fixed RTL, global route, M6 and M7 at a tenth
     - 300fbfd
     - global route, 19 overflow iterations
     - -253.8
     - -83.0
     - -155.7 at SS
     - 0
     - ``-``
     - 95,294 routed nets
     - 11_routed_fixed_rtl.rst
   * - fixed RTL, repair on the global route
     - 300fbfd
     - repair and incremental global routes
     - -32.9
     - -0.253
     - -72.4 at SS
     - 0
     - ``-``
     - +2.2% and +0.8% of area in the two repairs
     - 11_routed_fixed_rtl.rst
   * - fixed RTL, detailed route
     - 300fbfd
     - detailed route, stopped in iteration 3
     - ``-``
     - ``-``
     - ``-``
     - 0
     - 77,694 router markers after iteration 2
     - ``-``
     - 11_routed_fixed_rtl.rst
   * - pairs west, density 0.60, virtual repair kept
     - 300fbfd
     - global placement, stopped by GPL-0307
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - +10.5% of area in the virtual repair
     - 12_pairs_west.rst
   * - pairs west, density 0.70, virtual repair not kept
     - 300fbfd
     - repair, probe
     - 0.0
     - 0.0
     - ``-``
     - 37,610 probe
     - ``-``
     - 14,123 um2, 59%
     - 12_pairs_west.rst
   * - pairs west, density 0.60
     - 300fbfd
     - repair, probe
     - 0.0
     - 0.0
     - ``-``
     - 30,742 probe
     - ``-``
     - 14,209 um2, 59%
     - 12_pairs_west.rst
   * - pairs west, density 0.60, routability-driven
     - 300fbfd
     - repair, probe
     - 0.0
     - 0.0
     - ``-``
     - 28,071 probe
     - ``-``
     - 14,186 um2, 59%
     - 12_pairs_west.rst
   * - fixed RTL, global route with M2 to M5 held back more
     - 300fbfd
     - global route, 30 overflow iterations
     - ``-``
     - ``-``
     - ``-``
     - 1,120 left
     - ``-``
     - 1,375,535 um of wire
     - 13_pin_access.rst
   * - fixed RTL, global route with pin access
     - 300fbfd
     - detailed route, iterations 0 and 1
     - ``-``
     - ``-``
     - ``-``
     - 0
     - 31,026 router markers after iteration 1
     - 1,220,298 um of wire
     - 13_pin_access.rst
   * - fixed RTL, pin access, routing stage's repair
     - 300fbfd
     - detailed route, iteration 0
     - -128.4
     - -1.47
     - -26.8 at SS
     - 0
     - 118,066 router markers after iteration 0
     - 2,901 slew buffers
     - 13_pin_access.rst
   * - fixed RTL, pin access also before the repair
     - 300fbfd
     - detailed route, iteration 0
     - -87.5
     - -0.74
     - -3.9 at SS
     - 0
     - 116,782 router markers after iteration 0
     - 2,705 slew and 978 hold buffers
     - 13_pin_access.rst
   * - fixed RTL, pin access, no repair before the detailed route
     - 300fbfd
     - detailed route, iterations 0 to 8, stopped in iteration 9
     - -366.5 (global route)
     - -120.0 (global route)
     - -108.4 at SS (global route)
     - 0
     - 9,936 router markers after iteration 8
     - 1,220,298 um of global-route wire
     - 14_route_without_repair.rst
   * - fresh global route after the routing stage's repair
     - 300fbfd
     - global route, 30 overflow iterations
     - -1,494 (not traced)
     - ``-``
     - ``-``
     - 330 left
     - ``-``
     - 1,343,675 um of wire
     - 14_route_without_repair.rst
   * - routability-driven global placement, no repair before the detailed route
     - 300fbfd
     - detailed route, iterations 0 to 7, stopped in iteration 8
     - -121.4 (global route)
     - -39.0 (global route)
     - -63.4 at SS (global route)
     - 0
     - 6,766 router markers after iteration 7
     - 1,168,211 um of global-route wire
     - 14_route_without_repair.rst
   * - rows cut and blockage under the pairs' channel mouths
     - 300fbfd
     - detailed route, iterations 0 to 5, stopped in iteration 6
     - -192.7 (global route)
     - -79.3 (global route)
     - -56.9 at SS (global route)
     - 0
     - 11,797 router markers after iteration 5
     - 1,195,940 um of global-route wire
     - 15_placement_density.rst
   * - routability-driven placement, incremental global placement after the hold stage
     - 300fbfd
     - global route, 30 overflow iterations
     - -629.2
     - -1,194.8
     - -247.4 at SS
     - 319 left
     - ``-``
     - 1,293,951 um of wire
     - 15_placement_density.rst
   * - scan chains stitched again over the tree, on the reference placement (outside ``make``)
     - 300fbfd
     - global route, 30 overflow iterations allowed
     - -227.1 (global route)
     - -61.2 (global route)
     - -57.7 at SS (global route)
     - 0
     - ``-``
     - 14,599 um2 of cells after the hold stage
     - 16_fence_spread.rst
   * - repair buffers join their fences, second global placement, scan order over the tree (bb75227)
     - 300fbfd
     - detailed route, ten iterations, no marker left
     - -46.9 (global route)
     - -0.97 (global route)
     - -24.9 at SS (global route)
     - 0 after 7 iterations
     - 0 router markers after iteration 9 (35,061 after iteration 0)
     - 945,567 um of global-route wire, 780,883 um routed, 14,538 um2 of cells
     - 16_fence_spread.rst
   * - denser grid, repair with margins on the global route, threshold-voltage ECO (97fd61f)
     - 300fbfd
     - detailed route, 22 iterations, no marker left; ECO stage, two rounds of swaps
     - -64.2 (global route); -97.9 routed, -86.9 after the swaps
     - -2.21 (global route)
     - +9.9 at SS (global route); routed after the swaps +3.3 at SS, -16.6 at FF (func), -18.5 at SS (shift)
     - 0 after 12 iterations, and after the incremental route of the repair
     - 0 router markers after iteration 21 (47,903 after iteration 0)
     - 965,549 um of global-route wire, 812,146 um routed, 14,861 um2 of cells
     - 17_repair_before_route.rst
   * - ECO stage writes its database before the extraction, which dropped the router's patches (6c804c9)
     - 300fbfd
     - the route of 97fd61f's flow; ECO stage, two rounds of swaps; sign-off run of routing, drc, lvs, slack, electrical and clocks
     - -86.9 routed, after the swaps
     - ``-``
     - +3.3 at SS (func, project's check); -9.4 at SS, -16.6 at FF (sign-off)
     - ``-``
     - routing, drc and lvs pass, where the same route failed them with the patches dropped
     - ``-``
     - 18_eco_reroute.rst
   * - ECO round of repair with routing before the swaps (ebef352), off by default since
     - 300fbfd
     - the route of 97fd61f's flow; repair at SS on the global route's parasitics, incremental global and detailed route
     - -19.7 (session estimate); -69.8 on the extraction with router markers left
     - -0.21 (session estimate)
     - -5.3 at SS (session estimate); -23.0 at SS on the extraction
     - 0 after the incremental route
     - 5,132 router markers (2,536 shorts): the router stopped on DRT-1231 and, run again in the same session, cleared none in 64 iterations
     - 754 hold buffers on 614 fast-corner endpoints, 1,737 changed nets
     - 18_eco_reroute.rst
   * - A: clock gates and SRAM leaves on the register tree, with hold margins on the link inputs and SRAM pins
     - 300fbfd
     - global route and its repair; stopped there
     - -71.0 before the repair; -290.3 after its incremental route
     - -31.27 (after the repair)
     - -31.0 at SS before the repair; +20.0 after it
     - 0
     - ``-``
     - 3,097 hold buffers at the tree stage, 1,076 at the hold stage; 65 nets with detoured guides after the incremental route
     - 19_tree_trunk.rst
   * - B: clock gates and SRAM leaves on the register tree, second global route after the repair (567efb9)
     - 300fbfd
     - global route
     - -31.4 before the repair; -4.6 after the second global route
     - -0.03
     - -65.9 at SS before the repair; -1.8 after
     - 0 after each of the three routes
     - ``-``
     - 2,771 hold buffers at the tree stage, 321 at the hold stage; 14,925 um2 of cells
     - 19_tree_trunk.rst
   * - B, detailed route and the ECO stage's first round
     - 300fbfd
     - detailed route; ECO stage, one round of swaps (the second still running)
     - -37.4 routed; -21.0 after the first swaps
     - ``-``
     - -9.7 at SS, -18.3 at TT, -29.3 at FF (func, project's check)
     - ``-``
     - 0 router markers, 121.5 minutes on twelve threads
     - 817,907 um routed; 490 / 294 / 244 pins over the slew limit at SS / TT / FF
     - 19_tree_trunk.rst
   * - run B with a 15 ps hold margin at FF on every endpoint, before run C (not kept)
     - 300fbfd
     - hold stage and first global route; stopped there
     - -63.0 at the hold stage (placement parasitics); -183.5 at the first global route
     - ``-``
     - -43.4 at SS at the first global route
     - ``-``
     - ``-``
     - 4,786 hold buffers at the hold stage, 1,180 of them on data paths and SRAM inputs
     - 20_scan_hold_margin.rst
   * - C: run B with a 15 ps hold margin at FF on scan inputs only
     - 300fbfd
     - global route
     - -66.0 before the repair; -20.4 after the second global route
     - -0.38
     - -17.7 at SS before the repair; +10.5 after
     - none left after each route; the first and the second needed overflow iterations
     - ``-``
     - 321 hold buffers and 3,841 on scan inputs at the hold stage; 15,202 um2 of cells; 449 pins over the slew limit after the second route
     - 20_scan_hold_margin.rst
   * - C, detailed route and the ECO stage
     - 300fbfd
     - to GDS and the whole sign-off run (recorded): SIGNOFF FAIL
     - -61.0 routed; -60.8 after two swap rounds
     - -1.77
     - +10.7 at SS, +5.6 at TT, -14.7 at FF (func, project's check)
     - ``-``
     - 0 router markers, 65.7 minutes on twelve threads
     - 831,484 um routed; 480 / 263 / 205 pins over the slew limit at SS / TT / FF; one hold buffer in the other row's orientation (grid, LVS and IR checks fail on it)
     - 20_scan_hold_margin.rst
   * - D: run C's tree, cells turned to their rows' orientation, resistance-aware second global route
     - 300fbfd
     - global route; stopped in the detailed route
     - -66.0 before the repair; -5.7 after the second global route
     - -0.055
     - -17.7 at SS before the repair; +10.1 after
     - none left after each route
     - ``-``
     - one cell turned at the hold stage
     - 21_gate_taps.rst
   * - E: gates on taps of their own (at most three to a net, or a driver of their own)
     - 300fbfd
     - to GDS and the whole sign-off run (recorded): SIGNOFF FAIL on four stale pending rows, then SIGNOFF OPEN (24 pass; power, ir, slack, electrical open)
     - -23.7 after the second global route; -57.6 routed; -45.7 after two swap rounds
     - -0.47
     - +1.7 at SS, -16.4 at FF (project's report; SRAM write inputs at FF)
     - none left after each route
     - 0 router markers, 72.5 minutes on twelve threads
     - 99,627 cells; 822,018 um routed; 330 / 150 / 112 pins over the slew limit at SS / TT / FF; clock slew 42.16 ps at TT
     - 21_gate_taps.rst
   * - F: gates aimed up to 30 ps off the free mean by their registers' slack (outside make, eight threads)
     - 300fbfd
     - global route
     - -54.7 before the repair; -9.35 after the second global route (one endpoint)
     - -0.009
     - -24.6 at SS before the repair; +11.0 after
     - none left after each route
     - ``-``
     - 1,504 hold buffers at the tree stage, 156 on scan inputs at the hold stage; 298 pins over the slew limit after the second route
     - 21_gate_taps.rst
   * - G: RTL 6173463, keep-out at the die corner, tree stage with twins and clock-net slew repair
     - 6173463
     - from synthesis to GDS and the whole sign-off run (recorded): SIGNOFF FAIL on port skew at SS (74.5 ps); slack, electrical, power, ir open
     - -77.65 before the repair; -32.6 after the second global route; -72.6 routed; -47.5 after two swap rounds
     - -0.20
     - -3.5 at SS, -4.4 at FF (SRAM write inputs at FF)
     - none left after each route
     - 0 router markers after 32 iterations, 170.8 minutes on twelve threads (the first try was ended at 196 after iteration 12)
     - 102,590 cells; 847,439 um routed; 317 / 148 / 109 pins over the transition limits at SS / TT / FF; clock transition 71.7 ps at SS, 48 of 14,913 clock pins over 50 ps (47.9 ps at the tree stage)
     - 22_config_repairs.rst
   * - H: outline at 46% (157.41 um core), port-register gates on the free mean, tree repair in its own session, fast-corner hold buffers by ECO
     - 6173463
     - from the floorplan to GDS and the whole sign-off run (recorded): SIGNOFF OPEN, 25 passed; electrical, power, ir open
     - -34.52 before the repair; -8.52 after the second global route (one endpoint); -3.2 routed; +18.2 after the hold buffers and two swap rounds
     - 0
     - +8.2 at SS, +0.1 at FF
     - none left after each route
     - 0 router markers after 30 iterations, 83.6 minutes on twelve threads; the ECO's route of 139 hold buffers 0 after 6 iterations, 20.8 minutes
     - 102,001 cells; 810,084 um routed; 190 / 63 / 36 pins over the transition limits at SS / TT / FF; clock transition 68.3 ps at SS, 29 of 14,935 clock pins over 50 ps; port skew 53.7 ps at SS
     - 23_outline_port_skew.rst
   * - I: run H's flow rebuilt from the committed files; the ECO routes the listed clock nets again; registers made RVT for hold at FF
     - 6173463
     - from synthesis to GDS and the whole sign-off run (recorded): SIGNOFF OPEN, 25 passed; electrical, power, ir open
     - -34.52 before the repair; -8.52 after the second global route (one endpoint); -3.2 routed; +19.4 after the hold buffers and two swap rounds; +11.2 after the register swaps
     - 0
     - +9.7 at SS, +0.1 at FF
     - none left after each route
     - 0 router markers after 30 iterations, 85.1 minutes on twelve threads; the ECO's route of 139 hold buffers and 90 clock nets 0 after 6 iterations, 27.6 minutes
     - 102,001 cells; 810,084 um routed; 198 / 63 / 36 pins over the transition limits at SS / TT / FF; clock transition 62.8 ps at SS, 29 of 14,935 clock pins over 50 ps; port skew 55.0 ps at SS; 78 clock-layer findings
     - 24_rebuild.rst
   * - J: run I's ECO database through the register stage with its transition guard
     - 6173463
     - from the ECO database to GDS and the whole sign-off run (recorded): SIGNOFF OPEN, 25 passed; electrical, power, ir open
     - +19.4 after the hold buffers and two swap rounds, and after the register swaps
     - 0
     - +9.7 at SS, +0.1 at FF
     - as run I
     - as run I
     - 102,001 cells; 810,084 um routed; 188 / 63 / 36 pins over the transition limits at SS / TT / FF; clock transition 62.8 ps at SS, 29 of 14,935 clock pins over 50 ps; port skew 55.0 ps at SS; 78 clock-layer findings
     - 24_rebuild.rst

The 68,816 cells are those of ``synth_stat.txt`` in ``build/flow`` for the RTL at the commit that set three VCs. A "probe" overflow is that of ``make congestion``, a global route without overflow iterations; the global route's hold figure is at the slow corner with the scan enable free. The global route that measures congestion on the placed database was stopped after four of its 50 overflow iterations, so it gave no overflow figure.
