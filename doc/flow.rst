Physical design
===============

Gaillardia-RTR is hardened as one flat block on ASAP7. Synthesis runs in OpenROAD-flow-scripts,
and every later stage is a Tcl script of ours that reads the database of the stage before and
writes its own. These notes give the floorplan, the power grid and the clock and scan plans,
and derive the outline, pin and grid figures from the synthesis of the full RTL that the
placement record in ``runs/`` describes.

Flow
----

The stages run from ``make``. Each one is redone when the hash of its inputs changes, and its
inputs include the hash of the stage before, so an edit anywhere reruns everything after it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Database
     - Work
   * - synthesis
     - ``flow/config.mk``, ``flow/synth_keep.tcl``
     - ``1_synth.odb``
     - Yosys at the slow corner, copies of the switch and the compare kept as hierarchies
   * - floorplan
     - ``flow/floorplan.tcl``
     - ``2_1_floorplan.odb``
     - outline, rows and tracks, tie cells, scan flops
   * - keep-out
     - ``flow/keepout.tcl``
     - ``2_2_keepout.odb``
     - rows cut back, M1 to M4 obstructions
   * - pins
     - ``flow/pins.tcl``
     - ``2_3_pins.odb``
     - every port on its edge in bus order
   * - macros
     - ``flow/macros.tcl``
     - ``2_4_macros.odb``
     - the ten SRAMs, with a legality check
   * - regions
     - ``flow/regions.tcl``
     - ``2_5_regions.odb``
     - fences for copy A, copy B and the compare
   * - power grid
     - ``flow/pdn.tcl``
     - ``2_6_pdn.odb``
     - taps, M1 to M9 grid, supply check
   * - global placement
     - ``flow/global_place.tcl``
     - ``3_1_global_place.odb``
     - placement, scan chains, scan enable tree, port buffers, keep-out blockage
   * - placement
     - ``flow/place.tcl``
     - ``3_2_place.odb``
     - electrical and setup repair at the slow aged corner, detailed placement
   * - repair
     - ``flow/repair.tcl``
     - ``3_3_repair.odb``
     - three rounds of setup repair and legalisation on the legal placement
   * - clock tree
     - ``flow/cts.tcl``
     - ``4_1_cts_tree.odb``
     - tree, gate balance, SRAM leaf buffers, clock port buffers, scan order
   * - tree repair
     - ``flow/cts_repair.tcl``
     - ``4_1_cts.odb``
     - port budgets over the tree; electrical, setup and hold repair at the slow corner, in a
       session of its own
   * - hold
     - ``flow/hold.tcl``
     - ``4_2_hold.odb``
     - hold repair at the fast corner
   * - global route
     - ``flow/global_route.tcl``
     - ``5_1_grt.odb``
     - routing layers and adjustments, overflow, repair on the route's parasitics, antenna check
   * - route
     - ``flow/route.tcl``
     - ``5_2_route.odb``
     - detailed routing, fill
   * - finish
     - ``flow/finish.tcl``
     - ``6_final.odb``
     - DEF, netlist, extracted SPEF, SDC; ``make gds`` streams the GDS

Databases, reports and logs are written under ``build/flow``. ``make report`` adds the timing
and congestion reports of the placed design. ``make views`` writes the hand-off views into
``build/views``: GDS, an abstract LEF, a Liberty model at the aged slow corner, the netlist, the
SPEF and the SDC. The Liberty model is written with the ports undriven, because
``write_timing_model`` would count a port's driving cell into every arc.

Synthesis
---------

Yosys reads the RTL through its SystemVerilog front end, which gives every instance a module of
its own. ``flow/synth_keep.tcl`` marks the modules of ``u_switch_a``, ``u_switch_b`` and
``u_lockstep`` to keep, and every other module is flattened. Keeping the two copies apart is what
stops synthesis from merging equal logic of copy A and copy B, and ``scripts/lockstep_check.tcl``
checks the result on the synthesised netlist and on the placed database.

Synthesis maps at the slow corner (``CORNER = WC``) with LVT, RVT and SLVT cells. LVT comes first,
so flops and clock buffers are LVT. The stock adder map is left out, because its FAx1 and HAxp5
carry chains are slow at this clock. ``DFFHQx4`` has no scan twin, so it is added to the
platform's don't-use list on make's command line.

Outline
-------

The core is square and sized for a starting utilisation of 46% of the synthesised cells and
SRAMs, to the nearest whole row (0.27 um). A margin of 2.16 um (eight rows) around the core holds
the pins. The outline is frozen with the RTL, and ``make check`` fails on any other starting
utilisation than 46% (within half a point).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesised cells, RTL 6173463
     - 71,892 (62 clock gates)
   * - cell area (LEF)
     - 9,068.8 um2
   * - SRAM area, 10 x 8.36 x 28 um
     - 2,340.8 um2
   * - core side, sqrt((9,068.8 + 2,340.8) / 0.46) = 157.49 um, 583.3 rows
     - 583 rows, 157.41 um (46.05%)
   * - die side, core plus two margins
     - 161.73 um

The plan estimated 48,000 placed instances and 6,000 to 7,500 um2 of cells. Synthesis gives more,
mainly in the two copies of the switch, and the outline follows it.

Keep-out
--------

