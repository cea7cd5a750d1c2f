Gaillardia-RTR interface
========================

Gaillardia-RTR connects to four mesh neighbours and one network interface over five identical credit-based links. Each link carries one 128-bit flit a cycle on one of ``NUM_VCS`` virtual channels (3 in this build) and returns at most one credit a cycle. This note gives what a user or a testbench sees at the pins: the ports, the flit and packet formats, the error code, the configuration registers, and the outcome wherever two requests meet on one resource.

In the tables, V is ``NUM_VCS``, VB is ``$clog2(V)`` and S is the number of buffer slots per input VC, ``64 / V`` rounded down (21 in this build). The buffer slots of VC v are numbered v * S to v * S + S - 1 and are filled in that order, wrapping round within the VC, starting from the lowest after reset. With V = 3, slot 63 is not used. The slot address in ``ERROR_TRAP`` is this number.

Ports
-----

For each port prefix P in ``n``, ``e``, ``s``, ``w`` (mesh) and ``l`` (local):

=====================  =====  =====  ==========================================================
Signal                 Dir    Width  Meaning
=====================  =====  =====  ==========================================================
``P_rx_valid``         in     1      a flit is on ``P_rx_flit`` this cycle
``P_rx_vc``            in     VB     its virtual channel
``P_rx_flit``          in     128    the flit
``P_rx_crd_valid``     out    1      one slot of VC ``P_rx_crd_vc`` was freed; the sender may send one more flit on it
``P_rx_crd_vc``        out    VB     the VC of that credit
``P_tx_valid``         out    1      a flit is on ``P_tx_flit`` this cycle
``P_tx_vc``            out    VB     its virtual channel
``P_tx_flit``          out    128    the flit
``P_tx_crd_valid``     in     1      the neighbour freed one slot of VC ``P_tx_crd_vc``
``P_tx_crd_vc``        in     VB     the VC of that credit
=====================  =====  =====  ==========================================================

=================  =====  =====  ==========================================================
Signal             Dir    Width  Meaning
=================  =====  =====  ==========================================================
``clk_noc``        in     1      fabric clock, 1.25 ns
``rst_noc_n``      in     1      fabric reset, active low, asynchronous assertion
``clk_safe``       in     1      safety island clock, 10 ns, asynchronous to ``clk_noc``
``rst_safe_n``     in     1      safety reset, active low, asynchronous assertion
``safe_fatal``     out    1      fatal lockstep or checkpoint fault (level, ``clk_safe``)
``safe_error``     out    1      error summary, held after it falls (level, ``clk_safe``)
``scan_en``        in     1      scan shift enable; must be 0 in functional mode
``scan_in``        in     8      scan chain inputs
``scan_out``       out    8      scan chain outputs
=================  =====  =====  ==========================================================

Every link pin is registered inside the router, so inputs are sampled on the rising edge of ``clk_noc`` and outputs change only just after it. The port numbers used in headers and registers are L = 0, N = 1, E = 2, S = 3 and W = 4.

Link protocol
-------------

A sender may drive ``P_rx_valid`` for VC v only while it holds a credit for v, and each flit spends one credit. The router returns a credit on ``P_rx_crd_*`` when the slot that the flit occupied is freed, which happens once the flit has left on its output and passed the lockstep compare. Credits are never returned for slots that were not filled, except as the initial credits described below. A sender that sends without a credit overwrites a buffered flit; the router does not detect this.

The router holds one credit counter per output VC. It starts at zero and counts the credits on ``P_tx_crd_*``. The neighbour must never return more than S credits for one VC in total. The flits of one packet leave on one output VC without other packets in between, and flits on one input VC leave in the order in which they arrived.

Initial credits. The first initial credit is driven just after the fifth rising edge of ``clk_noc`` at which ``rst_noc_n`` is high. The router's reset synchroniser releases at the second such edge, and the wait lets a link partner whose synchroniser releases up to two cycles later than the router's see every credit. The local port then returns the S credits of its configuration VC (V - 1), one a cycle. A mismatch does not cancel an initial credit. The credits of every other input VC on every port are returned only after the run bit is first set (see ``CONTROL``), one a cycle on each port, VCs in any order. No flit can therefore arrive before the router has its coordinates, apart from configuration requests. The first cycle in which a sender may send after reset is the cycle after it sees the first credit.

