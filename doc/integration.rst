Gaillardia-RTR integration notes
================================

Gaillardia-RTR is hardened once, flat, and the chip places sixteen copies of it in its 4x4 mesh.
Every copy must be placed unrotated and unmirrored (R0), because each port belongs to its edge. A
tile learns its place in the mesh only from the ``NODE`` register, which the network interface
writes over the local port after reset, so the chip gives no tile a strap or a tied pin of its
own. Figures that come from a run name that run, and a figure that no run has measured yet is
marked so.

Outline
-------

The block is a square with its origin at the lower-left corner of the die. The core is 583 rows of
0.27 um, frozen with the RTL, and a margin of eight rows on every side holds the pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 161.73 x 161.73 um (26,156.6 um2)
   * - core
     - (2.16, 2.16) to (159.57, 159.57) um
   * - keep-out for the monitor
     - (136.73, 136.73) to (161.73, 161.73) um
   * - layers used by the block
     - M1 to M7 for signals, M8 and M9 for power only, and the grid also on M1, M2 and M5 to M7
   * - power pins
     - ``VDD`` and ``VSS`` on the M9 straps

Pins
----

Every link port is kept together in one order: the received valid, VC and flit, the credit that
comes back for what the tile sends, the sent valid, VC and flit, and the credit that the tile
returns. Buses run from bit 0, and each edge is read from west to east (north and south) or from
south to north (east and west). North and south pins are 0.024 x 0.24 um on M5, east and west
pins 0.24 x 0.024 um on M4, all on the routing tracks. The pin centres below were read from the
pin stage's database (``2_3_pins.odb``) of run H, and they follow from ``flow/pins.tcl`` and the
frozen outline alone. On run H's final database (``runs/23_outline_port_skew.rst``) all 1,363
signal pin shapes are those of its pin stage box for box, and the supply adds 26 M9 pins for VDD
and 27 for VSS. In the views of run J, whose flow is run H's up to the ECO, the read-back of
the abstract against the GDS finds all 1,365 LEF pins, 1,363 of them signal pins, by label and
pin shape (``make views-check``, ``runs/24_rebuild.rst``).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins in order
     - Count
     - From (um)
     - To (um)
     - Pitch (um)
   * - north, M5
     - ``n_rx_valid``, ``n_rx_vc``, ``n_rx_flit``
     - 131
     - 2.412
     - 65.676
     - 0.49
   * -
     - ``n_tx_crd_valid``, ``n_tx_crd_vc``
     - 3
     - 66.156
     - 67.116
     - 0.48
   * -
     - ``n_tx_valid``, ``n_tx_vc``, ``n_tx_flit``
     - 131
     - 67.596
     - 130.860
     - 0.49
   * -
     - ``n_rx_crd_valid``, ``n_rx_crd_vc``
     - 3
     - 131.340
     - 132.348
     - 0.50
   * - south, M5
     - ``s_rx_valid``, ``s_rx_vc``, ``s_rx_flit``
     - 131
     - 2.460
     - 78.828
     - 0.59
   * -
     - ``s_tx_crd_valid``, ``s_tx_crd_vc``
     - 3
     - 79.404
     - 80.556
     - 0.58
   * -
     - ``s_tx_valid``, ``s_tx_vc``, ``s_tx_flit``
     - 131
     - 81.180
     - 157.500
     - 0.59
   * -
     - ``s_rx_crd_valid``, ``s_rx_crd_vc``
     - 3
     - 158.124
     - 159.276
     - 0.58
   * - east, M4
     - ``e_rx_valid``, ``e_rx_vc``, ``e_rx_flit``
     - 131
     - 2.412
     - 65.676
     - 0.49
   * -
     - ``e_tx_crd_valid``, ``e_tx_crd_vc``
     - 3
     - 66.156
     - 67.116
     - 0.48
   * -
     - ``e_tx_valid``, ``e_tx_vc``, ``e_tx_flit``
     - 131
     - 67.596
     - 130.860
     - 0.49
   * -
     - ``e_rx_crd_valid``, ``e_rx_crd_vc``
     - 3
     - 131.340
     - 132.348
     - 0.50
   * - west, M4
     - ``w_rx_valid``, ``w_rx_vc``, ``w_rx_flit``
     - 131
     - 2.316
     - 37.548
     - 0.27
   * -
     - ``w_tx_crd_valid``, ``w_tx_crd_vc``
     - 3
     - 37.836
     - 38.364
     - 0.26
   * -
     - ``w_tx_valid``, ``w_tx_vc``, ``w_tx_flit``
     - 131
     - 38.652
     - 73.932
     - 0.27
   * -
     - ``w_rx_crd_valid``, ``w_rx_crd_vc``
     - 3
     - 74.172
     - 74.748
     - 0.29
   * -
     - ``scan_in[0]`` to ``[3]``, ``scan_out[0]`` to ``[3]``
     - 8
     - 75.132
     - 78.780
     - 0.52
   * -
     - ``scan_en``, ``rst_noc_n``, ``safe_fatal``, ``clk_noc``, ``safe_error``, ``rst_safe_n``,
       ``clk_safe``
     - 7
     - 79.308
     - 82.428
     - 0.52
   * -
     - ``scan_in[4]`` to ``[7]``, ``scan_out[4]`` to ``[7]``
     - 8
     - 82.956
     - 86.604
     - 0.52
   * -
     - ``l_rx_valid``, ``l_rx_vc``, ``l_rx_flit``
     - 131
     - 86.988
     - 122.268
     - 0.27
   * -
     - ``l_tx_crd_valid``, ``l_tx_crd_vc``
     - 3
     - 122.556
     - 123.084
     - 0.26
   * -
     - ``l_tx_valid``, ``l_tx_vc``, ``l_tx_flit``
     - 131
     - 123.372
     - 158.604
     - 0.27
   * -
     - ``l_rx_crd_valid``, ``l_rx_crd_vc``
     - 3
     - 158.892
     - 159.420
     - 0.26