The chip's process and aging monitor takes a 25 um square at the north-east corner of the die,
from (136.73, 136.73) to (161.73, 161.73) um. It takes in the 2.16 um pin margin, so it reaches
the north and east die edges, where the monitor's wiring comes in on M1 to M4. Rows are cut back
to its west edge, so no cell, tap or rail is made there, and routing obstructions cover it on M1
to M4 up to the die edges. A placement blockage is added only after global placement, because
the global placer counts a blockage's area inside every fence. The abstract leaves M1 to M4 open
over the whole square (``flow/views.tcl``).

Pins
----

Each mesh port has 268 pins (V = 4, VB = 2), and each port is kept together in bus order:
received valid, VC and flit, the credit returned by the neighbour, then the sent valid, VC and
flit and the credit returned to the neighbour. Pins are spread evenly over their span and snapped
to the 48 nm tracks of M5 (north and south) or M4 (east and west).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Span
   * - north
     - ``n_`` (268)
     - core west edge to 4.16 um short of the keep-out
   * - south
     - ``s_`` (268)
     - whole core edge
   * - east
     - ``e_`` (268)
     - core south edge to 4.16 um short of the keep-out
   * - west
     - ``w_`` (268) below the middle, ``l_`` (268) above it
     - whole core edge
   * - west, middle 12 um
     - ``clk_noc``, ``clk_safe``, both resets, ``safe_fatal``, ``safe_error``, ``scan_en``,
       ``scan_in``, ``scan_out`` (23)
     - ``clk_noc`` at the centre, where the clock trunk enters

The north and east spans are 128.0 um, so their pins stand 0.48 um apart (ten tracks). The south
pins stand 0.58 um apart. Each of the two west ports has 71.5 um, which gives 0.27 um (five or six
tracks), and the 23 control pins share the middle 12 um.

SRAMs
-----

The ten ``fakeregfile_64x64`` (8.36 x 28 um) stand upright. All their pins are on the left edge
on M4, so R0 faces the pins west and MY faces them east. A 10 um strip between each pair and the
core edge holds the pin registers.

- The north pair sits under the north pins, centred west of the keep-out. Word 0 (MY) and word 1
  (R0) face each other across a 12 um channel that opens south toward the middle, which holds
  the decoders and read registers.
- The south pair is the same, centred on the south edge.
- The east pair stands in a column against the east edge, both R0, with its 2 um gap at the
  height of the compare channel.
- The west column holds the ``w_`` pair below the middle and the ``l_`` pair above it, all MY,
  with a 6 um gap at the middle for the clock trunk and the control pins, which is also the
  height of the compare channel.

``flow/macros.tcl`` stops if an SRAM is not upright, leaves the core or overlaps another SRAM or
the keep-out.

Lockstep fences
---------------

The middle is the core between the SRAM pairs, less a 4 um halo along each. Copy A is fenced
into its north half and copy B into its south half, each as wide as the core between the west
and east SRAM columns (x = 24.5 to 135.1 um), with a 10 um horizontal channel between them at
the height of the west and east pairs' gaps. ``u_lockstep`` is fenced into the channel, so the
compare sits between the two output register banks and no cell of one copy is placed among the
other's. Each fence reaches out from the channel until its copy fills at most 52% of it, with
the SRAMs and the keep-out that stand in a fence counted as obstacles: copy A runs from
y = 84.8 to 125.0 um and copy B from 34.6 to 74.8 um.

The fences were first placed side by side, copy A to the west and copy B to the east of a
vertical channel. Every input unit feeds both copies with its read data and its slot table
(about 580 bits), so the north and south units' buses split left and right at the two ends of
the channel, where the copies' output buses to the compare and to the north and south pin
strips also ran. All of that crossed on the horizontal layers in a column 40 um wide, and
global routing left 20,395 of overflow there after its iterations (``runs/08_fences_at_half.rst``).
With the copies north and south, the north and south units reach the far copy across the channel
on the vertical layers, which have more tracks (M7 was 23% used), and the west, local and east
units split at the channel's ends. On the global placement without the timing-driven passes,
the probe route gives 6,849 of overflow, against 39,048 and 38,301 for two variants of the
side-by-side fences on the same kind of placement and 49,627 for the side-by-side fences of the
first pass with the timing-driven passes (``runs/09_copies_north_south.rst``).

A third arrangement moved the north and south pairs to the west end of their edges and fenced
each copy in one rectangle east of its pair, so that no copy wrapped round a pair. The probe
gave 28,071 to 37,610 of overflow on its timing-driven placements, against 13,985 for this
floorplan's, because four of the five units then fed both copies from the west and their buses
met at the west end of the compare channel (``runs/12_pairs_west.rst``).

Fences of the middle alone held their copies at 85% after repair in the first layout, and
global routing overflowed inside them (``runs/07_global_route.rst``). The global placer keeps
the cells of no copy, about as much area as one copy, outside the fences, so larger fences
crowd the rest of the core. The least target density is 0.70, because at 0.64 the placer's
timing-driven repair made the fences infeasible and the placement diverged
(``runs/08_fences_at_half.rst``). The global placement is timing-driven and routability-driven
(``PLACE_TIMING=1``, ``PLACE_ROUTABILITY=1``; CI places with neither, to save time). The
routability-driven passes inflate cells where the placer's congestion estimate is high; on this
floorplan they raised the target density outside the fences from 0.70 to 0.77 and left the
fences at 0.70. After the clock tree, the global route then took 4.3% less wire and read setup
at -121.4 ps against -366.5 ps, and the detailed router left about 40% fewer markers at each of
its iterations 3 to 5 (``runs/14_route_without_repair.rst``).
The router's remaining markers follow the squares whose cell density is highest after the hold
stage, which the repairs and the tree raise by 15 to 25 points over global placement. Rows cut
under the pairs' channel mouths, wider channels, padding at global placement and an incremental
global placement after the hold stage were tried and left out of the flow
(``runs/15_placement_density.rst``).