Latency. A head flit that is driven on ``P_rx_*`` in cycle c (and sampled at the clock edge that ends it), and that meets no contention for its output, its output VC or its credits, is driven on ``P_tx_*`` in cycle c + 8. The latency is therefore 8 cycles, and the specification allows at most 9.

Flit format
-----------

A flit is two (64,56) SEC-DED codewords, made by the sending network interface. Word 0 is ``flit[63:0]`` and word 1 is ``flit[127:64]``. In each word, bits [55:0] are data and bits [63:56] are check bits.

===============  =====  ==========================================================
Word 0 data      Bits   Meaning
===============  =====  ==========================================================
``type``         1:0    0 body, 1 head, 2 tail, 3 head and tail (single-flit packet)
``port``         4:2    head only: output port at the router that receives the flit
``dest_x``       7:5    head only: destination column
``dest_y``       10:8   head only: destination row
``class``        12:11  head only: traffic class
``kind``         13     head only: 0 data, 1 configuration
payload          55:14  head flits (body and tail flits carry payload in 55:2)
===============  =====  ==========================================================

===============  =====  ==========================================================
Word 1 data      Bits   Meaning
===============  =====  ==========================================================
``type_copy``    1:0    the same value as ``type`` in word 0
payload          55:2
===============  =====  ==========================================================

The column number x grows to the east and the row number y grows to the north. A network interface that injects a packet at router (x, y) computes ``port`` for that router by the routing rule below.

Routing
-------

Routing is dimension order (X first) with lookahead: the ``port`` field of a head names the output at the router that receives it. The rule from router (x, y) to (dest_x, dest_y) is: E if dest_x > x, W if dest_x < x, otherwise N if dest_y > y, S if dest_y < y, otherwise L.

At the input register the router corrects word 0 and word 1 (see Error code) before it uses any field. For a head it then computes the port at the next router, whose coordinates are the neighbour's in the direction of ``port`` (x + 1 for E, y + 1 for N and so on), and writes that port into the ``port`` field. A head bound for L gets ``port`` = 0. Only the ``port`` bits change, and the check bits of word 0 are updated incrementally: the new check bits are the received check bits XOR the H-matrix columns of the bits in which the corrected old field and the new field differ. An error elsewhere in the word is therefore still present in the stored word and is corrected on read.

Special cases at the input register:

- A head whose word 0 is uncorrectable, or whose corrected ``port`` is 5, 6 or 7, is sent to the local output with word 0 unchanged.
- The flit type is taken from word 0 when word 0 is correctable, otherwise from ``type_copy`` in word 1. A body or tail flit with an uncorrectable word 0 therefore follows its packet.
- A flit whose words are both uncorrectable raises the fatal fault (its type is unknown, so its VC can no longer be followed). So does a flit whose two stored words are both uncorrectable when it is read from the buffer.
- Flits on the local port's VC V - 1 are configuration requests and always go to output L (see Configuration). Their ``port`` field is not rewritten, so an error in it is corrected and counted when the request is read.
- A body or tail flit takes the output port of the last head received on its VC, and leaves on the output VC that its packet holds. A flit that reaches the front of an input VC whose packet has ended is taken as the start of a new packet, whatever its type.

Error code
----------

The code is a Hsiao (64,56) code. The H-matrix column of data bit i (0 to 55) is the i-th 8-bit value of weight three in increasing numerical order (data bit 0 is 0x07, bit 1 is 0x0B, bit 2 is 0x0D, bit 3 is 0x0E, bit 4 is 0x13, and bit 55 is 0xE0). The column of check bit j is 1 << j. Check bit j is the XOR of the data bits whose column has bit j set, 21 data bits for each check bit.

The syndrome s is the received check bits XOR the check bits computed from the received data.

==================================  ==============================================================
Syndrome                            Outcome
==================================  ==============================================================
0                                   no error
weight 3, equal to column i         correctable error (CE): data bit i is inverted
weight 1                            correctable error (CE) in a check bit: the check bit is corrected
0xFF                                special uncorrectable error (special UE): the word was marked bad by an earlier router
any other value                     uncorrectable error (UE)
==================================  ==============================================================

