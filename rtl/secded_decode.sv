// ----------------------------------------------------------------------------
// secded_decode.sv    Hsiao (64,57) check and correction of one way
// ----------------------------------------------------------------------------

module secded_decode
  import emmett_pkg::*;
(
  input  logic [WAY_BITS-1:0]      word,
  output logic [WAY_DATA_BITS-1:0] data,
  output logic                     correctable,
  output logic                     uncorrectable
);

  localparam int CHECK_BITS = WAY_BITS - WAY_DATA_BITS;

  // Same column order as secded_encode, column i at bits i*7 up
  function automatic logic [WAY_DATA_BITS*CHECK_BITS-1:0] columns();
    int found;
    int weight;
    columns = '0;
    found = 0;
    for (int value = 1; value < 2 ** CHECK_BITS; value++) begin
      weight = 0;
      for (int row = 0; row < CHECK_BITS; row++) begin
        weight += value[row];
      end
      if (weight % 2 == 1 && weight >= 3) begin
        for (int row = 0; row < CHECK_BITS; row++) begin
          columns[found*CHECK_BITS + row] = value[row];
        end
        found++;
      end
    end
  endfunction

  localparam logic [WAY_DATA_BITS*CHECK_BITS-1:0] COLUMN = columns();

  logic [CHECK_BITS-1:0]    expected;
  logic [CHECK_BITS-1:0]    syndrome;
  logic [WAY_DATA_BITS-1:0] flip;

  // Syndrome
  secded_encode recompute (
    .data  (word[WAY_DATA_BITS-1:0]),
    .check (expected)
  );

  assign syndrome = expected ^ word[WAY_BITS-1:WAY_DATA_BITS];

  // Correction
  always_comb begin
    for (int index = 0; index < WAY_DATA_BITS; index++) begin
      flip[index] = syndrome == COLUMN[index*CHECK_BITS +: CHECK_BITS];
    end
  end

  assign data = word[WAY_DATA_BITS-1:0] ^ flip;

  // Every odd-weight syndrome is a data column or a check bit, so an odd
  // syndrome is always one correctable error and an even one is never.
  assign correctable   = ^syndrome;
  assign uncorrectable = (syndrome != '0) & ~(^syndrome);

endmodule
