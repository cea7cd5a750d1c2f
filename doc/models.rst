Protocol models
===============

Two small Murphi models check the credit link and the checkpoint and retry
pipeline before their RTL is written. Both are cycle-accurate state machines
at the smallest size at which requests collide, and both are checked
exhaustively with rumur (Debian package ``rumur``, version 2025.02.02). The
models are ``model/link.m`` and ``model/retry.m``. ``make model`` builds and
runs them outside CI, with four threads pinned to CPUs 0 to 3 (``CPUS`` can
move them) and a limit of 300 s a run. It fails when a model finds an error,
a deadlock or runs past the limit.

Each model also carries, behind one constant, a rule as it was first written
that the model disproved. ``make model`` runs each of these variants as well
and fails unless it reports its counterexample, so every run shows that the
checks still fire.

Credit link model
-----------------

The link model holds a sending router and a receiving router joined by one
link in one direction. Flits go from the sender's pin register into the
receiver's input register, and credits come back the same way. The sender
allocates from speculative credit counters, commits at its compare and
restores on a mismatch. The receiver writes each flit into a slot, frees the
slot when its own compare commits the flit, and returns the credit in that
cycle.

=========================  ==========================================
Item                       Size
=========================  ==========================================
VCs on the link            2
Slots per receiver VC      2
Flits per VC               3 (a two-flit and a single-flit packet)
Sender flits in flight     3 (grant, read and output registers)
Reset release skew         0, 1 or 2 cycles, either router first
Mismatches                 at most 3, in either router, any cycle
Link kind                  mesh link, or local link (VC 1 is the
                           configuration VC)
=========================  ==========================================

The model follows these rules:

- Every credit is added to the committed and the speculative counter in its
  arrival cycle, mismatch or not. A restore loads speculative from committed
  plus the credit arriving in that cycle. Counters reset to zero.
- The pin registers load every cycle, and a mismatch clears only their flit
  and credit valid bits. Input registers ignore the stall.
- A receiver returns its initial credits one a cycle, lowest VC first, and a
  commit credit takes the credit pin before them. On a mesh link every VC
  waits for the run bit. On the local link the configuration VC does not.
- A router in reset captures nothing at its input registers.
- The initial credit return starts in the third cycle out of reset and holds
  in a mismatch cycle. These two rules are changes (see the counterexamples
  below).

Checks:

===================================================================  =========  ===========================================
Check                                                                Kind       Meaning
===================================================================  =========  ===========================================
flit on a VC with no free slot                                       assertion  receiver gets a flit it has no slot for
flit lost, duplicated or out of order                                assertion  per-VC sequence number at the receiver
credit beyond the slot count                                         assertion  sender credit counter would pass the slots
flit sent to a router in reset                                       assertion  the partner would drop it
credit sent to a router in reset                                     assertion  the partner would drop it
commit out of order                                                  assertion  sender commits the oldest flit of a VC
credit conservation                                                  invariant  committed credits, flits and credits on the
                                                                                link, occupied and unreturned slots add up
                                                                                to the slots of each VC
speculative credits trail committed credits by the flits in flight   invariant  speculative and committed credit counters
replay restarts at the oldest uncommitted flit                       invariant  speculative and committed flit pointers
every flit delivered and every credit home                           liveness   from every state, completion is reachable
===================================================================  =========  ===========================================

Decisions made for the model:

- The sender picks any VC that has a speculative credit, in place of the
  round-robin arbiter. This covers every arbiter and every arrival pattern.
- A flit buffered at the receiver may commit in any later cycle. The real
  pipeline needs five cycles, so the model allows more than the RTL can do.
- On the local link the sender is the network interface, which has no run
  bit. The receiver's run bit is set by the commit of a configuration flit,
  and the last one always sets it.
- Packets are sent on fixed VCs in a fixed order, so framing follows from
  per-VC order and the flits carry only a VC and a sequence number.
- A further mismatch can always be refused (the rule "mismatches stop"), so
  the liveness check is made from a fault-free twin of every state. A flow
  that only another mismatch would unblock still fails.

Left out: the reverse direction of the link, the retry count and the fatal
fault (three mismatches never reach it), the receiver's read pipeline, and
the full port (four VCs of sixteen slots). A reset in mid-traffic is the same
as the start state, because reset asserts in both routers together.

Checkpoint and retry model
--------------------------

The retry model follows one router cycle by cycle through SA, RD, EC, ST and
CMP in copy A and copy B. Two inputs, one VC each, contend for one output
with one output VC. Each copy holds its own speculative and committed read
pointers, output credit counter, VC owner and round-robin pointer, and its
own grant, SRAM address, read and output registers. The SRAM is one per
input. The compare covers the grant registers (in RD) and the output
registers (in CMP) in the same cycle, and a mismatch acts in that cycle.