Each input unit decodes both words of every flit again when it reads them from its buffer. A CE is corrected and the corrected codeword is forwarded. A UE is counted, trapped and forwarded with its data as read and check bits equal to the check bits of that data XOR 0xFF, so the next router sees a special UE. A special UE is counted as forwarded, is not trapped and is forwarded unchanged. No double-bit error can produce 0xFF.

Note that an error in the ``port`` bits of a data head is removed when the field is rewritten at the input register, so it is not counted. Every other error is counted once, at the first read of the flit from the buffer that a mismatch does not cancel (see Where requests meet for the cycle in which a read sees it). A mismatch in the cycle in which the buffer is addressed cancels that read, and the replayed read counts the error instead. When both words of one read have an error and ``ERROR_TRAP`` is empty, word 0 is trapped.

Configuration
-------------

Configuration requests are single-flit packets (type 3) on VC V - 1 of the local input. The router executes each request when it reads it from its buffer, and sends the same flit back on ``l_tx`` on VC V - 1 as the response, with ``data`` set to the register's value after the request. The response's word 1 check bits are updated incrementally, so the response decodes clean when the request did. A flit on VC V - 1 of the local input whose ``kind`` is 0, or whose type is not 3, is not executed and is returned with its errors corrected. A request with an uncorrectable word is not executed and is returned as a special UE. This holds also when both words are uncorrectable, which raises the fatal fault.

=============  =============  ========================================
Field          Bits           Meaning
=============  =============  ========================================
``kind``       word 0, 13     1
``write``      word 0, 14     1 write, 0 read
``address``    word 0, 22:15  register address
``data``       word 1, 33:2   write data, and the response's read data
=============  =============  ========================================

Configuration requests pass through the allocators, the crossbar and the lockstep compare like traffic. A write takes effect when the request is read from the buffer, ahead of the compare, and only at the first read of its slot that a mismatch does not cancel. When a mismatch makes a request replay, the replay executes nothing, and its response carries exactly the data of the first execution, for reads and writes alike. A clear therefore never removes what its register gathered after the first execution. The ``INJECT`` value is read back at once, and the injection is armed when the write's own response passes compare (see Mismatch injection).

VC V - 1 of output L carries configuration responses only. Data packets bound for L use the other VCs that ``VC_MAP`` allows, so a class must keep at least one VC other than V - 1. A class field written as zero keeps its old map.

Registers
---------

Addresses that are not listed read as 0 and ignore writes. Unused bits read as 0.

=======  ===============  ======  =======================================================================  ==============
Address  Name             Access  Fields                                                                   Reset
=======  ===============  ======  =======================================================================  ==============
0x00     ``CONTROL``      RW      [0] run. Writing 1 sets it. Only ``rst_noc_n`` clears it.                0
0x01     ``NODE``         RW      [2:0] x, [6:4] y. Writes are ignored while run is set.                   0
0x02     ``VC_MAP``       RW      [8c+V-1:8c] allowed output VCs of class c, c = 0 to 3. Writes are        every VC for every class
                                  ignored while run is set. A class field written as 0 keeps its
                                  old value.
0x03     ``THRESHOLD``    RW      [7:0] CE count above which the error summary is raised                   15
0x04     ``INJECT``       RW      [1:0] mode: 0 off, 1 once, 2 every flit, 3 stuck valid;                  0
                                  [6:4] port; [7] bank: 0 the output register of output port [6:4],
                                  1 the grant register of input port [6:4]. See Mismatch injection.
                                  [1:0] written as 1 reads 1 until the injection armed by this value
                                  has acted, and 0 from then on. An injection armed by an earlier
                                  write does not clear it.
0x05     ``STATUS``       RO      [0] fatal, [1] error summary, [2] run
0x06     ``MISMATCH``     RW      [0] trapped, [1] 1 output register, 0 grant, [4:2] port (output          0
                                  port of an output register, input port of a grant), [7:5] retry
                                  count including the trapped mismatch (1 to 4), [15:8] mismatch
                                  cycles (saturating). Any write clears the register.
