const
  INPUTS: 2;
  SLOTS: 2;                      -- flit slots of each input VC
  DOWN_SLOTS: 2;                 -- downstream slots of the output VC
  MAX_FLITS: 3;
  MAX_UPSETS: 3;                 -- transient upsets in copy B
  PERSISTENT_FAULTS: true;       -- one stuck bit in copy B may come
  RETRIES: 3;                    -- failed retries before the fatal fault
  CLEAN_CYCLES: 8;               -- clean compares that clear the retry count
  READ_POINTER_AT_SA: true;      -- false advances it at RD instead
  CONFIGURATION: false;          -- input 1 carries clears, input 0 a UE
  WRITE_AT_FIRST_READ: true;     -- false executes a write at every read of its slot
  COUNT_MAX: 1;                  -- MISMATCH and UE_COUNT saturate here
  UE_FLIT: 2;                    -- input 0's flit with an uncorrectable word

type
  input_t: 0..INPUTS-1;
  owner_t: 0..INPUTS;            -- INPUTS stands for a free output VC
  seq_t: 0..MAX_FLITS-1;
  count_t: 0..MAX_FLITS;
  slot_t: 0..SLOTS-1;
  slot_count_t: 0..SLOTS;
  credit_t: 0..DOWN_SLOTS;
  counter_t: 0..COUNT_MAX;
  copy_t: enum { copy_a, copy_b };
  kind_t: enum { head, tail, single };
  fault_t: enum { no_fault, upset_grant, upset_output,
                  stuck_grant_valid, stuck_output_valid, stuck_output_data };

  -- In the grant and SRAM address registers seq is the slot address (read
  -- position with its wrap), from the read register on it is the flit itself.
  flit_t: record
    valid: boolean;
    input: input_t;
    seq: seq_t;
    upset: boolean;              -- a data bit differs from the flit in the SRAM
    head: boolean;               -- opens a packet on the output VC
    tail: boolean;               -- closes it
  end;

  front_t: record
    valid: boolean;
    tail: boolean;
  end;

  commit_record_t: record
    valid: boolean;
    input: input_t;
    head: boolean;
    tail: boolean;
  end;

  pin_t: record
    valid: boolean;
    input: input_t;
    seq: seq_t;
  end;

  -- The counters and their registered clears and flags
  counters_t: record
    clear_mismatch: boolean;
    clear_ue: boolean;
    count_ue: boolean;           -- UE of a first read, counted a cycle later
    mismatch: counter_t;
    ue: counter_t;
  end;

  checkpoint_t: record
    read_next: array [input_t] of count_t;
    credits: credit_t;
    owner: owner_t;              -- input that holds the output VC
    priority: input_t;           -- round-robin pointer
  end;

  copy_state_t: record
    speculative: checkpoint_t;
    committed: checkpoint_t;
    credit_flag: boolean;        -- a credit left after the grant still to be charged
    front: array [input_t] of front_t;
    grant: flit_t;               -- RD
    sram: flit_t;                -- address sampled by the SRAM at the end of RD
    read: flit_t;
    output: flit_t;
    passed: commit_record_t;
    restore: boolean;            -- registered stall
  end;

