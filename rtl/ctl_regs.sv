// ----------------------------------------------------------------------------
// ctl_regs.sv    AXI4-Lite slave of the control registers
// ----------------------------------------------------------------------------

module ctl_regs
  import emmett_pkg::*;
#(
  parameter int WINDOW_DEPTH = 4
) (
  input  logic        clk_ctl,
  input  logic        ctl_reset,
  input  logic        clk_reset_warning,

  // AXI4-Lite
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // Register words of the clk domain
  input  logic [31:0] status_value,
  input  logic [31:0] err_flags_value,
  input  logic [31:0] err_count_value,
  input  logic [31:0] err_addr_value,
  input  logic [31:0] inject_value,

  // Register writes to the clk domain
  output logic        reg_write,
  output logic [11:0] reg_write_addr,
  output logic [31:0] reg_write_data,
  output logic [3:0]  reg_write_strb
);

  localparam logic [31:0] CONFIG_VALUE = {8'd0,
                                          8'(QUEUE_DEPTH + WINDOW_DEPTH),
                                          8'(STAGING_DEPTH),
                                          4'(READ_TO_WRITE),
                                          4'(WINDOW_DEPTH)};

  logic        write_ready;
  logic        write_accept;
  logic        read_ready;
  logic        read_accept;
  logic [31:0] read_value;

  assign axi_bresp = 2'b00;
  assign axi_rresp = 2'b00;

  // ==========================================================================
  // Write channel
  // ==========================================================================

  // Both ready outputs rise for one cycle after AWVALID and WVALID are seen
  // together, so the address and data are always accepted at the same edge.
  // clk_reset_warning comes from a clk register and is timed as a
  // synchronous path. It leads the clk reset by two clk cycles, because a
  // ready output is decided one clk_ctl cycle before the edge that accepts.
  assign axi_awready  = write_ready;
  assign axi_wready   = write_ready;
  assign write_accept = write_ready && axi_awvalid && axi_wvalid;

  always_ff @(posedge clk_ctl) begin
    if (ctl_reset) begin
      write_ready <= 1'b0;
      axi_bvalid  <= 1'b0;
      reg_write   <= 1'b0;
    end else begin
      write_ready <= !write_ready && !axi_bvalid && axi_awvalid && axi_wvalid && !clk_reset_warning;
      reg_write   <= write_accept;
      if (write_accept) begin
        axi_bvalid <= 1'b1;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  // Held until the next write
  always_ff @(posedge clk_ctl) begin
    if (write_accept) begin
      reg_write_addr <= axi_awaddr;
      reg_write_data <= axi_wdata;
      reg_write_strb <= axi_wstrb;
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  always_comb begin
    case (axi_araddr)
      REG_ID        : read_value = ID_VALUE;
      REG_CONFIG    : read_value = CONFIG_VALUE;
      REG_STATUS    : read_value = status_value;
      REG_ERR_FLAGS : read_value = err_flags_value;
      REG_ERR_COUNT : read_value = err_count_value;
      REG_ERR_ADDR  : read_value = err_addr_value;
      REG_INJECT    : read_value = inject_value;
      default       : read_value = '0;
    endcase
  end

  assign axi_arready = read_ready;
  assign read_accept = read_ready && axi_arvalid;

  always_ff @(posedge clk_ctl) begin
    if (ctl_reset) begin
      read_ready <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      read_ready <= !read_ready && !axi_rvalid && axi_arvalid && !clk_reset_warning;
      if (read_accept) begin
        axi_rvalid <= 1'b1;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (read_accept) begin
      axi_rdata <= read_value;
    end
  end

endmodule
