// Compare of the two switch copies, commit, retry count, mismatch trap and fatal fault.
module rtr_lockstep #(
  parameter  int NUM_VCS = 4,
  localparam int V  = NUM_VCS,
  localparam int S  = 64 / NUM_VCS,
  localparam int PW = $clog2(S),
  localparam int VB = $clog2(NUM_VCS),
  localparam int CW = $clog2(S + 1),
  localparam int GW = 2 * VB + 13,
  localparam int SW = 5 * V * (PW + 5 + VB) + 5 * V * (1 + CW) + 5 * V + 25 + 5 * V
) (
  input  logic                 clk,
  input  logic                 reset,

  // COPY A
  input  logic [4:0]           grant_valid_a,
  input  logic [4:0][GW-1:0]   grant_word_a,
  input  logic [4:0]           out_valid_a,
  input  logic [4:0][VB-1:0]   out_vc_a,
  input  logic [4:0][127:0]    out_flit_a,
  input  logic [4:0][4:0]      out_in_port_a,
  input  logic [4:0][VB-1:0]   out_in_vc_a,
  input  logic [4:0]           out_head_a,
  input  logic [4:0]           out_tail_a,
  input  logic [SW-1:0]        committed_a,

  // COPY B
  input  logic [4:0]           grant_valid_b,
  input  logic [4:0][GW-1:0]   grant_word_b,
  input  logic [4:0]           out_valid_b,
  input  logic [4:0][VB-1:0]   out_vc_b,
  input  logic [4:0][127:0]    out_flit_b,
  input  logic [4:0][4:0]      out_in_port_b,
  input  logic [4:0][VB-1:0]   out_in_vc_b,
  input  logic [4:0]           out_head_b,
  input  logic [4:0]           out_tail_b,
  input  logic [SW-1:0]        committed_b,

  // FAULTS AND REGISTERS
  input  logic [4:0]           double_ue,
  input  logic                 read_inject,     // the local read register holds an INJECT response
  output logic                 inject_armed,
  output logic                 inject_done,
  input  logic                 clear_mismatch,
  output logic [15:0]          mismatch_trap,

  // RESULT
  output logic                 stall,
  output logic [4:0]           commit,          // by output, to both copies and the pins
  output logic [4:0]           commit_valid,    // by input
  output logic [4:0][VB-1:0]   commit_vc,
  output logic                 fatal
);

  localparam int OW = 128 + 5 + 2 * VB + 2;
  localparam int CONFIG_VC = V - 1;

  logic [9:0]         inject_bank;
  logic [1:0]         inject_mode;
  logic               response_inject_q;
  logic [9:0]         flip_q;           // output banks 4:0, grant banks 9:5
  logic [9:0]         stuck_q;
  logic               once_q;
  logic [4:0]         valid_b;
  logic [4:0]         grant_valid_inject;
  logic [4:0][GW-1:0] grant_word_inject;
  logic [4:0][OW-1:0] word_a;
  logic [4:0][OW-1:0] word_b;
  logic [4:0]         out_differs;
  logic [4:0]         grant_differs;
  logic [4:0]         out_mismatch;
  logic [4:0]         grant_mismatch;
  logic               mismatch;
  logic [4:0]         allowed;
  logic               flit_passes;
  logic               config_passes;

  logic               fatal_q;
  logic               split_q;          // committed copies differ
  logic [1:0]         retry_q;
  logic [2:0]         quiet_q;
  logic               trapped_q;
  logic               trap_output_q;
  logic [2:0]         trap_port_q;
  logic [2:0]         trap_retry_q;
  logic [7:0]         mismatch_count_q;
  logic [4:0]         failing_bank;
  logic [2:0]         failing_port;

  // INJECTION ON COPY B
  // Only the response of an INJECT write arms the injection, with the mode and
  // bank that it carries. The write is executed once, and its response passes
  // compare once, so each write arms one injection. The decoded bank masks are
  // registered to keep the decode off the compare.
  assign config_passes = out_valid_a[0] & out_in_port_a[0][0] & out_in_vc_a[0] == VB'(CONFIG_VC) & commit[0];
  assign inject_mode = out_flit_a[0][67:66];

  always_comb begin
    inject_bank = '0;
    for (int p = 0; p < 5; p++)
      if (out_flit_a[0][72:70] == 3'(p))
        inject_bank[out_flit_a[0][73] ? 5 + p : p] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      response_inject_q <= 1'b0;
    else
      response_inject_q <= read_inject;
  end

  assign inject_armed = config_passes & response_inject_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      flip_q <= '0;
      stuck_q <= '0;
      once_q <= 1'b0;
    end
    else if (inject_armed) begin
      flip_q <= inject_mode == 2'd1 || inject_mode == 2'd2 ? inject_bank : '0;
      stuck_q <= inject_mode == 2'd3 ? inject_bank : '0;
      once_q <= inject_mode == 2'd1;
    end
    else if (inject_done) begin
      flip_q <= '0;
      once_q <= 1'b0;
    end
  end

  assign inject_done = once_q & |(flip_q & {grant_valid_b, out_valid_b});

  assign valid_b = out_valid_b | stuck_q[4:0];
  assign grant_valid_inject = grant_valid_b | stuck_q[9:5];

  for (genvar i = 0; i < 5; i++) begin : gen_inject_grant
    assign grant_word_inject[i] = {grant_word_b[i][GW-1:1], grant_word_b[i][0] ^ flip_q[5 + i]};
  end

  // OUTPUT REGISTER BANKS
  // Each bank has its own reduction next to its registers, and only the ten bank
  // results travel to the final OR.
  for (genvar o = 0; o < 5; o++) begin : gen_out_compare
    assign word_a[o] = {out_vc_a[o], out_in_port_a[o], out_in_vc_a[o], out_head_a[o], out_tail_a[o],
                        out_flit_a[o]};
    assign word_b[o] = {out_vc_b[o], out_in_port_b[o], out_in_vc_b[o], out_head_b[o], out_tail_b[o],
                        out_flit_b[o][127:1], out_flit_b[o][0] ^ flip_q[o]};
    assign out_differs[o] = |(word_a[o] ^ word_b[o]);
    assign out_mismatch[o] = (out_valid_a[o] ^ valid_b[o]) | (out_valid_a[o] & out_differs[o]);
  end

  // GRANT BANKS
  for (genvar i = 0; i < 5; i++) begin : gen_grant_compare
    assign grant_differs[i] = |(grant_word_a[i] ^ grant_word_inject[i]);
    assign grant_mismatch[i] = (grant_valid_a[i] ^ grant_valid_inject[i]) | (grant_valid_a[i] & grant_differs[i]);
  end

  // STALL
  // This is the one-cycle path of the router. The stall clears the valid bits
  // in flight in both copies, the pin valid bits, the commits and the ten SRAM
  // read enables, and nothing else depends on it in the same cycle.
  assign mismatch = |out_mismatch | |grant_mismatch;
  assign stall = mismatch & ~fatal_q;

  // COMMIT
  // After a fatal fault only configuration responses on L still leave, from copy A.
  assign allowed[0] = ~fatal_q | (out_in_port_a[0][0] & out_in_vc_a[0] == VB'(CONFIG_VC));
  assign allowed[4:1] = {4{~fatal_q}};
  assign commit = allowed & ~{5{stall}};

  for (genvar i = 0; i < 5; i++) begin : gen_commit
    logic [4:0] from_here;      // output registers that hold a flit of this input
    logic [4:0] leaves;

    for (genvar o = 0; o < 5; o++) begin : gen_output
      assign from_here[o] = out_valid_a[o] & out_in_port_a[o][i];
      assign leaves[o] = from_here[o] & allowed[o];
    end

    always_comb begin
      commit_vc[i] = '0;
      for (int o = 0; o < 5; o++)
        if (from_here[o])
          commit_vc[i] = commit_vc[i] | out_in_vc_a[o];
    end

    assign commit_valid[i] = |leaves & ~stall;
  end

  assign flit_passes = |(out_valid_a & allowed) & ~stall;

  // RETRY COUNT
  // The count clears when a flit passes or after eight cycles in a row without a mismatch.
  always_ff @(posedge clk) begin
    if (reset) begin
      retry_q <= '0;
      quiet_q <= '0;
    end
    else if (stall) begin
      retry_q <= (retry_q == 2'd3) ? retry_q : retry_q + 1'b1;
      quiet_q <= '0;
    end
    else begin
      quiet_q <= quiet_q + 1'b1;
      if (flit_passes || quiet_q == 3'd7)
        retry_q <= '0;
    end
  end

  // FATAL FAULT
  always_ff @(posedge clk) begin
    if (reset) begin
      split_q <= 1'b0;
      fatal_q <= 1'b0;
    end
    else begin
      split_q <= |(committed_a ^ committed_b);
      if ((stall && retry_q == 2'd3) || split_q || |double_ue)
        fatal_q <= 1'b1;
    end
  end

  assign fatal = fatal_q;

  // MISMATCH TRAP
  // The trap keeps the first failing bank, output registers ahead of grants and
  // lower ports first, with the retry count that includes this mismatch.
  always_comb begin
    failing_bank = |out_mismatch ? out_mismatch : grant_mismatch;
    failing_port = '0;
    for (int p = 4; p >= 0; p--)
      if (failing_bank[p])
        failing_port = 3'(p);
  end

  always_ff @(posedge clk) begin
    if (reset || clear_mismatch) begin
      trapped_q <= 1'b0;
      trap_output_q <= 1'b0;
      trap_port_q <= '0;
      trap_retry_q <= '0;
      mismatch_count_q <= '0;
    end
    else if (stall) begin
      if (mismatch_count_q != 8'hFF)
        mismatch_count_q <= mismatch_count_q + 1'b1;
      if (!trapped_q) begin
        trapped_q <= 1'b1;
        trap_output_q <= |out_mismatch;
        trap_retry_q <= 3'(retry_q) + 1'b1;
        trap_port_q <= failing_port;
      end
    end
  end

  assign mismatch_trap = {mismatch_count_q, trap_retry_q, trap_port_q, trap_output_q, trapped_q};

endmodule
