Configuration repairs, keep-out at the die corner and clock transition at SS
============================================================================

Three faults of the RTL against the interface specification, one fault of the floorplan's
keep-out and an unmeasured target are mended together here, so that the block is laid out once.
The RTL changes at 6173463 and the floorplan changes, so run G lays the block out again from
synthesis.

RTL repairs
-----------

- A replayed configuration read returned the registers as they stood at the replay, because
  ``rtr_config`` computes the read data at every read of the slot. A read of ``CE_COUNT`` behind an
  ``INJECT`` write and ahead of a clear of that count came back as 0 and the clear erased the
  count. ``u_input_l`` now keeps the response data of each request's first execution per slot
  (21 slots of 24 used bits) and a replay returns it.
- The error summary was registered from the counts with the flags still waiting to be added, but
  without the pending clear, so an error that a clear wins over raised it for one cycle. It now
  applies ``clear_ue`` and ``clear_ce`` as the read data does.
- A summary shorter than a ``clk_safe`` period reached ``safe_error`` only when an edge fell in
  it. The synchroniser now takes ``error_level``, a flop of ``u_config`` held 16 ``clk_noc``
  cycles after the summary falls. ``STATUS`` still reads the summary itself.
- ``INJECT`` cleared its mode on any injection that acted. A count of ``INJECT`` writes whose
  responses have not yet armed now keeps the mode while a later write waits, so the field returns
  to 0 only when the injection armed by the held value has acted. ``u_lockstep`` gives the arm
  pulse (``inject_armed``).

Each has a bench step that fails on the RTL of 6bfc41d and passes on 6173463:

.. list-table::
   :header-rows: 1

   * - Step
     - On 6bfc41d
     - On 6173463
   * - ``test=config``, inject behind a read
     - ``read 00000123, expected 00000000``
     - pass
   * - ``test=config``, replayed read 0 to 2 (3, 5 and 7 CEs)
     - ``CE_COUNT N after 3 CEs, read replayed ahead of its clear: read 00000000, expected 00000003``
     - pass
   * - ``test=ecc``, clear against a CE or UE, eight ``clk_safe`` phases
     - ``STATUS 2 cycles after a UE and a clear of UE_COUNT in one cycle: read 00000006, expected 00000004``
     - pass
   * - ``test=reset_safe``, short summary, d = 1 to 7, eight phases, UE and CE
     - ``safe_error`` showed 35 of 56 summaries ended by a clear and 28 of 56 ended by a ``THRESHOLD`` write
     - 56 of 56 and 56 of 56
   * - ``test=config``, inject read back
     - ``INJECT while the injection on E is armed: read 00000020, expected 00000021``
     - pass

Two older steps encoded the faulty behaviour (a replayed ``MISMATCH`` read expected 0x123, and a
fixed 60-cycle wait for ``safe_error`` to fall) and now follow the specification. On 6173463 the
sign-off command's bench, coverage and mutant checks pass: 12 of 12 runs, 652 of 652 lines and 283
of 283 branches, 30 of 30 mutants and 19 of 20 in control, with the known survivor in
``release_wait``. Three hand mutants of the new logic pass every run (doc/verification.rst,
section Mutants). ``make ci-xcheck`` passes: the four-state reset check, the fault-injection bench
with its bad case, and the proof of the surviving mutant (15,603 signals).