var
  -- INPUT UNITS
  upstream_credits: array [input_t] of slot_count_t;
  in_register: array [input_t] of boolean;
  write_next: array [input_t] of count_t;
  slot_tail: array [input_t] of array [slot_t] of boolean;  -- slot table, free slots undefined
  credit_pin: array [input_t] of boolean;
  first_read: array [input_t] of array [slot_t] of boolean;  -- kept for requests and the UE flit

  -- CONFIGURATION
  -- counters follow the first-read flags, as the RTL does, and intended
  -- follows the interface specification, in which a write executes once
  -- however often its slot is read. Both count only from the first execution
  -- of their clear until its response passes, since no replay can clear them
  -- outside that window, and hold 0 elsewhere to keep the state space small.
  counters: counters_t;
  intended: counters_t;
  executed: array [seq_t] of boolean;   -- input 1's requests, by the first execution
  ue_read: boolean;                     -- the UE flit has been read once

  -- LOCKSTEP COPIES
  copy: array [copy_t] of copy_state_t;
  committed_check: boolean;      -- registered compare of the two committed states

  -- RETRY
  retry_count: 0..RETRIES;
  clean_count: 0..CLEAN_CYCLES-1;
  fatal: boolean;

  -- OUTPUT AND DOWNSTREAM
  tx_pin: pin_t;
  delivered: array [input_t] of count_t;
  open_packet: owner_t;
  down_occupied: credit_t;
  down_credit: boolean;
  credit_in: boolean;            -- our input register for the downstream credit

  -- FAULTS
  upsets_left: 0..MAX_UPSETS;
  stuck: fault_t;
  stuck_allowed: boolean;        -- a persistent fault may still come
  stuck_age: 0..RETRIES+1;
  pending_upset: boolean;

-- TRAFFIC
-- Input 0 sends a two-flit packet and then a single-flit packet, input 1 two
-- single-flit packets. All of them want the one output VC. With CONFIGURATION
-- set, input 1 stands for the local configuration VC, whose first request
-- clears MISMATCH and whose second clears UE_COUNT of input 0, and input 0's
-- single-flit packet has an uncorrectable word.

function flits(input: input_t): count_t;
begin
  if input = 0 then return 3; else return 2; end;
end;

function kind(input: input_t; seq: seq_t): kind_t;
begin
  if input = 0 & seq = 0 then return head; end;
  if input = 0 & seq = 1 then return tail; end;
  return single;
end;

-- HELPERS

procedure clear_flit(var flit: flit_t);
begin
  flit.valid := false;
  undefine flit.input;
  undefine flit.seq;
  undefine flit.upset;
  undefine flit.head;
  undefine flit.tail;
end;

procedure clear_front(var front: front_t);
begin
  front.valid := false;
  undefine front.tail;
end;

procedure clear_passed(var passed: commit_record_t);
begin
  passed.valid := false;
  undefine passed.input;
  undefine passed.head;
  undefine passed.tail;
end;

procedure clear_pin(var pin: pin_t);
begin
  pin.valid := false;
  undefine pin.input;
  undefine pin.seq;
end;

procedure fixed_flit(var flit: flit_t);
begin
  flit.valid := true;
  flit.input := 0;
  flit.seq := 0;
  flit.head := true;
  flit.tail := false;
end;

function grants_differ(a: flit_t; b: flit_t): boolean;
begin
  if a.valid != b.valid then return true; end;
  if !a.valid then return false; end;
  if a.input != b.input | a.head != b.head | a.tail != b.tail then return true; end;
  if READ_POINTER_AT_SA then
    return a.seq != b.seq;
  end;
  return false;
end;

function flits_differ(a: flit_t; b: flit_t): boolean;
begin
  if a.valid != b.valid then return true; end;
  if !a.valid then return false; end;
  return a.input != b.input | a.seq != b.seq | a.upset != b.upset
       | a.head != b.head | a.tail != b.tail;
end;

function passed_from(passed: commit_record_t; input: input_t): 0..1;
begin
  if passed.valid & passed.input = input then return 1; end;
  return 0;
end;

-- Slots hold flits from the committed read pointer to the write pointer, less
-- the one whose commit record waits.
function first_held(input: input_t): count_t;
begin
  return copy[copy_a].committed.read_next[input] + passed_from(copy[copy_a].passed, input);
end;

function occupied(input: input_t): slot_count_t;
begin
  return write_next[input] - first_held(input);
end;

function other(input: input_t): input_t;
begin
  return INPUTS - 1 - input;
end;

-- A VC with a front entry can go when it holds the output VC and a credit is
-- left, or when the output VC is open (free and with a credit).
function eligible(which: copy_t; input: input_t): boolean;
begin
  if !copy[which].front[input].valid | !copy[which].credit_flag then return false; end;
  return copy[which].speculative.owner = input | copy[which].speculative.owner = INPUTS;
