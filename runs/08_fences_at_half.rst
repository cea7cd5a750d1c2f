Fences sized for routing, and the first routed database
=======================================================

The global route after the first clock tree overflowed inside copy A's fence, which held its copy
at 85% (``runs/07_global_route.rst``). This pass resizes the fences and takes the design through
the clock tree and routing.

Congestion probe
----------------

``make congestion`` runs a global route with the routing stage's layers and adjustments but no
overflow iterations (``flow/congestion.tcl``), in about a minute, so that a placement can be
judged before the clock tree. On the old repaired placement (``3_3_repair.odb`` of
``runs/05_front_entries_placement.rst``) it gives:

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Overflow
   * - M2
     - 92.4%
     - 144,016
   * - M3
     - 73.1%
     - 118,617
   * - M4
     - 60.0%
     - 69,027
   * - M5
     - 47.2%
     - 42,160
   * - M6
     - 53.6%
     - 48,901
   * - M7
     - 35.6%
     - 36,429
   * - total
     - 59.4%
     - 459,150

with 1,340,129 um of wire.

Fence size
----------

The fences keep their width (copy A from the west SRAM column's halo to the channel, copy B from
the channel to the east column's halo) and now reach up and down from the middle until each copy
fills at most a set share of its fence, with the SRAMs that stand in a fence counted as obstacles.
Four global placements were run, each with the timing-driven passes:

.. list-table::
   :header-rows: 1

   * - Fences
     - Least density
     - Outcome
   * - the whole height between the north and south pairs' outer edges, copies at 36%
     - 0.60
     - The placer keeps cells of no copy outside the fences, so the rest of the core got a
       density of 0.79 forced on it (GPL-0302); the legalisation then stopped on a cell that found
       no site within 80 um (DPL-0017). Stopped.
   * - copies at 44%
     - 0.60
     - The rest of the core at 70% in the placer's count, with its pin-density allowance, against
       49% in the fences. Stopped before the end.
   * - copies at 52% (y = 35.8 to 123.8 um)
     - 0.64
     - Fences at 59% in the placer's count; its timing-driven repair grew the cells, the fences
       became infeasible and the placement diverged. Stopped.
   * - copies at 52%
     - 0.70
     - Diverged at iteration 360 and went back to its snapshot at iteration 345 (overflow 0.244).
       Legalised with cells moved 0.8 um on average and 23.2 um at most.
   * - copies at 52%
     - 0.76
     - Converged (overflow 0.100). Legalised with 0.7 um on average, 23.0 um at most.

The probe on the two legal placements:

.. list-table::
   :header-rows: 1

   * - Least density
     - M2 use
     - M3 use
     - Overflow
     - Wire (um)
   * - 0.70
     - 56.7%
     - 52.4%
     - 49,627
     - 952,819
   * - 0.76
     - 57.5%
     - 55.4%
     - 70,080
     - 1,004,172

The flow keeps 0.70. In both, the overflow left is at the two ends of the compare channel: south
of it, where the south input unit's logic stands between the fences and the south pair (x = 60
to 100 um, y = 30 to 50 um, about half the total), and north of it, below the north pair. The
nets there are the south and north units' ``read_flit`` and ``slot_port`` and the copies'
``out_flit`` and ``committed`` buses.

Placement
---------

``make repair`` on the 0.70 placement: the placement stage's electrical repair inserted 3,056
buffers and resized 637 cells for 1,659 slew violations, and its timing repair found no setup
violation. The legalisation after it moved cells 0.2 um on average and 25.3 um at most, and
setup stayed met at the aged slow corner on placement parasitics. The three rounds of the repair
stage found nothing to repair. The design area is 13,442 um2, 56% of the core. The probe on
``3_3_repair.odb`` gives 55,883 of overflow (M2 at 57.7%, M3 at 53.8%) with 960,355 um of wire,
mostly at the two ends of the compare channel as before. ``runs/place_layout.png`` shows this
placement. On ``3_3_repair.odb``:

- ``flow/report_place.tcl`` (``make report``): worst setup slack +68.5 ps with ideal clocks,
  compare-to-stall +296.4 ps and the clock-gate enables at least +506.4 ps; 89,000 instances, of
  which 41,339 RVT, 30,369 LVT and 12,021 SLVT cells.
- ``scripts/floorplan_check.tcl`` passed: starting utilisation 45.88% and 55.77% now, eight chains
  of 1,245 and 1,246 scan flops, 83,729 cells of which 14.4% SLVT.