A pitch is the mean step. Pins stand on whole tracks, so single steps differ from it by up to one
track. ``clk_noc`` is at y = 80.844 um, which is the middle of the core.

Mesh
----

Tile (x, y) of the mesh has x growing to the east and y to the north, as in the ``NODE`` register.
Its ports face these neighbours:

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Faces
     - Connection
   * - ``n_``
     - north
     - tile (x, y + 1)
     - ``n_tx_*`` to its ``s_rx_*``, its ``s_tx_*`` to ``n_rx_*``, and the credits the same way
   * - ``e_``
     - east
     - tile (x + 1, y)
     - ``e_tx_*`` to its ``w_rx_*``, its ``w_tx_*`` to ``e_rx_*``
   * - ``s_``
     - south
     - tile (x, y - 1)
     - the mirror of ``n_``
   * - ``w_``
     - west, below the middle
     - tile (x - 1, y)
     - the mirror of ``e_``
   * - ``l_``
     - west, above the middle
     - the network interface of the tile
     - ``l_tx_*`` to its receiver, its sender to ``l_rx_*``

Each link carries its signals pin to pin, with no logic between the tiles. The tile was closed
with its outputs loaded by 5 fF, the pin register of a neighbour and a short wire.

A port at the edge of the mesh faces no tile. Its ``*_rx_valid`` and ``*_tx_crd_valid`` inputs
must be tied low, and its other inputs tied to either level. Without credits the tile never sends
on that port, so a packet whose destination lies outside the 4x4 mesh waits at the head of its
input VC for ever. The network interfaces must inject only destinations in columns and rows 0 to 3.

**Pins across an abutment.** The pins of facing edges do not line up, so the tiles cannot abut
directly. Every edge holds its received bus before its sent bus, reading west to east or south to
north, so a sent bus never faces the received bus that it drives, and the two buses of a link
cross between the tiles. The north and east pins also stop short of the keep-out, so their pitch
differs from that of the south and west pins.

