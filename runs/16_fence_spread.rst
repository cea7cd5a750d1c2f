Fence membership of the placer's repair, and scan order over the tree
=====================================================================

``runs/15_placement_density.rst`` found that the detailed router's markers follow the squares
whose cell density is highest after the hold stage, and that the growth after global placement
raises them. This record finds where the worst of that growth comes from and removes it, and
stitches the scan chains again over the built tree so that the tree stage needs fewer hold
buffers. Both changes entered the flow at commit 09bcef3.

The density maps count the area of each standard cell, by its centre, in 10 um squares of the
die; "squares over 75%" counts the whole die. The reference, called V5 as before, is the committed
flow at 19ede44, rebuilt here from synthesis by ``make THREADS=8 global_route`` on a new machine:
its placement stage gave the same figures as V5 in ``runs/14_route_without_repair.rst`` (5,461
buffers in 2,823 nets, setup -10.36 ps), and it was stopped in its clock tree stage.

Where the pile-up came from
---------------------------

The global placement is timing-driven, and its two timing-driven passes keep the resizer's
changes (``GPL-0101 ... keep resizer changes at: 1``): the pass at 63% overflow alone inserted
8,018 buffers and resized 3,706 cells, and 14,962 buffers named ``place*`` stood in the database
after the stage. The resizer puts its new cells in no group, so the placer spreads them as
top-level cells over the whole core. Before legalisation, ``join_fences`` adds each cell of a copy
or of the compare to its fence by name and moves it to the fence's nearest point, and the
legaliser takes it from there. Comparing the database before legalisation with the one after it:

.. list-table::
   :header-rows: 1

   * - Cells that joined a fence at legalisation
     - Count
     - Median move
     - 90th percentile
     - Largest
   * - into copy A's fence
     - 2,406
     - 3.6 um
     - 42.1 um
     - 83.2 um
   * - into copy B's fence
     - 2,381
     - 3.8 um
     - 52.6 um
     - 82.9 um
   * - into the compare channel
     - 771
     - 31.5 um
     - 46.2 um
     - 62.0 um

Nearly all are ``place*`` buffers of the two copies and the compare, with about a hundred
``scan_en`` tree buffers. Cells that were already in a fence moved 0.2 um at the median. The
squares that gained most of these cells were the squares of the fence edges and the north pair's
channel mouth (x 60 to 70, y 110 to 120: 143 of 710 cells there had been moved in from outside
the fence).

Second global placement
-----------------------

``flow/global_place.tcl`` now adds the cells to their fences right after the first global
placement (``join_fences``, which moves each to the nearest point of its fence) and runs a second
global placement from those positions (``-skip_initial_place``, same target density, with neither
timing-driven nor routability-driven passes). It took 50 s on eight threads. Two forms that take
the moved cells off the placement first and place them again with ``-incremental`` failed: the
placer put all 4,595 of them at their region's centre, ended two regions at iteration 0 with
the cells still there, and then stopped on divergence (``GPL-0307``), with and without the
routability-driven passes.

The runs below are outside ``make``, with the committed scripts of 09bcef3, on six threads from
the reference's power grid database (the first global placement of the trial was written to a
database and the rest of the stage was run from it). "Scan order" is the change to the tree
stage described in the next section.