end;

procedure take(var state: checkpoint_t; input: input_t; head: boolean; tail: boolean);
begin
  if head then state.owner := input; end;
  if tail then state.owner := INPUTS; end;
  state.priority := other(input);
end;

-- Flits charged to the speculative credit counter and not yet to the committed one.
function charged(which: copy_t): 0..4;
var count: 0..4;
begin
  count := 0;
  if copy[which].sram.valid then count := count + 1; end;
  if copy[which].read.valid then count := count + 1; end;
  if copy[which].output.valid then count := count + 1; end;
  if copy[which].passed.valid then count := count + 1; end;
  return count;
end;

function read_in_flight(input: input_t): 0..5;
var count: 0..5;
begin
  count := passed_from(copy[copy_a].passed, input);
  if READ_POINTER_AT_SA & copy[copy_a].grant.valid & copy[copy_a].grant.input = input then
    count := count + 1;
  end;
  if copy[copy_a].sram.valid & copy[copy_a].sram.input = input then count := count + 1; end;
  if copy[copy_a].read.valid & copy[copy_a].read.input = input then count := count + 1; end;
  if copy[copy_a].output.valid & copy[copy_a].output.input = input then count := count + 1; end;
  return count;
end;

function front_matches(which: copy_t; input: input_t): boolean;
var position: count_t;
begin
  position := copy[which].speculative.read_next[input];
  if position >= write_next[input] then return false; end;
  if isundefined(slot_tail[input][position % SLOTS]) then return false; end;
  return copy[which].front[input].tail = slot_tail[input][position % SLOTS];
end;

function done(): boolean;
begin
  return forall input: input_t do
           delivered[input] = flits(input) & upstream_credits[input] = SLOTS
         end
       & down_occupied = 0 & !down_credit & !credit_in & !tx_pin.valid
       & copy[copy_a].committed.credits = DOWN_SLOTS;
end;

procedure clear_counters(var counters: counters_t);
begin
  counters.clear_mismatch := false;
  counters.clear_ue := false;
  counters.count_ue := false;
  counters.mismatch := 0;
  counters.ue := 0;
end;

-- A clear acts a cycle after its request executes and wins over a mismatch
-- or a count of that cycle.
procedure count(var counters: counters_t; mismatch: boolean; clear_mismatch: boolean;
                clear_ue: boolean; ue: boolean);
begin
  if counters.clear_mismatch | !executed[0] | first_held(1) > 0 then
    counters.mismatch := 0;
  elsif mismatch & counters.mismatch < COUNT_MAX then
    counters.mismatch := counters.mismatch + 1;
  end;
  if counters.clear_ue | !executed[1] | first_held(1) > 1 then
    counters.ue := 0;
  elsif counters.count_ue & counters.ue < COUNT_MAX then
    counters.ue := counters.ue + 1;
  end;
  counters.clear_mismatch := clear_mismatch;
  counters.clear_ue := clear_ue;
  counters.count_ue := ue;
end;

-- RESET

startstate "after reset"
begin
  for input: input_t do
    upstream_credits[input] := SLOTS;
    in_register[input] := false;
    write_next[input] := 0;
    for slot: slot_t do
      undefine slot_tail[input][slot];
    end;
    credit_pin[input] := false;
    delivered[input] := 0;
    for slot: slot_t do
      undefine first_read[input][slot];
    end;
  end;
  clear_counters(counters);
  clear_counters(intended);
  for seq: seq_t do
    executed[seq] := false;
  end;
  ue_read := false;
  for which: copy_t do
    for input: input_t do
      copy[which].committed.read_next[input] := 0;
      clear_front(copy[which].front[input]);
    end;
    copy[which].committed.credits := DOWN_SLOTS;
    copy[which].committed.owner := INPUTS;
    copy[which].committed.priority := 0;
    copy[which].speculative := copy[which].committed;
    copy[which].credit_flag := true;
    clear_flit(copy[which].grant);
    clear_flit(copy[which].sram);
    clear_flit(copy[which].read);
    clear_flit(copy[which].output);
    clear_passed(copy[which].passed);
    copy[which].restore := false;
  end;
  committed_check := false;
  retry_count := 0;
  undefine clean_count;
  fatal := false;
  clear_pin(tx_pin);
  open_packet := INPUTS;
  down_occupied := 0;
  down_credit := false;
  credit_in := false;
  upsets_left := MAX_UPSETS;
  stuck := no_fault;
  stuck_allowed := PERSISTENT_FAULTS;
  undefine stuck_age;
  pending_upset := false;
