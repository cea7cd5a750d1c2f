Gaillardia-RTR verification
===========================

The top-level testbench ``gaillardia_rtr_tb`` drives the router at its pins and checks every flit, credit, configuration response and safety output against a reference model. The model is written from the interface specification ("Gaillardia-RTR interface") and not from the RTL. The router is instantiated once as ``dut`` with its default ``NUM_VCS`` of 3. The testbench overrides no parameter, looks at no internal signal, uses no DPI and writes no file.

Because the testbench cannot set the router's parameter, it carries its own copy as ``NUM_VCS`` in ``gaillardia_rtr_code_pkg``, and that value must always equal the router's default. Everything else follows from it: S = 64 / V slots per VC (21), the configuration VC V - 1 (VC 2), the credit counts, the VC maps of each run and the VC widths of the links. With both values set to 4 the same runs pass as well. Note that VB is 2 for both 3 and 4 VCs, so a mismatch between the two values builds without complaint but fails every run.

Testbench
---------

==================================  =====================================================================
File                                Contents
==================================  =====================================================================
``tb/gaillardia_rtr_code_pkg.sv``   Hsiao (64,56) code, flit fields, XY routing and the next-port rule
``tb/gaillardia_rtr_model_pkg.sv``  reference model and scoreboard (class ``router_model``)
``tb/gaillardia_rtr_tb_sender.sv``  the five upstream senders (four neighbours and the network interface)
``tb/gaillardia_rtr_tb_sink.sv``    the five downstream neighbours
``tb/gaillardia_rtr_tb.sv``         top level: clocks, resets, monitors, traffic feeders and the runs
==================================  =====================================================================

The packages must be compiled ahead of the modules, which the alphabetical order of the file names gives. Verilator 5.046 loses ``push_back`` on an element of an array of queues, so every queue that is indexed by port or VC sits inside a small class.

``clk_noc`` takes its period from ``+period_ns``. ``clk_safe`` runs at 10 ns and starts 3.377 ns late, so its edges drift against ``clk_noc``. Both resets fall 0.2 ns into the run, so that an asynchronous reset sees an edge even from a random start, and no output is judged before the third ``clk_noc`` edge. ``rst_safe_n`` rises at 24.8 ns and ``rst_noc_n`` a little later, between two ``clk_noc`` edges. ``scan_en`` is held at 0 except in one step of the fatal run, and ``scan_in`` is tied to 0.

Each sender keeps one credit counter per VC, which starts at zero after reset. It sends on a VC only while it holds a credit for it, and the earliest it sends is the cycle after it sees the credit. By default it sends the oldest queued flit whose VC has a credit, so a waiting data flit never blocks a configuration request, as in a network interface with a queue per VC. Some runs pick a random VC instead.

Each sink plays a neighbour router. After ``rst_noc_n`` rises it returns S credits per VC, one a cycle, the first sampled at the third ``clk_noc`` edge after the pin rises. That is the first edge at which the router takes a credit. The local sink can be given fewer credits. A sink returns the credit of each flit 7 cycles after the flit, or after a random delay in some runs, and can hold all its credits back. A flit that arrives on a VC for which the sink has no free slot is an error.

Reference model
---------------

The model follows each flit from the cycle in which the router samples it to the cycle in which it leaves:

- At the input register it corrects both words, takes the type from word 0 or from ``type_copy``, routes heads by the ``port`` field, rewrites the field with the next router's port and updates the check bits incrementally. Heads with an uncorrectable word 0 or a port of 5 to 7 go to L unchanged. Flits on VC V - 1 of the local port are configuration requests.
- Each flit is given the slot number that the interface specification defines: the slots of VC v are v * S to v * S + S - 1, filled in order and wrapping within the VC from the lowest after reset. ``ERROR_TRAP`` is compared in full, slot address included.
- The expected output flit is the stored flit after the read-stage decode. A CE is corrected, a UE is marked special and a special UE is passed on.
- Every flit that leaves must be the oldest flit still in the router from its input VC. A head may take any output VC that ``VC_MAP`` allows for its class, except VC V - 1 of output L, and the VC then belongs to that packet until its tail. Flits must match bit for bit.
- A configuration response is checked on L VC V - 1 against the register model, with the data field replaced and word 1 decoding clean. The register model covers reset values, unused bits and addresses, the ``run`` lock, the ``VC_MAP`` class fields written as zero that keep their old map, write-one-to-clear and the counters and traps.
- Counters and traps change in the cycle in which the flit leaves, in the order in which the flits leave. Within one cycle a read returns the value before the increment, and a clear wins over a new error. A flit and a configuration response take the same number of cycles from the buffer read to the pins, so these cycles stand for the cycles of the reads.
- A read of ``ERROR_TRAP`` shows only errors read from the buffer two or more cycles before it. When the trap was filled by a flit that left one cycle before the response, the read must return 0.
- A credit on ``P_rx_crd`` is accepted only if the credits of that input VC so far do not exceed S plus the flits of that VC that have left. Data credits before the request that sets ``run`` are errors.
- At the end of each phase the traffic is drained and every input VC must have returned exactly S credits plus one for each flit, every sender must hold S credits again, and no flit or open packet may remain. ``MISMATCH`` is then read, and it must be 0 unless an injection was made since it was last cleared. A fault in one lockstep copy only shows as a mismatch and a retry, so this read is what catches it.
- Every read request carries random data in its data field, which the router must ignore.

