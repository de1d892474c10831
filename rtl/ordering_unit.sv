// ----------------------------------------------------------------------------
// ordering_unit.sv    Window metadata, age matrix and oldest-first pick
// ----------------------------------------------------------------------------

module ordering_unit
  import emmett_pkg::*;
#(
  parameter  int WINDOW_DEPTH = 4,
  localparam int SLOT_BITS    = (WINDOW_DEPTH > 1) ? $clog2(WINDOW_DEPTH) : 1
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic [7:0]                    window_write,
  input  logic [7:0][SLOT_BITS-1:0]     window_write_slot,
  input  logic [7:0][2:0]               window_write_bank,
  input  logic [7:0][7:0]               window_write_set,
  input  logic                          egress_room,
  input  logic                          pick_enable,
  output logic                          pick_valid,
  output logic [2:0]                    pick_port,
  output logic [SLOT_BITS-1:0]          pick_slot,
  output logic [2:0]                    pick_bank,
  output logic [7:0]                    pick_set
);

  // Entry e is slot e % WINDOW_DEPTH of port e / WINDOW_DEPTH
  localparam int ENTRIES = PORTS * WINDOW_DEPTH;

  logic [ENTRIES-1:0]                            entry_write;
  logic [ENTRIES-1:0]                            entry_valid;
  logic [ENTRIES-1:0]                            entry_blocked;
  logic [ENTRIES-1:0][BANK_BITS-1:0]             entry_bank;
  logic [ENTRIES-1:0][SET_BITS-1:0]              entry_set;
  logic [ENTRIES-1:0][ENTRIES-1:0]               older;
  logic [ENTRIES-1:0]                            eligible;
  logic [ENTRIES-1:0]                            grant;
  logic [ENTRIES-1:0]                            taken;
  logic                                          room_registered;
  logic                                          pick_go;
  logic [READ_TO_WRITE-1:2]                      history_valid;
  logic [READ_TO_WRITE-1:2][BANK_BITS-1:0]       history_bank;
  logic                                          next_block_valid;
  logic [BANK_BITS-1:0]                          next_block_bank;
  logic [PORTS-1:0]                              write_blocked;
  logic [PORT_BITS-1:0]                          chosen_port;
  logic [SLOT_BITS-1:0]                          chosen_slot;
  logic [BANK_BITS-1:0]                          chosen_bank;
  logic [SET_BITS-1:0]                           chosen_set;

  // Window write decode
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_write[e] = window_write[e / WINDOW_DEPTH]
                    && (window_write_slot[e / WINDOW_DEPTH] == SLOT_BITS'(e % WINDOW_DEPTH));
    end
  end

  // Entry metadata
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_write[e]) begin
        entry_bank[e] <= window_write_bank[e / WINDOW_DEPTH];
        entry_set[e]  <= window_write_set[e / WINDOW_DEPTH];
      end
    end
  end

  // The valid bit clears at the end of the pick cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_write | (entry_valid & ~taken);
    end
  end

  // Age matrix
  // One bit for each pair of entries. older[i][j] is high when entry j
  // entered the window before entry i. Entries written in one cycle are
  // ordered by port number, which is the entry order, so the bit of a pair
  // is set to "lower entry older" when the higher one is written. The bits
  // need no reset because they are read only for valid entries.
  for (genvar i = 0; i < ENTRIES; i++) begin : row
    for (genvar j = i + 1; j < ENTRIES; j++) begin : column
      logic lower_older;

      always_ff @(posedge clk) begin
        if (entry_write[j]) begin
          lower_older <= 1'b1;
        end else if (entry_write[i]) begin
          lower_older <= 1'b0;
        end
      end

      assign older[j][i] = lower_older;
      assign older[i][j] = !lower_older;
    end

    assign older[i][i] = 1'b0;
  end

  // Pick history
  always_ff @(posedge clk) begin
    if (reset) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[READ_TO_WRITE-2:2], pick_valid};
    end
  end

  always_ff @(posedge clk) begin
    history_bank <= {history_bank[READ_TO_WRITE-2:2], pick_bank};
  end

  // Bank block
  // The lookup picked D cycles before a pick writes its bank in that pick's
  // read slot. The comparison is made a cycle early against the pick D-1
  // cycles back, to keep it out of the pick loop.
  assign next_block_valid = history_valid[READ_TO_WRITE-1];
  assign next_block_bank  = history_bank[READ_TO_WRITE-1];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      write_blocked[p] = next_block_valid && (window_write_bank[p] == next_block_bank);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_write[e]) begin
        entry_blocked[e] <= write_blocked[e / WINDOW_DEPTH];
      end else begin
        entry_blocked[e] <= next_block_valid && (entry_bank[e] == next_block_bank);
      end
    end
  end

  // Eligible entries
  assign eligible = entry_valid & ~entry_blocked;

  // Oldest eligible entry
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      grant[i] = eligible[i] && !(|(older[i] & eligible));
    end
  end

  // Egress room and enable
  always_ff @(posedge clk) begin
    if (reset) begin
      room_registered <= 1'b0;
    end else begin
      room_registered <= egress_room;
    end
  end

  assign pick_go = room_registered && pick_enable;
  assign taken   = grant & {ENTRIES{pick_go}};

  // Grant encode
  always_comb begin
    chosen_port = '0;
    chosen_slot = '0;
    chosen_bank = '0;
    chosen_set  = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      chosen_port = chosen_port | (PORT_BITS'(e / WINDOW_DEPTH) & {PORT_BITS{grant[e]}});
      chosen_slot = chosen_slot | (SLOT_BITS'(e % WINDOW_DEPTH) & {SLOT_BITS{grant[e]}});
      chosen_bank = chosen_bank | (entry_bank[e] & {BANK_BITS{grant[e]}});
      chosen_set  = chosen_set | (entry_set[e] & {SET_BITS{grant[e]}});
    end
  end

  // Pick registers
  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= pick_go && (|eligible);
    end
  end

  always_ff @(posedge clk) begin
    pick_port <= chosen_port;
    pick_slot <= chosen_slot;
    pick_bank <= chosen_bank;
    pick_set  <= chosen_set;
  end

  // Arrival times for the age order check
  // These registers feed only the assertion below, so synthesis removes them.
  logic [31:0] check_time;
  logic [31:0] check_arrival [ENTRIES];

  always @(posedge clk) begin
    if (reset) begin
      check_time <= '0;
    end else begin
      check_time <= check_time + 1'b1;
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_write[e]) begin
        check_arrival[e] <= check_time;
      end
    end
  end

  // Window age order within a port
  for (genvar i = 0; i < ENTRIES; i++) begin : order_check
    localparam int FIRST = (i / WINDOW_DEPTH) * WINDOW_DEPTH;

    always @(posedge clk) begin
      if (!reset && taken[i]) begin
        for (int j = FIRST; j < FIRST + WINDOW_DEPTH; j++) begin
          if (j != i && entry_valid[j] && entry_bank[j] == entry_bank[i]) begin
            window_order: assert (check_arrival[j] > check_arrival[i]);
          end
        end
      end
    end
  end

endmodule
