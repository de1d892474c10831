// ----------------------------------------------------------------------------
// multicast.sv    Per-port message opcodes and multicast register
// ----------------------------------------------------------------------------

module multicast
  import emmett_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  // Roles of the lookup in WR
  input  logic                 mc_valid,
  input  logic [2:0]           mc_requester,
  input  logic [11:0]          mc_tag,
  input  logic [39:0]          mc_line_addr,
  input  logic [39:0]          mc_victim_addr,
  input  logic [1:0]           mc_commit,
  input  logic [1:0]           mc_forward,
  input  logic [2:0]           mc_owner,
  input  logic [7:0]           mc_inv,
  input  logic                 mc_mem_read,
  input  logic                 mc_mem_wb,
  input  logic [7:0]           mc_binv,
  input  logic                 mc_binv_owned,
  input  logic                 mc_victim_wb,

  // Multicast register, MC cycle
  output logic                 egress_valid,
  output logic [7:0][3:0]      egress_victim_op,
  output logic [7:0][3:0]      egress_line_op,
  output logic [2:0]           egress_requester,
  output logic [11:0]          egress_tag,
  output logic [39:0]          egress_line_addr,
  output logic [39:0]          egress_victim_addr
);

  logic [2:0]      line_home;
  logic [2:0]      victim_home;
  logic [7:0][3:0] victim_op;
  logic [7:0][3:0] line_op;

  assign line_home   = mc_line_addr[ADDR_BITS-1:ADDR_HOME_LO];
  assign victim_home = mc_victim_addr[ADDR_BITS-1:ADDR_HOME_LO];

  // ==========================================================================
  // Role merge
  // ==========================================================================

  // The directory never gives one port two roles that have no merged code,
  // so the order of the tests below only picks the merged code.
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      logic is_requester;
      logic is_owner;
      logic home_read;
      logic home_writeback;

      is_requester   = mc_requester == PORT_BITS'(port);
      is_owner       = mc_owner == PORT_BITS'(port) && mc_forward != FORWARD_NONE;
      home_read      = mc_mem_read && line_home == PORT_BITS'(port);
      home_writeback = mc_mem_wb && line_home == PORT_BITS'(port);

      // Requested line
      line_op[port] = OP_NONE;
      if (is_requester && mc_commit == COMMIT_S) begin
        if (home_read) begin
          line_op[port] = OP_CMT_S_RD;
        end else if (home_writeback) begin
          line_op[port] = OP_CMT_S_WB;
        end else begin
          line_op[port] = OP_CMT_S;
        end
      end else if (is_requester && mc_commit == COMMIT_M) begin
        if (home_read) begin
          line_op[port] = OP_CMT_M_RD;
        end else begin
          line_op[port] = OP_CMT_M;
        end
      end else if (is_requester && mc_commit == COMMIT_PUT) begin
        line_op[port] = OP_CMT_PUT;
      end else if (is_owner) begin
        if (mc_forward == FORWARD_M) begin
          line_op[port] = OP_FWD_M;
        end else begin
          line_op[port] = OP_FWD_S;
        end
      end else if (mc_inv[port]) begin
        if (home_read) begin
          line_op[port] = OP_INV_RD;
        end else begin
          line_op[port] = OP_INV;
        end
      end else if (home_read) begin
        line_op[port] = OP_MEM_RD;
      end else if (home_writeback) begin
        line_op[port] = OP_MEM_WB;
      end

      // Victim line
      victim_op[port] = OP_NONE;
      if (mc_binv[port]) begin
        if (mc_binv_owned) begin
          victim_op[port] = OP_BINV_M;
        end else begin
          victim_op[port] = OP_BINV;
        end
      end else if (mc_victim_wb && victim_home == PORT_BITS'(port)) begin
        victim_op[port] = OP_MEM_WB;
      end

      if (!mc_valid) begin
        line_op[port]   = OP_NONE;
        victim_op[port] = OP_NONE;
      end
    end
  end

  // ==========================================================================
  // Multicast register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      egress_valid     <= 1'b0;
      egress_victim_op <= '0;
      egress_line_op   <= '0;
    end else begin
      egress_valid     <= mc_valid;
      egress_victim_op <= victim_op;
      egress_line_op   <= line_op;
    end
  end

  // Common fields, loaded every cycle and read only beside a valid opcode
  always_ff @(posedge clk) begin
    egress_requester   <= mc_requester;
    egress_tag         <= mc_tag;
    egress_line_addr   <= mc_line_addr;
    egress_victim_addr <= mc_victim_addr;
  end

endmodule
