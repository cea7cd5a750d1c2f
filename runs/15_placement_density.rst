Local cell density beside the north and south pairs
===================================================

``runs/14_route_without_repair.rst`` left the detailed router stalling at the mouths of the
north and south pairs' channels, where each copy's logic stood at 80 to 88% of the cell area of a
10 um square. This record tries four ways of thinning those squares, each judged by the cell
density map after the hold stage and then by the global route or the detailed router. None of
them landed in the flow: the flow stays as at the start of this record, with the routability-
driven placement of ``runs/14_route_without_repair.rst`` as the best result so far.

The density maps count the area of each standard cell, by its centre, in 10 um squares of the
die; squares that an SRAM or the keep-out covers read low. "Squares over 75%" counts the whole
die. The reference is the routability-driven placement of ``runs/14_route_without_repair.rst``
(called V5 below): after the hold stage 27 squares over 75%, the north mouth (x 60 to 70,
y 110 to 120) at 88% and the south mouth (x 70 to 80, y 40 to 50) at 81%.

Rows cut under the mouths
-------------------------

``flow/regions.tcl`` was changed to cut the rows over each channel's width and 10 um out from
the SRAMs' inner edges (x 61.28 to 73.28 um, y 109.38 to 119.38 um under the north pair;
x 73.81 to 85.81 um, y 40.19 to 50.19 um over the south pair; 76 rows cut, the taps then closing
each cut row with an end cap), and the whole flow was rebuilt by ``make THREADS=8 global_route``.

- With the cut alone, the global placer still spread cells over the mouths (it seems not to
  heed missing rows inside a fence), and the legaliser piled them just outside: the square
  below the north mouth (x 60 to 70, y 100 to 110) read 89% after global placement. That run
  was stopped after the placement stage.
- With the cut and a hard placement blockage over each mouth (the placer heeds the blockage,
  the legaliser the missing rows), the mouths read 11% and 14 to 28% after global placement,
  and no square of their columns stood over 71%. After the hold stage, though, the squares west
  of the north pair's west SRAM and beside the mouths filled again: x 40 to 50, y 110 to 120 at
  91%, x 50 to 60, y 100 to 110 at 86%, and 33 squares over 75%.
- Global route: no overflow after 11 overflow iterations, 1,195,940 um of wire (V5: 1,168,211),
  setup -192.7 ps, TNS -79.3 ns, hold -56.9 ps at the slow corner (V5: -121.4 ps, -39.0 ns,
  -63.4 ps), 14,862 um2 of cells.
- Detailed route (``make THREADS=8 LATE_THREADS=14 route``), markers after iterations 0 to 5,
  about 9 to 12 minutes each:

  .. list-table::
     :header-rows: 1

     * - Iteration
       - 0
       - 1
       - 2
       - 3
       - 4
       - 5
     * - rows cut and blockage
       - 57,271
       - 28,768
       - 29,373
       - 15,729
       - 12,976
       - 11,797
     * - V5
       - 53,208
       - 24,926
       - 25,077
       - 10,878
       - 8,289
       - 7,467

  The markers after iteration 5 moved with the cells: 2,103, 1,675, 1,448 and 456 in the squares
  west of the north pair's west SRAM (x 30 to 60, y 110 to 130), and 1,852, 1,660, 765 and 349
  west of and above the south pair's west SRAM (x 50 to 70, y 30 to 50), where V5 had almost none.
  The route was stopped in iteration 6. The change was taken out of ``flow/regions.tcl``.

The markers there are shorts and end-of-line keep-outs on M2 to M4 between nets of one copy,
many of them nets of the placement stage's repair buffers: they follow the squares whose cell
density is highest after the hold stage, not the channels' buses.

Wider channels
--------------

The channel between each pair's SRAMs was widened from 12 um to 20 um (``flow/macros.tcl``,
``set channel``), outside ``make`` with the committed scripts and the routability-driven
placement on six threads. The placer filled the wider channel with logic: after the hold stage
the north channel's squares read 84 to 96% (x 60 to 70, y 110 to 150) and the south mouth 91%,
with 32 squares over 75%. The run was stopped in its global route, at 1,200,626 um of wire, and
not routed in detail. Wider channels would need a blockage over the channel as well, which
leaves the SRAM pins' hold buffers no room beside their pins.

Padding at global placement
---------------------------

Global placement with one site of padding on each side of every cell (``-pad_left 1
-pad_right 1``), outside ``make``, on V5's floorplan, gave an even map after global placement
(one square over 75%, the mouths at 11% and 26 to 28%), but the spread cost wire and timing: the
placement stage's electrical repair inserted 10,775 buffers in 5,170 nets (V5's placement stage
5,461 in 2,823), the legalised half-perimeter wire was 993,517 um (V5: 766,290 um), and setup
after the stage's repair read -147.5 ps (TNS -27.5 ns) against -10.4 ps. The run was stopped
after the placement stage.

Incremental global placement after the hold stage
-------------------------------------------------

The growth that fills the hot squares comes after global placement. In the rows-cut run the
placement stage's electrical repair inserted 6,213 buffers (5,461 in V5), the clock tree stage's
repair 1,202 slew buffers and 3,673 hold buffers at the slow corner, and the hold stage 484
fast-corner hold buffers, each legalised where it stands. The hot squares rose by 15 to 25
points from global placement to the hold stage (x 40 to 50, y 110 to 120: 66% after global
placement, 91% after hold).

On V5's hold-stage database, an incremental global placement at the target density of 0.70
(the 4,173 hold buffers taken off first, since the placer works incrementally only when some
cells are unplaced; the 1,572 clock tree cells held; the fences made again from their boxes for
the placer and removed before legalisation) took 30 seconds and left 5 squares over 75% (V5: 27),
the north mouth column at 62 to 68% and the south at 64 to 68%. Without the fences the map was
flatter still (no square over 75%), but copy cells then moved into the compare channel, which
the fences exist to prevent, so that form was not carried on.

The global route of the spread placement failed: 319 of overflow after 30 overflow iterations
(182 on M6, 65 on M7, 36 on M2, 35 on M4), 1,293,951 um of wire (+10.8% against V5), setup
-629.2 ps and TNS -1,194.8 ns, hold -247.4 ps at the slow corner. The spread moves every cell
after the clock tree and the timing repairs have been made for the old positions, so the
repairs no longer fit and the wire grows. It was not routed in detail, and nothing of it
entered the flow.

What follows
------------

The markers follow the local cell density after the hold stage, and each trial that thinned one
place either filled another or cost timing and wire. What is left to try acts on the growth
itself, before it is legalised: a last timing-driven update later in global placement, so that
more of the electrical repair is spread by the placer (the placement stage found 2,942 slew
violations after V5's global placement and 3,236 after that of the rows-cut run); an incremental global placement right after the
placement stage's electrical repair, before setup repair and the tree, where moving cells costs
no tree; and fewer hold buffers at the slow corner in the tree stage (3,673), where the SRAM
inputs' hold margin sets the count.

No routed database was written on this pass, so the ECO stage, finish, GDS, views and the
sign-off run were not run.
