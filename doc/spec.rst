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
     - The port's input pin registers (``P_rx_*`` and ``P_tx_crd_*``). The header check and route rewrite of IN. A write pointer for each VC and a slot table with one entry per slot (type, this router's output port, class and a first-read flag). Two ``fakeregfile_64x64`` macros behind the SRAM wrapper, ``u_sram_word0`` and ``u_sram_word1``, one for each codeword. Two decoders with correction on read and the read register. The initial credit return. ``u_input_l`` also executes configuration requests.
   * - ``u_switch_a``, ``u_switch_b`` (module ``rtr_switch``)
     - Copy A and copy B. The VC allocator and the switch allocator, both separable and round robin. The read pointers, output VC state, credit counters and arbiter pointers, each in a speculative and a committed version. The 5x5 crossbar (128 bits and sideband) and the grant and output registers.
   * - ``u_lockstep``
     - The compare of the two copies and the stall. The retry count, the committed-state check, mismatch injection and the sticky fatal fault.
   * - ``u_tx_pins``
     - The output pin registers of all five ports (``P_tx_*`` and ``P_rx_crd_*``), loaded from copy A.
   * - ``u_config``
     - The configuration registers, the error counters and traps of each port, and the error-summary level.
   * - ``u_safety``
     - The two ``clk_safe`` synchronisers for the fatal and error-summary levels, and the two ``clk_noc`` flops that feed them.
   * - ``u_reset_noc``, ``u_reset_safe``
     - The reset synchronisers of ``rst_noc_n`` and ``rst_safe_n``.

The input units, ``u_tx_pins`` and ``u_config`` exist once. A flit that is upset after its last decode is corrected by the next router, so only control needs the second copy. Clock gates, synchronisers and the SRAMs sit behind wrappers.

Each flit travels through a copy with a sideband: its input port, its input VC, its type as IN decided it, and a flag that marks a write to ``INJECT``. The sideband is compared with the flit.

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
     - Input register. Syndromes of both words, header fields corrected, next router's port written into word 0 with an incremental check-bit update, slot table written. The SRAM write is presented and captured at the end of the cycle.
   * - 2
     - SA
     - VC allocation for heads and switch allocation, in both copies. Grants registered. A flit written at the end of IN can be granted here.
   * - 3
     - RD
     - Copy A's read pointer of the granted VC goes to both SRAMs of the input, which sample it at the end of the cycle. The stall can cancel the read.
   * - 4
     - EC
     - SRAM data (218 ps typical clock to output) through the two decoders into the read register. Errors counted and trapped. Configuration requests executed.
   * - 5
     - ST
     - Crossbars A and B into output registers A and B.
   * - 6
     - CMP
     - Compare, then commit or restore. Pin registers load from copy A.
   * - 7
     - link
     - Flit on the ``P_tx_*`` pins.

A head that meets no contention leaves seven cycles after it arrived, against the limit of nine. RD and EC together are the read stage.

A head takes part in switch allocation with the output VC that VC allocation gives it in the same cycle. A head that wins an output VC but loses the switch keeps the VC and competes again in the next cycle. Body and tail flits use the output VC that their input VC holds. A VC is eligible for switch allocation when it has a flit, an output VC and a credit on that output VC. Until run is set, only the local configuration VC is eligible.

Each copy reads the slot table with its own speculative read pointers to find the port, type and class of the flit at the head of each VC. A VC has a flit when the input unit's write pointer differs from the copy's speculative read pointer.

The compare sees two stages in each cycle: the grant registers of the flits in RD and the output registers of the flits in CMP, about 700 bits in all. Copy B's read address is part of its grant register, so a read pointer that differs between the copies is caught in RD, before the wrong slot is read.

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
   * - 2 to 5
     - neighbour SA, RD, EC, ST
     - F granted, read, decoded and switched.
   * - 6
     - neighbour CMP
     - F passes compare, its slot frees and the credit loads into the neighbour's credit pin register.
   * - 7
     - link
     - Credit on the neighbour's ``P_rx_crd``, which is our ``P_tx_crd``.
   * - 8
     - our input register
     - Credit in our ``P_tx_crd`` input register. It is added to both counters of v at the end of the cycle.
   * - 9
     - our SA
     - The counter shows the credit and a flit on v is granted.
   * - 10 to 13
     - our RD, EC, ST, CMP
     - That flit is read, decoded, switched and compared.
   * - 14
     - our ``P_tx``
     - That flit on the link.

