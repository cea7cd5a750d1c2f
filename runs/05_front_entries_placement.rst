Placement with front entries
============================

This run took the RTL with registered front entries (the allocators read only registers, and
a flit into an empty VC waits one more cycle) through every stage up to placement, on the
flow with inclusive fences. Timing is setup at the slow corner with the 7% aging derate, 5% OCV
and 40 ps of uncertainty, on estimated parasitics and ideal clocks, scan flops and clock gates
included.

Synthesis gave 68,939 cells, 123 more than before: copy A 17,082 and copy B 16,763. The second
table lookup of each front entry roughly pays for the per-class VC offers that it replaced.
The outline grew by 0.27 um to a 155.25 um core, and 9,967 flops took their scan twins.

Global placement
----------------

The first try kept the old rule by which a buffer joins a fence when its fenced neighbours all
lie in it. The timing-driven placer keeps the buffers of its own repair, and the chains of them
from the input units to the copies were all dragged into the fences by that rule::

    max displacement          134.4 u
    delta HPWL                   39 %

Its worst slack at global placement was -215.9 ps, against -665.5 ps for the same stage of the
RTL before the front entries. The worst path no longer starts in an input unit, but runs inside
copy A from ``spec_open`` through both arbiters to ``spec_read_ptr`` in 17 cells.

Cells now join a fence by name when they belong to a copy, and otherwise only by where they
stand. The second try legalised in 4 minutes::

    max displacement           85.8 u
    delta HPWL                   29 %

Placement and repair
--------------------

Electrical repair added 9,644 buffers for 4,981 slew violations, and timing repair took the 625
violating endpoints from -330.6 ps to +1.1 ps. The legalisation that followed gave most of it
back, because the new and resized cells overlap where the copies are dense::

    average displacement        1.6 u
    max displacement           53.4 u
    wns max -285.85
    tns max -86524.17

A trial on that database then repaired setup again on the legal placement and legalised, twice.
Each round moved fewer cells and lost less:

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ps)
     - TNS (ns)
     - Largest move (um)
   * - placement, after its legalisation
     - -285.9
     - -86.5
     - 53.4
   * - round 1: repair, then legalisation
     - -83.2
     - -4.9
     - 43.6
   * - round 2
     - -40.3
     - -1.6
     - 43.0
   * - round 3 (``make repair``)
     - -3.4
     - -0.009
     - 44.6

This became the ``repair`` stage (``flow/repair.tcl``, three rounds), whose first two rounds
gave exactly the figures of the trial. The placed design meets the placement target of -62 ps
at the aged slow corner, on estimated wires and ideal clocks. The design area is 14,038 um2,
58% of the core. The worst endpoints after
two rounds are all in copy A (``spec_route_port``, ``spec_open``, ``spec_input_last``,
``spec_busy``, ``spec_read_ptr``), so the allocation loop inside a copy is now what limits the
clock, not the input units.

Checks on the placed database
-----------------------------

On ``3_3_repair.odb``:

- ``signoff run --early`` passed lock, placement (taps), sdc, constrained and exceptions
  (SIGNOFF PARTIAL).
- ``scripts/floorplan_check.tcl`` passed: core 155.25 um square, starting utilisation 45.88% and
  58.24% now, eight chains of 1,245 and 1,246 scan flops, 89,866 cells of which 14.3% SLVT, and
  a late cell derate of 1.12 at the slow corner.
- ``scripts/lockstep_check.tcl`` passed: copy A 22,099 cells and copy B 18,358, 2,044 registers
  each, no gate of one copy reaching the other. Copy A took more of the repair.
- The placement report (``make report``, a fresh session on the same database) read -0.45 ps
  against the repair stage's -3.4 ps. The instances are 95,137: 41,386 RVT, 35,601 LVT and 12,879
  SLVT cells, 5,261 taps and the ten SRAMs.

Compare to stall
----------------

The one-cycle path through the ``stall`` net now has 152.1 ps of slack on the placed database
(it was 159.7 ps short on the first placement), from a registered grant of copy A through the
compare to copy A's switch-stage valid bits. The SRAM read enables are no longer on it. The
clock-gate enables, with the ICG's own setup time from its Liberty, have 323.5 ps at least::

    u_switch_a/switch_valid_q[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1180.47 1028.38  152.10 (MET)
    u_switch_a/u_crossbar.gen_output[3].gen_word[0].u_gate.u_cell/ENA (ICGx1_ASAP7_75t_R) 1154.48  831.03  323.45 (MET)

Both figures are with ideal clocks. The gates see their clock earlier than their registers once
the tree is built, which the clock tree record does not yet report for this path.

Not run or unchecked
--------------------

- Global routing, so no congestion figure for this placement. Hold, clock slew and routed
  parasitics wait for the clock tree and routing stages.
- The layout picture shows a diamond-shaped gap in the middle of copy A's fence, like the one in
  copy B in the earlier placement record. We did not find its cause.
