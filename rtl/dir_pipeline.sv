// ----------------------------------------------------------------------------
// dir_pipeline.sv    Directory read, correction, update and write
// ----------------------------------------------------------------------------

module dir_pipeline
  import emmett_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  // Lookup, RD cycle
  input  logic                    lookup_valid,
  input  logic [PORT_BITS-1:0]    lookup_port,
  input  logic [BANK_BITS-1:0]    lookup_bank,
  input  logic [SET_BITS-1:0]     lookup_set,
  input  logic [MSG_BITS-1:0]     lookup_msg,

  // Bank read data, RDD cycle
  input  logic [SET_WIDTH-1:0]    read_data_north,
  input  logic [SET_WIDTH-1:0]    read_data_south,

  // Bank writes, WR cycle
  output logic [BANKS-1:0]        bank_write_slot,
  output logic [BANKS-1:0]        bank_write_enable,
  output logic [SET_BITS-1:0]     bank_write_set,
  output logic [SET_WIDTH-1:0]    bank_write_data,
  output logic                    clear_busy,

  // Error injection
  input  logic                    inject_armed,
  input  logic [BANK_BITS-1:0]    inject_bank,
  input  logic [1:0]              inject_way,
  input  logic [5:0]              inject_bit_a,
  input  logic [5:0]              inject_bit_b,
  input  logic                    inject_bit_b_enable,
  output logic                    inject_applied,

  // Roles for the multicast, WR cycle
  output logic                    mc_valid,
  output logic [PORT_BITS-1:0]    mc_requester,
  output logic [TXN_TAG_BITS-1:0] mc_tag,
  output logic [ADDR_BITS-1:0]    mc_line_addr,
  output logic [ADDR_BITS-1:0]    mc_victim_addr,
  output logic [1:0]              mc_commit,
  output logic [1:0]              mc_forward,
  output logic [PORT_BITS-1:0]    mc_owner,
  output logic [PORTS-1:0]        mc_inv,
  output logic                    mc_mem_read,
  output logic                    mc_mem_wb,
  output logic [PORTS-1:0]        mc_binv,
  output logic                    mc_binv_owned,
  output logic                    mc_victim_wb,

  // Error events, WR cycle
  output logic                    event_correctable,
  output logic                    event_uncorrectable,
  output logic                    event_protocol,
  output logic                    event_fatal,
  output logic [BANK_BITS-1:0]    event_bank,
  output logic [SET_BITS-1:0]     event_set,
  output logic                    event_corrected_only
);

  localparam int CHECK_BITS  = WAY_BITS - WAY_DATA_BITS;
  localparam int WAY_HOME_LO = WAY_TAG_LO + TAG_BITS - PORT_BITS;

  // Decoded set, way w at index w, fields at the WAY_* positions
  typedef logic [WAYS-1:0][WAY_DATA_BITS-1:0] set_t;

  // ==========================================================================
  // RD: lookup register
  // ==========================================================================

  logic                    rdd_valid;
  logic [PORT_BITS-1:0]    rdd_port;
  logic [BANK_BITS-1:0]    rdd_bank;
  logic [SET_BITS-1:0]     rdd_set;
  logic [3:0]              rdd_opcode;
  logic [TXN_TAG_BITS-1:0] rdd_txn_tag;
  logic [ADDR_BITS-1:0]    rdd_addr;

  always_ff @(posedge clk) begin
    if (reset) begin
      rdd_valid <= 1'b0;
    end else begin
      rdd_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    rdd_port    <= lookup_port;
    rdd_bank    <= lookup_bank;
    rdd_set     <= lookup_set;
    rdd_opcode  <= lookup_msg[MSG_OPCODE_HI:MSG_OPCODE_LO];
    rdd_txn_tag <= lookup_msg[MSG_TAG_HI:MSG_TAG_LO];
    rdd_addr    <= lookup_msg[MSG_ADDR_HI:MSG_ADDR_LO];
  end

  // ==========================================================================
  // RDD: read merge and request decode
  // ==========================================================================

  logic                    cor_valid;
  logic [PORT_BITS-1:0]    cor_port;
  logic [BANK_BITS-1:0]    cor_bank;
  logic [SET_BITS-1:0]     cor_set;
  logic [TXN_TAG_BITS-1:0] cor_txn_tag;
  logic [ADDR_BITS-1:0]    cor_addr;
  logic [SET_WIDTH-1:0]    cor_stored;
  logic                    cor_get_shared;
  logic                    cor_get_modified;
  logic                    cor_put_shared;
  logic                    cor_put_modified;
  logic [PORTS-1:0]        cor_requester;
  logic [PORTS-1:0]        cor_home;

  always_ff @(posedge clk) begin
    if (reset) begin
      cor_valid <= 1'b0;
    end else begin
      cor_valid <= rdd_valid;
    end
  end

  // Only the bank that was read drives its row, so the rows are ORed
  always_ff @(posedge clk) begin
    cor_port         <= rdd_port;
    cor_bank         <= rdd_bank;
    cor_set          <= rdd_set;
    cor_txn_tag      <= rdd_txn_tag;
    cor_addr         <= rdd_addr;
    cor_stored       <= read_data_north | read_data_south;
    cor_get_shared   <= rdd_opcode == OP_GETS;
    cor_get_modified <= rdd_opcode == OP_GETM;
    cor_put_shared   <= rdd_opcode == OP_PUTS;
    cor_put_modified <= rdd_opcode == OP_PUTM;
    cor_requester    <= PORTS'(1) << rdd_port;
    cor_home         <= PORTS'(1) << rdd_addr[ADDR_BITS-1:ADDR_HOME_LO];
  end

  // ==========================================================================
  // COR: correction and bypass selects
  // ==========================================================================

  set_t                    decoded;
  logic [WAYS-1:0]         way_correctable;
  logic [WAYS-1:0]         way_uncorrectable;
  logic                    match_previous;
  logic                    match_write;
  logic                    match_history;

  logic                    upd_valid;
  logic [PORT_BITS-1:0]    upd_port;
  logic [BANK_BITS-1:0]    upd_bank;
  logic [SET_BITS-1:0]     upd_set;
  logic [TXN_TAG_BITS-1:0] upd_txn_tag;
  logic [ADDR_BITS-1:0]    upd_addr;
  logic                    upd_get_shared;
  logic                    upd_get_modified;
  logic                    upd_put_shared;
  logic                    upd_put_modified;
  logic [PORTS-1:0]        upd_requester;
  logic [PORTS-1:0]        upd_home;
  set_t                    upd_read_set;
  logic [WAYS-1:0]         upd_read_marks;
  logic                    upd_match_previous;
  logic                    upd_bypass_older;
  logic                    upd_read_correctable;
  logic                    upd_read_uncorrectable;

  logic                    wr_valid;
  logic                    wr_write;
  logic                    wr_inject;
  logic [BANK_BITS-1:0]    wr_bank;
  logic [SET_BITS-1:0]     wr_set;
  set_t                    wr_ways;
  logic [WAYS-1:0]         wr_marks;

  logic                    history_write;
  logic [BANK_BITS-1:0]    history_bank;
  logic [SET_BITS-1:0]     history_set;
  set_t                    history_ways;
  logic [WAYS-1:0]         history_marks;

  // Decoders
  for (genvar way = 0; way < WAYS; way++) begin : correction
    secded_decode decoder (
      .word          (cor_stored[way*WAY_BITS +: WAY_BITS]),
      .data          (decoded[way]),
      .correctable   (way_correctable[way]),
      .uncorrectable (way_uncorrectable[way])
    );
  end

  // Bypass matches on registered bank and set. The lookup now in UPD is
  // distance 1, whose write decision is not known until the end of this
  // cycle, so it is qualified in UPD. WR holds distance 2, history distance 3.
  assign match_previous = upd_valid & (upd_bank == cor_bank) & (upd_set == cor_set);
  assign match_write    = wr_write & (wr_bank == cor_bank) & (wr_set == cor_set);
  assign match_history  = history_write & (history_bank == cor_bank) & (history_set == cor_set);

  always_ff @(posedge clk) begin
    if (reset) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= cor_valid;
    end
  end

  always_ff @(posedge clk) begin
    upd_port               <= cor_port;
    upd_bank               <= cor_bank;
    upd_set                <= cor_set;
    upd_txn_tag            <= cor_txn_tag;
    upd_addr               <= cor_addr;
    upd_get_shared         <= cor_get_shared;
    upd_get_modified       <= cor_get_modified;
    upd_put_shared         <= cor_put_shared;
    upd_put_modified       <= cor_put_modified;
    upd_requester          <= cor_requester;
    upd_home               <= cor_home;
    upd_match_previous     <= match_previous;
    upd_bypass_older       <= match_write | match_history;
    upd_read_correctable   <= |way_correctable;
    upd_read_uncorrectable <= |way_uncorrectable;
    if (match_write) begin
      upd_read_set   <= wr_ways;
      upd_read_marks <= wr_marks;
    end else if (match_history) begin
      upd_read_set   <= history_ways;
      upd_read_marks <= history_marks;
    end else begin
      upd_read_set   <= decoded;
      upd_read_marks <= way_uncorrectable;
    end
  end

  // ==========================================================================
  // UPD: bypass, tag match, protocol action, victim, new set
  // ==========================================================================

  logic                take_previous;
  logic                bypassed;
  set_t                ways;
  logic [WAYS-1:0]     marks;
  logic [TAG_BITS-1:0] line_tag;
  logic                get;
  logic                put;
  logic                known;

  // Distance 1 bypass, the only mux in the loop
  assign take_previous = upd_match_previous & wr_write;
  assign bypassed      = take_previous | upd_bypass_older;
  assign ways          = take_previous ? wr_ways : upd_read_set;
  assign marks         = take_previous ? wr_marks : upd_read_marks;

  assign line_tag = upd_addr[ADDR_BITS-1:ADDR_TAG_LO];
  assign get      = upd_get_shared | upd_get_modified;
  assign put      = upd_put_shared | upd_put_modified;
  assign known    = get | put;

  // Per-way terms are formed for both candidate sets and selected after the
  // tag compare, which keeps the bypass select out of series with it.
  set_t                        source_ways  [2];
  logic [WAYS-1:0]             source_marks [2];
  logic [1:0][WAYS-1:0]        source_hit;
  logic [1:0][WAYS-1:0]        source_requester_in;
  logic [1:0][WAYS-1:0]        source_owner_is_home;
  logic [1:0][WAYS-1:0]        source_removable;
  logic [1:0][WAYS-1:0]        source_changes;

  assign source_ways[0]  = upd_read_set;
  assign source_marks[0] = upd_read_marks;
  assign source_ways[1]  = wr_ways;
  assign source_marks[1] = wr_marks;

  for (genvar source = 0; source < 2; source++) begin : candidate
    for (genvar way = 0; way < WAYS; way++) begin : terms
      logic [PORTS-1:0] way_sharers;
      logic             way_owned;

      assign way_sharers = source_ways[source][way][WAY_SHARER_LO +: PORTS];
      assign way_owned   = source_ways[source][way][WAY_OWNED];

      assign source_hit[source][way]           = source_ways[source][way][WAY_VALID]
                                               & ~source_marks[source][way]
                                               & (source_ways[source][way][WAY_TAG_LO +: TAG_BITS] == line_tag);
      assign source_requester_in[source][way]  = |(way_sharers & upd_requester);
      assign source_owner_is_home[source][way] = |(way_sharers & upd_home);
      assign source_removable[source][way]     = put
                                               & source_requester_in[source][way]
                                               & ~(way_owned & upd_put_shared);
      assign source_changes[source][way]       = (upd_get_shared & ~source_requester_in[source][way])
                                               | (upd_get_modified & ~(way_owned & source_requester_in[source][way]))
                                               | source_removable[source][way];
    end
  end

  logic [WAYS-1:0] hit;
  logic [WAYS-1:0] owned;
  logic [WAYS-1:0] requester_in;
  logic [WAYS-1:0] owner_is_home;
  logic [WAYS-1:0] removable;
  logic [WAYS-1:0] changes;

  assign hit           = take_previous ? source_hit[1] : source_hit[0];
  assign requester_in  = take_previous ? source_requester_in[1] : source_requester_in[0];
  assign owner_is_home = take_previous ? source_owner_is_home[1] : source_owner_is_home[0];
  assign removable     = take_previous ? source_removable[1] : source_removable[0];
  assign changes       = take_previous ? source_changes[1] : source_changes[0];

  // Fields of the selected set
  logic [WAYS-1:0]             valid_ways;
  logic [WAYS-1:0][PORTS-1:0]  sharers;
  logic [WAYS-1:0][1:0]        pointers;
  logic [WAYS-1:0]             victim_owner_is_home;

  for (genvar way = 0; way < WAYS; way++) begin : fields
    assign valid_ways[way]           = ways[way][WAY_VALID];
    assign owned[way]                = ways[way][WAY_OWNED];
    assign sharers[way]              = ways[way][WAY_SHARER_LO +: PORTS];
    assign pointers[way]             = ways[way][WAY_REPL_LO +: 2];
    assign victim_owner_is_home[way] = sharers[way][ways[way][WAY_HOME_LO +: PORT_BITS]];
  end

  // State of the hit way
  logic                 any_hit;
  logic                 any_mark;
  logic                 hit_owned;
  logic                 hit_requester_in;
  logic                 hit_owner_is_home;
  logic [PORTS-1:0]     hit_sharers;
  logic [PORT_BITS-1:0] hit_owner;

  always_comb begin
    hit_sharers = '0;
    for (int way = 0; way < WAYS; way++) begin
      hit_sharers = hit_sharers | (sharers[way] & {PORTS{hit[way]}});
    end
  end

  always_comb begin
    hit_owner = '0;
    for (int port = 0; port < PORTS; port++) begin
      hit_owner = hit_owner | (PORT_BITS'(port) & {PORT_BITS{hit_sharers[port]}});
    end
  end

  assign any_hit           = |hit;
  assign any_mark          = |marks;
  assign hit_owned         = |(hit & owned);
  assign hit_requester_in  = |(hit & requester_in);
  assign hit_owner_is_home = |(hit & owner_is_home);

  // Victim, first free way or the pointer's way
  logic [WAYS-1:0]            first_free;
  logic [WAYS-1:0]            pointed;
  logic [WAYS-1:0]            victim;
  logic                       full;
  logic [1:0]                 next_pointer;
  logic [WAY_DATA_BITS-1:0]   victim_way;
  logic                       victim_owned;
  logic [PORTS-1:0]           victim_sharers;
  logic                       victim_writeback;

  assign first_free[0] = ~valid_ways[0];
  assign first_free[1] = valid_ways[0] & ~valid_ways[1];
  assign first_free[2] = valid_ways[0] & valid_ways[1] & ~valid_ways[2];
  assign first_free[3] = valid_ways[0] & valid_ways[1] & valid_ways[2] & ~valid_ways[3];
  assign full          = &valid_ways;
  assign pointed       = WAYS'(1) << pointers[0];
  assign victim        = full ? pointed : first_free;
  assign next_pointer  = pointers[0] + 2'd1;

  always_comb begin
    victim_way = '0;
    for (int way = 0; way < WAYS; way++) begin
      victim_way = victim_way | (ways[way] & {WAY_DATA_BITS{pointed[way]}});
    end
  end

  assign victim_owned     = victim_way[WAY_OWNED];
  assign victim_sharers   = victim_way[WAY_SHARER_LO +: PORTS];
  assign victim_writeback = victim_owned & ~(|(pointed & victim_owner_is_home));

  // Action
  logic fatal;
  logic serve;
  logic allocate;
  logic evict;
  logic write;
  logic protocol_error;

  assign fatal          = upd_valid & known & ~any_hit & any_mark;
  assign serve          = upd_valid & known & ~fatal;
  assign allocate       = upd_valid & get & ~any_hit & ~any_mark;
  assign evict          = allocate & full;
  assign write          = allocate | (upd_valid & |(hit & changes));
  assign protocol_error = upd_valid & (~known | (any_hit & hit_owned & hit_requester_in & ~upd_put_modified));

  // New set. Marks travel unchanged, because a set with a marked way never
  // allocates. The hit way and the allocated way never coincide.
  set_t next_ways;

  for (genvar way = 0; way < WAYS; way++) begin : update
    logic             place;
    logic [PORTS-1:0] remaining;
    logic             updated_valid;
    logic             updated_owned;
    logic [PORTS-1:0] updated_sharers;
    logic             next_valid;
    logic             next_owned;
    logic [PORTS-1:0] next_sharers;

    assign place     = allocate & victim[way];
    assign remaining = sharers[way] & ~upd_requester;

    // Way as it would be if this request hits it
    assign updated_valid   = removable[way] ? |remaining : valid_ways[way];
    assign updated_owned   = upd_get_modified ? 1'b1
                           : removable[way]   ? 1'b0
                           : upd_get_shared   ? owned[way] & requester_in[way]
                           :                    owned[way];
    assign updated_sharers = upd_get_modified ? upd_requester
                           : removable[way]   ? remaining
                           : upd_get_shared   ? sharers[way] | upd_requester
                           :                    sharers[way];

    assign next_valid   = hit[way] ? updated_valid   : place | valid_ways[way];
    assign next_owned   = hit[way] ? updated_owned   : place ? upd_get_modified : owned[way];
    assign next_sharers = hit[way] ? updated_sharers : place ? upd_requester : sharers[way];

    // Every unmarked way holds the set's pointer and zero reserved bits, so
    // an allocation into a free way leaves both fields as they are.
    assign next_ways[way][WAY_VALID]              = next_valid;
    assign next_ways[way][WAY_OWNED]              = next_owned;
    assign next_ways[way][WAY_SHARER_LO +: PORTS] = next_sharers;
    assign next_ways[way][WAY_TAG_LO +: TAG_BITS] = place ? line_tag : ways[way][WAY_TAG_LO +: TAG_BITS];
    assign next_ways[way][WAY_REPL_LO +: 2]       = evict ? next_pointer : pointers[way];
    assign next_ways[way][WAY_REPL_LO-1:0]        = ways[way][WAY_REPL_LO-1:0];
  end

  // Roles
  logic [1:0]       commit;
  logic [1:0]       forward;
  logic [PORTS-1:0] invalidate;
  logic             memory_read;
  logic             memory_writeback;
  logic             forward_line;

  assign forward_line = any_hit & hit_owned & ~hit_requester_in;

  always_comb begin
    commit = COMMIT_NONE;
    if (upd_get_shared) begin
      commit = COMMIT_S;
    end
    if (upd_get_modified) begin
      commit = COMMIT_M;
    end
    if (put) begin
      commit = COMMIT_PUT;
    end
  end

  always_comb begin
    forward = FORWARD_NONE;
    if (forward_line && upd_get_shared) begin
      forward = FORWARD_S;
    end
    if (forward_line && upd_get_modified) begin
      forward = FORWARD_M;
    end
  end

  assign invalidate       = hit_sharers & ~upd_requester & {PORTS{upd_get_modified & ~hit_owned}};
  assign memory_read      = get & ~(any_hit & hit_owned);
  assign memory_writeback = any_hit & hit_owned & ~hit_owner_is_home
                          & ((upd_get_shared & ~hit_requester_in) | (upd_put_modified & hit_requester_in));

  always_ff @(posedge clk) begin
    if (reset) begin
      mc_valid <= 1'b0;
    end else begin
      mc_valid <= serve;
    end
  end

  always_ff @(posedge clk) begin
    mc_requester   <= upd_port;
    mc_tag         <= upd_txn_tag;
    mc_line_addr   <= upd_addr;
    mc_victim_addr <= {victim_way[WAY_TAG_LO +: TAG_BITS], upd_set, upd_bank};
    mc_commit      <= commit;
    mc_forward     <= forward;
    mc_owner       <= hit_owner;
    mc_inv         <= invalidate;
    mc_mem_read    <= memory_read;
    mc_mem_wb      <= memory_writeback;
    mc_binv        <= victim_sharers & {PORTS{evict}};
    mc_binv_owned  <= evict & victim_owned;
    mc_victim_wb   <= evict & victim_writeback;
  end

  // Error events
  logic read_correctable;

  assign read_correctable = upd_valid & ~bypassed & upd_read_correctable;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_correctable    <= 1'b0;
      event_uncorrectable  <= 1'b0;
      event_protocol       <= 1'b0;
      event_fatal          <= 1'b0;
      event_corrected_only <= 1'b0;
    end else begin
      event_correctable    <= read_correctable;
      event_uncorrectable  <= (upd_valid & ~bypassed & upd_read_uncorrectable) | fatal;
      event_protocol       <= protocol_error;
      event_fatal          <= fatal;
      event_corrected_only <= read_correctable & ~write & ~fatal;
    end
  end

  always_ff @(posedge clk) begin
    event_bank <= upd_bank;
    event_set  <= upd_set;
  end

  // Injection goes to the next request write of the armed bank. The write
  // now in WR clears the arm at the end of this cycle, so it excludes this one.
  logic inject_next;

  assign inject_next = inject_armed & ~wr_inject & write & (upd_bank == inject_bank);

  // Write stage register, which is also the distance 1 bypass source
  always_ff @(posedge clk) begin
    if (reset) begin
      wr_valid  <= 1'b0;
      wr_write  <= 1'b0;
      wr_inject <= 1'b0;
    end else begin
      wr_valid  <= upd_valid;
      wr_write  <= write;
      wr_inject <= inject_next;
    end
  end

  always_ff @(posedge clk) begin
    wr_bank  <= upd_bank;
    wr_set   <= upd_set;
    wr_ways  <= next_ways;
    wr_marks <= marks;
  end

  // ==========================================================================
  // WR: encode, injection, bank write, directory clear
  // ==========================================================================

  logic [SET_WIDTH-1:0] encoded;
  logic [SET_WIDTH-1:0] inject_mask;
  logic [SET_BITS-1:0]  clear_set;

  // A marked way is stored with check bits 0 and 1 inverted, so that it
  // decodes as uncorrectable again and keeps its mark.
  for (genvar way = 0; way < WAYS; way++) begin : encoding
    logic [CHECK_BITS-1:0] check;

    secded_encode encoder (
      .data  (wr_ways[way]),
      .check (check)
    );

    assign encoded[way*WAY_BITS +: WAY_BITS] = {check ^ {5'b0, {2{wr_marks[way]}}}, wr_ways[way]};
  end

  // Injection
  assign inject_applied = wr_inject;

  for (genvar way = 0; way < WAYS; way++) begin : injection
    for (genvar bit_index = 0; bit_index < WAY_BITS; bit_index++) begin : flip
      assign inject_mask[way*WAY_BITS + bit_index] = wr_inject
                                                   & (inject_way == way)
                                                   & ((inject_bit_a == bit_index)
                                                   | (inject_bit_b_enable & (inject_bit_b == bit_index)));
    end
  end

  // Directory clear after reset, all banks at once
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_busy <= 1'b1;
      clear_set  <= '0;
    end else if (clear_busy) begin
      clear_set <= clear_set + 1'b1;
      if (clear_set == SET_BITS'(SETS - 1)) begin
        clear_busy <= 1'b0;
      end
    end
  end

  // An empty set encodes to all zeros
  for (genvar bank = 0; bank < BANKS; bank++) begin : write_select
    assign bank_write_slot[bank]   = clear_busy | (wr_valid & (wr_bank == bank));
    assign bank_write_enable[bank] = clear_busy | (wr_write & (wr_bank == bank));
  end

  assign bank_write_set  = clear_busy ? clear_set : wr_set;
  assign bank_write_data = clear_busy ? '0 : encoded ^ inject_mask;

  // History, distance 3 bypass source
  always_ff @(posedge clk) begin
    if (reset) begin
      history_write <= 1'b0;
    end else begin
      history_write <= wr_write;
    end
  end

  always_ff @(posedge clk) begin
    history_bank  <= wr_bank;
    history_set   <= wr_set;
    history_ways  <= wr_ways;
    history_marks <= wr_marks;
  end

endmodule