.. list-table::
   :header-rows: 1

   * - Link
     - From (um)
     - To (um)
     - Offset along the edge (um)
   * - ``n_tx_flit`` of (x, y) to ``s_rx_flit`` of (x, y + 1)
     - 67.980 to 128.748
     - 4.188 to 77.772
     - 63.8 at bit 0, 51.0 at bit 127
   * - ``s_tx_flit`` of (x, y + 1) to ``n_rx_flit`` of (x, y)
     - 81.804 to 155.388
     - 3.852 to 64.620
     - 78.0 at bit 0, 90.8 at bit 127
   * - ``e_tx_flit`` of (x, y) to ``w_rx_flit`` of (x + 1, y)
     - 67.980 to 128.748
     - 3.084 to 37.020
     - 64.9 at bit 0, 91.7 at bit 127
   * - ``w_tx_flit`` of (x + 1, y) to ``e_rx_flit`` of (x, y)
     - 38.892 to 72.828
     - 3.852 to 64.620
     - 35.0 at bit 0, 8.2 at bit 127

The chip therefore leaves a routing channel between neighbouring tiles, and every one of the 268
nets of a link takes a track along it. On M4 alone that is about 13 um of channel, and on M4
and M6 together about 7.4 um, before spacing and the chip's own power (an estimate from the
track pitches, not a routed result). Bits stay in order within each bus, so no bus crosses
itself. A link wire runs up to 92 um along the channel, which loads its output with more than the
5 fF that the tile was closed with, so the chip must time every link with its own wire.

Keep-out
--------

The north-east 25 um square of the die, from (136.73, 136.73) to (161.73, 161.73) um, is left
to the chip's process and aging monitor. It takes in the 2.16 um pin margin, so it reaches the
north and east die edges. The block has no cell, tap, row, rail or pin there, and no wire or via
of its own on M1 to M4.

The LEF abstract leaves M1 to M4 open over the whole square, right up to the north and east die
edges, and blocks M5 to M9 over it as over the rest of the tile. The block's power grid runs on
through the square on M5 to M9, because the straps are generated over the whole core. The
monitor's wiring, its supply included, must therefore stay on M1 to M4 and come in across the
north or east die edge from the channels between the tiles. Nothing can reach the monitor from
the tile's layers above it.

The north pins end 4.37 um west of the square (the last pin edge at x = 130.20 um) and the east
pins 4.37 um south of it (y = 130.20 um). In every tile the monitor therefore sits at the corner
where the north and east channels meet, and its wiring can come from either channel.

Clocks
------

``clk_noc`` (800 MHz) enters on M4 at the middle of the west edge, and its trunk runs on M6 and M7
to the middle of the die. ``clk_safe`` (100 MHz, asynchronous to ``clk_noc``) enters three pins
above it and clocks only the two safety synchronisers and its reset synchroniser. The chip must
bring ``clk_noc`` to all sixteen tiles and their network interfaces as one balanced clock,
because every link is a one-cycle register-to-register transfer between two tiles.

The port budgets of the tile (550 ps outside on the mesh ports, 450 ps on the local and scan
ports) count from the clock arrival at one register of the tile, not from its ``clk_noc`` pin. The
constraints take the register whose arrival, midway between its early and late value, is nearest
the mean of all registers (``at_mean_arrival``), and the written SDC names it as the reference pin.
That arrival is the insertion delay that the chip adds to the pin's clock when it reads the
budgets.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS, aged
     - FF
   * - ``clk_noc`` late arrival at the registers, earliest to latest
     - 327.6 to 397.8 ps
     - 179.3 to 221.8 ps
   * - mean of the late arrivals
     - 360.2 ps
     - 198.2 ps
   * - mean arrival that the port budgets count from
     - 326.4 ps
     - 185.1 ps
   * - ``clk_noc`` arrival at the 20 SRAM clock pins
     - 325.5 to 364.9 ps
     - 178.3 to 198.4 ps
   * - transition at the ``clk_noc`` pin, driven by a BUFx8
     - 43.2 ps
     - 21.9 ps
   * - ``clk_safe`` mean arrival and transition at its pin
     - 39.4 ps and 16.6 ps
     - 22.6 ps and 7.8 ps

