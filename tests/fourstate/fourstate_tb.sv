// ----------------------------------------------------------------------------
// fourstate_tb.sv    Unknown values at the outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fourstate_tb;

  localparam int SOCKETS         = 8;
  localparam int RESET_CYCLES    = 16;
  localparam int RESET_ENTRY     = 5;
  localparam int CTL_RESET_ENTRY = 3;
  localparam int CLEAR_LIMIT     = 300;
  localparam int EGRESS_CREDITS  = 8;
  localparam int TRAFFIC_CYCLES  = 60;

  // Clocks, rising together every 2 ns
  logic clk     = 1'b0;
  logic clk_ctl = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #0.5;
    forever begin
      clk_ctl = ~clk_ctl;
      #1.0;
    end
  end

  // Ports
  logic                       rst_n;
  logic                       ctl_rst_n;
  logic [SOCKETS-1:0]         rx_valid;
  logic [SOCKETS-1:0][63:0]   rx_data;
  logic [SOCKETS-1:0]         rx_credit;
  logic [SOCKETS-1:0]         tx_valid;
  logic [SOCKETS-1:0][63:0]   tx_data;
  logic [SOCKETS-1:0]         tx_credit;
  logic                       axi_awvalid;
  logic                       axi_awready;
  logic [11:0]                axi_awaddr;
  logic                       axi_wvalid;
  logic                       axi_wready;
  logic [31:0]                axi_wdata;
  logic [3:0]                 axi_wstrb;
  logic                       axi_bvalid;
  logic                       axi_bready;
  logic [1:0]                 axi_bresp;
  logic                       axi_arvalid;
  logic                       axi_arready;
  logic [11:0]                axi_araddr;
  logic                       axi_rvalid;
  logic                       axi_rready;
  logic [31:0]                axi_rdata;
  logic [1:0]                 axi_rresp;
  logic                       scan_en;
  logic [31:0]                scan_in;
  logic [31:0]                scan_out;

  emmett_dir dut (
    .clk             (clk),
    .clk_ctl         (clk_ctl),
    .rst_n           (rst_n),
    .ctl_rst_n       (ctl_rst_n),
    .sock0_rx_valid  (rx_valid[0]),
    .sock0_rx_data   (rx_data[0]),
    .sock0_rx_credit (rx_credit[0]),
    .sock0_tx_valid  (tx_valid[0]),
    .sock0_tx_data   (tx_data[0]),
    .sock0_tx_credit (tx_credit[0]),
    .sock1_rx_valid  (rx_valid[1]),
    .sock1_rx_data   (rx_data[1]),
    .sock1_rx_credit (rx_credit[1]),
    .sock1_tx_valid  (tx_valid[1]),
    .sock1_tx_data   (tx_data[1]),
    .sock1_tx_credit (tx_credit[1]),
    .sock2_rx_valid  (rx_valid[2]),
    .sock2_rx_data   (rx_data[2]),
    .sock2_rx_credit (rx_credit[2]),
    .sock2_tx_valid  (tx_valid[2]),
    .sock2_tx_data   (tx_data[2]),
    .sock2_tx_credit (tx_credit[2]),
    .sock3_rx_valid  (rx_valid[3]),
    .sock3_rx_data   (rx_data[3]),
    .sock3_rx_credit (rx_credit[3]),
    .sock3_tx_valid  (tx_valid[3]),
    .sock3_tx_data   (tx_data[3]),
    .sock3_tx_credit (tx_credit[3]),
    .sock4_rx_valid  (rx_valid[4]),
    .sock4_rx_data   (rx_data[4]),
    .sock4_rx_credit (rx_credit[4]),
    .sock4_tx_valid  (tx_valid[4]),
    .sock4_tx_data   (tx_data[4]),
    .sock4_tx_credit (tx_credit[4]),
    .sock5_rx_valid  (rx_valid[5]),
    .sock5_rx_data   (rx_data[5]),
    .sock5_rx_credit (rx_credit[5]),
    .sock5_tx_valid  (tx_valid[5]),
    .sock5_tx_data   (tx_data[5]),
    .sock5_tx_credit (tx_credit[5]),
    .sock6_rx_valid  (rx_valid[6]),
    .sock6_rx_data   (rx_data[6]),
    .sock6_rx_credit (rx_credit[6]),
    .sock6_tx_valid  (tx_valid[6]),
    .sock6_tx_data   (tx_data[6]),
    .sock6_tx_credit (tx_credit[6]),
    .sock7_rx_valid  (rx_valid[7]),
    .sock7_rx_data   (rx_data[7]),
    .sock7_rx_credit (rx_credit[7]),
    .sock7_tx_valid  (tx_valid[7]),
    .sock7_tx_data   (tx_data[7]),
    .sock7_tx_credit (tx_credit[7]),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Output checks
  // ==========================================================================

  // One check for each output port. A data bus is judged only in cycles in
  // which its valid is high, and fails if its valid never rises.
  localparam int RX_CREDIT = 0;
  localparam int TX_VALID  = SOCKETS;
  localparam int TX_DATA   = 2 * SOCKETS;
  localparam int AXI       = 3 * SOCKETS;
  localparam int AXI_RDATA = AXI + 8;
  localparam int CLEAR     = AXI + 9;
  localparam int CHECKS    = AXI + 10;

  string check_name    [CHECKS];
  int    unknown_count [CHECKS];
  int    sample_count  [CHECKS];
  real   first_unknown [CHECKS];

  bit  checking = 1'b0;
  int  cycles   = 0;
  real check_start;

  initial begin
    for (int socket = 0; socket < SOCKETS; socket++) begin
      check_name[RX_CREDIT + socket] = $sformatf("sock%0d_rx_credit", socket);
      check_name[TX_VALID + socket]  = $sformatf("sock%0d_tx_valid", socket);
      check_name[TX_DATA + socket]   = $sformatf("sock%0d_tx_data", socket);
    end
    check_name[AXI + 0]   = "axi_awready";
    check_name[AXI + 1]   = "axi_wready";
    check_name[AXI + 2]   = "axi_bvalid";
    check_name[AXI + 3]   = "axi_bresp";
    check_name[AXI + 4]   = "axi_arready";
    check_name[AXI + 5]   = "axi_rvalid";
    check_name[AXI + 6]   = "axi_rresp";
    check_name[AXI + 7]   = "scan_out";
    check_name[AXI_RDATA] = "axi_rdata";
    check_name[CLEAR]     = "ingress credits after the clear";
  end

  task automatic sample(input int index, input logic known);
    sample_count[index]++;
    if (!known) begin
      if (unknown_count[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown_count[index]++;
    end
  endtask

  // clk enters reset on its fifth rising edge, clk_ctl on its third
  initial begin
    fork
      repeat (RESET_ENTRY) @(posedge clk);
      repeat (CTL_RESET_ENTRY) @(posedge clk_ctl);
    join
    checking = 1'b1;
  end

  // Sampled mid-cycle, away from both clock edges and from input changes
  always @(negedge clk) begin
    #0.25;
    if (checking) begin
      if (cycles == 0) begin
        check_start = $realtime;
      end
      cycles++;

      for (int socket = 0; socket < SOCKETS; socket++) begin
        sample(RX_CREDIT + socket, !$isunknown(rx_credit[socket]));
        sample(TX_VALID + socket, !$isunknown(tx_valid[socket]));
        if (tx_valid[socket] === 1'b1) begin
          sample(TX_DATA + socket, !$isunknown(tx_data[socket]));
        end
      end

      sample(AXI + 0, !$isunknown(axi_awready));
      sample(AXI + 1, !$isunknown(axi_wready));
      sample(AXI + 2, !$isunknown(axi_bvalid));
      sample(AXI + 3, !$isunknown(axi_bresp));
      sample(AXI + 4, !$isunknown(axi_arready));
      sample(AXI + 5, !$isunknown(axi_rvalid));
      sample(AXI + 6, !$isunknown(axi_rresp));
      sample(AXI + 7, !$isunknown(scan_out));
      if (axi_rvalid === 1'b1) begin
        sample(AXI_RDATA, !$isunknown(axi_rdata));
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Every input is known from time zero
  initial begin
    rst_n       = 1'b0;
    ctl_rst_n   = 1'b0;
    rx_valid    = '0;
    rx_data     = '0;
    tx_credit   = '0;
    axi_awvalid = 1'b0;
    axi_awaddr  = '0;
    axi_wvalid  = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_bready  = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr  = '0;
    axi_rready  = 1'b1;
    scan_en     = 1'b0;
    scan_in     = '0;
  end

  // Granted ingress credits, counted from the first
  int rx_credits [SOCKETS];

  always @(posedge clk) begin
    for (int socket = 0; socket < SOCKETS; socket++) begin
      if (rx_credit[socket] === 1'b1) begin
        rx_credits[socket]++;
      end
    end
  end

  // One GetS from every socket, to a line of its own bank whose home is
  // the next socket
  function automatic logic [63:0] get_shared(input int socket);
    logic [39:0] line;
    line        = '0;
    line[39:37] = 3'((socket + 1) % SOCKETS);
    line[10:3]  = 8'(17 * socket + 5);
    line[2:0]   = 3'(socket);
    return {4'h1, 3'(socket), 12'(socket + 100), line, 5'b0};
  endfunction

  // AXI transfers, driven after a rising edge of clk_ctl
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge clk_ctl);
    @(negedge clk);
    axi_awvalid = 1'b1;
    axi_awaddr  = address;
    axi_wvalid  = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = 4'hf;
    fork
      begin
        do @(posedge clk_ctl); while (axi_awready !== 1'b1);
        @(negedge clk);
        axi_awvalid = 1'b0;
      end
      begin
        do @(posedge clk_ctl); while (axi_wready !== 1'b1);
        @(negedge clk);
        axi_wvalid = 1'b0;
      end
    join
    do @(posedge clk_ctl); while (axi_bvalid !== 1'b1);
  endtask

  task automatic axi_read(input logic [11:0] address);
    @(posedge clk_ctl);
    @(negedge clk);
    axi_arvalid = 1'b1;
    axi_araddr  = address;
    do @(posedge clk_ctl); while (axi_arready !== 1'b1);
    @(negedge clk);
    axi_arvalid = 1'b0;
    do @(posedge clk_ctl); while (axi_rvalid !== 1'b1);
  endtask

  initial begin
    int failed;
    int passed;
    int waited;
    bit credited;
    int data_samples;

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n     = 1'b1;
    ctl_rst_n = 1'b1;

    // Directory clear, then the first ingress credit of every port
    waited   = 0;
    credited = 1'b0;
    while (!credited && waited < CLEAR_LIMIT) begin
      @(posedge clk);
      waited++;
      credited = 1'b1;
      for (int socket = 0; socket < SOCKETS; socket++) begin
        credited &= rx_credits[socket] > 0;
      end
    end
    sample(CLEAR, credited);
    $display("Clear: every port credited %0d cycles after the reset pins rose", waited);

    // Egress credits, then one request a socket
    @(negedge clk);
    repeat (EGRESS_CREDITS) begin
      tx_credit = '1;
      @(negedge clk);
    end
    tx_credit = '0;
    for (int socket = 0; socket < SOCKETS; socket++) begin
      if (rx_credits[socket] > 0) begin
        rx_valid[socket] = 1'b1;
        rx_data[socket]  = get_shared(socket);
      end
    end
    @(negedge clk);
    rx_valid = '0;
    rx_data  = '0;

    // Register accesses alongside
    axi_write(12'h014, 32'h7);
    axi_read(12'h008);
    axi_read(12'h000);

    repeat (TRAFFIC_CYCLES) @(posedge clk);
    checking = 1'b0;
    #1;

    // Results
    passed = 0;
    failed = 0;
    for (int index = 0; index < CHECKS; index++) begin
      if (sample_count[index] == 0) begin
        failed++;
        $display("FAIL  %-32s never sampled", check_name[index]);
      end else if (unknown_count[index] != 0) begin
        failed++;
        $display("FAIL  %-32s %0d of %0d samples unknown, the first at %0.2f ns",
                 check_name[index], unknown_count[index], sample_count[index],
                 first_unknown[index]);
      end else begin
        passed++;
      end
    end
    $display("Four-state: %0d cycles of clk sampled from %0.2f ns to %0.2f ns",
             cycles, check_start, $realtime);
    data_samples = 0;
    for (int socket = 0; socket < SOCKETS; socket++) begin
      data_samples += sample_count[TX_DATA + socket];
    end
    $display("Four-state: data buses sampled %0d times on the sockets, %0d on AXI",
             data_samples, sample_count[AXI_RDATA]);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "outputs unknown after reset");
    end
    $finish;
  end

endmodule
