Pin access before the global route
==================================

The detailed route of ``runs/11_routed_fixed_rtl.rst`` stopped at about 77,700 markers, most of
them end-of-line keep-out, shorts and spacing on M2 to M4. This record tries two changes on that
pass's placement and clock tree (``4_2_hold.odb`` of RTL 300fbfd, copies north and south), each
from the hold stage's database in a folder of its own, and judges them by the detailed router's
first two iterations.

Global route
------------

Our global route did not run the detailed router's pin access analysis, which the platform's
own flow runs before it (``pin_access``). Without the access points, the global router takes
each pin at its shape and the guides need not meet a point where the pin can be reached. The
second change held more of M2 to M5 back from the global router (adjustments of 0.60, 0.45, 0.35
and 0.25 in place of 0.50, 0.30, 0.20 and 0.20), to move wire from the layers with most markers
to M5 to M7.

.. list-table::
   :header-rows: 1

   * - Global route
     - Iterations
     - Overflow left
     - Wire
     - M2 / M3 / M4 / M5 / M6 / M7 wire use
   * - last pass
     - 19 (18.8 min)
     - 0
     - 1,222,767 um
     - 60.4 / 63.2 / 52.2 / 50.9 / 41.8 / 36.7%
   * - with pin access
     - 18 (13.9 min for the stage, 3.9 of it pin access)
     - 0
     - 1,220,298 um
     - 60.7 / 63.2 / 51.9 / 50.9 / 41.5 / 36.4%
   * - M2 to M5 held back more
     - 30 (51.5 min)
     - 1,120
     - 1,375,535 um
     - 66.0 / 72.9 / 71.3 / 68.7 / 55.9 / 47.5%

Holding the lower layers back moved wire up as intended (M2 and M3 carried 20% and 15% less,
M5 to M7 30 to 35% more) but added 12.7% of wire in detours and left 1,120 of overflow, 551 of
it on M6, so it was not routed further.

Detailed route
--------------

The detailed router ran two iterations on the global route with pin access, with 14 threads,
without the routing stage's repair on the global route's parasitics (which added 2.2% and 0.8%
of area on the last pass):

.. list-table::
   :header-rows: 1

   * - Markers
     - Last pass (after repair)
     - Pin access (before repair)
   * - iteration 0
     - 115,269
     - 59,943
   * - iteration 1
     - 77,876
     - 31,026
   * - time of iteration 1
     - 24.0 min
     - 11.8 min

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   1070      0    788      0    121      0     70      0
    EOL                  0   1328      0    919      0    825      0    297      0     58      0     22
    Metal Spacing       60    581      0   2146      0    548      0    242      0     54      0     22
    Short                0   1950    122   1714     40   1375     48    477     16    187     10     26
    eolKeepOut           0   6153      0   2991      0   4412      0   1517      0    330      0     72

The same route repeated on 10 threads gave 59,943 markers after iteration 0, exactly as on 14,
and 31,749 after iteration 1. It was stopped during iteration 2, when the session ended its runs.

The markers halved in the first iteration and fell by 48% in the second, where the last pass's
fell by 32% and then stopped. ``flow/global_route.tcl`` now runs ``pin_access`` before the
global route. The congestion probe (``flow/congestion.tcl``) does not, so that it stays a
quick judge of placements, and its figures stay comparable with the earlier records.

With the routing stage's repair
-------------------------------

The routing stage (``flow/route.tcl``) was then run as it stands on the global route with pin
access, with 14 threads: the repair on the global route's parasitics, then the detailed router.
The repair inserted 2,901 buffers and resized 539 cells for slew, then repaired setup and hold,
each step followed by legalisation and an incremental global route. Its first iteration left
118,066 markers, as many as the last pass's. A second try ran ``pin_access`` again at the start
of the routing stage, so that the incremental routes had access points too, and its first
iteration left 116,782.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup / hold before repair (ps)
     - After repair (ps)
     - Markers after iteration 0
   * - global route with pin access, no repair
     - ``-``
     - ``-``
     - 59,943
   * - and the routing stage's repair
     - -366.5 / -108.4
     - -128.4 / -26.8 (TNS -1.47 ns)
     - 118,066
   * - and pin access again before the repair
     - -366.5 / -108.4
     - -87.5 / -3.9 (TNS -0.74 ns, 2,705 slew buffers, 978 hold buffers)
     - 116,782

An incremental global route with nothing changed took 2 s and left all 1,150,567 guides as they
were, so the incremental routes do not route the whole design again. The repair itself doubles
the first iteration's markers. Its cause is not yet traced: the candidates are the legaliser's
moves around some 3,000 new buffers in the full fences, and the incremental routes of the nets
that those moves touch. The routing stage was not changed. The next pass has to choose between
routing without the repair on the global route, with the timing repaired by the ECO stage on
the routed database, and a repair before the global route with margin for the global route's
detours (setup read -1.45 ps after the clock tree on placement parasitics and -366.5 ps on the
global route's).
