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
that the model disproved, and the retry model's clean-compare limit can be
set below its margin. ``make model`` runs each of these variants as well and
fails unless it reports its counterexample, so every run shows that the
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
- The initial credit return starts in the third cycle out of reset. A
  mismatch clears only slot credits, so an initial credit leaves in a
  mismatch cycle as in any other. These two rules are changes (see the
  counterexamples below).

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
  pipeline needs six cycles from IN to CMP, so the model allows more than
  the RTL can do, and the front-entry stage changes nothing at the link.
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

The retry model follows one router cycle by cycle through IN, FE, SA, RD,
EC, ST and CMP in copy A and copy B. Two inputs, one VC each, contend for one
output with one output VC. Each copy holds its own speculative and committed
read pointers, output credit counter, VC owner and round-robin pointer, and
its own credit flag, front entries, grant, SRAM address, read, output and
commit record registers and registered stall. The slot table and the SRAM
are one per input. The compare covers the grant registers (in RD) and the
output registers (in CMP) in the same cycle, and a mismatch acts in that
cycle.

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

- IN writes the tail bit of the flit into the slot table and the flit into
  the SRAM at the end of the cycle. A slot table entry is undefined from the
  commit that frees its slot until the next write.
- FE looks up the slot table at the copy's speculative read pointer and at
  the slot after it, and registers the front entry of each VC. The entry at
  the pointer is valid when the write pointer shows one flit, and the entry
  after it when it shows two. The grant of the same cycle selects between
  them.
- SA allocates from the front entries, the VC owner and the credit flag,
  moves the speculative read pointer and the owner, and registers the grant
  with its slot address and its head and tail flags. The speculative credit
  counter is charged from the grant register in the next cycle. The credit
  flag counts the grant of its own cycle.
- RD sends the registered slot address to the SRAM.
- In a cycle without a mismatch, a valid flit in copy A's output register
  passes compare. It loads the pin registers, frees its slot and returns its
  credit upstream. Each copy registers a commit record, and its committed
  state moves from that record in the next cycle.
- A mismatch clears the valid bits of the grant, SRAM address, read, output
  and commit record registers in both copies and sets the registered stall.
  In the next cycle each copy loads its speculative state from its committed
  state after that cycle's credit, clears every front entry and drops its
  grant. The entries reload in the second cycle after the mismatch, and
  allocation goes on in the third.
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
read of a slot that holds no flit                                    assertion  RD address between the first held slot
                                                                                and the write pointer
grant of a flit that is not at the front                             assertion  the granted entry is the flit at the
                                                                                speculative read pointer
front entry loaded from a free slot                                  assertion  FE reads only written slots
commit out of order                                                  assertion  commit is the oldest flit of its input
upset without exactly one mismatch                                   assertion  one transient gives one retry, no more
stuck valid bit hidden after a restore                               assertion  once shown, it fails every compare
stuck valid bit not fatal after four mismatches                      assertion  the fourth consecutive compare is fatal
copies hold the same committed state                                 invariant  rule of the duplicated checkpoint
copies hold the same speculative state                               invariant  with the credit flag and front entries,
                                                                                so a restore leaves no copy B residue
credit flag counts the grant still to be charged                     invariant  flag against the counter and the grant
speculative credits trail committed credits by the flits in flight   invariant  difference is the flits charged and not
                                                                                yet committed
speculative read pointer leads by the flits in flight                invariant  difference is the grants, reads and
                                                                                commit record in flight
front entry holds the flit at the read pointer                       invariant  valid bit and tail bit, in both copies
output credits match the truth                                       invariant  credits, pin, downstream, return path and
                                                                                commit record
input credits match the truth                                        invariant  same for each input
pin valid only for the flit just committed                           invariant  no pin valid after a failed compare
fatal fault only on a persistent fault                               invariant  three transients never reach fatal
traffic completes unless a fault persists                            liveness   no deadlock once no fault can come
a persistent fault ends in the fatal fault                           liveness   no hang with a stuck bit
===================================================================  =========  ===========================================

The speculative invariants are not checked in the cycle after a mismatch,
because the mismatch clears the grants but not the state that they moved.

Decisions made for the model:

- With one output VC, the VC allocator and the switch allocator always pick
  the same input, so one round-robin pointer stands for both. The port and
  the allowed VCs of a front entry are fixed, so the entry and the slot
  table carry only the valid and tail bits.
- The SRAM address that RD presents is kept as a register stage with its own
  valid bit, cleared like the others. The SRAM contents are not kept. A read
  returns the flit that its address names, and the range check at RD stands
  for the contents.