.. list-table::
   :header-rows: 1

   * - Figure
     - V5 (reference)
     - scan order alone, on V5's placement
     - second global placement and scan order
   * - legalised half-perimeter wire at the end of global placement
     - 757,199 um
     - as V5
     - 647,962 um
   * - legalisation's largest move at the end of global placement
     - 17.1 um
     - as V5
     - 13.0 um
   * - placement stage: buffers, setup after it
     - 5,461, -10.36 ps
     - as V5
     - 5,490, met
   * - squares over 75% after the placement stage (highest)
     - 14 (87%, north mouth)
     - as V5
     - 0 (75%)
   * - tree stage: slew buffers, hold buffers at the slow corner
     - 1,141, 3,709
     - 1,478, 1,755
     - 1,045, 1,815
   * - fast-corner hold buffers (hold stage)
     - 474
     - 299
     - 577
   * - squares over 75% after the hold stage (highest)
     - 22 (90%)
     - 22 (89%)
     - 11 (81%)
   * - north mouth, south mouth after the hold stage
     - 88%, 80%
     - 88%, 80%
     - 81%, 74% (80% in the square west of it)
   * - cell area after the hold stage
     - 14,734 um2
     - 14,599 um2
     - 14,538 um2
   * - global route: overflow iterations, overflow left
     - 11 to 19, 0
     - ``-``, 0
     - 7, 0
   * - global route: wire
     - 1,168,211 um
     - 1,165,719 um
     - 945,567 um
   * - setup after global route, WNS and TNS at SS
     - -121.4 ps, -39.0 ns
     - -227.1 ps, -61.2 ns
     - -46.9 ps, -0.97 ns
   * - hold after global route at SS (scan enable free)
     - -63.4 ps
     - -57.7 ps
     - -24.9 ps

V5's tree and hold stages were run again here, outside ``make`` with the scripts of 19ede44 on two
threads, from the rebuilt reference's placement; its global-route figures are those of
``runs/14_route_without_repair.rst``. (``runs/15_placement_density.rst`` gave V5 27 squares over
75% after the hold stage, counted by another script, and 3,673 and 484 hold buffers for the
rows-cut run.) The fast-corner hold stage ended at -0.05 ps for V5, -0.09 ps
for the last run.

After the hold stage the highest squares are still the two channel mouths, at 81% and 80%, but
they are the only ones over 77%; the rest of the 11 squares over 75% lie in the two fences
beside the compare channel (x 50 to 100, y 60 to 70 and 90 to 100), at 75 to 77%.

Scan order over the tree
------------------------

The chains were stitched after global placement along a serpentine of 32 bands, so most stages
joined flops of different leaf buffers. At the aged slow corner a hold check between two such
flops sees the early derate (0.95) on the launching branch and the late one (1.05, and 1.12 for
aging on cells) on the capturing branch below their split, and with a QN-to-SI stage of no logic
that left most such stages short. ``flow/cts.tcl`` now stitches the chains again once the tree is
built: the flops of each clock net together, the 1,217 clock nets in the same serpentine by their
centres, cut into eight chains of equal length (1,248 or 1,249 flops), with each chain's port ends
(the scan-in port's buffer and the buffer before the scan-out port) kept. Buffers and inverters
that the new stitch leaves without a load are removed with their nets (43 on the last run); the
126 inverters that had no load before, which synthesis keeps, stay.

On V5's placement this more than halved the tree stage's slow-corner hold buffers (3,709 to
1,755) and cut the fast-corner stage's from 474 to 299, with setup after the tree at -2.04 ps.
The global route of that run read setup 106 ps worse than V5's, with its 20 worst endpoints on
``front_port`` and ``front_vcs`` registers in copy B; the cause was not looked into, since the
run with both changes read -46.9 ps.

The scan shift check traced the eight chains of the last run's hold-stage database: 9,986 flops
on chains of 1,248 and 1,249, each ending at its own port.

Detailed route
--------------

The global route of bb75227, rebuilt by ``make THREADS=6 LATE_THREADS=7 global_route``, gave the
same figures as the trial above (945,567 um, setup -46.9 ps, TNS -0.97 ns, hold -24.9 ps, 14,538 um2
of cells after the hold stage). The detailed router ran on the trial's identical global route
with the committed ``flow/route.tcl`` (no iteration bound), outside ``make`` on eight threads,
beside other runs. Markers after each iteration, against V5's
(``runs/14_route_without_repair.rst``):

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - bb75227
     - 35,061
     - 8,629
     - 8,424
     - 698
     - 135
     - 74
     - 40
     - 39
     - 39
     - 0
   * - V5
     - 53,208
     - 24,926
     - 25,077
     - 10,878
     - 8,289
     - 7,467
     - ``-``
     - 6,766
     - stopped
     - ``-``

The router ended with no marker after ten iterations: ``ROUTE detailed routing took 116.1 min``,
``ROUTE 0 violations after detailed routing``, 780,883 um of wire and 1,030,320 vias, 29.9 GB at
its peak, and ``check_antennas`` found no net or pin violation. Pin access took 7.4 minutes and
iteration 2 took 25 minutes; iterations 5 to 8 took about a minute each. The 74 markers left
after iteration 5 stood in three squares: 29 at the south mouth's west side (x 60 to 70, y 40
to 50), 29 at the north mouth (x 60 to 70, y 110 to 120) and 15 beside it (x 50 to 60), mostly
end-of-line keep-outs and shorts on M2 and M3, which the last iteration cleared.

