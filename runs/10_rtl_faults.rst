RTL faults of the review, failing first
=======================================

The RTL frozen at 4999eeb had four faults that the design review and the mutant check had found.
Commit 300fbfd fixes them, and 5202f62 adds the bench steps and the fault-injection bench that
cover them. This record shows that each new step fails on the RTL before the fix and passes on
the fixed RTL.

Cause
-----

- R3-4. ``u_lockstep`` copied ``INJECT`` whenever any configuration response passed compare. A
  read R1 and a write W2 of mode 1 on port L, sent back to back, armed the injection from R1's
  response, which then inverted W2's own response. The replayed W2 armed a second injection, so
  one write cost two mismatches.
- R3-5. A write executed at every read of its slot. A clear whose response was lost to a mismatch
  executed again at the replay and erased what the register had gathered since, including the
  mismatch that caused the replay, or a UE counted just after the clear.
- ``INJECT`` reached only the output register banks. The five grant banks could not be made to
  differ from the pins, so the mutant ``u_lockstep.grant_differs[4]`` stuck at 0 survived.
- R2-2. Rule 2 says that a flit with both words uncorrectable raises the fatal fault whether IN or
  EC finds it. Only IN raised it, so two words upset in the buffer passed as two UEs.

Fix
---

In 300fbfd a configuration write executes only at the first read of its slot (``cfg_first``,
from the slot's first-read flag), so a replay returns the response without executing the write
again. Only the response of an ``INJECT`` write arms the injection, with the mode, port and bank
that the response carries, so each write arms one injection. ``INJECT`` bit 7 selects the grant
bank of the input named by the port field. ``ec_double`` raises the fatal fault when both words
read at EC are uncorrectable.

Runs
----

The RTL before the fix was checked out into a scratch copy of the repository at 75b29dd, with
``rtl/`` taken from 300fbfd's parent and the present testbench and fault bench. There we ran
``signoff run signoff/gaillardia_rtr.toml --only design,bench`` and ``scripts/fault_check.sh``.
The fixed RTL was run from the repository with ``--only lock,design,bench,mutants,coverage``.

The first run on the old RTL showed the erased ``UE_COUNT`` but not a low ``safe_error``, because
``UE_COUNT`` of E still held 255 from an earlier step of ``test=ecc`` and kept the error summary
high. The replayed clear step now clears every counter first and checks that ``safe_error`` is
low before it starts. The figures below are from the runs with that change. On the RTL before
the fix::

    FAIL  bench        12 of 16 items passed, 77 s
            fail run/test=ecc: BENCH FAIL 25 errors, ...
            fail run/test=retry: BENCH FAIL 10 errors, ...
            fail run/test=fatal: BENCH FAIL 2 errors, ...
            fail run/test=config: BENCH FAIL 4 errors, ...

    BENCH ERROR [config inject behind a read] edge 491: inject behind a read: MISMATCH counts 2 mismatches, expected 1 to 1
    BENCH ERROR [config replayed clear] edge 558: replayed clear of MISMATCH: MISMATCH counts 0 mismatches, expected 1 to 1
    BENCH ERROR [ecc replayed clear, offset 1] edge 3665: UE_COUNT N after a replayed clear: read 00000000, expected 00000001
    BENCH ERROR [ecc replayed clear, offset 1] edge 3701: safe_error low with a UE counted after a replayed clear
    BENCH ERROR [retry grant banks] edge 619: grant bank L: MISMATCH 00000123, expected a trapped grant mismatch on port 0
    FAULT FAIL both words UE at EC: safe_fatal 0, expected 1

On the fixed RTL all twelve runs pass (``PASS  bench  16 of 16 items passed, 72 s``) and the fault
bench prints ``FAULT PASS 13 cases``.

.. list-table::
   :header-rows: 1
   :widths: 10 26 32 32

   * - Row
     - Run, step
     - RTL 4999eeb
     - RTL 300fbfd
   * - R3-4
     - ``test=config``, inject behind a read
     - ``MISMATCH`` 0x223, two mismatches for one write
     - 0x123, one mismatch
   * - R3-5
     - ``test=config``, replayed clear
     - ``MISMATCH`` 0x0, the replay erased its own mismatch
     - 0x123
   * - R3-5
     - ``test=ecc``, replayed clear at offsets 1 to 3
     - ``UE_COUNT`` N 0, expected 1, and ``safe_error`` low
     - 1, and ``safe_error`` high
   * - grant banks
     - ``test=retry``, grant banks
     - bit 7 of ``INJECT`` read back as 0, and the output register of the named port trapped instead (0x123 to 0x133)
     - grant bank of each input trapped (0x121, 0x125, 0x129, 0x12D, 0x131)
   * - grant banks
     - ``test=fatal``, stuck grant
     - fatal fault from the output register of S (0x42F)
     - fatal fault from the grant bank of S (0x42D)
   * - R2-2
     - fault bench, both words UE at EC
     - ``safe_fatal`` 0, ``STATUS`` 0x6
     - ``safe_fatal`` 1, ``STATUS`` 0x7
   * - R3-1
     - ``test=ecc``, mismatch near a CE and a UE at offsets 1 to 3
     - counts and traps right, ``MISMATCH`` 0x223 (R3-4)
     - 0x123
   * - all
     - the twelve runs
     - 8 pass, ``test=ecc`` 25 errors, ``test=retry`` 10, ``test=fatal`` 2, ``test=config`` 4
     - 12 pass

The R3-1 steps fail before the fix only through R3-4, because their injection is armed by an
earlier response. Their error counts and traps were right on both RTLs, as expected for a fault
that was in the text only. The ten committed-state upsets of the fault bench raise the fatal
fault on both RTLs, because rule 6 was already in place.

With the fixed RTL the mutant check catches 30 of 30 mutants of the whole design (two more proved
equivalent) and 19 of 20 in control logic, and ``grant_differs`` is no longer a survivor. Line and
branch coverage are 634 of 634 and 274 of 274.

Allocation on the placement
---------------------------

The flow placed the fixed RTL (``make repair``, timing-driven, least density 0.70), and the
repair stage ended without a setup violation. On a copy of its ``3_3_repair.odb`` we ran one
OpenROAD session at the aged slow corner with ``constraints/func.sdc``, placement parasitics and
ideal clocks, and asked for the worst path between the register groups of review row R3-7 with
``find_timing_paths -from ... -to ...``:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15

   * - Path
     - Copy A (ps)
     - Copy B (ps)
   * - front entry to speculative state (``front_*`` to ``spec_*``)
     - +91.0
     - +87.6
   * - front entry to grant register (``front_*`` to ``grant_*``)
     - +165.9
     - +214.6
   * - slot table or write pointer of an input unit to front entry
     - +508.8
     - +502.7

The worst of these runs from ``front_port[8]`` through 22 cells, 10 of them buffers, to
``spec_read_ptr[254]`` in copy B::

         2   91.2   91.2 ^ u_switch_b/front_port[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         6   52.7  144.0 ^ u_switch_b/place39669/Y (BUFx2_ASAP7_75t_L)
    ...
         1   10.3 1098.4 v u_switch_b/_26009_/Y (AOI21x1_ASAP7_75t_SL)
              0.0 1098.4 v u_switch_b/spec_read_ptr[254]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                  1186.1   data required time
                    87.6   slack (MET)

The worst path of the whole design, +7.0 ps, is the allocation loop inside copy A from the
speculative state (``spec_open``) back to it. The lookup from the input units, which limited the
first placement, keeps about 500 ps.

``scripts/lockstep_check.tcl`` passes on the synthesised netlist of the fixed RTL (copy A 17,173
cells, copy B 16,908) and on this placement (18,858 and 18,617), with 2,044 registers in each copy.

Not checked
-----------

- Gate-level runs and equivalence were not run on the fixed RTL here, and the flow only as far
  as the placement above. The lock check had nothing to compare in this checkout.
- The stall depth of 17 generic gate levels given with 300fbfd was not measured again.