=========================  ==========================================
Item                       Size
=========================  ==========================================
Inputs                     2, one VC of 2 slots each
Traffic                    input 0: two-flit packet, then single flit;
                           input 1: two single flits
Output VC                  1, with 2 downstream slots
Transient upsets           at most 3 (grant valid flip, output valid
                           flip, output data flip)
Persistent faults          at most 1 (grant valid stuck at 1, output
                           valid stuck at 1, output data bit stuck)
=========================  ==========================================

Upsets and stuck bits act on copy B only, at the end of a cycle. The
upstream router sends whenever it has a credit, and the downstream router
frees a slot in any cycle, so credits arrive in any cycle, mismatch cycles
included.

The model follows these rules:

- SA allocates from the speculative state, decrements the speculative credit
  and advances the speculative read pointer, and registers the grant with its
  slot address. The last part is a change (see below).
- RD sends the registered slot address to the SRAM, gated by the stall.
- A commit (valid flit and clean compare) advances every committed value and
  loads the pin registers. A slot frees only on commit.
- A mismatch clears the valid bits of the grant, SRAM address, read and
  output registers in both copies, loads each copy's speculative state from
  its own committed state, and holds SA for that cycle.
- Every mismatch increments the retry count. A commit clears it, and so do
  8 consecutive clean compares. A mismatch that finds the count at 3 raises
  the sticky fatal fault. A registered compare of the two committed states
  also raises it.
- After the fatal fault the router sends nothing and returns no credit.

Checks:

===================================================================  =========  ===========================================
Check                                                                Kind       Meaning
===================================================================  =========  ===========================================
flit lost, duplicated or out of order                                assertion  per-input order at the downstream router
packets interleaved on one VC                                        assertion  head to tail holds the output VC
flit on a VC with no free slot                                       assertion  at our input and downstream
credit beyond the slot count                                         assertion  upstream and output counters
read of a slot that holds no flit                                    assertion  RD address between committed and write
                                                                                pointers
commit out of order                                                  assertion  commit is the oldest flit of its input
upset without exactly one mismatch                                   assertion  one transient gives one retry, no more
stuck valid bit hidden after a restore                               assertion  once shown, it fails every compare
stuck valid bit not fatal after four mismatches                      assertion  the fourth consecutive compare is fatal
copies hold the same committed state                                 invariant  rule of the duplicated checkpoint
copies hold the same speculative state                               invariant  restore leaves no copy B residue
speculative credits trail committed credits by the flits in flight   invariant  difference is the grants in flight
speculative read pointer leads by the flits in flight                invariant  difference is the reads in flight
output credits match the truth                                       invariant  credits, pin, downstream and return path
input credits match the truth                                        invariant  same for each input
pin valid only for the flit just committed                           invariant  no pin valid after a failed compare
fatal fault only on a persistent fault                               invariant  three transients never reach fatal
traffic completes unless a fault persists                            liveness   no deadlock without a persistent fault
a persistent fault ends in the fatal fault                           liveness   no hang with a stuck bit
===================================================================  =========  ===========================================

Decisions made for the model:

- With one output VC, the VC allocator and the switch allocator always pick
  the same input, so one round-robin pointer stands for both.
- The SRAM address that RD presents is kept as a register stage with its own
  valid bit, cleared like the others.
- A register that an upset or a stuck bit turns valid holds a fixed flit
  (input 0, sequence 0). It differs from copy A in its valid bit anyway.
- The upstream link is collapsed: the upstream router sends straight into
  our input register, and sees a credit the cycle after our pin register
  loads it.
- Credits from downstream pass through the downstream pin register and our
  input register, and count in the cycle they leave our input register.

Left out: other output ports (whose flits stall and replay with these), more
VCs, faults in copy A, in the read registers, the SRAMs or the committed
state, the mismatch trap, configuration and the run bit, and reset.

Runs
----

These figures come from one ``make model`` run on this machine, four threads
pinned to CPUs 0 to 3. The whole target, with compilation, took 103 s.

===================================  =========  =============  ======  ===================================
Run                                  States     Rules fired    Time    Result
===================================  =========  =============  ======  ===================================
link                                 49,735     391,387        15 s    no error
retry                                797,080    5,409,571      67 s    no error
link_return_through_mismatch         178        509            < 1 s   credit conservation failed
link_credit_at_release               85         185            < 1 s   credit sent to a router in reset
retry_read_pointer_at_rd             3,037      7,671          < 1 s   read of a slot that holds no flit
===================================  =========  =============  ======  ===================================