The placer's timing-driven passes keep the buffers of the resizer's repair (about 15,000), and the
resizer puts them in no group, so the placer spreads them over the whole core: 5,558 of them stood
outside their copy's or the compare's fence, and the legaliser pulled them to the fence's nearest
edge, by up to 83 um, where they piled up beside the pairs' channel mouths and along the fence
edges. ``flow/global_place.tcl`` therefore adds them to their fences after the first global
placement and runs a second one from those positions, with neither timing-driven nor
routability-driven passes, which spreads each fence again in under a minute. On the same first
placement the legalised half-perimeter wire fell from 757,199 to 647,962 um, no 10 um square was
over 75% after the placement stage (14 before, up to 87%), and setup was met after that stage
(-10.4 ps before). After the hold stage 11 squares were over 75% (27 before), and the global route
after the clock tree took 945,567 um of wire against 1,168,211 um, with setup at -46.9 ps against
-121.4 ps (``runs/16_fence_spread.rst``).

The legaliser keeps every cell outside a group out of every region, whatever the region's type,
and the resizer puts the cells that it adds in no group. ``join_fences`` in ``flow/setup.tcl``
therefore adds cells to groups before every legalisation: a new cell joins the fence of its copy
when its name carries the copy's hierarchy, or when it is a buffer or inverter whose fenced
neighbours all lie in one fence, and any other cell that stands inside a fence joins that fence.
The regions are inclusive, so the global placer may put input-unit cells between the copies where
their loads are, and they then stay there. With exclusive regions the legaliser ran for over 20
minutes, and it now takes about a minute (runs/04_fence_legalisation.rst). The copies still share
no gate, because group membership changes no connection.

Legalisation after timing repair gave back most of what the repair won (from +1 ps to -286 ps
on the first placement with front entries), because the resized and new cells overlap where the
copies are dense. ``flow/repair.tcl`` therefore repairs setup on the legal placement and
legalises again, three times, and the loss shrinks each round (-83, -40 and -3.4 ps,
``runs/05_front_entries_placement.rst``). With the fences at 52% the placement stage's
legalisation loses nothing: setup is met after it, and the three rounds find nothing to repair
(``runs/08_fences_at_half.rst``). The clock tree stage removes the fences before anything else,
so the tree, repair and hold cells of the later stages are legalised where they stand.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch (pair)
     - Tracks taken
   * - M1, M2
     - horizontal rails
     - 0.018 um
     - 0.54 um
     - cell rails
   * - M5
     - vertical
     - 0.12 um, 0.072 um apart
     - 1.8 um
     - 21 of 112
   * - M6
     - horizontal
     - 0.288 um, 0.096 um apart
     - 10.8 um
     - 12 of 168
   * - M7
     - vertical
     - 0.288 um, 0.096 um apart
     - 5.4 um
     - 24 of 168
   * - M8
     - horizontal
     - 2.0 um, 1.0 um apart
     - 6 um
     - power only
   * - M9
     - vertical
     - 2.0 um, 1.0 um apart
     - 6 um
     - power only

The M5 straps cross every SRAM's M4 supply stripes, and the SRAM grid adds the M4 to M5 vias.
M5 gives 19% of its tracks to power and M7 14%, since the static drop missed 3% with every
sparser grid tried (section Static IR drop). M6 is kept at half the stock density, so that
about 7% of its tracks carry power and the clock trunks keep the rest. The rule deck wants
wider via spacing above M6 than the grid generator's default arrays, so the M6 to M7 and M7
to M8 connections use a 0.08 um cut pitch and M8 to M9 uses 0.114 um. ``flow/pdn.tcl`` stops
on a supply pin that is not on its net and on a net that ``check_power_grid`` finds in pieces.

Bumps
-----

The chip gives each tile its power through micro-bumps. VDD bumps sit on a 50 um grid from
(12.5, 12.5) um of the tile, and VSS bumps on the same grid from (37.5, 37.5) um, each with a
16 um pad. The plan found that one feed point a bump reads about 3.4% of drop at 2 W/mm2, over
the 3% limit, so each bump feeds every M9 strap of its net that crosses its pad, at four points
along each strap. With 6 um strap pairs a pad crosses two or three straps of its net, which
gives eight or twelve feed points a bump. ``flow/bumps.tcl`` prints these points from the grid
for ``[power]`` in ``signoff/gaillardia_rtr.toml``.

Static IR drop
--------------

The sign-off command gives no drop for this block, so ``make ir-check`` runs our own static
analysis, ``scripts/ir_check.tcl``, on the final database and its SPEF. It uses OpenROAD's grid
analysis at the slow corner and judges each rail against 3% of 0.63 V.