From the edge after ``rst_noc_n`` falls until the fourth edge after it rises, every ``P_tx_valid`` and ``P_rx_crd_valid`` must be 0, and flits offered during that time are ignored by the model. The outputs sampled at the assertion edge still belong to the traffic before the reset.

``safe_error`` must equal the model's error summary, and ``safe_fatal`` the fatal fault, at every ``clk_safe`` edge once the level has been steady for 40 ns (three ``clk_safe`` cycles plus the read pipeline). A fall of the error summary is given 20 ns more, the 16 ``clk_noc`` cycles for which the level behind ``safe_error`` is held. Both must be 0 while ``rst_safe_n`` is low, and 31 ns after ``scan_en`` rises.

Runs
----

All runs together take about 5.4 s on the RTL, and each has a watchdog of 20,000 ``clk_noc`` cycles. ``+period_ns`` is appended to each.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Run
     - Drives
     - Checks and findings covered
   * - ``+test=workload``
     - Permutation traffic L to N, N to S, E to W, S to L and W to E. Packets of 1 to 8 flits with random classes, VCs in turn, random payloads. Every input sends in every cycle.
     - Scoreboard, 100% on every output for 1,000 cycles, latency. Gives the power activity. DR-11.
   * - ``+test=contention``
     - All five inputs into E. Every VC of W into its own output. Three inputs of class 0 (one VC) into N with slow credits. Full input VCs whose class 0 heads wait behind long packets of another input, one VC of each input at a time, with the heads moved on by one slot between groups. All inputs into L with 4 credits per VC, random credit delays and configuration reads.
     - Round robin (each input at least 10% of a shared output, each VC at least 15% of its input), ``VC_MAP``, packet atomicity on an output VC, credits under backpressure, the class of a waiting head against the flits written behind it. DR-6.
   * - ``+test=packets``
     - Back-to-back one- and two-flit packets on W VC 0 and L VC 1 to changing outputs and destinations, alone and against streams into the same outputs.
     - Output port and rewritten ``port`` field of each packet. DR-6.
   * - ``+test=ecc``
     - Single errors in each of the 64 bits of word 0 of heads, of bodies and tails, and of word 1. On every input, single errors in each ``port``, ``dest_x`` and ``dest_y`` bit of heads bound for every output, with destinations one hop past the next router and random ones. Both words with a CE. Double errors in payload, in a head's word 0 (with its body) and in the type bits of a body and a tail. Heads with port 5, 6 and 7. Special-UE words in word 0 and word 1. Requests with a UE. Counter and trap reads and clears from one cycle before to two cycles after an error, with the trap cleared before each trap access and read back after it. Then 260 CEs into N, 260 UEs into E and 260 special-UE words into S. Then a response on L that mode 1 inverts in the ST, EC or RD cycle of a flit from N with a CE or a UE in word 1, each cycle in turn. Last, every counter cleared, and the same with the response of a clear of ``UE_COUNT`` of N just ahead of a UE flit.
       With ``THRESHOLD`` at 0, a CE and then a UE on N that enter in the same cycle as a clear of their counter, each in every ``clk_noc`` cycle of the ``clk_safe`` period, with ``STATUS`` read in the four cycles after.
     - Correction, routing from corrected fields and the lookahead port for every corrected header bit, special-UE marking, all counters and traps read back with slot addresses, counters holding at 255, ``THRESHOLD`` against ``STATUS`` and ``safe_error``, responses decoding clean. An error flit replayed by a mismatch in any of its three cycles is counted once and trapped. A replayed clear keeps the UE counted after it, and ``safe_error`` rises.
       An error that a clear wins over raises neither ``STATUS`` [1] nor ``safe_error``. DR-3, DR-7, DR-8, R2-2, R3-1, R3-5.
   * - ``+test=retry``
     - Permutation traffic on VCs 0 and 1 with ``VC_MAP`` class c to VC c (classes 2 and 3 to VC 1, class 3 also to VC 2). One ``INJECT`` once on E, then 20 in a row on N, E, S, W and L under traffic from every input to every output, U-turns included. Mode 1 on the grant bank of each input once. At the end, 260 ``INJECT`` writes of mode 1 on L in a row with no data traffic, so that each response meets the injection armed by the write before it.
     - No loss, repeat or reorder of flits or credits across a mismatch that follows a committed flit, ``MISMATCH`` (one, twenty and 260 mismatches, the last holding at 255, and a grant mismatch trapped with its input port), no committed state that departs from the other copy when a mismatch meets any input and output pair, 300 flits in 300 cycles on every output afterwards, and exactly S flits into each output VC while the sinks hold their credits. DR-1, DR-2, R2-1.
   * - ``+test=fatal``
     - ``INJECT`` every flit on E under traffic. Then ``scan_en`` high for 80 ns. After a reset, ``INJECT`` stuck valid on W of an idle router, and after another, stuck valid on the grant bank of S. Then a flit with both words uncorrectable on each input in turn, with a reset after each. Traffic after the last reset.
     - ``STATUS``, ``MISMATCH``, ``UE_COUNT`` read after the fatal fault, no data flit and no data credit after it, ``safe_fatal``, both safety outputs low with ``scan_en`` high, recovery after ``rst_noc_n``. Four mismatches to the fatal fault from an output register and from a grant register. DR-5, DR-13, R2-2, R2-5.
   * - ``+test=config``
     - Reads of every register and of unused addresses after reset, a data packet queued on L VC 0 before ``run``, writes of all ones and of patterns, ``VC_MAP`` writes of a narrower map, of two class fields of zero (one with only the unused bits above the field set), of all ones and of the narrower map again, a read of ``STATUS``, an ``INJECT`` write of mode 1 on L and a read of ``MISMATCH`` sent back to back, a clear of ``MISMATCH`` whose own response mode 1 inverts, ``run`` set, the locked writes, data on every port and VC.
       Then three times, after 3, 5 and 7 CEs on N, an ``INJECT`` write of mode 1 on L, a read of ``CE_COUNT`` of N and a clear of it, back to back.
       Then twice, two ``INJECT`` writes of mode 1 on L followed by a read and a write of one register, back to back: a read of ``CE_COUNT`` of N after 4 CEs and its clear, and a read of ``THRESHOLD`` and a write of 0x2A.
       Then ``INJECT`` writes of mode 1 on L and on E, a read of ``INJECT``, one flit out of E and a second read.
     - Reset values, unused bits, ``run`` set-only, a ``VC_MAP`` class field of zero keeping its narrower map while the others take theirs, all ones restoring every VC, ``NODE`` and ``VC_MAP`` locked while ``run``, reads that leave registers alone whatever their data field, a kind-0 flit on VC V - 1 returned unchanged, S configuration credits within 60 cycles of reset and no data credit before ``run``. One mismatch from the back-to-back pair (``MISMATCH`` [15:8] = 1), and the replayed clear keeping its own mismatch.
       A replayed read returns the data of its first execution, so the ``MISMATCH`` read reads 0 and the ``CE_COUNT`` read the count that its clear erased before the replay.
       The first write's injection inverts the second write's response, and the replay of the second write arms an injection that inverts the read's first replay (``MISMATCH`` [15:8] = 2). The read's second replay must still return the count of 4 and the old ``THRESHOLD``, although the write behind it changed the register before either replay.
       ``INJECT`` reads mode 1 (0x21) while the injection of E that the replayed write armed waits, and mode 0 once that flit has met it. DR-7, DR-12, R2-3, R3-4, R3-5.
   * - ``+test=reset_noc``
     - Traffic with errors, then ``rst_noc_n`` alone for 6 cycles with random flits and credits on every pin, then a request on the first configuration credit and a data flit on the first data credit of each port.
     - Quiet outputs in reset, register reset values, ``safe_error`` falling, the access in the first cycle that the protocol allows. DR-4, R2-3.
   * - ``+test=reset_safe``
     - ``rst_safe_n`` alone twice in mid-traffic, once with the summary set and once while a UE arrives.
       Then 128 short summaries, each started in one of the eight ``clk_noc`` cycles of the ``clk_safe`` period: a UE on N ended by a clear of ``UE_COUNT`` 1 to 8 cycles later, and a CE on N above ``THRESHOLD`` 0 ended by a ``THRESHOLD`` write 1 to 8 cycles later.
     - Safety outputs low while it is low and back within five ``clk_safe`` cycles of the pin rising, traffic at full rate throughout.
       Every short summary raises ``safe_error`` within three ``clk_safe`` cycles, and ``safe_error`` is low again three ``clk_safe`` cycles after the 16 ``clk_noc`` cycles that the error level is held.
       ``safe_error`` rises once for each summary, and the ``clk_safe`` edges that find it high must match the length that the interface specification gives for a summary of L cycles (section Safety outputs). L is the number of cycles between the error flit and the response of the request that ends the summary, both taken at the pins. A summary of 8 cycles allows exactly three, so a hold other than 16 cycles shows at some phase.
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - Random node, ``VC_MAP`` (one class on every VC) and ``THRESHOLD``, local credits of 2 to S, random credit delays and holds, traffic with 6% errors, random counter reads and clears, one injection among the errors and three on clean traffic. The first round keeps to legal XY turns, and the second sends every input to every output.
     - Everything above, ``MISMATCH`` counting three injections.
   * - ``+test=random +seed=4``
     - The same with another seed. A read of ``ERROR_TRAP`` for N leaves one cycle after a flit with a CE on N, while the trap is empty.
     - The trap read in the cycle after an error returns 0.