A failing run stops at its first error, so its count varies from run to run
with thread timing. Most of the time goes into the liveness proofs. A state
takes 89 bits in the link model and 168 bits in the retry model.

Some smaller and edited runs, made by hand while the models were written,
bound the figures below:

- The retry threshold of 8 clean compares has 3 cycles of margin. A replay
  after a mismatch reaches CMP again after 4 clean compares, so a threshold
  of 4 lets a stuck data bit replay for ever without the fatal fault (the
  liveness check fails), and 5 passes.
- A credit start of 2 cycles has 1 cycle of margin. With 1 cycle the link
  model also passes, because the credit spends a cycle in the pin register.
- A stuck valid bit raises the fatal fault on the fourth compare after it
  first shows. Counting only mismatches that carry a valid flit, as the
  first wording of the retry rule did, never reaches the fatal fault on an
  idle router, and the check fails.
- Pin registers that hold on a mismatch, and a credit that arrives in a
  mismatch cycle but misses the speculative counter, each break an
  invariant within a few thousand states.

Counterexamples and rule changes
--------------------------------

Cycle 0 below is the first cycle in which the first router is out of reset.

Initial credits lost to a mismatch
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Rule as written: the pin registers load every cycle and a mismatch clears
their valid bits. Nothing holds the initial credit return.

#. Cycle 0: the receiver leaves reset. The sender is still in reset.
#. Cycle 1: a configuration write sets the receiver's run bit. The sender
   leaves reset at the end of the cycle.
#. Cycle 2: the initial return takes the first VC 0 credit (two unreturned
   become one) and loads it into the credit pin register. In the same cycle
   the receiver's compare mismatches, with no flit in flight, and the
   credit valid bit is cleared.
#. The credit is gone. VC 0 ends with one credit for two free slots, and
   "credit conservation" fails. A VC of one slot would never carry a flit.

Proposed rule: the initial credit return advances only in a cycle with a
clean compare, so it holds with the speculative state. The same trace on the
local link loses a configuration VC credit.

Bench test: set run, then inject a one-cycle mismatch in copy B (a force on
its grant valid bit) in the cycle of the first, a middle and the last
credit of the initial return, one run each, on a mesh port and on the
configuration VC of the local port. The partner model must count exactly the
slots of every VC, and traffic must then stream.

Credit sent to a partner still in reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Rule as written: a router returns the configuration VC credits of its local
port right after reset, and routers and their partners leave reset up to two
cycles apart.

#. Cycle 0: the router leaves reset. The network interface on its local port
   leaves reset two cycles later. The router returns the first
   configuration VC credit at once, into the ``l_rx_crd`` pin register.
#. Cycle 1: the credit is on the pins, but the interface is in reset and its
   input register does not take it. The credit is lost.

With one configuration slot the interface could never send the write that
sets run, so the router would never return its other credits. On the mesh
ports the credits wait for run, and a configuration write takes several
cycles to execute, so they are safe only through that latency.

Proposed rule: a router returns no credit, on any port or VC, in its first
two cycles out of reset. A two-cycle counter after the reset synchroniser
does it, and two equals the largest release skew.

Bench test: hold the local interface model and one neighbour model in reset
for 0, 1 and 2 cycles after the router leaves reset. No ``P_rx_crd_valid``
may rise in the router's first two cycles, every partner must count exactly
the slots of every VC, and a flit sent on the first credit must arrive.

Second grant of a flit already granted
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Rule as written: the pipeline table advances the read pointer at RD, and no
bypass tells SA about the grant in the grant register.

#. Cycle 0: the upstream router sends one single-flit packet to input 1.
#. Cycle 1: IN writes it into slot 0 (write pointer 1).
#. Cycle 2: SA grants input 1 and takes an output credit (2 become 1).
#. Cycle 3: RD sends read pointer 0 to the SRAM and advances it at the end of
   the cycle. SA still sees read pointer 0 against write pointer 1, grants
   input 1 again, and takes a second credit.
#. Cycle 4: RD sends read pointer 1 to the SRAM, and slot 1 holds no flit.
   The router would send a stale slot on a credit that it never needed.

Proposed rule: SA advances the speculative read pointer when it registers
the grant, and the grant register carries the slot address. RD only sends
that address to the SRAM, gated by the stall. A restore loads the
speculative read pointer from the committed one as before. The grant compare
then covers the slot address too.

Bench test: send one single-flit packet into an idle router, and then a
stream of back-to-back flits on one VC. Exactly one flit (and then exactly
the stream) must leave, in order, and the neighbour model must see the
output credit taken once per flit.
