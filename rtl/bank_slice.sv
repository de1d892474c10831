// ----------------------------------------------------------------------------
// bank_slice.sv    Directory bank macro with its channel logic
// ----------------------------------------------------------------------------

module bank_slice
  import emmett_pkg::*;
(
  input  logic                 clk,
  input  logic                 read_enable,
  input  logic [SET_BITS-1:0]  read_set,
  input  logic                 write_slot,
  input  logic                 write_enable,
  input  logic [SET_BITS-1:0]  write_set,
  input  logic [SET_WIDTH-1:0] write_data,
  output logic [SET_WIDTH-1:0] read_data
);

  logic                 macro_enable;
  logic [SET_BITS-1:0]  macro_address;
  logic [SET_WIDTH-1:0] macro_read_data;
  logic                 read_pending;

  // Kept as a separate gate so that the scrub revision can add one term
  // that reaches both we_in and ce_in.
  (* keep *) logic macro_write;

  // Write enable
  assign macro_write = write_slot & write_enable;

  // Chip enable and address
  assign macro_enable  = read_enable | macro_write;
  assign macro_address = write_slot ? write_set : read_set;

  fakeram7_256x256 bank_macro (
    .rd_out  (macro_read_data),
    .addr_in (macro_address),
    .we_in   (macro_write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (macro_enable)
  );

  // Read gating
  always_ff @(posedge clk) begin
    read_pending <= read_enable;
  end

  assign read_data = macro_read_data & {SET_WIDTH{read_pending}};

endmodule
