// Five-by-five crossbar of the read registers into the output registers of one copy.
module rtr_crossbar #(
  parameter  int NUM_VCS = 4,
  localparam int VB = $clog2(NUM_VCS)
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 stall,

  // BY INPUT
  input  logic [4:0]           in_valid,
  input  logic [4:0][4:0]      in_port,        // one-hot output
  input  logic [4:0][VB-1:0]   in_vc,
  input  logic [4:0][VB-1:0]   in_out_vc,
  input  logic [4:0]           in_head,
  input  logic [4:0]           in_tail,
  input  logic [4:0][127:0]    in_flit,

  // BY OUTPUT
  output logic [4:0]           out_valid,
  output logic [4:0][VB-1:0]   out_vc,
  output logic [4:0][127:0]    out_flit,
  output logic [4:0][4:0]      out_in_port,    // one-hot input
  output logic [4:0][VB-1:0]   out_in_vc,
  output logic [4:0]           out_head,
  output logic [4:0]           out_tail
);

  logic [4:0][4:0]    select;          // [output][input]
  logic [4:0]         selected;
  logic [4:0][127:0]  switched_flit;
  logic [4:0][VB-1:0] switched_vc;
  logic [4:0][VB-1:0] switched_in_vc;
  logic [4:0]         switched_head;
  logic [4:0]         switched_tail;

  // SELECTS AND AND-OR MULTIPLEXERS
  for (genvar o = 0; o < 5; o++) begin : gen_switch
    for (genvar i = 0; i < 5; i++) begin : gen_input
      assign select[o][i] = in_valid[i] & in_port[i][o];
    end

    assign selected[o] = |select[o];

    always_comb begin
      switched_flit[o] = '0;
      switched_vc[o] = '0;
      switched_in_vc[o] = '0;
      switched_head[o] = 1'b0;
      switched_tail[o] = 1'b0;
      for (int i = 0; i < 5; i++) begin
        if (select[o][i]) begin
          switched_flit[o] = switched_flit[o] | in_flit[i];
          switched_vc[o] = switched_vc[o] | in_out_vc[i];
          switched_in_vc[o] = switched_in_vc[o] | in_vc[i];
          switched_head[o] = switched_head[o] | in_head[i];
          switched_tail[o] = switched_tail[o] | in_tail[i];
        end
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= '0;
    end
    else begin
      out_valid <= selected & ~{5{stall}};
    end
  end

  always_ff @(posedge clk) begin
    out_vc <= switched_vc;
    out_in_port <= select;
    out_in_vc <= switched_in_vc;
    out_head <= switched_head;
    out_tail <= switched_tail;
  end

  // The flit halves load only when a flit is switched, each behind its own gate.
  for (genvar o = 0; o < 5; o++) begin : gen_output
    for (genvar h = 0; h < 2; h++) begin : gen_word
      logic        word_clock;
      logic [63:0] word_q;

      rtr_clock_gate u_gate (
        .clk     (clk),
        .enable  (selected[o]),
        .scan_en (scan_en),
        .gclk    (word_clock)
      );

      always_ff @(posedge word_clock) begin
        word_q <= switched_flit[o][64*h +: 64];
      end

      assign out_flit[o][64*h +: 64] = word_q;
    end
  end

endmodule