- Each SRAM draws 2 mW, which replaces its Liberty power.
- The cells draw the timer's power with every link input toggling at half the clock rate, as
  the sustained workload's random payload does, the resets released and the scan inputs low.
  The clocks keep their own activity.
- Each bump is a 16 um pad at its place in the bump plan, and every M9 node of its net under
  the pad is held at the rail's voltage.
- M8 and M9 take the resistance of the kit's extraction rules at minimum width, because the
  platform gives them none and the analysis stops without it (PSM-0021). The other layers and
  vias keep the platform's values.

The check prints each rail's worst drop, the supply pin where it occurs and the nearest SRAM.
It also fails when a bump crosses no M9 strap of its net, a supply pin is on no net, the grid
is not in one piece, or a figure is missing from the analysis report or the voltage file. The
stages before routing leave their new buffers off the supply nets until ``global_connect``, so
the check fails on those databases. ``make ir-check-case`` spreads the bumps to three times
their pitch (``tests/cases/ir_bumps_removed.tcl``), which leaves one bump a rail, and the check
must fail on VDD.

The sparser grid that the flow built before commit 97fd61f (M5 at 5.4 um, M7 at 10.8 um, M8
and M9 1.6 um wide at 8 um) missed the limit on both rails. On a copy of its global route's
database, with the cells that the stages after the grid added put on the supply nets in the
session, the cells drew 53.3 mW by the timer (placement parasitics, no routed database was
available).

.. list-table::
   :header-rows: 1

   * - Load
     - VDD
     - VSS
     - Worst place
   * - SRAMs alone (``2_6_pdn.odb``)
     - 30.2 mV, 4.79%
     - 26.9 mV, 4.27%
     - VDD at the east pair, VSS at the west pair
   * - SRAMs and cells (``5_1_grt.odb``)
     - 39.2 mV, 6.22%
     - 43.8 mV, 6.95%
     - pin registers west of the ``l_`` pair, at (9.7, 135.8) um

Each rail is worst where its nearest bump column is farthest away: VDD at the east edge, 30 to
45 um from the VDD bumps at x = 112.5 um, and VSS at the west edge, 20 to 35 um from the VSS
bumps at x = 37.5 um. One or two M5 straps of each net meet the pins of an SRAM, and they reach
M6 at two or three crossings. With the SRAMs alone, M5 carries 17 of the 30 mV on VDD, its
M4 to M5 vias 8 mV and the straps and vias from M6 up 13 mV (each found by setting those
layers to no resistance). With the cells, the worst pins are in the pin-register strips, where
every link input toggles and the row rails run 2 to 4 um past the last M5 strap at an SRAM halo
or the core edge. With the M5 to M7 straps and their vias at no resistance the worst pin reads
14.1 mV, and with the rails at none the worst is back at the east SRAM pair (32.2 mV).

Denser grids were tried on a copy of the hold stage's database, with the grid rebuilt and the
same loads (73.3 mW with the SRAMs).

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - as built
     - 6.22%
     - 6.95%
   * - M8 and M9 straps 2.0 um wide at 6.0 um pitch
     - 5.13%
     - 5.92%
   * - and M7 straps at 5.4 um pitch
     - 4.71%
     - 5.25%
   * - and M5 straps at 3.6 um pitch
     - 3.84%
     - 3.67%
   * - and M5 straps at 2.7 um pitch
     - 3.98%
     - 4.75%
   * - and M5 straps at 1.8 um pitch
     - 2.46%
     - 2.86%

The 2.7 um pitch reads worse than 3.6 um, and the cause was not traced. Only the densest M5
meets 3% on both rails, and it takes 19% of M5's tracks, against 6% before. It is the flow's
grid since commit 97fd61f. On that commit's hold-stage database (``make hold``, the cells put
on the supply nets in the session, placement parasitics) the check reads 14.90 mV (2.37%) on
VDD, worst at the east SRAM pair's VDD pins, and 17.20 mV (2.73%) on VSS, worst 5 um from the
``l_`` pair, with the cells at 52.08 mW (``runs/17_repair_before_route.rst``). Its global route
ended without overflow (same record).

Clocking
--------

``clk_noc`` enters at the middle of the west edge, and its trunk runs to the middle of the die on
M6 and M7, with only the leaf nets below. Each SRAM clock pin (25 fF) gets its own leaf buffer.
The plan has each clock gate drive a leaf buffer of its own, since an ICGx1 drives only about
four flops within the 50 ps limit, but the tree builder hangs the first buffer of each gated
tree straight on the gate, and that buffer is not yet a leaf buffer placed for the purpose. ``clk_safe`` clocks only the two synchronisers and the reset synchroniser
of its domain.

``flow/cts.tcl`` builds the tree in these steps:

- The 20 SRAM clock pins are taken off ``clk_noc``, since the tree builder would give them a macro
  tree of their own, clocked well before the registers.
- ``clock_tree_synthesis`` builds the tree from both ports with BUFx4, BUFx8 and BUFx12f (LVT),
  and runs through the 63 clock gates, so that each gate's net gets its own tree. Wires are
  estimated with the mean resistance and capacitance of M6 and M7.
- The copy fences are removed first. Copy A's is 85% full after placement, and a legalisation
  inside it failed in this stage on the earlier netlist (DPL-0016). The tree is then legalised
  before anything is measured.