A credit spent in cycle -5 is spent again in cycle 9, so the loop is 14 cycles and a VC needs 14 credits (14 slots at the receiver) to send a flit in each cycle. There is no bypass from the credit input register to SA. The 64 slots of an input are split into S = 64 / ``NUM_VCS`` slots a VC, rounded down.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - ``NUM_VCS``
     - S
     - One VC alone
   * - 3
     - 21
     - Streams, with 7 slots to spare.
   * - 4
     - 16
     - Streams, with 2 slots to spare.
   * - 5
     - 12
     - 12 flits in 14 cycles (857 per 1,000). Each traffic class must map to at least two output VCs, and the workload must use them.

We choose ``NUM_VCS`` = 4 and S = 16. VC v holds slots 16v to 16v + 15 in both SRAMs of its input.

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
     - when the flit passes compare
   * - Output VC state (owner or free) and the output VC held by each input VC
     - when a head wins an output VC, and when a tail is granted
     - when that head or tail passes compare
   * - Credit counter of each output VC
     - -1 at a grant, +1 for each credit received
     - -1 when the flit passes compare, +1 for each credit received
   * - Last-winner pointer of each arbiter (VC and switch allocation, both stages)
     - at a grant
     - to the winner recorded in the sideband of the flit that passes compare

**Commit.** In a cycle without a mismatch, each valid flit in the output registers passes compare. Its committed state moves, its slot frees, and its credit goes to the upstream sender through the credit pin register of its input port. Each input sends at most one flit a cycle, so each port returns at most one credit a cycle. A returned slot credit takes the credit pin register before an initial credit.

**Restore.** In a mismatch cycle ``u_lockstep`` raises the stall, which has these effects in the same cycle:

- the pin registers load as usual, but their flit and credit valid bits are cleared, so nothing is sent twice
- the valid bits of the grant, read and output registers of both copies are cleared, not held, because a held register would mismatch again
- the SRAM reads of the RD stage are cancelled and no grant is made
- the speculative state of each copy loads the committed state of the same copy
- the retry count goes up, and the first mismatch since the trap was cleared is trapped

The flits in flight are read again from the SRAMs, which still hold them because a slot frees only after its flit passes compare. They leave in their original order. The input registers and the SRAM writes ignore the stall.

The stall fans out to the hold enables of both copies, through about 60 clock gates rather than about 1,400 flop enables, and to the read enables of the ten SRAMs. The path from the compare registers to these endpoints is the critical path of the design (see Timing budget).

Configuration
-------------

Configuration requests arrive on the local input on VC ``NUM_VCS`` - 1. They go through the allocators, the crossbars and the compare like traffic, always to output L on VC ``NUM_VCS`` - 1. That output VC is kept for them and is not given to data packets, whatever ``VC_MAP`` says, so a data packet left half sent on L cannot block a response.

``u_input_l`` executes a request at the read stage. In EC the decoded word 0 gives the address and the write bit. A write is applied to the register in ``u_config`` at the end of EC. For each request the register's value after the request is merged into word 1, and the check bits of word 1 are updated incrementally from the changed bits. The flit then leaves on ``l_tx`` as the response. The request and register formats are in the interface specification, sections Configuration and Registers.

A write executes again when a retry replays it, so writes are idempotent (rule 8). Two consequences follow:

- ``INJECT`` takes its new value at the read stage, but the injection is armed only after the response of that write has passed compare (the sideband flag marks it). A replayed write to mode 1 therefore arms a single injection.
- A clear that is replayed also clears what was counted or trapped in the few cycles between its two executions.

``u_config`` sits beside ``u_input_l`` so that the read multiplexer is local. The input units and ``u_lockstep`` send their error and mismatch events to it through registers.

Error code
----------

The code, the special-UE syndrome and the counter and trap fields are in the interface specification, sections Error code and Registers. The decoders work in two places.

At IN, each input unit computes the syndromes of both words and corrects only the header fields of word 0 and ``type_copy`` of word 1. These corrected fields drive routing and the slot table. A head gets the next router's port in word 0, and the check bits are updated from the bits that changed, so any other error stays in the stored word and is seen on read. Nothing is counted at IN.

At EC, two full decoders in each input unit (ten in the router) decode both words of each flit read from the buffer. A CE is corrected and the corrected codeword is forwarded. A UE is counted, trapped and forwarded with the special-UE marking. A special UE is counted as forwarded and passed on unchanged. The decoders and read registers sit at their SRAM pair, not in the middle of the die.

This follows the practice described in "RAS design for the IBM eServer z900", section Cache: errors are corrected when the data is fetched, the failing location is trapped for later analysis, and data with an uncorrectable error is marked so that later readers know it was already bad. The lockstep and retry follow section Processor subsystem of the same paper, in which a processor carries duplicated execution engines, a difference between them sends it back to its last checkpoint, and repeated failure stops it.

Design rules
------------

These rules close the failing cases listed in the design review. Each is a rule of the design that the RTL, the models and the bench hold to.

