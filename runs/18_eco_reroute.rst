Router patches, and repair with routing after the route
=======================================================

The sign-off run on the ECO stage's database of commit 97fd61f's flow failed DRC, LVS and the
routing check on a route that the detailed router had left without a marker
(``runs/17_repair_before_route.rst``), and the ECO stage could not route again because the
detailed router, run on its database, counted over a million markers. This record finds one
cause for both, and brings routing back into the ECO stage.

The extraction drops the router's patches
-----------------------------------------

The routing check of that sign-off run failed 17,206 minimum-area items on M2 (and 1,212 on M3,
2,093 on M4, 1,352 on M5, 189 on M6) besides the corner-spacing items, and noted that no wire
had a patch. The detailed router meets the minimum area and the via enclosures with patches,
short pieces of metal in each net's wire. The ECO stage wrote its first database in the session
that extracted the routed block (``flow/eco_extract.tcl``), after the extraction, and every
later database of the stage came from that one.

A session outside ``make`` read the routed database of that run (``5_2_route.odb``), counted
the entries and the length of every net's wire in the database, extracted it as the stage
does, and counted again:

.. list-table::
   :header-rows: 1

   * - Wires of the routed block
     - Entries
     - Length (database units)
   * - before the extraction
     - 5,134,430
     - 11,394,553
   * - after the extraction, same session
     - 952,862
     - 5,014,822

So the extraction rewrites the wires in the session, and a database written after it has lost
the patches: that gave the minimum-area and corner-spacing items, the V1-in-M2 enclosure
markers of DRC (19,687), the nine database wires on M2 that the GDS lacked (LVS), and the
million markers of the router run again on it (``runs/17_repair_before_route.rst``, section
Routing again after the route), which all lay on nets that the round had not changed. The
finish stage wrote its database and DEF before its extraction and was not affected; the first
clean route passed because its sign-off run read the routing stage's database, not the ECO
stage's.

``flow/eco_extract.tcl`` now writes the database before the extraction. ``make LATE_THREADS=4
gds`` on the same route then ran the ECO stage (two rounds of swaps, the same checks and swaps
as in ``runs/17``: setup -86.9 ps, hold +3.3 ps at SS in func) and the finish and GDS stages,
and a sign-off run on it (signoff 1.6d, ``--only routing,drc,lvs,slack,electrical,clocks``, not
recorded):

.. list-table::
   :header-rows: 1

   * - Check
     - ECO database of ``runs/17``
     - ECO database with the extraction fixed
   * - routing
     - 17 of 22 rule items fail
     - pass (every item but the pending row's)
   * - drc
     - 19,687 V1.M2.EN.2 and five more rules; gds/wires 9
     - pass (52 of 256 windows, as drawn by the command)
   * - lvs
     - gds/wires 9
     - pass
   * - slack and electrical, both modes
     - setup -86.9 ps at SS; hold -9.4 / -0.3 / -16.6 ps at SS / TT / FF; 170 / 77 / 67 pins
       over the slew limit
     - the same figures: the swaps were the same

The drc, lvs and routing rows of ``signoff/pending`` are removed.