- Every tree buffer and gate whose net ends above 45 ps at SS on this stage's estimate is upsized
  to BUFx24 or ICGx3, which have the input capacitance of the BUFx12f and ICGx1 that they replace.
  A net still above 45 ps behind a BUFx24 is long rather than heavy, and its loads beyond 40 um
  move to a second BUFx24 beside the driver. The specification allows 50 ps on clock nets at SS,
  and the margin is left for the routed wires. It is too small: routed, run H read up to 68.3 ps
  at 29 inputs of tree buffers and gates (``signoff/pending``, row ``clock_transition``). This is done before the gates move, because this
  session's timer did not follow a cell swapped after the gate balance.
- The builder takes the clock gates for macros: it gives them a tree of their own, which parts
  from the register tree at the ``clk_noc`` port, and puts five delay buffers on the register
  tree's trunk to balance the two. A path between a gated and a free register then has no common
  clock buffer, so the early and late derates act on both whole insertion delays: on the route of
  commit 97fd61f's flow that cost the worst setup paths about 85 ps (``runs/18_eco_reroute.rst``).
  Each gate is therefore hung on the register tree (or its trunk), and the gates' own tree is
  removed. Run C hung each gate's clock pin straight on the tree buffer within 80 um whose arrival
  came nearest the gate's target, in two passes. The earliest such buffers, the four of the
  tree's second level, then took 13 to 24 gates each, and their nets reached 84 to 168 ps of slew
  at the gates on this stage's estimate and up to 244 ps routed. Routed, the gated registers of
  run C lay 66 ps before to 73 ps after the mean of the free ones, and its setup misses
  (``u_input_l``'s receive registers) and fast-corner hold misses (``u_switch_b``'s crossbar
  words) lay on those gates (``runs/21_gate_taps.rst``). Now a gate either joins a tree buffer's
  twin directly, at most three gates to a twin and within 80 um, or takes a BUFx12 driver of its
  own, placed at the tree buffer, within 100 um. The twin is a BUFx24 beside the tree buffer on the
  same input net, so the tree buffer's own net keeps the loads that the builder gave it. With the
  gates and drivers on the tree buffers' own nets, the first two levels carried up to 28 loads over
  155 um and read 117.5 ps at SS on run G's placement (``runs/22_config_repairs.rst``). Beyond
  100 um a driver's wire alone took its gate past 50 ps. A driver and its wire add 33 to 45 ps, about the step between
  two levels of the tree. The choice is made again in up to six passes from the measured arrivals,
  a later pass moving only a gate that misses by more than 10 ps when the move is predicted to
  gain 5 ps; a pass that leaves the largest miss larger is undone. On run C's tree the gated
  registers then lie 9.8 ps from the free mean on average and 26.4 ps at most, on this stage's
  estimate. The clock reconvergence credit on a path between a gate's registers and free ones
  covers the tree down to the buffer where the gate joins.
  Each gate is aimed off the free mean by half the difference between the worst setup slack of
  the paths that its registers launch and of those that they capture, on this stage's estimate
  before the gates move, at most 30 ps either way: the read registers of the input units, which
  capture the SRAM read paths, are clocked later, and the crossbar registers, which launch the
  tighter paths, earlier (``runs/21_gate_taps.rst``). A gate that clocks a port register, found
  through the buffers next to the link ports, stays on the free mean: the receive gates of the
  input units and the output-register gates of ``u_tx_pins``. The port budgets count from the
  mean register arrival, and sign-off allows a port register 62.5 ps from it
  (``runs/23_outline_port_skew.rst``).
- Each SRAM clock pin gets a BUFx12f 3 um from the pin, hung on a twin of its own SRAM beside the
  buffer of the register tree that comes nearest to clocking the SRAM 55 ps before the registers that launch into it at the slow
  corner, which eases the SRAM's 50 ps hold time. At 40 ps the lead at the fast corner was -3 to
  +15 ps, against the 20 ps aimed for. A twin shared by three SRAMs' leaf buffers, 93 um apart,
  read 72.9 ps.
- A BUFx24 beside each clock pin drives the port's net, since the 80 um from the west-edge pin to
  the root buffer left the far end at 54.8 ps behind the constraints' driving cell.
- The scan chains are stitched again over the built tree (section Scan).
- The constraints are read again with ``clock_tree_built`` set, so port budgets count from the
  built tree, and the stage repairs slew, setup and hold at the slow corner. Two recovery rounds
  of slew and setup repair, each legalised, follow the hold buffers, and a last hold repair
  closes the stage. ``flow/hold.tcl`` repairs hold at the fast corner in a session of its own,
  to zero on the placement's parasitics, and then gives every scan input with under 15 ps of hold
  slack a BUFx2 of RVT in front of it, in up to two passes. The routed block of run B of
  ``runs/19_tree_trunk.rst`` read -29.3 ps at FF on scan inputs of ``u_switch_a``, and the
  global-route stage repairs hold at SS only. The margin is kept to scan inputs because a scan
  input starts no functional path: a 15 ps margin for every endpoint took 4,786 buffers, 1,180 of
  them on data paths and SRAM write inputs, and the first global route after it read -183.5 ps
  of setup at SS against -31.4 ps without it (``runs/20_scan_hold_margin.rst``). After its
  incremental legalisation the stage turns every cell to its row's orientation, since the
  legaliser left one hold buffer R0 in a flipped row in run C, with its supply pins on the other
  rails. In runs D and E of ``runs/21_gate_taps.rst`` the step turned one cell and none.

