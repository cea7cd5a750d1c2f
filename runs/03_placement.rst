Placement at the slow aged corner
=================================

This run took the full RTL at three VCs through every stage up to detailed placement, with the fences,
the scan chains and the legaliser settings of the records before it. All timing is setup at
the slow corner with the 7% aging derate, 5% OCV and 40 ps of uncertainty, on estimated
parasitics and ideal clocks, scan flops and clock gates included.

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Violating endpoints
   * - synthesis
     - 68,816
     -
     -
     -
   * - global placement, legalised
     - 79,916
     - -665.5
     - -302,845
     -
   * - electrical repair
     - 94,000 or so
     - -757.8
     - -655,669
     - 1,130
   * - timing repair
     -
     - -247.4
     - -129,562
     - 853
   * - detailed placement
     - 94,399
     - -520.2
     - -400,657
     -

The placed design has 99,665 instances: 94,399 standard cells, 5,256 taps and the ten SRAMs.
The cells take 14,427 um2, 60% of the core, and SLVT is 18.9% of them.

Worst paths
-----------

The worst paths start at input-unit state and end in copy A's speculative allocation state,
through about 26 cells of the allocators::

    PATH   -520.2 u_input_e.slot_class[24]$_DFFE_PP_/QN -> u_switch_a/spec_open[6]$_DFF_P_/D
    PATH   -504.0 u_input_s.slot_class[112]$_DFFE_PP_/QN -> u_switch_a/spec_read_ptr[143]$_DFFE_PP_/D
    PATH   -502.7 u_input_e.slot_class[24]$_DFFE_PP_/QN -> u_switch_a/spec_credit_ok[6]$_DFF_P_/D
    PATH   -493.0 u_input_e.vc_wr_ptr[3]$_SDFFE_PP0P_/QN -> u_switch_a/spec_read_ptr[193]$_DFFE_PP_/D
    PATH   -479.3 u_input_e.slot_class[24]$_DFFE_PP_/QN -> u_switch_a/spec_busy[3]$_DFF_P_/D

Placement cannot recover half a cycle of logic depth, so these paths need another register
stage or a shallower allocator in the RTL.

The compare-to-stall path runs from copy B's crossbar output register through the compare's OR
tree and the stall into copy A's valid bits. It is 159.7 ps short, and about 150 ps of that is
wire buffers across the die between the fences::

    u_switch_b/u_crossbar.out_tail[2]$_DFF_P_ -> u_switch_a/switch_valid_q[0]$_SDFF_PP0_/D   -159.7
    u_switch_b/switch_valid_q[4]$_SDFF_PP0_/D                                                -139.9
    u_switch_a/read_valid_q[2]$_SDFF_PP0_/D                                                  -136.6

The stall reaches registers directly, not clock-gate enables, so no gate setup is on it. The
62 clock-gate enables have at least 286 ps of slack.

Legalisation
------------

Detailed placement moved cells 5.7 um on average and 130.8 um at most, and the wire length grew
by 44%, which took back 273 ps of what timing repair had won. The picture shows why: the
legaliser filled each fence from its edges and left diamond-shaped holes near the centres, so
cells that the repair had placed inside a fence travelled far. The repair added 14,435 buffers,
most of them inside the fences, after the global placer had spread the fenced cells at its
target density. The next run should place the fenced cells again, from where they stand, once
the repair buffers have joined their fences, and only then legalise.

.. image:: place_layout.png

Congestion
----------

The global route of ``make report`` on the placed database (M2 to M7, 0.25 adjustment) was still
removing overflow after four of its 50 extra iterations, at about four minutes each, and was
stopped there, so no overflow figure was reached. The fences at 79% density and the 44% longer
wires after legalisation make the middle the likely place of the overflow.

Not run or unchecked
--------------------

- Hold, the clock tree and routed parasitics: the flow ends here.
- ``make ci`` as one command: its parts ran separately on this database. ``signoff --early`` on
  the global placement passed lock, placement, sdc, constrained and exceptions (SIGNOFF
  PARTIAL), the floorplan and lockstep checks passed on both databases, and every bad case in
  ``tests/cases`` failed its check. The bench was not run here.
- Run times on eight threads: synthesis 6 minutes, floorplan 5 (most of it the scan swap),
  keep-out to regions 2, power grid 2, global placement 19, placement 48, of which 25 were the
  final legalisation.
