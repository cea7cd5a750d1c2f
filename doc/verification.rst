Gaillardia-RTR verification
===========================

The top-level testbench ``gaillardia_rtr_tb`` drives the router at its pins and checks every flit, credit, configuration response and safety output against a reference model. The model is written from the interface specification ("Gaillardia-RTR interface") and not from the RTL. The router is instantiated once as ``dut`` with its default ``NUM_VCS`` of 4. The testbench overrides no parameter, looks at no internal signal, uses no DPI and writes no file.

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

Each sink plays a neighbour router. After ``rst_noc_n`` rises it returns S = 16 credits per VC, one a cycle, the first sampled at the third ``clk_noc`` edge after the pin rises. That is what a partner whose reset synchroniser released one cycle before the router's would do. The local sink can be given fewer credits. A sink returns the credit of each flit 7 cycles after the flit, or after a random delay in some runs, and can hold all its credits back. A flit that arrives on a VC for which the sink has no free slot is an error.

Reference model
---------------

The model follows each flit from the cycle in which the router samples it to the cycle in which it leaves:

- At the input register it corrects both words, takes the type from word 0 or from ``type_copy``, routes heads by the ``port`` field, rewrites the field with the next router's port and updates the check bits incrementally. Heads with an uncorrectable word 0 or a port of 5 to 7 go to L unchanged. Flits on VC 3 of the local port are configuration requests.
- The expected output flit is the stored flit after the read-stage decode. A CE is corrected, a UE is marked special and a special UE is passed on.
- Every flit that leaves must be the oldest flit still in the router from its input VC. A head may take any output VC that ``VC_MAP`` allows for its class, except VC 3 of output L, and the VC then belongs to that packet until its tail. Flits must match bit for bit.
- A configuration response is checked on L VC 3 against the register model, with the data field replaced and word 1 decoding clean. The register model covers reset values, unused bits and addresses, the ``run`` lock, write-one-to-clear and the counters and traps.
- Counters and traps change in the cycle in which the flit leaves, in the order in which the flits leave. Within one cycle a read returns the value before the increment, and a clear wins over a new error.
- A credit on ``P_rx_crd`` is accepted only if the credits of that input VC so far do not exceed S plus the flits of that VC that have left. Data credits before the request that sets ``run`` are errors.
- At the end of each phase the traffic is drained and every input VC must have returned exactly S credits plus one for each flit, every sender must hold S credits again, and no flit or open packet may remain.

From the edge after ``rst_noc_n`` falls until the third edge after it rises, every ``P_tx_valid`` and ``P_rx_crd_valid`` must be 0, and flits offered during that time are ignored by the model. The outputs sampled at the assertion edge still belong to the traffic before the reset.

``safe_error`` must equal the model's error summary, and ``safe_fatal`` the fatal fault, at every ``clk_safe`` edge once the level has been steady for 40 ns (three ``clk_safe`` cycles plus the read pipeline). Both must be 0 while ``rst_safe_n`` is low, and 31 ns after ``scan_en`` rises.

Runs
----