The routed database was taken into ``build/`` as the routing stage's output: the stage's content
stamp was written by ``make`` from the committed files, and the database, its reports and its log
were copied from the trial, whose global route and scripts are those of bb75227. The route was made
on eight threads, where ``make route`` uses ``LATE_THREADS``; the router is not known here to give
the same wires on another thread count.

Denser grid on the new placement
--------------------------------

The denser grid that met 3% in the trial of ``doc/flow.rst`` (section Static IR drop) was built
into a copy of ``flow/pdn.tcl`` (M5 straps at 1.8 um pitch, M7 at 5.4 um, M8 and M9 straps 2.0 um
wide at 6.0 um pitch) and the flow of bb75227 was run on it from the regions stage to the global
route, outside ``make`` on six threads. The static IR check (``scripts/ir_check.tcl``) then ran on a
copy of each global route's database with its cells put on the supply nets in the session, on
placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - grid of the flow
     - denser grid
   * - global route: overflow iterations, overflow left
     - 7, 0
     - 12, 0
   * - global route: wire
     - 945,567 um
     - 964,893 um
   * - setup after global route, WNS and TNS at SS
     - -46.9 ps, -0.97 ns
     - -138.8 ps, -3.35 ns
   * - hold after global route at SS
     - -24.9 ps
     - -58.6 ps
   * - M5 use in the global route
     - 39.3%
     - 43.7%
   * - IR drop, VDD
     - 49.10 mV, 7.79% (beside ``u_input_e.u_sram_word1``)
     - 14.90 mV, 2.37%
   * - IR drop, VSS
     - 38.50 mV, 6.11% (beside ``u_input_w.u_sram_word1``)
     - 17.20 mV, 2.73%

The denser grid routes globally without overflow on this placement and meets 3% on both rails
by the project's check, but it was not routed in detail, and it is not in the flow: the routed
database above was made on the grid of the flow.

Post-route repair
-----------------

``make LATE_THREADS=6 eco`` ran on the routed database. Its first extraction and checks, on the
routed wires, read at the aged slow corner in the functional mode setup -72.9 ps, hold -43.8 ps
and 1,345 pins over their slew limits; hold -25.7 ps at the typical corner and -31.8 ps at the
fast one; the compare-to-stall path -48.5 ps and the clock-gate enables +227.0 ps; the SRAM
inputs' hold +5.8 ps and setup -72.9 ps, and the SRAM read paths -22.1 ps at the slow corner
(``ECO CHECK`` and ``ECO compare`` lines of the stage). The round's slow-corner repair changed
4,000 nets and enlarged 12 clock buffers, and its fast-corner repair changed 1,457; the
session that routes the changed nets then stopped on a segmentation fault of OpenROAD inside
``detailed_route``, right after the router had read the global route (``Init gr pin query``), so the
stage failed and wrote no database. Its log had said ``ECO 0 wires removed of 4961 changed
nets``, which suggests that the incremental global route of the repair sessions had already
taken the changed nets' wires off; the cause of the fault was not found in this pass.

Sign-off run on the routed database
-----------------------------------

