Release notes
=============

This release of Gaillardia-RTR is the block as the chip team receives it: the frozen RTL, its
bench and models, the constraints of both modes, the flow from synthesis to GDS, the sign-off
configuration, and the hand-off views that ``make views`` writes from the final database. The
block is **not signed off**. The integration notes give what the chip needs to place and connect
it.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL, one module a file, ``NUM_VCS`` = 3
     - ``rtl/``
   * - testbench and reference model
     - ``tb/``
   * - Murphi models of the link and the retry pipeline
     - ``model/``
   * - scan, fault and four-state benches, and the bad cases of the project's checks
     - ``tests/``
   * - constraints, functional and scan shift
     - ``constraints/``
   * - flow from synthesis to GDS, with the ECO stage
     - ``flow/``, ``Makefile``
   * - sign-off configuration and open items
     - ``signoff/``
   * - specification, interface, review, flow, verification and integration notes
     - ``doc/``
   * - run table and run records
     - ``runs/``
   * - GDS, LEF, netlist, SPEF, SDC per mode, Liberty at the aged slow corner
     - ``build/views``, written by ``make views`` and not kept in the repository

The RTL was first frozen at commit 4999eeb and changed twice after that, at commit 300fbfd for
review rows R3-4, R3-5 and R2-2, and at commit 6173463 for replayed configuration reads, the error
summary and ``INJECT`` read-back, each with the bench steps that show the fix. It stands frozen at
6173463.

Verdict
-------

The block is not signed off, and no final database of this release exists yet. The flow of this
release, with the copies fenced north and south of the compare channel, ran from synthesis to the
clock tree at commit 75b29dd and from global routing on at commit 00c0ed5, which changed only the
routing stages. The clock tree stage ended with setup at -1.45 ps and hold met at both corners on
placement parasitics. With the routing adjustment of M6 and M7 lowered from a fifth to a tenth,
global routing ended without overflow after 17.2 minutes. The route stage then repaired slew,
setup and hold on the global route's parasitics. Its detailed routing, with no iteration bound,
stalled at 77,694 markers after iteration 2 and was stopped in iteration 3, so no routed database
of this release exists (``runs/11_routed_fixed_rtl.rst``):

.. code-block:: text

   Total          3460015       1758146           50.81%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1222767 um
   wns max -253.75
   worst slack min -155.71
   ROUTE after repair on the global route
   worst slack max -32.94
   worst slack min -72.42

With a fifth on M6 and M7, the first global route of this flow had left 310 of overflow in 79
cells, and the route stage had refused it. The hand-off views are not yet written for this
release. The last whole ``signoff`` run was made on the first routed database, with the copies side
by side, and ended SIGNOFF FAIL: the functional, netlist, placement, grid and constraint checks
passed, and routing, DRC, LVS, slack, electrical, clock slew and IR drop failed. Every miss stands
in ``signoff/pending`` with its figure.

.. list-table::
   :header-rows: 1

   * - Target (the specification's)
     - Limit
     - This release
     - Last routed pass
   * - setup at SS, 0.63 V, 100 C, 5% OCV and 7% aging
     - WNS at least 0
     - -1.45 ps after the clock tree (placement parasitics), -253.8 ps on global-route parasitics,
       -32.9 ps after the route stage's repair on them
     - -57.6 ps
   * - hold at the aged slow corner and at FF
     - WNS at least 0
     - +0.01 ps at FF after the clock tree, -155.7 ps at SS on global-route parasitics, -72.4 ps
       after the repair
     - -141.0 ps at SS, -120.5 ps at FF
   * - max transition, data and clock nets
     - 90 ps and 50 ps
     - not yet measured after routing
     - 7,980 pins over at SS
   * - clock nets above the leaf buffers on M6 and M7
     - no trunk below M6
     - not yet measured
     - 64 nets with wire below M6
   * - static IR drop, each rail, SRAMs at 2 mW
     - at most 3%
     - 6.22% on VDD, 6.95% on VSS (``make ir-check`` on the global route's database)
     - 4.43% and 4.08% with each SRAM at 6.43 mW
   * - power on the sustained workload, SRAMs at 2 mW
     - reported
     - about 73.3 mW (53.3 mW of cells by the timer, placement parasitics, and 20 mW of SRAMs)
     - 100.0 mW with each SRAM at 6.43 mW
   * - routing, DRC and LVS
     - no error beyond a stock block's
     - not yet measured: no overflow after global routing, then 115,269 router markers after the
       detailed router's iteration 0, 77,876 after iteration 1 and 77,694 after iteration 2, when
       it was stopped; no routed database
     - 113,801 router violations after the first iteration and 79,752 after the second, 16 DRC
       rule items, 1,022 shorts
   * - throughput and pin-to-pin latency
     - 1,000 flits per 1,000 cycles, at most 9 cycles
     - 1,000 and 8 (``signoff run --only bench`` on the RTL of this release)
     - 1,000 and 8
   * - scan
     - eight balanced chains
     - 1,248 and 1,249 flops (9,986), stitched at global placement
     - 1,245 and 1,246 flops (9,967)
   * - starting utilisation, square outline
     - 46%
     - 46.06% of a 155.25 um core
     - 45.88%

The last routed pass is the run record "Fences sized for routing, and the first routed database".
The figures of this release come from the logs of its flow stages (``4_1_cts``, ``4_2_hold``,
``5_1_grt`` and ``5_2_route``), from the run records "Copies north and south of the compare
channel" and "Routed pass on the fixed RTL", and from the physical design notes, section Static
IR drop.

Known limits
------------

- The block is not signed off. Once a routed database exists, the hand-off views are written from
  the best one as it stands.
- ``signoff`` refused the locked SRAM power share (``macro_mw`` = -2.43) and reported neither power
  nor IR drop, so both stand in ``signoff/pending`` as faults of the command. The project's static
  IR check stands in, and the grid as built misses the 3% on both rails.
- The ``fakeregfile_64x64`` SRAM has a typical Liberty view only and no layout. Every figure
  through the SRAMs is an estimate, and the GDS holds them as empty cells for the chip's own
  library to fill.
- The timing model covers the functional mode at the aged slow corner only. Hold at the fast
  corner and scan shift are timed on the netlist and SPEF.
- The pins of facing edges do not line up, so the tiles need a routing channel between them, and a
  link wire loads its output with more than the 5 fF that the tile was closed with.
- The clock insertion delay and pin transitions in the integration notes come from the clock tree
  stage on placement parasitics, not from extracted parasitics.
- The IR analysis assumes the bump grid of the integration notes and the whole 3% for the tile.
  Both are for the chip team to confirm.
- An input that sends to the local output on all its data VCs reaches about 998 flits in 1,000
  cycles, because output L keeps one of its three VCs for configuration responses (an estimate,
  not from a run).
