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

The block is not signed off. Run J is the layout of this release: ``make views`` from synthesis on
RTL 6173463, rebuilt from the committed files and routed without markers (run I), with the register
stage in its second form (``runs/24_rebuild.rst``). Setup and hold are met at every corner in the
project's report and in the ``signoff`` run, and the port registers lie within 55.0 ps of their
mean. The whole ``signoff`` run on its final database ends SIGNOFF OPEN: 25 checks pass,
and electrical, power and IR are open. It misses the data transition limit at 188 pins at SS, the 50
ps clock transition at 29 clock pins (62.8 ps) and the rule that keeps the clock nets above the
leaves on M6 and M7 (78 findings). The README's table gives each target with the run that measured
it, and every miss stands in ``signoff/pending`` with its figure. ``make views`` writes the hand-off
views from this database.

Known limits
------------

- The block is not signed off, and the hand-off views are written from run J's database as it
  stands.
- ``signoff`` refused the locked SRAM power share (``macro_mw`` = -2.43) and reported neither power
  nor IR drop, so both stand in ``signoff/pending`` as faults of the command. The project's static
  IR check stands in, and reads 2.70% on VDD and 2.59% on VSS on run J, within the 3%.
- The ``fakeregfile_64x64`` SRAM has a typical Liberty view only and no layout. Every figure
  through the SRAMs is an estimate, and the GDS holds them as empty cells for the chip's own
  library to fill.
- The timing model covers the functional mode at the aged slow corner only. Hold at the fast
  corner and scan shift are timed on the netlist and SPEF.
- The pins of facing edges do not line up, so the tiles need a routing channel between them, and a
  link wire loads its output with more than the 5 fF that the tile was closed with.
- The table of clock insertion delays and pin transitions in the integration notes comes from the
  clock tree stage of an earlier flow on placement parasitics. The extracted figures of run J's
  final database follow it in the text.
- The IR analysis assumes the bump grid of the integration notes and the whole 3% for the tile.
  Both are for the chip team to confirm.
- An input that sends to the local output on all its data VCs reaches about 998 flits in 1,000
  cycles, because output L keeps one of its three VCs for configuration responses (an estimate,
  not from a run).
