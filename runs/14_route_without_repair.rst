Detailed route without the routing stage's repair
==================================================

``runs/13_pin_access.rst`` found that the routing stage's repair on the global route's
parasitics doubled the detailed router's first-iteration markers (116,782 against 59,943 on the
global route alone). This record traces where the doubling comes from, takes the repair out of
the routing stage, and routes the design with no iteration bound. Timing, slew and capacitance
are then repaired by the ECO stage on the routed, extracted database.

Rebuild
-------

``make THREADS=8 LATE_THREADS=8 global_route`` rebuilt the stages from the macro placement to the
global route in 34.5 minutes (global placement 7 min, clock tree 7 min, global route 13.5 min),
after the floorplan of ``runs/09_copies_north_south.rst`` was restored. The global route ended
with no overflow and 1,220,298 um of wire, the same figure to the micrometre as the route of
``runs/13_pin_access.rst`` made outside ``make`` from the second pass's hold-stage database. Setup
read -366.5 ps (TNS -120.0 ns) and hold -108.4 ps at the slow corner on the global route's
parasitics.

Where the doubling comes from
-----------------------------

The routing stage's repair (``repair_design``, then setup and hold) ends each step with
``detailed_placement`` of the whole block and an incremental global route. Comparing every
instance of the global route's database with the database after that repair (both with pin
access before the repair):

.. list-table::
   :header-rows: 1

   * - Instances
     - Count
   * - moved by the legaliser
     - 13,177 (median 0.81 um, 90% within 4.48 um, at most 18.4 um)
   * - resized
     - 1,249
   * - added
     - 3,771
   * - removed
     - 76

A fresh global route of the repaired placement, with pin access and the same layer adjustments,
in place of the incremental routes, ended with 330 of overflow after its 30 overflow iterations
(23.7 min) and 1,343,675 um of wire, 10% more than before the repair; it read setup at -1,494 ps
on its own parasitics, which was not traced further. The repaired placement is therefore harder
to route in itself, and not only through the incremental guides: the repair adds and widens
cells in fences that stand at 71 to 88% cell density at the north and south pairs' mouths
(``runs/12_pairs_west.rst``), and the legaliser pushes about a quarter of the block's cells
aside to make room. That route was stopped before the detailed router, since it did not meet
the routing stage's condition of no overflow.

The routing stage now routes the global route as it is. The ECO stage repairs the routed block
with every cell locked except the new and resized ones (``flow/eco_repair.tcl``), so its
legaliser moves only those.

Detailed route
--------------

``make THREADS=8 LATE_THREADS=14 route``, with no iteration bound, from 00:41 to 02:25:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers
     - Minutes
   * - 0
     - 59,943
     - 8.6
   * - 1
     - 31,026
     - 10.2
   * - 2
     - 31,749
     - 8.7
   * - 3
     - 16,787
     - 13.0
   * - 4
     - 13,704
     - 12.5
   * - 5
     - 12,558
     - 10.9
   * - 6
     - 11,242
     - 10.4
   * - 7
     - 10,858
     - 9.2
   * - 8
     - 9,936
     -

From iteration 3 on, each iteration took off only 3 to 18% of the markers, and the router's CPU
time per iteration fell to 43 to 59 minutes over 9 to 12 minutes of wall time, so that fewer
than five of the 14 threads were busy: a few regions held most of the work. At about 8% an
iteration the route would not have ended within the session, so it was stopped during
iteration 9, and no routed database was written. The peak memory was 34.9 GB.

Where the markers are
---------------------

The router's report after iteration 5 (12,558 markers) counted in 10 um squares (x to the right,
y upwards, each figure the square's lower-left corner in um):

::

          x=40   50    60    70    80    90   100
    y=120  232    0    36     0   123   677    46
    y=110  385 1340  2115   646   290    92     0
    y=100    0  193   444     0     0     0     0
    y= 40    0  183   624  2322   760    97    92
    y= 30    0  771    14     0     0    93   750

All other squares hold 111 markers or fewer, and most none. Nine in ten markers lie in a band
about 10 um deep along the inner edges of the north pair (SRAMs at y = 119.4 to 147.4 um,
x = 52.9 to 81.6 um) and the south pair (y = 12.2 to 40.2 um, x = 65.4 to 94.2 um), most at the
mouth of the channel between each pair's two SRAMs: the square at x = 60 to 70 um under the
north pair's channel (2,115) and the square at x = 70 to 80 um over the south pair's channel
(2,322). By kind they are end-of-line keep-out, shorts, metal spacing and cut spacing on M2 to
M4, with M5 to M7 nearly clean.

Cell area in the same squares, against the square's area, on the databases of ``make``:

