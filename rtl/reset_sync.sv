// ----------------------------------------------------------------------------
// reset_sync.sv    Reset synchronizer with a fully synchronous output
// ----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic release_first;
  logic release_second;
  logic reset_delayed;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_first  <= 1'b0;
      release_second <= 1'b0;
    end else begin
      release_first  <= 1'b1;
      release_second <= release_first;
    end
  end

  // Two plain flops retime the assertion as well, so that an asynchronous
  // assertion never reaches the synchronous resets or port gating mid-cycle.
  always_ff @(posedge clk) begin
    reset_delayed <= !release_second;
    reset         <= reset_delayed;
  end

endmodule
