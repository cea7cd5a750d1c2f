North and south pairs at the west end
=====================================

The routed pass of ``runs/11_routed_fixed_rtl.rst`` stopped in detailed routing with about
77,700 markers that no longer fell. This record reads where those markers were, moves the north
and south SRAM pairs to the west end of their edges so that each copy's fence lies on one side of
its pair, and follows the new floorplan through the flow.

Where the markers were
----------------------

The router's database after its first iteration (written for the power check's try) keeps
55,628 markers. Counted in 10 um squares, with the standard cell area of the repaired database
in the same squares, the markers gather where the fences met the north and south pairs:

.. list-table::
   :header-rows: 1

   * - Area (um)
     - What stands there
     - Markers
     - Cell area in the square
   * - x 50 to 90, y 110 to 120
     - top of copy A's fence, under the north pair and its channel mouth
     - 1,305 to 3,121 a square
     - 71 to 88%
   * - x 40, 60 and 90, y 120 to 130
     - copy A's fence beside the north pair
     - 907 to 1,522 a square
     - 59 to 80%
   * - x 50 to 90, y 40 to 50
     - bottom of copy B's fence, over the south pair and its mouth
     - 1,365 to 2,183 a square
     - 77 to 82%
   * - x 30 to 40, y 120 to 140
     - local and north units beside the north pair
     - 155 to 237 a square
     - 84 to 94%
   * - fences elsewhere
     - copies
     - 100 to 640 a square
     - 43 to 72%
   * - west strip, x 0 to 10
     - pin registers of the west and local ports
     - 150 to 440 a square
     - 70 to 76%

The fences reached 5.6 um past the inner edge of each pair, so each copy had cells on both sides
of its pair, and the bus between them ran round the channel mouth, where the unit's own read
registers and both copies' buses to it already met. The squares at the mouths were also the
fullest of the fences, because the global placer pulls each copy toward the north and south
units and pins and the repair then grows the cells in place.

Floorplan
---------

The north and south pairs now stand at the west end of their edges, 8 um east of the west
column, which leaves a lane for the local and west units' decoders (``flow/macros.tcl``). Each
fence is one rectangle east of its pair, from the pair's outer edge to the compare channel, with
the 4 um halo along the pair and along the east column (``flow/regions.tcl``):

.. list-table::
   :header-rows: 1

   * - Region
     - Before (um)
     - Now (um)
     - Copy's fill
   * - copy A
     - x 24.51 to 135.05, y 84.78 to 125.01
     - x 61.23 to 135.05, y 84.78 to 147.38
     - 51.9% before, 50.7% now
   * - copy B
     - x 24.51 to 135.05, y 34.55 to 74.78
     - x 61.23 to 135.05, y 12.19 to 74.78
     - 51.8% before, 48.8% now
   * - compare
     - x 24.51 to 135.05, y 74.78 to 84.78
     - x 61.23 to 135.05, y 74.78 to 84.78
     -

The north, south, west and local units share the area west of the fences, and the pairs' channel
mouths open onto it rather than onto a fence.

Global placement
----------------

A least target density of 0.60 (0.61 from the fences' fill) was tried first, to spread the cells
of the fullest squares. The placer's timing-driven repair at an overflow of 0.28 added 10.5% of
cell area, raised the targets to 0.75 outside the fences and 0.59 to 0.61 inside, and the placer
stopped with GPL-0307 (divergence, HPWL up 26.7%). At 0.70, the density of the last pass, it
stopped the same way at the same step, with targets of 0.83 outside and 0.68 to 0.70 inside,
where the last pass's floorplan had finished with the same targets.

With the virtual repair's cells not kept (``-keep_resize_below_overflow 0``), the placer finished
at its 379th iteration (HPWL 605,806 um, 645,756 um legal). The placement and repair stages then
met setup with 14,123 um2 of cells and SRAMs (59%, against 57% on the last pass), but the cells
had gathered in the middle of the core. In 10 um squares of the repaired placement, the core
between the west column and x = 110 um, from y = 40 to 110 um, held 70 to 89% of cells, while
the strips north and south of the fences, inside them, held 0 to 18%. The placer packs toward
its target of 0.70 where the nets pull, and the repair then grows the cells in place. The probe
route (``flow/congestion.tcl``) on that placement gave 37,610 of overflow, against 13,985 for
the last pass's placement:

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage
     - Overflow
   * - M2
     - 49.6%
     - 1,156
   * - M3
     - 56.9%
     - 23,288
   * - M4
     - 42.0%
     - 988
   * - M5
     - 36.6%
     - 7,939
   * - M6
     - 24.9%
     - 598
   * - M7
     - 18.6%
     - 3,641

The clock tree stage was stopped. Two placements were then made side by side on seven threads
each, with a least target density of 0.60 and a fence needing 1.15 times its copy's fill (it
was 1.25, for the virtual repair's kept cells), one of them also routability-driven. Both placed
and met setup after repair, and both probes stayed well above the last pass's floorplan:

.. list-table::
   :header-rows: 1

   * - Placement
     - Cells and SRAMs after repair
     - Probe overflow
     - M3
     - M5
     - Probe wire
   * - last pass's floorplan, timing-driven, cells kept
     - 13,722 um2 (57%)
     - 13,985
     - 6,605
     - 3,198
     - ``-``
   * - pairs west, density 0.70, cells not kept
     - 14,123 um2 (59%)
     - 37,610
     - 23,288
     - 7,939
     - 930,766 um
   * - pairs west, density 0.60
     - 14,209 um2 (59%)
     - 30,742
     - 19,455
     - 6,065
     - 972,115 um
   * - pairs west, density 0.60, routability-driven
     - 14,186 um2 (59%)
     - 28,071
     - 17,071
     - 6,176
     - 967,268 um

.. image:: congestion_12_pairs_west.png
   :width: 400

The map of the routability-driven placement shows why. The overflow lies at the two ends of the
compare channel, most at its west end (x = 61 to 75 um, y = 60 to 100 um), on the vertical
layers. With four of the five input units west of the fences, each copy pulls the logic that
reads them toward the point nearest both units and the other copy, which is the channel's west
end, and every bus then fans out north and south from there. With the pairs on their edges'
middles, the north and south units fed the copies from their outer sides, and the buses arrived
from four directions.

Outcome
-------

The floorplan of the last pass is restored in ``flow/macros.tcl``, ``flow/regions.tcl`` and
``flow/global_place.tcl``: the probe of this floorplan is twice that one's or more, whatever the
density, and its cause is the data flow, not the fill. This is the third floorplan of the middle
after the side-by-side fences (``runs/08_fences_at_half.rst``) and the copies north and south
(``runs/09_copies_north_south.rst``). The detailed router's markers at the north and south
mouths are taken up next on the last pass's floorplan through the layers that the global route
gives to M2 to M5.
