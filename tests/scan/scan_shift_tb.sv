// ----------------------------------------------------------------------------
// scan_shift_tb.sv    Shift through every scan chain of the netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 10.0;

  // Both clocks at the shift period, rising together
  logic clk     = 1'b0;
  logic clk_ctl = 1'b0;

  always #(SHIFT_PERIOD / 2) begin
    clk     = ~clk;
    clk_ctl = ~clk_ctl;
  end

  // Ports, functional inputs held at 0
  logic [31:0] scan_in  = '0;
  wire  [31:0] scan_out;
  wire  [7:0]  rx_credit;
  wire  [7:0]  tx_valid;
  wire  [63:0] tx_data [8];
  wire         axi_awready;
  wire         axi_wready;
  wire         axi_bvalid;
  wire  [1:0]  axi_bresp;
  wire         axi_arready;
  wire         axi_rvalid;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;

  emmett_dir dut (
    .clk             (clk),
    .clk_ctl         (clk_ctl),
    .rst_n           (1'b1),
    .ctl_rst_n       (1'b1),
    .sock0_rx_valid  (1'b0),
    .sock0_rx_data   (64'd0),
    .sock0_rx_credit (rx_credit[0]),
    .sock0_tx_valid  (tx_valid[0]),
    .sock0_tx_data   (tx_data[0]),
    .sock0_tx_credit (1'b0),
    .sock1_rx_valid  (1'b0),
    .sock1_rx_data   (64'd0),
    .sock1_rx_credit (rx_credit[1]),
    .sock1_tx_valid  (tx_valid[1]),
    .sock1_tx_data   (tx_data[1]),
    .sock1_tx_credit (1'b0),
    .sock2_rx_valid  (1'b0),
    .sock2_rx_data   (64'd0),
    .sock2_rx_credit (rx_credit[2]),
    .sock2_tx_valid  (tx_valid[2]),
    .sock2_tx_data   (tx_data[2]),
    .sock2_tx_credit (1'b0),
    .sock3_rx_valid  (1'b0),
    .sock3_rx_data   (64'd0),
    .sock3_rx_credit (rx_credit[3]),
    .sock3_tx_valid  (tx_valid[3]),
    .sock3_tx_data   (tx_data[3]),
    .sock3_tx_credit (1'b0),
    .sock4_rx_valid  (1'b0),
    .sock4_rx_data   (64'd0),
    .sock4_rx_credit (rx_credit[4]),
    .sock4_tx_valid  (tx_valid[4]),
    .sock4_tx_data   (tx_data[4]),
    .sock4_tx_credit (1'b0),
    .sock5_rx_valid  (1'b0),
    .sock5_rx_data   (64'd0),
    .sock5_rx_credit (rx_credit[5]),
    .sock5_tx_valid  (tx_valid[5]),
    .sock5_tx_data   (tx_data[5]),
    .sock5_tx_credit (1'b0),
    .sock6_rx_valid  (1'b0),
    .sock6_rx_data   (64'd0),
    .sock6_rx_credit (rx_credit[6]),
    .sock6_tx_valid  (tx_valid[6]),
    .sock6_tx_data   (tx_data[6]),
    .sock6_tx_credit (1'b0),
    .sock7_rx_valid  (1'b0),
    .sock7_rx_data   (64'd0),
    .sock7_rx_credit (rx_credit[7]),
    .sock7_tx_valid  (tx_valid[7]),
    .sock7_tx_data   (tx_data[7]),
    .sock7_tx_credit (1'b0),
    .axi_awvalid     (1'b0),
    .axi_awready     (axi_awready),
    .axi_awaddr      (12'd0),
    .axi_wvalid      (1'b0),
    .axi_wready      (axi_wready),
    .axi_wdata       (32'd0),
    .axi_wstrb       (4'd0),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (1'b0),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (1'b0),
    .axi_arready     (axi_arready),
    .axi_araddr      (12'd0),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (1'b0),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Chain lengths and flop probes, written from the chain report
  `include "scan_chains.svh"

  // ==========================================================================
  // Shift pattern
  // ==========================================================================

  // 0011 repeated fills every chain, then a single one walks through it.
  // The one enters each chain in a cycle of its own, so crossed scan ports
  // show. Every flop is compared in each cycle of the walk, which shows the
  // order of the report as well as the length of each chain.
  localparam int SEGMENT  = LONGEST + 8;
  localparam int CYCLES   = 2 * SEGMENT + CHAIN_COUNT;
  localparam int REPORTED = 4;

  function automatic logic pattern(input int chain, input int cycle);
    if (cycle < SEGMENT) begin
      return (cycle % 4) >= 2;
    end
    return cycle == SEGMENT + chain;
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // Every SDFH stage inverts, so the flop at position k holds the input of
  // k cycles before, inverted k + 1 times.
  int output_errors [CHAIN_COUNT];
  int order_errors  [CHAIN_COUNT];

  initial begin
    int   length;
    int   flops;
    int   shortest;
    int   passed;
    int   failed;
    logic expected;
    logic seen;

    flops    = 0;
    shortest = LONGEST;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      flops += chain_length(chain);
      shortest = (chain_length(chain) < shortest) ? chain_length(chain) : shortest;
    end
    $display("Scan: %0d chains of %0d to %0d flops, %0d flops, %0d shift cycles of %0.1f ns",
             CHAIN_COUNT, shortest, LONGEST, flops, CYCLES, SHIFT_PERIOD);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end

      // Compared after the flops' output delay
      @(posedge clk);
      #1;

      // scan_out from the cycle its chain is full
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        length = chain_length(chain);
        if (cycle >= length - 1) begin
          expected = pattern(chain, cycle - length + 1) ^ length[0];
          seen     = scan_out[chain];
          if (seen !== expected) begin
            if (output_errors[chain] < REPORTED) begin
              $display("Chain %0d: scan_out %b in shift cycle %0d, expected %b",
                       chain, seen, cycle, expected);
            end
            output_errors[chain]++;
          end
        end
      end

      // Every flop while the one walks
      if (cycle >= SEGMENT) begin
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
          for (int position = 0; position < chain_length(chain); position++) begin
            expected = pattern(chain, cycle - position) ^ !position[0];
            seen     = probe[chain * LONGEST + position];
            if (seen !== expected) begin
              if (order_errors[chain] < REPORTED) begin
                $display("Chain %0d: position %0d (%s) holds %b in shift cycle %0d, expected %b",
                         chain, position, probe_name[chain * LONGEST + position], seen,
                         cycle, expected);
              end
              order_errors[chain]++;
            end
          end
        end
      end

      @(negedge clk);
    end

    // Results
    passed = 0;
    failed = 0;
    if (CHAIN_COUNT == $bits(scan_out)) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL  %0d chains reported for %0d scan ports", CHAIN_COUNT, $bits(scan_out));
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (output_errors[chain] == 0) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL  chain %0d scan_out: %0d cycles wrong", chain, output_errors[chain]);
      end
      if (order_errors[chain] == 0) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL  chain %0d order: %0d flop values wrong", chain, order_errors[chain]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "scan shift mismatches");
    end
    $finish;
  end

endmodule
