// Hsiao (64,56) check bits of one data word.
module rtr_ecc_encode (
  input  logic [55:0] data,
  output logic [7:0]  check
);

  // H-MATRIX
  // Column i is the i-th byte of weight three. Row j is held at
  // ROWS[56 * j +: 56] and marks the data bits whose column has bit j set.
  function automatic logic [8*56-1:0] row_masks();
    int index;
    int weight;
    row_masks = '0;
    index = 0;
    for (int value = 0; value < 256; value++) begin
      weight = 0;
      for (int position = 0; position < 8; position++)
        weight += (value >> position) & 1;
      if (weight == 3) begin
        for (int row = 0; row < 8; row++)
          row_masks[row * 56 + index] = 1'((value >> row) & 1);
        index++;
      end
    end
  endfunction

  localparam logic [8*56-1:0] ROWS = row_masks();

  // CHECK BITS
  always_comb
    for (int row = 0; row < 8; row++)
      check[row] = ^(data & ROWS[56 * row +: 56]);

endmodule
