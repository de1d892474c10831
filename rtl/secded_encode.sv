// ----------------------------------------------------------------------------
// secded_encode.sv    Hsiao (64,57) check bits of one way
// ----------------------------------------------------------------------------

module secded_encode
  import emmett_pkg::*;
(
  input  logic [WAY_DATA_BITS-1:0]          data,
  output logic [WAY_BITS-WAY_DATA_BITS-1:0] check
);

  localparam int CHECK_BITS = WAY_BITS - WAY_DATA_BITS;

  // The 57 data columns are every odd-weight 7-bit value of weight 3 or
  // more, in ascending order, so each check bit covers exactly 31 data bits.
  // Row r of the matrix is bits r*57 up of the result.
  function automatic logic [CHECK_BITS*WAY_DATA_BITS-1:0] row_masks();
    int found;
    int weight;
    row_masks = '0;
    found = 0;
    for (int value = 1; value < 2 ** CHECK_BITS; value++) begin
      weight = 0;
      for (int row = 0; row < CHECK_BITS; row++) begin
        weight += value[row];
      end
      if (weight % 2 == 1 && weight >= 3) begin
        for (int row = 0; row < CHECK_BITS; row++) begin
          row_masks[row*WAY_DATA_BITS + found] = value[row];
        end
        found++;
      end
    end
  endfunction

  localparam logic [CHECK_BITS*WAY_DATA_BITS-1:0] ROW_MASK = row_masks();

  // Parity trees
  always_comb begin
    for (int row = 0; row < CHECK_BITS; row++) begin
      check[row] = ^(data & ROW_MASK[row*WAY_DATA_BITS +: WAY_DATA_BITS]);
    end
  end

endmodule