With the ECO stage failed, ``signoff run signoff/gaillardia_rtr.toml`` (signoff 1.6d) was run on
the routed database itself, outside ``make``: the finish stage's script and the GDS rule's two
commands were run by hand in a separate checkout of c4ef36e, on a copy of ``5_2_route.odb`` taken
as ``5_3_eco.odb``, so it judges the route before any post-route repair. No ``--record`` was given,
and the lock was not compared in that checkout (it has no lock folder beside it).

The equivalence check failed on one register: ``1 of 9994 registers' next states differ from the
synthesised netlist: u_input_l.g_config.request_table[1013]``. The cause is the scan order of the
tree stage. To keep each chain's port end, the stage walked back from each ``scan_out`` port
through buffers and inverters to the last stage and moved the first pin of that path to the new
last stage. On chain 6 the path ran through a slew buffer (``load_slew46231``) whose output also
fed functional logic, so moving that buffer's input gave that logic the new last flop's output
in place of ``request_table[1013]``'s. The walk now stops at a net with more than one load and
moves only the pin after it. On the repair stage's database of this run, the corrected order
changed no input pin other than SI pins and the eight port-end pins, each on a path that serves
its port alone, where the old one also moved ``load_slew46231/A``. The corrected stage was not
run through the tree stage, the route or the equivalence check in this pass.

Results of that run, by check (``PASS`` lines and the failing items as the command printed them):

- Passed: ``placement``, ``size``, ``structure``, ``design``, ``grid``, ``macros``, ``bench`` (16 of
  16), ``crossings``, ``coverage``, ``mutants``, ``parasitics``, ``corners`` (11 of 11), ``gatesim``
  (24 of 24). ``antenna`` is not applicable (the kit has no antenna rules).
- ``routing``, ``drc`` and ``lvs`` failed only on their pending rows: ``nothing fails under the
  pending row gaillardia_rtr:drc: remove the row`` (and the same for ``lvs`` and ``routing``). The
  deck ran on 52 of the die's 256 windows; 31,988 markers lie in 15 rules that the command does
  not judge because stock blocks break them too. The three rows were removed from
  ``signoff/pending``.
- ``slack``: ``setup/func/SS: -0.072924 ns``, from ``u_input_l.in_flit[22]`` to write-data pin 3 of
  ``u_input_l.u_sram_word0``, 163 of 20,820 endpoints; hold -32.1 ps at SS (196 endpoints, worst
  into an SI pin of ``u_tx_pins``), -16.1 ps at TT (109), -23.1 ps at FF (250, worst from the
  port ``e_rx_flit[112]``).
- ``electrical``: 1,345 pins over the 90 ps slew limit at SS, 202 at TT and 141 at FF, worst
  0.2183 ns at ``u_switch_b/place37175/A``.
- ``power`` and ``ir``: ``power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a
  power above zero``, as on every earlier try; the ``tool:`` rows stay.
- ``equiv``: 1 of 9,994 registers differs, ``u_input_l.g_config.request_table[1013]`` (cause above).
  ``rtl``: the same register differs from the RTL, and 40 of 1,440 SRAM inputs are undecided,
  with differences elsewhere.

- ``clocks``: 14 of 16 items pass; clock slew 66.493 ps at the typical corner at
  ``u_input_l.read_flit[90]$_SDFF_PP0_/CLK``, 9 of 9,994 pins over 50 ps, in both modes.
- ``exceptions``, ``constrained`` and ``sdc`` pass; ``goals`` passes.
- ``record`` fails because the run's figures differ from those recorded for the first routed
  pass (``hold_slack_ns`` -0.032097 against -0.14097, ``wire_length_um`` 7.8088e+05 against
  9.5586e+05) and ``power_mw`` was not measured; ``runs/signoff.csv`` was not rewritten, since
  this run was not made with ``--record``.

The run ended ``SIGNOFF FAIL gaillardia_rtr (not signed off): 17 passed; failed: equiv, rtl,
routing, drc, lvs, record; open: power, ir, slack, clocks, electrical`` in 43 minutes, where
routing, drc and lvs failed only on their pending rows.

The routed layout, as streamed to GDS (the fillers cover the cells):

.. image:: route_layout.png