#. A credit received on ``P_tx_crd`` is added to both the committed and the speculative counter of its output VC in the cycle that it leaves the input register, a mismatch cycle included. A restore sets the speculative counter from the committed counter after that addition, so it rolls back only the decrements of flits that had not passed compare.
#. A flit repeats its type in word 1 (``type_copy``). IN takes the type from word 0 when word 0 is correctable and from ``type_copy`` otherwise, so a body or tail flit with a bad word 0 follows its packet and a tail still frees its output VC. A flit with both words uncorrectable, found at IN or at EC, raises the fatal fault.
#. After ``rst_noc_n``, only the local configuration VC returns its credits. The other VCs of all ports return their S credits once run is first set, at most one a cycle on each port. Run can only be set, and stays set until ``rst_noc_n``. ``NODE`` and ``VC_MAP`` are locked from then on, so data flits are routed only with the final coordinates and maps.
#. ``u_switch_a`` and ``u_switch_b`` are synthesised as two separate, preserved hierarchies of ``rtr_switch``, with no optimisation across their boundaries. A check of each netlist from synthesis onward shows that no gate of one copy drives a pin of the other. The copies share only their inputs, which come from outside both.
#. Each mismatch counts as a failed retry, whether or not a valid flit is present. The count clears when a flit passes compare, or after 8 cycles in a row without a mismatch. The mismatch that finds the count at 3 raises the fatal fault. A replayed flit reaches CMP five cycles after the mismatch that restored it, so a replay that fails again finds the count of the previous try still standing.
#. Each copy keeps its committed state, and ``u_lockstep`` compares the two in each cycle through a registered check (the difference is registered, then reduced and registered again). The check is outside the one-cycle stall path. A difference raises the fatal fault, because no clean checkpoint is left to retry from.
#. The errors of a buffer slot are counted and trapped only on the first read after the slot was written. The slot's first-read flag is set by the write and cleared by that read, so a replay corrects the flit again without counting it twice.
#. A configuration write acts at the read stage, ahead of the compare, and writes are idempotent, because a retry can execute them again.
#. Mismatch injection acts on copy B's side of the compare, inside ``u_lockstep``. Both copies stay identical instances of ``rtr_switch`` with no test logic inside, and an injected fault cannot reach the pins.

With rule 5, a fault that mismatches in each cycle (mode 3 of ``INJECT``) raises the fatal fault on its fourth mismatch. Where flits of other outputs pass compare between two retries, the count is cleared and a persistent fault can take more mismatches to reach the fatal fault.

Fatal fault
-----------

The fatal fault is a sticky level in ``u_lockstep``. It is raised in the cases of rules 2, 5 and 6. In the cycle that raises it the pipeline is cleared and restored as on a mismatch. From then on:

- copy A runs alone, and the compare and the committed-state check are ignored
- switch allocation grants only the local configuration VC, so no mesh traffic is sent and data to L stops
- only the local configuration VC returns credits
- configuration requests are answered, so the mismatch trap and the error traps can be read

Only ``rst_noc_n`` clears it.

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

Only the fatal and error-summary levels cross. Each leaves ``clk_noc`` from a flop in ``u_safety`` that is off the scan chains and whose input is forced low while ``scan_en`` is high, so that shifting cannot pulse the safety outputs and the synchroniser always sees a registered source. Each then passes a two-flop synchroniser in ``clk_safe`` that drives ``safe_fatal`` or ``safe_error``.

Each reset is asserted asynchronously and released through a two-flop synchroniser in its domain. The reset synchroniser flops and the ``clk_safe`` synchroniser flops use the kit's flop with asynchronous reset (``DFFASRHQNx1``), which is allowed because they are off the scan chains. The other flops are reset synchronously from the synchronised reset, because ASAP7 has no scan flop with an asynchronous reset. Only control flops have a reset. Flit data and SRAM contents do not.

The interface specification, section Resets, gives what each reset does at the pins. Inside the router:

- ``rst_noc_n`` alone resets the ``clk_noc`` flops at the first edge after assertion. The input registers and the credit input registers load their valid bits as 0 and the SRAMs are not written while it is held, so no port accepts a transfer. Pointers, counters, traps, registers and the fatal fault return to reset. The sticky fatal and error levels fall, and the ``clk_safe`` side follows within three of its cycles without being reset. After release, the configuration credits of the local port are returned one a cycle, starting in the first cycle out of reset.
- ``rst_safe_n`` alone clears the two ``clk_safe`` synchronisers at once, so both safety outputs fall. Nothing in ``clk_noc`` is affected. After release the synchronisers pass the current levels again.

Scan
----

