Gaillardia-RTR specification
============================

Gaillardia-RTR is one tile of the chip's 4x4 mesh. It is a five-port, input-buffered virtual-channel router with credit flow control and lookahead XY routing. Each port moves one 128-bit flit a cycle, which is 102.4 Gb/s a port at 800 MHz. Each flit carries two SEC-DED codewords that each router checks again, so the data path is covered by the code. The control is covered by lockstep. The allocators, the crossbar and the output registers exist twice, their registers are compared in each cycle one stage before the pins, and a mismatch is recovered by a retry from the last committed state. A mismatch that persists raises a fatal fault towards the safety island.

The block is hardened once, flat, on ASAP7, and is signed off at the aged slow corner (SS, 0.63 V, 100 C, with 5% OCV and a further 7% late derate on cell delays for aging). What is seen at the pins is in the interface specification and is not repeated here. Figures marked *estimate* are derived from the plan's numbers and the kit's Liberty tables, not from a run.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Instance
     - Holds
   * - ``u_input_n``, ``u_input_e``, ``u_input_s``, ``u_input_w``, ``u_input_l``
     - The ``P_rx_*`` input register and the ``P_rx_crd_*`` credit pin register of the port. The header check and route rewrite of IN. A write pointer and a packet port for each VC, and a slot table with one entry per slot (type, this router's output port, class and a first-read flag). Two ``fakeregfile_64x64`` macros behind the SRAM wrapper, ``u_sram_word0`` and ``u_sram_word1``, one for each codeword. Two decoders with correction on read, the read register, and the port's error counters and error trap. The initial credit return. ``u_input_l`` also holds the configuration request and response tables and executes the requests.
   * - ``u_switch_a``, ``u_switch_b`` (module ``rtr_switch``)
     - Copy A and copy B. Switch allocation, separable and round robin, with VC allocation folded into it. The read pointers, output VC state, credit counters and arbiter pointers, each in a speculative and a committed version, and the commit record. The 5x5 crossbar (128 bits and sideband) and the grant and output registers.
   * - ``u_lockstep``
     - The compare of the two copies and the stall. The retry count, the committed-state check, mismatch injection, the mismatch trap and the sticky fatal fault.
   * - ``u_tx_pins``
     - The ``P_tx_*`` pin registers of all five ports, loaded from copy A, and the ``P_tx_crd_*`` input registers.
   * - ``u_config``
     - The configuration registers, the register read multiplexer, the registered clears of the counters and traps, the error summary, and the held error level (``error_level``) for ``u_safety``.
   * - ``u_safety``
     - The two ``clk_safe`` synchronisers for the fatal and error levels, with the ``scan_en`` gating in front of them.
   * - ``u_reset_noc``, ``u_reset_safe``
     - The reset synchronisers of ``rst_noc_n`` and ``rst_safe_n``.

The input units, ``u_tx_pins`` and ``u_config`` exist once. A flit that is upset after its last decode is corrected by the next router, so only control needs the second copy. Clock gates, synchronisers and the SRAMs sit behind wrappers.

Each flit travels through a copy with a sideband: its input port, its input VC, its output VC, and two flags that say whether it opens or closes a packet on that output VC. The grant register holds the same fields and the slot address. The sideband is compared with the flit.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - Cycle
     - Stage
     - Work
   * - 0
     - link
     - Flit on the ``P_rx_*`` pins.
   * - 1
     - IN
     - Input register. Syndromes of both words and correction of the header fields. Next router's port written into word 0 with an incremental check-bit update. Slot table written, and in ``u_input_l`` the request table. The SRAM write is presented and captured at the end of the cycle.
   * - 2
     - FE
     - Front entries in both copies. Each copy looks up the slot table at its speculative read pointer and at the slot after it, and registers the entry of the flit that will be at the front of each VC. A flit written at the end of IN is first seen here.
   * - 3
     - SA
     - Switch allocation, with VC allocation folded in, in both copies, from the front entries and the speculative state. The speculative read pointer moves, and the grant register takes the slot address.
   * - 4
     - RD
     - The slot address in copy A's grant register goes to both SRAMs of the input, which sample it at the end of the cycle. The stall cancels the read at the EC valid bit, and the SRAMs read anyway. ``u_input_l`` loads the request fields and the kept response data of the slot.
   * - 5
     - EC
     - SRAM data (218 ps typical clock to output) through the two decoders into the read register. Configuration requests executed. Error flags registered.
   * - 6
     - ST
     - Crossbars A and B into output registers A and B.
   * - 7
     - CMP
     - Compare, then commit or stall. Pin registers load from copy A.
   * - 8
     - link
     - Flit on the ``P_tx_*`` pins.

A head that meets no contention leaves eight cycles after it arrived, against the limit of nine. RD and EC together are the read stage. A flit can be granted two cycles after IN at the earliest, because its front entry is loaded from the slot table in the cycle after the write. A flit that has already waited behind others loses nothing to FE, because its entry is loaded in the same cycle in which the flit ahead of it is granted.

Three things happen a cycle after the stage that causes them, to keep them off the critical paths. Error flags found at EC are counted in the next cycle. The committed state moves in the cycle after CMP, from a registered commit record. A restore acts in the cycle after the mismatch (see Checkpoint and retry).

VC allocation is folded into switch allocation. For each traffic class, each output offers one open output VC (free, with a credit, and not reserved) that the class may use, chosen by round robin. Only one head can win an output in a cycle, so the winner of the output stage takes the VC offered to its class, and a head that loses holds no VC. Body and tail flits use the output VC that their input VC holds. Any flit at the front of an input VC that holds no output VC starts a packet, and each flit on the local configuration VC is a packet of its own.

The input stage picks one VC of its input from registered state alone. A VC is eligible only when its front entry is valid. A VC that holds no output VC is then eligible when the output of its entry has an open VC that the entry's class allows, and a VC that holds an output VC when that output VC has a credit. Until run is set, only the local configuration VC is eligible. Run and the fatal fault reach the allocators through a register in each copy, so they act there one cycle late.

The speculative credit counters are charged from the grant registers in the cycle after the grant, so no adder follows the arbiters. The allocator reads a credit flag instead, which counts the grants of its own cycle and is exact in every cycle.

Each copy keeps a front entry for each input VC: a valid bit, the output port of the flit at the speculative read pointer, the output VCs that its class allows, and its tail flag. The next entry is computed in every cycle beside the allocation, from registers alone. The copy looks up the slot table at its own read pointer and at the slot after it, and finds from the input unit's write pointer whether the VC holds at least one flit and at least two. Each pointer carries a wrap bit, which changes whenever the pointer passes the last slot of its VC. The VC holds at least one flit when the two positions differ or the two wrap bits differ, so equal positions with different wrap bits mean a full VC of S flits. It holds exactly one flit when the write position is one past the read position. The grant of the VC then selects the entry after the pointer, valid with at least two flits, or the entry at the pointer, valid with at least one. The grant reaches only this last select, so the slot tables and write pointers in the input units stay off the allocation path. An occupied slot is never written, so an entry stays good until a grant or a restore moves the pointer.

The configuration VC has a fixed entry (output L, VC V - 1, head and tail), and only its valid bit is loaded in the same way. The output port of a body or tail flit is written into the slot table at IN as the port of the last head on its VC.

The compare sees two stages in each cycle: the grant registers of the flits in RD (18 bits an input with the valid bit) and the output registers of the flits in CMP (140 bits an output), 790 bits in all. The slot address is part of the grant register, so a read address that differs between the copies is caught in RD. The SRAMs still read copy A's address in that cycle, but the stall clears the EC valid bit and the data of the wrong slot is never used.

A correct read address never names the slot that IN writes in the same cycle, because an occupied slot is never written. An upset read pointer in copy A can name it. The kit gives the macro only an abstract model, which does not define a read and a write of one address in one cycle. We take it that the write completes (an estimate until a full macro model is available). The read data is not used, because the grant compare stalls on the wrong address.

Credit loop and buffer size
---------------------------

A VC can stream alone only if it holds enough credits to cover the time from spending a credit to spending it again. We trace a flit F sent on output VC v and the credit that its slot returns, with both routers free of contention.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Cycle
     - Where
     - Event
   * - 0
     - our ``P_tx``
     - F on the link. Its credit was spent in our SA in cycle -5.
   * - 1
     - neighbour IN
     - F in the neighbour's input register and written to its SRAMs.
   * - 2 to 6
     - neighbour FE, SA, RD, EC, ST
     - F's front entry loaded, then F granted, read, decoded and switched.
   * - 7
     - neighbour CMP
     - F passes compare, its slot frees and the credit loads into the neighbour's credit pin register.
   * - 8
     - link
     - Credit on the neighbour's ``P_rx_crd``, which is our ``P_tx_crd``.
   * - 9
     - our input register
     - Credit in our ``P_tx_crd`` input register. It is added to both counters of v at the end of the cycle.
   * - 10
     - our SA
     - The credit flag shows the credit and a flit on v is granted.
   * - 11 to 14
     - our RD, EC, ST, CMP
     - That flit is read, decoded, switched and compared.
   * - 15
     - our ``P_tx``
     - That flit on the link.

A credit spent in cycle -5 is spent again in cycle 10, so the loop is 15 cycles and a VC needs 15 credits (15 slots at the receiver) to send a flit in each cycle. The flit that waits for the credit at our input is already at the front of its VC, so FE adds to the loop only at the neighbour. There is no bypass from the credit input register to SA. The 64 slots of an input are split into S = 64 / ``NUM_VCS`` slots a VC, rounded down.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - ``NUM_VCS``
     - S
     - One VC alone
   * - 3
     - 21
     - Streams, with 6 slots to spare.
   * - 4
     - 16
     - Streams, with 1 slot to spare.
   * - 5
     - 12
     - 12 flits in 15 cycles (800 per 1,000). Each traffic class must map to at least two output VCs, and the workload must use them.

This build uses ``NUM_VCS`` = 3 (see Size), so S = 21. VC v holds slots 21v to 21v + 20 in both SRAMs of its input, and slot 63 is not used. On the local port VC 2 is the configuration VC, and on output L it carries configuration responses only, so L has two data VCs and each mesh output three.

An input that sends to L on all three of its data VCs therefore meets one output VC fewer than it has, and reaches about 998 flits in 1,000 cycles rather than 1,000 (an estimate, not from a recorded run). Only that corner case is short. The permutation of the workload run meets 1,000.

On the local port the loop is seven cycles plus the time that the network interface takes to return a credit. A network interface model that puts each credit on ``l_tx_crd`` within nine cycles of the flit on ``l_tx`` lets one VC stream alone.

Checkpoint and retry
--------------------

Each copy keeps its allocation state twice. The speculative version moves with grants and drives allocation. The committed version moves only with flits that pass compare and is the checkpoint.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - State (in each copy)
     - Speculative version changes
     - Committed version changes
   * - Read pointer of each input VC
     - at a grant
     - in the cycle after the flit passes compare
   * - Output VC state (owner or free) and the output VC held by each input VC
     - when a head is granted, and when a tail is granted
     - in the cycle after that head or tail passes compare
   * - Credit counter of each output VC
     - -1 in the cycle after a grant, +1 for each credit received
     - -1 in the cycle after the flit passes compare, +1 for each credit received
   * - Last-winner pointers (VC offer, input stage and output stage)
     - at a grant
     - in the cycle after the flit passes compare, to the winner that its sideband records

**Commit.** In a cycle without a mismatch, each valid flit in copy A's output registers passes compare. Its slot frees, and its credit goes to the upstream sender through the credit pin register of its input port. Each input sends at most one flit a cycle, so each port returns at most one credit a cycle. A returned slot credit takes the credit pin register before an initial credit. Each copy registers a commit record (the valid bits and sideband of the flits that passed), and its committed state moves from that record in the next cycle. The stall therefore reaches only the five valid bits of the record, not the committed registers.

**Restore.** In a mismatch cycle ``u_lockstep`` raises the stall, which in the same cycle:

- clears the valid bits of the grant, read and output registers and of the commit record in both copies, rather than holding them, because a held register would mismatch again
- cancels the buffer reads of the RD stage at their EC valid bits
- clears the flit valid bits of the pin registers and holds back the slot credits of that cycle, so nothing is sent twice (initial credits still leave, rule 10)
- increments the retry count and the mismatch counter, and traps the first mismatch since the trap was cleared

In the next cycle each copy loads its speculative state from its own committed state. The restore is taken from a registered copy of the stall, so the selects of the speculative state are off the one-cycle path. The grants made in that cycle come from the stale state and are dropped. The restore also clears every front entry, and the entries reload from the restored pointers in the second cycle after the mismatch. Allocation goes on in the third cycle, and the first replayed flit reaches CMP seven cycles after the mismatch. The flits are read again from the SRAMs, which still hold them because a slot frees only after its flit passes compare, and they leave in their original order. The input registers and the SRAM writes ignore the stall.

**Compare to stall.** Each of the ten banks (five output register banks and five grant banks) has its own XOR and OR reduction next to its registers, gated by the bank's valid bit. One final OR of the ten bank results gives the stall. The stall drives only these endpoints, about 150 flops (a count from the RTL):

- the valid bits of the grant, read, output and commit-record registers of both copies, and each copy's registered copy of the stall
- the flit valid bits of the pin registers, and ``commit_valid`` to the credit pin registers and the initial credit counters of the input units
- the EC valid bits of the five input units
- the retry count, the mismatch trap and counter, the fatal fault and the armed injection in ``u_lockstep``

An earlier version of this design held the state registers through about 60 clock-gate enables instead. A gate's enable needs about 130 ps of setup against the clock at its flops (DR-10), and the gates would have taken the stall to every speculative flop in the same cycle. The restore now goes through D-input multiplexers, a cycle later from a register, so neither a clock gate nor the speculative state is on the one-cycle path. Timing is under Timing budget.

Configuration
-------------

Configuration requests arrive on the local input on VC ``NUM_VCS`` - 1 (VC 2 in this build). They go through the allocators, the crossbars and the compare like traffic, always to output L on VC 2. That output VC is kept for them and is not given to data packets, whatever ``VC_MAP`` says, so a data packet left half sent on L cannot block a response.

At IN, ``u_input_l`` stores the corrected fields of each request in a request table with one entry for each of the 21 slots of VC 2. An entry holds about 50 flops: whether the flit is an executable request, the write bit, the address, the write data, and the check bits of word 1 computed with its data field at zero. At RD the entry of the granted slot is loaded into a register. At EC the request executes if both words read back without an uncorrectable error and the slot's first-read flag is set (``cfg_first``). A write is applied to the register at the end of EC. The register's value after the request is merged into word 1, with the table's check bits updated for the data field, and the flit then leaves on ``l_tx`` as the response. The register access and the check-bit update start from flops rather than from the SRAM decoders, so the merge fits in EC. At the first execution the merged value is also written into a response table, one 32-bit word for each slot, which is loaded beside the request entry at RD. A replay executes nothing and merges that word in place of the register's value, so its response carries the data of the first execution. The request and register formats are in the interface specification, sections Configuration and Registers.

A write executes once, at the first read of its slot whose EC valid bit is set (rule 8). The first-read flag is the one that counts the slot's errors (rule 7), so a request and its errors follow the same rule. A replayed request returns its response again without executing, so:

- A clear that is replayed does not clear again, so ``MISMATCH`` keeps the mismatch that caused the replay and ``UE_COUNT`` a UE counted after the clear. The error summary and ``safe_error`` stay high for that UE.
- ``INJECT`` takes its new value at EC. The read register marks the response of an ``INJECT`` write (``read_inject``), and ``u_lockstep`` arms the injection only from that response, in the cycle after it passes compare, with the mode, port and bank decoded from its data field. A write whose response mismatches arms nothing until its replayed response passes, so each write arms one injection. A mode 1 injection ends after the entry that it inverted. ``u_config`` counts the executed ``INJECT`` writes whose responses have not yet armed an injection (``inject_waiting``), and it returns the mode field from 1 to 0 only when an injection acts while that count is zero, so an injection armed by an earlier write leaves the field alone.

A ``VC_MAP`` class written as zero keeps its old map, so that no class is left without a VC.

``INJECT`` bit 7 selects the grant register of an input instead of the output register of an output. A flip inverts bit 0 of the bank's word on copy B's side (the flit's bit 0, or the grant's tail flag), and a stuck valid bit ORs into copy B's valid bit of the bank, so each of the ten compare banks can be made to mismatch from the pins.

The error counters and error traps sit in the input units, and the mismatch trap in ``u_lockstep``. ``u_config`` reads them through its read multiplexer, and its clears reach them through registers, one cycle after the request executes.

Error code
----------

The code, the special-UE syndrome and the counter and trap fields are in the interface specification, sections Error code and Registers. The decoders work in two places.

At IN, each input unit decodes both words and uses only the corrected header fields of word 0 and ``type_copy`` of word 1. These drive routing and the slot table. The next router's port is computed for the header as received and for each single-bit flip of its port and destination bits, ten results in all, and the correction only picks one. We did this for timing, so that the route compares do not wait for the syndrome. Only the port field and the check bits of word 0 change. The new check bits are the received ones, updated for the bits in which the corrected old port and the new port differ, so any other error stays in the stored word and is seen on read. Nothing is counted at IN.

At EC, two full decoders in each input unit (ten in the router) decode both words of each flit read from the buffer. A CE is corrected and the corrected codeword is forwarded. A UE is counted, trapped and forwarded with the special-UE marking. A special UE is counted as forwarded and passed on unchanged. The decoders and read registers sit at their SRAM pair, not in the middle of the die.

The error flags of a first read are registered and counted in the next cycle, which keeps the counters off the path from the SRAM through the decoders. The counts that ``u_config`` reads include the flags still waiting, so a read in the cycle after the flit's read already sees them. The trap is loaded from the same registered flags at the end of that cycle. When both words of one read have errors, word 0 is trapped. ``u_config`` registers the error summary from the counts as it reads them, and applies a registered clear that has not yet reached its counter, as the read data does, so an error that a clear wins over never raises the summary.

This follows the practice described in "RAS design for the IBM eServer z900", section Cache: errors are corrected when the data is fetched, the failing location is trapped for later analysis, and data with an uncorrectable error is marked so that later readers know it was already bad. The lockstep and retry follow section Processor subsystem of the same paper, in which a processor carries duplicated execution engines, a difference between them sends it back to its last checkpoint, and repeated failure stops it.

Design rules
------------

Rules 1 to 9 close the failing cases listed in the design review, and rules 10 to 12 close the counterexamples that the protocol models found (``doc/models.rst``, section Counterexamples and rule changes). Each is a rule of the design that the RTL, the models and the bench hold to.

#. A credit received on ``P_tx_crd`` is added to both the committed and the speculative counter of its output VC in the cycle that it leaves the input register, a mismatch cycle included. A restore sets the speculative counter from the committed counter after that addition, so it rolls back only the decrements of flits that had not passed compare.
#. A flit repeats its type in word 1 (``type_copy``). IN takes the type from word 0 when word 0 is correctable and from ``type_copy`` otherwise, so a body or tail flit with a bad word 0 follows its packet and a tail still frees its output VC. A flit with both words uncorrectable, found at IN or at EC, raises the fatal fault.
#. After ``rst_noc_n``, only the local configuration VC returns its credits. The other VCs of all ports return their S credits once run is first set, at most one a cycle on each port. Run can only be set, and stays set until ``rst_noc_n``. ``NODE`` and ``VC_MAP`` are locked from then on, so data flits are routed only with the final coordinates and maps.
#. ``u_switch_a`` and ``u_switch_b`` are synthesised as two separate, kept hierarchies of ``rtr_switch`` (``flow/synth_keep.tcl``), with no optimisation across their boundaries. ``scripts/lockstep_check.tcl`` checks each netlist from synthesis onward and shows that no gate of one copy drives a pin of the other. The copies share only their inputs, which come from outside both. The ``clk_noc`` tree is one of those inputs, so its buffers count as outside both copies even where the tree builder names them in a copy's hierarchy, as long as they drive only clock pins and other tree buffers.
#. Each mismatch counts as a failed retry, whether or not a valid flit is present. The count clears when a flit passes compare, or after 8 cycles in a row without a mismatch. The mismatch that finds the count at 3 raises the fatal fault. A replayed flit reaches CMP seven cycles after the mismatch that restored it, after six clean compares, so a replay that fails again finds the count of the previous try still standing. The limit of 8 leaves one cycle of margin.
#. Each copy keeps its committed state, and ``u_lockstep`` compares the two in each cycle through a registered check. The committed registers are XORed and reduced into one flop, and the fatal fault follows from that flop a cycle later. The check is outside the one-cycle stall path. A difference raises the fatal fault, because no clean checkpoint is left to retry from.
#. The errors of a buffer slot are counted and trapped only on the first read after the slot was written. The slot's first-read flag is set by the write and cleared at EC by a read of the slot whose EC valid bit is set. A read that the stall cancels at RD leaves the flag set, so the replay counts the errors. A flit that was already counted is corrected again on replay without being counted twice.
#. A configuration write acts at the read stage, ahead of the compare, and only at the first read of its slot whose EC valid bit is set. A replay returns the response without executing the write again, so a replayed clear keeps the mismatch or error that caused the replay.
#. Mismatch injection acts on copy B's side of the compare, inside ``u_lockstep``, on any of the ten banks (five output registers and five grant registers). Only the response of an ``INJECT`` write arms it. Both copies stay identical instances of ``rtr_switch`` with no test logic inside, and an injected fault cannot reach the pins.
#. A mismatch does not cancel an initial credit. The stall holds back only the slot credits of flits that did not pass compare, so an initial credit leaves in its cycle whatever the compare does.
#. The first initial credit leaves in the cycle that the interface specification gives (section Link protocol). A two-cycle counter after the reset synchroniser holds the initial return until then, because a link partner can leave reset up to two cycles later and would drop an early credit.
#. The speculative read pointer moves at SA, and the grant register carries the slot address. RD sends that address to the SRAMs with the grant valid bit alone as the read enable, and the grant compare covers it. The stall cancels the read at the EC valid bit, and every use of the read data needs that bit.

With rule 5, a fault that mismatches in each cycle (mode 3 of ``INJECT``) raises the fatal fault on its fourth mismatch. Where flits of other outputs pass compare between two retries, the count is cleared and a persistent fault can take more mismatches to reach the fatal fault.

Fatal fault
-----------

The fatal fault is a sticky level in ``u_lockstep``. It is raised in the cases of rules 2, 5 and 6. When a mismatch raises it, that cycle clears the pipeline as any mismatch does. From then on:

- the stall is no longer raised, so copy A runs alone and the compare and the committed-state check are ignored
- only flits of the local configuration VC pass to the pins, so no mesh traffic is sent and data to L stops
- only the local configuration VC returns credits
- configuration requests are answered, so the mismatch trap and the error traps can be read

The allocators see the fatal fault a cycle late. A data flit granted in that cycle goes on to CMP and is held back there, like every other data flit still in flight. Only ``rst_noc_n`` clears the fatal fault.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Period
     - Use
   * - ``clk_noc``
     - 1.25 ns
     - All flops except those of the ``clk_safe`` synchronisers. It is the LPDDR5-6400 command clock, so the fabric shares one domain with the memory controllers.
   * - ``clk_safe``
     - 10 ns
     - Asynchronous to ``clk_noc``. Only the two synchronisers in ``u_safety`` and ``u_reset_safe``.

Only the fatal and error levels cross. Each comes from a single ``clk_noc`` flop on the scan chains (the fatal flop in ``u_lockstep``, the ``error_level`` flop in ``u_config``). ``error_level`` is high while the error summary is high and for 16 cycles after it falls. ``clk_safe`` samples only once in eight ``clk_noc`` cycles, so a shorter summary could fall between two samples, and the hold gives every rise at least two samples. In ``u_safety`` each level is ANDed with the inverse of ``scan_en``, so that shifting cannot pulse the safety outputs, and then passes a two-flop synchroniser in ``clk_safe`` that drives ``safe_fatal`` or ``safe_error``. The synchroniser sees one flop through one gate, whose other input is static in functional mode.

Each reset is asserted asynchronously and released through a two-flop synchroniser in its domain. The reset synchroniser flops and the ``clk_safe`` synchroniser flops use the kit's flop with asynchronous reset (``DFFASRHQNx1``), which is allowed because they are off the scan chains. The other flops are reset synchronously from the synchronised reset, because ASAP7 has no scan flop with an asynchronous reset. Only control flops have a reset. Flit data and SRAM contents do not.

The interface specification, section Resets, gives what each reset does at the pins. Inside the router:

- ``rst_noc_n`` alone resets the ``clk_noc`` flops at the first edge after assertion. The input registers and the credit input registers load their valid bits as 0 and the SRAMs are not written while it is held, so no port accepts a transfer. Pointers, counters, traps, registers and the fatal fault return to reset. The sticky fatal and error levels fall, and the ``clk_safe`` side follows within three of its cycles without being reset. After release, the configuration credits of the local port are returned one a cycle, starting in the cycle of rule 11.
- ``rst_safe_n`` alone clears the two ``clk_safe`` synchronisers at once, so both safety outputs fall. Nothing in ``clk_noc`` is affected. After release the synchronisers pass the current levels again.

Scan
----

The router has full scan in ``clk_noc`` with eight chains of balanced length, from ``scan_in[i]`` to ``scan_out[i]``, stitched in placement order. They shift at 100 MHz in mode ``shift``. ASAP7's ``SDFHx1`` has only a QN output, so the chains invert at each flop, and the scan shift simulation expects that. The four reset synchroniser flops and the four ``clk_safe`` synchroniser flops stay off the chains. ``scan_en`` drives the ``SE`` pin of each clock gate, so all gated clocks run while shifting. The SRAMs are not scanned. The chain length follows from the flop count of the first synthesis and is recorded with that run.

Clock tree
----------

The ``clk_noc`` nets above the leaf buffers are routed on M6 and M7, apart from pin access, and only leaf nets use lower layers. The trunk enters at the ``clk_noc`` pin on the west edge and runs to the middle of the die, where it branches to the middle region and to the five input units. The tree is built for 50 ps of clock transition.

- Each of the 20 SRAM clock pins (``wclk`` and ``rclk`` of ten macros, 25 fF each) has a leaf buffer of its own. The SRAM clock is built to arrive about 20 ps before the clock of the flops that launch into the SRAM at FF. That early arrival counts towards the 50 ps of hold that the macro inputs need at every corner and gives the read stage 20 ps more. A later SRAM clock would add its skew to the hold need instead (DR-9).
- Each clock gate (``ICGx1`` behind the clock-gate wrapper) drives a leaf buffer, because an ``ICGx1`` can drive only about four flops within 50 ps. The gated nets are listed for the tree builder, so that their above-leaf parts are built and routed as clock nets (DR-10). No gate enable depends on the stall.
- ``clk_safe`` reaches six flops near its pin on the west edge and needs no trunk.

Floorplan
---------

The block is one flat, square level. The plan sized it from an estimated instance count:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Placed instances (estimate)
     - about 48,000
   * - Standard cell area (estimate)
     - 6,000 to 7,500 um2
   * - SRAM area, 10 x 8.36 um x 28 um
     - 2,341 um2
   * - Starting utilisation
     - 46%
   * - Core area
     - 18,100 to 21,400 um2
   * - Core side
     - about 135 to 146 um

The 25 um keep-out takes 625 um2, about 3% of that core. Synthesis gives more (71,453 cells at ``NUM_VCS`` = 3, see Size), and the outline derived from it is in the physical design notes (``doc/flow.rst``, section Outline).

**Pins.** Each port has 268 link pins (131 flit pins and 3 credit pins in each direction).

.. list-table::
   :header-rows: 1
   :widths: 15 65 20

   * - Edge
     - Pins
     - Count
   * - North
     - ``n_*``, clear of the keep-out
     - 268
   * - East
     - ``e_*``, clear of the keep-out
     - 268
   * - South
     - ``s_*``
     - 268
   * - West
     - ``w_*``, ``l_*``, ``clk_noc``, ``rst_noc_n``, ``clk_safe``, ``rst_safe_n``, ``safe_fatal``, ``safe_error``, ``scan_en``, ``scan_in``, ``scan_out``
     - 559

The west edge carries more than twice the pins of any other edge, two SRAM pairs and the clock entry, and is the most crowded edge.

**Keep-out.** A 25 um square at the north-east corner is left for the chip's process and aging monitor. It holds no cells and no routing on M1 to M4.

**SRAMs.** The pairs sit between their port's pins and the middle of the die, upright (``R0`` or ``MY``), with their pin edge towards the logic that uses them. Decoders and read registers sit at the pin edge of each pair.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Pair
     - Place
   * - ``u_input_n``
     - under the north pins, west of the keep-out
   * - ``u_input_s``
     - above the south pins
   * - ``u_input_e``
     - beside the east pins, south of the keep-out
   * - ``u_input_w``, ``u_input_l``
     - on the west side, one above the other

**Middle.** The middle of the die holds both copies and ``u_lockstep``. Copy A is placed in a region north of the middle and copy B in one south of it, with a horizontal channel between them, so that one local defect cannot upset both copies in the same way. Each copy's grant and output registers line its side of the channel, and the compare sits in the channel (10 um tall and as wide as the middle). The XOR and OR reduction of each of the ten banks sit next to the bank, and the final OR and the stall drivers sit at the middle of the channel. The channel is at the height of the west and east pairs' gaps, so the west, local and east units feed both copies from its ends, and the north and south units feed the far copy across it on the vertical layers. The pin registers of ``u_tx_pins`` sit at their edges.

**Layers.** Signals use M1 to M7. M8 and M9 carry power only.

Timing budget
-------------

The constraints that the budget works against:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Value
   * - ``clk_noc`` period
     - 1,250 ps
   * - Clock uncertainty
     - 40 ps setup, 10 ps hold
   * - Setup corner
     - SS, 0.63 V, 100 C, 5% OCV, 7% late derate on cell delays
   * - Hold
     - the same aged corner, and FF without aging
   * - Maximum transition
     - 90 ps on data nets, 50 ps on clock nets
   * - SLVT cells
     - at most 32%

**Ports.** Each link pin has a register next to it. The outside budget is counted from the mean clock arrival of the port's registers, so the skew among a port's registers comes out of the inside share.

.. list-table::
   :header-rows: 1
   :widths: 25 20 25 30

   * - Port
     - Outside
     - Inside (1,250 - outside - 40)
     - Inside path (estimate)
   * - ``n_``, ``e_``, ``s_``, ``w_``
     - 550 ps
     - 660 ps
     - about 100 ps
   * - ``l_``
     - 450 ps
     - 760 ps
     - about 100 ps

The inside path is a clock-to-output and a short wire to the pin, or a short wire and a setup, so the ports are not expected to limit the design.

**Compare to stall.** The one-cycle path from the grant and output registers of both copies to the stall endpoints is the known risk. It XORs 790 bits, reduces them bank by bank and then in one final OR, and fans out across the die to the endpoints listed under Checkpoint and retry. Every endpoint is a flop D input, so neither a clock-gate enable nor an SRAM pin is on the path.

A rough static timing estimate of the RTL, with RVT cells at the slow corner, the 12% late derate (5% OCV and 7% aging) and no wires or sizing, gives the stall at 0.88 ns after the clock edge and 1.07 ns at the worst stall endpoint flop (estimate, not a flow run). The period less the 40 ps setup uncertainty leaves 1,210 ps, so wires and buffering across the die must fit in about 140 ps, less the setup of the endpoint flop. Placed and routed timing will decide. The SRAM read enables take the grant valid bit alone. A stalled read still takes place, and it is never seen because every use of the read data needs the EC valid bit. This keeps the 50 ps setup of ``ren_in`` (an estimate from the typical-only model) off the path.

**Switch allocation.** SA starts from registers of its own copy only: the front entries, the speculative state and the arbiter pointers. The chain runs from the front entry through the output VC check, the input arbiter, the output arbiter and the grant into the next speculative state. The slot tables and write pointers sit in the input units at the die edges, and their wire across the die ends in the front-entry lookup, which runs beside the allocation and meets the grant only in a final 2:1 select. After the first placement the worst paths ran from the slot tables through the lookup into the allocation, about 26 cells deep with about 300 ps of wire, and ended 520 ps short. FE takes that lookup out of the allocation cycle.

**Read stage.** EC holds the SRAM's clock to output, a full decoder and the read register. The clock to output is 218 ps typical. The macro has only a typical view, so at the slow corner the constraints derate it by 17% rather than the 12% of the cells (10% OCV in place of 5%, and the same 7% for aging). That gives 255 ps, and the 20 ps of early SRAM clock bring it to about 235 ps. Of the 1,210 ps left after the setup uncertainty, about 975 ps then remain for the decoder, the response multiplexer of ``u_input_l`` and the setup of the read register (estimate). The error counters and traps load a cycle later from registered flags. In ``u_input_l`` the register access and the response check bits start from the request register loaded at RD, so only the final multiplexer of the response follows the decoder. The EC figures rest on the typical-only SRAM model and are estimates.

Power grid and IR drop
----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layer
     - Use
   * - M1, M2
     - Rails along the standard cell rows.
   * - M5
     - Straps, which also reach the M4 supply pins of the SRAMs.
   * - M6, M7
     - Straps, spaced so that the clock trunks and the crossbar buses keep their tracks.
   * - M8, M9
     - Power only. M9 carries the bump pads.

The static drop must stay within 3% on each rail, with each SRAM taken at 2 mW and the rest of the block at the activity of the workload run.

The chip feeds this tile through bumps. Each rail's bumps sit on a 50 um pitch, each with a 16 um square pad on M9. The M9 straps are placed so that at least two straps of the rail cross each pad, and the IR analysis feeds each bump across its pad through those straps, not at one point (DR-15). At about 2 W/mm2, one feed point per bump at this pitch would read about 3.4% (estimate). Where the chip's bump grid falls on this tile is not fixed yet. The analysis takes the grid's origin at the core's lower-left corner, with the VSS bumps half a pitch from the VDD bumps, and records that assumption with the run.

Drops add through the levels of the hierarchy. Everything above the bump pads (bumps, package and board) is outside this block. We assume that the chip gives this block the whole 3%, measured from the bump pads, and covers the drop above the pads in the chip's budget. Chip integration must confirm this assumption.

Size
----

``NUM_VCS`` sets the number of credit counters and output VC states and the width of the allocators. The plan set 4 and accepted 3 to 5. We took 3 after synthesising the full RTL at 4 and at 3, in OpenROAD-flow-scripts with ``flow/config.mk`` (slow corner, Liberty areas).

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - ``NUM_VCS``
     - S
     - Cells
     - Area with SRAMs
   * - 4
     - 16
     - 78,507
     - 11,800 um2
   * - 3
     - 21
     - 71,453
     - 11,022 um2

The plan expected about 48,000 placed instances. Three VCs come nearest to it, and their 21 slots still exceed the 15-cycle credit loop. Five VCs would give 12 slots, below the loop. Three VCs save only 9% of the cells, because the size is set by the data path and not by the VC count: the two crossbars, the ten decoders, the per-slot tables and the route candidates at IN.

Verification
------------

A reference model and the self-checking top-level testbench are written from this specification and the interface specification, apart from the RTL. Two Murphi models, ``link`` (``model/link.m``) and ``retry`` (``model/retry.m``), check the credit link with replay and the pipeline's checkpoint and restore, and run with ``make model``. Scripts of the project cover what the sign-off command does not measure, among them the fault-injection bench (``scripts/fault_check.sh``) for the upsets that the pins cannot cause, the scan shift simulation (``scripts/scan_shift.sh``), the four-state reset simulation (``scripts/xcheck.sh``), the floorplan check and the lockstep copy separation check of rule 4. The runs and their results are in ``doc/verification.rst``, and the models, what they leave out and what they found are in ``doc/models.rst`` and, for configuration, below. The design review table in ``doc/design_review.rst`` names the run that covers each failing case.

Results on the RTL of 300fbfd:

- All twelve testbench runs pass in the sign-off command's bench check (``signoff run --only lock,design,bench,mutants,coverage``). The workload run gives ``FIGURE flits_per_kcycle 1000`` and ``FIGURE latency_cycles 8``. Coverage is 100% of lines and branches, and the mutant check catches 30 of 30 mutants and 19 of 20 in control logic.
- The fault-injection bench passes its 13 cases.
- ``make model`` passes. Each model run finds no error, and each of the four rules as first written gives its counterexample.
- The four-state reset simulation passes (23 control outputs known in reset and for 400 cycles after release).
- The repaired placement of this RTL meets setup at the aged slow corner on placement parasitics, with +87.6 ps on the worst path from a front entry to the speculative state (``runs/10_rtl_faults.rst``). The clock tree and the first routed pass of ``runs/08_fences_at_half.rst`` were made from the RTL of 4999eeb.

Configuration in the retry model
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The retry model checks the rule by which a configuration write executes once (rule 8) in a second run, ``retry_configuration``. There input 1 stands for the local configuration VC. Its first request clears ``MISMATCH`` and its second clears ``UE_COUNT`` of input 0, whose single-flit packet carries a UE. The model keeps the first-read flag of each slot that holds a request or the UE flit, the registered clears and the registered UE flag, as the RTL does. Beside them it keeps the two counters as the interface specification defines them, where a write executes once however often its slot is read. The invariant "each counter keeps what came after its clear" compares the two, and an assertion checks that no response passes compare before its request has executed.

What the model found:

- With a write executed at every read of its slot, as the RTL did before 300fbfd, the replayed clear acts a second time and erases a mismatch that the specification counts. In one trace a clear of ``MISMATCH`` executes at EC in cycle e and acts in e + 1. An upset makes cycle e + 2 mismatch while the clear's response is in CMP, and that mismatch is counted. The replay reads the request again and executes it in cycle e + 7, which erases the count. The trace that a run reports varies with thread timing. ``make model`` runs this rule as the variant ``retry_write_at_every_read``, which must fail the invariant (17,318 states).
- With the first-read rule no state breaks the invariant or the assertion, so a replay never erases a mismatch or a UE that came after the first execution of a clear, and every request has executed once when its response passes.

What we had to decide:

- A request in EC executes whatever the compare of that cycle gives, and the first-read flag clears at every read that reaches EC. A read that a mismatch cancels in RD never reaches EC, so the replay executes the request.
- A clear acts in the cycle after it executes and wins over a mismatch or a count of that cycle.
- Both counters count only from the first execution of their clear until its response passes compare, and hold 0 elsewhere, because no replay can clear them outside that window. Each counter saturates at 1, which is enough to show a count that was erased.

What the configuration run leaves out:

- Persistent faults and the third upset. The model stops at the fatal fault, where the RTL still answers requests, and two upsets keep the run to 181,899 states and 29 s.
- ``INJECT`` and the arming of the injection from a response (R3-4), reads and their response data, writes other than the two clears, the trap fields of ``MISMATCH`` and ``ERROR_TRAP``, ``CE_COUNT``, ``FWD_COUNT``, the error summary and ``safe_error``, and requests with an error.

The base run ``retry`` leaves configuration out as before, and its state space is unchanged (1,455,832 states). ``make model`` builds the verifiers side by side and gives the CPUs to one run at a time. With three threads (``make model THREADS=3 CPUS=12-14``) the whole target took 4 min 6 s, of which the base run took 177 s.

RTL freeze
----------

The RTL is frozen at commit 6173463, the last change to ``rtl/``. A later RTL change needs a reason
from a report, a review or a failing test. It comes with a bench step that fails on the RTL before
the change and passes on it, every earlier bench step keeps passing, and the changed RTL is laid
out again from synthesis unless the change fits an ECO.