- In a mismatch cycle the model holds the speculative state, the credit flag
  and the front entries. The RTL moves them with that cycle's grant, but the
  restore overwrites them in the next cycle and drops every grant made from
  them. Holding them keeps copy B's counter in range after an upset grant,
  where the RTL counter would wrap until the restore.
- A register that an upset or a stuck bit turns valid holds a fixed flit
  (input 0, sequence 0, head). It differs from copy A in its valid bit
  anyway.
- The upstream link is collapsed: the upstream router sends straight into
  our input register, and sees a credit the cycle after our pin register
  loads it.
- Credits from downstream pass through the downstream pin register and our
  input register, and count in the cycle they leave our input register.
- The rule "faults stop" ends both upsets and persistent faults, and the
  fault-free liveness check is made from the states that it reaches. A flow
  that only a further fault would unblock still fails.
- The variant with the read pointer moved at RD loads the front entry at
  the pointer as RD leaves it, so the entry stays correct and the second
  grant is what fails.

Left out: other output ports (whose flits stall and replay with these), more
VCs, faults in copy A, in the front entries, the read registers, the SRAMs
or the committed state, the mismatch trap, the run bit, and reset. The
configuration write rule is checked in a run of its own,
``retry_configuration`` (specification, section on the retry model's
configuration run).

Runs
----

These figures come from one ``make model`` run on this machine, four threads
pinned to CPUs 0 to 3. The whole target, with compilation, took 271 s. The
figures before the front-entry stage come from the same command on the
models as they stood then (the first link variant was named
``link_return_through_mismatch``). The link model changed only in its
initial credit rule.

=====================================  ===================  ===================  ==================================
Run                                    Before, states/time  Now, states/time     Result now
=====================================  ===================  ===================  ==================================
link                                   49,735 / 19 s        48,081 / 14 s        no error
retry                                  797,080 / 79 s       1,455,832 / 181 s    no error
link_mismatch_cancels_initial_credit   308 / < 1 s          134 / < 1 s          credit conservation failed
link_credit_at_release                 50 / < 1 s           50 / < 1 s           credit sent to a router in reset
retry_read_pointer_at_rd               4,120 / < 1 s        452 / < 1 s          read of a slot that holds no flit
retry_clean_cycles_6                   (new)                39,936 / 6 s         persistent-fault liveness violated
retry_configuration                    (new)                181,899 / 29 s       no error
retry_write_at_every_read              (new)                17,318               counter erased by a replayed clear
=====================================  ===================  ===================  ==================================

The two configuration runs come from a later ``make model`` run on three
threads, after the RTL of commit 300fbfd, which took 4 min 6 s as a whole;
the model's Makefile then compiles the verifiers three at a time.

A failing run stops at its first error, so its count varies from run to run
with thread timing. Most of the time goes into the liveness proofs, which
run on one thread. A state takes 89 bits in the link model and 254 bits in
the retry model (168 before). The model's Makefile turns off rumur's state
packing, which took the retry run from 247 s to 199 s.

The retry model grew by the front entries, the commit record, the registered
stall and the delayed credit charge. The last three were already in the
specification but not in the model, whose restore and committed state acted
in the mismatch and commit cycles.

The fault-free liveness check of the retry model proved nothing before. A
persistent fault could be injected in any state, and a state with one
satisfied the property, so every state reached it in one step. With the
tail flit of input 0 made ineligible, the model as it stood passed that
check (only the persistent-fault check failed), and the present model fails
both.

Some smaller and edited runs, made by hand while the models were written,
bound the figures below:

- The retry threshold of 8 clean compares has 1 cycle of margin. A replay
  after a mismatch reaches CMP again after 6 clean compares, so a count that
  clears after 6 lets a stuck data bit replay for ever without the fatal
  fault. ``make model`` runs this as ``retry_clean_cycles_6``, with the
  upsets taken out because the trace needs none. A count that clears after
  7 passes in the same model (50,206 states).
- A credit start of 2 cycles has 1 cycle of margin. With 1 cycle the link
  model also passes, because the credit spends a cycle in the pin register.
- A stuck valid bit raises the fatal fault on the fourth compare after it
  first shows. Counting only mismatches that carry a valid flit, as the
  first wording of the retry rule did, never reaches the fatal fault on an
  idle router, and the check fails.
- Pin registers that hold on a mismatch, and a credit that arrives in a
  mismatch cycle but misses the speculative counter, each break an
  invariant within a few thousand states.

The front-entry stage gave no counterexample.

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

Rule adopted (rule 10 of the specification): a mismatch clears only slot
credits, so an initial credit leaves in a mismatch cycle. The return first
proposed held in a mismatch cycle instead, and passes too. The same trace on
the local link loses a configuration VC credit.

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