These figures come from the clock tree stage of the flow at commit 75b29dd (``4_2_hold.odb``, after
hold repair at both corners), with placement parasitics and the clock wires estimated on M6 and M7.
The slow corner includes the 5% OCV and the 7% aging derate, so its late arrivals are the aged ones.
On a routed database, the final database of run J (RTL 6173463, with its extraction, ``make
timing-report``; ``runs/24_rebuild.rst``), the mean register arrival of ``clk_noc`` is 362.0 ps at
SS and 213.0 ps at FF. Each clock pin drives a BUFx24, so the transition at the ``clk_noc`` pin is
16.2 ps at SS and 7.5 ps at FF. ``clk_safe`` reaches its registers at 63.1 ps (SS) and 36.7 ps (FF)
on average, with the same transitions at its pin. The port registers of ``clk_noc`` lie within 55.0
ps of their mean at SS, 41.3 ps at TT and 35.1 ps at FF in the sign-off run, inside the 62.5 ps
allowed. That database is not signed off (``signoff/pending``), so these are not yet the figures of
a signed-off tile.

The budgets of two facing ports overlap. Each tile may take up to 660 ps inside its pins (1,250 ps
less the 550 ps outside and the 40 ps of uncertainty), and two such paths do not fit in one link.
The budgets assume inside paths of about 100 ps, so the chip must close each link on the actual
figures of the timing model, not on the budgets.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a two-flop
synchroniser of its own clock, two edges after the pin rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - While asserted
     - After release
   * - ``rst_noc_n``
     - ``clk_noc``
     - Every control flop is reset at the first ``clk_noc`` edge, so the clock must run. No port
       accepts a flit or a credit. The safety outputs fall within three ``clk_safe`` cycles.
     - The local port returns the credits of its configuration VC, one a cycle, from the cycle
       that the interface specification gives (section Link protocol). The other VCs return
       theirs only once the run bit is set.
   * - ``rst_safe_n``
     - ``clk_safe``
     - ``safe_fatal`` and ``safe_error`` are low at once. Traffic is not affected.
     - The outputs follow the ``clk_noc`` levels again within three ``clk_safe`` cycles.

``rst_safe_n`` can be asserted alone at any time. The four-state reset simulation
(``scripts/xcheck.sh``) asserts both resets together, runs ``clk_noc`` for two edges, and releases
``rst_safe_n`` 2 ns before ``rst_noc_n``. It finds no control output unknown after that, and we
take it as the power-up order. Neither reset acts on the other domain, so other orders work too,
but the safety outputs follow flops that are reset synchronously, and the safety island should
not read them before ``clk_noc`` has run through its reset.

A tile holds back its first initial credit after its own synchroniser releases, until the edge
that the interface specification gives (section Link protocol), so a link partner may come out of
reset up to two cycles later and still see every credit. The
chip must therefore release ``rst_noc_n`` of all tiles and network interfaces so that their
synchronisers release within two ``clk_noc`` cycles of each other, which one reset net with its
release timed to ``clk_noc`` gives. ``rst_noc_n`` must never reach a tile alone while its
neighbours carry traffic to it, because the neighbours keep the credits that the tile has
forgotten.

Safety outputs
--------------

``safe_fatal`` follows the tile's sticky fatal fault and ``safe_error`` its error summary, each
as a level in ``clk_safe`` with the delays that the interface specification gives (section Safety
outputs). Both are held low while ``scan_en`` is high. Only
``rst_noc_n`` clears the fatal fault. The safety island sees sixteen pairs, and the pair that rose
names the tile. The traps that give the cause are read over that tile's local port, which still
answers configuration requests after the fatal fault.

Scan
----