- ``scripts/lockstep_check.tcl`` passed: copy A 18,797 cells and copy B 17,761, 2,044 registers
  each, no gate of one copy reaching the other.

These three were run by their commands directly, beside the routing stage of the same build,
rather than by ``make report`` and ``make check``.

Clock tree
----------

``make cts`` took 19.0 minutes on ten threads (1.6 GB). With the fences at 52% and the recovery
rounds added to ``flow/cts.tcl``, at the aged slow corner with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - tree
     - registers of ``clk_noc`` clocked 319.0 to 371.1 ps after the pin (mean 346.3 ps), against
       309.6 to 386.7 ps on the first tree
   * - electrical repair
     - 444 slew violations, 922 buffers, 248 cells resized
   * - setup repair
     - 42 endpoints, WNS -241.5 ps on the safety synchroniser's bounded input, then +4.8 ps
   * - hold repair at this corner
     - 2,436 endpoints (WNS -77.4 ps, link inputs and scan inputs), 3,800 hold buffers
   * - legalisation and two recovery rounds
     - 110 and 17 buffers for slew, setup met after each (+28.7 and +9.4 ps before legalisation)
   * - final hold repair
     - 3 endpoints, 3 buffers; hold slack +0.04 ps

The design area is 14,376 um2, 60% of the core. On the first tree the same stage ended at
-168.5 ps with 914 pins over their limits, because the legalisation of its hold buffers in the
85% fence stretched the nets; here it moved cells 0.2 um on average.

``make hold`` at the fast corner (8.8 minutes) found 635 endpoints, WNS -26.6 ps and TNS -3.94 ns,
and inserted 774 buffers: hold slack +0.01 ps, setup at that corner +330.4 ps. The SRAMs are
clocked between 4.1 ps after and 24.8 ps before the mean of the registers that launch into them,
against the 20 ps lead aimed for: the leaf buffer hangs on the nearest tap of the tree, whose
arrivals are spread too coarsely for a closer aim.

The probe on ``4_2_hold.odb`` gives 64,074 of overflow (M2 26,743, M4 20,970, M6 10,088) with
1,021,974 um of wire.

Global route
------------

``make global_route`` with thirty overflow iterations and overflow stopping the stage was at its
sixteenth iteration after 40 minutes, each iteration slower than the one before. The same route
with eight iterations and the overflow allowed went through its eight iterations three times in
40 minutes: after each round the router drops the double-spacing rule of some of the tree's upper
nets (GRT-0273) and starts the iterations again. Both were stopped. With the rules dropped before
the route, as ``flow/global_route.tcl`` now does:

.. list-table::
   :header-rows: 1

   * - Overflow iterations
     - Time
     - Overflow left
     - M2
     - M4
     - M6
     - Wire (um)
   * - 3
     - 3.2 min
     - 24,702
     - 7,300
     - 9,337
     - 5,514
     - 1,117,167
   * - 8
     - 12.8 min
     - 20,395
     - 5,661
     - 7,845
     - 5,332
     - 1,150,470

The flow keeps eight. The overflow left lies in the column from x = 60 to 100 um, through the
compare channel and the channels of the north and south pairs, most at the south end (y = 10 to
50 um). It goes to the detailed router. On global-route parasitics at the aged slow corner, setup
is -41.1 ps (TNS -0.149 ns) and hold -118.6 ps with the scan enable free. No antenna rule is
broken, since the kit states none.

A global route with the overflow allowed and left to the detailed router departs from the
practice of starting detailed routing only with no overflow; it was chosen to have a routed
database in this pass.

Detailed route
--------------

``make route`` on fourteen threads. With twenty iterations, the first iteration of the router was
at 60% after 16 minutes with 57,285 markers, so the run was stopped and restarted with an end
iteration of 1, which runs iterations 0 and 1. Pin access took about 12 minutes. Iteration 0 took
32.7 minutes (6.5 hours of processor time, 29.8 GB at its peak) and left 113,801 markers;
iteration 1 took 46.6 minutes (34.7 GB at its peak) and left 79,752. The whole detailed route
took 89.8 minutes. The router's marker report lists at most 10,000 markers of a kind, so its
42,351 entries undercount; by kind they are shorts (10,000 listed), end-of-line keep-out (10,000),
end-of-line spacing (7,923), metal spacing (7,648), cut spacing (5,358), cut shorts (893) and
others. The fill placed 266,025 fillers, ``check_antennas`` found nothing (the kit states no
rules), and the design area stands at 14,433 um2, 60% of the core.

