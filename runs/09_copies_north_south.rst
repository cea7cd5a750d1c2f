Copies north and south of the compare channel
=============================================

The first routed pass left 20,395 of overflow after global routing, in the column from x = 60 to
100 um where the compare channel, the north and south pairs' channels and both copies' buses
meet (``runs/08_fences_at_half.rst``). Five fence sizings had not moved it, so this pass looked
at the data flow around the channel and redesigned the fences.

Cause
-----

The overflow cells of the first pass, sorted by the nets that cross them (``flow/congestion.tcl``
report, nets read from the global route's guides), were nearly all horizontal, on M2, M4 and M6:

- the north and south input units' ``read_flit`` and slot tables (``slot_port``, ``slot_type``,
  ``slot_class``), about 580 bits an input, which every unit sends to both copies;
- the copies' ``out_flit`` buses into the compare and on to the north and south pin strips;
- the ``committed`` vectors back from the compare to both copies.

With copy A west and copy B east of a vertical compare channel, each north and south unit's
buses split left and right at the channel's ends, right where the copies' output buses turn
toward the pins. All of that crossed on the horizontal layers in one column about 40 um wide.
The worst cells were at the fence ends above the south pair and below the north pair.

The empty diamond in copy A's fence that ``runs/08_fences_at_half.rst`` noted was not traced to
its cause in this pass. The side-by-side fences that held it were given up, and the new
placements are checked for such areas in their pictures below.

Fix
---

Copy A is fenced north (y = 84.8 to 125.0 um) and copy B south (y = 34.6 to 74.8 um) of a
horizontal compare channel (y = 74.8 to 84.8 um, x = 24.5 to 135.1 um), and the east pair is
centred on the channel's height. The north and south units now reach the far copy across the
channel on the vertical layers, which had tracks to spare (M7 at 23% in the first pass), and the
west, local and east units split at the channel's two ends, next to their own SRAMs.

Each variant was judged by ``make congestion`` on a global placement without the timing-driven
passes, three threads each, and by the congestion map (``flow/congestion_map.py``).

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Global placement
     - Overflow (probe)
     - Picture
   * - side by side, fences at 52% (first pass)
     - timing-driven
     - 49,627
     - ``congestion_08_repair.png`` (on the repaired placement, 55,883)
   * - side by side, north and south pairs off the channel's axis
     - not timing-driven
     - 39,048
     - ``congestion_09_pairs_off_axis.png``
   * - side by side, channels widened (pair channels 24 um, compare 16 um)
     - not timing-driven
     - 38,301
     - ``congestion_09_wide_channels.png``
   * - copies north and south of a horizontal channel
     - not timing-driven
     - 6,849
     - ``congestion_09_copies_north_south.png``

Layer table of the probe on the north and south fences (903,147 um of wire):

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Overflow
   * - M2
     - 48.5%
     - 2,250
   * - M3
     - 51.7%
     - 2,116
   * - M4
     - 40.1%
     - 1,181
   * - M5
     - 39.0%
     - 551
   * - M6
     - 30.8%
     - 405
   * - M7
     - 24.2%
     - 346
   * - total
     -
     - 6,849

The first pass's probe on the timing-driven placement had 21,397 on M2, 17,501 on M4 and 6,610 on
M6. What is left on the north and south fences lies at the middle of the channel, where the
``read_flit`` buses cross it and the ``out_flit`` buses enter the compare, and at the channel's
two ends, beside the east unit's slot tables and the west and local units at x = 25 um. The
two side-by-side variants' layer tables were not kept; their pictures are.

Netlist of the fixed RTL
------------------------

The RTL of commit 300fbfd was synthesised again (33,133 cells at synthesis, 8,760.7 um2 of cells
with the SRAMs at 2,340.8 um2, a starting utilisation of 46.06% in the frozen 155.25 um core). The
same kind of placement, from the CI run of ``.ci/run`` on a clean clone, gives this probe
(``runs/congestion_09_rtl_300fbfd.png``):

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Overflow
     - Use after 11 overflow iterations
   * - M2
     - 47.5%
     - 1,641
     - 51.1%
   * - M3
     - 51.7%
     - 3,586
     - 52.6%
   * - M4
     - 39.5%
     - 1,113
     - 41.0%
   * - M5
     - 39.4%
     - 928
     - 42.1%
   * - M6
     - 30.0%
     - 358
     - 30.8%
   * - M7
     - 23.1%
     - 503
     - 23.4%
   * - total
     - 39.1%
     - 8,129
     - 40.6%, no overflow