end;

-- ONE CLOCK CYCLE

ruleset send_0: boolean; send_1: boolean; free: boolean; fault: fault_t do
  rule "cycle"
    !fatal
    & (!send_0 | (upstream_credits[0] > 0
                  & write_next[0] + (in_register[0] ? 1 : 0) < flits(0)))
    & (!send_1 | (upstream_credits[1] > 0
                  & write_next[1] + (in_register[1] ? 1 : 0) < flits(1)))
    & (!free | down_occupied > 0)
    & (fault = no_fault
       | ((fault = upset_grant | fault = upset_output) & upsets_left > 0)
       | (fault != upset_grant & fault != upset_output & stuck_allowed))
  ==>
  var
    mismatch: boolean;
    commit: boolean;
    committed_flit: flit_t;
    next_credit_in: boolean;
    input: input_t;
    granted: boolean;
    chosen: input_t;
    position: count_t;
    lookup: 0..MAX_FLITS+1;
    held: array [input_t] of count_t;
    read_grant: flit_t;
    ec: flit_t;
    first: boolean;
    execute: boolean;
    first_execute: boolean;
    ue_first: boolean;
    ue_once: boolean;
    grant_head: boolean;
    grant_tail: boolean;
    next_front: array [input_t] of front_t;
  begin
    -- COMPARE
    mismatch := grants_differ(copy[copy_a].grant, copy[copy_b].grant)
              | flits_differ(copy[copy_a].output, copy[copy_b].output);
    commit := !mismatch & copy[copy_a].output.valid;
    committed_flit := copy[copy_a].output;
    if stuck = no_fault then
      assert mismatch = pending_upset "upset without exactly one mismatch";
    end;

    -- RETRY COUNT AND FATAL FAULT
    if mismatch then
      if retry_count = RETRIES then
        fatal := true;
      else
        retry_count := retry_count + 1;
      end;
      clean_count := 0;
    elsif commit then
      retry_count := 0;
      undefine clean_count;
    elsif retry_count > 0 then
      if clean_count = CLEAN_CYCLES - 1 then
        retry_count := 0;
        undefine clean_count;
      else
        clean_count := clean_count + 1;
      end;
    end;
    if committed_check then
      fatal := true;
    end;

    -- Once a stuck valid bit shows, every restore leaves the register idle in
    -- copy A, so each following compare fails and the fourth one is fatal.
    if stuck = stuck_grant_valid | stuck = stuck_output_valid then
      if stuck_age > 0 then
        assert mismatch "stuck valid bit hidden after a restore";
      end;
      if mismatch then
        assert fatal | stuck_age < RETRIES "stuck valid bit not fatal after four mismatches";
        stuck_age := stuck_age + 1;
      end;
    end;
    committed_check := copy[copy_a].committed != copy[copy_b].committed;

    -- CONFIGURATION AND COUNTERS
    -- A request in EC executes whatever the compare of this cycle gives. The
    -- first-read flag clears at any EC read, and a read that a mismatch
    -- cancelled in RD never reaches EC.
    ec := copy[copy_a].sram;
    execute := false;
    first_execute := false;
    ue_first := false;
    ue_once := false;
    if CONFIGURATION & ec.valid & (ec.input = 1 | ec.seq = UE_FLIT) then
      first := first_read[ec.input][ec.seq % SLOTS];
      first_read[ec.input][ec.seq % SLOTS] := false;
      if ec.input = 1 then
        execute := first | !WRITE_AT_FIRST_READ;
        first_execute := !executed[ec.seq];
      else
        ue_first := first;
        ue_once := !ue_read;
        ue_read := true;
      end;
    end;
    count(counters, mismatch, execute & ec.seq = 0, execute & ec.seq = 1, ue_first);
    count(intended, mismatch, first_execute & ec.seq = 0, first_execute & ec.seq = 1, ue_once);
    if first_execute then
      executed[ec.seq] := true;
    end;

    -- DOWNSTREAM
    if tx_pin.valid then
      input := tx_pin.input;
      assert down_occupied < DOWN_SLOTS "flit on a VC with no free slot";
      assert tx_pin.seq = delivered[input] "flit lost, duplicated or out of order";
      switch kind(input, tx_pin.seq)
        case head:
          assert open_packet = INPUTS "packets interleaved on one VC";
          open_packet := input;
        case tail:
          assert open_packet = input "packets interleaved on one VC";
          open_packet := INPUTS;
        case single:
          assert open_packet = INPUTS "packets interleaved on one VC";
      end;
      delivered[input] := delivered[input] + 1;
      down_occupied := down_occupied + 1;
    end;
    next_credit_in := down_credit;
    down_credit := free;
    if free then
      down_occupied := down_occupied - 1;
    end;

    -- UPSTREAM AND IN
    for up: input_t do
      if credit_pin[up] then
        assert upstream_credits[up] < SLOTS "credit beyond the slot count";
        upstream_credits[up] := upstream_credits[up] + 1;
      end;
      if in_register[up] then
        assert occupied(up) < SLOTS "flit on a VC with no free slot";
      end;
      held[up] := first_held(up);
    end;

    -- PIN REGISTERS
    -- They load every cycle. A mismatch clears their valid bits only. The slot
    -- of a flit that passes compare frees at once.
    clear_pin(tx_pin);
    for up: input_t do
      credit_pin[up] := false;
    end;
    if commit then
      input := committed_flit.input;
      assert committed_flit.seq = held[input] "commit out of order";
      assert !CONFIGURATION | input = 0 | executed[committed_flit.seq]
        "response passed before its request executed";
      tx_pin.valid := true;
      tx_pin.input := input;
      tx_pin.seq := committed_flit.seq;
      credit_pin[input] := true;
    end;

    -- BOTH COPIES
    for which: copy_t do
      alias c: copy[which] do
        read_grant := c.grant;

        -- SA
        -- Allocation reads the front entries and the speculative state of
        -- this copy only.
        granted := false;
        if eligible(which, c.speculative.priority) then
          chosen := c.speculative.priority;
          granted := true;
        elsif eligible(which, other(c.speculative.priority)) then
          chosen := other(c.speculative.priority);
          granted := true;
        end;
        if granted then
          assert c.restore | front_matches(which, chosen) "grant of a flit that is not at the front";
          grant_head := c.speculative.owner != chosen;
          grant_tail := c.front[chosen].tail;
        end;

        -- FE
        -- Both candidates come from the registered pointer, and the grant
        -- only selects between them. With the pointer moved at RD, the entry
        -- follows the pointer as RD leaves it.
        for up: input_t do
          lookup := c.speculative.read_next[up];
          if READ_POINTER_AT_SA & granted & chosen = up then
            lookup := lookup + 1;
          end;
          if !READ_POINTER_AT_SA & !mismatch & read_grant.valid & read_grant.input = up then
            lookup := lookup + 1;
          end;
          clear_front(next_front[up]);
          if lookup < write_next[up] then
            assert !isundefined(slot_tail[up][lookup % SLOTS]) "front entry loaded from a free slot";
            next_front[up].valid := true;
            next_front[up].tail := slot_tail[up][lookup % SLOTS];
          end;
        end;

        -- COMMITTED STATE
        -- It follows the commit record a cycle after CMP.
        if c.passed.valid then
          input := c.passed.input;
          c.committed.read_next[input] := c.committed.read_next[input] + 1;
          c.committed.credits := c.committed.credits - 1;
          take(c.committed, input, c.passed.head, c.passed.tail);
        end;
        if credit_in then
          assert c.committed.credits < DOWN_SLOTS "credit beyond the slot count";
          c.committed.credits := c.committed.credits + 1;
        end;

        -- PIPELINE
        clear_flit(c.grant);
        if mismatch then
          clear_flit(c.sram);
          clear_flit(c.read);
          clear_flit(c.output);
          clear_passed(c.passed);
        else
          -- CMP
          clear_passed(c.passed);
          if commit then
            c.passed.valid := true;
            c.passed.input := c.output.input;
            c.passed.head := c.output.head;
            c.passed.tail := c.output.tail;
          end;

          -- ST
          c.output := c.read;
          if c.output.valid then
            c.output.upset := false;
          end;

          -- EC
          c.read := c.sram;

          -- RD
          clear_flit(c.sram);
          if read_grant.valid then
            input := read_grant.input;
            if READ_POINTER_AT_SA then
              position := read_grant.seq;
            else
              position := c.speculative.read_next[input];
            end;
            assert position < write_next[input] & position >= held[input]
              "read of a slot that holds no flit";
            c.sram := read_grant;
            c.sram.seq := position;
          end;

          -- SA
          if granted & !c.restore then
            c.grant.valid := true;
            c.grant.input := chosen;
            c.grant.head := grant_head;
            c.grant.tail := grant_tail;
            if READ_POINTER_AT_SA then
              c.grant.seq := c.speculative.read_next[chosen];
            end;
          end;
        end;

        -- SPECULATIVE STATE
        -- A restore loads it a cycle after the mismatch, after the credit of
        -- that cycle, and drops the grant made from the stale state. In the
        -- mismatch cycle itself the model holds the state and the front
        -- entries. The RTL moves them, but the restore overwrites them before
        -- any grant made from them survives, and an upset grant in copy B
        -- would take its counter out of range.
        if c.restore then
          c.speculative := c.committed;
          c.credit_flag := c.committed.credits > 0;
          for up: input_t do
            clear_front(c.front[up]);
          end;
        elsif !mismatch then
          if read_grant.valid then
            c.speculative.credits := c.speculative.credits - 1;
            if !READ_POINTER_AT_SA then
              input := read_grant.input;
              c.speculative.read_next[input] := c.speculative.read_next[input] + 1;
            end;
          end;
          if credit_in then
            c.speculative.credits := c.speculative.credits + 1;
          end;
          if granted then
            if READ_POINTER_AT_SA then
              c.speculative.read_next[chosen] := c.speculative.read_next[chosen] + 1;
            end;
            take(c.speculative, chosen, grant_head, grant_tail);
          end;
          c.credit_flag := c.speculative.credits > (granted ? 1 : 0);
          for up: input_t do
            c.front[up] := next_front[up];
          end;
        end;
        c.restore := mismatch;
      end;
    end;
    credit_in := next_credit_in;
    if commit then
      undefine slot_tail[committed_flit.input][committed_flit.seq % SLOTS];
      undefine first_read[committed_flit.input][committed_flit.seq % SLOTS];
    end;

    -- The slot table and SRAM writes land at the end of IN, so FE sees the
    -- flit a cycle later.
    for up: input_t do
      if in_register[up] then
        slot_tail[up][write_next[up] % SLOTS] := kind(up, write_next[up]) != head;
        if CONFIGURATION & (up = 1 | write_next[up] = UE_FLIT) then
          first_read[up][write_next[up] % SLOTS] := true;
        end;
        write_next[up] := write_next[up] + 1;
      end;
    end;
    in_register[0] := send_0;
    in_register[1] := send_1;
    if send_0 then upstream_credits[0] := upstream_credits[0] - 1; end;
    if send_1 then upstream_credits[1] := upstream_credits[1] - 1; end;

    if fatal then
      clear_pin(tx_pin);
      for up: input_t do
        credit_pin[up] := false;
      end;
    end;

    -- FAULTS IN COPY B
    pending_upset := false;
    switch fault
      case upset_grant, upset_output:
        upsets_left := upsets_left - 1;
        pending_upset := true;
      case stuck_grant_valid, stuck_output_valid, stuck_output_data:
        stuck := fault;
        stuck_allowed := false;
        stuck_age := 0;
    end;
    alias b: copy[copy_b] do
      if fault = upset_grant then
        if b.grant.valid then
          clear_flit(b.grant);
        else
          fixed_flit(b.grant);
        end;
      end;
      if fault = upset_output | stuck = stuck_output_valid then
        if !b.output.valid then
          fixed_flit(b.output);
          b.output.upset := true;
        elsif fault = upset_output then
          b.output.upset := true;
        end;
      end;
      if stuck = stuck_grant_valid & !b.grant.valid then
        fixed_flit(b.grant);
      end;
      if stuck = stuck_output_data & b.output.valid then
        b.output.upset := true;
      end;
    end;
    if !READ_POINTER_AT_SA then
      for which: copy_t do
        if copy[which].grant.valid then
          undefine copy[which].grant.seq;
        end;
      end;
    end;
  end;
