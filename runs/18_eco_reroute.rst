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

The drc, lvs and routing rows of ``signoff/pending`` are removed. The power and ir checks, run
again on the rebuilt database (``--only power,ir``), refuse ``macro_mw = -2.43`` as before.

The project's own checks on the same database (``6_final.odb`` and its SPEF, run by hand with
the commands of ``make check``, ``make check-clock`` and ``make ir-check``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lockstep separation (``scripts/lockstep_check.tcl``)
     - pass: copy A 19,309 cells and 2,044 registers, copy B 18,878 and 2,044
   * - floorplan (``scripts/floorplan_check.tcl``)
     - pass: 95,797 cells, SLVT 15.1%, utilisation 61.66% of the 155.25 um core, eight chains of
       1,248 or 1,249 scan flops
   * - static IR drop, SRAMs at 2 mW (``scripts/ir_check.tcl``)
     - pass: 15.30 mV (2.43%) on VDD, 17.60 mV (2.79%) on VSS, 76.30 mW in all; worst at the
       east unit's second SRAM and beside the local unit's first
   * - clock layers (``scripts/clock_layers.tcl``)
     - fail: 79 of the 298 nets above the leaf buffers have wire on M2 to M5 away from their
       pins (209, 337, 537 and 587 um on M2 to M5, against 4,452 and 3,308 um on M6 and M7), and 6
       have no routed wire; the global router's clock range is not kept by the detailed router

Routing again after the route
-----------------------------

With the patches kept, the detailed router was run on a repaired copy of the same route (496
changed nets, outside ``make``): it reported "Completing 10% with 0 violations" and "20% with 0
violations" of its first iteration after four minutes, where the runs of ``runs/17`` had counted
1,345,953 at 30%. That run was stopped by the memory limit at 26 GB, with a sign-off run beside
it. A round of repair with routing was therefore written (``flow/eco_repair.tcl``), to run ahead
of the swaps:

- the checks of the routed block list the SDFHx1 registers that launch failing setup paths at
  SS, the tree buffers that drive a register clock pin over 45 ps at TT, and the failing hold
  endpoints at FF in both modes;
- the repair session at SS (``flow.sdc``) makes the listed registers SDFHx3 and the listed tree
  buffers BUFx16f, before the incremental global route starts, since a cell replaced inside it
  stops the resizer with ``EST-0104``; it reads the global route back from the database's
  guides and times on its parasitics; it repairs slew and capacitance (10% margin), setup (10
  ps margin) and hold (20 ps margin), puts one BUFx2 of RVT (two where the miss was over 10 ps)
  in front of each listed fast-corner hold endpoint whose setup slack at SS allows it, legalises
  only new and changed cells, routes the changed nets globally and in detail, fills, and writes
  the database;
- the block is extracted again, and the swap rounds follow as before.

The first try of that session on the route of ``runs/17``: three registers to SDFHx3, 11 tree
buffers to BUFx16f; setup on the global route's parasitics went from -42.5 ps after the register
swaps to -19.7 ps after the repair, legalisation and the incremental route, hold -5.3 ps, 1,305
nets changed. It was stopped before the detailed router: 178 of the fast corner's endpoints,
all SRAM pins, were not found by name (a bus bit's bracket must not be escaped), so the SRAM
write-data pins with the worst hold at FF got no buffer.

The second try, through ``make LATE_THREADS=10 gds`` with that corrected, put 754 buffers on the
614 listed endpoints (none left for want of setup slack) and ended the repair at the same
estimate (-19.7 ps of setup, -5.3 ps of hold at SS, TNS -213.0 ps), with 1,737 changed nets.
The detailed router's first iteration read 0 markers at 10% and 20%, 2,166 at 30%, 3,682 at 60%
and 5,132 at 80% and 90% (32.8 GB at most, 16 minutes on ten threads), and then stopped with
``DRT-1231``: the SE pin of ``u_switch_a/u_crossbar.out_tail[0]`` had no access point. That pin's
net was not among the changed ones.

The third try (``make LATE_THREADS=10 gds``, commit ebef352) took the wire off the net of each
pin so named and ran the router again in the same session, as the kit's notes advise. The first
run stopped on ``DRT-1231`` on the same pin after about 40 minutes; the second ran 64
iterations, each ending at 5,132 markers, the count of the first run's first iteration, and
ended there after 88 minutes in all. Its markers: 2,536 shorts, 1,457 end-of-line keep-out,
492 metal spacing, 358 cut spacing, 225 end-of-line spacing, 63 cut shorts and one corner
spacing. The extraction and the checks of the stage on that database:

.. list-table::
   :header-rows: 1

   * - Check (project's, on the extraction)
     - Before the round
     - After the round, 5,132 markers
   * - setup, func, SS
     - -97.9 ps
     - -69.8 ps
   * - hold, func, SS / TT
     - -3.2 / -1.0 ps
     - -23.0 / -29.3 ps
   * - pins over the slew limit, SS / TT
     - 495 / 83
     - 380 / 13
   * - compare to stall, SS
     - -78.4 ps
     - -34.3 ps

With shorts on 2,536 nets these figures do not stand for a routed block, and the run was stopped
before its swap round. The router, run again in the session where it stopped, repaired nothing,
so ``flow/eco_repair.tcl`` now writes the database with the stuck pin's wires taken off and
stops, for a new session to route from. The round is off by default (``ECO_REPAIR ?= 0`` in the
``Makefile``, with ``ECO_ROUNDS`` back at 2), so ``make`` builds the database that the sign-off
run and the project's checks above were run on. Whether a fresh router session clears the
markers left by an interrupted one, and why the pin loses its access point at all, were not
found in this session.

The local input unit's setup paths
----------------------------------

The worst setup paths of this route, on the extraction at SS in func (``u_input_l.in_flit[41]``
to ``u_input_l.slot_port[73]``, -74.1 ps, and to ``u_input_l.u_sram_word0`` write data, -86.9
ps), run from a register of the unit's gated receive clock to registers and an SRAM of the
register tree. The two trees part at the clock port: the receive clock goes through
``clkbuf_0_clk_noc``, four more buffers and the unit's clock gate (394.5 ps late at the launch
register), the register tree through ``delaybuf_32`` to ``delaybuf_36`` and
``clkbuf_regs_0_clk_noc`` (309.4 ps early at the capturing register, 289.1 ps at the SRAM). With
no common buffer, the reconvergence credit is 0.0 ps, so the 5% variation and 7% aging derates
apply to the whole of both insertion delays, about 85 ps in all with the port's own transition.

A later clock on the SRAM's write pin does not serve here: at FF the hold slack into the write
data of ``u_input_l.u_sram_word0`` is 9.3 ps (wen 24.6 ps), and into ``u_sram_word1`` 11.4 ps.
A tree whose gated branches hang below a common trunk with the register tree would give these
paths the credit for that trunk; that change is in the tree stage and was not made in this run.
