// Output flit registers and credit input registers at the link pins.
module rtr_tx_pins #(
  parameter  int NUM_VCS = 4,
  localparam int VB = $clog2(NUM_VCS)
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // COPY A OUTPUT REGISTERS
  input  logic [4:0]           out_valid,
  input  logic [4:0]           commit,
  input  logic [4:0][VB-1:0]   out_vc,
  input  logic [4:0][127:0]    out_flit,

  // FLIT PINS
  output logic [4:0]           tx_valid,
  output logic [4:0][VB-1:0]   tx_vc,
  output logic [4:0][127:0]    tx_flit,

  // CREDIT PINS
  input  logic [4:0]           tx_crd_valid,
  input  logic [4:0][VB-1:0]   tx_crd_vc,
  output logic [4:0]           credit_valid,
  output logic [4:0][VB-1:0]   credit_vc
);

  // VALID BITS
  always_ff @(posedge clk) begin
    if (reset) begin
      tx_valid <= '0;
      credit_valid <= '0;
    end
    else begin
      tx_valid <= out_valid & commit;
      credit_valid <= tx_crd_valid;
    end
  end

  always_ff @(posedge clk) begin
    credit_vc <= tx_crd_vc;
  end

  // FLIT AND VC
  // These load whenever copy A holds a flit, even one that fails compare, so
  // that the gate enables stay off the stall path.
  for (genvar o = 0; o < 5; o++) begin : gen_output
    logic          word0_clock;
    logic          word1_clock;
    logic [63:0]   word0_q;
    logic [63:0]   word1_q;
    logic [VB-1:0] vc_q;

    rtr_clock_gate u_gate_word0 (
      .clk     (clk),
      .enable  (out_valid[o]),
      .scan_en (scan_en),
      .gclk    (word0_clock)
    );

    rtr_clock_gate u_gate_word1 (
      .clk     (clk),
      .enable  (out_valid[o]),
      .scan_en (scan_en),
      .gclk    (word1_clock)
    );

    always_ff @(posedge word0_clock) begin
      word0_q <= out_flit[o][63:0];
    end

    always_ff @(posedge clk) begin
      if (reset)
        vc_q <= '0;
      else if (out_valid[o])
        vc_q <= out_vc[o];
    end

    always_ff @(posedge word1_clock) begin
      word1_q <= out_flit[o][127:64];
    end

    assign tx_flit[o] = {word1_q, word0_q};
    assign tx_vc[o] = vc_q;
  end

endmodule