Figures
-------

================================  ====================  ==============================================================  ==========
Line                              Run                   Meaning                                                         Goal
================================  ====================  ==============================================================  ==========
``FIGURE flits_per_kcycle N``     ``test=workload``     Fewest flits sent by one output in a 1,000-cycle window that    at least
                                                        starts once every output has sent                               1000
``FIGURE latency_cycles N``       ``test=workload``     Longest pin-to-pin latency of any flit after bring-up, from     at most 9
                                                        the cycle it is driven on ``P_rx`` to the cycle it is driven
                                                        on ``P_tx``
``FIGURE cycles N``               every run             ``clk_noc`` cycles in the run
================================  ====================  ==============================================================  ==========

A figure that misses its goal fails the run.

Review findings
---------------

=========  ==================================================================================
Finding    Covered by
=========  ==================================================================================
DR-1       ``test=retry``, ``test=random``
DR-2       ``test=retry`` (the target output is busy, so the mismatch follows a committed flit)
DR-3       ``test=ecc``
DR-4       ``test=reset_noc``
DR-5       ``test=fatal``
DR-6       ``test=packets``, ``test=contention``
DR-7       ``test=ecc``, ``test=config``
DR-8       ``test=ecc``
DR-11      ``test=workload``
DR-12      ``test=config``
DR-13      ``test=fatal`` for the effect of ``scan_en`` on the safety outputs, and the scan
           shift simulation for the shift through every chain.
