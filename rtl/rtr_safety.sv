// Fatal and error-summary levels into the safety clock domain.
module rtr_safety (
  input  logic clk_noc,
  input  logic scan_en,
  input  logic fatal,
  input  logic error_summary,
  input  logic clk_safe,
  input  logic reset_safe,
  output logic safe_fatal,
  output logic safe_error
);

  // Both sources are clk_noc flops on the scan chains, so they are blocked
  // here in front of the first stage to keep shifting off the safety outputs.
  logic fatal_level;
  logic error_level;

  assign fatal_level = fatal & ~scan_en;
  assign error_level = error_summary & ~scan_en;

  rtr_sync_2ff u_sync_fatal (
    .clk   (clk_safe),
    .reset (reset_safe),
    .d     (fatal_level),
    .q     (safe_fatal)
  );

  rtr_sync_2ff u_sync_error (
    .clk   (clk_safe),
    .reset (reset_safe),
    .d     (error_level),
    .q     (safe_error)
  );

endmodule
