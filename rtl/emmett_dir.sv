// ----------------------------------------------------------------------------
// emmett_dir.sv    Top level of the directory coherence hub
// ----------------------------------------------------------------------------

module emmett_dir
  import emmett_pkg::*;
#(
  parameter int WINDOW_DEPTH = 7
) (
  input  logic                   clk,
  input  logic                   clk_ctl,
  input  logic                   rst_n,
  input  logic                   ctl_rst_n,

  // Socket 0
  input  logic                   sock0_rx_valid,
  input  logic [63:0]            sock0_rx_data,
  output logic                   sock0_rx_credit,
  output logic                   sock0_tx_valid,
  output logic [63:0]            sock0_tx_data,
  input  logic                   sock0_tx_credit,

  // Socket 1
  input  logic                   sock1_rx_valid,
  input  logic [63:0]            sock1_rx_data,
  output logic                   sock1_rx_credit,
  output logic                   sock1_tx_valid,
  output logic [63:0]            sock1_tx_data,
  input  logic                   sock1_tx_credit,

  // Socket 2
  input  logic                   sock2_rx_valid,
  input  logic [63:0]            sock2_rx_data,
  output logic                   sock2_rx_credit,
  output logic                   sock2_tx_valid,
  output logic [63:0]            sock2_tx_data,
  input  logic                   sock2_tx_credit,

  // Socket 3
  input  logic                   sock3_rx_valid,
  input  logic [63:0]            sock3_rx_data,
  output logic                   sock3_rx_credit,
  output logic                   sock3_tx_valid,
  output logic [63:0]            sock3_tx_data,
  input  logic                   sock3_tx_credit,

  // Socket 4
  input  logic                   sock4_rx_valid,
  input  logic [63:0]            sock4_rx_data,
  output logic                   sock4_rx_credit,
  output logic                   sock4_tx_valid,
  output logic [63:0]            sock4_tx_data,
  input  logic                   sock4_tx_credit,

  // Socket 5
  input  logic                   sock5_rx_valid,
  input  logic [63:0]            sock5_rx_data,
  output logic                   sock5_rx_credit,
  output logic                   sock5_tx_valid,
  output logic [63:0]            sock5_tx_data,
  input  logic                   sock5_tx_credit,

  // Socket 6
  input  logic                   sock6_rx_valid,
  input  logic [63:0]            sock6_rx_data,
  output logic                   sock6_rx_credit,
  output logic                   sock6_tx_valid,
  output logic [63:0]            sock6_tx_data,
  input  logic                   sock6_tx_credit,

  // Socket 7
  input  logic                   sock7_rx_valid,
  input  logic [63:0]            sock7_rx_data,
  output logic                   sock7_rx_credit,
  output logic                   sock7_tx_valid,
  output logic [63:0]            sock7_tx_data,
  input  logic                   sock7_tx_credit,

  // AXI4-Lite
  input  logic                   axi_awvalid,
  output logic                   axi_awready,
  input  logic [11:0]            axi_awaddr,
  input  logic                   axi_wvalid,
  output logic                   axi_wready,
  input  logic [31:0]            axi_wdata,
  input  logic [3:0]             axi_wstrb,
  output logic                   axi_bvalid,
  input  logic                   axi_bready,
  output logic [1:0]             axi_bresp,
  input  logic                   axi_arvalid,
  output logic                   axi_arready,
  input  logic [11:0]            axi_araddr,
  output logic                   axi_rvalid,
  input  logic                   axi_rready,
  output logic [31:0]            axi_rdata,
  output logic [1:0]             axi_rresp,

  // Test
  input  logic                   scan_en,
  // Chains are stitched after placement, so scan_in has no load in the RTL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int SLOT_BITS = (WINDOW_DEPTH > 1) ? $clog2(WINDOW_DEPTH) : 1;

  // Resets
  logic                                reset;
  logic                                reset_warning;
  logic                                ctl_reset;

  // Windows and pick
  logic [PORTS-1:0]                    window_write;
  logic [PORTS-1:0][SLOT_BITS-1:0]     window_write_slot;
  logic [PORTS-1:0][BANK_BITS-1:0]     window_write_bank;
  logic [PORTS-1:0][SET_BITS-1:0]      window_write_set;
  logic                                pick_enable;
  logic                                pick_valid;
  logic [PORT_BITS-1:0]                pick_port;
  logic [SLOT_BITS-1:0]                pick_slot;
  logic [BANK_BITS-1:0]                pick_bank;
  logic [SET_BITS-1:0]                 pick_set;
  logic [PORTS-1:0]                    pick_select;
  logic [PORTS-1:0][MSG_BITS-1:0]      pick_data;
  logic [MSG_BITS-1:0]                 lookup_msg;
  logic                                credit_enable;

  // Banks
  logic [BANKS-1:0]                    bank_read_enable;
  logic [BANKS-1:0][SET_WIDTH-1:0]     bank_read_data;
  logic [SET_WIDTH-1:0]                read_data_north;
  logic [SET_WIDTH-1:0]                read_data_south;
  logic [BANKS-1:0]                    bank_write_slot;
  logic [BANKS-1:0]                    bank_write_enable;
  logic [SET_BITS-1:0]                 bank_write_set;
  logic [SET_WIDTH-1:0]                bank_write_data;
  logic                                clear_busy;

  // Errors and injection
  logic                                fatal;
  logic                                inject_armed;
  logic [BANK_BITS-1:0]                inject_bank;
  logic [1:0]                          inject_way;
  logic [5:0]                          inject_bit_a;
  logic [5:0]                          inject_bit_b;
  logic                                inject_bit_b_enable;
  logic                                inject_applied;
  logic                                event_correctable;
  logic                                event_uncorrectable;
  logic                                event_protocol;
  logic                                event_fatal;
  logic [BANK_BITS-1:0]                event_bank;
  logic [SET_BITS-1:0]                 event_set;

  // Multicast roles
  logic                                mc_valid;
  logic [PORT_BITS-1:0]                mc_requester;
  logic [TXN_TAG_BITS-1:0]             mc_tag;
  logic [ADDR_BITS-1:0]                mc_line_addr;
  logic [ADDR_BITS-1:0]                mc_victim_addr;
  logic [1:0]                          mc_commit;
  logic [1:0]                          mc_forward;
  logic [PORT_BITS-1:0]                mc_owner;
  logic [PORTS-1:0]                    mc_inv;
  logic                                mc_mem_read;
  logic                                mc_mem_wb;
  logic [PORTS-1:0]                    mc_binv;
  logic                                mc_binv_owned;
  logic                                mc_victim_wb;

  // Multicast register
  logic                                egress_valid;
  logic [PORTS-1:0][3:0]               egress_victim_op;
  logic [PORTS-1:0][3:0]               egress_line_op;
  logic [PORT_BITS-1:0]                egress_requester;
  logic [TXN_TAG_BITS-1:0]             egress_tag;
  logic [ADDR_BITS-1:0]                egress_line_addr;
  logic [ADDR_BITS-1:0]                egress_victim_addr;
  logic [PORTS-1:0]                    room;
  logic                                egress_room;

  // Register access
  logic                                reg_write;
  logic [11:0]                         reg_write_addr;
  logic [31:0]                         reg_write_data;
  logic [3:0]                          reg_write_strb;
  logic [31:0]                         status_value;
  logic [31:0]                         err_flags_value;
  logic [31:0]                         err_count_value;
  logic [31:0]                         err_addr_value;
  logic [31:0]                         inject_value;

  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Two more stages in the clk domain let its warning reach the AXI ready
  // outputs, which are registered on clk_ctl, before the domain enters reset.
  reset_sync #(.RETIME_STAGES(4)) u_reset_clk (
    .clk           (clk),
    .rst_n         (rst_n),
    .reset         (reset),
    .reset_warning (reset_warning)
  );

  // The ready outputs are reset with the clk_ctl domain itself, so this
  // warning has no load.
  reset_sync #(.RETIME_STAGES(2)) u_reset_ctl (
    .clk           (clk_ctl),
    .rst_n         (ctl_rst_n),
    .reset         (ctl_reset),
    .reset_warning ()
  );

  // ==========================================================================
  // Ingress ports
  // ==========================================================================

  assign credit_enable = !clear_busy;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      pick_select[port] = pick_valid && pick_port == PORT_BITS'(port);
    end
  end

  ingress_port #(.WINDOW_DEPTH(WINDOW_DEPTH)) u_ingress_0 (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .rx_valid          (sock0_rx_valid),
    .rx_data           (sock0_rx_data),
    .rx_credit         (sock0_rx_credit),
    .credit_enable     (credit_enable),
    .window_write      (window_write[0]),
    .window_write_slot (window_write_slot[0]),
    .window_write_bank (window_write_bank[0]),
    .window_write_set  (window_write_set[0]),
    .pick_select       (pick_select[0]),
    .pick_slot         (pick_slot),
    .pick_data         (pick_data[0])
  );

  ingress_port #(.WINDOW_DEPTH(WINDOW_DEPTH)) u_ingress_1 (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .rx_valid          (sock1_rx_valid),
    .rx_data           (sock1_rx_data),
    .rx_credit         (sock1_rx_credit),
    .credit_enable     (credit_enable),
    .window_write      (window_write[1]),
    .window_write_slot (window_write_slot[1]),
    .window_write_bank (window_write_bank[1]),
    .window_write_set  (window_write_set[1]),
    .pick_select       (pick_select[1]),
    .pick_slot         (pick_slot),
    .pick_data         (pick_data[1])
  );

  ingress_port #(.WINDOW_DEPTH(WINDOW_DEPTH)) u_ingress_2 (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .rx_valid          (sock2_rx_valid),
    .rx_data           (sock2_rx_data),
    .rx_credit         (sock2_rx_credit),
    .credit_enable     (credit_enable),
    .window_write      (window_write[2]),
    .window_write_slot (window_write_slot[2]),
    .window_write_bank (window_write_bank[2]),
    .window_write_set  (window_write_set[2]),
    .pick_select       (pick_select[2]),
    .pick_slot         (pick_slot),
    .pick_data         (pick_data[2])
  );

  ingress_port #(.WINDOW_DEPTH(WINDOW_DEPTH)) u_ingress_3 (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .rx_valid          (sock3_rx_valid),
    .rx_data           (sock3_rx_data),
    .rx_credit         (sock3_rx_credit),
    .credit_enable     (credit_enable),
    .window_write      (window_write[3]),
    .window_write_slot (window_write_slot[3]),
    .window_write_bank (window_write_bank[3]),
    .window_write_set  (window_write_set[3]),
    .pick_select       (pick_select[3]),
    .pick_slot         (pick_slot),
    .pick_data         (pick_data[3])
  );

  ingress_port #(.WINDOW_DEPTH(WINDOW_DEPTH)) u_ingress_4 (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .rx_valid          (sock4_rx_valid),
    .rx_data           (sock4_rx_data),
    .rx_credit         (sock4_rx_credit),
    .credit_enable     (credit_enable),
    .window_write      (window_write[4]),
    .window_write_slot (window_write_slot[4]),
    .window_write_bank (window_write_bank[4]),
    .window_write_set  (window_write_set[4]),
    .pick_select       (pick_select[4]),
    .pick_slot         (pick_slot),
    .pick_data         (pick_data[4])
  );

  ingress_port #(.WINDOW_DEPTH(WINDOW_DEPTH)) u_ingress_5 (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .rx_valid          (sock5_rx_valid),
    .rx_data           (sock5_rx_data),
    .rx_credit         (sock5_rx_credit),
    .credit_enable     (credit_enable),
    .window_write      (window_write[5]),
    .window_write_slot (window_write_slot[5]),
    .window_write_bank (window_write_bank[5]),
    .window_write_set  (window_write_set[5]),
    .pick_select       (pick_select[5]),
    .pick_slot         (pick_slot),
    .pick_data         (pick_data[5])
  );

  ingress_port #(.WINDOW_DEPTH(WINDOW_DEPTH)) u_ingress_6 (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .rx_valid          (sock6_rx_valid),
    .rx_data           (sock6_rx_data),
    .rx_credit         (sock6_rx_credit),
    .credit_enable     (credit_enable),
    .window_write      (window_write[6]),
    .window_write_slot (window_write_slot[6]),
    .window_write_bank (window_write_bank[6]),
    .window_write_set  (window_write_set[6]),
    .pick_select       (pick_select[6]),
    .pick_slot         (pick_slot),
    .pick_data         (pick_data[6])
  );

  ingress_port #(.WINDOW_DEPTH(WINDOW_DEPTH)) u_ingress_7 (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .rx_valid          (sock7_rx_valid),
    .rx_data           (sock7_rx_data),
    .rx_credit         (sock7_rx_credit),
    .credit_enable     (credit_enable),
    .window_write      (window_write[7]),
    .window_write_slot (window_write_slot[7]),
    .window_write_bank (window_write_bank[7]),
    .window_write_set  (window_write_set[7]),
    .pick_select       (pick_select[7]),
    .pick_slot         (pick_slot),
    .pick_data         (pick_data[7])
  );

  assign lookup_msg = pick_data[0] | pick_data[1] | pick_data[2] | pick_data[3]
                    | pick_data[4] | pick_data[5] | pick_data[6] | pick_data[7];

  // ==========================================================================
  // Ordering
  // ==========================================================================

  assign pick_enable = !clear_busy && !fatal;
  assign egress_room = &room;

  ordering_unit #(.WINDOW_DEPTH(WINDOW_DEPTH)) u_order (
    .clk               (clk),
    .reset             (reset),
    .window_write      (window_write),
    .window_write_slot (window_write_slot),
    .window_write_bank (window_write_bank),
    .window_write_set  (window_write_set),
    .egress_room       (egress_room),
    .pick_enable       (pick_enable),
    .pick_valid        (pick_valid),
    .pick_port         (pick_port),
    .pick_slot         (pick_slot),
    .pick_bank         (pick_bank),
    .pick_set          (pick_set)
  );

  // ==========================================================================
  // Directory banks
  // ==========================================================================

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_read_enable[bank] = pick_valid && pick_bank == BANK_BITS'(bank);
    end
  end

  bank_slice u_bank_0 (
    .clk          (clk),
    .read_enable  (bank_read_enable[0]),
    .read_set     (pick_set),
    .write_slot   (bank_write_slot[0]),
    .write_enable (bank_write_enable[0]),
    .write_set    (bank_write_set),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[0])
  );

  bank_slice u_bank_1 (
    .clk          (clk),
    .read_enable  (bank_read_enable[1]),
    .read_set     (pick_set),
    .write_slot   (bank_write_slot[1]),
    .write_enable (bank_write_enable[1]),
    .write_set    (bank_write_set),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[1])
  );

  bank_slice u_bank_2 (
    .clk          (clk),
    .read_enable  (bank_read_enable[2]),
    .read_set     (pick_set),
    .write_slot   (bank_write_slot[2]),
    .write_enable (bank_write_enable[2]),
    .write_set    (bank_write_set),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[2])
  );

  bank_slice u_bank_3 (
    .clk          (clk),
    .read_enable  (bank_read_enable[3]),
    .read_set     (pick_set),
    .write_slot   (bank_write_slot[3]),
    .write_enable (bank_write_enable[3]),
    .write_set    (bank_write_set),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[3])
  );

  bank_slice u_bank_4 (
    .clk          (clk),
    .read_enable  (bank_read_enable[4]),
    .read_set     (pick_set),
    .write_slot   (bank_write_slot[4]),
    .write_enable (bank_write_enable[4]),
    .write_set    (bank_write_set),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[4])
  );

  bank_slice u_bank_5 (
    .clk          (clk),
    .read_enable  (bank_read_enable[5]),
    .read_set     (pick_set),
    .write_slot   (bank_write_slot[5]),
    .write_enable (bank_write_enable[5]),
    .write_set    (bank_write_set),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[5])
  );

  bank_slice u_bank_6 (
    .clk          (clk),
    .read_enable  (bank_read_enable[6]),
    .read_set     (pick_set),
    .write_slot   (bank_write_slot[6]),
    .write_enable (bank_write_enable[6]),
    .write_set    (bank_write_set),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[6])
  );

  bank_slice u_bank_7 (
    .clk          (clk),
    .read_enable  (bank_read_enable[7]),
    .read_set     (pick_set),
    .write_slot   (bank_write_slot[7]),
    .write_enable (bank_write_enable[7]),
    .write_set    (bank_write_set),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[7])
  );

  // Row buses, south banks 0 to 3 and north banks 4 to 7
  assign read_data_south = bank_read_data[0] | bank_read_data[1] | bank_read_data[2] | bank_read_data[3];
  assign read_data_north = bank_read_data[4] | bank_read_data[5] | bank_read_data[6] | bank_read_data[7];

  // ==========================================================================
  // Directory pipeline and error log
  // ==========================================================================

  // event_corrected_only is kept for the change order and has no load here
  dir_pipeline u_dir (
    .clk                  (clk),
    .reset                (reset),
    .lookup_valid         (pick_valid),
    .lookup_port          (pick_port),
    .lookup_bank          (pick_bank),
    .lookup_set           (pick_set),
    .lookup_msg           (lookup_msg),
    .read_data_north      (read_data_north),
    .read_data_south      (read_data_south),
    .bank_write_slot      (bank_write_slot),
    .bank_write_enable    (bank_write_enable),
    .bank_write_set       (bank_write_set),
    .bank_write_data      (bank_write_data),
    .clear_busy           (clear_busy),
    .inject_armed         (inject_armed),
    .inject_bank          (inject_bank),
    .inject_way           (inject_way),
    .inject_bit_a         (inject_bit_a),
    .inject_bit_b         (inject_bit_b),
    .inject_bit_b_enable  (inject_bit_b_enable),
    .inject_applied       (inject_applied),
    .mc_valid             (mc_valid),
    .mc_requester         (mc_requester),
    .mc_tag               (mc_tag),
    .mc_line_addr         (mc_line_addr),
    .mc_victim_addr       (mc_victim_addr),
    .mc_commit            (mc_commit),
    .mc_forward           (mc_forward),
    .mc_owner             (mc_owner),
    .mc_inv               (mc_inv),
    .mc_mem_read          (mc_mem_read),
    .mc_mem_wb            (mc_mem_wb),
    .mc_binv              (mc_binv),
    .mc_binv_owned        (mc_binv_owned),
    .mc_victim_wb         (mc_victim_wb),
    .event_correctable    (event_correctable),
    .event_uncorrectable  (event_uncorrectable),
    .event_protocol       (event_protocol),
    .event_fatal          (event_fatal),
    .event_bank           (event_bank),
    .event_set            (event_set),
    .event_corrected_only ()
  );

  error_log u_error (
    .clk                 (clk),
    .reset               (reset),
    .event_correctable   (event_correctable),
    .event_uncorrectable (event_uncorrectable),
    .event_protocol      (event_protocol),
    .event_fatal         (event_fatal),
    .event_bank          (event_bank),
    .event_set           (event_set),
    .inject_applied      (inject_applied),
    .clear_busy          (clear_busy),
    .reg_write           (reg_write),
    .reg_write_addr      (reg_write_addr),
    .reg_write_data      (reg_write_data),
    .reg_write_strb      (reg_write_strb),
    .fatal               (fatal),
    .inject_armed        (inject_armed),
    .inject_bank         (inject_bank),
    .inject_way          (inject_way),
    .inject_bit_a        (inject_bit_a),
    .inject_bit_b        (inject_bit_b),
    .inject_bit_b_enable (inject_bit_b_enable),
    .status_value        (status_value),
    .err_flags_value     (err_flags_value),
    .err_count_value     (err_count_value),
    .err_addr_value      (err_addr_value),
    .inject_value        (inject_value)
  );

  // ==========================================================================
  // Multicast and egress ports
  // ==========================================================================

  multicast u_multicast (
    .clk                (clk),
    .reset              (reset),
    .mc_valid           (mc_valid),
    .mc_requester       (mc_requester),
    .mc_tag             (mc_tag),
    .mc_line_addr       (mc_line_addr),
    .mc_victim_addr     (mc_victim_addr),
    .mc_commit          (mc_commit),
    .mc_forward         (mc_forward),
    .mc_owner           (mc_owner),
    .mc_inv             (mc_inv),
    .mc_mem_read        (mc_mem_read),
    .mc_mem_wb          (mc_mem_wb),
    .mc_binv            (mc_binv),
    .mc_binv_owned      (mc_binv_owned),
    .mc_victim_wb       (mc_victim_wb),
    .egress_valid       (egress_valid),
    .egress_victim_op   (egress_victim_op),
    .egress_line_op     (egress_line_op),
    .egress_requester   (egress_requester),
    .egress_tag         (egress_tag),
    .egress_line_addr   (egress_line_addr),
    .egress_victim_addr (egress_victim_addr)
  );

  egress_port u_egress_0 (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .mc_valid    (egress_valid),
    .victim_op   (egress_victim_op[0]),
    .line_op     (egress_line_op[0]),
    .requester   (egress_requester),
    .tag         (egress_tag),
    .line_addr   (egress_line_addr),
    .victim_addr (egress_victim_addr),
    .tx_credit   (sock0_tx_credit),
    .tx_valid    (sock0_tx_valid),
    .tx_data     (sock0_tx_data),
    .room        (room[0])
  );

  egress_port u_egress_1 (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .mc_valid    (egress_valid),
    .victim_op   (egress_victim_op[1]),
    .line_op     (egress_line_op[1]),
    .requester   (egress_requester),
    .tag         (egress_tag),
    .line_addr   (egress_line_addr),
    .victim_addr (egress_victim_addr),
    .tx_credit   (sock1_tx_credit),
    .tx_valid    (sock1_tx_valid),
    .tx_data     (sock1_tx_data),
    .room        (room[1])
  );

  egress_port u_egress_2 (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .mc_valid    (egress_valid),
    .victim_op   (egress_victim_op[2]),
    .line_op     (egress_line_op[2]),
    .requester   (egress_requester),
    .tag         (egress_tag),
    .line_addr   (egress_line_addr),
    .victim_addr (egress_victim_addr),
    .tx_credit   (sock2_tx_credit),
    .tx_valid    (sock2_tx_valid),
    .tx_data     (sock2_tx_data),
    .room        (room[2])
  );

  egress_port u_egress_3 (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .mc_valid    (egress_valid),
    .victim_op   (egress_victim_op[3]),
    .line_op     (egress_line_op[3]),
    .requester   (egress_requester),
    .tag         (egress_tag),
    .line_addr   (egress_line_addr),
    .victim_addr (egress_victim_addr),
    .tx_credit   (sock3_tx_credit),
    .tx_valid    (sock3_tx_valid),
    .tx_data     (sock3_tx_data),
    .room        (room[3])
  );

  egress_port u_egress_4 (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .mc_valid    (egress_valid),
    .victim_op   (egress_victim_op[4]),
    .line_op     (egress_line_op[4]),
    .requester   (egress_requester),
    .tag         (egress_tag),
    .line_addr   (egress_line_addr),
    .victim_addr (egress_victim_addr),
    .tx_credit   (sock4_tx_credit),
    .tx_valid    (sock4_tx_valid),
    .tx_data     (sock4_tx_data),
    .room        (room[4])
  );

  egress_port u_egress_5 (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .mc_valid    (egress_valid),
    .victim_op   (egress_victim_op[5]),
    .line_op     (egress_line_op[5]),
    .requester   (egress_requester),
    .tag         (egress_tag),
    .line_addr   (egress_line_addr),
    .victim_addr (egress_victim_addr),
    .tx_credit   (sock5_tx_credit),
    .tx_valid    (sock5_tx_valid),
    .tx_data     (sock5_tx_data),
    .room        (room[5])
  );

  egress_port u_egress_6 (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .mc_valid    (egress_valid),
    .victim_op   (egress_victim_op[6]),
    .line_op     (egress_line_op[6]),
    .requester   (egress_requester),
    .tag         (egress_tag),
    .line_addr   (egress_line_addr),
    .victim_addr (egress_victim_addr),
    .tx_credit   (sock6_tx_credit),
    .tx_valid    (sock6_tx_valid),
    .tx_data     (sock6_tx_data),
    .room        (room[6])
  );

  egress_port u_egress_7 (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .mc_valid    (egress_valid),
    .victim_op   (egress_victim_op[7]),
    .line_op     (egress_line_op[7]),
    .requester   (egress_requester),
    .tag         (egress_tag),
    .line_addr   (egress_line_addr),
    .victim_addr (egress_victim_addr),
    .tx_credit   (sock7_tx_credit),
    .tx_valid    (sock7_tx_valid),
    .tx_data     (sock7_tx_data),
    .room        (room[7])
  );

  // ==========================================================================
  // Control registers
  // ==========================================================================

  ctl_regs #(.WINDOW_DEPTH(WINDOW_DEPTH)) u_ctl (
    .clk_ctl           (clk_ctl),
    .ctl_reset         (ctl_reset),
    .clk_reset_warning (reset_warning),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .status_value      (status_value),
    .err_flags_value   (err_flags_value),
    .err_count_value   (err_count_value),
    .err_addr_value    (err_addr_value),
    .inject_value      (inject_value),
    .reg_write         (reg_write),
    .reg_write_addr    (reg_write_addr),
    .reg_write_data    (reg_write_data),
    .reg_write_strb    (reg_write_strb)
  );

endmodule