All runs together take about 1.5 s on the RTL, and each has a watchdog of 20,000 ``clk_noc`` cycles. ``+period_ns`` is appended to each.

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
     - All five inputs into E. Four VCs of W into four outputs. Three inputs of class 0 (one VC) into N with slow credits. All inputs into L with 4 credits per VC, random credit delays and configuration reads.
     - Round robin (each input at least 10% of a shared output, each VC at least 15% of its input), ``VC_MAP``, packet atomicity on an output VC, credits under backpressure. DR-6.
   * - ``+test=packets``
     - Back-to-back one- and two-flit packets on W VC 0 and L VC 1 to changing outputs and destinations, alone and against streams into the same outputs.
     - Output port and rewritten ``port`` field of each packet. DR-6.
   * - ``+test=ecc``
     - Single errors in each of the 64 bits of word 0 of heads, of bodies and tails, and of word 1. Both words with a CE. Double errors in payload, in a head's word 0 (with its body) and in the type bits of a body and a tail. Heads with port 5, 6 and 7. Special-UE words in word 0 and word 1. Requests with a UE. Counter and trap reads and clears in the cycle before, of and after an error.
     - Correction, routing from corrected fields, special-UE marking, all counters and traps read back, ``THRESHOLD`` against ``STATUS`` and ``safe_error``, responses decoding clean. DR-3, DR-7, DR-8, R2-2.
   * - ``+test=retry``
     - Permutation traffic on VCs 0 to 2 with ``VC_MAP`` class c to VC c (class 3 to VC 2 or 3). One ``INJECT`` once on E, then 20 in a row on N, E, S and W, all with the target output busy.
     - No loss, repeat or reorder of flits or credits across a mismatch that follows a committed flit, ``MISMATCH`` (one and twenty mismatches), 300 flits in 300 cycles on every output afterwards, and exactly 16 flits into each output VC while the sinks hold their credits. DR-1, DR-2, R2-1.
   * - ``+test=fatal``
     - ``INJECT`` every flit on E under traffic. Then ``scan_en`` high for 80 ns. After a reset, ``INJECT`` stuck valid on W of an idle router. After another reset, a flit with both words uncorrectable. A last reset and traffic.
     - ``STATUS``, ``MISMATCH``, ``UE_COUNT`` read after the fatal fault, no data flit and no data credit after it, ``safe_fatal``, both safety outputs low with ``scan_en`` high, recovery after ``rst_noc_n``. DR-5, DR-13, R2-2, R2-5.
   * - ``+test=config``
     - Reads of every register and of unused addresses after reset, a data packet queued on L VC 0 before ``run``, writes of all ones and of patterns, ``run`` set, the locked writes, data on every port and VC.
     - Reset values, unused bits, ``run`` set-only, ``NODE`` and ``VC_MAP`` locked while ``run``, a kind-0 flit on VC 3 returned unchanged, 16 configuration credits within 60 cycles of reset and no data credit before ``run``. DR-7, DR-12, R2-3.
   * - ``+test=reset_noc``
     - Traffic with errors, then ``rst_noc_n`` alone for 6 cycles with random flits and credits on every pin, then a request on the first configuration credit and a data flit on the first data credit of each port.
     - Quiet outputs in reset, register reset values, ``safe_error`` falling, the access in the first cycle that the protocol allows. DR-4, R2-3.
   * - ``+test=reset_safe``
     - ``rst_safe_n`` alone twice in mid-traffic, once with the summary set and once while a UE arrives.
     - Safety outputs low while it is low and back within five ``clk_safe`` cycles of the pin rising, traffic at full rate throughout.
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - Random node, ``VC_MAP`` and ``THRESHOLD``, local credits of 2 to 16, random credit delays and holds, traffic on legal XY turns with 6% errors, random counter reads and clears, one injection among the errors and three on clean traffic.
     - Everything above, ``MISMATCH`` counting three injections.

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
DR-13      ``test=fatal`` for the effect of ``scan_en`` on the safety outputs. The shift
           itself is for the scan shift simulation.
R2-1       ``test=retry`` (credits arrive in mismatch cycles, and the capacity check follows)
R2-2       ``test=ecc`` (uncorrectable word 0 of a body and of a tail), ``test=fatal``
R2-3       ``test=config``, ``test=reset_noc``
R2-4       Not seen from the pins. The lockstep copy separation check on the netlist covers it.
R2-5       ``test=fatal`` (stuck valid on an idle router)
R2-6       Not covered by the testbench, because the committed state cannot be upset from the pins
=========  ==================================================================================

DR-9, DR-10, DR-14 and DR-15 are timing, clock tree, floorplan and power grid findings and have no bench run.

Where the specification leaves a choice
---------------------------------------

We settled these points as follows. Each is the least the specification allows, so a router that follows it passes.

