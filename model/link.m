const
  VCS: 2;
  SLOTS: 2;                      -- flit slots per input VC at the receiver
  FLITS: 3;                      -- flits sent on each VC
  DEPTH: 3;                      -- sender grant, read and output registers
  MAX_SKEW: 2;                   -- reset release skew in cycles
  MAX_MISMATCHES: 3;
  CONFIG_VC: 1;                  -- configuration VC when the link is the local port
  CREDIT_START: 2;               -- cycles out of reset before the first credit is returned
  INITIAL_CREDIT_KEPT: true;     -- false lets a mismatch cancel an initial credit

type
  vc_t: 0..VCS-1;
  choice_t: 0..VCS;              -- VCS stands for no VC
  seq_t: 0..FLITS-1;
  count_t: 0..FLITS;
  credit_t: 0..SLOTS;
  stage_t: 1..DEPTH;

  flit_t: record
    valid: boolean;
    vc: vc_t;
    seq: seq_t;
  end;

  credit_message_t: record
    valid: boolean;
    vc: vc_t;
  end;

var
  -- RESET AND RUN
  local_link: boolean;           -- the sender is the network interface on the local port
  sender_in_reset: boolean;
  receiver_in_reset: boolean;
  skew: 0..MAX_SKEW;             -- cycles since the first router left reset
  receiver_age: 0..MAX_SKEW;     -- cycles out of reset, saturating at CREDIT_START
  sender_run: boolean;
  receiver_run: boolean;

  -- SENDER
  committed_credits: array [vc_t] of credit_t;
  speculative_credits: array [vc_t] of credit_t;
  committed_next: array [vc_t] of count_t;
  speculative_next: array [vc_t] of count_t;
  pipeline: array [stage_t] of flit_t;
  tx_pin: flit_t;
  credit_in: credit_message_t;   -- sender input register

  -- RECEIVER
  rx_in: flit_t;                 -- receiver input register
  received: array [vc_t] of count_t;
  occupied: array [vc_t] of credit_t;
  unreturned: array [vc_t] of credit_t;
  credit_pin: credit_message_t;

  mismatches_left: 0..MAX_MISMATCHES;

-- HELPERS

procedure clear_flit(var flit: flit_t);
begin
  flit.valid := false;
  undefine flit.vc;
  undefine flit.seq;
end;

procedure clear_credit(var credit: credit_message_t);
begin
  credit.valid := false;
  undefine credit.vc;
end;

function sender_may_send(vc: vc_t): boolean;
begin
  return !sender_in_reset
       & (sender_run | local_link)
       & speculative_credits[vc] > 0
       & speculative_next[vc] < FLITS;
end;

function receiver_vc_open(vc: vc_t): boolean;
begin
  return receiver_run | (local_link & vc = CONFIG_VC);
end;

function may_return(vc: vc_t): boolean;
begin
  return unreturned[vc] > 0 & receiver_vc_open(vc) & receiver_age >= CREDIT_START;
end;

function delivered(vc: vc_t): count_t;
begin
  return received[vc] - occupied[vc];
end;

function in_flight(vc: vc_t): 0..DEPTH;
var count: 0..DEPTH;
begin
  count := 0;
  for stage: stage_t do
    if pipeline[stage].valid & pipeline[stage].vc = vc then
      count := count + 1;
    end;
  end;
  return count;
end;

function on_link(vc: vc_t): 0..4;
var count: 0..4;
begin
  count := 0;
  if tx_pin.valid & tx_pin.vc = vc then count := count + 1; end;
  if rx_in.valid & rx_in.vc = vc then count := count + 1; end;
  if credit_pin.valid & credit_pin.vc = vc then count := count + 1; end;
  if credit_in.valid & credit_in.vc = vc then count := count + 1; end;
  return count;
end;

-- RESET

ruleset local: boolean do
  startstate "both routers in reset"
  begin
    local_link := local;
    sender_in_reset := true;
    receiver_in_reset := true;
    skew := 0;
    receiver_age := 0;
    sender_run := false;
    receiver_run := false;
    for vc: vc_t do
      committed_credits[vc] := 0;
      speculative_credits[vc] := 0;
      committed_next[vc] := 0;
      speculative_next[vc] := 0;
      received[vc] := 0;
      occupied[vc] := 0;
      unreturned[vc] := SLOTS;
    end;
    for stage: stage_t do
      clear_flit(pipeline[stage]);
    end;
    clear_flit(tx_pin);
    clear_flit(rx_in);
    clear_credit(credit_in);
    clear_credit(credit_pin);
    mismatches_left := MAX_MISMATCHES;
  end;
end;

ruleset sender_first: boolean; receiver_first: boolean do
  rule "first release from reset"
    sender_in_reset & receiver_in_reset & (sender_first | receiver_first)
  ==>
  begin
    sender_in_reset := !sender_first;
    receiver_in_reset := !receiver_first;
  end;
end;

-- ONE CLOCK CYCLE

-- On the local link the run bit is set by the commit of a configuration flit,
-- and the last of them always sets it, as software must start the router.

