Gaillardia-RTR design review
============================

The plan was reviewed before design work by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each row below is a case that failed, with its severity, the fix that the specification now carries, and the run that covers it. The DR rows come from the review of the first plan, and the R2 rows from a later reading of the revised plan. The R3 rows, in their own section below, come from the review of the front-entry change. Rules are those of the specification, section Design rules.

A serious case loses, repeats or corrupts traffic, stops the router, or misses a limit. A minor case costs throughput or is a wrong figure in the plan.

The status column gives what has been run. Testbench runs are named by their plusargs. All twelve pass in the sign-off command's bench check (``signoff run --only lock,design,bench,mutants,coverage``) at ``NUM_VCS`` = 3, the value of this build, on the RTL of 300fbfd. The fault-injection bench (``scripts/fault_check.sh``) passes its 13 cases on the same RTL. The Murphi models ``link`` and ``retry``, with the configuration run of ``retry``, pass in ``make model`` (``doc/models.rst``, section Runs, and the specification, section Verification). The flow has reached a first routed database and GDS from the RTL of 4999eeb (``runs/08_fences_at_half.rst``), with routing markers still in it, and the sign-off command has judged it. The flow figures of the DR rows come from that RTL. Commit 300fbfd changed the execution of configuration writes, the injection and the fatal fault of rule 2, and not the allocators, the crossbars or the pin registers.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 25 22 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - One upset flop in copy B's output register. Both copies held on a mismatch, so the bad bit stayed, every later compare failed and any transient ended in a fatal fault or a hang.
     - serious
     - A mismatch clears the valid bits of everything in flight, restores the speculative state from the committed state and replays from the SRAMs.
     - test=retry (one injected mismatch gives one retry with no loss, repeat or reorder). Murphi model ``retry``.
     - ``+test=retry``, ``+test=random +seed=1`` and ``+test=random +seed=2`` passed. Model ``retry`` passed.
   * - DR-2
     - A flit that passed compare is on ``e_tx`` with its credit on ``w_rx_crd`` when the next flit mismatches. Held pin registers send both again, so E stores the flit twice and W gains a credit that later overwrites a waiting flit.
     - serious
     - Pin registers load in each cycle and a mismatch clears only their flit and credit valid bits. Input registers ignore the stall.
     - test=retry (the scoreboard counts each flit and credit once across a mismatch that follows a commit). Murphi model ``link``.
     - ``+test=retry`` passed. Model ``link`` passed.
   * - DR-3
     - Two flipped bits in a head's word 0 turn the port field into a value that names no output, and the VC waits for ever. A forwarded UE is trapped again at each later router.
     - serious
     - A head with an uncorrectable word 0 or an illegal port goes to the local output. A UE word leaves with the special-UE marking, which later routers count as forwarded and do not trap.
     - test=ecc (double-bit error in a head's word 0, received special-UE word).
     - ``+test=ecc`` passed.
   * - DR-4
     - Credit counters reset to full and the reset synchroniser releases a router a cycle after its neighbour. The neighbour's first flit is dropped and its credit never comes back.
     - serious
     - Credit counters reset to zero, and input units return their slots as credits after reset. Link partners take ``rst_noc_n`` together.
     - test=reset_noc (reset in mid-traffic, flit sent on the first credit after reset). Murphi model ``link`` with unequal release.
     - ``+test=reset_noc`` passed. Model ``link`` passed.
   * - DR-5
     - After a fatal fault nothing leaves the router, so the traps cannot be read before ``rst_noc_n`` clears them, and no trap says which output mismatched.
     - serious
     - Mismatch trap with the first failing output or grant and the retry count. After the fatal fault the local port still answers configuration requests from copy A.
     - test=fatal (persistent injection to the fatal fault, then a read of ``MISMATCH``).
     - ``+test=fatal`` passed.
   * - DR-6
     - Two single-flit packets on west VC 0 to different destinations. The second overwrote a per-VC route register, so the first left with the wrong next port and turned from Y to X.
     - serious
     - The next router's port is written into word 0 at IN, and this router's port is kept for each slot.
     - test=packets (back-to-back short packets on one VC to different destinations), test=contention.
     - ``+test=packets`` and ``+test=contention`` passed.
   * - DR-7
     - A configuration read had no path to the registers and back, and its read data left with the request's check bits, so the receiver miscorrected it or saw a UE.
     - serious
     - Requests go to output L on their own VC, ``u_input_l`` executes them at the read stage, and read data is merged with an incremental check-bit update.
     - test=config (read back non-zero counters and traps, responses decode clean).
     - ``+test=config`` and ``+test=ecc`` passed.
   * - DR-8
     - A single-bit error in the type field of a body flit made IN take it for a head and allocate a new VC, so the neighbour got body flits on a VC with no head.
     - serious
     - IN corrects all header fields of word 0 before using them.
     - test=ecc (single-bit errors in the type, class and kind fields of heads and bodies).
     - ``+test=ecc`` passed.
   * - DR-9
     - Clocking the SRAMs late to save hold buffers adds the skew to their 50 ps hold need (about 1,560 buffers instead of 780). A 25 fF SRAM clock pin on a common leaf gives 80 to 110 ps of clock slew.
     - serious
     - Each SRAM clock pin has a leaf buffer of its own, and the SRAM clock arrives about 20 ps before its launching flops at FF.
     - CTS and routed timing at FF and aged SS, with the clock slew at the SRAM pins and the hold-buffer count in the run record.
     - partly run, not met: each SRAM clock pin has its own BUFx12f 3 um away, with 26 to 28 ps of clock slew at the slow corner. On the placement with the fences at 52%, 3,800 hold buffers at SS and 774 at FF were added, and at FF the SRAMs are clocked between 4.1 ps after and 24.8 ps before their launching registers, against the 20 ps lead: the leaf buffer hangs on the nearest tap of the tree, whose arrivals are too coarse for a closer aim (``runs/08_fences_at_half.rst``). On the first routed pass, which still has 1,022 shorts, hold misses by 141.0 ps at SS and 120.5 ps at FF, the worst into scan inputs. On the second pass (RTL 300fbfd, ``runs/09_copies_north_south.rst``) the SRAM clock pins are reached 325.3 to 364.6 ps after the pin at the slow corner, with 26.2 to 28.3 ps of slew, against a register mean of 360.1 ps. The routed SRAM input and read paths are reported by the ECO stage's checks, which that pass did not reach. On run C (``runs/20_scan_hold_margin.rst``) the hold stage's FF leads are -7.7 to +18.5 ps, and the final database's routed checks read SRAM write-input hold -6.4 ps at FF and setup -27.7 ps at SS, read paths -3.8 ps at SS: not met. On run E (``runs/21_gate_taps.rst``) the hold stage's FF leads are -2.8 to +19.2 ps, and the project's report on the final database reads SRAM write-input hold -16.4 ps at FF (80 endpoints) and the worst setup path of the block, -45.7 ps at SS, on an SRAM read path of ``u_input_l``: not met.
   * - DR-10
     - Sixty ``ICGx1`` gates for 1,400 flops give about 215 ps of clock slew against 50 ps, and a gate's enable needs about 130 ps of setup, not 33.
     - serious
     - Each gate drives a leaf buffer and the gated nets are listed for the tree builder. The stall drives no gate enable, because the restore goes through D-input multiplexers a cycle after the mismatch, from a register. The gate's setup is therefore off the compare-to-stall path.
     - CTS and routed timing at FF and aged SS, with the compare-to-stall path through the gate setup and the clock slew report.
     - partly run: on the placed database the compare-to-stall path has +152.1 ps and the gate enables at least +323.5 ps with ideal clocks (``runs/05_front_entries_placement.rst``). After the clock tree of ``runs/08_fences_at_half.rst`` each of the 62 gates drives only buffers of its own tree, none a register directly, with 28.9 ps of slew at the gate output and at most 52.8 ps at a register clock pin at the typical corner (placement parasitics, against 60 ps). The gated nets are not listed to the tree builder, which builds a tree under each gate by itself. On run C's final database, routed and extracted, the compare-to-stall path has +14.9 ps and the gate enables +249.9 ps at SS (``runs/20_scan_hold_margin.rst``); the clock slew at the register pins was not read there. On run E's final database the compare-to-stall path has +36.4 ps and the gate enables +259.7 ps at SS, and sign-off reads at most 42.16 ps of clock slew at the register clock pins at TT (``runs/21_gate_taps.rst``).
   * - DR-11
     - With ``NUM_VCS`` = 5 a VC has 12 slots against the 14-cycle credit loop, so one VC alone carries 857 flits in 1,000 cycles.
     - minor
     - ``NUM_VCS`` is 3 in this build, with 21 slots a VC (specification, section Size). With 5, each class would map to at least two output VCs.
     - test=workload at the chosen ``NUM_VCS``.
     - ``+test=workload`` passed at ``NUM_VCS`` = 3 (``FIGURE flits_per_kcycle 1000``, ``FIGURE latency_cycles 8``). The credit loop is now 15 cycles, which leaves 6 of the 21 slots to spare.
   * - DR-12
     - Before run is set, a local data packet queued on the same VC blocks the configuration write that would set run.
     - minor
     - Configuration requests have their own local VC.
     - test=config (data queued before run, then the write that sets run).
     - ``+test=config`` passed.
   * - DR-13
     - During scan shift the sticky fatal and error flops toggle, and the synchronisers pass the pulses to ``safe_fatal`` and ``safe_error``.
     - minor
     - The synchroniser sources are held low while ``scan_en`` is high.
     - Scan shift simulation through each chain, checking that both outputs stay low.
     - ``+test=fatal`` passed (both outputs low with ``scan_en`` high). The scan shift simulation passed on the final netlist of ``runs/08_fences_at_half.rst`` (9,967 flops, both outputs low in all 6,250 samples), and it fails when the gate in front of the fatal synchroniser loses ``scan_en``.
   * - DR-14
     - The plan gave 1,360 link pins (268 a port makes 1,340) and a 140 to 150 um core (46% gives 135 to 146 um).
     - minor
     - Figures corrected.
     - Floorplan check script in ``scripts/`` on the placed database (utilisation, pins by edge).
     - ``scripts/floorplan_check.tcl`` passes in CI on the globally placed database and on the repaired placement of ``runs/08_fences_at_half.rst`` (core 155.25 um square, 45.88% starting utilisation, pins by edge), and each of its bad cases fails it.
   * - DR-15
     - The static drop depends on the feed. One point per bump at a 50 um pitch reads about 3.4% at about 2 W/mm2, over the 3% limit.
     - minor
     - The specification states the bump pitch and pad size, each bump is fed across its pad on the M9 straps, and the block takes the whole 3% from the bump pads (an assumption for chip integration).
     - ``signoff`` ir with the bump sources, after the first route.
     - run, not met: on the first routed pass of ``runs/08_fences_at_half.rst``, with the bump sources of the configuration, the static drop is 4.43% (31 mV) on VDD at the east SRAM pair and 4.08% (28.5 mV) on VSS at the west pair, against 3%.
   * - R2-1
     - A credit that arrived in a mismatch cycle, or between a grant and a restore, was lost when the speculative counters were restored, so a VC slowly ran out of credits.
     - serious
     - Rule 1.
     - test=retry (credits arriving in mismatch cycles). Murphi model ``link``.
     - ``+test=retry`` passed. Model ``link`` passed.
   * - R2-2
     - An uncorrectable word 0 in a tail flit hides its type, so the tail is not seen and its output VC stays allocated.
     - serious
     - Rule 2.
     - test=ecc (uncorrectable word 0 in body and tail flits). test=fatal (both words uncorrectable on every input). The fault-injection bench (both words uncorrectable when read from the buffer).
     - Closed. ``+test=ecc`` and ``+test=fatal`` pass for flits received with both words uncorrectable. The fault-injection bench upsets both stored words of a buffered flit, and the fatal fault follows at EC (case "both words UE at EC"). Before 300fbfd only IN raised it, and that case failed (``runs/10_rtl_faults.rst``).
   * - R2-3
     - Flits accepted before the coordinates are written are routed as if the router were at (0, 0) and get a wrong lookahead port.
     - serious
     - Rule 3.
     - test=reset_noc (no data credit before run, access in the first cycle after reset). test=config (``NODE`` and ``VC_MAP`` writes ignored after run).
     - ``+test=reset_noc`` and ``+test=config`` passed.
   * - R2-4
     - Flat synthesis can merge equal logic of the two copies, so one gate feeds both and its fault never shows at the compare.
     - serious
     - Rule 4. The copies are synthesised as separate kept hierarchies (``flow/synth_keep.tcl``).
     - ``scripts/lockstep_check.tcl`` on the synthesised netlist (``make check-synth``, in CI) and the placed database (``make check``), with the bad cases ``tests/cases/lockstep_shared_gate.v`` and ``tests/cases/lockstep_clock_buffer.v``.
     - Closed. The check passes on the placed databases of ``runs/05_front_entries_placement.rst`` (22,099 and 18,358 cells) and ``runs/08_fences_at_half.rst`` (18,797 and 17,761 cells), and for the RTL of 300fbfd on its synthesised netlist (copy A 17,173 cells, copy B 16,908) and its repaired placement (18,858 and 18,617), with 2,044 registers in each copy. On a routed try of the second pass it passes once the clock tree's buffers count as part of the shared clock input (19,909 and 19,427 cells, ``runs/11_routed_fixed_rtl.rst``). Both bad cases fail it.
   * - R2-5
     - A permanent mismatch with no valid flit (copy B's valid bit stuck at 1) stalls the router in each cycle, but no replayed flit mismatches, so the retry count never grows and the router stops without a fatal fault.
     - serious
     - Rule 5.
     - test=fatal (``INJECT`` mode 3 on an idle port, on an output register and on a grant register). Murphi model ``retry``.
     - Closed. ``+test=fatal`` passes, with four mismatches to the fatal fault in both banks (``MISMATCH`` 0x433 and 0x42D). Model ``retry`` passes.
   * - R2-6
     - The checkpoint existed once and was not checked, so an upset in it was copied into both copies at the next retry and they agreed on the wrong state.
     - serious
     - Rule 6.
     - The fault-injection bench, which inverts one bit of each of ten committed registers in turn, in copy A and copy B alternately (read pointer, wrap bit, allocated VC, route port and VC, input and output last-winner pointers, busy bit, credit counter and VC offer pointer). The testbench cannot reach it, because the committed state cannot be upset from the pins.
     - Closed. ``scripts/fault_check.sh`` passes, and each upset raises ``safe_fatal``. It runs in CI, and ``tests/cases/fault_split_partial.patch``, which leaves the VC offer pointers out of the compare, fails it at that upset.

Front-entry change
------------------

Switch allocation now works from registered front entries, in an FE stage between IN and SA, and the latency is 8 cycles. The change was reviewed like the plan, from the requirements, the specification and the interface specification alone. The review found no fault in the latency, the 15-cycle credit loop and the slots that it leaves at 3, 4 and 5 VCs, the local loop, the retry timing (one cycle of margin against the limit of 8), the restore of credits and arbiter pointers, the resets, the counter and trap read windows, the 790-bit compare, the pin counts, the SRAM area, the port budgets or the 140 ps left for wires on the compare-to-stall path.

We checked each case against the RTL. R3-1, R3-2 and R3-3 were faults of the text only, because the RTL already behaves as the proposed fix, and R3-6 was a wrong figure. All four are corrected in the specification and the interface specification. R3-4 and R3-5 were faults of the RTL and are fixed in 300fbfd, where the RTL is frozen again. R3-7 asked for a figure from placement. Each new bench step fails on the RTL before 300fbfd and passes on it (``runs/10_rtl_faults.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 7 24 22 22 12

   * - ID
     - Class
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Status
   * - R3-1
     - errors and modes
     - serious as the text read
     - A UE flit is granted and a mismatch of another flit falls in its RD cycle. The SRAMs now read in a stall cycle, and rule 7 cleared the first-read flag at any read, so the replay would find the flag clear and the UE would never be counted or trapped.
     - Text only. The RTL clears the flag at EC, and only for a read whose EC valid bit is set, so a cancelled read leaves it set. Rule 7 and the interface specification, section Error code, now say so.
     - test=ecc, steps "mismatch near a CE" and "mismatch near a UE": a response on L mismatches in the ST, EC or RD cycle of a flit from N with a CE or a UE in word 1, and the count must be exactly 1, with the error trapped in word 1.
     - Closed. ``+test=ecc`` passes. On the RTL before 300fbfd these steps gave the right counts and traps as well, and failed only on the two mismatches of R3-4.
   * - R3-2
     - ordinary
     - minor
     - Rule 12 still said that RD gates the SRAM address with the stall, and the specification still said that a wrong copy-A address is caught before the wrong slot is read. A read enable without the stall also lets an upset copy-A read pointer read the slot that IN writes in the same cycle, and the specification gave no outcome for that.
     - Text only. Rule 12 and section Pipeline now say that the read enable is the grant valid bit and that the stall cancels the read at the EC valid bit. For a read and a write of one slot in one cycle the write completes and the read data is not used (estimate, because the macro has only an abstract model).
     - Reads cancelled at EC occur at the mismatches of test=retry, test=fatal and test=random. The same-slot case needs an upset in copy A's read pointer, which the pins cannot cause, and no run reaches it.
     - Specification corrected. Same-slot outcome not covered, and left open: it needs an upset of the committed or speculative read pointer, and the fault-injection bench upsets only committed state, which ends in the fatal fault.
   * - R3-3
     - ordinary
     - serious as the text read
     - The text derived occupancy from the positions alone, so a full VC of 21 flits would read as empty and never be served.
     - Text only. Both pointers carry a wrap bit in the RTL, and section Pipeline now gives the rule (equal positions with different wrap bits mean S flits).
     - test=contention holds heads at the front of full input VCs, and test=retry fills every VC in its capacity passes. Both drain with every flit delivered.
     - Closed. ``+test=contention`` and ``+test=retry`` pass.
   * - R3-4
     - errors and modes
     - minor
     - A read R1 and a write W2 of ``INJECT`` mode 1 on port L, sent back to back. R1's response passes after W2 has executed and arms the injection, which inverts W2's own response. W2 replays, executes again, and its response arms a second injection, so one write causes two mismatches.
     - Fixed in 300fbfd: the read register marks the response of an ``INJECT`` write, and only that response arms the injection, with the mode, port and bank decoded from its data.
     - test=config, step "inject behind a read": R1 and W2 back to back, then ``MISMATCH`` [15:8] = 1, read twice.
     - Closed. ``+test=config`` passes (``MISMATCH`` 0x123). On the RTL before 300fbfd the step read 0x223, two mismatches.
   * - R3-5
     - errors and modes
     - serious
     - A replayed clear erases what caused the replay. With a mode-1 injection armed on L, a clear of ``MISMATCH`` has its own response inverted, and the replayed clear erases that mismatch. In a second case a clear of ``UE_COUNT`` is followed by a counted UE flit and an unrelated mismatch that kills the clear's response. The replayed clear erases the count, the replayed UE flit is not counted again, and the error summary is high for 6 cycles (7.5 ns), shorter than one ``clk_safe`` period, so ``safe_error`` may never rise.
     - Fixed in 300fbfd: every write executes only at the first read of its slot (``cfg_first``, from the first-read flag of rule 7), so a replay returns the response without executing again. A summary shorter than a ``clk_safe`` period, from any cause, reaches ``safe_error`` since 6173463, where the synchroniser takes a level held 16 ``clk_noc`` cycles after the summary falls, and a replay returns the data of the first execution.
     - test=config, step "replayed clear" (the clear's own response inverted, ``MISMATCH`` must keep that mismatch). test=ecc, step "replayed clear" at offsets 1 to 3 (every counter cleared first, then ``UE_COUNT`` must keep the UE and ``safe_error`` must rise). Murphi model ``retry``, configuration run, with the rule as it was as the failing variant ``retry_write_at_every_read``. test=reset_safe, step "short summary" (summaries of 2 to 8 cycles at eight ``clk_safe`` phases must each show on ``safe_error``).
     - Closed. Both steps pass, and the model finds no error. On the RTL before 300fbfd ``MISMATCH`` read 0 and ``UE_COUNT`` 0 with ``safe_error`` low. On the RTL before 6173463 ``safe_error`` showed 35 of 56 short summaries (``runs/22_config_repairs.rst``).
   * - R3-6
     - budgets
     - minor
     - The read stage took a 10% derate where the rest of the specification takes 12%, which gives 240 ps for the SRAM's clock to output instead of 244 ps.
     - Text only. The specification now takes the derate that the constraints apply to the macro, 17% at the slow corner because its only view is typical (10% OCV in place of 5%, plus 7% for aging). That gives 255 ps, and the EC budget against 1,210 ps is marked as an estimate.
     - Routed timing at the aged slow corner. The SRAM has a typical-only model, so the EC figures remain estimates.
     - Specification corrected. Routed timing of the read stage not reported yet, and the figure stays an estimate while the SRAM has only a typical view.
   * - R3-7
     - budgets
     - minor
     - No figure shows that switch allocation now closes. From the earlier placement record the allocation slack is estimated at about -20 to +90 ps before the wires inside the copy region.
     - Report the worst allocation path (front entry to grant to speculative state) and the worst lookup path (slot table to front entry).
     - Timing paths on the repaired placement of the RTL of 300fbfd (``runs/10_rtl_faults.rst``, section Allocation on the placement).
     - Closed. At the aged slow corner with placement parasitics and ideal clocks, the worst path from a front entry through the grant to the speculative state has +87.6 ps (copy B, ``front_port`` to ``spec_read_ptr``, 22 cells of which 10 are buffers), from a front entry to a grant register +165.9 ps, and the worst lookup path, from a write pointer of an input unit to a front entry, +502.7 ps. The worst path of the design, +7.0 ps, is the allocation loop from ``spec_open`` to ``spec_read_ptr`` inside copy A. The row's estimate of -20 to +90 ps held.
