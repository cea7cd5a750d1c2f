Global route after the clock tree
=================================

``make global_route`` ran on the hold stage's database (``4_2_hold.odb``) with signals on M2 to
M7, the clock range M6 to M7, and capacity adjustments of 0.50 on M2, 0.30 on M3 and 0.20 above.
It stops on overflow, so that detailed routing never starts from a congested route. After its 30
overflow iterations it was still in the maze router 60 minutes in, having turned off the tree's
spacing rule on clock nets to make room::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_noc

We stopped it there. To have a figure, the same settings were run again with no overflow
iterations (``global_route -allow_congestion -congestion_iterations 0``), which took 29 s:

.. list-table::
   :header-rows: 1

   * - Layer
     - Capacity
     - Demand
     - Use
     - Overflow
   * - M2
     - 374,846
     - 394,255
     - 105.2%
     - 178,112
   * - M3
     - 714,459
     - 595,735
     - 83.4%
     - 160,289
   * - M4
     - 600,989
     - 392,822
     - 65.4%
     - 74,755
   * - M5
     - 619,801
     - 335,578
     - 54.1%
     - 48,518
   * - M6
     - 502,726
     - 301,253
     - 59.9%
     - 53,715
   * - M7
     - 502,596
     - 216,870
     - 43.2%
     - 38,555
   * - total
     - 3,315,417
     - 2,236,513
     - 67.5%
     - 553,944

With an even adjustment of 0.25 on every layer instead, the overflow is 527,190 (M2 171,296 at
84% use, M3 164,083 at 82%), and the largest overflow of a routing cell stays at 42 to 49 tracks
on M2 and M3. The congestion is therefore local and does not come from the adjustments.

The wire length is 1,514,022 um over 100,736 nets. The overflow lies mostly in the west half of
the middle, between x = 20 and 80 um, which is copy A's fence. The nets named in the congested
cells are mostly copy A's own, then ``out_flit_a``, ``read_flit`` and ``committed_a``, the buses
that run from the copy and the input units to the compare in the channel.

Cause
-----

Copy A's fence was 85% full after the repair rounds, against 69% for copy B's, because the
input-unit cells that the placer left inside it joined it, and because copy A took more of the
repair (22,099 cells against 18,358). The design as a whole stands at 63% after the clock tree,
from 46% at the floorplan, on the outline that the first synthesis set.

What we will try next, in this order, judging each at global route:

- Keep cells of no copy out of the fences in global placement, so that the fences hold only their
  copy, and lower the target density from the 0.79 that the fences force now.
- Let the compare's exclusive-or gates stand next to each output register bank instead of all in
  the 10 um channel, as the plan has it, so that only the reduced mismatch bits cross to the
  middle.
- Global placement with routability in its loop.

Not run
-------

Detailed routing, the finish stage, GDS, the hand-off views, the clock-layer check on a routed
database and the whole sign-off run. The setup figures of the routed parasitics are not known.