On the placement with front entries (``runs/06_clock_tree.rst``), at the slow corner with
placement parasitics, the registers are clocked 309.6 to 386.7 ps after the pin (mean 342.4 ps,
a skew of 138 ps in ``report_clock_latency``), and the SRAM clock pins 309.6 to 338.9 ps with
27 ps of slew. At the fast corner the SRAMs are clocked between 3 ps after and 15 ps before the
mean of the registers that launch into them, short of the 20 ps lead aimed for. The stage's
repair added 3,665 buffers for slew and 3,085 for hold, and 800 more came at the fast corner. On
the older RTL, clock slew had reached 117 ps at some clock-gate outputs against the 50 ps limit.

On the placement with the fences at 52% (``runs/08_fences_at_half.rst``) the registers are clocked
319.0 to 371.1 ps after the pin (mean 346.3 ps). The stage added 922 buffers for slew and 3,800 for
hold, mostly on the link inputs and the scan inputs, and 127 more in its recovery rounds; it ends
with setup met and hold at +0.04 ps at the slow corner, and the fast-corner stage adds 774 hold
buffers for +0.01 ps. The SRAMs are clocked between 4.1 ps after and 24.8 ps before their
launching registers at the fast corner: the leaf buffer hangs on the nearest tap of the tree,
whose arrivals are spread too coarsely for a closer aim. Every clock gate drives only buffers of
its own tree, with 28.9 ps of slew at its output at the typical corner, and the worst register
clock pin has 52.8 ps there (placement parasitics).

Routing
-------

Signals route on M2 to M7, and M8 and M9 carry only the grid. The global router applies the
clock range of ``set_routing_layers -clock M6-M7`` to clock nets that reach no register clock pin,
which are the nets above the leaf buffers, so leaf nets take the signal range. ``make check-clock``
checks this on the routed database. The layer adjustments hold back half of M2 for the rails and
pin access, 30% of M3, a fifth of M4 and M5, and a tenth of M6 and M7, which carry no cell pins.
The kit states no antenna rules, so the antenna step is ``check_antennas`` alone.

The tree builder's double-spacing rule on the upper clock nets is dropped before the global
route. On overflow the router drops it net by net itself and starts its overflow iterations again
each time, which kept a route of this design going for over 40 minutes. The global route then
runs up to 30 overflow iterations, and any overflow that is left is written to its congestion
report. The routing stage refuses to start on such a report. Before the global route, the
detailed router's pin access analysis (``pin_access``) finds the access points of every pin,
so that the guides start where the pins can be reached. On the same placement this halved the
detailed router's markers after its first iteration and cut them to 40% after its second, when
the router ran on the global route alone. A repair on the global route's parasitics, with the
legaliser free to move every cell, doubled them again: it moved 13,177 cells and added 3,771 at
the densest places (``runs/13_pin_access.rst``, ``runs/14_route_without_repair.rst``).

The global routing stage repairs on its own parasitics all the same, but with only new and
resized cells free to move (``legalise_new_cells`` locks every other cell around the legaliser),
and routes the changed nets again incrementally. It runs ``repair_design`` with a fifth of each slew
and capacitance limit as margin, setup repair with a 30 ps margin and hold repair with a 20 ps
margin at the slow corner. The margins cover the difference between the global route's estimate
and the extraction after detailed routing, which was 26 ps of setup on the first clean route
(``runs/16_fence_spread.rst``). The incremental route of the changed nets goes round full
spots however far: on the tree of ``runs/19_tree_trunk.rst`` it gave 65 nets guides over twice
their half-perimeter plus 40 um (7,253 um more in all), and setup fell from within the repair's
margin to -290.3 ps. The stage therefore routes the whole block globally once more after the
repair, and reports the detoured nets after each of its three routes. That second route weighs
each layer's resistance when it assigns layers (``-resistance_aware``): on run C's database it read
setup +5.2 ps and 346 pins over the slew limit at SS, against -20.4 ps and 449 without it
(``runs/20_scan_hold_margin.rst``); no detailed route has been made with it yet. The routing stage then
runs the detailed router with no iteration bound. After detailed routing the rows are filled with plain fillers, because decaps
placed after routing can break spacing to the wires on M1.

The ECO stage (``flow/eco.tcl``) extracts the routed database with the kit's rules and checks
setup, hold, slew, capacitance and fanout in both modes at SS, TT and FF. The extraction session
writes its database before it extracts, since the extraction drops the router's patches from the
block, and a database written after it failed the routing, DRC and LVS checks
(``runs/18_eco_reroute.rst``).

One round then repairs the routed block and routes the changed nets again
(``flow/eco_repair.tcl``). ``ECO_REPAIR`` sets what it repairs. With ``hold`` it only buffers the
fast corner's hold endpoints; it is the default. With ``electrical`` it first repairs slew and
capacitance at SS and then setup. Its one try, on run H's routed database, took the wires off 8,421
nets beside its 700 or so new cells, and its router still had 267 markers, all in the centre of
the block, after 12 iterations and about 80 minutes, when the machine stopped
(``runs/24_rebuild.rst``). With ``1`` it also enlarges launch registers and clock buffers and
repairs hold at SS. That full repair has had one try, which left 5,132 router markers, 2,536 of
them shorts, after the router stopped on a pin without an access point
(``runs/18_eco_reroute.rst``).