.. list-table::
   :header-rows: 1

   * - Square (x, y in um)
     - After global placement
     - After the repair stage
     - After hold repair
   * - 70, 40 (over the south pair's channel)
     - 80%
     - 83%
     - 83%
   * - 60, 110 (under the north pair's channel)
     - 88%
     - 88%
     - 88%
   * - 50, 30 (west of the south pair)
     - 70%
     - 72%
     - 80%
   * - 100, 30 (east of the south pair)
     - 68%
     - 71%
     - 78%
   * - 60, 70 (in the compare channel, for comparison)
     - 58%
     - 66%
     - 69%

The densest squares are dense from global placement on, so the cause lies in the placement and
not in the repairs that follow it. Seven of their cells in eight belong to the copy whose fence
edge they stand at (``u_switch_a`` north, ``u_switch_b`` south). Denser squares elsewhere hold no
markers (84 to 89% at x = 30 to 40 um, y = 120 to 140 um), because no bus passes through them:
the markers need both the density and the buses that enter each pair's channel.

Placement trials
----------------

Three ways to thin the mouths were tried on the placement stages alone, each in a folder of its
own from the databases of ``make``:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - partial placement blockages of 50% at the two mouths (x = 40 to 100 um under the north
       pair, x = 50 to 110 um over the south pair, 14 to 15 um deep)
     - the global placer stopped with GPL-0301 (utilisation 133.7%): it takes the blockages as
       full, which leaves a fence too small for its copy
   * - a stopping overflow of 0.05 for the global placer in place of 0.10
     - the two worst squares went from 88% to 86% and from 80% to 79%; squares over 75% fell
       from 11 to 7
   * - one site of padding on each side of the 12,821 cells in the 22 squares over 72%, at the
       placement stage's legalisation
     - 16 squares stayed over 72%, since the legaliser moved the padded cells within their
       squares, and the legaliser's checks then failed (DPL-0033)

None of the three thins the mouths enough to route, so none is in the flow.

A fourth trial left the placement alone and held the lower layers back in the global route over
the two mouth bands (x = 40 to 100 um, y = 100 to 130 um and x = 50 to 110 um, y = 30 to 50 um;
region adjustments of 0.70, 0.60, 0.50 and 0.40 on M2 to M5, against 0.50, 0.30, 0.20 and 0.20
elsewhere), so that wires passing through would keep off the tracks that the cells' pins need.
It ended its 30 overflow iterations with 19,882 of overflow after about 50 minutes, against none
in 13.5 minutes: the buses between the pairs and the copies have no way round the mouths. A
stronger setting (0.80, 0.75, 0.65 and 0.50) was stopped before it ended.

Routability-driven global placement
-----------------------------------

The flow's global placement has a routability-driven mode (``PLACE_ROUTABILITY=1``), in which the
placer inflates cells where its congestion estimate is high. It was run on the same floorplan
and power grid, through the placement, repair, clock tree, hold and global route stages with the
committed scripts, outside ``make`` in a folder of its own, on eight threads. The placer raised
the target density outside the fences from 0.70 to 0.77, but kept the fences at 0.70 (GPL-0057),
and stopped its routability passes when its congestion estimate stopped falling (1.015 at best).

.. list-table::
   :header-rows: 1

   * - Global route after the clock tree
     - Timing-driven placement (``make``)
     - Timing- and routability-driven
   * - overflow iterations
     - 18 (13.5 min for the stage)
     - 13 (9.3 min for the stage)
   * - overflow left
     - 0
     - 0
   * - wire
     - 1,220,298 um
     - 1,168,211 um
   * - M2 / M3 / M4 / M5 / M6 / M7 use
     - 60.7 / 63.2 / 51.9 / 50.9 / 41.5 / 36.4%
     - 59.5 / 62.3 / 48.5 / 49.3 / 38.1 / 34.6%
   * - setup WNS and TNS, SS, global-route parasitics
     - -366.5 ps, -120.0 ns
     - -121.4 ps, -39.0 ns
   * - hold WNS, SS
     - -108.4 ps
     - -63.4 ps
   * - cell area after hold repair
     - 14,731 um2, 61% of the core
     - 14,734 um2, 61% of the core

The mouths were thinner after global placement (79% and 72% in the two worst squares, against
88% and 80%), but the repair, clock tree and hold stages filled them again to 88% and 81%, and
27 squares stood over 75% after hold repair, against 31 with the timing-driven placement alone.

The detailed router then ran on that global route, as the routing stage does (no repair before
it, no iteration bound, 14 threads), outside ``make``:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Timing-driven placement (``make``)
     - Timing- and routability-driven
   * - 0
     - 59,943
     - 53,208 (8.1 min)
   * - 1
     - 31,026
     - 24,926 (9.5 min)
   * - 2
     - 31,749
     - 25,077 (8.1 min)
   * - 3
     - 16,787
     - 10,878 (13.0 min)
   * - 4
     - 13,704
     - 8,289 (12.0 min)
   * - 5
     - 12,558
     - 7,467 (9.0 min)
   * - 6
     - 11,242
     - 7,041 (7.4 min)
   * - 7
     - 10,858
     - 6,766

From iteration 3 on the routability-driven placement left 35 to 43% fewer markers at each
iteration, but the count fell by only 4 to 6% an iteration from iteration 5 on, so the route
was stopped during iteration 8 and wrote no database. After iteration 5, 7,467
markers, 73% of them lay in three 10 um squares: under the north pair's channel
(x = 60 to 70 um, y = 110 to 120 um, 2,066) and over the south pair's channel (x = 70 to 90 um,
y = 40 to 50 um, 2,072 and 1,298). Elsewhere the router cleared far more than before: the
squares west and east of the south pair, which held 771 and 750 markers after iteration 5 of the
timing-driven placement, held 39 and 535, and the squares along the north pair's inner edge
other than the channel's held 144, 173 and 246 against 1,340, 646 and 290. What is left is the
mouth of each pair's channel, where the cells stand at 88% and 81% after hold repair and every
bus between the pair and the copies passes.

Blockages at the mouths
-----------------------

One trial put a hard placement blockage across each channel's mouth, as wide as the channel and
10 um deep (x = 61.28 to 73.28 um, y = 109.38 to 119.38 um under the north pair; x = 73.81 to
85.81 um, y = 40.19 to 50.19 um over the south pair), before the routability-driven global
placement. After global placement no 10 um square of the column stood over 69%, and the mouth
squares held 38% and 40%: the pile-up against the fence edges was gone, not moved. But the
legaliser had put 488 and 373 cells on the two blockages, inside the fences, and the placement
stage's check then failed (DPL-0004, 1,233 cells not in rows, DPL-0033), so the trial stopped
there. The fences' rows seem to win over the blockage in the legaliser; removing the rows under
each mouth, as the SRAMs' halos do, is the form of this fix still to try.

Three more act on the two channel mouths alone and none was run: a soft blockage over each
channel, so that the input unit's logic leaves it and the copy's cells stop piling against
their fence edge below it; channels wider than
the 12 um between each pair's SRAMs; and keeping the repair and hold buffers that the later
stages add out of the mouth squares, which took them from 79% and 72% after global placement back
to 88% and 81%.

The ECO stage on a partly routed database
------------------------------------------

The ECO stage (``flow/eco.tcl``) had not yet run on this design. It was tried, on one thread a
session and outside ``make``, on the database that the detailed router wrote after iteration 1
in ``runs/13_pin_access.rst`` (31,026 markers), to find faults in the scripts before a clean route
needs them. It found two, both fixed:

- the checks open each session as a pipe, and Tcl refuses a pipe opened for reading whose output
  is redirected, so the stage stopped before its first check; the pipes are now opened for
  writing;
- the slow-corner check of the functional mode crashed (signal 11 in
  ``sta::Properties::getProperty``), because it read the compare-to-stall path's slack after a
  second path search had freed that path; each slack is now read as soon as its path is found.

The checks on that database's extraction, before any repair, at the three corners in the
functional mode, on a route that still had 31,026 markers:

::

    ECO compare to stall -389.6 ps, clock-gate enables 160.1 ps
    ECO SRAM inputs hold 2.6 ps, setup -124.3 ps, read paths setup -19.2 ps
    ECO CHECK func SS setup -435.7 ps hold -131.2 ps slew 7966 capacitance 0 fanout 0 unclocked 0 fail
    ECO CHECK func TT setup -9.4 ps hold -108.0 ps slew 2542 capacitance 0 fanout 0 unclocked 0 fail
    ECO CHECK func FF setup 184.9 ps hold -103.5 ps slew 1861 capacitance 0 fanout 0 unclocked 0 fail

The worst compare-to-stall path runs from a grant register of copy A through an INVx2 with
315 ps of slew and a BUFx2 driving 40 fF, so the slew repair comes first. The first round's
slow-corner session enlarged 20 clock buffers and changed 11,741 nets; its fast-corner session
changed 4,858 more. The round's incremental route was stopped, since a route of 31,026 markers
says nothing of the ECO's own markers.

What was not run
----------------

No routed database was written, so the ECO stage on a routed route, the finish stage, GDS, the
views, the aged-corner timing report, the project's checks on a final database, the static IR
check on routed parasitics and the whole sign-off run were not run on this pass.

The ``tool:`` rows for power and IR were tried again on the routed database of
``runs/13_pin_access.rst`` (iteration 1, copied in as the final database for the try and removed
after it), with ``signoff run signoff/gaillardia_rtr.toml --only power,ir``. signoff 1.6d refuses
the locked SRAM power as before::

    OPEN  power        0 of 1 items passed, 200 s
            error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero
    OPEN  ir           0 of 1 items passed, 200 s
