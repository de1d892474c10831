// ----------------------------------------------------------------------------
// emmett_dir_tb.sv    Self-checking top-level testbench of the hub
// ----------------------------------------------------------------------------

module emmett_dir_tb;

  import reference_model::*;
  import order_checker::*;

  // ==========================================================================
  // Constants of the specification
  // ==========================================================================

  localparam logic [11:0] REG_ID     = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_FLAGS  = 12'h00C;
  localparam logic [11:0] REG_COUNT  = 12'h010;
  localparam logic [11:0] REG_CLEAR  = 12'h014;
  localparam logic [11:0] REG_ADDR   = 12'h018;
  localparam logic [11:0] REG_INJECT = 12'h020;

  localparam logic [31:0] ID_VALUE     = 32'h454D0001;
  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(INGRESS_CREDITS), 8'd12, 4'd4, 4'(WINDOW_DEPTH)};

  localparam int LATENCY       = 10;
  localparam int LATENCY_LIMIT = 13;
  localparam int RATE_PERCENT  = 90;
  localparam int CLEAR_CYCLES  = 256;
  localparam int COUNT_LIMIT   = 255;
  localparam int NEVER         = 1 << 30;
  localparam int SWEEP_ROUNDS  = 128;

  // Entry edge and first normal edge of each reset, counted in rising edges of the domain's clock after its
  // pin falls or rises
  localparam int RESET_ENTRY     = 5;
  localparam int RESET_EXIT      = 7;
  localparam int CTL_RESET_ENTRY = 3;
  localparam int CTL_RESET_EXIT  = 5;

  // Outputs are judged from this cycle after power-up, since a netlist from a random start may see no
  // falling edge on the reset pins at time zero
  localparam int JUDGED_FROM   = 8;

  // Traffic profiles
  localparam int PROFILE_WORKLOAD = 0;
  localparam int PROFILE_SHARED   = 1;
  localparam int PROFILE_COLLIDE  = 2;

  // ==========================================================================
  // Pins and design
  // ==========================================================================

  real              period_ns;
  logic             clk;
  logic             clk_ctl;
  logic             rst_n;
  logic             ctl_rst_n;
  logic [7:0]       rx_valid;
  logic [7:0][63:0] rx_data;
  logic [7:0]       rx_credit;
  logic [7:0]       tx_valid;
  logic [7:0][63:0] tx_data;
  logic [7:0]       tx_credit;
  logic             axi_awvalid;
  logic             axi_awready;
  logic [11:0]      axi_awaddr;
  logic             axi_wvalid;
  logic             axi_wready;
  logic [31:0]      axi_wdata;
  logic [3:0]       axi_wstrb;
  logic             axi_bvalid;
  logic             axi_bready;
  logic [1:0]       axi_bresp;
  logic             axi_arvalid;
  logic             axi_arready;
  logic [11:0]      axi_araddr;
  logic             axi_rvalid;
  logic             axi_rready;
  logic [31:0]      axi_rdata;
  logic [1:0]       axi_rresp;
  logic             scan_en;
  logic [31:0]      scan_in;
  logic [31:0]      scan_out;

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
  // Bench state
  // ==========================================================================

  // Time
  int          cycle;
  int          cycle_limit;
  int          ctl_edges;
  event        clk_fall;
  event        tick;
  logic [63:0] random_state;
  string       test_name;
  int          errors;
  logic        trace;

  // Socket links
  logic        link_up [PORTS];
  int          link_down_at [PORTS];
  int          link_up_at [PORTS];
  int          held_credits [PORTS];
  int          credits_received [PORTS];
  int          first_credit_cycle [PORTS];
  int          credit_run [PORTS];
  int          sent [PORTS];
  request_t    send_queue [PORTS][$];
  int          send_after [PORTS][$];
  int          send_percent [PORTS];
  int          buffer_size [PORTS];
  int          occupancy [PORTS];
  int          hub_credits [PORTS];
  int          drain_percent [PORTS];
  logic        drain_hold [PORTS];
  logic        credit_seen [PORTS];
  logic        quiet [PORTS];
  int          next_tag [PORTS];
  logic [39:0] recent [PORTS][16];
  int          recent_count [PORTS];

  // Reset windows
  int          quiet_from;
  int          credit_allowed_from;
  int          clk_reset_from;
  int          clk_reset_until;
  int          ctl_reset_from_edge;
  int          ctl_reset_until_edge;
  int          axi_reset_edge;
  int          first_ready_cycle;
  int          rogue_from;
  int          rogue_until;

  // Activity
  int          credit_pulses;
  int          last_activity;
  int          line_serial;
  logic        generating;
  logic        background_on;
  int          background_percent;
  int          background_profile;

  // AXI master
  typedef struct {
    logic        write;
    logic        address_only;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } axi_command_t;

  axi_command_t axi_queue [$];
  axi_command_t axi_current;
  logic        axi_active;
  logic        aw_done;
  logic        w_done;
  logic        ar_done;
  logic        aw_fire;
  logic        w_fire;
  logic        ar_fire;
  int          axi_issued;
  int          axi_finished;
  logic [31:0] axi_result [int];
  logic        axi_lost [int];
  int          axi_accept_cycle [int];

  // Response back-pressure. BREADY and RREADY fall for stretches of one to five clk_ctl edges, and a
  // response shown at an edge without its ready must be shown again, unchanged, at the next.
  logic        response_stalls;
  int          bready_low_left;
  int          rready_low_left;
  logic        b_held;
  logic [1:0]  b_held_resp;
  logic        r_held;
  logic [1:0]  r_held_resp;
  logic [31:0] r_held_data;
  int          b_held_edges;
  int          r_held_edges;

  // Offered AXI traffic, kept valid on AW, W and AR in every clk_ctl cycle. Each queue holds the edge of
  // every handshake on its channel, and write k carries offer_value(k).
  logic        offering;
  logic        offer_active;
  int          offer_address_edge [$];
  int          offer_data_edge [$];
  int          offer_read_edge [$];
  int          offer_write_answers;
  int          offer_read_answers;
  int          offered_edges;

  // Directed groups
  typedef struct {
    int          port;
    logic [3:0]  opcode;
    logic [39:0] address;
    int          offset;
    logic        inject;
    int          inject_way;
    logic        inject_double;
  } plan_t;

  plan_t       plan [$];
  int          planned_pick [$];
  int          planned_port [$];
  stream_checker scoreboard;

  // Pick order sweep. Entry e is the (e % WINDOW_DEPTH)-th request of port e / WINDOW_DEPTH to enter an empty
  // window, and pair [i][j] is entry i picked while entry j is the next oldest.
  localparam int ENTRIES     = PORTS * WINDOW_DEPTH;
  localparam int ENTRY_PAIRS = ENTRIES * (PORTS - 1) * WINDOW_DEPTH;
  localparam int PAIR_GAIN   = 50;

  logic        pair_checked [ENTRIES][ENTRIES];
  logic        pair_planned [ENTRIES][ENTRIES];

  // ==========================================================================
  // Reporting and random numbers
  // ==========================================================================

  function automatic void error(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic logic chance(int percent);
    return below(100) < percent;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // clk_ctl toggles in the same step as every rising clk edge, so both clocks rise together every other cycle.
  // The agents wait for clk_fall rather than negedge clk, because setting clk at time zero is itself a
  // falling edge when the simulator starts it at one, and that step would shift every cycle number by one.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    clk = 1'b0;
    clk_ctl = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (clk)
        clk_ctl = ~clk_ctl;
      else
        -> clk_fall;
    end
  end

  // ==========================================================================
  // Per-cycle agents: sample outputs and drive inputs at the falling clk edge
  // ==========================================================================

  always @(clk_fall) begin
    cycle = cycle + 1;
    if (cycle > cycle_limit) begin
      $display("ERROR cycle %0d: watchdog, test %s did not finish", cycle, test_name);
      $display("BENCH FAIL watchdog");
      $finish;
    end

    // clk_ctl edges on even cycles, which the reset windows count on
    if (clk_ctl != (cycle % 2 == 0))
      error($sformatf("clk_ctl is %0b after clk edge %0d", clk_ctl, cycle));
    if (clk_ctl)
      ctl_edges = ctl_edges + 1;
    for (int p = 0; p < PORTS; p++)
      link_step(p);
    if (!clk_ctl)
      axi_step();
    -> tick;
  end

  function automatic void link_step(int p);
    request_t    request;
    logic [31:0] junk;

    // Partner reset
    if (cycle == link_down_at[p]) begin
      link_up[p] = 1'b0;
      held_credits[p] = 0;
      credits_received[p] = 0;
      credit_seen[p] = 1'b0;
      first_credit_cycle[p] = -1;
      credit_run[p] = 0;
      occupancy[p] = 0;
      hub_credits[p] = 0;
      sent[p] = 0;
      send_queue[p].delete();
      send_after[p].delete();
    end
    if (cycle == link_up_at[p])
      link_up[p] = 1'b1;

    // Egress messages
    if (tx_valid[p] && cycle >= JUDGED_FROM) begin
      last_activity = cycle;
      if (cycle >= quiet_from && quiet[p])
        error($sformatf("port %0d: tx_valid during reset or directory clear", p));
      else if (!link_up[p])
        error($sformatf("port %0d: tx_valid while the link partner is in reset", p));
      else begin
        if (hub_credits[p] == 0)
          error($sformatf("port %0d: message %s sent without an egress credit", p, message_text(tx_data[p])));
        else
          hub_credits[p]--;
        occupancy[p]++;
        if (occupancy[p] > buffer_size[p])
          error($sformatf("port %0d: %0d messages held by a partner with room for %0d", p, occupancy[p], buffer_size[p]));
        scoreboard.observe(p, tx_data[p], cycle);
      end
    end

    // Ingress credits
    if (rx_credit[p] && cycle >= JUDGED_FROM) begin
      last_activity = cycle;
      credit_pulses++;
      if (cycle >= quiet_from && quiet[p] && cycle < credit_allowed_from)
        error($sformatf("port %0d: ingress credit during reset or before the clear is done", p));
      quiet[p] = 1'b0;
      if (!link_up[p])
        error($sformatf("port %0d: ingress credit while the link partner is in reset", p));
      else begin
        held_credits[p]++;
        credits_received[p]++;
        if (!credit_seen[p]) begin
          credit_seen[p] = 1'b1;
          first_credit_cycle[p] = cycle;
        end
        if (cycle == first_credit_cycle[p] + credit_run[p])
          credit_run[p]++;
        if (credits_received[p] > INGRESS_CREDITS + sent[p])
          error($sformatf("port %0d: %0d credits for %0d requests and a capacity of %0d", p, credits_received[p], sent[p], INGRESS_CREDITS));
      end
    end

    // Consumption and egress credits
    if (occupancy[p] > 0 && !drain_hold[p] && chance(drain_percent[p]))
      occupancy[p]--;
    tx_credit[p] = 1'b0;
    if (link_up[p] && credit_seen[p] && occupancy[p] + hub_credits[p] < buffer_size[p]) begin
      tx_credit[p] = 1'b1;
      hub_credits[p]++;
    end

    // Requests, sent with a credit seen in this same cycle at the earliest
    rx_valid[p] = 1'b0;
    if (cycle >= rogue_from && cycle < rogue_until) begin
      rx_valid[p] = 1'b1;
      rx_data[p] = {GET_S, 3'(p), 12'hFFF, 3'(p), 26'(cycle), 11'(p * 8 + 1), 5'b0};
      return;
    end
    if (link_up[p] && held_credits[p] > 0 && send_queue[p].size() > 0 && send_after[p][0] <= cycle && chance(send_percent[p])) begin
      request = send_queue[p].pop_front();
      if (request.pick_cycle != 0 && send_after[p][0] != cycle)
        error($sformatf("port %0d: directed request planned for cycle %0d left at %0d", p, send_after[p][0], cycle));
      void'(send_after[p].pop_front());
      rx_valid[p] = 1'b1;
      junk = random32();
      rx_data[p] = {request.opcode, junk[2:0], request.tag, request.address, junk[8:4]};
      held_credits[p]--;
      sent[p]++;
      last_activity = cycle;
      void'(scoreboard.add(request, cycle));
    end
  endfunction

  // ==========================================================================
  // AXI4-Lite master, one transfer at a time, stepped once a clk_ctl cycle
  // ==========================================================================

  // Called in the second half of each clk_ctl cycle. Ready and response outputs are those of this cycle,
  // and the valid inputs left here are sampled at the next clk_ctl edge.
  function automatic void axi_step();
    logic ctl_window;
    logic clk_window;

    // Master reset with its domain
    if (ctl_edges == axi_reset_edge) begin
      if (axi_active) begin
        axi_lost[axi_finished] = 1'b1;
        axi_finished++;
      end
      axi_active = 1'b0;
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      aw_fire = 1'b0;
      w_fire = 1'b0;
      ar_fire = 1'b0;
      bready_low_left = 0;
      rready_low_left = 0;
      b_held = 1'b0;
      r_held = 1'b0;
    end

    if (trace)
      $display("TRACE cycle %0d ctl edge %0d: ready aw %0d w %0d ar %0d, bvalid %0d rvalid %0d, valid aw %0d w %0d ar %0d, bready %0d rready %0d",
               cycle, ctl_edges, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, axi_awvalid, axi_wvalid, axi_arvalid,
               axi_bready, axi_rready);

    // Ready outputs while either domain is in reset. The clk window holds every clk_ctl edge from the entry
    // edge up to the first normal edge, and the coming edge is edge cycle + 1.
    ctl_window = ctl_edges >= ctl_reset_from_edge && ctl_edges < ctl_reset_until_edge;
    clk_window = cycle + 1 >= clk_reset_from && cycle + 1 < clk_reset_until;
    if (ctl_window && (axi_awready || axi_wready || axi_arready))
      error("AXI ready high while the clk_ctl domain is in reset");
    if (clk_window && (axi_awready || axi_wready || axi_arready))
      error($sformatf("AXI ready high at clk_ctl edge %0d in the clk reset from edge %0d (aw %0d w %0d ar %0d)",
                      cycle + 1, clk_reset_from, axi_awready, axi_wready, axi_arready));
    if (ctl_window && (axi_bvalid || axi_rvalid))
      error("AXI response valid while the clk_ctl domain is in reset");
    if (first_ready_cycle < 0 && (axi_awready || axi_wready || axi_arready))
      first_ready_cycle = cycle;

    // Handshakes made at the last edge
    if (offer_active) begin
      if (aw_fire)
        offer_address_edge.push_back(cycle - 1);
      if (w_fire)
        offer_data_edge.push_back(cycle - 1);
      if (ar_fire)
        offer_read_edge.push_back(cycle - 1);
    end
    if (aw_fire) begin
      axi_awvalid = 1'b0;
      aw_done = 1'b1;
    end
    if (w_fire) begin
      axi_wvalid = 1'b0;
      w_done = 1'b1;
    end
    if (ar_fire) begin
      axi_arvalid = 1'b0;
      ar_done = 1'b1;
    end
    aw_fire = 1'b0;
    w_fire = 1'b0;
    ar_fire = 1'b0;

    // Responses left waiting at the last edge
    if (b_held) begin
      if (!axi_bvalid)
        error("BVALID fell before BREADY was high");
      else if (axi_bresp != b_held_resp)
        error($sformatf("BRESP changed from %0d to %0d before BREADY was high", b_held_resp, axi_bresp));
    end
    if (r_held) begin
      if (!axi_rvalid)
        error("RVALID fell before RREADY was high");
      else if (axi_rresp != r_held_resp || axi_rdata != r_held_data)
        error($sformatf("RDATA %08h RRESP %0d changed to %08h %0d before RREADY was high", r_held_data, r_held_resp,
                        axi_rdata, axi_rresp));
    end

    // Ready for the coming edge
    axi_bready = ready_for_edge(bready_low_left, axi_bready, axi_bvalid);
    axi_rready = ready_for_edge(rready_low_left, axi_rready, axi_rvalid);
    b_held = axi_bvalid && !axi_bready && cycle >= JUDGED_FROM;
    b_held_resp = axi_bresp;
    r_held = axi_rvalid && !axi_rready && cycle >= JUDGED_FROM;
    r_held_resp = axi_rresp;
    r_held_data = axi_rdata;
    if (b_held)
      b_held_edges++;
    if (r_held)
      r_held_edges++;

    // Responses taken at the coming edge
    if (axi_bvalid && axi_bready && cycle >= JUDGED_FROM && offer_active)
      offer_write_answer();
    else if (axi_bvalid && axi_bready && cycle >= JUDGED_FROM) begin
      if (!(axi_active && axi_current.write && aw_done && w_done))
        error("AXI write response without a write in progress");
      else begin
        if (axi_bresp != 2'b00)
          error($sformatf("AXI write to %03h answered %0d", axi_current.address, axi_bresp));
        axi_active = 1'b0;
        axi_finished++;
      end
    end
    if (axi_rvalid && axi_rready && cycle >= JUDGED_FROM && offer_active)
      offer_read_answer();
    else if (axi_rvalid && axi_rready && cycle >= JUDGED_FROM) begin
      if (!(axi_active && !axi_current.write && ar_done))
        error("AXI read data without a read in progress");
      else begin
        if (axi_rresp != 2'b00)
          error($sformatf("AXI read of %03h answered %0d", axi_current.address, axi_rresp));
        axi_result[axi_finished] = axi_rdata;
        axi_active = 1'b0;
        axi_finished++;
      end
    end

    // Offered traffic, valid again at once after each handshake. A write whose address or data is still
    // missing when the offer stops is completed.
    if (offer_active) begin
      if (!axi_awvalid && (offering || offer_address_edge.size() < offer_data_edge.size())) begin
        axi_awvalid = 1'b1;
        axi_awaddr = REG_INJECT;
      end
      if (!axi_wvalid && (offering || offer_data_edge.size() < offer_address_edge.size())) begin
        axi_wvalid = 1'b1;
        axi_wdata = offer_value(offer_data_edge.size());
        axi_wstrb = 4'hF;
      end
      if (!axi_arvalid && offering) begin
        axi_arvalid = 1'b1;
        axi_araddr = REG_INJECT;
      end
      if (!offering && !axi_awvalid && !axi_wvalid && !axi_arvalid
          && offer_write_answers == offer_data_edge.size() && offer_read_answers == offer_read_edge.size())
        offer_active = 1'b0;
    end

    // Next transfer, valid at once whatever ready shows
    if (!axi_active && !offer_active && axi_queue.size() > 0) begin
      axi_current = axi_queue.pop_front();
      axi_active = 1'b1;
      aw_done = 1'b0;
      w_done = 1'b0;
      ar_done = 1'b0;
      if (axi_current.write) begin
        axi_awvalid = 1'b1;
        axi_awaddr = axi_current.address;
        axi_wvalid = !axi_current.address_only;
        axi_wdata = axi_current.data;
        axi_wstrb = axi_current.strobe;
      end
      else begin
        axi_arvalid = 1'b1;
        axi_araddr = axi_current.address;
      end
    end

    // Handshakes at the coming edge
    aw_fire = axi_awvalid && axi_awready;
    w_fire = axi_wvalid && axi_wready;
    ar_fire = axi_arvalid && axi_arready;
    if ((aw_fire || ar_fire) && !axi_accept_cycle.exists(axi_finished) && !offer_active)
      axi_accept_cycle[axi_finished] = cycle + 1;

    // No transfer at an edge in the clk reset
    if (clk_window) begin
      if (aw_fire)
        error($sformatf("AXI write address accepted at clk_ctl edge %0d in the clk reset", cycle + 1));
      if (w_fire)
        error($sformatf("AXI write data accepted at clk_ctl edge %0d in the clk reset", cycle + 1));
      if (ar_fire)
        error($sformatf("AXI read address accepted at clk_ctl edge %0d in the clk reset", cycle + 1));
      if (offer_active && axi_awvalid && axi_wvalid && axi_arvalid)
        offered_edges++;
    end
  endfunction

  // A stretch of low ready starts only after a high edge, so no ready stays low for more than five edges
  // in a row. It starts more often when a new response is shown.
  function automatic logic ready_for_edge(inout int low_left, input logic ready, input logic valid);
    if (response_stalls && low_left == 0 && ready && chance(valid ? 50 : 10))
      low_left = 1 + below(5);
    if (low_left > 0) begin
      low_left--;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Offered AXI traffic
  // ==========================================================================

  // INJECT contents of offered write k, never armed and never 0
  function automatic logic [31:0] offer_value(int k);
    return 32'((k % 4095 + 1) << 6);
  endfunction

  // Edge at which write k was taken, the later of its address and its data
  function automatic int offer_write_edge(int k);
    return offer_address_edge[k] > offer_data_edge[k] ? offer_address_edge[k] : offer_data_edge[k];
  endfunction

  // First handshake at or after an edge, or -1
  function automatic int first_edge_from(int edges[$], int from);
    foreach (edges[k])
      if (edges[k] >= from)
        return edges[k];
    return -1;
  endfunction

  function automatic void offer_write_answer();
    if (offer_write_answers >= offer_address_edge.size() || offer_write_answers >= offer_data_edge.size()) begin
      error("AXI write response without an offered write in progress");
      return;
    end
    if (axi_bresp != 2'b00)
      error($sformatf("offered AXI write %0d answered %0d", offer_write_answers, axi_bresp));
    offer_write_answers++;
  endfunction

  // A read taken after the clk reset sees 0 or a write taken after it, since the reset clears every write
  // taken before its entry edge. A read taken before the entry edge may see either side of the reset, and
  // one taken inside it has already failed.
  function automatic void offer_read_answer();
    int   edge_taken;
    logic known;
    if (offer_read_answers >= offer_read_edge.size()) begin
      error("AXI read data without an offered read in progress");
      return;
    end
    edge_taken = offer_read_edge[offer_read_answers];
    offer_read_answers++;
    if (axi_rresp != 2'b00)
      error($sformatf("offered AXI read taken at edge %0d answered %0d", edge_taken, axi_rresp));
    if (edge_taken >= clk_reset_from && edge_taken < clk_reset_until)
      return;
    known = (axi_rdata & 32'h7FFFF) == 32'h0;
    for (int k = 0; k < offer_address_edge.size() && k < offer_data_edge.size(); k++)
      if ((axi_rdata & 32'h7FFFF) == offer_value(k) && (edge_taken < clk_reset_from || offer_write_edge(k) >= clk_reset_until))
        known = 1'b1;
    if (!known)
      error($sformatf("INJECT read at clk_ctl edge %0d gives %08h, written by no transfer taken after the clk reset of edges %0d to %0d",
                      edge_taken, axi_rdata, clk_reset_from, clk_reset_until));
  endfunction

  // Queues a transfer and returns its number
  function automatic int axi_issue(logic write, logic [11:0] address, logic [31:0] data = '0, logic [3:0] strobe = 4'hF,
                                   logic address_only = 1'b0);
    axi_command_t command;
    command.write = write;
    command.address_only = address_only;
    command.address = address;
    command.data = data;
    command.strobe = strobe;
    axi_queue.push_back(command);
    axi_issued++;
    return axi_issued - 1;
  endfunction

  function automatic logic [31:0] axi_data(int number);
    return axi_result.exists(number) ? axi_result[number] : 32'hDEAD_0000;
  endfunction

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    axi_wait(axi_issue(1'b1, address, data, strobe));
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    int number;
    number = axi_issue(1'b0, address);
    axi_wait(number);
    data = axi_data(number);
  endtask

  task automatic axi_wait(int number);
    int start;
    start = cycle;
    while (axi_finished <= number) begin
      if (cycle - start > 2000) begin
        error($sformatf("AXI transfer %0d got no response", number));
        return;
      end
      step(1);
    end
    if (axi_lost.exists(number))
      $display("NOTE cycle %0d: AXI transfer %0d abandoned by the clk_ctl reset", cycle, number);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    axi_read(address, value);
    if ((value & mask) != (expected & mask))
      error($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, value, expected, mask));
  endtask

  // ==========================================================================
  // Sequencing tasks
  // ==========================================================================

  task automatic step(int count);
    repeat (count) @(tick);
  endtask

  function automatic logic [39:0] line_address(int home, int bank, int set);
    line_serial++;
    return {3'(home), 26'(line_serial), 8'(set), 3'(bank)};
  endfunction

  function automatic int send(int port, logic [3:0] opcode, logic [39:0] address, int after = 0, int pick = 0,
                              logic inject = 1'b0, int inject_way = 0, logic inject_double = 1'b0);
    request_t request;
    request = '0;
    request.opcode = opcode;
    request.port = 3'(port);
    request.tag = 12'(next_tag[port]);
    request.address = address;
    request.pick_cycle = 32'(pick);
    request.inject = inject;
    request.inject_way = 2'(inject_way);
    request.inject_double = inject_double;
    if (next_tag[port] >= 4096)
      error($sformatf("port %0d: more than 4096 requests in one epoch", port));
    next_tag[port]++;
    send_queue[port].push_back(request);
    send_after[port].push_back(after);
    if (is_request(opcode) && opcode <= GET_M) begin
      recent[port][recent_count[port] % 16] = address;
      recent_count[port]++;
    end
    return int'(request.tag);
  endfunction

  function automatic int id_of(int port, int tag);
    return scoreboard.id_of[port][tag];
  endfunction

  // Random request of a traffic profile
  function automatic void random_request(int port, int after, int profile);
    int          roll;
    int          index;
    logic [3:0]  opcode;
    logic [39:0] address;

    roll = below(1000);
    if (profile == PROFILE_SHARED)
      opcode = roll < 700 ? GET_S : PUT_S;
    else if (roll < 450)
      opcode = GET_S;
    else if (roll < 750)
      opcode = GET_M;
    else if (roll < 870)
      opcode = PUT_M;
    else if (roll < 990)
      opcode = PUT_S;
    else
      opcode = 4'(5 + below(11));

    // Puts mostly name a line that this socket asked for
    if ((opcode == PUT_S || opcode == PUT_M) && recent_count[port] > 0 && profile != PROFILE_COLLIDE && below(4) != 0)
      address = recent[port][below(recent_count[port] < 16 ? recent_count[port] : 16)];
    else if (profile == PROFILE_COLLIDE) begin
      index = below(16);
      address = {3'(index * 3), 26'(index + 1), index < 12 ? 8'(7 + index % 2) : 8'd7, index < 12 ? 3'd1 : 3'd6};
    end
    else if (below(100) < 70) begin
      index = below(12288);
      address = {3'((index / 2048) * 3 + index), 26'(index / 2048 + 1), 11'(index % 2048)};
    end
    else begin
      address[39:32] = random32();
      address[31:0] = random32();
    end
    void'(send(port, opcode, address, after));
  endfunction

  task automatic background_traffic();
    while (background_on) begin
      for (int p = 0; p < PORTS; p++)
        if (send_queue[p].size() == 0 && chance(background_percent))
          random_request(p, 0, background_profile);
      step(1);
    end
  endtask

  task automatic saturating_traffic();
    while (generating) begin
      for (int p = 0; p < PORTS; p++)
        while (send_queue[p].size() < 2)
          random_request(p, 0, PROFILE_WORKLOAD);
      step(1);
    end
  endtask

  task automatic start_background(int percent, int profile);
    background_percent = percent;
    background_profile = profile;
    background_on = 1'b1;
    fork
      background_traffic();
    join_none
  endtask

  task automatic stop_background();
    background_on = 1'b0;
    step(2);
  endtask

  // Wait until every queued request has left and the links have been idle for a while
  task automatic drain(int limit = 20000);
    int   start;
    logic busy;
    start = cycle;
    forever begin
      busy = 1'b0;
      for (int p = 0; p < PORTS; p++)
        if (send_queue[p].size() > 0 || (occupancy[p] > 0 && !drain_hold[p]))
          busy = 1'b1;
      if (!busy && cycle - last_activity > 40)
        break;
      if (cycle - start > limit) begin
        error($sformatf("drain did not finish within %0d cycles", limit));
        for (int p = 0; p < PORTS; p++)
          $display("  port %0d: %0d queued, %0d credits held, %0d egress credits at the hub, %0d buffered",
                   p, send_queue[p].size(), held_credits[p], hub_credits[p], occupancy[p]);
        break;
      end
      step(1);
    end
  endtask

  task automatic set_links(int size, int percent);
    for (int p = 0; p < PORTS; p++) begin
      buffer_size[p] = size;
      drain_percent[p] = percent;
      drain_hold[p] = 1'b0;
      send_percent[p] = 100;
    end
  endtask

  // Isolated directed request: valid in a known cycle, so ordered two cycles later
  task automatic go(int port, logic [3:0] opcode, logic [39:0] address, logic inject = 1'b0, int way = 0, logic double_bit = 1'b0);
    int at;
    at = cycle + 2;
    void'(send(port, opcode, address, at, at + 2, inject, way, double_bit));
    step(14);
  endtask

  function automatic void plan_add(int port, logic [3:0] opcode, logic [39:0] address, int offset,
                                   logic inject = 1'b0, int way = 0, logic double_bit = 1'b0);
    plan_t item;
    item.port = port;
    item.opcode = opcode;
    item.address = address;
    item.offset = offset;
    item.inject = inject;
    item.inject_way = way;
    item.inject_double = double_bit;
    plan.push_back(item);
  endfunction

  // Sends the planned group with its pick cycles: oldest first, lower port first within a cycle, and not the
  // bank taken four picks before. Valid only when nothing else is in flight.
  task automatic launch(ref int tags[$]);
    int base;
    int pick [$];
    int bank_at [int];
    int done;
    int now;
    base = cycle + 2;
    foreach (plan[i])
      pick.push_back(0);
    done = 0;
    now = base + 2;
    while (done < plan.size()) begin
      int chosen;
      chosen = -1;
      foreach (plan[i]) begin
        if (pick[i] != 0 || base + plan[i].offset + 2 > now)
          continue;
        if (bank_at.exists(now - 4) && bank_at[now - 4] == int'(bank_of(plan[i].address)))
          continue;
        if (chosen < 0 || plan[i].offset < plan[chosen].offset || (plan[i].offset == plan[chosen].offset && plan[i].port < plan[chosen].port))
          chosen = i;
      end
      if (chosen >= 0) begin
        pick[chosen] = now;
        bank_at[now] = int'(bank_of(plan[chosen].address));
        done++;
      end
      now++;
    end
    tags.delete();
    planned_pick = pick;
    planned_port.delete();
    foreach (plan[i])
      planned_port.push_back(plan[i].port);
    foreach (plan[i])
      tags.push_back(send(plan[i].port, plan[i].opcode, plan[i].address, base + plan[i].offset, pick[i],
                          plan[i].inject, plan[i].inject_way, plan[i].inject_double));
    plan.delete();
  endtask

  // Checks one request's messages against a list written out by hand, entries port * 16 + opcode in the
  // order each port receives them
  function automatic void expect_messages(int port, int tag, string what, int expected[$]);
    int          id;
    messages_t   wanted;
    id = id_of(port, tag);
    wanted = '0;
    foreach (expected[k]) begin
      wanted.message[expected[k] / 16][wanted.count[expected[k] / 16]][63:60] = 4'(expected[k] % 16);
      wanted.count[expected[k] / 16] = wanted.count[expected[k] / 16] + 2'd1;
    end
    if (id < 0) begin
      error($sformatf("%s: request of port %0d tag %0d was not sent", what, port, tag));
      return;
    end
    for (int p = 0; p < PORTS; p++) begin
      logic match;
      match = scoreboard.records[id].observed.count[p] == wanted.count[p];
      for (int k = 0; k < int'(wanted.count[p]); k++)
        if (scoreboard.records[id].observed.message[p][k][63:60] != wanted.message[p][k][63:60])
          match = 1'b0;
      if (!match)
        error($sformatf("%s: %s got%s", what, scoreboard.describe(id), messages_text(scoreboard.records[id].observed)));
    end
  endfunction

  function automatic logic [31:0] inject_word(int bank, int way, int first_bit, int second_bit, logic double_bit);
    return {13'b0, double_bit, 6'(second_bit), 6'(first_bit), 2'(way), 3'(bank), 1'b1};
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The clk domain and the link partners are in reset from RESET_ENTRY cycles after the pin falls. Edge n is
  // the rising clk edge whose outputs are sampled in cycle n.
  task automatic clk_reset_assert();
    int fall;
    fall = cycle;
    rst_n = 1'b0;
    quiet_from = fall + RESET_ENTRY;
    credit_allowed_from = NEVER;
    clk_reset_from = fall + RESET_ENTRY;
    clk_reset_until = NEVER;
    for (int p = 0; p < PORTS; p++) begin
      quiet[p] = 1'b1;
      link_down_at[p] = fall + RESET_ENTRY;
    end
  endtask

  // Link partners leave reset partner_exit cycles after the pin rises, the hub RESET_EXIT cycles after it
  task automatic clk_reset_release(int partner_exit = RESET_EXIT);
    int rise;
    rise = cycle;
    rst_n = 1'b1;
    clk_reset_until = rise + RESET_EXIT;
    credit_allowed_from = rise + RESET_EXIT + CLEAR_CYCLES;
    first_ready_cycle = -1;
    for (int p = 0; p < PORTS; p++)
      link_up_at[p] = rise + partner_exit;
  endtask

  task automatic ctl_reset_assert();
    ctl_rst_n = 1'b0;
    ctl_reset_from_edge = ctl_edges + CTL_RESET_ENTRY;
    ctl_reset_until_edge = NEVER;
    axi_reset_edge = ctl_edges + CTL_RESET_ENTRY;
  endtask

  task automatic ctl_reset_release();
    ctl_rst_n = 1'b1;
    ctl_reset_until_edge = ctl_edges + CTL_RESET_EXIT;
    first_ready_cycle = -1;
  endtask

  // Starts a new epoch in the scoreboard once the clk reset has taken effect
  task automatic new_epoch();
    scoreboard.start();
    for (int p = 0; p < PORTS; p++) begin
      next_tag[p] = 0;
      recent_count[p] = 0;
    end
  endtask

  // Waits for the first ingress credit of every port and checks the clear time and the initial grant
  task automatic wait_credits(int rise);
    int start;
    logic all;
    start = cycle;
    forever begin
      all = 1'b1;
      for (int p = 0; p < PORTS; p++)
        if (!credit_seen[p])
          all = 1'b0;
      if (all)
        break;
      if (cycle - start > CLEAR_CYCLES + 200) begin
        error("no ingress credit after the directory clear");
        return;
      end
      step(1);
    end
    for (int p = 0; p < PORTS; p++)
      if (first_credit_cycle[p] > rise + RESET_EXIT + CLEAR_CYCLES + 8)
        error($sformatf("port %0d: first credit %0d cycles after rst_n rose", p, first_credit_cycle[p] - rise));
    $display("NOTE cycle %0d: first ingress credit %0d cycles after rst_n rose", cycle, first_credit_cycle[0] - rise);
    step(INGRESS_CREDITS + 4);
    for (int p = 0; p < PORTS; p++)
      if (credit_run[p] < INGRESS_CREDITS)
        error($sformatf("port %0d: initial credits not one a cycle (%0d in a row)", p, credit_run[p]));
  endtask

  // Power-up of both domains, then the clear. A read queued in reset is taken as soon as ready can rise.
  task automatic bring_up();
    int rise;
    int number;
    step(6);
    number = axi_issue(1'b0, REG_STATUS);
    step(2);
    ctl_reset_release();
    clk_reset_release();
    rise = cycle;
    axi_wait(number);
    if (first_ready_cycle < 0 || first_ready_cycle > rise + 2 * CTL_RESET_EXIT + 6)
      error($sformatf("AXI ready rose %0d cycles after both resets", first_ready_cycle - rise));
    if ((axi_data(number) & 32'h7) != 32'h1)
      error($sformatf("STATUS reads %08h while clearing", axi_data(number)));
    wait_credits(rise);
    expect_register(REG_STATUS, 32'h0, 32'h7, "STATUS after the clear");
  endtask

  // ==========================================================================
  // Epoch check
  // ==========================================================================

  task automatic check_epoch(logic complete, int fatal_id, logic counts);
    summary_t    summary;
    logic [31:0] value;
    int          spare [PORTS];
    int          deficit [PORTS];
    summary = scoreboard.finish(complete, fatal_id);
    if (complete && summary.valid) begin

      // Near a fatal request a credit owed when the stop takes effect may never return. A reserved opcode,
      // and a silent request picked after the last served one but before the stop's limit, may or may not
      // have been ordered. Any other silent request must return none.
      for (int p = 0; p < PORTS; p++) begin
        spare[p] = 0;
        deficit[p] = 0;
      end
      if (fatal_id >= 0)
        foreach (scoreboard.records[id])
          if (scoreboard.records[id].send_cycle >= scoreboard.records[fatal_id].send_cycle
              && scoreboard.records[id].send_cycle <= scoreboard.records[fatal_id].send_cycle + 8) begin
            if (!is_request(scoreboard.records[id].request.opcode) || scoreboard.records[id].unsure)
              spare[scoreboard.records[id].request.port]++;
            else if (scoreboard.records[id].ports != 8'h00 || scoreboard.records[id].ordered || id == fatal_id)
              deficit[scoreboard.records[id].request.port]++;
          end
      for (int p = 0; p < PORTS; p++)
        if (link_up[p] && (credits_received[p] < INGRESS_CREDITS + summary.ordered[p] - deficit[p]
                           || credits_received[p] > INGRESS_CREDITS + summary.ordered[p] + spare[p]))
          error($sformatf("port %0d: %0d credits returned for %0d ordered requests", p, credits_received[p], summary.ordered[p]));
      if (counts) begin
        axi_read(REG_COUNT, value);
        check_count("protocol", value[23:16], summary.protocol_low, summary.protocol_high);
        check_count("uncorrectable", value[15:8], summary.uncorrectable_low, summary.uncorrectable_high);
        check_count("correctable", value[7:0], summary.correctable_low, summary.correctable_high);
        axi_read(REG_FLAGS, value);
        check_flag("protocol", value[2], summary.protocol_low, summary.protocol_high);
        check_flag("uncorrectable", value[1], summary.uncorrectable_low, summary.uncorrectable_high);
        check_flag("correctable", value[0], summary.correctable_low, summary.correctable_high);
      end
    end
    if (complete)
      $display("NOTE cycle %0d: epoch of %0d requests checked", cycle, summary.requests);
    else
      $display("NOTE cycle %0d: epoch of %0d requests checked for order only", cycle, summary.requests);
  endtask

  function automatic void check_flag(string what, logic value, int low, int high);
    if ((low > 0 && !value) || (high == 0 && value))
      error($sformatf("ERR_FLAGS %s reads %0d, the model gives %0d to %0d events", what, value, low, high));
  endfunction

  function automatic void check_count(string what, logic [7:0] value, int low, int high);
    int low_limit;
    int high_limit;
    low_limit = low > COUNT_LIMIT ? COUNT_LIMIT : low;
    high_limit = high > COUNT_LIMIT ? COUNT_LIMIT : high;
    if (int'(value) < low_limit || int'(value) > high_limit)
      error($sformatf("ERR_COUNT %s reads %0d, the model gives %0d to %0d", what, value, low_limit, high_limit));
  endfunction

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    int  start_cycle;
    int  start_pulses;
    real rate;
    set_links(96, 100);
    bring_up();
    generating = 1'b1;
    fork
      saturating_traffic();
    join_none
    step(600);
    start_cycle = cycle;
    start_pulses = credit_pulses;
    step(5000);
    rate = real'(credit_pulses - start_pulses) / real'(cycle - start_cycle);
    generating = 1'b0;
    step(2);
    drain();
    check_epoch(1'b1, -1, 1'b1);
    $display("FIGURE ordered_per_cycle %0.4f", rate);
    if (rate * 100.0 < real'(RATE_PERCENT))
      error($sformatf("sustained rate %0.4f requests a cycle, below %0d%%", rate, RATE_PERCENT));
  endtask

  // ==========================================================================
  // Test: latency
  // ==========================================================================

  task automatic test_latency();
    logic [39:0] lines [32];
    int          tags [$];
    int          singles [$];
    int          worst;
    int          id;
    int          latency;
    set_links(64, 100);
    bring_up();

    // Single requests, one line per set so that no victim doubles a port
    for (int i = 0; i < 32; i++)
      lines[i] = line_address(below(8), i % 8, 60 + i);
    for (int i = 0; i < 64; i++) begin
      int          port;
      int          roll;
      logic [3:0]  opcode;
      port = below(8);
      roll = below(10);
      opcode = roll < 4 ? GET_S : roll < 7 ? GET_M : roll < 9 ? PUT_M : PUT_S;
      singles.push_back(send(port, opcode, lines[below(32)], cycle + 1) | (port << 16));
      step(16);
    end
    worst = 0;
    foreach (singles[k]) begin
      id = id_of(singles[k] >> 16, singles[k] & 16'hFFFF);
      latency = scoreboard.records[id].last_cycle - scoreboard.records[id].send_cycle;
      if (scoreboard.records[id].last_cycle < 0)
        error($sformatf("single request %s got no message", scoreboard.describe(id)));
      else if (latency != LATENCY)
        error($sformatf("uncontended %s: last message %0d cycles after it was valid, specified %0d",
                        scoreboard.describe(id), latency, LATENCY));
      if (latency > worst)
        worst = latency;
    end
    $display("FIGURE uncontended_latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT)
      error($sformatf("uncontended latency %0d cycles, limit %0d", worst, LATENCY_LIMIT));

    // Same-cycle arrivals are picked on consecutive cycles in port order. A fifth on port 4 to the same bank
    // waits until no pick four cycles before took that bank.
    for (int round = 0; round < 6; round++) begin
      logic same_bank;
      int   expected;
      same_bank = round % 2 == 0;
      for (int p = 0; p < 5; p++)
        plan_add(p, GET_S, line_address(below(8), same_bank ? 3 : p, 120 + round * 8 + p), 0);
      launch(tags);
      step(30);
      for (int p = 0; p < 5; p++) begin
        id = id_of(p, tags[p]);
        expected = LATENCY - 2 + planned_pick[p] - scoreboard.records[id].send_cycle;
        latency = scoreboard.records[id].first_cycle - scoreboard.records[id].send_cycle;
        if (latency != expected || scoreboard.records[id].last_cycle != scoreboard.records[id].first_cycle)
          error($sformatf("same-cycle arrival on port %0d (%s bank): messages %0d to %0d cycles after arrival, expected %0d",
                          p, same_bank ? "one" : "own", latency, scoreboard.records[id].last_cycle - scoreboard.records[id].send_cycle, expected));
      end
    end
    drain();
    check_epoch(1'b1, -1, 1'b1);
  endtask

  // ==========================================================================
  // Test: collisions
  // ==========================================================================

  // Two requests to one set, the second valid d cycles after the first, after a setup that fixes the state
  task automatic collide(int pattern, int distance, int set);
    logic [39:0] line [6];
    int          bank;
    int          first;
    int          second;
    int          other;
    int          t;
    bank = below(8);
    for (int i = 0; i < 6; i++)
      line[i] = line_address(below(8), bank, set);
    first = below(8);
    second = (first + 1 + below(7)) % 8;
    other = below(8);

    // Setup, two cycles apart
    t = cycle + 2;
    case (pattern)
      3: void'(send(first, GET_M, line[0], t));
      4: for (int i = 0; i < 4; i++)
           void'(send((other + i) % 8, GET_S, line[i], t + 2 * i));
      5: for (int i = 0; i < 4; i++)
           void'(send(other, GET_M, line[i], t + 2 * i));
      6: void'(send(first, GET_S, line[0], t));
      7: for (int i = 0; i < 3; i++)
           void'(send(other, GET_S, line[i], t + 2 * i));
      default: ;
    endcase
    step(24);

    // Pair
    t = cycle + 2;
    case (pattern)
      0: begin
        void'(send(first, GET_M, line[0], t));
        void'(send(second, GET_S, line[0], t + distance));
      end
      1: begin
        void'(send(first, GET_S, line[0], t));
        void'(send(second, GET_M, line[0], t + distance));
      end
      2: begin
        void'(send(first, GET_M, line[0], t));
        void'(send(second, GET_M, line[0], t + distance));
      end
      3: begin
        void'(send(first, PUT_M, line[0], t));
        void'(send(second, GET_S, line[0], t + distance));
      end
      4: begin
        void'(send(first, GET_M, line[4], t));
        void'(send(second, GET_S, line[5], t + distance));
      end
      5: begin
        void'(send(first, GET_S, line[4], t));
        void'(send(second, GET_M, line[0], t + distance));
      end
      6: begin
        void'(send(first, PUT_S, line[0], t));
        void'(send(second, GET_S, line[1], t + distance));
      end
      default: begin
        void'(send(first, GET_S, line[3], t));
        void'(send(second, GET_S, line[4], t + distance));
      end
    endcase
    step(distance + 24);
  endtask

  // Cases found by the protocol models, with their messages written out
  task automatic protocol_cases();
    logic [39:0] x;
    int          tags [$];
    int          t;

    // A home that owns a line gives it up without a write-back notice (home 0)
    x = line_address(0, 2, 150);
    t = cycle + 2;
    tags.delete();
    tags.push_back(send(2, GET_M, x, t));
    tags.push_back(send(0, GET_M, x, t + 2));
    tags.push_back(send(1, GET_S, x, t + 4));
    tags.push_back(send(2, GET_S, x, t + 6));
    step(30);
    expect_messages(2, tags[0], "home-owner case, first GetM", '{0 * 16 + MEM_RD, 2 * 16 + CMT_M});
    expect_messages(0, tags[1], "home-owner case, home GetM", '{2 * 16 + FWD_M, 0 * 16 + CMT_M});
    expect_messages(1, tags[2], "home-owner case, GetS from the owner home", '{0 * 16 + FWD_S, 1 * 16 + CMT_S});
    expect_messages(2, tags[3], "home-owner case, last GetS", '{0 * 16 + MEM_RD, 2 * 16 + CMT_S});

    // The same home-owned line evicted: BINV_M and no MEM_WB
    x = line_address(0, 2, 151);
    t = cycle + 2;
    tags.delete();
    tags.push_back(send(0, GET_M, x, t));
    for (int i = 1; i < WAYS; i++)
      void'(send(5, GET_S, line_address(i + 4, 2, 151), t + 2 * i));
    tags.push_back(send(6, GET_S, line_address(4, 2, 151), t + 8));
    step(30);
    expect_messages(0, tags[0], "home-owner eviction, home GetM", '{0 * 16 + CMT_M_RD});
    expect_messages(6, tags[1], "home-owner eviction, evicting GetS", '{0 * 16 + BINV_M, 4 * 16 + MEM_RD, 6 * 16 + CMT_S});

    // A GetS and the owner's PutM in one cycle: the GetS is first by port number
    x = line_address(4, 6, 152);
    tags.delete();
    tags.push_back(send(1, GET_M, x, cycle + 2));
    step(20);
    t = cycle + 2;
    tags.push_back(send(0, GET_S, x, t));
    tags.push_back(send(1, PUT_M, x, t));
    step(30);
    expect_messages(0, tags[1], "GetS beside the owner's PutM", '{1 * 16 + FWD_S, 0 * 16 + CMT_S, 4 * 16 + MEM_WB});
    expect_messages(1, tags[2], "PutM behind a GetS", '{1 * 16 + CMT_PUT});

    // An upgrading sharer still gets the data from the home
    x = line_address(4, 1, 153);
    t = cycle + 2;
    tags.delete();
    void'(send(1, GET_S, x, t));
    void'(send(2, GET_S, x, t + 2));
    void'(send(5, GET_S, x, t + 4));
    tags.push_back(send(1, GET_M, x, t + 6));
    step(30);
    expect_messages(1, tags[0], "upgrade from S", '{2 * 16 + INV, 5 * 16 + INV, 1 * 16 + CMT_M, 4 * 16 + MEM_RD});
  endtask

  task automatic test_collisions();
    int          tags [$];
    int          set;
    logic [39:0] line [8];
    set_links(64, 100);
    bring_up();
    protocol_cases();

    // Pairs at distances 1 to 5 for each pattern
    set = 0;
    for (int pattern = 0; pattern < 8; pattern++)
      for (int distance = 1; distance <= 5; distance++) begin
        collide(pattern, distance, set);
        set++;
      end

    // Four same-cycle misses into one full set evict in consecutive picks; a fifth waits for its bank
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 8; i++)
        line[i] = line_address(below(8), 5, 200 + round);
      for (int i = 0; i < 4; i++)
        void'(send(i, round % 2 == 0 ? GET_S : GET_M, line[i], cycle + 2 + 2 * i));
      step(30);
      for (int p = 0; p < 5; p++)
        plan_add(p, p % 2 == 0 ? GET_M : GET_S, p < 4 ? line[4 + p] : line[round], 0);
      launch(tags);
      step(30);
    end

    // Random requests from every port to sixteen lines in three sets, with half the links slowed
    for (int p = 0; p < 4; p++) begin
      send_percent[2 * p] = 70;
      drain_percent[2 * p] = 60;
    end
    start_background(10, PROFILE_COLLIDE);
    step(3000);
    stop_background();
    drain();
    check_epoch(1'b1, -1, 1'b1);
  endtask

  // ==========================================================================
  // Test: egress stall
  // ==========================================================================

  task automatic test_egress_stall();
    int pulses;
    int stalled;
    int home;
    set_links(64, 100);
    buffer_size[3] = 8;
    bring_up();

    // Full sets of lines shared by socket 3, one set in each bank
    for (int b = 0; b < BANKS; b++)
      for (int w = 0; w < WAYS; w++)
        void'(send(3, GET_S, line_address((3 + 1 + below(7)) % 8, b, 50), 0));
    drain();

    // GetM misses from socket 3 into those sets: a victim message and a commit to port 3 for each
    drain_hold[3] = 1'b1;
    for (int i = 0; i < 400; i++) begin
      home = (3 + 1 + below(7)) % 8;
      void'(send(3, GET_M, line_address(home, i % 8, 50), 0));
    end
    start_background(5, PROFILE_SHARED);
    step(400);
    pulses = credit_pulses;
    step(200);
    stalled = credit_pulses - pulses;
    if (stalled != 0)
      error($sformatf("%0d requests ordered in 200 cycles while port 3 was stalled and full", stalled));
    if (send_queue[3].size() == 0)
      error("port 3 stall did not hold back its requests");

    // Link drains at full rate while the stream goes on
    drain_hold[3] = 1'b0;
    step(300);
    stop_background();
    drain();

    // Same stream with the link taking one message in three cycles
    drain_percent[3] = 33;
    for (int i = 0; i < 200; i++)
      void'(send(3, GET_M, line_address((3 + 1 + below(7)) % 8, i % 8, 50), 0));
    drain();
    drain_percent[3] = 100;

    // Every port misses into full sets of lines homed at socket 3 and shared by it, so that each lookup
    // sends port 3 a victim message and a memory read back to back while its link is stalled
    for (int b = 0; b < BANKS; b++)
      for (int w = 0; w < WAYS; w++)
        void'(send(3, GET_S, line_address(3, b, 51), 0));
    drain();
    drain_hold[3] = 1'b1;
    for (int i = 0; i < 60; i++)
      for (int p = 0; p < PORTS; p++)
        void'(send(p, GET_M, line_address(3, p, 51), 0));
    step(300);
    pulses = credit_pulses;
    step(100);
    if (credit_pulses != pulses)
      error($sformatf("%0d requests ordered in 100 cycles while port 3 was stalled and full", credit_pulses - pulses));
    drain_hold[3] = 1'b0;
    drain();
    check_epoch(1'b1, -1, 1'b1);
  endtask

  // ==========================================================================
  // Test: refill order
  // ==========================================================================

  // A burst fills a port's window and queue, and requests to the burst's first line arrive as the window refills
  task automatic test_refill_order();
    int          port;
    int          bank;
    int          t;
    logic [39:0] line;
    set_links(64, 100);
    bring_up();
    for (int length = 4; length <= 10; length++)
      for (int gap = 0; gap <= 6; gap++) begin
        port = (length + gap) % 2 == 0 ? 0 : 5;
        bank = below(8);
        line = line_address(below(8), bank, below(256));
        t = cycle + 2;
        void'(send(port, GET_M, line, t));
        for (int k = 1; k < length - 1; k++)
          void'(send(port, GET_S, line_address(below(8), bank, below(256)), t + k));
        void'(send(port, PUT_M, line, t + length - 1));
        void'(send(port, GET_S, line, t + length + gap));
        void'(send(port, GET_M, line, t + length + gap + 1));
        void'(send(port, PUT_M, line, t + length + gap + 2));

        // Other ports compete for the same bank in some rounds
        if (gap % 2 == 1)
          for (int k = 0; k < length; k++)
            void'(send((port + 1 + k % 3) % 8, GET_S, line_address(below(8), bank, below(256)), t + k));
        step(length + gap + 40);
      end
    drain();
    check_epoch(1'b1, -1, 1'b1);
  endtask

  // ==========================================================================
  // Test: errors
  // ==========================================================================

  task automatic registers_basic();
    expect_register(REG_ID, ID_VALUE, '1, "ID");
    expect_register(REG_CONFIG, CONFIG_VALUE, '1, "CONFIG");
    expect_register(REG_STATUS, 32'h0, 32'h7, "STATUS");
    expect_register(REG_FLAGS, 32'h0, 32'h7, "ERR_FLAGS");
    expect_register(REG_COUNT, 32'h0, 32'hFFFFFF, "ERR_COUNT");
    expect_register(REG_CLEAR, 32'h0, '1, "ERR_CLEAR");
    expect_register(REG_ADDR, 32'h0, 32'h37FF, "ERR_ADDR");
    expect_register(REG_INJECT, 32'h0, 32'h7FFFF, "INJECT");
    expect_register(12'h01C, 32'h0, '1, "unused address");
    expect_register(12'hFFC, 32'h0, '1, "unused address");
    axi_write(12'h01C, 32'hFFFF_FFFF);
    axi_write(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, '1, "ID after a write");
    expect_register(12'h01C, 32'h0, '1, "unused address after a write");

    // Byte strobes on INJECT, with the arm bit left clear
    axi_write(REG_INJECT, 32'h0007_FFFE, 4'b0010);
    expect_register(REG_INJECT, 32'h0000_FF00, 32'h7FFFF, "INJECT byte 1");
    axi_write(REG_INJECT, 32'h0004_0000, 4'b0100);
    expect_register(REG_INJECT, 32'h0004_FF00, 32'h7FFFF, "INJECT byte 2");
    axi_write(REG_INJECT, 32'h0, 4'b1111);
    expect_register(REG_INJECT, 32'h0, 32'h7FFFF, "INJECT cleared");
    expect_register(REG_STATUS, 32'h0, 32'h7, "STATUS not armed");
  endtask

  // Correctable errors: each SRAM read counts, a bypass read does not
  task automatic errors_correctable();
    logic [39:0] x;
    logic [39:0] y;
    logic [39:0] z;
    int          tags [$];
    x = line_address(5, 2, 10);
    y = line_address(6, 2, 10);
    z = line_address(1, 2, 10);
    go(1, GET_S, x);
    axi_write(REG_INJECT, inject_word(2, 0, 17, 0, 1'b0));
    expect_register(REG_STATUS, 32'h4, 32'h7, "STATUS armed");
    expect_register(REG_INJECT, inject_word(2, 0, 17, 0, 1'b0), 32'h7FFFF, "INJECT armed");
    go(2, GET_S, x, 1'b1, 0, 1'b0);
    expect_register(REG_STATUS, 32'h0, 32'h7, "STATUS after the injection");
    expect_register(REG_INJECT, 32'h0, 32'h1, "INJECT arm after the injection");
    go(2, GET_S, x);
    go(1, GET_S, x);
    expect_register(REG_COUNT, 32'h2, 32'hFFFFFF, "two reads of a single-bit error");
    expect_register(REG_FLAGS, 32'h1, 32'h7, "ERR_FLAGS correctable");
    expect_register(REG_ADDR, {18'b0, 2'd1, 1'b0, 3'd2, 8'd10}, 32'h37FF, "ERR_ADDR correctable");

    // Four overlapping lookups, the first writes: counted once
    plan_add(0, GET_S, y, 0);
    plan_add(1, GET_S, x, 0);
    plan_add(2, GET_S, x, 0);
    plan_add(3, GET_S, x, 0);
    launch(tags);
    step(30);
    go(1, GET_S, x);
    expect_register(REG_COUNT, 32'h3, 32'hFFFFFF, "four overlapping lookups, the first writing");

    // Four overlapping lookups, none but the last writes: counted four times
    axi_write(REG_INJECT, inject_word(2, 1, 40, 0, 1'b0));
    go(4, GET_S, y, 1'b1, 1, 1'b0);
    plan_add(0, PUT_S, z, 0);
    plan_add(1, GET_S, x, 0);
    plan_add(2, GET_S, x, 0);
    plan_add(3, GET_S, y, 0);
    launch(tags);
    step(30);
    expect_register(REG_COUNT, 32'h7, 32'hFFFFFF, "four overlapping lookups, none writing before the last");
  endtask

  // Correctable errors in consecutive cycles, a clear among them, and saturation
  task automatic errors_consecutive();
    logic [39:0] line [BANKS];
    logic [39:0] clean;
    logic [31:0] value;
    int          first;
    int          accept;
    int          fitted;
    int          after;
    for (int b = 0; b < BANKS; b++) begin
      line[b] = line_address((b + 2) % 8, b, 40);
      go(b, GET_S, line[b]);
      axi_write(REG_INJECT, inject_word(b, 0, 3 + 7 * b, 0, 1'b0));
      go((b + 1) % 8, GET_S, line[b], 1'b1, 0, 1'b0);
    end
    axi_write(REG_CLEAR, 32'h1);
    expect_register(REG_COUNT, 32'h0, 32'hFF, "correctable count cleared");

    // Puts from sockets that hold nothing change nothing, so every one reads the error again
    for (int k = 0; k < 25; k++)
      for (int p = 0; p < PORTS; p++)
        void'(send(p, PUT_S, line[(p + 4) % 8], cycle + 1));
    drain();
    expect_register(REG_COUNT, 32'd200, 32'hFF, "200 correctable errors in consecutive cycles");

    // The clear latency is not specified, so the count must fit one clear cycle near the write
    axi_write(REG_CLEAR, 32'h1);
    first = scoreboard.records.size();
    for (int k = 0; k < 25; k++)
      for (int p = 0; p < PORTS; p++)
        void'(send(p, PUT_S, line[(p + 4) % 8], cycle + 1));
    step(60);
    accept = axi_issued;
    axi_write(REG_CLEAR, 32'h1);
    accept = axi_accept_cycle.exists(accept) ? axi_accept_cycle[accept] : cycle;
    drain();
    axi_read(REG_COUNT, value);
    fitted = 0;
    for (int delay = -3; delay <= 16; delay++) begin
      after = 0;
      for (int id = first; id < scoreboard.records.size(); id++)
        if (scoreboard.records[id].first_cycle - 3 >= accept + delay)
          after++;
      if (after == int'(value[7:0]))
        fitted = 1;
    end
    if (!fitted || value[7:0] == 8'd0 || value[7:0] == 8'd200)
      error($sformatf("correctable count %0d after a clear in a burst of 200 fits no clear cycle near %0d", value[7:0], accept));
    $display("NOTE cycle %0d: %0d correctable events counted after a clear in a burst of 200", cycle, value[7:0]);

    // Saturation
    for (int k = 0; k < 40; k++)
      for (int p = 0; p < PORTS; p++)
        void'(send(p, PUT_S, line[(p + 4) % 8], cycle + 1));
    drain();
    expect_register(REG_COUNT, 32'd255, 32'hFF, "correctable count saturated");

    // Flags are write-one-to-clear, bit by bit
    expect_register(REG_FLAGS, 32'h1, 32'h7, "ERR_FLAGS before clearing");
    axi_write(REG_FLAGS, 32'h6);
    expect_register(REG_FLAGS, 32'h1, 32'h7, "ERR_FLAGS after clearing other bits");
    axi_write(REG_FLAGS, 32'h1);
    expect_register(REG_FLAGS, 32'h0, 32'h7, "ERR_FLAGS after clearing bit 0");
    axi_write(REG_CLEAR, 32'h1);
    expect_register(REG_COUNT, 32'h0, 32'hFF, "correctable count cleared again");

    // A reserved opcode is a protocol error and nothing else
    clean = line_address(0, 6, 99);
    void'(send(6, 4'd9, clean, cycle + 1));
    drain();
    expect_register(REG_COUNT, 32'h01_0000, 32'hFF_0000, "protocol count after a reserved opcode");
    expect_register(REG_FLAGS, 32'h4, 32'h7, "ERR_FLAGS protocol");
    expect_register(REG_ADDR, {18'b0, 2'd3, 1'b0, 3'd6, 8'd99}, 32'h37FF, "ERR_ADDR protocol");
  endtask

  // Double-bit error: a lookup marks the way, hits to good ways are served, a miss in the set stops the hub.
  // Seven requests to other banks follow the miss one a cycle, and in some rounds a second miss in the marked
  // set. The stop may come one to six picks after the miss. Every request picked before the last served one
  // was ordered, so the model must explain it, and the second miss then sends nothing. So was every follower
  // whose credit came back, because a credit is returned only for a request that leaves its window.
  task automatic errors_uncorrectable(int miss_offset, int hits[$], int set, logic first_reader = 1'b1, int reserved_offset = -1,
                                      logic second_miss = 1'b0);
    logic [39:0] a;
    logic [39:0] b;
    logic [39:0] c;
    int          tags [$];
    int          picks [$];
    int          follower_banks [7];
    int          fatal_index;
    int          fatal_id;
    int          id;
    int          pulses;
    int          late [$];
    int          follower_ports [$];
    int          last_served;
    int          credits_before [PORTS];
    int          left_window [PORTS];
    int          ordered_by_credit;
    a = line_address(1, 4, set);
    b = line_address(2, 4, set);
    c = line_address(6, 4, set);
    follower_banks = '{0, 1, 2, 3, 5, 6, 7};
    go(1, GET_S, a);
    go(2, GET_S, b);
    axi_write(REG_INJECT, inject_word(4, 2, 5, 33, 1'b1));
    go(3, GET_S, a, 1'b1, 2, 1'b1);
    expect_register(REG_STATUS, 32'h0, 32'h7, "STATUS after a double-bit injection");
    step(10);

    // First reader of the damaged set, hits, the miss, then followers
    if (first_reader)
      plan_add(4, GET_S, b, 0);
    foreach (hits[k])
      plan_add(5 + k % 3, k % 2 == 0 ? GET_S : GET_M, k % 2 == 0 ? a : b, hits[k]);
    if (reserved_offset >= 0)
      plan_add(5, 4'd13, c, reserved_offset);
    fatal_index = plan.size();
    plan_add(0, GET_S, c, miss_offset);
    for (int k = 1; k <= 7; k++) begin
      plan_add(k, GET_S, line_address(k, follower_banks[k - 1], set), miss_offset + k);
      follower_ports.push_back(k);
    end
    if (second_miss) begin
      plan_add(0, GET_M, line_address(3, 4, set), miss_offset + 1);
      follower_ports.push_back(0);
    end
    for (int p = 0; p < PORTS; p++)
      credits_before[p] = credits_received[p];
    launch(tags);
    picks = planned_pick;
    step(40);
    for (int p = 0; p < PORTS; p++)
      left_window[p] = credits_received[p] - credits_before[p];
    fatal_id = id_of(0, tags[fatal_index]);
    expect_register(REG_STATUS, 32'h2, 32'h7, "STATUS fatal");
    expect_register(REG_FLAGS, 32'h2, 32'h2, "ERR_FLAGS uncorrectable");
    expect_register(REG_ADDR, {18'b0, 2'd2, 1'b0, 3'd4, 8'(set)}, 32'h37FF, "ERR_ADDR uncorrectable");

    // Where the stop came
    last_served = picks[fatal_index];
    for (int k = fatal_index + 1; k < tags.size(); k++) begin
      id = id_of(follower_ports[k - fatal_index - 1], tags[k]);
      if (id < 0)
        error($sformatf("follower %0d of the fatal request was not sent", k - fatal_index));
      else if (scoreboard.records[id].ports != 8'h00 && picks[k] > last_served)
        last_served = picks[k];
    end
    if (last_served >= picks[fatal_index] + 6)
      error($sformatf("a request served %0d picks after the fatal request", last_served - picks[fatal_index]));
    for (int k = fatal_index + 1; k < tags.size(); k++) begin
      id = id_of(follower_ports[k - fatal_index - 1], tags[k]);
      if (id >= 0 && picks[k] < last_served)
        scoreboard.records[id].ordered = 1'b1;
      else if (id >= 0 && picks[k] > last_served && picks[k] < picks[fatal_index] + 6)
        scoreboard.records[id].unsure = 1'b1;
    end

    // Credits name the requests that left their windows after the fatal one, each port's requests in their
    // planned order
    ordered_by_credit = 0;
    for (int k = fatal_index + 1; k < tags.size(); k++) begin
      int ahead;
      id = id_of(planned_port[k], tags[k]);
      ahead = 0;
      foreach (picks[j])
        if (planned_port[j] == planned_port[k] && picks[j] < picks[k])
          ahead++;
      if (id >= 0 && picks[k] > picks[fatal_index] && ahead < left_window[planned_port[k]]) begin
        scoreboard.records[id].ordered = 1'b1;
        scoreboard.records[id].unsure = 1'b0;
        ordered_by_credit++;
      end
    end
    $display("NOTE cycle %0d: last request served %0d picks after the fatal request, %0d ordered after it by their credits",
             cycle, last_served - picks[fatal_index], ordered_by_credit);

    // Stopped: no request leaves a window, no credit returns
    pulses = credit_pulses;
    late.push_back(send(2, GET_S, line_address(0, 1, 9), cycle + 1));
    late.push_back(send(7, PUT_S, line_address(0, 3, 9), cycle + 1));
    step(60);
    if (credit_pulses != pulses)
      error($sformatf("%0d credits returned after the fatal stop", credit_pulses - pulses));
    foreach (late[k]) begin
      id = id_of(k == 0 ? 2 : 7, late[k]);
      if (id >= 0 && scoreboard.records[id].ports != 8'h00)
        error($sformatf("%s served after the fatal stop", scoreboard.describe(id)));
    end
    if (!first_reader)
      expect_register(REG_COUNT, 32'h0100, 32'hFF00, "one uncorrectable event, the fatal request's own");
    check_epoch(1'b1, fatal_id, 1'b1);
  endtask

  // What lookups 1, 2, 3 and 5 picks after an injected write see: the bypass hides the flip, and a lookup
  // that changes nothing is no bypass source
  task automatic errors_visibility();
    logic [39:0] a;
    logic [31:0] count_start;
    logic [31:0] count_end;
    int          tags [$];
    int          distances [4];
    distances = '{1, 2, 3, 5};
    axi_write(REG_CLEAR, 32'h7);

    // Single and double flips in the empty way 1, written by lookup A; lookup B hits way 0 d picks later
    for (int double_bit = 0; double_bit < 2; double_bit++)
      foreach (distances[k]) begin
        a = line_address(5, 3, 30 + 4 * double_bit + k);
        go(1, GET_S, a);
        axi_write(REG_INJECT, inject_word(3, 1, 9 + k, 40 + k, 1'(double_bit)));
        axi_read(REG_COUNT, count_start);
        plan_add(2, GET_S, a, 0, 1'b1, 1, 1'(double_bit));
        plan_add(5, GET_S, a, distances[k]);
        launch(tags);
        step(30);
        axi_read(REG_COUNT, count_end);
        if (count_end[15:0] - count_start[15:0] != (distances[k] == 5 ? (double_bit ? 16'h0100 : 16'h0001) : 16'h0000))
          error($sformatf("%0d-bit flip seen %0d picks after its write: ERR_COUNT %08h to %08h",
                          double_bit + 1, distances[k], count_start, count_end));
      end

    // A lookup that changes nothing does not pass the set on, so the GetM behind it reads the flip too
    foreach (distances[k]) begin
      if (distances[k] > 3)
        continue;
      a = line_address(5, 3, 40 + k);
      go(1, GET_S, a);
      axi_write(REG_INJECT, inject_word(3, 0, 20 + k, 0, 1'b0));
      go(2, GET_S, a, 1'b1, 0, 1'b0);
      axi_read(REG_COUNT, count_start);
      plan_add(2, GET_S, a, 0);
      plan_add(6, GET_M, a, distances[k]);
      launch(tags);
      step(30);
      axi_read(REG_COUNT, count_end);
      if (count_end[7:0] - count_start[7:0] != 8'd2)
        error($sformatf("unchanged lookup and GetM %0d picks later: correctable count %0d to %0d", distances[k], count_start[7:0], count_end[7:0]));
    end
  endtask

  // Single-bit errors in every bit of every way, and double-bit errors in some, each followed by lookups whose
  // messages depend on the corrected contents: sharers by the invalidations, tags by hits, the pointer by a victim
  task automatic errors_sweep();
    logic [39:0] line [$];
    int          rounds;
    int          bank;
    int          way;
    int          first_bit;
    logic        double_bit;
    int          t;
    rounds = 320;

    // Four lines a set, one request a cycle, so that line i takes way i
    t = cycle + 2;
    for (int r = 0; r < rounds; r++)
      for (int i = 0; i < WAYS; i++) begin
        line.push_back(line_address(below(8), r % 8, 64 + r / 8));
        void'(send((r + i) % 8, GET_S, line[line.size() - 1], t + 4 * r + i));
      end
    drain();

    // The next arm waits until this round's write has been made. Counts are checked and cleared every 64
    // rounds, before they saturate.
    for (int r = 0; r < rounds; r++) begin
      if (r % 64 == 0) begin
        drain();
        if (r > 0)
          expect_register(REG_COUNT, r > 256 ? 32'h4000 : 32'h40, 32'hFFFF, $sformatf("counts after sweep round %0d", r));
        axi_write(REG_CLEAR, 32'h3);
      end
      bank = r % 8;
      way = r % 4;
      first_bit = (r / 4) % 64;
      double_bit = r >= 256;
      axi_write(REG_INJECT, inject_word(bank, way, first_bit, (first_bit + 1 + r % 7) % 64, double_bit));
      t = cycle + 1;
      void'(send((r + 5) % 8, GET_S, line[r * 4 + (way + 1) % 4], t, 0, 1'b1, way, double_bit));
      void'(send((r + 6) % 8, GET_M, line[r * 4 + (double_bit ? (way + 1) % 4 : way)], t + 6));
      if (!double_bit)
        void'(send((r + 7) % 8, GET_S, line_address(below(8), bank, 64 + r / 8), t + 12));
      step(9);
    end
    drain();
    expect_register(REG_COUNT, 32'h4000, 32'hFFFF, "counts after the double-bit rounds");
    expect_register(REG_STATUS, 32'h0, 32'h7, "STATUS after the sweep");
  endtask

  task automatic test_errors();
    int hits [$];
    response_stalls = 1'b1;
    set_links(64, 100);
    bring_up();
    registers_basic();
    errors_correctable();
    errors_consecutive();
    check_epoch(1'b1, -1, 1'b0);
    clk_reset_assert();
    step(RESET_ENTRY + 1);
    new_epoch();
    step(4);
    clk_reset_release();
    wait_credits(cycle);
    errors_visibility();
    errors_sweep();
    check_epoch(1'b1, -1, 1'b0);

    // Double-bit errors with the miss 1 to 5 cycles after the first reader, later, and as the first reader
    for (int round = 0; round < 7; round++) begin
      int miss;
      clk_reset_assert();
      step(RESET_ENTRY + 1);
      new_epoch();
      step(4);
      clk_reset_release();
      wait_credits(cycle);
      hits.delete();
      case (round)
        0: miss = 1;
        1: begin miss = 2; hits = '{1}; end
        2: begin miss = 3; hits = '{1, 2}; end
        3: begin miss = 4; hits = '{1, 2, 3}; end
        4: miss = 5;
        5: begin miss = 12; hits = '{1, 2, 3, 8}; end
        default: miss = 0;
      endcase
      errors_uncorrectable(miss, hits, 20 + round, round < 6, round == 4 ? 3 : -1, round % 2 == 1);
    end

    $display("NOTE cycle %0d: write responses held for %0d clk_ctl edges, read data for %0d", cycle, b_held_edges, r_held_edges);
    if (b_held_edges == 0 || r_held_edges == 0)
      error("no AXI response was held by a low BREADY or RREADY");
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  // clk reset in traffic while AW, W and AR are offered in every clk_ctl cycle. The entry edge and the first
  // normal edge each fall on a clk_ctl edge or between two.
  task automatic offered_reset(logic entry_on_edge, logic exit_on_edge);
    int rise;
    int window_edges;
    int last_write;
    int first_address;
    int first_data;
    int first_read;
    axi_write(REG_INJECT, 32'h0);
    offering = 1'b1;
    offer_active = 1'b1;
    start_background(40, PROFILE_WORKLOAD);
    step(60);

    // Entry on the chosen phase
    while (((cycle + RESET_ENTRY) % 2 == 0) != entry_on_edge)
      step(1);
    offered_edges = 0;
    clk_reset_assert();
    stop_background();
    step(RESET_ENTRY);
    check_epoch(1'b0, -1, 1'b0);
    new_epoch();
    step(4);

    // Release on the chosen phase
    while (((cycle + RESET_EXIT) % 2 == 0) != exit_on_edge)
      step(1);
    clk_reset_release();
    rise = cycle;

    // Offer until every channel is taken after the reset
    first_address = -1;
    first_data = -1;
    first_read = -1;
    while ((first_address < 0 || first_data < 0 || first_read < 0) && cycle < clk_reset_until + 40) begin
      step(1);
      first_address = first_edge_from(offer_address_edge, clk_reset_until);
      first_data = first_edge_from(offer_data_edge, clk_reset_until);
      first_read = first_edge_from(offer_read_edge, clk_reset_until);
    end
    offering = 1'b0;
    while (offer_active && cycle < clk_reset_until + 200)
      step(1);
    if (offer_active)
      error($sformatf("offered AXI traffic left %0d writes and %0d reads unanswered after the clk reset",
                      offer_data_edge.size() - offer_write_answers, offer_read_edge.size() - offer_read_answers));

    // Offered at every clk_ctl edge of the window
    window_edges = 0;
    for (int e = clk_reset_from; e < clk_reset_until; e++)
      if (e % 2 == 0)
        window_edges++;
    if (offered_edges != window_edges)
      error($sformatf("AXI traffic offered at %0d of the %0d clk_ctl edges in the clk reset", offered_edges, window_edges));
    $display("NOTE cycle %0d: clk reset from edge %0d to %0d, entry %s and exit %s a clk_ctl edge, %0d edges offered, first taken after it at %0d %0d %0d",
             cycle, clk_reset_from, clk_reset_until, entry_on_edge ? "on" : "off", exit_on_edge ? "on" : "off",
             offered_edges, first_address, first_data, first_read);

    // Accesses presented in the first cycle after the reset, taken within eight cycles
    if (first_address < 0 || first_address > clk_reset_until + 8)
      error($sformatf("AXI write address offered through the clk reset taken at edge %0d, first normal edge %0d", first_address, clk_reset_until));
    if (first_data < 0 || first_data > clk_reset_until + 8)
      error($sformatf("AXI write data offered through the clk reset taken at edge %0d, first normal edge %0d", first_data, clk_reset_until));
    if (first_read < 0 || first_read > clk_reset_until + 8)
      error($sformatf("AXI read offered through the clk reset taken at edge %0d, first normal edge %0d", first_read, clk_reset_until));

    // Last write, taken after the reset
    wait_credits(rise);
    last_write = offer_data_edge.size() - 1;
    expect_register(REG_INJECT, offer_value(last_write), 32'h7FFFF, "INJECT after offered writes across a clk reset");
    axi_write(REG_INJECT, 32'h0);
    start_background(30, PROFILE_WORKLOAD);
    step(200);
    stop_background();
    drain();
    check_epoch(1'b1, -1, 1'b1);
  endtask

  task automatic test_resets();
    logic [31:0] count_before;
    logic [39:0] owned [4];
    logic [39:0] shared;
    int          rise;
    int          number;
    int          reads [3];
    set_links(64, 100);
    bring_up();

    // clk_ctl reset alone, in traffic, while a write waits for its data
    start_background(30, PROFILE_SHARED);
    void'(send(1, 4'd11, line_address(0, 0, 3), cycle + 1));
    axi_write(REG_INJECT, 32'h0002_3450);
    step(50);
    axi_read(REG_COUNT, count_before);
    number = axi_issue(1'b1, REG_INJECT, 32'h0007_FFF0, 4'hF, 1'b1);
    step(12);
    ctl_reset_assert();
    step(16);
    if (!axi_lost.exists(number))
      error("a write without its data was not left unanswered by the clk_ctl reset");
    number = axi_issue(1'b0, REG_COUNT);
    ctl_reset_release();
    rise = cycle;
    axi_wait(number);
    if (first_ready_cycle < 0 || first_ready_cycle > rise + 2 * CTL_RESET_EXIT + 6)
      error($sformatf("AXI ready rose %0d cycles after ctl_rst_n", first_ready_cycle - rise));
    if ((axi_data(number) ^ count_before) & 32'hFFFFFF)
      error($sformatf("ERR_COUNT %08h after a clk_ctl reset alone, %08h before", axi_data(number), count_before));
    expect_register(REG_INJECT, 32'h0002_3450, 32'h7FFFF, "INJECT kept over a clk_ctl reset");
    step(200);
    stop_background();
    drain();
    check_epoch(1'b1, -1, 1'b1);

    // clk reset alone, in traffic, after socket 2 took lines and socket 5 shared one
    for (int i = 0; i < 4; i++) begin
      owned[i] = line_address(i, i, 30);
      void'(send(2, GET_M, owned[i], cycle + 1 + i));
    end
    shared = line_address(6, 5, 31);
    void'(send(5, GET_S, shared, cycle + 1));
    void'(send(4, 4'd0, shared, cycle + 1));
    step(30);
    axi_write(REG_INJECT, 32'h0001_2340);
    start_background(60, PROFILE_WORKLOAD);
    step(150);
    clk_reset_assert();
    stop_background();
    step(RESET_ENTRY);
    check_epoch(1'b0, -1, 1'b0);
    new_epoch();

    // AXI transfers queued during the reset wait for ready. Requests driven without credits in reset and
    // in the clear must be ignored.
    reads[0] = axi_issue(1'b0, REG_INJECT);
    reads[1] = axi_issue(1'b0, REG_STATUS);
    reads[2] = axi_issue(1'b0, REG_COUNT);
    rogue_from = cycle + 1;
    rogue_until = cycle + 6;
    step(8);
    clk_reset_release();
    rise = cycle;
    step(30);
    rogue_from = cycle;
    rogue_until = cycle + 40;

    // First requests leave in the cycle of the first credit
    void'(send(0, GET_S, owned[0], 0));
    void'(send(5, GET_M, shared, 0));
    void'(send(3, GET_M, owned[1], 0));
    void'(send(2, PUT_M, owned[2], 0));
    wait_credits(rise);
    if (first_ready_cycle < 0 || first_ready_cycle > rise + RESET_EXIT + 8)
      error($sformatf("AXI ready rose %0d cycles after rst_n", first_ready_cycle - rise));
    axi_wait(reads[2]);
    if (axi_data(reads[0]) & 32'h7FFFF)
      error($sformatf("INJECT reads %08h after a clk reset", axi_data(reads[0])));
    if ((axi_data(reads[1]) & 32'h7) != 32'h1)
      error($sformatf("STATUS reads %08h in the clear after a clk reset", axi_data(reads[1])));
    if (axi_data(reads[2]) & 32'hFFFFFF)
      error($sformatf("ERR_COUNT reads %08h after a clk reset", axi_data(reads[2])));
    if (scoreboard.records.size() == 0 || scoreboard.records[0].send_cycle != first_credit_cycle[0])
      error("the first request did not leave in the cycle of the first credit");
    axi_write(REG_INJECT, 32'h0000_5550);
    expect_register(REG_INJECT, 32'h0000_5550, 32'h7FFFF, "INJECT written after a clk reset");
    axi_write(REG_INJECT, 32'h0);
    start_background(30, PROFILE_WORKLOAD);
    step(300);
    stop_background();
    drain();
    check_epoch(1'b1, -1, 1'b1);

    // Link partners leave reset one cycle before the hub, with few egress credits
    clk_reset_assert();
    step(RESET_ENTRY + 1);
    new_epoch();
    step(4);
    set_links(3, 100);
    clk_reset_release(RESET_EXIT - 1);
    rise = cycle;
    for (int p = 0; p < PORTS; p++)
      void'(send(p, GET_S, line_address((p + 3) % 8, p, 77), 0));
    wait_credits(rise);
    start_background(40, PROFILE_WORKLOAD);
    step(400);
    stop_background();
    drain();
    check_epoch(1'b1, -1, 1'b1);

    // clk resets under offered AXI traffic, entry and exit on both clk_ctl phases
    set_links(64, 100);
    for (int phase = 0; phase < 4; phase++)
      offered_reset(phase % 2 == 1, phase / 2 == 1);
  endtask

  // ==========================================================================
  // Test: age order
  // ==========================================================================

  function automatic logic pair_open(int older, int younger);
    return !pair_checked[older][younger] && !pair_planned[older][younger];
  endfunction

  // Open pairs that the next entry of a port rules out for the rest of a round: every pair that needs another
  // port's entry just ahead of it, and every pair that needs another port to send first and follow it
  function automatic int pairs_lost(int port, int rank[PORTS], logic sending[PORTS]);
    int next;
    int lost;
    next = port * WINDOW_DEPTH + rank[port];
    lost = 0;
    for (int other = 0; other < PORTS; other++) begin
      if (other == port || !sending[other])
        continue;
      for (int k = rank[other]; k < WINDOW_DEPTH; k++)
        if (pair_open(other * WINDOW_DEPTH + k, next))
          lost++;
      for (int k = rank[other] + 1; k < WINDOW_DEPTH; k++)
        if (pair_open(next, other * WINDOW_DEPTH + k))
          lost++;
    end
    return lost;
  endfunction

  // A stalled egress port holds the ordering while the windows of six other ports fill in a known order. The
  // banks follow that order, so no entry is ever blocked, and the picks must follow age exactly: arrival, and
  // port number within a cycle. Every such request has the same home, whose port then shows the order.
  // Feeders still in their port's queue enter its window later, and so are younger than all of them.
  // Later rounds send one request a cycle and choose each next port so that the k-th entry of one port and the
  // m-th of another, taken from empty windows, contend as the two oldest in an order not yet seen. A port is
  // chosen for that gain less the open pairs its entry would rule out, since a greedy choice alone never makes
  // one port run far ahead of another. The sweep ends when every pair has been picked in order.
  task automatic test_age_order();
    int          stalled_port;
    int          feeder;
    int          home;
    int          set;
    int          quiet_cycles;
    int          pulses;
    int          picked;
    int          first_bank;
    int          at;
    int          arrival_cycle [$];
    int          arrival_port [$];
    int          expected [$];
    int          observed [$];
    int          tags [$];
    int          left [PORTS];
    int          sent_before;
    int          waiting;
    int          feeders;
    int          window_feeders;
    int          feeder_tags [$];
    int          rank [PORTS];
    logic        sending [PORTS];
    int          entry [$];
    int          round_pairs [$];
    int          pairs;
    int          rounds;
    set_links(8, 100);
    bring_up();
    set = 0;
    foreach (pair_checked[i, j]) begin
      pair_checked[i][j] = 1'b0;
      pair_planned[i][j] = 1'b0;
    end
    pairs = 0;
    rounds = 0;
    for (int round = 0; round < 8 + SWEEP_ROUNDS && (round < 8 || pairs < ENTRY_PAIRS); round++) begin
      stalled_port = round % 8;
      feeder = (round + 1) % 8;
      if (round >= 8)
        home = (round + 2) % 8;
      else
        home = round % 2 == 0 ? (round + 2 + below(6)) % 8 : feeder;

      // Feeders fill the stalled port until ordering stops
      drain_hold[stalled_port] = 1'b1;
      sent_before = sent[feeder];
      feeders = round % 2 == 0 ? 80 : 100;
      feeder_tags.delete();
      for (int k = 0; k < feeders; k++) begin
        feeder_tags.push_back(send(feeder, GET_S, line_address(stalled_port, k % 8, set), cycle + 2 + k));
        if (k % 8 == 7)
          set = (set + 1) % 256;
      end
      step(80);
      quiet_cycles = 0;
      while (quiet_cycles < 40) begin
        pulses = credit_pulses;
        step(1);
        quiet_cycles = credit_pulses == pulses ? quiet_cycles + 1 : 0;
      end
      picked = credits_received[feeder] - INGRESS_CREDITS - sent_before;
      waiting = sent[feeder] - sent_before - picked;
      if (picked >= feeders)
        error($sformatf("round %0d: port %0d took all feeders without stopping the ordering", round, stalled_port));
      window_feeders = waiting < WINDOW_DEPTH ? waiting : WINDOW_DEPTH;
      first_bank = (picked + window_feeders) % 8;

      // Arrivals of up to seven requests on each of the six other ports, sometimes two in one cycle
      for (int p = 0; p < PORTS; p++) begin
        sending[p] = p != stalled_port && p != feeder;
        left[p] = sending[p] ? WINDOW_DEPTH : 0;
      end
      arrival_cycle.delete();
      arrival_port.delete();
      entry.delete();
      round_pairs.delete();
      at = cycle + 2;
      for (int p = 0; p < PORTS; p++)
        rank[p] = 0;
      for (int k = 0; k < 6 * WINDOW_DEPTH; k++) begin
        int port;
        if (round < 8) begin
          port = below(8);
          while (left[port] == 0)
            port = (port + 1) % 8;
        end
        else begin
          int best_score;
          int start;
          port = -1;
          best_score = 0;
          start = below(8);
          for (int offset = 0; offset < PORTS; offset++) begin
            int candidate;
            int score;
            candidate = (start + offset) % 8;
            if (left[candidate] == 0)
              continue;
            score = -pairs_lost(candidate, rank, sending);
            if (k > 0 && candidate != arrival_port[k - 1] && pair_open(entry[k - 1], candidate * WINDOW_DEPTH + rank[candidate]))
              score += PAIR_GAIN;
            if (port < 0 || score > best_score) begin
              port = candidate;
              best_score = score;
            end
          end
        end
        left[port]--;
        entry.push_back(port * WINDOW_DEPTH + rank[port]);
        rank[port]++;
        if (round >= 8 && k > 0 && port != arrival_port[k - 1]) begin
          pair_planned[entry[k - 1]][entry[k]] = 1'b1;
          round_pairs.push_back(entry[k - 1] * ENTRIES + entry[k]);
        end
        arrival_cycle.push_back(at);
        arrival_port.push_back(port);
        if (round >= 8 || below(10) < 7)
          at++;
      end

      // Age order is by cycle, then port. A port drawn twice for one cycle sends the second a cycle later.
      for (int i = 0; i < arrival_cycle.size(); i++)
        for (int j = i + 1; j < arrival_cycle.size(); j++)
          if (arrival_cycle[j] == arrival_cycle[i] && arrival_port[j] == arrival_port[i])
            for (int k = j; k < arrival_cycle.size(); k++)
              arrival_cycle[k]++;
      for (int i = 1; i < arrival_cycle.size(); i++)
        for (int j = i; j > 0 && arrival_cycle[j] == arrival_cycle[j - 1] && arrival_port[j] < arrival_port[j - 1]; j--) begin
          int port;
          port = arrival_port[j];
          arrival_port[j] = arrival_port[j - 1];
          arrival_port[j - 1] = port;
        end
      // Where the home is the feeder's port, its commits show the feeders in the window ahead of the new
      // entries and those in the queue behind them
      expected.delete();
      tags.delete();
      if (home == feeder)
        for (int k = picked; k < picked + window_feeders; k++)
          expected.push_back(feeder * 4096 + feeder_tags[k]);
      foreach (arrival_cycle[k]) begin
        tags.push_back(send(arrival_port[k], GET_S, line_address(home, (first_bank + k) % 8, set), arrival_cycle[k]));
        expected.push_back(arrival_port[k] * 4096 + tags[k]);
        if (k % 8 == 7)
          set = (set + 1) % 256;
      end
      if (home == feeder)
        for (int k = picked + window_feeders; k < feeders; k++)
          expected.push_back(feeder * 4096 + feeder_tags[k]);
      set = (set + 1) % 256;
      step(arrival_cycle[arrival_cycle.size() - 1] - cycle + 10);
      if (credit_pulses != pulses)
        error($sformatf("round %0d: ordering went on while the windows filled", round));

      // Release, then read the order at the home port
      drain_hold[stalled_port] = 1'b0;
      drain();
      observed.delete();
      for (int k = 0; k < scoreboard.stream_owner[home].size(); k++) begin
        int id;
        id = scoreboard.stream_owner[home][k];
        if (int'(scoreboard.records[id].first_index[home]) == k
            && ((scoreboard.records[id].request.port == 3'(feeder) && home == feeder
                 && scoreboard.records[id].request.tag >= 12'(feeder_tags[picked]) && scoreboard.records[id].request.tag <= 12'(feeder_tags[feeders - 1]))
                || (scoreboard.records[id].request.port != 3'(feeder) && scoreboard.records[id].send_cycle >= arrival_cycle[0])))
          observed.push_back(int'(scoreboard.records[id].request.port) * 4096 + int'(scoreboard.records[id].request.tag));
      end
      if (round < 8)
        $display("NOTE cycle %0d: round %0d, port %0d stalled after %0d feeders with %0d waiting, %0d entries seen at port %0d",
                 cycle, round, stalled_port, picked, waiting, observed.size(), home);
      if (observed != expected) begin
        error($sformatf("round %0d: %0d window entries not picked in age order", round, expected.size()));
        foreach (expected[k])
          if (k < observed.size() && observed[k] != expected[k]) begin
            $display("  first difference at %0d: expected port %0d tag %0d, picked port %0d tag %0d", k,
                     expected[k] / 4096, expected[k] % 4096, observed[k] / 4096, observed[k] % 4096);
            break;
          end
      end

      // Pairs count once the round's order is seen
      foreach (round_pairs[k]) begin
        int older;
        int younger;
        older = round_pairs[k] / ENTRIES;
        younger = round_pairs[k] % ENTRIES;
        pair_planned[older][younger] = 1'b0;
        if (observed == expected && !pair_checked[older][younger]) begin
          pair_checked[older][younger] = 1'b1;
          pairs++;
        end
      end
      if (round >= 8)
        rounds++;
    end
    $display("NOTE cycle %0d: %0d of %0d ordered pairs of entries of different ports contended in %0d sweep rounds", cycle,
             pairs, ENTRY_PAIRS, rounds);
    if (pairs < ENTRY_PAIRS)
      error($sformatf("the sweep left %0d of %0d ordered pairs of entries of different ports without a contended pick",
                      ENTRY_PAIRS - pairs, ENTRY_PAIRS));
    check_epoch(1'b1, -1, 1'b1);
  endtask

  // ==========================================================================
  // Test: full queues
  // ==========================================================================

  task automatic test_queues_full();
    int pulses;
    set_links(8, 100);
    bring_up();
    for (int p = 0; p < PORTS; p++)
      drain_hold[p] = 1'b1;
    generating = 1'b1;
    fork
      saturating_traffic();
    join_none
    step(500);
    pulses = credit_pulses;
    step(300);
    if (credit_pulses != pulses)
      error($sformatf("%0d credits returned while every egress link was stalled", credit_pulses - pulses));
    for (int p = 0; p < PORTS; p++) begin
      if (held_credits[p] != 0)
        error($sformatf("port %0d: %0d ingress credits held while the hub was stopped", p, held_credits[p]));
      if (sent[p] != credits_received[p])
        error($sformatf("port %0d: %0d requests accepted for %0d credits", p, sent[p], credits_received[p]));
    end
    generating = 1'b0;
    step(2);
    for (int p = 0; p < PORTS; p++)
      drain_hold[p] = 1'b0;
    drain();
    check_epoch(1'b1, -1, 1'b1);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int seed;

    // Inputs and state before the first edge
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rx_valid = '0;
    rx_data = '0;
    tx_credit = '0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b1;
    cycle = -1;
    ctl_edges = 0;
    trace = 1'b0;
    errors = 0;
    credit_pulses = 0;
    last_activity = 0;
    line_serial = 0;
    generating = 1'b0;
    background_on = 1'b0;
    background_percent = 0;
    background_profile = 0;
    quiet_from = JUDGED_FROM;
    credit_allowed_from = NEVER;
    clk_reset_from = NEVER;
    clk_reset_until = NEVER;
    ctl_reset_from_edge = JUDGED_FROM / 2;
    ctl_reset_until_edge = NEVER;
    axi_reset_edge = -1;
    first_ready_cycle = -1;
    rogue_from = NEVER;
    rogue_until = NEVER;
    axi_active = 1'b0;
    aw_done = 1'b0;
    w_done = 1'b0;
    ar_done = 1'b0;
    aw_fire = 1'b0;
    w_fire = 1'b0;
    ar_fire = 1'b0;
    axi_issued = 0;
    axi_finished = 0;
    response_stalls = 1'b0;
    bready_low_left = 0;
    rready_low_left = 0;
    b_held = 1'b0;
    b_held_resp = '0;
    r_held = 1'b0;
    r_held_resp = '0;
    r_held_data = '0;
    b_held_edges = 0;
    r_held_edges = 0;
    offering = 1'b0;
    offer_active = 1'b0;
    offer_write_answers = 0;
    offer_read_answers = 0;
    offered_edges = 0;
    for (int p = 0; p < PORTS; p++) begin
      link_up[p] = 1'b0;
      link_down_at[p] = -1;
      link_up_at[p] = NEVER;
      held_credits[p] = 0;
      credits_received[p] = 0;
      first_credit_cycle[p] = -1;
      credit_run[p] = 0;
      sent[p] = 0;
      send_percent[p] = 100;
      buffer_size[p] = 64;
      occupancy[p] = 0;
      hub_credits[p] = 0;
      drain_percent[p] = 100;
      drain_hold[p] = 1'b0;
      credit_seen[p] = 1'b0;
      quiet[p] = 1'b1;
      next_tag[p] = 0;
      recent_count[p] = 0;
    end
    scoreboard = new("scoreboard");

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    random_state = {32'h9E37_79B9, 32'(seed)} ^ 64'h5851_F42D_4C95_7F2D;
    cycle_limit = 60000;
    $display("NOTE test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "collisions":   test_collisions();
      "egress_stall": test_egress_stall();
      "refill_order": test_refill_order();
      "errors":       test_errors();
      "resets":       test_resets();
      "queues_full":  test_queues_full();
      "age_order":    test_age_order();
      default:        error($sformatf("unknown test %s", test_name));
    endcase

    step(10);
    if (axi_active || axi_queue.size() > 0)
      error($sformatf("%0d AXI transfers left without a response", axi_queue.size() + int'(axi_active)));
    errors += scoreboard.errors;
    $display("NOTE test %s ended at cycle %0d with %0d errors", test_name, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  end

endmodule
