// ----------------------------------------------------------------------------
// reset_sync.sv    Reset synchronizer with a fully synchronous output
// ----------------------------------------------------------------------------

module reset_sync #(
  parameter int RETIME_STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  output logic reset,
  output logic reset_warning
);

  logic                     release_first;
  logic                     release_second;
  logic [RETIME_STAGES-1:0] retimed;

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

  // Plain flops retime the assertion as well, so that an asynchronous
  // assertion never reaches the synchronous resets or port gating mid-cycle.
  always_ff @(posedge clk) begin
    retimed <= {retimed[RETIME_STAGES-2:0], !release_second};
  end

  assign reset = retimed[RETIME_STAGES-1];

  // The warning rises RETIME_STAGES-2 cycles before reset and falls with it,
  // so that logic on a slower clock can act before the domain enters reset.
  always_ff @(posedge clk) begin
    reset_warning <= |retimed[RETIME_STAGES-2:0];
  end

endmodule
