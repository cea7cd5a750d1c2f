const
  INPUTS: 2;
  SLOTS: 2;                      -- flit slots of each input VC
  DOWN_SLOTS: 2;                 -- downstream slots of the output VC
  MAX_FLITS: 3;
  MAX_UPSETS: 3;                 -- transient upsets in copy B
  RETRIES: 3;                    -- failed retries before the fatal fault
  CLEAN_CYCLES: 8;               -- clean compares that clear the retry count
  READ_POINTER_AT_SA: true;      -- false advances it at RD instead

type
  input_t: 0..INPUTS-1;
  owner_t: 0..INPUTS;            -- INPUTS stands for a free output VC
  seq_t: 0..MAX_FLITS-1;
  count_t: 0..MAX_FLITS;
  slot_count_t: 0..SLOTS;
  credit_t: 0..DOWN_SLOTS;
  copy_t: enum { copy_a, copy_b };
  kind_t: enum { head, tail, single };
  fault_t: enum { no_fault, upset_grant, upset_output,
                  stuck_grant_valid, stuck_output_valid, stuck_output_data };

  grant_t: record
    valid: boolean;
    input: input_t;
    seq: seq_t;                  -- carried only when the read pointer moves at SA
  end;

  flit_t: record
    valid: boolean;
    input: input_t;
    seq: seq_t;
    upset: boolean;              -- a data bit differs from the flit in the SRAM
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
    grant: grant_t;
    sram: flit_t;                -- address sampled by the SRAM at the end of RD
    read: flit_t;
    output: flit_t;
  end;

var
  -- INPUT UNITS
  upstream_credits: array [input_t] of slot_count_t;
  in_register: array [input_t] of boolean;
  write_next: array [input_t] of count_t;
  credit_pin: array [input_t] of boolean;

  -- LOCKSTEP COPIES
  copy: array [copy_t] of copy_state_t;
  committed_check: boolean;      -- registered compare of the two committed states

  -- RETRY
  retry_count: 0..RETRIES;
  clean_count: 0..CLEAN_CYCLES-1;
  fatal: boolean;

  -- OUTPUT AND DOWNSTREAM
  tx_pin: grant_t;
  delivered: array [input_t] of count_t;
  open_packet: owner_t;
  down_occupied: credit_t;
  down_credit: boolean;
  credit_in: boolean;            -- our input register for the downstream credit

  -- FAULTS
  upsets_left: 0..MAX_UPSETS;
  stuck: fault_t;
  stuck_age: 0..RETRIES+1;
  pending_upset: boolean;

-- TRAFFIC
-- Input 0 sends a two-flit packet and then a single-flit packet, input 1 two
-- single-flit packets. All of them want the one output VC.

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

procedure clear_grant(var grant: grant_t);
begin
  grant.valid := false;
  undefine grant.input;
  undefine grant.seq;
end;

procedure clear_flit(var flit: flit_t);
begin
  flit.valid := false;
  undefine flit.input;
  undefine flit.seq;
  undefine flit.upset;
end;

function grants_differ(a: grant_t; b: grant_t): boolean;
begin
  if a.valid != b.valid then return true; end;
  if !a.valid then return false; end;
  if READ_POINTER_AT_SA then
    return a.input != b.input | a.seq != b.seq;
  end;
  return a.input != b.input;
end;

function flits_differ(a: flit_t; b: flit_t): boolean;
begin
  if a.valid != b.valid then return true; end;
  if !a.valid then return false; end;
  return a.input != b.input | a.seq != b.seq | a.upset != b.upset;
end;

function occupied(input: input_t): slot_count_t;
begin
  return write_next[input] - copy[copy_a].committed.read_next[input];
end;

function other(input: input_t): input_t;
begin
  return INPUTS - 1 - input;
end;

-- An input can be granted when it has a flit beyond its read pointer, the
-- output VC is free for a head or single flit (or its own for a tail) and a
-- downstream credit is left.
function eligible(state: checkpoint_t; input: input_t): boolean;
var flit_kind: kind_t;
begin
  if write_next[input] <= state.read_next[input] then return false; end;
  if state.credits = 0 then return false; end;
  flit_kind := kind(input, state.read_next[input]);
  if flit_kind = tail then
    return state.owner = input;
  end;
  return state.owner = INPUTS;
end;

