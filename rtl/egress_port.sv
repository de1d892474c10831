// ----------------------------------------------------------------------------
// egress_port.sv    Egress staging, queue, credits and link register
// ----------------------------------------------------------------------------

module egress_port
  import emmett_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Multicast register, MC cycle
  input  logic        mc_valid,
  input  logic [3:0]  victim_op,
  input  logic [3:0]  line_op,
  input  logic [2:0]  requester,
  input  logic [11:0] tag,
  input  logic [39:0] line_addr,
  input  logic [39:0] victim_addr,

  // Socket link
  input  logic        tx_credit,
  output logic        tx_valid,
  output logic [63:0] tx_data,

  // Room for the pick
  output logic        room
);

  // Messages are held without their reserved bits, which are 0 on egress
  localparam int STORED_BITS  = MSG_BITS - MSG_ADDR_LO;
  localparam int COUNT_BITS   = $clog2(STAGING_DEPTH + 1);
  localparam int STAGING_ROOM = STAGING_DEPTH - ROOM_LAG - 1;
  localparam int TOTAL_ROOM   = QUEUE_DEPTH + STAGING_DEPTH - 2 * (ROOM_LAG + 1);
  localparam int CREDIT_BITS  = 7;

  localparam logic [STAGING_DEPTH-1:0] EVEN_SLOTS = {(STAGING_DEPTH / 2){2'b01}};

  logic                                       victim_write;
  logic                                       line_write;
  logic [STORED_BITS-1:0]                     victim_message;
  logic [STORED_BITS-1:0]                     line_message;

  logic [STAGING_DEPTH-1:0]                   write_pointer;
  logic [STAGING_DEPTH-1:0]                   read_pointer;
  logic [COUNT_BITS-1:0]                      staging_count;
  logic [COUNT_BITS:0]                        staging_total;
  logic                                       pointer_even;
  logic [1:0][STORED_BITS-1:0]                lane_message;
  logic [STAGING_DEPTH-1:0]                   entry_write;
  logic [STAGING_DEPTH-1:0][STORED_BITS-1:0]  staging_entry;
  logic [STORED_BITS-1:0]                     staging_head;
  logic                                       staging_empty;

  logic [QUEUE_BITS-1:0]                      queue_write_addr;
  logic [QUEUE_BITS-1:0]                      queue_read_addr;
  logic [QUEUE_BITS:0]                        queue_count;
  logic                                       queue_empty;
  logic                                       queue_full;
  logic                                       queue_write;
  logic                                       queue_read;
  logic                                       read_pending;
  // Bits 4:0 of the queue word are the reserved bits, written as 0 and never read
  logic [MSG_BITS-1:0]                        queue_read_data;

  logic [CREDIT_BITS-1:0]                     credit_count;
  logic                                       bypass;
  logic                                       drain;
  logic                                       send;
  logic [STORED_BITS-1:0]                     tx_message;

  // ==========================================================================
  // Staging write, end of MC
  // ==========================================================================

  assign victim_write   = mc_valid && victim_op != OP_NONE;
  assign line_write     = mc_valid && line_op != OP_NONE;
  assign victim_message = {victim_op, requester, tag, victim_addr};
  assign line_message   = {line_op, requester, tag, line_addr};

  // The victim message takes the write slot and the line message the next.
  // Even slots load from lane 0 and odd slots from lane 1, so the two writes
  // of a cycle always use different lanes and no slot has an input mux.
  // This needs an even STAGING_DEPTH.
  assign pointer_even = |(write_pointer & EVEN_SLOTS);

  always_comb begin
    lane_message[0] = line_message;
    lane_message[1] = line_message;
    if (victim_write && pointer_even) begin
      lane_message[0] = victim_message;
    end
    if (victim_write && !pointer_even) begin
      lane_message[1] = victim_message;
    end
  end

  always_comb begin
    for (int slot = 0; slot < STAGING_DEPTH; slot++) begin
      logic line_slot;

      if (victim_write) begin
        line_slot = write_pointer[(slot + STAGING_DEPTH - 1) % STAGING_DEPTH];
      end else begin
        line_slot = write_pointer[slot];
      end
      entry_write[slot] = (victim_write && write_pointer[slot]) || (line_write && line_slot);
    end
  end

  for (genvar slot = 0; slot < STAGING_DEPTH; slot++) begin : staging_slot
    logic                   entry_clock;
    logic [STORED_BITS-1:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[slot]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= lane_message[slot % 2];
    end

    assign staging_entry[slot] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= STAGING_DEPTH'(1);
    end else if (victim_write && line_write) begin
      write_pointer <= {write_pointer[STAGING_DEPTH-3:0], write_pointer[STAGING_DEPTH-1:STAGING_DEPTH-2]};
    end else if (victim_write || line_write) begin
      write_pointer <= {write_pointer[STAGING_DEPTH-2:0], write_pointer[STAGING_DEPTH-1]};
    end
  end

  // ==========================================================================
  // Staging drain, EQW
  // ==========================================================================

  always_comb begin
    staging_head = '0;
    for (int slot = 0; slot < STAGING_DEPTH; slot++) begin
      staging_head = staging_head | (staging_entry[slot] & {STORED_BITS{read_pointer[slot]}});
    end
  end

  assign staging_empty = staging_count == '0;
  assign queue_empty   = queue_count == '0;
  assign queue_full    = queue_count == (QUEUE_BITS+1)'(QUEUE_DEPTH);

  // Straight to the link only when nothing older is queued or being read
  assign bypass      = !staging_empty && queue_empty && !read_pending && credit_count != '0;
  assign queue_write = !staging_empty && !bypass && !queue_full;
  assign drain       = bypass || queue_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= STAGING_DEPTH'(1);
    end else if (drain) begin
      read_pointer <= {read_pointer[STAGING_DEPTH-2:0], read_pointer[STAGING_DEPTH-1]};
    end
  end

  assign staging_total = (COUNT_BITS+1)'(staging_count)
                       + (COUNT_BITS+1)'(victim_write)
                       + (COUNT_BITS+1)'(line_write)
                       - (COUNT_BITS+1)'(drain);

  always_ff @(posedge clk) begin
    if (reset) begin
      staging_count <= '0;
    end else begin
      staging_count <= staging_total[COUNT_BITS-1:0];
    end
  end

  // ==========================================================================
  // Queue
  // ==========================================================================

  // A read is issued only when a credit is left for it after this cycle's
  // send, so its data always goes to the link in the next cycle.
  assign queue_read = !queue_empty && credit_count > CREDIT_BITS'(read_pending);

  queue_sram u_queue (
    .clk          (clk),
    .write_enable (queue_write),
    .write_addr   (queue_write_addr),
    .write_data   ({staging_head, MSG_ADDR_LO'(0)}),
    .read_enable  (queue_read),
    .read_addr    (queue_read_addr),
    .read_data    (queue_read_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write_addr <= '0;
      queue_read_addr  <= '0;
      queue_count      <= '0;
      read_pending     <= 1'b0;
    end else begin
      if (queue_write) begin
        queue_write_addr <= queue_write_addr + 1'b1;
      end
      if (queue_read) begin
        queue_read_addr <= queue_read_addr + 1'b1;
      end
      queue_count  <= queue_count + (QUEUE_BITS+1)'(queue_write) - (QUEUE_BITS+1)'(queue_read);
      read_pending <= queue_read;
    end
  end

  // ==========================================================================
  // Credits and link register
  // ==========================================================================

  assign send = bypass || read_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count <= '0;
    end else begin
      credit_count <= credit_count + CREDIT_BITS'(tx_credit) - CREDIT_BITS'(send);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      tx_message <= queue_read_data[MSG_BITS-1:MSG_ADDR_LO];
    end else if (bypass) begin
      tx_message <= staging_head;
    end
  end

  assign tx_data = {tx_message, MSG_ADDR_LO'(0)};

  // ==========================================================================
  // Room
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      room <= 1'b0;
    end else begin
      room <= (staging_count <= COUNT_BITS'(STAGING_ROOM))
           && ((QUEUE_BITS+1)'(staging_count) + queue_count <= (QUEUE_BITS+1)'(TOTAL_ROOM));
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(posedge clk) begin
    if (!reset) begin
      staging_overflow : assert (staging_total <= (COUNT_BITS+1)'(STAGING_DEPTH));
      queue_overflow : assert (!(queue_write && queue_full));
      send_without_credit : assert (!send || credit_count != '0);
    end
  end

endmodule