The stage's script was edited while the stage ran, to correct a comment. The program reads its
script as it goes, so after writing ``5_2_route.odb`` it read a fragment of the shifted last line
and stopped with an error. The database had been written whole, and the stage's stamp was renewed
by hand for the corrected script, whose commands are the same.

Finish and GDS
--------------

``make gds``: the finish stage (4.4 minutes) wrote the final database, the DEF, the netlist and
the SPEF (92,812 nets extracted with the kit's rules). On those parasitics at the aged slow
corner, with the routing markers above still in the layout, setup is -57.6 ps (TNS -0.565 ns)
and hold -141.0 ps. The GDS was streamed with the SRAM as an empty cell, and no cell of the
layout was left without a layout.

Project checks on the final database
------------------------------------

- ``make scan-shift`` on ``6_final.v`` passed: eight chains of 1,245 and 1,246 flops (9,967), 3,738
  bits shifted through each with no mismatch, and ``safe_fatal`` and ``safe_error`` low in all
  6,250 samples.
- ``make check-clock`` first stopped with an error on the router's patch shapes, which the
  script read through a call that this binding does not offer; a patch now counts at its anchor
  point. It then failed with 65 findings: 306 nets above the leaf buffers carry 4,552 um on M6 and
  5,252 um on M7, and 900 um on M2 to M5 (some of it at pins), with pieces away from the pins on 64 nets; 4 of
  them have no routed wire. Its bad case still fails it.
- ``make views`` wrote the GDS, LEF, slow-corner Liberty, netlist, SPEF and SDC.

Whole sign-off run
------------------

``signoff run signoff/gaillardia_rtr.toml --record --out build/signoff/full`` was started on the
final database and GDS, beside ``make views``, ``make check-clock`` and ``make scan-shift``. Its
checks reported as below (times from its start).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, mutants
     - pass
   * - placement, macros, grid, antenna (the kit has no antenna rules)
     - pass
   * - structure, equiv (compared with ``scan_en`` at 0), rtl, gatesim (every run on the
       synthesised and the final netlist)
     - pass
   * - parasitics, corners, power
     - pass
   * - crossings
     - fail: the two synchronised levels were listed by names that the netlist does not use
       (``fatal``, ``error_summary``); their registers are ``u_lockstep.fatal`` and
       ``u_config.error_summary``. With the entry renamed so, ``signoff run --only crossings``
       passes on the same netlist
   * - lvs
     - fail: 1,022 shorts
   * - electrical
     - fail: 7,980 pins over the 90 ps slew limit at SS, 2,624 at TT, 1,763 at FF, worst 635 ps
       at ``u_switch_b/_16162_/A1``
   * - slack
     - fail: setup -57.6 ps at SS (29 of 20,782 endpoints, ``u_switch_a/grant_word[55]`` to
       ``u_input_e.initial_index[4]``); hold -141.0 ps at SS (1,118 endpoints), -121.8 ps at TT
       (983), -120.5 ps at FF (1,618), the worst into a scan input of copy B; the same in both modes
   * - drc
     - fail: 16 of 19 rule items, among them M4.S.2 (1,531), M5.S.2 (584), M4.AUX.3 (386),
       M4.S.1 (360) and M6.S.2 (178), around the south end of the compare channel
   * - ir
     - fail: 4.43% (31 mV) on VDD at the east SRAM pair and 4.08% (28.5 mV) on VSS at the west
       pair, against 3%, with the bump sources of the configuration
   * - routing
     - fail: 39 of 43 items; 45,291 router violations and shorts between nets
   * - clocks
     - fail: 9 of 9,975 register clock pins at up to 52.7 ps of slew at the typical corner, against
       50 ps; the port-register skew items pass
   * - sdc, constrained, exceptions, goals
     - pass (the exception audit took about 50 minutes)

The run took 64 minutes and ended SIGNOFF FAIL. Besides the misses above, it failed the checks
that passed while ``signoff/pending`` still listed them, as the command requires such rows to be
removed; they now are. It wrote ``runs/signoff.csv``. Its figures: 92,476 placed cells, 11,958 um2
of cells, 59.9% utilisation, 955,857 um of signal wire with 1,250,240 vias, and 100.0 mW on the
bench's workload at the signed-off period (14.2 mW switching, 11.5 mW clock, 1.5 mW leakage).