R2-1       ``test=retry`` (credits arrive in mismatch cycles, and the capacity check follows)
R2-2       ``test=ecc`` (uncorrectable word 0 of a body and of a tail), ``test=fatal``, and
           the fault-injection bench for both words found uncorrectable at EC
R2-3       ``test=config``, ``test=reset_noc``
R2-4       Not seen from the pins. The lockstep copy separation check on the netlist covers it.
R2-5       ``test=fatal`` (stuck valid on an idle router, on an output and on a grant register)
R2-6       The fault-injection bench, because the committed state cannot be upset from the pins
R3-1       ``test=ecc`` (mismatch in the ST, EC and RD cycles of a CE flit and of a UE flit)
R3-3       ``test=contention``, ``test=retry``
R3-4       ``test=config`` (read and ``INJECT`` write back to back)
R3-5       ``test=config`` (replayed clear of ``MISMATCH``), ``test=ecc`` (replayed clear of
           ``UE_COUNT``)
=========  ==================================================================================

DR-9, DR-10, DR-14 and DR-15 are timing, clock tree, floorplan and power grid findings and have no bench run.

Where the specification leaves a choice
---------------------------------------

We settled these points as follows. Each is the least the specification allows, so a router that follows it passes.

- When both words of one flit have errors and the trap is empty, either word may be the one trapped.
- The retry count that ``MISMATCH`` keeps for its first mismatch may be 0 or 1. The RTL gives 1.
- A persistent fault must count at least four mismatches, because the replay timing is not fixed.
- A received special UE in word 0 of a head counts as uncorrectable, so the head goes to L unchanged. The class of such a head cannot be read, so any VC of L but VC V - 1 is accepted.
- A configuration response and a data flit that are read in the same cycle leave in the same cycle. The bench orders counter events by the cycle in which flits leave.
- After ``rst_safe_n`` rises, the safety outputs must show the current levels within five ``clk_safe`` cycles, two for the release and three for the synchroniser.
- After a ``STATUS`` response shows the fatal fault, no data flit may leave on any output, L included, and only L VC V - 1 may return credits.
- Round robin is checked only as a share. Each of five inputs must get at least 10% of a shared output, and each VC at least 15% of its input.
- The specification says that a class must keep at least one VC, but not what a ``VC_MAP`` write with an empty class field does. The testbench never writes one.
- A head is routed by its ``port`` field whatever the input, so the turns that XY routing never makes (a U-turn, or Y to X) are delivered like any other. Some runs send them.

Not covered by the testbench
----------------------------

- An upset of the committed state and a difference between the two committed copies (R2-6), which the fault-injection bench covers, and logic shared by the two copies (R2-4).
- An upset of the speculative state, the front entries or a read pointer of copy A, so also a read and a write of one slot in one cycle (R3-2).
- ``NUM_VCS`` other than 3 and 4.
- The exact cycle from which ``THRESHOLD`` and ``INJECT`` act, and an ``INJECT`` write that replaces an injection of an earlier write before it has acted.
- Flits sent without a credit, which the router does not detect by its specification.
- Unknown values, because Verilator has two states. The four-state reset simulation covers them.