procedure take(var state: checkpoint_t; input: input_t; seq: seq_t);
begin
  switch kind(input, seq)
    case head: state.owner := input;
    case tail: state.owner := INPUTS;
    case single:
  end;
  state.priority := other(input);
end;

function in_flight(which: copy_t): 0..4;
var count: 0..4;
begin
  count := 0;
  if copy[which].grant.valid then count := count + 1; end;
  if copy[which].sram.valid then count := count + 1; end;
  if copy[which].read.valid then count := count + 1; end;
  if copy[which].output.valid then count := count + 1; end;
  return count;
end;

function read_in_flight(input: input_t): 0..4;
var count: 0..4;
begin
  count := 0;
  if READ_POINTER_AT_SA & copy[copy_a].grant.valid & copy[copy_a].grant.input = input then
    count := count + 1;
  end;
  if copy[copy_a].sram.valid & copy[copy_a].sram.input = input then count := count + 1; end;
  if copy[copy_a].read.valid & copy[copy_a].read.input = input then count := count + 1; end;
  if copy[copy_a].output.valid & copy[copy_a].output.input = input then count := count + 1; end;
  return count;
end;

function done(): boolean;
begin
  return forall input: input_t do
           delivered[input] = flits(input) & upstream_credits[input] = SLOTS
         end
       & down_occupied = 0 & !down_credit & !credit_in & !tx_pin.valid
       & copy[copy_a].committed.credits = DOWN_SLOTS;
end;

-- RESET

startstate "after reset"
begin
  for input: input_t do
    upstream_credits[input] := SLOTS;
    in_register[input] := false;
    write_next[input] := 0;
    credit_pin[input] := false;
    delivered[input] := 0;
  end;
  for which: copy_t do
    for input: input_t do
      copy[which].committed.read_next[input] := 0;
    end;
    copy[which].committed.credits := DOWN_SLOTS;
    copy[which].committed.owner := INPUTS;
    copy[which].committed.priority := 0;
    copy[which].speculative := copy[which].committed;
    clear_grant(copy[which].grant);
    clear_flit(copy[which].sram);
    clear_flit(copy[which].read);
    clear_flit(copy[which].output);
  end;
  committed_check := false;
  retry_count := 0;
  undefine clean_count;
  fatal := false;
  clear_grant(tx_pin);
  open_packet := INPUTS;
  down_occupied := 0;
  down_credit := false;
  credit_in := false;
  upsets_left := MAX_UPSETS;
  stuck := no_fault;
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
       | (fault != upset_grant & fault != upset_output & stuck = no_fault))
  ==>
  var
    mismatch: boolean;
    commit: boolean;
    committed_flit: flit_t;
    next_credit_in: boolean;
    input: input_t;
    granted: boolean;
    chosen: input_t;
    seq: seq_t;
    before: checkpoint_t;
    before_committed: array [input_t] of count_t;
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
    end;

    -- PIN REGISTERS
    -- They load every cycle. A mismatch clears their valid bits only.
    clear_grant(tx_pin);
    for up: input_t do
      credit_pin[up] := false;
    end;
    if commit then
      tx_pin.valid := true;
      tx_pin.input := committed_flit.input;
      tx_pin.seq := committed_flit.seq;
      credit_pin[committed_flit.input] := true;
    end;

    -- BOTH COPIES
    for which: copy_t do
      alias c: copy[which] do
        before := c.speculative;
        if mismatch then
          clear_grant(c.grant);
          clear_flit(c.sram);
          clear_flit(c.read);
          clear_flit(c.output);
          c.speculative := c.committed;
        else
          -- CMP
          for up: input_t do
            before_committed[up] := c.committed.read_next[up];
          end;
          if commit then
            input := committed_flit.input;
            assert committed_flit.seq = c.committed.read_next[input] "commit out of order";
            c.committed.read_next[input] := c.committed.read_next[input] + 1;
            c.committed.credits := c.committed.credits - 1;
            take(c.committed, input, committed_flit.seq);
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
          if c.grant.valid then
            input := c.grant.input;
            if READ_POINTER_AT_SA then
              seq := c.grant.seq;
            else
              seq := c.speculative.read_next[input];
              c.speculative.read_next[input] := c.speculative.read_next[input] + 1;
            end;
            assert seq < write_next[input] & seq >= before_committed[input]
              "read of a slot that holds no flit";
            c.sram.valid := true;
            c.sram.input := input;
            c.sram.seq := seq;
            c.sram.upset := false;
          end;

          -- SA
          clear_grant(c.grant);
          granted := false;
          if eligible(before, before.priority) then
            chosen := before.priority;
            granted := true;
          elsif eligible(before, other(before.priority)) then
            chosen := other(before.priority);
            granted := true;
          end;
          if granted then
            seq := before.read_next[chosen];
            c.grant.valid := true;
            c.grant.input := chosen;
            if READ_POINTER_AT_SA then
              c.grant.seq := seq;
              c.speculative.read_next[chosen] := seq + 1;
            end;
            c.speculative.credits := c.speculative.credits - 1;
            take(c.speculative, chosen, seq);
          end;
        end;

        -- Credits count in both counters in their arrival cycle, mismatch or not.
        if credit_in then
          assert c.committed.credits < DOWN_SLOTS "credit beyond the slot count";
          c.committed.credits := c.committed.credits + 1;
          c.speculative.credits := c.speculative.credits + 1;
        end;
      end;
    end;
    credit_in := next_credit_in;

    -- The SRAM write lands at the end of IN, so SA sees the flit a cycle later.
    for up: input_t do
      if in_register[up] then
        write_next[up] := write_next[up] + 1;
      end;
    end;
    in_register[0] := send_0;
    in_register[1] := send_1;
    if send_0 then upstream_credits[0] := upstream_credits[0] - 1; end;
    if send_1 then upstream_credits[1] := upstream_credits[1] - 1; end;

    if fatal then
      clear_grant(tx_pin);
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
        stuck_age := 0;
    end;
    alias b: copy[copy_b] do
      if fault = upset_grant then
        if b.grant.valid then
          clear_grant(b.grant);
        else
          b.grant.valid := true;
          b.grant.input := 0;
          b.grant.seq := 0;
        end;
      end;
      if fault = upset_output | stuck = stuck_output_valid then
        if !b.output.valid then
          b.output.valid := true;
          b.output.input := 0;
          b.output.seq := 0;
          b.output.upset := true;
        elsif fault = upset_output then
          b.output.upset := true;
        end;
      end;
      if stuck = stuck_grant_valid & !b.grant.valid then
        b.grant.valid := true;
        b.grant.input := 0;
        b.grant.seq := 0;
      end;
      if stuck = stuck_output_data & b.output.valid then
        b.output.upset := true;
      end;
    end;
    if !READ_POINTER_AT_SA & copy[copy_b].grant.valid then
      undefine copy[copy_b].grant.seq;
    end;
    if !READ_POINTER_AT_SA & copy[copy_a].grant.valid then
      undefine copy[copy_a].grant.seq;
    end;
  end;