ruleset grant: choice_t; drain: choice_t;
        sender_mismatch: boolean; receiver_mismatch: boolean;
        release: boolean; set_sender_run: boolean; set_receiver_run: boolean do
  rule "cycle"
    (!sender_in_reset | !receiver_in_reset)
    & (grant = VCS | sender_may_send(grant))
    & (drain = VCS | (!receiver_in_reset & !receiver_mismatch
                      & occupied[drain] > 0 & receiver_vc_open(drain)))
    & (!sender_mismatch | (!sender_in_reset & mismatches_left > 0))
    & (!receiver_mismatch | (!receiver_in_reset & mismatches_left > 0))
    & (!(sender_mismatch & receiver_mismatch) | mismatches_left > 1)
    & (!release | sender_in_reset | receiver_in_reset)
    & (!set_sender_run | (!sender_in_reset & !sender_run))
    & (!set_receiver_run | (!receiver_in_reset & !receiver_run
                            & (!local_link | drain = CONFIG_VC)))
    & (set_receiver_run | receiver_run | !local_link | drain != CONFIG_VC
       | delivered(CONFIG_VC) < FLITS - 1)
  ==>
  var
    next_rx_in: flit_t;
    next_credit_in: credit_message_t;
    output: flit_t;
    vc: vc_t;
    returned: boolean;
  begin
    -- LINK
    if receiver_in_reset then
      assert !tx_pin.valid "flit sent to a router in reset";
      clear_flit(next_rx_in);
    else
      next_rx_in := tx_pin;
    end;
    if sender_in_reset then
      assert !credit_pin.valid "credit sent to a router in reset";
      clear_credit(next_credit_in);
    else
      next_credit_in := credit_pin;
    end;

    -- RECEIVER
    if !receiver_in_reset then
      if rx_in.valid then
        vc := rx_in.vc;
        assert occupied[vc] < SLOTS "flit on a VC with no free slot";
        assert rx_in.seq = received[vc] "flit lost, duplicated or out of order";
        received[vc] := received[vc] + 1;
        occupied[vc] := occupied[vc] + 1;
      end;

      -- A commit takes the credit pin before the initial credit return.
      clear_credit(credit_pin);
      if drain != VCS then
        occupied[drain] := occupied[drain] - 1;
        credit_pin.valid := true;
        credit_pin.vc := drain;
      else
        returned := false;
        for return_vc: vc_t do
          if !returned & may_return(return_vc) then
            unreturned[return_vc] := unreturned[return_vc] - 1;
            credit_pin.valid := true;
            credit_pin.vc := return_vc;
            returned := true;
          end;
        end;
      end;
      -- A mismatch holds back only slot credits, and no slot frees in a
      -- mismatch cycle, so the pin keeps its initial credit.
      if receiver_mismatch & !INITIAL_CREDIT_KEPT then
        clear_credit(credit_pin);
      end;

      if set_receiver_run then
        receiver_run := true;
      end;
      if receiver_age < CREDIT_START then
        receiver_age := receiver_age + 1;
      end;
    end;

    -- SENDER
    if !sender_in_reset then
      output := pipeline[DEPTH];
      if sender_mismatch then
        clear_flit(tx_pin);
        for stage: stage_t do
          clear_flit(pipeline[stage]);
        end;
        for restore_vc: vc_t do
          speculative_credits[restore_vc] := committed_credits[restore_vc];
          speculative_next[restore_vc] := committed_next[restore_vc];
        end;
      else
        if output.valid then
          vc := output.vc;
          assert output.seq = committed_next[vc] "commit out of order";
          committed_credits[vc] := committed_credits[vc] - 1;
          committed_next[vc] := committed_next[vc] + 1;
        end;
        tx_pin := output;
        for stage := DEPTH to 2 by -1 do
          pipeline[stage] := pipeline[stage - 1];
        end;
        clear_flit(pipeline[1]);
        if grant != VCS then
          pipeline[1].valid := true;
          pipeline[1].vc := grant;
          pipeline[1].seq := speculative_next[grant];
          speculative_credits[grant] := speculative_credits[grant] - 1;
          speculative_next[grant] := speculative_next[grant] + 1;
        end;
      end;

      -- Credits count in both counters in their arrival cycle, mismatch or not.
      if credit_in.valid then
        vc := credit_in.vc;
        assert committed_credits[vc] < SLOTS "credit beyond the slot count";
        committed_credits[vc] := committed_credits[vc] + 1;
        speculative_credits[vc] := speculative_credits[vc] + 1;
      end;

      if set_sender_run then
        sender_run := true;
      end;
    end;

    rx_in := next_rx_in;
    credit_in := next_credit_in;

    if sender_mismatch then mismatches_left := mismatches_left - 1; end;
    if receiver_mismatch then mismatches_left := mismatches_left - 1; end;

    -- RELEASE SKEW
    if sender_in_reset | receiver_in_reset then
      if release | skew + 1 = MAX_SKEW then
        sender_in_reset := false;
        receiver_in_reset := false;
        skew := 0;
      else
        skew := skew + 1;
      end;
    end;
  end;
end;

-- Liveness below is checked from the twin of every state in which no mismatch
-- is left, so a flow that only a further mismatch would unblock still fails.
rule "mismatches stop"
  mismatches_left > 0
==>
begin
  mismatches_left := 0;
end;

-- CHECKS

invariant "credit conservation"
  forall vc: vc_t do
    committed_credits[vc] + occupied[vc] + unreturned[vc] + on_link(vc) = SLOTS
  end;

invariant "speculative credits trail committed credits by the flits in flight"
  forall vc: vc_t do
    speculative_credits[vc] + in_flight(vc) = committed_credits[vc]
  end;

invariant "replay restarts at the oldest uncommitted flit"
  forall vc: vc_t do
    speculative_next[vc] = committed_next[vc] + in_flight(vc)
  end;

liveness "every flit delivered and every credit home"
  forall vc: vc_t do
    received[vc] = FLITS & occupied[vc] = 0 & unreturned[vc] = 0
    & committed_credits[vc] = SLOTS
  end;
