// ----------------------------------------------------------------------------
// queue_sram.sv    Wrapper of the 64x64 two-port queue macro
// ----------------------------------------------------------------------------

module queue_sram (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data
);

  fakeregfile_64x64 register_file (
    .rdata_out (read_data),
    .wdata_in  (write_data),
    .raddr_in  (read_addr),
    .waddr_in  (write_addr),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .wclk      (clk),
    .rclk      (clk)
  );

endmodule