end;

rule "upsets stop"
  upsets_left > 0
==>
begin
  upsets_left := 0;
end;

-- CHECKS

invariant "copies hold the same committed state"
  copy[copy_a].committed = copy[copy_b].committed;

invariant "copies hold the same speculative state"
  copy[copy_a].speculative = copy[copy_b].speculative;

invariant "speculative credits trail committed credits by the flits in flight"
  copy[copy_a].speculative.credits + in_flight(copy_a) = copy[copy_a].committed.credits;

invariant "speculative read pointer leads by the flits in flight"
  forall input: input_t do
    copy[copy_a].speculative.read_next[input]
      = copy[copy_a].committed.read_next[input] + read_in_flight(input)
  end;

invariant "output credits match the truth"
  copy[copy_a].committed.credits + (tx_pin.valid ? 1 : 0) + down_occupied
    + (down_credit ? 1 : 0) + (credit_in ? 1 : 0) = DOWN_SLOTS;

invariant "input credits match the truth"
  forall input: input_t do
    upstream_credits[input] + (in_register[input] ? 1 : 0) + occupied(input)
      + (credit_pin[input] ? 1 : 0) = SLOTS
  end;

invariant "pin valid only for the flit just committed"
  tx_pin.valid
  -> copy[copy_a].committed.read_next[tx_pin.input] = tx_pin.seq + 1;

invariant "fatal fault only on a persistent fault"
  fatal -> stuck != no_fault;

liveness "traffic completes unless a fault persists"
  done() | stuck != no_fault;

liveness "a persistent fault ends in the fatal fault"
  stuck = no_fault | fatal | (stuck = stuck_output_data & done());