0x10+4p  ``CE_COUNT``     RW      [7:0] correctable errors read on port p, saturating. A write clears it.  0
0x11+4p  ``UE_COUNT``     RW      [7:0] uncorrectable errors read on port p, saturating. A write clears.   0
0x12+4p  ``FWD_COUNT``    RW      [7:0] special-UE words read on port p, saturating. A write clears.       0
0x13+4p  ``ERROR_TRAP``   RW      [0] trapped, [1] UE (1) or CE (0), [2] word, [8:3] slot address,         0
                                  [16:9] syndrome. Holds the first error since it was cleared.
                                  A write clears it.
=======  ===============  ======  =======================================================================  ==============

The error summary is raised while any ``UE_COUNT`` is non-zero or any ``CE_COUNT`` is above ``THRESHOLD``. Both halves of a flit count into the same counters.

Lockstep, retry and fatal fault
--------------------------------

The allocators, the crossbar and the output registers exist twice (copies A and B), and their registered grants and output registers are compared every cycle. On a mismatch no flit and no slot credit leaves in that cycle, the flits in flight are read again from the buffers, and they leave later in their original order. A mismatch therefore delays traffic but never loses, repeats or reorders a flit or a credit.

Every mismatch increments the retry count. The count clears when a flit passes compare, or after 8 cycles in a row without a mismatch. A mismatch that finds the count at 3 raises the fatal fault. The fatal fault is also raised when the two copies of the committed state differ, and when both words of a flit are uncorrectable at the input register or when the flit is read from the buffer. The first flits replayed after a mismatch reach the compare seven cycles after it.

``MISMATCH`` traps the first mismatch after it was cleared. Where several banks fail in that cycle, it keeps the first in this order: the output registers ahead of the grants, and the lowest port first. Its count goes up by one in each mismatch cycle and stops at the fatal fault.

After the fatal fault the router sends nothing on the mesh ports, returns credits only for the local configuration VC, and still answers configuration requests on the local port (taken from copy A without compare) so that the traps can be read. Only ``rst_noc_n`` clears the fatal fault.

Mismatch injection
------------------

``INJECT`` disturbs one of the ten compare banks on copy B's side: with bit 7 at 0 the output register of the output port that it names, and with bit 7 at 1 the grant register of the input port that it names. The injection is armed only by the response of the ``INJECT`` write, with the mode, port and bank that the response carries, and it acts from the cycle after that response passes compare. Each write therefore arms exactly one injection, whatever other requests are in flight.

=====  ===========================================================================================
Mode   Effect on the bank
=====  ===========================================================================================
0      none
1      bit 0 of the next valid entry is inverted (the flit's bit 0 in an output register, the tail
       flag in a grant register), then the injection ends
2      bit 0 of every valid entry is inverted
3      copy B's valid bit of the bank is held at 1 in every cycle
=====  ===========================================================================================

Mode 2 on a bank that carries traffic, and mode 3 on any bank, lead to the fatal fault. A mismatch that an injection causes is trapped in ``MISMATCH`` with the bank: bit 1 is 1 and bits [4:2] the output port for an output register, bit 1 is 0 and bits [4:2] the input port for a grant register.

Mode 1 on port L meets the next flit that leaves on L. A read R1 and a write W2 of mode 1 on port L, sent back to back, therefore cost exactly one mismatch: R1's response does not arm the injection, W2's response arms it, and the next response on L is inverted once and replayed. ``MISMATCH`` then reads [15:8] = 1.

Safety outputs
--------------

``safe_fatal`` follows the fatal fault through a two-flop synchroniser in ``clk_safe``, so it changes two to three ``clk_safe`` cycles after the fault. ``safe_error`` follows the error summary in the same way, except that the level which it synchronises stays high for 16 ``clk_noc`` cycles (20 ns) after the summary falls. Every rise of the summary therefore shows on ``safe_error`` within three ``clk_safe`` cycles, and ``safe_error`` falls four to five ``clk_safe`` cycles after the summary. After a summary of L cycles, ``safe_error`` stays high for (L + 16) / 8 ``clk_safe`` cycles rounded down or up. A summary shorter than 8 cycles thus gives two or three ``clk_safe`` cycles, and one of 8 to 15 cycles gives three or four. ``STATUS`` [1] shows the summary itself, without the hold. Both synchroniser inputs are held at 0 while ``scan_en`` is 1.

Resets
------

Each reset is asserted asynchronously and released synchronously in its own domain, two cycles of its own clock after the pin rises.

