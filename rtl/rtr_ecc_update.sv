// Incremental check-bit update for a changed field of a codeword.
module rtr_ecc_update #(
  parameter int LOW = 2,
  parameter int WIDTH = 3
) (
  input  logic [7:0]       check,
  input  logic [WIDTH-1:0] old_field,
  input  logic [WIDTH-1:0] new_field,
  output logic [7:0]       check_out
);

  logic [55:0] difference;
  logic [7:0]  difference_check;

  always_comb begin
    difference = '0;
    difference[LOW +: WIDTH] = old_field ^ new_field;
  end

  rtr_ecc_encode u_encode (
    .data  (difference),
    .check (difference_check)
  );

  assign check_out = check ^ difference_check;

endmodule
