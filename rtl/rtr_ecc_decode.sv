// Hsiao (64,56) syndrome, single-bit correction and error class of one codeword.
module rtr_ecc_decode (
  input  logic [63:0] word,
  output logic [63:0] word_out,     // corrected, or marked as special UE
  output logic [7:0]  syndrome,
  output logic        error_ce,
  output logic        error_ue,         // uncorrectable, and not marked by an earlier router
  output logic        error_special,
  output logic        error_any_ue      // either kind of uncorrectable word
);

  // H-MATRIX
  // Column i is the i-th byte of weight three, held at COLUMNS[8 * i +: 8].
  function automatic logic [56*8-1:0] column_table();
    int index;
    int weight;
    column_table = '0;
    index = 0;
    for (int value = 0; value < 256; value++) begin
      weight = 0;
      for (int position = 0; position < 8; position++)
        weight += (value >> position) & 1;
      if (weight == 3) begin
        column_table[8 * index +: 8] = 8'(value);
        index++;
      end
    end
  endfunction

  localparam logic [56*8-1:0] COLUMNS = column_table();

  logic [7:0]  computed;
  logic [4:0]  low_at_least;     // nibble has at least this many set bits
  logic [4:0]  high_at_least;
  logic [4:1]  at_least;         // syndrome has at least this many set bits
  logic [55:0] flip_data;
  logic [7:0]  flip_check;

  // SYNDROME
  rtr_ecc_encode u_encode (
    .data  (word[55:0]),
    .check (computed)
  );

  assign syndrome = word[63:56] ^ computed;

  // CLASSIFICATION
  // Every weight-3 syndrome is a data column and every weight-1 syndrome a
  // check column, so the class follows from the weight alone. The weight is
  // tested with monotone thresholds built from the two nibbles, which keeps
  // the test to a few AND-OR levels after the syndrome.
  function automatic logic [4:0] nibble_at_least(logic [3:0] nibble);
    int count;
    count = 32'(nibble[0]) + 32'(nibble[1]) + 32'(nibble[2]) + 32'(nibble[3]);
    for (int threshold = 0; threshold <= 4; threshold++)
      nibble_at_least[threshold] = count >= threshold;
  endfunction

  assign low_at_least = nibble_at_least(syndrome[3:0]);
  assign high_at_least = nibble_at_least(syndrome[7:4]);

  always_comb
    for (int threshold = 1; threshold <= 4; threshold++) begin
      at_least[threshold] = 1'b0;
      for (int low = 0; low <= 4; low++)
        if (low <= threshold)
          at_least[threshold] = at_least[threshold] | (low_at_least[low] & high_at_least[threshold - low]);
    end

  assign error_ce = (at_least[1] & ~at_least[2]) | (at_least[3] & ~at_least[4]);
  assign error_any_ue = at_least[2] & (~at_least[3] | at_least[4]);
  assign error_special = syndrome == 8'hFF;
  assign error_ue = error_any_ue & ~error_special;

  // CORRECTION
  always_comb begin
    for (int index = 0; index < 56; index++)
      flip_data[index] = syndrome == COLUMNS[8 * index +: 8];
    for (int index = 0; index < 8; index++)
      flip_check[index] = syndrome == 8'(1 << index);
  end

  assign word_out[55:0] = word[55:0] ^ flip_data;
  assign word_out[63:56] = error_ue ? ~computed : word[63:56] ^ flip_check;

endmodule