- The slot address in ``ERROR_TRAP`` is not checked, because the specification does not say how slots map to addresses.
- When both words of one flit have errors and the trap is empty, either word may be the one trapped.
- The retry count that ``MISMATCH`` keeps for its first mismatch may be 0 or 1. The RTL gives 1.
- A persistent fault must count at least four mismatches, because the replay timing is not fixed.
- A received special UE in word 0 of a head counts as uncorrectable, so the head goes to L unchanged. The class of such a head cannot be read, so any VC of L but VC 3 is accepted.
- Whether a flit with both words uncorrectable is counted is not stated. After such a flit the error summary is not checked until the next reset.
- Configuration requests carry ``port`` = 0, so it does not matter whether the router rewrites it.
- A configuration response and a data flit that are read in the same cycle leave in the same cycle. The bench orders counter events by the cycle in which flits leave.
- ``STATUS`` may show the old error summary for up to three cycles after a change.
- After ``rst_safe_n`` rises, the safety outputs must show the current levels within five ``clk_safe`` cycles, two for the release and three for the synchroniser.
- A router's first initial credit may be seen from the third ``clk_noc`` edge after the edge at which ``rst_noc_n`` is first high. The strict reading of "the third cycle after release" would allow it one edge later.
- After a ``STATUS`` response shows the fatal fault, no data flit may leave on any output, L included, and only L VC 3 may return credits.
- Round robin is checked only as a share. Each of five inputs must get at least 10% of a shared output, and each of four VCs at least 15% of its input.

Not covered by the testbench
----------------------------

- An upset of the committed state and a difference between the two committed copies (R2-6), and logic shared by the two copies (R2-4).
- A grant mismatch (``MISMATCH`` bit 1 = 0), because ``INJECT`` acts only on the output registers.
- ``NUM_VCS`` other than 4.
- Counters reaching their saturation value of 255, which needs longer runs than the budget allows.
- The exact cycle from which ``THRESHOLD`` and ``INJECT`` act.
- Flits sent without a credit, which the router does not detect by its specification.
- Unknown values, because Verilator has two states. The four-state reset simulation covers them.

Results on the RTL
------------------

These are from the RTL as it stood at the last run, built with ``verilator --binary --timing`` from ``rtl/*.sv``, ``sim/*.v`` and ``tb/*.sv``.

=========================  ======  =========  ======  =========================================
Run                        Cycles  Wall time  Result  Errors
=========================  ======  =========  ======  =========================================
``test=workload``          1,202   0.09 s     pass
``test=contention``        3,996   0.24 s     pass
``test=packets``           923     0.06 s     pass
``test=ecc``               1,476   0.08 s     fail    counter read after an error (3)
``test=retry``             2,675   0.20 s     pass
``test=fatal``             1,169   0.07 s     pass
``test=config``            609     0.03 s     pass
``test=reset_noc``         945     0.07 s     pass
``test=reset_safe``        670     0.05 s     fail    safety outputs during ``rst_safe_n`` (2)
``test=random +seed=1``    3,183   0.21 s     pass
``test=random +seed=2``    4,067   0.27 s     pass
=========================  ======  =========  ======  =========================================

The workload prints ``FIGURE flits_per_kcycle 1000`` and ``FIGURE latency_cycles 7``, so both goals are met. The retry run reads 1 and then 20 mismatches from ``MISMATCH``, and every output VC takes exactly 16 flits after the retries. The fatal run reads ``MISMATCH`` as 0x042B after the persistent injection on E and 0x0433 after the stuck valid bit on W, four mismatches each. Two rules of the interface specification are missed:

- A counter read misses an error read one cycle before it. In ``test=ecc`` at edge 1225, a CE flit from N left on S at edge 1224 and the ``CE_COUNT`` read of port N left at edge 1225, so they were read in consecutive cycles. The read returned 2 and the model expects 3, because section Error code counts an error when its flit is read and section Where requests meet allows the old value only in the same cycle. Edges 1345 and 1375 show the same on port L, and ``+test=random +seed=12`` hits it on port S.
- ``rst_safe_n`` does not clear the safety outputs at once. In ``test=reset_safe`` it fell at 289.975 ns and ``safe_error`` stayed 1 until the ``clk_safe`` edge at 298.377 ns. Section Resets requires both outputs to be 0 while the reset is asserted.

An earlier state of the RTL also sent data packets bound for L on L VC 3, which section Configuration keeps for configuration responses. Every run caught it, and ``test=retry`` saw 16 data flits enter L VC 3 while the local sink held its credits.

Three stand-ins for the router, kept outside the repository, showed that the checks fire. One drives nothing, and every run fails on it. One is a behavioural router that follows the specification, and every run passes on it. Variants of it that lose a credit every 97 cycles, flip one data bit, write ``THRESHOLD`` one too high or take the type from an uncorrected word 0 each fail the runs that exercise the fault.