The checks of the routed block list the SDFHx1 registers that launch failing setup paths at SS,
the tree buffers that drive a register clock pin over 45 ps at TT, and the failing hold
endpoints at FF in both modes, and the layer check lists the clock nets above the leaf buffers
that have wire below M6 away from their pins (``scripts/clock_layers.tcl``). One session at SS
makes the listed registers SDFHx3 and the listed buffers BUFx16f in the full repair, before the
incremental global route starts (a cell replaced inside it stops the resizer with ``EST-0104``).
It times on the extraction of the routed block, as the checks do, since the first try timed on
the global route read back from the guides and changed 1,737 nets. It repairs slew and
capacitance with a 10% margin and then setup with a 10 ps margin, because on run H's routed
database the repair buffers alone took setup at SS from -3.2 to -35.4 ps on the compare paths.
A net whose loads are still over the slew limit then gets a BUFx4f half way between its driver
and those loads, which it drives. Most such nets are inputs that fan out to both copies. Each
listed fast-corner hold endpoint gets one BUFx2 of RVT in front of its pin, or two for a miss
over 10 ps, where its setup slack at SS is at least 30 ps a buffer. Only new and changed cells
are legalised, and the changed nets are routed globally.

Before the detailed route the session takes the wires off the changed nets, off the signal nets
of every cell within 0.1 um of a new or changed cell, and off the listed clock nets. The first
try kept every other wire, and its router cleared none of its markers in 64 iterations. The
router then routes those nets from their guides while every other wire stays, and the rows are
filled. The clock nets keep their guides on M6 and M7. Routed again alone on run H's final
database, the 90 listed clock nets left 76 findings of the layer check; routed with the hold
buffers' nets in run I, 78. Should the router stop
with ``DRT-1231`` (a pin without an access point), the session takes the wire off the stuck
pin's net, writes the database and stops, since the router run again in the same session cleared
nothing, and the stage routes from that database in a new session (``flow/eco_route.tcl``),
twice at most. The block is then extracted again.

While a check still fails, a round swaps threshold voltages (``flow/eco_swap.tcl``): a data cell on a failing setup path or
driving a pin over the slew limit becomes SLVT, unless it is on a failing hold path or has
under 15 ps of hold slack at SS, and a data cell on a failing hold path at SS or FF becomes RVT
where it has 40 ps of setup slack at SS. Registers, clock gates, SRAMs and the clock tree keep
their masters, and SLVT stops at 30% of the cells. The forms of a cell share footprint and pins,
so a swap changes no wire and the extraction stays valid.

A last stage swaps registers (``flow/eco_flops.tcl``, ``make eco_flops``). The ECO stage chooses its
hold buffers before its route, and the route can move clock arrivals: in run I the clock nets routed
again made the receive gate of ``u_input_e`` later, and 22 of its receive registers missed hold at
FF by up to 2.3 ps behind hold buffers that were already RVT. An RVT register has the footprint and
pins of the LVT one and a shorter hold time. The stage lists, at FF in each mode, the LVT and SLVT
registers whose data input has under 2 ps of hold slack, and makes RVT those whose output has at
least 40 ps of setup slack at SS, which covers the RVT clock-to-output as the ECO's hold swaps allow
for their cells, and whose output transition at SS, times 1.25, stays within the 90 ps data limit.
In run I the RVT forms' output transitions were 1.23 to 1.24 times the LVT forms', and the stage's
first form, without that guard, took three registers over the limit. New sessions on the written
database then read hold at FF in each mode and setup at SS, and the stage stops if any is under 0;
the swapping session's own figures are not used, since after its swaps it read -1054.9 ps of setup
where a new session read +11.2 ps. With the misses alone swapped the worst register read 0.02 ps, so
the 2 ps leave room for the sign-off's own extraction.

``flow/finish.tcl`` writes the DEF without the keep-out's routing obstruction, the netlist without
taps and fillers, and the SPEF from the kit's extraction rules.

On the clock tree of the placement with front entries, global routing did not remove its
overflow in 60 minutes. Without overflow iterations it leaves 553,944 of overflow, M2 at 105% of
its adjusted capacity and M3 at 83%, mostly inside copy A's fence (``runs/07_global_route.rst``).
With the fences at 52% it starts at 64,074 and eight iterations leave 20,395, in the column
through the compare channel and the north and south pairs' channels (``runs/08_fences_at_half.rst``).
With the copies north and south of the compare channel and the fixed RTL, the global route ends
with no overflow after 19 iterations, but the detailed router stalls at about 77,700 markers on
M2 to M4 after its third iteration (``runs/11_routed_fixed_rtl.rst``). A third floorplan, with the
north and south pairs at the west end of their edges, was judged at the probe and not routed
(``runs/12_pairs_west.rst``).

Scan
----

