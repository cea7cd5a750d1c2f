// One lockstep copy of the allocators, credit counters, crossbar and output registers.
module rtr_switch #(
  parameter  int NUM_VCS = 4,
  localparam int V  = NUM_VCS,
  localparam int S  = 64 / NUM_VCS,
  localparam int PW = $clog2(S),
  localparam int VB = $clog2(NUM_VCS),
  localparam int CW = $clog2(S + 1),
  localparam int GW = 2 * VB + 13,
  localparam int SW = 5 * V * (PW + 5 + VB) + 5 * V * (1 + CW) + 5 * V + 25 + 5 * V
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  // INPUT UNITS
  input  logic [4:0][V-1:0][PW-1:0] vc_wr_ptr,
  input  logic [4:0][V-1:0]         vc_wr_wrap,
  input  logic [4:0][63:0][2:0]     slot_port,
  input  logic [4:0][63:0][1:0]     slot_type,
  input  logic [4:0][63:0][1:0]     slot_class,
  input  logic [4:0][127:0]         read_flit,

  // CONFIGURATION AND CREDITS
  input  logic                      run,
  input  logic                      fatal,
  input  logic [3:0][V-1:0]         vc_map,
  input  logic [4:0]                credit_valid,
  input  logic [4:0][VB-1:0]        credit_vc,

  // COMPARE RESULT
  input  logic                      stall,
  input  logic [4:0]                commit,           // output register passed compare

  // REGISTERED GRANTS
  output logic [4:0]                grant_valid,
  output logic [4:0][GW-1:0]        grant_word,
  output logic [4:0][5:0]           read_slot,

  // OUTPUT REGISTERS
  output logic [4:0]                out_valid,
  output logic [4:0][VB-1:0]        out_vc,
  output logic [4:0][127:0]         out_flit,
  output logic [4:0][4:0]           out_in_port,
  output logic [4:0][VB-1:0]        out_in_vc,
  output logic [4:0]                out_head,
  output logic [4:0]                out_tail,

  output logic [SW-1:0]             committed
);

  function automatic logic [VB-1:0] encode_vc(input logic [V-1:0] onehot);
    encode_vc = '0;
    for (int w = 0; w < V; w++)
      if (onehot[w])
        encode_vc = encode_vc | VB'(w);
  endfunction

  function automatic logic [V-1:0] decode_vc(input logic [VB-1:0] index);
    decode_vc = '0;
    for (int w = 0; w < V; w++)
      if (index == VB'(w))
        decode_vc[w] = 1'b1;
  endfunction

  // SPECULATIVE STATE
  logic [4:0][V-1:0][S-1:0]  spec_read_ptr;          // one-hot
  logic [4:0][V-1:0]         spec_read_wrap;
  logic [4:0][V-1:0]         spec_allocated;
  logic [4:0][V-1:0][2:0]    spec_route_port;
  logic [4:0][V-1:0][V-1:0]  spec_route_vc;          // one-hot
  logic [4:0][V-1:0]         spec_busy;
  logic [4:0][V-1:0][CW-1:0] spec_credit;            // charged a cycle after the grant
  logic [4:0][V-1:0]         spec_credit_ok;         // a credit left after every grant so far
  logic [4:0][V-1:0]         spec_input_last;
  logic [4:0][4:0]           spec_output_last;
  logic [4:0][V-1:0]         spec_vc_last;
  logic [4:0][V-1:0]         spec_open;              // free, with a credit, and not reserved
  logic [4:0][V-1:0]         front_valid;            // entry of the flit at spec_read_ptr
  logic [4:0][V-1:0][4:0]    front_port;
  logic [4:0][V-1:0][V-1:0]  front_vcs;
  logic [4:0][V-1:0]         front_tail;

  // COMMITTED STATE
  logic [4:0][V-1:0][PW-1:0] comm_read_ptr;
  logic [4:0][V-1:0]         comm_read_wrap;
  logic [4:0][V-1:0]         comm_allocated;
  logic [4:0][V-1:0][2:0]    comm_route_port;
  logic [4:0][V-1:0][VB-1:0] comm_route_vc;
  logic [4:0][V-1:0]         comm_busy;
  logic [4:0][V-1:0][CW-1:0] comm_credit;
  logic [4:0][V-1:0]         comm_input_last;
  logic [4:0][4:0]           comm_output_last;
  logic [4:0][V-1:0]         comm_vc_last;

  // NEXT STATE
  logic [4:0][V-1:0][S-1:0]  spec_next_read_ptr;
  logic [4:0][V-1:0][PW-1:0] comm_next_read_ptr;
  logic [4:0][V-1:0]         spec_next_read_wrap,   comm_next_read_wrap;
  logic [4:0][V-1:0]         spec_next_allocated,   comm_next_allocated;
  logic [4:0][V-1:0][2:0]    spec_next_route_port,  comm_next_route_port;
  logic [4:0][V-1:0][V-1:0]  spec_next_route_vc;
  logic [4:0][V-1:0][VB-1:0] comm_next_route_vc;
  logic [4:0][V-1:0]         spec_next_busy,        comm_next_busy;
  logic [4:0][V-1:0][CW-1:0] spec_next_credit,      comm_next_credit;
  logic [4:0][V-1:0]         spec_next_credit_ok,   comm_next_credit_ok;
  logic [4:0][V-1:0]         spec_next_open,        comm_next_open;
  logic [4:0][V-1:0]         spec_next_input_last,  comm_next_input_last;
  logic [4:0][4:0]           spec_next_output_last, comm_next_output_last;
  logic [4:0][V-1:0]         spec_next_vc_last,     comm_next_vc_last;
  logic [4:0][V-1:0][S-1:0]  comm_next_read_onehot;
  logic [4:0][V-1:0][V-1:0]  comm_next_route_onehot;
  logic [4:0][V-1:0]         spec_taken;
  logic [4:0][V-1:0]         next_front_valid;
  logic [4:0][V-1:0][4:0]    next_front_port;
  logic [4:0][V-1:0][V-1:0]  next_front_vcs;
  logic [4:0][V-1:0]         next_front_tail;

  // ALLOCATION RESULT
  logic [4:0]                alloc_valid;
  logic [4:0][V-1:0]         alloc_vc;
  logic [4:0][4:0]           alloc_port;
  logic [4:0][2:0]           alloc_route;
  logic [4:0][V-1:0]         alloc_out_vc;
  logic [4:0]                alloc_head;
  logic [4:0]                alloc_tail;
  logic [4:0][5:0]           alloc_slot;

  // PIPELINE BY INPUT: GRANT (RD), READ (EC), SWITCH (ST)
  logic [4:0]                grant_valid_q,  read_valid_q,  switch_valid_q;
  logic [4:0][VB-1:0]        grant_vc_q,     read_vc_q,     switch_vc_q;
  logic [4:0][4:0]           grant_port_q,   read_port_q,   switch_port_q;
  logic [4:0][VB-1:0]        grant_out_vc_q, read_out_vc_q, switch_out_vc_q;
  logic [4:0]                grant_head_q,   read_head_q,   switch_head_q;
  logic [4:0]                grant_tail_q,   read_tail_q,   switch_tail_q;
  logic [4:0][5:0]           grant_slot_q;
  logic [4:0][4:0]           grant_charge_port;
  logic [4:0][V-1:0]         grant_charge_out_vc;

  // COMMIT RECORD BY OUTPUT
  logic [4:0]                commit_valid_q;
  logic [4:0][4:0]           commit_in_port_q;
  logic [4:0][VB-1:0]        commit_in_vc_q;
  logic [4:0][VB-1:0]        commit_out_vc_q;
  logic [4:0]                commit_head_q;
  logic [4:0]                commit_tail_q;

  // COMMIT EVENTS BY INPUT
  logic [4:0]                commit_event_valid;
  logic [4:0][V-1:0]         commit_event_vc;
  logic [4:0][4:0]           commit_event_port;
  logic [4:0][2:0]           commit_event_route;
  logic [4:0][V-1:0]         commit_event_out_vc;
  logic [4:0]                commit_event_head;
  logic [4:0]                commit_event_tail;

  logic                      restore_q;
  logic                      serve_data_q;
  logic [4:0]                flush;

  // ALLOCATION
  rtr_switch_allocator #(.NUM_VCS(NUM_VCS)) u_allocator (
    .vc_wr_ptr    (vc_wr_ptr),
    .vc_wr_wrap   (vc_wr_wrap),
    .slot_port    (slot_port),
    .slot_type    (slot_type),
    .slot_class   (slot_class),
    .read_ptr     (spec_read_ptr),
    .read_wrap    (spec_read_wrap),
    .allocated    (spec_allocated),
    .route_port   (spec_route_port),
    .route_vc     (spec_route_vc),
    .credit_ok    (spec_credit_ok),
    .open_vc      (spec_open),
    .input_last   (spec_input_last),
    .output_last  (spec_output_last),
    .vc_last      (spec_vc_last),
    .front_valid  (front_valid),
    .front_port   (front_port),
    .front_vcs    (front_vcs),
    .front_tail   (front_tail),
    .serve_data   (serve_data_q),
    .vc_map       (vc_map),
    .grant_valid  (alloc_valid),
    .grant_vc     (alloc_vc),
    .grant_port   (alloc_port),
    .grant_route  (alloc_route),
    .grant_out_vc (alloc_out_vc),
    .grant_head   (alloc_head),
    .grant_tail   (alloc_tail),
    .grant_slot   (alloc_slot),
    .next_valid   (next_front_valid),
    .next_port    (next_front_port),
    .next_vcs     (next_front_vcs),
    .next_tail    (next_front_tail)
  );

  // FRONT ENTRIES
  // An occupied slot is never written, so an entry stays good until a grant
  // moves the pointer, and the next entry is loaded in that same cycle. A
  // restore moves every pointer, so the entries are cleared and reload from
  // the restored pointers a cycle later.
  always_ff @(posedge clk) begin
    if (restore_q)
      front_valid <= '0;
    else
      front_valid <= next_front_valid;
  end

  always_ff @(posedge clk) begin
    front_port <= next_front_port;
    front_vcs <= next_front_vcs;
    front_tail <= next_front_tail;
  end

  // SPECULATIVE UPDATE
  // The speculative credit counters are charged from the grant registers a
  // cycle after the grant, so no adder follows the arbiters. The allocator
  // reads a credit flag instead, which is exact in every cycle.
  for (genvar i = 0; i < 5; i++) begin : gen_charge
    assign grant_charge_port[i] = grant_valid_q[i] ? grant_port_q[i] : '0;
    assign grant_charge_out_vc[i] = decode_vc(grant_out_vc_q[i]);
  end

  rtr_switch_update #(.NUM_VCS(NUM_VCS), .ONE_HOT(1)) u_spec_update (
    .read_ptr         (spec_read_ptr),
    .read_wrap        (spec_read_wrap),
    .allocated        (spec_allocated),
    .route_port       (spec_route_port),
    .route_vc         (spec_route_vc),
    .busy             (spec_busy),
    .credit           (spec_credit),
    .input_last       (spec_input_last),
    .output_last      (spec_output_last),
    .vc_last          (spec_vc_last),
    .event_valid      (alloc_valid),
    .event_vc         (alloc_vc),
    .event_port       (alloc_port),
    .event_route      (alloc_route),
    .event_out_vc     (alloc_out_vc),
    .event_head       (alloc_head),
    .event_tail       (alloc_tail),
    .charge_port      (grant_charge_port),
    .charge_out_vc    (grant_charge_out_vc),
    .credit_valid     (credit_valid),
    .credit_vc        (credit_vc),
    .next_read_ptr    (spec_next_read_ptr),
    .next_read_wrap   (spec_next_read_wrap),
    .next_allocated   (spec_next_allocated),
    .next_route_port  (spec_next_route_port),
    .next_route_vc    (spec_next_route_vc),
    .next_busy        (spec_next_busy),
    .next_credit      (spec_next_credit),
    .next_input_last  (spec_next_input_last),
    .next_output_last (spec_next_output_last),
    .next_vc_last     (spec_next_vc_last),
    .event_taken      (spec_taken)
  );

  // COMMITTED UPDATE
  for (genvar i = 0; i < 5; i++) begin : gen_commit_event
    for (genvar o = 0; o < 5; o++) begin : gen_output
      assign commit_event_port[i][o] = commit_valid_q[o] & commit_in_port_q[o][i];
    end

    always_comb begin
      commit_event_vc[i] = '0;
      commit_event_out_vc[i] = '0;
      commit_event_head[i] = 1'b0;
      commit_event_tail[i] = 1'b0;
      for (int o = 0; o < 5; o++) begin
        if (commit_event_port[i][o]) begin
          commit_event_vc[i] = commit_event_vc[i] | decode_vc(commit_in_vc_q[o]);
          commit_event_out_vc[i] = commit_event_out_vc[i] | decode_vc(commit_out_vc_q[o]);
          commit_event_head[i] = commit_event_head[i] | commit_head_q[o];
          commit_event_tail[i] = commit_event_tail[i] | commit_tail_q[o];
        end
      end
    end

    assign commit_event_valid[i] = |commit_event_port[i];
    assign commit_event_route[i] = {commit_event_port[i][4], commit_event_port[i][2] | commit_event_port[i][3],
                                    commit_event_port[i][1] | commit_event_port[i][3]};
  end

  rtr_switch_update #(.NUM_VCS(NUM_VCS)) u_comm_update (
    .read_ptr         (comm_read_ptr),
    .read_wrap        (comm_read_wrap),
    .allocated        (comm_allocated),
    .route_port       (comm_route_port),
    .route_vc         (comm_route_vc),
    .busy             (comm_busy),
    .credit           (comm_credit),
    .input_last       (comm_input_last),
    .output_last      (comm_output_last),
    .vc_last          (comm_vc_last),
    .event_valid      (commit_event_valid),
    .event_vc         (commit_event_vc),
    .event_port       (commit_event_port),
    .event_route      (commit_event_route),
    .event_out_vc     (commit_event_out_vc),
    .event_head       (commit_event_head),
    .event_tail       (commit_event_tail),
    .charge_port      (commit_event_port),
    .charge_out_vc    (commit_event_out_vc),
    .credit_valid     (credit_valid),
    .credit_vc        (credit_vc),
    .next_read_ptr    (comm_next_read_ptr),
    .next_read_wrap   (comm_next_read_wrap),
    .next_allocated   (comm_next_allocated),
    .next_route_port  (comm_next_route_port),
    .next_route_vc    (comm_next_route_vc),
    .next_busy        (comm_next_busy),
    .next_credit      (comm_next_credit),
    .next_input_last  (comm_next_input_last),
    .next_output_last (comm_next_output_last),
    .next_vc_last     (comm_next_vc_last),
    .event_taken      ()
  );

  // CREDIT AND VC FLAGS
  // VC V-1 of output L is kept for configuration responses, so it never opens
  // to a data packet.
  for (genvar o = 0; o < 5; o++) begin : gen_credit_ok
    for (genvar w = 0; w < V; w++) begin : gen_vc
      localparam bit RESERVED = o == 0 && w == V - 1;

      assign spec_next_credit_ok[o][w] = |spec_next_credit[o][w] &
                                         ~(spec_taken[o][w] & spec_next_credit[o][w] == CW'(1));
      assign comm_next_credit_ok[o][w] = |comm_next_credit[o][w];
      assign spec_next_open[o][w] = ~RESERVED & ~spec_next_busy[o][w] & spec_next_credit_ok[o][w];
      assign comm_next_open[o][w] = ~RESERVED & ~comm_next_busy[o][w] & comm_next_credit_ok[o][w];
    end
  end

  for (genvar i = 0; i < 5; i++) begin : gen_restore
    for (genvar v = 0; v < V; v++) begin : gen_vc
      assign comm_next_read_onehot[i][v] = S'(1) << comm_next_read_ptr[i][v];
      assign comm_next_route_onehot[i][v] = decode_vc(comm_next_route_vc[i][v]);
    end
  end

  // SPECULATIVE REGISTERS
  // The restore is taken from a registered copy of the stall, a cycle after the
  // mismatch, so the selects of the whole speculative state stay off the
  // compare-to-stall path. The grants of that cycle come from stale state and
  // are dropped. Reset takes the same way, so the speculative state leaves
  // reset as a copy of the committed state.
  always_ff @(posedge clk) begin
    restore_q <= reset | stall;
  end

  // Run and the fatal fault reach every request, so each copy takes its own
  // registered copy of them. Their effect starts a cycle later, which only
  // lets a grant through that the pins and the commit then hold back.
  always_ff @(posedge clk) begin
    if (reset)
      serve_data_q <= 1'b0;
    else
      serve_data_q <= run & ~fatal;
  end

  always_ff @(posedge clk) begin
    if (restore_q) begin
      spec_read_ptr <= comm_next_read_onehot;
      spec_read_wrap <= comm_next_read_wrap;
      spec_allocated <= comm_next_allocated;
      spec_route_port <= comm_next_route_port;
      spec_route_vc <= comm_next_route_onehot;
      spec_busy <= comm_next_busy;
      spec_credit <= comm_next_credit;
      spec_credit_ok <= comm_next_credit_ok;
      spec_open <= comm_next_open;
      spec_input_last <= comm_next_input_last;
      spec_output_last <= comm_next_output_last;
      spec_vc_last <= comm_next_vc_last;
    end
    else begin
      spec_read_ptr <= spec_next_read_ptr;
      spec_read_wrap <= spec_next_read_wrap;
      spec_allocated <= spec_next_allocated;
      spec_route_port <= spec_next_route_port;
      spec_route_vc <= spec_next_route_vc;
      spec_busy <= spec_next_busy;
      spec_credit <= spec_next_credit;
      spec_credit_ok <= spec_next_credit_ok;
      spec_open <= spec_next_open;
      spec_input_last <= spec_next_input_last;
      spec_output_last <= spec_next_output_last;
      spec_vc_last <= spec_next_vc_last;
    end
  end

  // COMMITTED REGISTERS
  // Committed state changes only with a commit or a credit, so each input's
  // and each output's share sits behind its own clock gate.
  for (genvar i = 0; i < 5; i++) begin : gen_comm_input
    logic                 input_clock;
    logic [V-1:0][PW-1:0] read_ptr_q;
    logic [V-1:0]         read_wrap_q;
    logic [V-1:0]         allocated_q;
    logic [V-1:0][2:0]    route_port_q;
    logic [V-1:0][VB-1:0] route_vc_q;
    logic [V-1:0]         input_last_q;

    rtr_clock_gate u_gate (
      .clk     (clk),
      .enable  (reset | commit_event_valid[i]),
      .scan_en (scan_en),
      .gclk    (input_clock)
    );

    always_ff @(posedge input_clock) begin
      if (reset) begin
        read_ptr_q <= '0;
        read_wrap_q <= '0;
        allocated_q <= '0;
        route_port_q <= '0;
        route_vc_q <= '0;
        input_last_q <= V'(1) << (V - 1);
      end
      else begin
        read_ptr_q <= comm_next_read_ptr[i];
        read_wrap_q <= comm_next_read_wrap[i];
        allocated_q <= comm_next_allocated[i];
        route_port_q <= comm_next_route_port[i];
        route_vc_q <= comm_next_route_vc[i];
        input_last_q <= comm_next_input_last[i];
      end
    end

    assign comm_read_ptr[i] = read_ptr_q;
    assign comm_read_wrap[i] = read_wrap_q;
    assign comm_allocated[i] = allocated_q;
    assign comm_route_port[i] = route_port_q;
    assign comm_route_vc[i] = route_vc_q;
    assign comm_input_last[i] = input_last_q;
  end

  for (genvar o = 0; o < 5; o++) begin : gen_comm_output
    logic                 output_clock;
    logic [4:0]           committed_here;
    logic [V-1:0]         busy_q;
    logic [V-1:0][CW-1:0] credit_q;
    logic [4:0]           output_last_q;
    logic [V-1:0]         vc_last_q;

    for (genvar i = 0; i < 5; i++) begin : gen_input
      assign committed_here[i] = commit_event_port[i][o];
    end

    rtr_clock_gate u_gate (
      .clk     (clk),
      .enable  (reset | credit_valid[o] | |committed_here),
      .scan_en (scan_en),
      .gclk    (output_clock)
    );

    always_ff @(posedge output_clock) begin
      if (reset) begin
        busy_q <= '0;
        credit_q <= '0;
        output_last_q <= 5'b10000;
        vc_last_q <= V'(1) << (V - 1);
      end
      else begin
        busy_q <= comm_next_busy[o];
        credit_q <= comm_next_credit[o];
        output_last_q <= comm_next_output_last[o];
        vc_last_q <= comm_next_vc_last[o];
      end
    end

    assign comm_busy[o] = busy_q;
    assign comm_credit[o] = credit_q;
    assign comm_output_last[o] = output_last_q;
    assign comm_vc_last[o] = vc_last_q;
  end

  assign committed = {comm_read_ptr, comm_read_wrap, comm_allocated, comm_route_port, comm_route_vc,
                      comm_busy, comm_credit, comm_input_last, comm_output_last, comm_vc_last};

  // PIPELINE VALID BITS
  // A mismatch clears every flit in flight, and the cycle after it clears the
  // grants made from the state that is being restored.
  assign flush = {5{stall}};

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid_q <= '0;
      read_valid_q <= '0;
      switch_valid_q <= '0;
    end
    else begin
      grant_valid_q <= alloc_valid & ~flush & ~{5{restore_q}};
      read_valid_q <= grant_valid_q & ~flush;
      switch_valid_q <= read_valid_q & ~flush;
    end
  end

  // PIPELINE SIDEBAND
  for (genvar i = 0; i < 5; i++) begin : gen_sideband
    always_ff @(posedge clk) begin
      grant_vc_q[i] <= encode_vc(alloc_vc[i]);
      grant_out_vc_q[i] <= encode_vc(alloc_out_vc[i]);
    end
  end

  always_ff @(posedge clk) begin
    grant_port_q <= alloc_port;
    grant_head_q <= alloc_head;
    grant_tail_q <= alloc_tail;
    grant_slot_q <= alloc_slot;

    read_vc_q <= grant_vc_q;
    read_port_q <= grant_port_q;
    read_out_vc_q <= grant_out_vc_q;
    read_head_q <= grant_head_q;
    read_tail_q <= grant_tail_q;

    switch_vc_q <= read_vc_q;
    switch_port_q <= read_port_q;
    switch_out_vc_q <= read_out_vc_q;
    switch_head_q <= read_head_q;
    switch_tail_q <= read_tail_q;
  end

  assign grant_valid = grant_valid_q;
  assign read_slot = grant_slot_q;
  for (genvar i = 0; i < 5; i++) begin : gen_grant_word
    assign grant_word[i] = {grant_vc_q[i], grant_port_q[i], grant_out_vc_q[i], grant_slot_q[i],
                            grant_head_q[i], grant_tail_q[i]};
  end

  // CROSSBAR AND OUTPUT REGISTERS
  rtr_crossbar #(.NUM_VCS(NUM_VCS)) u_crossbar (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .stall       (stall),
    .in_valid    (switch_valid_q),
    .in_port     (switch_port_q),
    .in_vc       (switch_vc_q),
    .in_out_vc   (switch_out_vc_q),
    .in_head     (switch_head_q),
    .in_tail     (switch_tail_q),
    .in_flit     (read_flit),
    .out_valid   (out_valid),
    .out_vc      (out_vc),
    .out_flit    (out_flit),
    .out_in_port (out_in_port),
    .out_in_vc   (out_in_vc),
    .out_head    (out_head),
    .out_tail    (out_tail)
  );

  // COMMIT RECORD
  // Committed state follows the compare by one cycle, so the stall reaches only
  // these five valid bits and not the committed registers.
  always_ff @(posedge clk) begin
    if (reset)
      commit_valid_q <= '0;
    else
      commit_valid_q <= out_valid & commit;
  end

  always_ff @(posedge clk) begin
    commit_in_port_q <= out_in_port;
    commit_in_vc_q <= out_in_vc;
    commit_out_vc_q <= out_vc;
    commit_head_q <= out_head;
    commit_tail_q <= out_tail;
  end

endmodule
