// Fatal and error levels into the safety clock domain.
module rtr_safety (
  input  logic clk_noc,
  input  logic scan_en,
  input  logic fatal,
  input  logic error_level,
  input  logic clk_safe,
  input  logic reset_safe,
  output logic safe_fatal,
  output logic safe_error
);

  // Both sources are clk_noc flops on the scan chains, so they are blocked
  // here in front of the first stage to keep shifting off the safety outputs.
  logic fatal_sample;
  logic error_sample;

  assign fatal_sample = fatal & ~scan_en;
  assign error_sample = error_level & ~scan_en;

  rtr_sync_2ff u_sync_fatal (
    .clk   (clk_safe),
    .reset (reset_safe),
    .d     (fatal_sample),
    .q     (safe_fatal)
  );

  rtr_sync_2ff u_sync_error (
    .clk   (clk_safe),
    .reset (reset_safe),
    .d     (error_sample),
    .q     (safe_error)
  );

endmodule