- ``rst_noc_n`` alone: every buffer, counter, trap, register and the fatal fault return to their reset values, and all ``P_tx_valid`` and ``P_rx_crd_valid`` are 0 from the cycle after assertion until after release. Flits presented during reset are ignored. The safety outputs fall within three ``clk_safe`` cycles because their source levels fall. Link partners must be reset together with the router.
- ``rst_safe_n`` alone: ``safe_fatal`` and ``safe_error`` are 0 while it is asserted, and show the current ``clk_noc`` levels again within three ``clk_safe`` cycles after release. Traffic is not affected.

Where requests meet
-------------------

=====================================================================  =====================================================================================
Case                                                                   Outcome
=====================================================================  =====================================================================================
Two inputs request one output in one cycle                             Round robin among inputs. Which one goes first is free. Both are delivered.
Two VCs of one input are ready in one cycle                            Round robin among the input's VCs. The order between VCs is free.
Two packets want one output VC                                         One packet holds the output VC from head to tail. The order between packets is free.
Configuration write against traffic                                    Coordinates and VC maps cannot change while traffic flows (run is set).
                                                                       ``THRESHOLD`` acts from the cycle after the write executes. ``INJECT`` acts from the
                                                                       cycle after the write's own response passes compare (see Mismatch injection).
                                                                       Which flit or grant the injection meets first is free.
``INJECT`` write and other requests in flight                          Only the write's own response arms the injection, so each write arms one, and a
                                                                       read or write just ahead of it arms nothing. A read and a mode 1 write on L sent
                                                                       back to back give ``MISMATCH`` [15:8] = 1.
Two ``INJECT`` writes in flight                                        Each arms the injection when its own response passes, and the later one replaces
                                                                       an injection of the earlier one that has not acted yet.
Counter read and a new error                                           The read includes errors of flits read from the buffer one or more cycles before
                                                                       it, and not those read in its own cycle.
Trap read and a new error                                              The read shows errors of flits read from the buffer two or more cycles before it,
                                                                       and not those read in the cycle before or in its own cycle.
``STATUS`` read and a change of the error summary or the fatal fault   [1] shows a change of the error summary that errors of flits read from the buffer,
                                                                       counter clears or ``THRESHOLD`` writes make two or more cycles before the read, and
                                                                       not one made in the cycle before or in its own cycle. [0] shows a fatal fault raised
                                                                       by a mismatch one or more cycles before the read, and one raised by a flit with both
                                                                       words uncorrectable that was read from the buffer, or was in the input register, two
                                                                       or more cycles before it. A read in the cycle of that mismatch is replayed and shows
                                                                       no fault.
Counter or trap cleared and a new error in one cycle                   The clear wins, and that error is not counted or trapped and does not raise the
                                                                       error summary.
``MISMATCH`` cleared and a mismatch                                    The clear wins over a mismatch in the cycle in which the write executes and in
                                                                       the cycle after it.
Clear and a mismatch before its response passes                        A mismatch in the cycle in which a clear executes, or in the two cycles after it,
                                                                       replays the clear, which is not executed again. The register keeps all that it
                                                                       gathered once the clear acted: in ``MISMATCH`` every mismatch from the second cycle
                                                                       after the execution on, the one that hits the response included, and in the
                                                                       counters and traps the errors of flits read from the buffer from the cycle after
                                                                       the execution on. A UE counted this way keeps the error summary, and so
                                                                       ``safe_error``, high.
Credit from a neighbour in a mismatch cycle                            The credit is counted.
Retry and a credit return to the upstream sender                       A credit is returned only for a flit that passed compare, once.
``rst_noc_n`` against a transfer                                       No transfer is accepted while the router is in reset.
Fatal fault against traffic in flight                                  Data flits that have not passed compare are not sent. The allocators see the fault in
                                                                       the cycle after the first one in which a ``STATUS`` read shows it. A data flit
                                                                       granted before the allocators see the fault, the flit that raised it included, is
                                                                       still read from the buffer, so its errors are counted and trapped, but it is not
                                                                       sent. When a mismatch raises the fault, the flits whose reads or grants it cancels
                                                                       are not read again, so their errors are not counted.
=====================================================================  =====================================================================================
