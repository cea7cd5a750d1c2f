Gaillardia-RTR design review
============================

The plan was reviewed before design work by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each row below is a case that failed, with its severity, the fix that the specification now carries, and the run that covers it. The DR rows come from the review of the first plan, and the R2 rows from a later reading of the revised plan. Rules are those of the specification, section Design rules.

A serious case loses, repeats or corrupts traffic, stops the router, or misses a limit. A minor case costs throughput or is a wrong figure in the plan.

The status column gives what has been run. Testbench runs are named by their plusargs. All twelve passed in the sign-off command's bench check (``signoff run --only lock,design,bench``) at ``NUM_VCS`` = 3, the value of this build, with allocation from registered front entries. The Murphi models ``link`` and ``retry`` pass in ``make model`` (``doc/models.rst``, section Runs). No flow run has reached clock tree synthesis, routing or IR analysis, and the run table in ``runs/`` records only the first synthesis.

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
     - not run yet
   * - DR-10
     - Sixty ``ICGx1`` gates for 1,400 flops give about 215 ps of clock slew against 50 ps, and a gate's enable needs about 130 ps of setup, not 33.
     - serious
     - Each gate drives a leaf buffer and the gated nets are listed for the tree builder. The stall drives no gate enable, because the restore goes through D-input multiplexers a cycle after the mismatch, from a register. The gate's setup is therefore off the compare-to-stall path.
     - CTS and routed timing at FF and aged SS, with the compare-to-stall path through the gate setup and the clock slew report.
     - not run yet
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
     - ``+test=fatal`` passed (both outputs low with ``scan_en`` high). The scan shift simulation is not written yet.
   * - DR-14
     - The plan gave 1,360 link pins (268 a port makes 1,340) and a 140 to 150 um core (46% gives 135 to 146 um).
     - minor
     - Figures corrected.
     - Floorplan check script in ``scripts/`` on the placed database (utilisation, pins by edge).
     - not run yet
   * - DR-15
     - The static drop depends on the feed. One point per bump at a 50 um pitch reads about 3.4% at about 2 W/mm2, over the 3% limit.
     - minor
     - The specification states the bump pitch and pad size, each bump is fed across its pad on the M9 straps, and the block takes the whole 3% from the bump pads (an assumption for chip integration).
     - ``signoff`` ir with the bump sources, after the first route.
     - not run yet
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
     - test=ecc (uncorrectable word 0 in body and tail flits). test=fatal (both words uncorrectable).
     - ``+test=ecc`` and ``+test=fatal`` passed, for flits received with both words uncorrectable. No run covers two uncorrectable words first found at EC.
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
     - ``scripts/lockstep_check.tcl`` on the synthesised netlist and the placed database.
     - Not run on the design yet. ``runs/`` shows no run of the check.
   * - R2-5
     - A permanent mismatch with no valid flit (copy B's valid bit stuck at 1) stalls the router in each cycle, but no replayed flit mismatches, so the retry count never grows and the router stops without a fatal fault.
     - serious
     - Rule 5.
     - test=fatal (``INJECT`` mode 3 on an idle port). Murphi model ``retry``.
     - ``+test=fatal`` passed. Model ``retry`` passed.
   * - R2-6
     - The checkpoint existed once and was not checked, so an upset in it was copied into both copies at the next retry and they agreed on the wrong state.
     - serious
     - Rule 6.
     - Rule 6, the registered compare of the two committed copies in ``u_lockstep``. The testbench cannot reach it, because the committed state cannot be upset from the pins, and model ``retry`` leaves out faults in the committed state.
     - No run covers it.
