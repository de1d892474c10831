// ----------------------------------------------------------------------------
// ingress_port.sv    Socket ingress link, queue and window payloads
// ----------------------------------------------------------------------------

module ingress_port
  import emmett_pkg::*;
#(
  parameter  int WINDOW_DEPTH = 4,
  localparam int SLOT_BITS    = (WINDOW_DEPTH > 1) ? $clog2(WINDOW_DEPTH) : 1
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 rx_valid,
  input  logic [63:0]          rx_data,
  output logic                 rx_credit,
  input  logic                 credit_enable,
  output logic                 window_write,
  output logic [SLOT_BITS-1:0] window_write_slot,
  output logic [2:0]           window_write_bank,
  output logic [7:0]           window_write_set,
  input  logic                 pick_select,
  input  logic [SLOT_BITS-1:0] pick_slot,
  output logic [63:0]          pick_data
);

  localparam int CREDIT_CAPACITY = QUEUE_DEPTH + WINDOW_DEPTH;
  localparam int CREDIT_BITS     = $clog2(CREDIT_CAPACITY + 1);

  logic                                credit_granted;
  logic [CREDIT_BITS-1:0]              credit_owed;
  logic [CREDIT_BITS-1:0]              credit_total;
  logic                                input_valid;
  logic [63:0]                         input_data;
  logic [QUEUE_BITS-1:0]               write_pointer;
  logic [QUEUE_BITS-1:0]               read_pointer;
  logic [QUEUE_BITS:0]                 queue_count;
  logic                                queue_empty;
  logic                                queue_write;
  logic                                refill_read;
  logic                                refill_pending;
  logic [63:0]                         refill_data;
  logic [WINDOW_DEPTH-1:0]             slot_valid;
  logic [WINDOW_DEPTH-1:0]             slot_valid_next;
  logic [SLOT_BITS:0]                  free_slots;
  logic                                direct_write;
  logic [63:0]                         window_data;
  logic [WINDOW_DEPTH-1:0][63:0]       payload;

  // Input register, closed until the first credit
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= rx_valid && credit_granted;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= rx_data;
  end

  // Free window slots
  always_comb begin
    free_slots = '0;
    for (int s = 0; s < WINDOW_DEPTH; s++) begin
      free_slots = free_slots + {{SLOT_BITS{1'b0}}, !slot_valid[s]};
    end
  end

  // Lowest free slot
  always_comb begin
    window_write_slot = '0;
    for (int s = WINDOW_DEPTH - 1; s >= 0; s--) begin
      if (!slot_valid[s]) begin
        window_write_slot = SLOT_BITS'(s);
      end
    end
  end

  // Enqueue decision
  // A message goes straight to the window only behind an empty queue with no
  // refill read in flight. Otherwise it could overtake the refilled message.
  assign queue_empty  = (queue_count == '0);
  assign direct_write = input_valid && queue_empty && !refill_pending && (free_slots != '0);
  assign queue_write  = input_valid && !direct_write;

  // The slot for the refill data is held from the read onward
  assign refill_read  = !queue_empty && (free_slots > {{SLOT_BITS{1'b0}}, refill_pending});

  // Window write
  assign window_write      = refill_pending || direct_write;
  assign window_data       = refill_pending ? refill_data : input_data;
  assign window_write_bank = window_data[MSG_ADDR_LO + ADDR_BANK_LO +: BANK_BITS];
  assign window_write_set  = window_data[MSG_ADDR_LO + ADDR_SET_LO +: SET_BITS];

  // Ingress queue
  queue_sram queue (
    .clk          (clk),
    .write_enable (queue_write),
    .write_addr   (write_pointer),
    .write_data   (input_data),
    .read_enable  (refill_read),
    .read_addr    (read_pointer),
    .read_data    (refill_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer  <= '0;
      read_pointer   <= '0;
      queue_count    <= '0;
      refill_pending <= 1'b0;
    end else begin
      if (queue_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (refill_read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      queue_count    <= queue_count + queue_write - refill_read;
      refill_pending <= refill_read;
    end
  end

  // Slot valid bits
  // A picked slot is freed here at the end of RD, one cycle after the ordering
  // unit frees it, so a window write never lands on an entry still held there.
  always_comb begin
    slot_valid_next = slot_valid;
    if (pick_select) begin
      slot_valid_next[pick_slot] = 1'b0;
    end
    if (window_write) begin
      slot_valid_next[window_write_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= slot_valid_next;
    end
  end

  // Window payloads
  for (genvar s = 0; s < WINDOW_DEPTH; s++) begin : slot
    logic        load;
    logic        gated_clk;
    logic [63:0] message;

    assign load = window_write && (window_write_slot == SLOT_BITS'(s));

    clock_gate gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      message <= window_data;
    end

    assign payload[s] = message;
  end

  // Picked payload
  always_comb begin
    pick_data = '0;
    if (pick_select) begin
      pick_data = payload[pick_slot];
    end
  end

  // Credit return
  assign credit_total = credit_owed
                      + ((credit_enable && !credit_granted) ? CREDIT_BITS'(CREDIT_CAPACITY) : '0)
                      + {{(CREDIT_BITS - 1){1'b0}}, pick_select};

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_granted <= 1'b0;
      credit_owed    <= '0;
      rx_credit      <= 1'b0;
    end else begin
      if (credit_enable) begin
        credit_granted <= 1'b1;
      end
      rx_credit   <= (credit_total != '0);
      credit_owed <= credit_total - {{(CREDIT_BITS - 1){1'b0}}, (credit_total != '0)};
    end
  end

  // Queue overflow
  always @(posedge clk) begin
    if (!reset && queue_write && !refill_read) begin
      queue_bound: assert (queue_count < (QUEUE_BITS + 1)'(QUEUE_DEPTH));
    end
  end

  // Message without a credit
  // Credits owed plus messages held never exceed the capacity, so a message
  // that would reach it was sent on a credit the socket did not hold.
  always @(posedge clk) begin
    if (!reset && rx_valid && credit_granted) begin
      credit_held: assert (32'(credit_owed) + 32'(input_valid) + 32'(queue_count)
                           + 32'(refill_pending) + WINDOW_DEPTH - 32'(free_slots)
                           < CREDIT_CAPACITY);
    end
  end

endmodule