Three hand mutants of the new logic passed every run of that bench: the response table written at
every read of a slot, a hold of 7 to 17 cycles instead of 16, and ``error_level`` set from the
registered summary. Two steps were then added at commit 35a0ce3. In ``test=config`` one read is
replayed twice, with a write to its register right behind it, and in ``test=reset_safe`` the length
of ``safe_error`` is checked against the interface specification's (L + 16) / 8 rule over summaries
of 1 to 8 cycles at every phase. Each mutant fails one of them, every hold from 0 to 31 cycles other
than 16 fails, and the RTL of 6173463 passes all twelve runs with 30 of 30 and 19 of 20 mutants and
full line and branch coverage (``--only lock,design,bench,mutants,coverage``, 482 s on three cores
beside run G's detailed route).

Keep-out at the die corner
--------------------------

``flow/keepout.tcl`` took the 25 um square from the core's corner, 2.16 um inside the die, and the
abstract blocked M1 to M4 over the rest of the outline, so two strips of obstruction sealed the
square from the north and east edges. The square is now (134.57, 134.57) to (159.57, 159.57) um,
from the die corner, and the abstract leaves it open on M1 to M4 to both edges. The pins keep
their places. The floorplan check and the layout check of the views test the corner and the
opening, and four new bad cases fail them (``floorplan_keepout_at_core``,
``floorplan_rail_in_margin``, ``views_keepout_sealed``, ``views_shape_in_margin``).

Clock transition at SS
----------------------

The 50 ps clock limit had only been read at TT, at register clock pins, by the sign-off command.
``make clock-transition`` now reads every pin of both clock networks at SS, on the final database
with its SPEF (or on placement parasitics when asked), and fails above 50 ps. Its bad case, a leaf
buffer swapped for an HB1xp67, fails it at 236.3 ps.

On the tree stage of the previous flow, run on run G's placement, the estimate read 117.5 ps at
worst and 172 pins over 50 ps. Most lay on the first two levels of the register tree, which
carried the gates and their drivers (up to 28 loads over 155 um), and the rest on the gates' own
leaf nets and the clock port's 80 um net. The tree stage now:

- hangs the gates and SRAM leaf buffers on a BUFx24 twin beside their tap, not on the tap's net,
  each SRAM on a twin of its own;
- uses BUFx12 gate drivers, within 100 um;
- drives each clock port's net from a BUFx24 beside the pin;
- upsizes tree buffers and gates whose nets end above 45 ps to BUFx24 and ICGx3, or splits off
  their loads beyond 40 um.

.. list-table::
   :header-rows: 1

   * - Tree stage, run G's placement, placement parasitics
     - Worst
     - Pins over 50 ps
   * - previous flow
     - 117.5 ps
     - 172
   * - new flow, SRAM leaf buffers of three SRAMs on one twin
     - 72.9 ps
     - 4
   * - new flow, a twin for each SRAM
     - 47.9 ps (a read-clock tree buffer of ``u_input_s``)
     - 0 of 14,913

The tree stage's log reads the gated registers 10.8 ps off their aim on average and 86.3 ps at
most, and the registers clocked 323.0 to 447.5 ps after the pin.

Outline
-------

The outline stays as it was frozen for RTL 300fbfd (575 rows, a 155.25 um core, a 159.57 um die),
because the locked limits hold the die area at 25,463 um2. The response table raises the
synthesised cells to 9,068.8 um2, so the starting utilisation in that outline is now 47.34%
against the specification's 46%. ``make check`` lists that one finding as a miss and fails on any
other finding, and every floorplan bad case now has to fail with its own finding:

.. code-block:: text

   FLOORPLAN FAIL starting utilisation 47.34%, not 46%
   FLOORPLAN LISTED MISS starting utilisation 47.34%, not 46% (signoff/pending)

With ``CHECK_CASE=tests/cases/floorplan_slvt_heavy.tcl`` the same target prints
``FLOORPLAN FAIL findings not listed as misses`` and fails. The pins of run G's floorplan are
those of the earlier flow box for box (1,363 pin shapes compared).

Run G
-----

Run G is ``make gds`` from synthesis at commit 9c82326's flow, on twelve threads.

.. code-block:: text

   GRT after the first global route: 101 nets with detours, 12039 um over their half-perimeters
   worst slack max -77.65
   worst slack min -26.75
   GRT after the second global route: 38 nets with detours, 4387 um over their half-perimeters
   [INFO GRT-0018] Total wirelength: 1022722 um
   tns max -388.74
   wns max -32.62
   worst slack min 8.51

At the global route the worst setup paths end at the SRAM write inputs of word 0 in ``u_input_l``
and ``u_input_n`` (-32.6 ps), the port rewrite of the stored word, whose SRAMs are clocked ahead
of the registers for their hold time. The switch copies' front entries and speculative read
pointers follow at -7 to -17 ps.

The detailed route started at 19:52 on twelve threads (27 GB). Its markers fell slowly after the
third iteration, unlike run E's, which had none after 72.5 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 52683.
   [INFO DRT-0199]   Number of violations = 20265.
   [INFO DRT-0199]   Number of violations = 18547.
   [INFO DRT-0199]   Number of violations = 3859.
   ...
   [INFO DRT-0199]   Number of violations = 313.
   [INFO DRT-0199]   Number of violations = 233.
   [INFO DRT-0199]   Number of violations = 196.

The session ended the run there, so run G has no routed database. Its routed timing, the clock
transition at SS on its extraction, the ECO stage and the whole sign-off run are not known, and
``make`` at this commit resumes from the detailed route. The cause of the slower convergence was
not traced; the twins and split buffers add 20 BUFx24 and the tree's wiring beside the taps, and
the placement is 2.2% fuller than run E's.

Not run or not checked
----------------------

- The detailed route, the ECO stage, the finish stage and every check of the final database of
  run G: timing report, clock layers, clock transition on the extraction, scan shift, IR drop,
  views and the whole sign-off run.
- The tree stage's log reads one gate 86.3 ps from its aim; which gate it is was not traced.
- A further variant of the tree stage, which also makes every buffer that drives a twin a BUFx24,
  was tried outside the repository on the previous netlist and is not part of this flow.