Results on the RTL
------------------

These are from the RTL of 6173463 with ``NUM_VCS`` = 3, run by ``signoff run signoff/gaillardia_rtr.toml --only lock,design,bench,mutants,coverage``, which builds with Verilator from ``rtl/*.sv``, ``sim/*.v`` and ``tb/*.sv``. The design and bench checks pass, and lock has nothing to compare in this checkout. The wall times are those of the built bench run again alone, one run at a time. The row of ``test=config`` was taken again after its ``VC_MAP`` steps were added, the others before.

=========================  ======  =========  ======
Run                        Cycles  Wall time  Result
=========================  ======  =========  ======
``test=workload``          1,210   0.14 s     pass
``test=contention``        13,082  1.23 s     pass
``test=packets``           914     0.08 s     pass
``test=ecc``               5,001   0.45 s     pass
``test=retry``             8,027   0.73 s     pass
``test=fatal``             2,045   0.20 s     pass
``test=config``            1,517   0.12 s     pass
``test=reset_noc``         950     0.11 s     pass
``test=reset_safe``        10,067  0.92 s     pass
``test=random +seed=1``    6,648   0.60 s     pass
``test=random +seed=2``    4,945   0.45 s     pass
``test=random +seed=4``    3,093   0.29 s     pass
=========================  ======  =========  ======

The workload prints ``FIGURE flits_per_kcycle 1000`` and ``FIGURE latency_cycles 8``, so both goals are met. The latency was 7 before the front entries were added. The retry run reads 1, 20 and then 255 mismatches from ``MISMATCH`` (0x0000FF23 after the 260 writes), and every output VC takes exactly 21 flits after the retries. Each grant bank traps its own input port (0x121, 0x125, 0x129, 0x12D and 0x131 for L, N, E, S and W). The fatal run reads ``MISMATCH`` as 0x042B after the persistent injection on E, 0x0433 after the stuck valid bit on W and 0x042D after the stuck grant valid bit on S, four mismatches each. The new steps of ``test=ecc`` and ``test=config`` read ``MISMATCH`` as 0x123, one mismatch each, and the two reads replayed twice read it as 0x223. Each step that tests a fix of 300fbfd fails on the RTL before it (``runs/10_rtl_faults.rst``). The first configuration credit is sampled at the sixth edge after ``rst_noc_n`` rises. The first eleven runs also passed with ``NUM_VCS`` set to 4 in both the router and the testbench, on the RTL before the front entries, and were not repeated at 4 since.

We ran ``test=random`` with seeds 1 to 40 from one build of the testbench, and all 40 pass. Seed 4 failed before the model held the trap window. In that run a read of ``ERROR_TRAP`` for N executes in the cycle after the buffer read of a flit with a CE on N, while the trap is empty, and the router returns 0. The interface specification (section Where requests meet) says that a trap read shows only errors read two or more cycles before it, so 0 is the only correct value and the fault was in the model. The RTL before the front entries passed seed 4 only because its timing did not meet the window. Seed 4 is now the run ``test=random +seed=4``, and ``test=ecc`` checks the same window on purpose. With the model as it was, the new ``test=ecc`` step fails at that read and nowhere else.

No run shows a departure from the interface specification. Earlier states of the RTL missed a counter read one cycle after an error, kept the safety outputs up during ``rst_safe_n`` and sent data packets on L VC V - 1. The runs that found them are unchanged and now pass.

Coverage
--------

The sign-off command measures line and branch coverage of the RTL over all twelve runs, and counts each module once however many instances it has. Both bars are 90%. The figures below are from ``signoff run signoff/gaillardia_rtr.toml --only lock,design,bench,mutants,coverage``. Constant functions and code that parameters switch off (16 points) are not counted, and the report gives totals only, not a split by module.

===================================  ===================  ===================
Testbench and RTL                    Lines                Branches
===================================  ===================  ===================
Before the saturation steps          598 of 598, 100%     252 of 254, 99.2%
With the saturation steps            598 of 598, 100%     254 of 254, 100%
Twelve runs, RTL with front entries  615 of 615, 100%     264 of 264, 100%
Twelve runs, RTL of 300fbfd          634 of 634, 100%     274 of 274, 100%
Twelve runs, RTL of 6173463          652 of 652, 100%     283 of 283, 100%
===================================  ===================  ===================

The totals grew with the front entries and with the fixes of 300fbfd and 6173463 in the RTL, not with the testbench.

The two branches that were missed are the saturation of the error counters (``saturating_add`` in ``rtr_input_unit``) and of the mismatch count in ``MISMATCH`` (``rtr_lockstep``). Both can be reached from the pins, so they are covered by stimulus and not excluded:

- ``test=ecc`` sends 260 CEs into N (two per flit), 260 UEs into E and 260 special-UE words into S, and reads ``CE_COUNT``, ``UE_COUNT`` and ``FWD_COUNT`` of those ports as 255.
- ``test=retry`` ends with 260 ``INJECT`` writes of mode 1 on L while no data flows. Each write's response is the next flit on L, so it meets the injection armed by the write before it, and every write costs exactly one mismatch whatever the allocator timing. ``MISMATCH`` then reads 0x0000FF23.

There are no ``[[coverage.exclude]]`` entries in the sign-off configuration, because every counted line and branch is reached.

The patch ``tests/cases/bench_counters_wrap.patch`` makes both counters wrap to 0 after 255. Applied to a copy of the RTL, it fails ``test=ecc`` with 9 errors (the three counters read 4) and ``test=retry`` with one (``MISMATCH counts 4 mismatches, expected 255 to 255``).

Mutants
-------

The mutant check draws 30 mutants over the whole design and 20 more in control logic, and the draw follows the RTL text. The last run was ``signoff run signoff/gaillardia_rtr.toml --only lock,design,bench,mutants,coverage`` on the RTL of 6173463 with this testbench and its twelve runs, and it passes both bars. With three cores on a machine that a layout run shared, it took 8 minutes (bench 236 s, coverage 244 s and mutants 479 s, side by side). Two other mutants of that draw were proved equivalent and replaced. CI runs these checks beside the flow part. ``make -j2 ci-bench ci-xcheck``, which adds the four-state reset simulation and the fault-injection bench with its bad case, took 3 min 36 s while a flow run shared the machine (bench 74 s, coverage 85 s and mutants 214 s, side by side), well inside the 20 minutes that CI aims at.

=============================================  ==============  ==============
Testbench and RTL                              All (bar 85%)   Control (70%)
=============================================  ==============  ==============
Earlier testbench, ``NUM_VCS`` = 4             22 of 30, 73%   17 of 20, 85%
Earlier testbench moved to 3 VCs, RTL at 3     23 of 30, 77%   13 of 20, 65%
This testbench, RTL at 3                       29 of 30, 97%   19 of 20, 95%
This testbench, RTL with front entries         29 of 30, 97%   19 of 20, 95%
Twelve runs, RTL with front entries            29 of 30, 97%   19 of 20, 95%
Twelve runs, RTL of 300fbfd                    30 of 30, 100%  19 of 20, 95%
Twelve runs, RTL of 6173463                    30 of 30, 100%  19 of 20, 95%
=============================================  ==============  ==============

The survivors of the earlier draws were answered as follows:

- The lookahead route of every single-bit header error. The input unit computes the next port for the header as received and for each flip of a ``port`` or destination bit, and the correction picks one result, so route and check-bit faults in one candidate only show for that error on that input. ``test=ecc`` now sends each such error on every input, toward every output, with destinations one hop past the next router.
- The slot address in ``ERROR_TRAP``, now defined by the interface specification, is compared in full.
- A flit with both words uncorrectable is sent on every input, each followed by a reset.
- Faults in one lockstep copy show only as mismatches and retries, and a fault in the committed update of one copy only when a mismatch meets a particular input and output pair. Every drain reads ``MISMATCH``, ``test=retry`` injects on all five outputs under traffic from every input to every output, and ``test=random`` uses every class and every output VC.
- The class of a head waiting at the front of a full input VC is checked in ``test=contention``. A class-table write that ignores its enable lands on the slot at the write pointer, which is the slot of a waiting head only while its VC is full, so the groups move the heads over every slot. With such a fault placed on each slot in turn, in a build kept outside the repository, the run caught it on 284 of the 294 slots.
- Reads carry random data, so a write enable stuck high turns a read of ``VC_MAP`` into a write that the response shows.

- ``u_lockstep.grant_differs[4]`` stuck at 0 survived while ``INJECT`` reached only the output registers, because the grants of two fault-free copies never differ. ``INJECT`` bit 7 now selects a grant bank, and ``test=retry`` and ``test=fatal`` make each grant bank mismatch.

One survivor is left, bit 1 of ``release_wait + 1'b1`` inverted in ``u_input_l``, and it changes no output. The two-bit counter holds the initial credits for two cycles after reset. It is read in two places only, both as a compare with 2: its own enable (``release_wait != 2'd2``) and ``initial_ready`` (``release_wait == 2'd2``). Reset sets it to 0. The RTL counts 0, 1, 2 and then holds. With the mutant, 0 + 1 = 1 becomes 3, and 3 + 1 wraps to 0, which becomes 2, so the mutant counts 0, 3, 2 and then holds. Both values equal 2 from the same cycle on and differ from 2 before it, so every reader sees the same thing in every cycle. The sign-off command's proof of this mutant runs on the whole design and did not finish within its time.

``tests/formal/release_wait.tcl`` proves it on the local input unit alone. Run by ``yosys -c tests/formal/release_wait.tcl``, it applies the mutant to a copy of ``rtr_input_unit.sv`` under ``build/formal``, reads the unit and the mutant with ``NUM_VCS`` = 3 and ``PORT`` = 0, and matches every signal of the same name in the two except the counter. ``equiv_simple -seq 4`` then proves each match over four cycles back, in which both counters reach 2 from any value, so the proof needs no assumption about the counters. It prints ``FORMAL PASS 15603 signals proved equal`` in about a minute. With ``FORMAL_CASE=tests/cases/formal_release_bit0.tcl``, which inverts bit 0 instead, so that the counter stays at 0 and no initial credit leaves, it prints ``FORMAL FAIL 1 of 15603 signals not proved equal`` for ``initial_ready`` and exits with 1. ``make formal`` and ``make formal-case`` run both, and CI runs them beside the four-state check (about two minutes together).

The steps for the configuration repairs of 6173463 were also run against hand mutants of the new logic, in a copy outside the repository. Removing the summary's clear mask, changing the hold to 0, 4 or 31 cycles, stopping its count, inverting its test, any change to the count of ``INJECT`` writes waiting for their responses, and a broken slot index or bypass of the response table each fail a run. Three more kinds each fail one run and pass every other:

- The response table written at every read of a slot rather than at the first fails ``test=config``. The read's first replay still returns the kept data, but it overwrites the table with the register as it stands, so the second replay returns 0 for ``CE_COUNT`` and 0x2A for ``THRESHOLD``.
- A hold of 0 to 15 or 17 to 31 cycles instead of 16 fails ``test=reset_safe`` on the length of ``safe_error``. A hold of 15 or 17 fails only with a summary of 8 cycles, at one phase for each kind of summary (2 and 4 ``clk_safe`` cycles against 3). Holds of 7 to 14 and 18 to 26 fail only on the length, and those further off fail the older checks of the step as well.
- ``error_level`` set from the registered summary instead of the next one fails the same check with a summary of 8 cycles, at one phase for each kind. Its rise comes one ``clk_noc`` cycle later but its fall does not, so the level lasts L + 15 cycles and ``safe_error`` reads 2 where 3 is due.

Two more that an earlier draw held are equally out of reach if they are drawn again. The port kept for body and tail flits (``packet_port``) is never read, because the allocator routes them by the output VC that their head holds. A stuck term in one step of the input stage's OR of the selected VC's fields changes the result only if the input arbiter grants two VCs at once, which it never does.

A hand mutant of the test of ``VC_MAP``'s class fields, which compares a field with all ones instead of zero (``rtr_config.sv``, the loop that forms ``vc_map_after``), ignores a field of all ones and writes a field of zero. ``test=config`` fails on it at its write of two fields of zero over the narrower map (data 0x01000200 returned, 0x01020206 due) and again at the write of all ones that follows (0x01000200 returned, 0x07070707 due), and the other eleven runs pass on it; this was run in a copy outside the repository. No other run writes ``VC_MAP`` while ``run`` is clear with a field of zero, or with a field of all ones over a map other than the reset map.

Three stand-ins for the router, kept outside the repository, showed that the checks fire. One drives nothing, and every run fails on it. One is a behavioural router that follows the specification, and every run passes on it. Variants of it that lose a credit every 97 cycles, flip one data bit, write ``THRESHOLD`` one too high or take the type from an uncorrected word 0 each fail the runs that exercise the fault.

Fault-injection bench
---------------------

Some faults cannot be caused from the pins: an upset of the committed state in one copy, which rule 6 turns into the fatal fault (R2-6), and two stored words upset in the buffer, which rule 2 also turns into the fatal fault (R2-2). ``scripts/fault_check.sh`` (``make fault``) builds the bench ``tests/fault/gaillardia_rtr_fault_tb.sv`` with the RTL in Icarus and runs it. The bench reaches inside the design to invert bits, so it cannot be a run of the sign-off command's bench, and it runs in CI beside the four-state reset simulation.

Each case resets the router, sets the coordinates and run, makes its upset, and after 48 cycles reads ``STATUS`` and ``MISMATCH`` and samples ``safe_fatal``:

==========================  =============================================================  ==========================
Case                        Upset                                                          Expected
==========================  =============================================================  ==========================
no fault                    none                                                           no fatal fault
committed upset 0 to 9      one bit of one committed register, copy A and copy B in turn:  fatal fault, ``MISMATCH`` 0
                            read pointer, wrap bit, allocated VC, route port, route VC,
                            input and output last-winner pointers, busy bit, credit
                            counter, VC offer pointer
UE in word 0 at EC          two bits of the stored word 0 of a waiting flit                no fatal fault, the flit
                                                                                           leaves with the special-UE
                                                                                           marking
both words UE at EC         two bits of each stored word of a waiting flit                 fatal fault
==========================  =============================================================  ==========================

On the RTL of 300fbfd all 13 cases pass (``FAULT PASS 13 cases``) in about 7 s. On the RTL before it the last case failed, because only IN raised the fatal fault for two uncorrectable words. ``make fault-case`` applies ``tests/cases/fault_split_partial.patch`` to a copy of the RTL, which leaves the VC offer pointers out of the committed-state compare, and the check must fail at committed upset 9.

The bench leaves out:

- more than one bit of a field, and the other bits of each committed register
- upsets with traffic in flight, so a restore from an upset checkpoint is not seen before the fatal fault
- upsets of the speculative state, the front entries, the grant and output registers and the pin registers, whose effects the lockstep compare and ``INJECT`` already cover, and the same-slot read of R3-2
- SRAM upsets on any input but N, and in any slot but 0
- the error counters and traps after a UE found at EC, which it does not read

Scan shift
----------

``scripts/scan_shift.sh`` (``make scan-shift``) shifts all eight chains of a gate netlist at 100 MHz in Verilator. It takes the final netlist unless ``SCAN_NETLIST`` names another netlist or a database, which is then written out as a netlist first. It runs in four steps:

- OpenROAD traces each chain from ``scan_in[k]`` to ``scan_out[k]`` through the SI and QN pins and any buffers and inverters between the flops. The trace gives the length and the polarity of each chain, and it fails on a fork, a loop, a chain that ends at another port, a scan flop on no chain, or lengths that differ by more than one.
- Yosys writes the cell models from the kit's Liberty at run time into ``build/scan``. ``ICGx1`` and ``fakeregfile_64x64`` take the project's own models from ``sim/``.
- The testbench ``tests/scan/gaillardia_rtr_scan_tb.sv`` starts every flop, latch and SRAM bit from a random value, with both clocks running at 10 ns. It raises ``scan_en`` and shifts an alternating pattern and then a pseudo-random one, then pulses both resets with ``scan_en`` low and shifts a second pseudo-random pattern. Each bit must leave ``scan_out[k]`` exactly L cycles after it entered, inverted when the chain has an odd number of inversions. Every SDFH stage inverts, so a chain of odd length inverts.
- ``safe_fatal`` and ``safe_error`` are sampled once in every ``clk_safe`` cycle and must be 0 through the reset and the second shift, and in the first shift from the second ``clk_safe`` edge after ``scan_en`` rises, when the synchronisers have emptied from their random start.

The script prints a line for each chain and ``SCAN PASS`` or ``SCAN FAIL``. It exits with 1 on a finding, and with 2 when a file or tool is missing, a step fails or times out, or the simulation log has a line that it does not expect. Verilator builds the 100,000 cells in about three minutes on two cores, most of it in its own conversion, because the C++ is compiled without optimisation. Icarus compiled in 24 s but had not finished the shift after six minutes.

We ran it first on the placed database of the RTL before the front entries (``3_2_place.odb``, 9,935 scan flops, chains of 1,241 and 1,242), where it passed twice, in 3 min 47 s and in 5 min 39 s on a busier machine. Then we ran it on the database of the RTL with front entries after the clock tree and both hold repairs (``make scan-shift SCAN_NETLIST=.../4_2_hold.odb``, 9,967 scan flops), so that the tree and the hold buffers on the chains are included. It passed in about 4 minutes: 14 s to write the netlist, 16 s for the trace, 3 s for the models, 180 s to build and 5 s to simulate 6,230 shift cycles. The safety outputs stayed low in all 6,250 samples. The final routed netlist has not been run, because routing has not been made.

======  ======  =========  ============  ==========
Chain   Length  Inverting  Bits checked  Mismatches
======  ======  =========  ============  ==========
0       1,245   yes        3,740         0
1 to 7  1,246   no         3,738 each    0
======  ======  =========  ============  ==========

``make check-scan-cases`` applies each case in ``tests/cases/scan_*.tcl`` to a copy of the netlist and expects its finding. On the placed database of the earlier RTL all three were caught:

============================  ==================================================  ===============================================
Case                          Damage                                              Finding
============================  ==================================================  ===============================================
``scan_chain_forked``         flop 300 of chain 5 takes the scan input of flop    chain 5 forks after 298 flops (trace)
                              299
``scan_enable_tied_low``      scan enable of flop 600 of chain 2 tied low         1,660 of 3,726 bits wrong on ``scan_out[2]``
``scan_fatal_ungated``        ``scan_en`` input of the NOR2 in front of the       ``safe_fatal`` high in 3,127 of 6,230 samples
                              fatal synchroniser tied low
============================  ==================================================  ===============================================

The simulation has no delays, so it checks the connections and the polarity of the chains, not shift timing, which the sign-off command checks in mode ``shift``.
