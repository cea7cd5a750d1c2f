// Reset synchroniser: asynchronous assertion, release after two clock edges.
module rtr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      stages <= 2'b11;
    else
      stages <= {stages[0], 1'b0};

  assign reset = stages[1];

endmodule