The router has full scan in ``clk_noc`` with eight chains of balanced length, from ``scan_in[i]`` to ``scan_out[i]``, stitched in placement order. They shift at 100 MHz in mode ``shift``. ASAP7's ``SDFHx1`` has only a QN output, so the chains invert at each flop, and the scan shift simulation expects that. The four reset synchroniser flops, the four ``clk_safe`` synchroniser flops and the two flops that feed them stay off the chains. ``scan_en`` drives the ``SE`` pin of each clock gate, so all gated clocks run while shifting. The SRAMs are not scanned. The chain length follows from the flop count of the first synthesis and is recorded with that run.

Clock tree
----------

The ``clk_noc`` nets above the leaf buffers are routed on M6 and M7, apart from pin access, and only leaf nets use lower layers. The trunk enters at the ``clk_noc`` pin on the west edge and runs to the middle of the die, where it branches to the middle region and to the five input units. The tree is built for 50 ps of clock transition.

- Each of the 20 SRAM clock pins (``wclk`` and ``rclk`` of ten macros, 25 fF each) has a leaf buffer of its own. The SRAM clock is built to arrive about 20 ps before the clock of the flops that launch into the SRAM at FF. That early arrival counts towards the 50 ps of hold that the macro inputs need at every corner and gives the read stage 20 ps more. A later SRAM clock would add its skew to the hold need instead (DR-9).
- Each clock gate (``ICGx1`` behind the clock-gate wrapper) drives a leaf buffer, because an ``ICGx1`` can drive only about four flops within 50 ps. The gated nets are listed for the tree builder, so that their above-leaf parts are built and routed as clock nets (DR-10).
- ``clk_safe`` reaches six flops near its pin on the west edge and needs no trunk.

Floorplan
---------

The block is one flat, square level. Its size follows from the planned instance count:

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

The 25 um keep-out takes 625 um2, about 3% of that core. The real outline comes from the first synthesis and is recorded in ``doc/flow.rst``.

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

**Middle.** The middle of the die holds both copies and ``u_lockstep``. Copy A and copy B are placed in two separate regions, A to the north and B to the south, with a channel between them, so that one local defect cannot upset both copies in the same way. Each copy's grant and output registers line its side of the channel, and the compare sits in the channel (a few micrometres wide, an estimate until the first placement). The XOR and partial OR of each register bank sit next to the bank, and the final OR and the stall drivers sit at the middle of the channel. The pin registers of ``u_tx_pins`` sit at their edges.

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

**Compare to stall.** The one-cycle path from the compare registers to the stall endpoints is the known risk. It starts at the grant and output registers of both copies, XORs about 700 bits, reduces them, and fans out to about 60 clock-gate enables in both copies and the read enables of ten SRAMs, across the die.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Step (estimate from the SS Liberty tables, aged)
     - ps
   * - Clock to output of a grant or output register
     - 66
   * - XOR of the A and B bit
     - 35
   * - Partial OR beside each register bank (about 140 bits, four levels)
     - 140
   * - Route to the middle of the channel and final OR
     - 170
   * - Stall buffer tree to the clock gates and SRAMs, up to about 90 um away
     - 509
   * - Clock-gate enable setup, against the clock at the flops
     - 130
   * - Setup uncertainty
     - 40
   * - **Total**
     - **1,090**

That leaves about 160 ps of the 1,250 ps period. Aging accounts for about 70 ps of the total, as the 7% derate on the 980 ps of all lines but the uncertainty. The gate's setup is about 70 ps in the SS table at these slews, and the gate sees its clock about 60 ps before its flops because of the leaf buffer under it, so the enable must arrive about 130 ps before the flops' edge, against about 33 ps at a flop. The SRAM branch needs less: 50 ps of setup on ``ren_in`` (55 ps with the 10% derate for a typical-only view) plus the 20 ps of early SRAM clock. The SRAM figures rest on a typical-only model and are estimates.

**Read stage.** EC holds the SRAM's clock to output (218 ps typical, 240 ps with the 10% derate, less the 20 ps of early SRAM clock), a full decoder, and in ``u_input_l`` the configuration merge and check-bit update. It comes to about 900 ps of the 1,250 ps period in ``u_input_l`` and less in the other input units (estimate).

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

``NUM_VCS`` is planned at 4, and 3 to 5 are accepted. The choice that ships and the cell count are recorded here after the first synthesis.

Verification
------------

A reference model and the self-checking top-level testbench are written from this specification and the interface specification, apart from the RTL. Two Murphi models, ``credit_link`` and ``pipeline``, check the credit link with replay and the pipeline's checkpoint and restore, and run with ``make model``. Scripts of the project cover what the sign-off command does not measure, among them the scan shift simulation, the four-state reset simulation, the floorplan check and the lockstep copy separation check of rule 4. The runs and their results are in ``doc/verification.rst``, and the models, what they leave out and what they found are in ``doc/models.rst``. The design review table in ``doc/design_review.rst`` names the run that covers each failing case.
