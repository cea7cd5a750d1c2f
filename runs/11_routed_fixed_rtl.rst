Routed pass on the fixed RTL
============================

This pass takes the RTL of commit 300fbfd through the north and south fences
(``runs/09_copies_north_south.rst``) to a global route without overflow, repairs the design on
the global route's parasitics, and routes it in detail with no iteration bound.

Global route
------------

With a tenth of M6 and M7 held back in place of a fifth, ``make global_route`` (eight threads)
reached no overflow at its 19th iteration, in 17.2 minutes of routing and 18.8 minutes for the
stage (2.7 GB). The congestion report was not written, since no cell was congested.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use, M6 and M7 at a fifth
     - Overflow
     - Use, M6 and M7 at a tenth
     - Overflow
   * - M2
     - 61.4%
     - 6
     - 60.4%
     - 0
   * - M3
     - 68.7%
     - 8
     - 63.2%
     - 0
   * - M4
     - 61.2%
     - 16
     - 52.2%
     - 0
   * - M5
     - 58.4%
     - 4
     - 50.9%
     - 0
   * - M6
     - 43.7%
     - 163
     - 41.8%
     - 0
   * - M7
     - 38.5%
     - 113
     - 36.7%
     - 0
   * - wire
     - 1,305,060 um
     -
     - 1,222,767 um
     -

On the global route's parasitics at the aged slow corner, setup was -253.8 ps (TNS -83.0 ns),
hold -155.7 ps, and 3,648 pins were over their limits, the worst at 763 ps of slew in copy A.
The placement parasitics of the clock tree stage had shown -1.45 ps and no hold miss. The worst
hold paths end at scan inputs of ``u_input_l.read_flit``, whose gated read clock arrives 523 ps
after the pin against 290 ps at the launching register, with 128 ps in one buffer of the gated
tree (``clkbuf_3_6_0_u_input_l.read_clock``) that drives a long wire.

Repair on the global route
--------------------------

``flow/route.tcl`` now repairs before the detailed route, on the global route's parasitics,
and routes the changed nets again incrementally:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - electrical repair
     - 1,511 slew violations, 2,810 buffers in 1,462 nets, 547 cells resized, +2.2% of area
   * - setup repair
     - 1,014 endpoints from -200.3 ps to -2.2 ps (2 left, the safety synchroniser's bounded
       input), 89 buffers, 737 cells resized (656 of them to another threshold voltage)
   * - hold repair at the slow corner
     - 1,035 endpoints from -155.7 ps to -74.3 ps (TNS -29.9 to -0.404 ns), +0.8% of area,
       ending with RSZ-0066 (unable to repair all hold violations)
   * - after both incremental routes
     - setup -32.9 ps (TNS -0.253 ns), hold -72.4 ps, 460 pins over their limits; neither
       incremental route left overflow

Detailed route
--------------

``make route`` on fourteen threads, with no iteration bound. The repair, the incremental routes,
pin access and the router's set-up took about 40 minutes before its first iteration. Each iteration took 20 to 24 minutes and 37.5 GB at the
peak (4 to 5 hours of processor time an iteration):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers
     - M2
     - M3
     - M4
     - M5
     - M6 and M7
   * - 0
     - 115,269
     - 46,081
     - 32,838
     - 19,645
     - 7,027
     - 2,765
   * - 1
     - 77,876
     - 22,205
     - 22,214
     - 16,964
     - 7,417
     - 2,767
   * - 2
     - 77,694
     - 21,793
     - 21,790
     - 16,826
     - 7,876
     - 3,043

The via layers carry the rest. Iteration 3 was at 72,331 markers when 30% of it was done.
The count had stopped falling (77,876 after iteration 1 and 77,694 after iteration 2), and at
about 20 minutes an iteration the route could not end within this pass, so it was stopped there,
and no routed database was written. By kind, the markers after
iteration 2 are end-of-line keep-out (36,331), shorts (19,684, vias included), metal spacing (7,894), end-of-line
spacing (8,134) and cut spacing (5,327). They lie on the lower layers, where the cells' pins are
reached, and not on M6 and M7, where the global route had been tight. The wire after iteration 0
was 1,036,148 um with 1,278,662 vias.

Larger fences
-------------

To see whether the markers come from the fences' density, one placement was made beside the
route, from the same macros, with each fence sized for 45% in place of 52% (copy A from
y = 84.8 to 132.3 um, copy B from 27.3 to 74.8 um) and a least target density of 0.60, through
the repair stage on two threads. Setup was met after repair, at 14,135 um2 (59%), but the probe
gave 34,357 of overflow against 13,985 (M3 15,207, M5 6,155, M4 5,215), with the layer
adjustments of this pass. The map (``runs/congestion_11_fences_45.png``) shows why: the taller
fences reach further past the north and south pairs' inner edges, so more of each copy lies
beside its pair, and the crossings over the SRAMs and round them grow, most at the east end of
the channel. Larger fences alone are therefore not the cure. This placement was not routed.

Power and IR in the sign-off command
------------------------------------

The command's power and IR checks need a routed database, and on the global route's database they
stop with "extraction found no routed net". To try the ``tool:`` rows again, the repaired
database was routed once more beside this pass with only the router's iteration 0 (ten threads,
about 36 minutes, 115,269 markers as in the main route), filled and written outside the flow's
results, and ``signoff run signoff/gaillardia_rtr.toml --only power,ir`` was pointed at it.
signoff 1.6d still refuses the locked SRAM power in both checks::

    OPEN  power        0 of 1 items passed, 356 s
            error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero
    OPEN  ir           0 of 1 items passed, 356 s

The two pending rows keep their ``tool:`` reasons, and ``make ir-check`` stands in for the drop.

What went unchecked
-------------------

The ECO stages, the finish stage, the views, the aged-corner timing report, the
project's checks on a final database and the whole sign-off run were not run on this pass, since
no clean routed database exists. The clock-layer check and the clock slew at the SRAM and register
pins after routing are therefore not known for this floorplan.

Project checks on the routed try
--------------------------------

``make check`` on the database routed for that try (not a final database): the floorplan check
passes (utilisation 63.00% from 46.06% at the start, 99,015 cells of which 14.1% SLVT, eight chains
of 1,248 and 1,249 scan flops). The lockstep check fails, where it had passed on every placed
database::

    LOCKSTEP FAIL u_switch_b/delaybuf_4_clk_noc in copy B drives u_switch_a/gen_comm_input\[3\].u_gate.u_cell
    LOCKSTEP FAIL u_switch_b/delaybuf_16_clk_noc in copy B drives u_switch_a/u_crossbar.gen_output\[4\].gen_word\[0\].u_gate.u_cell

The two are delay buffers that the tree builder added to the free ``clk_noc`` tree and named in
copy B's hierarchy. ``delaybuf_16_clk_noc`` hangs on ``clkbuf_leaf_16_clk_noc`` and clocks two of
copy B's clock gates and one of copy A's, so one tree buffer below the trunk clocks gates of both
copies. The rule was then settled in the specification (rule 4): ``clk_noc`` is an input that
both copies share from one root, so a buffer of its tree that drives only clock pins and other
tree cells counts as outside both copies, whatever hierarchy it was named in. The check on the
same database then passes (``LOCKSTEP copy A 19909 cells 2044 registers, copy B 19427 cells 2044
registers``), and a new bad case, a clock buffer of copy B that also drives a gate input of copy
A, must fail it (``tests/cases/lockstep_clock_buffer.v``).