The tile has full scan in ``clk_noc`` with eight chains, from ``scan_in[i]`` to ``scan_out[i]``,
which shift at 100 MHz with ``scan_en`` high. ``scan_en`` must be low in functional mode. The scan
flop of the kit has only an inverted output, so each flop inverts the shifted data. The SRAMs, the
four reset synchroniser flops and the four ``clk_safe`` synchroniser flops are not on the chains.
Every clock gate is open while ``scan_en`` is high. The scan inputs and outputs have 450 ps outside
budgets in both modes, counted from the mean register clock arrival like the link ports. Each
mode's constraints hold ``scan_en`` constant, so the test program must let it settle before the
first shift edge and before the capture edge.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan flops
   * - 0 to 7
     - 1,310 each
   * - all eight
     - 10,480

These are the chains of run J's final netlist, through which ``make scan-shift`` shifted its
patterns (``runs/24_rebuild.rst``). The chains are stitched at global placement and stitched again
by the clock tree stage, register by register along each clock net, and cut into eight of equal
length, so their order changes with each placement and tree. The test program must take them from
the netlist of the release, from which ``scripts/scan_chains.tcl`` prints each chain's length and
whether it inverts, and ``make scan-shift`` shifts patterns through all eight.

Power
-----

The chip feeds each tile through micro-bumps on its M9 straps. The IR analysis assumes this bump
grid in the tile's own coordinates:

.. list-table::
   :header-rows: 1

   * - Rail
     - First bump
     - Pitch
     - Pad
     - Bumps in the tile
   * - ``VDD``
     - (12.5, 12.5) um
     - 50 um in x and y
     - 16 um square on M9
     - 9
   * - ``VSS``
     - (37.5, 37.5) um
     - 50 um in x and y
     - 16 um square on M9
     - 9

Each bump is fed across its pad through the M9 straps of its rail that cross it, two straps at
four points each (``flow/bumps.tcl`` prints the points). Where the chip's bump grid actually falls
on the tile is not fixed yet, and a grid that is shifted against the straps changes the result.
The tile is 161.73 um wide, so a chip-wide 50 um grid falls the same way on every tile only when
the tile pitch of the mesh (tile and channel) is a multiple of 50 um, for example 200 um with a
38.27 um channel. Otherwise each position of the grid on the tile needs its own analysis.

The specification allows 3% of static drop on each rail, with each SRAM at 2 mW. The specification
assumes that the tile takes the whole 3%, measured from its bump pads to the cell rails, and the
chip has not confirmed this yet. The drop above the pads (bumps,
package, board and any chip-level grid) adds to it and is the chip's to budget, so the supply must
be within its own tolerance at the pads. If the chip keeps part of the 3% for its own levels, the
tile's share shrinks by that much and the tile must be measured again against it.

.. list-table::
   :header-rows: 1

   * - Figure, each SRAM at 2 mW
     - Value
   * - static drop on ``VDD``
     - 39.2 mV (6.22%), at the pin registers west of the ``l_`` pair
   * - static drop on ``VSS``
     - 43.8 mV (6.95%), at the same place
   * - power on the sustained workload (estimate)
     - 73.3 mW, of which 53.3 mW in the cells and 20 mW in the ten SRAMs