The map shows three spots: the east end of the channel (x = 122 to 135 um), where the east
unit's buses to both copies meet the compare and the east pins come through the pair's gap;
both sides of the channel at x = 55 to 85 um, where the north and south units' ``read_flit``
buses cross it; and a thin strip at the west end (x = 25 um). A global route of the same
placement with the routing stage's layers and adjustments and up to 30 overflow iterations
(four threads) ended with no overflow after 11 of them, in 6.6 minutes, with 934,986 um of wire.
The routing stage now allows 30 iterations instead of eight.

Timing-driven placement and the clock tree
------------------------------------------

The main flow on the fixed RTL (``make global_route``, eight threads): the timing-driven global
placement took 13 minutes, and the repair stage met setup at the aged slow corner after its
first round (-9.4 ps, then none). The design area was 13,722 um2 (57%), with 91,551 instances
(41,700 RVT, 32,063 LVT and 12,515 SLVT cells). ``flow/report_place.tcl`` on that database, with
ideal clocks, gives +40.3 ps on the compare-to-stall path and at least +464.0 ps at the clock-gate
enables (+296.4 and +506.4 ps on the first pass's placement). The clock tree stage took 12 minutes: registers
of ``clk_noc`` clocked 327.2 to 397.9 ps after the pin (mean 360.1 ps), 3,890 hold buffers at the
slow corner, and -1.45 ps of setup left after its two recovery rounds. The hold stage at the fast
corner added 556 buffers for 477 endpoints (-18.1 ps before, +0.01 ps after), for 14,731 um2 (61%).

The probe on the repaired placement gives 13,985 of overflow, against 8,129 for the placement
without the timing-driven passes, and most of it is vertical (M3 6,605, M5 3,198, M7 1,631).
The map (``runs/congestion_09_timing_driven.png``) shows it under the north pair and above the
south pair, at the mouths of their channels, and at the east end of the compare channel. A
routability-driven variant of the same placement gave 12,478, with the same spots.

Global route after the clock tree
---------------------------------

With 30 overflow iterations and the layer adjustments of before (a fifth on M4 to M7), the
global route took 48.4 minutes (2.7 GB) and left 310 of overflow in 79 cells:

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Overflow
   * - M2
     - 61.4%
     - 6
   * - M3
     - 68.7%
     - 8
   * - M4
     - 61.2%
     - 16
   * - M5
     - 58.4%
     - 4
   * - M6
     - 43.7%
     - 163
   * - M7
     - 38.5%
     - 113

The routing stage refused it, as it should::

    Error: route.tcl, 16 route: global routing left 79 congested cells

The cells lie over and beside the north pair (x = 53 to 75 um, y = 113 to 158 um), along the
south edge of the compare channel and in the east pair's gap. The wire grew to 1,305,060 um, and
on the global route's parasitics setup fell to -517.9 ps (TNS -371.8 ns) and hold to -173.1 ps.
The worst paths in copy A carry nets of 45 to 69 fF, such as ``u_switch_a/net28478`` from
x = 44 to 86 um at y = 122 um. Copy A's fence reaches up to y = 125.0 um, past the bottom of the
north pair (y = 117 um), so copy A has cells on both sides of the pair at that height. The SRAMs
block M1 to M4, so a net from one side to the other can cross them only on M6, and the overflow
iterations send the rest round the pair through the congested mouth of its channel. The same
holds for copy B beside the south pair.

M6 and M7 carry no cell pins, and the double-spacing rule of the tree is dropped before the
route, so their adjustment is now a tenth. The next floorplan should keep each fence off the
height of its pair, or keep cells of one copy from both sides of it.

What went unchecked
-------------------

The variants were compared on placements without the timing-driven passes, on the netlist of the
first pass. The timing-driven placement of the chosen floorplan, and its global route after the
clock tree, are in the rest of this record.