OpenROAD's ``scan_replace`` crashes on this kit, so ``flow/floorplan.tcl`` swaps every ``clk_noc``
flop (DFFHQNx1 to x3) for the SDFH of the same drive and threshold voltage. The swap runs before
the constraints are read, since the timer's update after each swapped cell made the stage take
five minutes instead of 21 seconds, and a check on the constrained design then fails if a
``clk_safe`` flop was swapped or a ``clk_noc`` flop was not. SE and SI stay open
through global placement, so that ``scan_en`` is not one net of ten thousand pins while the placer
repairs its nets. The reset synchronisers use DFFASRHQNx1 and the synchronisers are in ``clk_safe``,
so both stay off the chains. After global placement the scan flops are ordered along a serpentine
of 32 horizontal bands and cut into eight chains of equal length. Once the clock tree is built,
``flow/cts.tcl`` stitches them again: the flops of each clock net together, the clock nets in the
same serpentine by their centres, cut again into eight chains of equal length, with each chain's
port ends kept. A stage between flops of two leaf buffers sees the early and late derates on the
branches below their split, which at the aged slow corner left most such stages short of hold;
on the same placement the tree stage then added 1,755 hold buffers at the slow corner against
3,709, and the fast-corner stage 299 against 474 (``runs/16_fence_spread.rst``). SDFH has only QN, so each stage
inverts the shifted data. SE then joins ``scan_en``, and since the resizer takes many minutes on a
net of ten thousand loads, ``scan_en`` gets a two-level tree by location: a BUFx4f for each of 16 x 16 bins and a BUFx8 for
each of 4 x 4 groups.

Constraints
-----------

``constraints/func.sdc`` and ``constraints/shift.sdc`` set the clocks and the scan enable of their
mode and source ``constraints/interface.tcl`` for drivers, loads, port budgets and crossings, which
sources ``constraints/kit_limits.tcl`` for the derates and transition limits. All values are in ps
and fF.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cell late
     - Cell early
     - Net
     - SRAM late
     - SRAM early
   * - SS (slow)
     - 1.12
     - 0.95
     - 0.95 / 1.05
     - 1.17
     - 0.90
   * - TT, FF
     - 1.05
     - 0.95
     - 0.95 / 1.05
     - 1.10
     - 0.90

The slow corner's late derate on cells is the 5% OCV plus 7% for end-of-life aging, applied to
launch and capture alike, so it counts for setup and for hold. The SRAM has only a typical view,
which takes 10% in place of 5%. The corner is read from the loaded Liberty, so the flow, which
loads one corner a session, and sign-off, which names the role, get the same derates. The
transition limits (90 ps on data, 50 ps on clocks) are applied only where they are tighter than
the kit's own ``default_max_transition``.

The flow after placement reads ``constraints/flow.sdc``, which is ``func.sdc`` with ``scan_en``
free and given the scan input budget, so that the shift paths into every SI pin get hold repair.
Hold does not depend on the period, so this covers shift mode too. Sign-off reads ``func.sdc`` and
``shift.sdc`` unchanged.

Port budgets count from the mean register clock arrival through ``at_mean_arrival``: 550 ps on the
mesh ports and 450 ps on the local port, with a minimum of 0 ps. Inputs are driven by a BUFx2 and
outputs load 5 fF, a neighbour's pin register and the short wire across the tile boundary. The
resets and the two ``clk_safe`` synchronisers are held to one ``clk_noc`` period with
``set_max_delay -ignore_clock_latency`` and have no hold check.

Checks
------

``make check`` runs two scripts on the placed database. ``scripts/floorplan_check.tcl`` holds it
to the floorplan and scan targets: a square core at 46% starting utilisation, the keep-out at the
die corner free of cells and of M1 to M4 shapes (the pin margin included) with its blockage and
obstructions reaching the north and east die edges, every pin on its edge, the SRAMs upright on
their sides and facing the logic, eight chains through every scan flop balanced to one flop,
signals on M1 to M7 only, SLVT at most 32% of the cells, and the derates and transition limits
as the timer holds them. ``scripts/lockstep_check.tcl`` checks that no cell of one copy drives
the other, directly or through buffers. ``make check-cases`` runs each against the bad inputs in
``tests/cases``, and each must fail.

``make check-clock`` runs ``scripts/clock_layers.tcl`` on the final database. It traces the
tree from the clock ports through buffers, inverters and clock gates. A net that reaches a
register, latch or SRAM clock pin is a leaf net, and every other clock net must have its wires
and vias on M6 and M7. Pin access is exempt, which is a wire or via below M6 that lies wholly
within 1.5 um of a pin of its own net: the via stack down to the pin and the router's short stub
beside it. The check also prints the clock wire length on each layer. ``make check-clock-case``
adds 20 um of M3 to the ``clk_noc`` trunk (``tests/cases/clock_trunk_on_m3.tcl``), and the check
must fail on it.

``make clock-transition`` runs ``scripts/clock_transition.tcl`` on the final database and its SPEF
at SS. It walks both clock networks from the ports through buffers and gates, reads the
transition at every pin, and fails above the 50 ps of the limits file, on a clock net without
parasitics, or on a pin without a transition. It prints the worst pin, a table by kind of pin and
every net over the limit. ``TRANSITION_PARASITICS=placement`` reads an earlier stage's database on
placement estimates instead. ``make clock-transition-case`` swaps a leaf buffer for an HB1xp67
(``tests/cases/clock_leaf_weak_buffer.tcl``), and the check must fail on it.