These figures come from the project's static IR check (``make ir-check``) on a global route's
database of the sparser grid (RTL 300fbfd, copies north and south), with placement parasitics.
The cells draw the timer's power with every link input toggling at half the clock rate, as the
workload's random payload does (physical design notes, section Static IR drop). With the denser
grid, the same check on a routed database (the ECO stage's database of the route of commit
97fd61f's flow, with its extraction) read 15.30 mV (2.43%) on ``VDD`` and 17.60 mV (2.79%) on
``VSS``, 76.30 mW in all, worst at the east unit's second SRAM and beside the local unit's first
(``runs/18_eco_reroute.rst``). On the final database of run C the check stopped on one cell whose
supply pins lie on the other rails (``runs/20_scan_hold_margin.rst``), so it gave no figure there.

``signoff`` gives neither figure: it refused the locked SRAM share on the first routed database,
and it stops on a database without routed nets, so both stand in ``signoff/pending``.

Hand-off views
--------------

``make views`` writes the views from the final database into ``build/views``. The layout and the
abstract come from the same database, and the Liberty and SDC views are written in sessions that
load only the aged slow corner.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - layout
     - ``gaillardia_rtr.gds``
     - Standard cells from the kit's GDS. The ten ``fakeregfile_64x64`` are placed as empty cells
       of that name, because the kit has no layout for them, so the integrator's library must fill
       them.
   * - abstract
     - ``gaillardia_rtr.lef``
     - Pins as placed. Every layer that the block uses is blocked over the whole outline, except
       M1 to M4 over the keep-out, which stay open up to the north and east die edges.
   * - netlist
     - ``gaillardia_rtr.v``
     - Without taps and fillers.
   * - parasitics
     - ``gaillardia_rtr.spef``
     - Extracted with the kit's rules.
   * - constraints
     - ``gaillardia_rtr_func.sdc``, ``gaillardia_rtr_shift.sdc``
     - Each mode as the timer holds it at the aged slow corner: clocks, uncertainty, port budgets,
       driving cells and loads, the reset and crossing exceptions, the derates and the transition
       limits.
   * - timing model
     - ``gaillardia_rtr_ss.lib``, ``gaillardia_rtr_ss_early.lib``
     - Aged slow corner, late and early.

``make views-check`` reads each view back: the LEF against the GDS, the netlist against the one
that the sign-off run writes from the same database, and the timing model against the block. The
layout check also holds both the LEF and the GDS to the keep-out at the die corner: no LEF
obstruction on M1 to M4 and no GDS shape below M5 may lie in the square.

Timing model
~~~~~~~~~~~~

The model is written by ``write_timing_model`` from the functional constraints with their
``set_driving_cell`` commands left out, because the tool counts a port's driving cell into every
arc. It also leaves the derates out of its arcs, so the setup and hold of each input and the clock
to output of each output that has a constrained path are then set from the tile's own timing at
the aged slow corner, with 5% OCV and the 7% aging derate included, no clock uncertainty, a sharp
clock edge and 5 fF on each output. The late model takes the latest clock to output and the early
model the earliest, and both take the same setup and hold. The clock to output tables keep the
load slope that ``write_timing_model`` gave them, so the load of the chip's link wire is counted.

- Every arc counts from the ``clk_noc`` or ``clk_safe`` pin and contains the tile's clock
  insertion delay. The model's clock pins carry that delay as a clock tree path, so the chip must
  time with propagated clocks from its own tree to the tile's pin. With ideal clocks the timer
  subtracts the delay again.
- The model already holds OCV and aging, so the chip must not derate its arcs again. The chip adds
  its own clock uncertainty and the skew of its tree between tiles.
- A link between two tiles meets setup when the clock to output of the sending tile, the wire
  between the pins and the setup of the receiving tile fit in the period less the chip's
  uncertainty and the skew between the two ``clk_noc`` pins (1,210 ps with 40 ps and no skew).
  Hold is checked with the early model in the same way.
- The model is read with ``read_liberty -max`` for the late file and ``-min`` for the early file.
  ``make views-check`` holds it within 5 ps of the block at every port.

The model stops short in several places, so a chip-level sign-off must time the tile from its
netlist and SPEF instead:

- It holds only the aged slow corner, because every session loads one corner (the derates depend
  on it). Hold at the fast corner has no model.
- It holds the functional mode only. Scan shift is timed on the netlist with
  ``gaillardia_rtr_shift.sdc``.
- The resets and ``scan_en`` are not set from the tile's timing. Any arc that the model gives them
  is as ``write_timing_model`` wrote it, without derates.
- The SRAMs have only a typical Liberty view, so every path through them is an estimate.
- The SDC views name the register whose clock arrival is nearest the mean as the reference pin of
  each port budget (on the clock tree stage's database, ``u_input_l.in_flit[0]`` for every link
  port), so they apply to the netlist, not to the model. They also carry the slow corner's derates
  (0.95 early, 1.12 late on cells, 1.05 late on nets, 0.90 and 1.17 on the SRAMs) as design-wide
  commands. A chip that reads them at another corner, or at its own level, must replace those.