end;

-- Liveness is checked from states in which no fault is left to come, so a
-- flow that only a further upset or a persistent fault would unblock fails.
rule "faults stop"
  upsets_left > 0 | stuck_allowed
==>
begin
  upsets_left := 0;
  stuck_allowed := false;
end;

-- CHECKS
-- The speculative state is checked only outside the cycle after a mismatch,
-- because a mismatch clears the grants but not the state that they moved.

invariant "copies hold the same committed state"
  copy[copy_a].committed = copy[copy_b].committed;

invariant "copies hold the same speculative state"
  copy[copy_a].speculative = copy[copy_b].speculative
  & copy[copy_a].credit_flag = copy[copy_b].credit_flag
  & copy[copy_a].front = copy[copy_b].front;

invariant "credit flag counts the grant still to be charged"
  !copy[copy_a].restore
  -> copy[copy_a].credit_flag
     = (copy[copy_a].speculative.credits > (copy[copy_a].grant.valid ? 1 : 0));

invariant "speculative credits trail committed credits by the flits in flight"
  !copy[copy_a].restore
  -> copy[copy_a].speculative.credits + charged(copy_a) = copy[copy_a].committed.credits;

invariant "speculative read pointer leads by the flits in flight"
  !copy[copy_a].restore
  -> forall input: input_t do
       copy[copy_a].speculative.read_next[input]
         = copy[copy_a].committed.read_next[input] + read_in_flight(input)
     end;

