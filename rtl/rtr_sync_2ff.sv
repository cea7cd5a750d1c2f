// Two-flop synchroniser for one level signal.
module rtr_sync_2ff (
  input  logic clk,
  input  logic reset,
  input  logic d,
  output logic q
);

  logic meta;

  // Cleared asynchronously, so the output is low for as long as the reset is
  // held. These flops stay off the scan chains, so no scan twin is needed.
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      meta <= 1'b0;
      q <= 1'b0;
    end
    else begin
      meta <= d;
      q <= meta;
    end

endmodule
