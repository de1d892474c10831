// ----------------------------------------------------------------------------
// emmett_pkg.sv    Shared sizes, fields and opcodes
// ----------------------------------------------------------------------------

package emmett_pkg;

  // Sizes
  localparam int PORTS         = 8;
  localparam int PORT_BITS     = 3;
  localparam int BANKS         = 8;
  localparam int BANK_BITS     = 3;
  localparam int SETS          = 256;
  localparam int SET_BITS      = 8;
  localparam int WAYS          = 4;
  localparam int WAY_BITS      = 64;
  localparam int SET_WIDTH     = WAYS * WAY_BITS;
  localparam int QUEUE_DEPTH   = 64;
  localparam int QUEUE_BITS    = 6;
  localparam int MSG_BITS      = 64;
  localparam int ADDR_BITS     = 40;
  localparam int TAG_BITS      = 29;
  localparam int TXN_TAG_BITS  = 12;

  // Pipeline
  localparam int READ_TO_WRITE = 4;      // D: bank read slot to write slot
  localparam int BYPASS_DEPTH  = READ_TO_WRITE - 1;
  localparam int STAGING_DEPTH = 12;     // S: egress staging FIFO
  localparam int ROOM_LAG      = 8;      // N: lookups the room flag cannot see

  // Scan
  localparam int SCAN_CHAINS   = 32;

  // Message fields
  localparam int MSG_OPCODE_HI = 63;
  localparam int MSG_OPCODE_LO = 60;
  localparam int MSG_SOURCE_HI = 59;
  localparam int MSG_SOURCE_LO = 57;
  localparam int MSG_TAG_HI    = 56;
  localparam int MSG_TAG_LO    = 45;
  localparam int MSG_ADDR_HI   = 44;
  localparam int MSG_ADDR_LO   = 5;

  // Line address fields
  localparam int ADDR_BANK_LO  = 0;
  localparam int ADDR_SET_LO   = 3;
  localparam int ADDR_TAG_LO   = 11;
  localparam int ADDR_HOME_LO  = 37;

  // Directory way fields
  localparam int WAY_CHECK_LO  = 57;
  localparam int WAY_VALID     = 56;
  localparam int WAY_OWNED     = 55;
  localparam int WAY_SHARER_LO = 47;
  localparam int WAY_TAG_LO    = 18;
  localparam int WAY_REPL_LO   = 16;
  localparam int WAY_DATA_BITS = 57;

  // Requests from a socket
  localparam logic [3:0] OP_GETS     = 4'h1;
  localparam logic [3:0] OP_GETM     = 4'h2;
  localparam logic [3:0] OP_PUTS     = 4'h3;
  localparam logic [3:0] OP_PUTM     = 4'h4;

  // Messages from the hub
  localparam logic [3:0] OP_NONE     = 4'h0;
  localparam logic [3:0] OP_CMT_S    = 4'h1;
  localparam logic [3:0] OP_CMT_M    = 4'h2;
  localparam logic [3:0] OP_CMT_PUT  = 4'h3;
  localparam logic [3:0] OP_FWD_S    = 4'h4;
  localparam logic [3:0] OP_FWD_M    = 4'h5;
  localparam logic [3:0] OP_INV      = 4'h6;
  localparam logic [3:0] OP_MEM_RD   = 4'h7;
  localparam logic [3:0] OP_MEM_WB   = 4'h8;
  localparam logic [3:0] OP_CMT_S_RD = 4'h9;
  localparam logic [3:0] OP_CMT_M_RD = 4'hA;
  localparam logic [3:0] OP_CMT_S_WB = 4'hB;
  localparam logic [3:0] OP_INV_RD   = 4'hC;
  localparam logic [3:0] OP_BINV     = 4'hD;
  localparam logic [3:0] OP_BINV_M   = 4'hE;

  // Commit kinds carried from the directory to the multicast
  localparam logic [1:0] COMMIT_NONE = 2'd0;
  localparam logic [1:0] COMMIT_S    = 2'd1;
  localparam logic [1:0] COMMIT_M    = 2'd2;
  localparam logic [1:0] COMMIT_PUT  = 2'd3;

  // Forward kinds
  localparam logic [1:0] FORWARD_NONE = 2'd0;
  localparam logic [1:0] FORWARD_S    = 2'd1;
  localparam logic [1:0] FORWARD_M    = 2'd2;

  // Register map (byte addresses)
  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_CONFIG    = 12'h004;
  localparam logic [11:0] REG_STATUS    = 12'h008;
  localparam logic [11:0] REG_ERR_FLAGS = 12'h00C;
  localparam logic [11:0] REG_ERR_COUNT = 12'h010;
  localparam logic [11:0] REG_ERR_CLEAR = 12'h014;
  localparam logic [11:0] REG_ERR_ADDR  = 12'h018;
  localparam logic [11:0] REG_INJECT    = 12'h020;

  localparam logic [31:0] ID_VALUE      = 32'h454D_0001;

endpackage