invariant "front entry holds the flit at the read pointer"
  forall which: copy_t do
    forall input: input_t do
      copy[which].front[input].valid -> front_matches(which, input)
    end
  end;

invariant "output credits match the truth"
  copy[copy_a].committed.credits + (tx_pin.valid ? 1 : 0) + down_occupied
    + (down_credit ? 1 : 0) + (credit_in ? 1 : 0)
    = DOWN_SLOTS + (copy[copy_a].passed.valid ? 1 : 0);

invariant "input credits match the truth"
  forall input: input_t do
    upstream_credits[input] + (in_register[input] ? 1 : 0) + occupied(input)
      + (credit_pin[input] ? 1 : 0) = SLOTS
  end;

invariant "pin valid only for the flit just committed"
  tx_pin.valid
  -> copy[copy_a].passed.valid & copy[copy_a].passed.input = tx_pin.input
     & copy[copy_a].committed.read_next[tx_pin.input] = tx_pin.seq;

invariant "each counter keeps what came after its clear"
  counters.mismatch = intended.mismatch & counters.ue = intended.ue;

invariant "fatal fault only on a persistent fault"
  fatal -> stuck != no_fault;

liveness "traffic completes unless a fault persists"
  done() | stuck != no_fault | stuck_allowed;

liveness "a persistent fault ends in the fatal fault"
  stuck = no_fault | fatal | (stuck = stuck_output_data & done());
