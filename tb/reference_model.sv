// ----------------------------------------------------------------------------
// reference_model.sv    Directory reference model of the hub
// ----------------------------------------------------------------------------

package reference_model;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int PORTS           = 8;
  localparam int BANKS           = 8;
  localparam int WAYS            = 4;
  localparam int WINDOW_DEPTH    = 7;
  localparam int INGRESS_CREDITS = 64 + WINDOW_DEPTH;

  // Requests
  localparam logic [3:0] GET_S = 4'd1;
  localparam logic [3:0] GET_M = 4'd2;
  localparam logic [3:0] PUT_S = 4'd3;
  localparam logic [3:0] PUT_M = 4'd4;

  // Hub messages
  localparam logic [3:0] CMT_S    = 4'd1;
  localparam logic [3:0] CMT_M    = 4'd2;
  localparam logic [3:0] CMT_PUT  = 4'd3;
  localparam logic [3:0] FWD_S    = 4'd4;
  localparam logic [3:0] FWD_M    = 4'd5;
  localparam logic [3:0] INV      = 4'd6;
  localparam logic [3:0] MEM_RD   = 4'd7;
  localparam logic [3:0] MEM_WB   = 4'd8;
  localparam logic [3:0] CMT_S_RD = 4'd9;
  localparam logic [3:0] CMT_M_RD = 4'd10;
  localparam logic [3:0] CMT_S_WB = 4'd11;
  localparam logic [3:0] INV_RD   = 4'd12;
  localparam logic [3:0] BINV     = 4'd13;
  localparam logic [3:0] BINV_M   = 4'd14;

  // Stored copy of a way against its logical content
  localparam logic [1:0] STORED_CLEAN  = 2'd0;
  localparam logic [1:0] STORED_SINGLE = 2'd1;
  localparam logic [1:0] STORED_DOUBLE = 2'd2;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct packed {
    logic        valid;
    logic        owned;
    logic [7:0]  sharers;
    logic [28:0] tag;
  } way_t;

  // One set as the pipeline holds it, and what its SRAM copy adds
  typedef struct packed {
    logic [31:0]     write_cycle;
    logic [3:0][1:0] stored;
    logic [3:0]      marked;
    logic [1:0]      pointer;
    way_t [3:0]      way;
  } set_t;

  typedef struct packed {
    logic [3:0]  opcode;
    logic [2:0]  port;
    logic [11:0] tag;
    logic [39:0] address;
    logic [31:0] pick_cycle;
    logic        inject;
    logic [1:0]  inject_way;
    logic        inject_double;
  } request_t;

  // Messages of one request, at most two a port, victim first
  typedef struct packed {
    logic [7:0][1:0][63:0] message;
    logic [7:0][1:0]       count;
  } messages_t;

  typedef struct packed {
    messages_t messages;
    logic      fatal;
    logic      bypassed;
    logic      protocol;
    logic      correctable;
    logic      uncorrectable;
    logic      writes;
    logic      lost_injection;
  } outcome_t;

  // ==========================================================================
  // Field functions
  // ==========================================================================

  function automatic logic [2:0] bank_of(logic [39:0] address);
    return address[2:0];
  endfunction

  function automatic logic [7:0] set_of(logic [39:0] address);
    return address[10:3];
  endfunction

  function automatic logic [10:0] set_index(logic [39:0] address);
    return address[10:0];
  endfunction

  function automatic logic [2:0] home_of(logic [39:0] address);
    return address[39:37];
  endfunction

  function automatic logic is_request(logic [3:0] opcode);
    return opcode >= GET_S && opcode <= PUT_M;
  endfunction

  function automatic logic [63:0] message_word(logic [3:0] opcode, logic [2:0] source, logic [11:0] tag, logic [39:0] address);
    return {opcode, source, tag, address, 5'b0};
  endfunction

  function automatic string opcode_name(logic [3:0] opcode);
    case (opcode)
      CMT_S:    return "CMT_S";
      CMT_M:    return "CMT_M";
      CMT_PUT:  return "CMT_PUT";
      FWD_S:    return "FWD_S";
      FWD_M:    return "FWD_M";
      INV:      return "INV";
      MEM_RD:   return "MEM_RD";
      MEM_WB:   return "MEM_WB";
      CMT_S_RD: return "CMT_S_RD";
      CMT_M_RD: return "CMT_M_RD";
      CMT_S_WB: return "CMT_S_WB";
      INV_RD:   return "INV_RD";
      BINV:     return "BINV";
      BINV_M:   return "BINV_M";
      default:  return $sformatf("OP%0d", opcode);
    endcase
  endfunction

  function automatic string request_name(logic [3:0] opcode);
    case (opcode)
      GET_S:   return "GetS";
      GET_M:   return "GetM";
      PUT_S:   return "PutS";
      PUT_M:   return "PutM";
      default: return $sformatf("reserved%0d", opcode);
    endcase
  endfunction

  function automatic string message_text(logic [63:0] word);
    return $sformatf("%s src%0d tag%0d %010h", opcode_name(word[63:60]), word[59:57], word[56:45], word[44:5]);
  endfunction

  function automatic string messages_text(messages_t messages);
    string text;
    text = "";
    for (int port = 0; port < PORTS; port++)
      for (int slot = 0; slot < int'(messages.count[port]); slot++)
        text = {text, $sformatf(" [p%0d %s]", port, message_text(messages.message[port][slot]))};
    return text == "" ? " none" : text;
  endfunction

  function automatic void add_message(inout messages_t messages, input int port, input logic [63:0] word);
    messages.message[port][messages.count[port]] = word;
    messages.count[port] = messages.count[port] + 2'd1;
  endfunction

  // ==========================================================================
  // One lookup: the state that earlier requests left, the new state, the messages
  // ==========================================================================

  function automatic void lookup(input request_t request, input set_t current, output set_t next, output outcome_t outcome);
    set_t        view;
    way_t        line;
    way_t        victim;
    int          hit;
    int          slot;
    logic [2:0]  requester;
    logic [2:0]  home;
    logic [2:0]  owner;
    logic [2:0]  victim_home;
    logic [39:0] victim_address;
    logic [7:0]  others;

    outcome = '0;
    view = current;
    requester = request.port;
    home = home_of(request.address);

    // SRAM read, or the newest pending write when one of the three lookups before this one wrote the set.
    // Pick cycles are known only in directed cases. Zero means unknown, and the set is then read from the SRAM.
    outcome.bypassed = request.pick_cycle != 0 && current.write_cycle != 0 && request.pick_cycle > current.write_cycle
                       && request.pick_cycle - current.write_cycle <= 3;
    if (!outcome.bypassed) begin
      for (int w = 0; w < WAYS; w++) begin
        if (current.stored[w] == STORED_SINGLE)
          outcome.correctable = 1'b1;
        if (current.stored[w] == STORED_DOUBLE) begin
          outcome.uncorrectable = 1'b1;
          view.marked[w] = 1'b1;
        end
      end
    end
    next = view;

    // Reserved opcodes
    if (!is_request(request.opcode)) begin
      outcome.protocol = 1'b1;
      return;
    end

    // Tag match on good ways
    hit = -1;
    for (int w = 0; w < WAYS; w++)
      if (view.way[w].valid && !view.marked[w] && view.way[w].tag == request.address[39:11])
        hit = w;

    // A miss beside a marked way stops the hub
    if (hit < 0 && view.marked != 4'b0000) begin
      outcome.fatal = 1'b1;
      return;
    end

    line = hit >= 0 ? view.way[hit] : way_t'('0);
    owner = 3'd0;
    for (int s = 0; s < PORTS; s++)
      if (line.owned && line.sharers[s])
        owner = 3'(s);

    // Allocation and victim for a Get to a line in I
    slot = hit;
    if (hit < 0 && (request.opcode == GET_S || request.opcode == GET_M)) begin
      for (int w = WAYS - 1; w >= 0; w--)
        if (!view.way[w].valid)
          slot = w;
      if (slot < 0) begin
        slot = int'(view.pointer);
        victim = view.way[slot];
        victim_home = victim.tag[28:26];
        victim_address = {victim.tag, set_of(request.address), bank_of(request.address)};
        if (victim.owned) begin
          for (int s = 0; s < PORTS; s++)
            if (victim.sharers[s])
              add_message(outcome.messages, s, message_word(BINV_M, requester, request.tag, victim_address));
          if (!victim.sharers[victim_home])
            add_message(outcome.messages, victim_home, message_word(MEM_WB, requester, request.tag, victim_address));
        end
        else begin
          for (int s = 0; s < PORTS; s++)
            if (victim.sharers[s])
              add_message(outcome.messages, s, message_word(BINV, requester, request.tag, victim_address));
        end
        next.pointer = view.pointer + 2'd1;
      end
      next.way[slot] = '0;
      next.way[slot].valid = 1'b1;
      next.way[slot].tag = request.address[39:11];
    end

    // Actions on the requested line
    case (request.opcode)
      GET_S: begin
        if (!line.owned) begin
          next.way[slot].sharers[requester] = 1'b1;
          if (home == requester)
            add_message(outcome.messages, requester, message_word(CMT_S_RD, requester, request.tag, request.address));
          else begin
            add_message(outcome.messages, requester, message_word(CMT_S, requester, request.tag, request.address));
            add_message(outcome.messages, home, message_word(MEM_RD, requester, request.tag, request.address));
          end
        end
        else if (owner != requester) begin
          next.way[slot].owned = 1'b0;
          next.way[slot].sharers[requester] = 1'b1;
          add_message(outcome.messages, owner, message_word(FWD_S, requester, request.tag, request.address));
          add_message(outcome.messages, requester, message_word(home == requester ? CMT_S_WB : CMT_S, requester, request.tag, request.address));
          if (home != requester && home != owner)
            add_message(outcome.messages, home, message_word(MEM_WB, requester, request.tag, request.address));
        end
        else begin
          outcome.protocol = 1'b1;
          add_message(outcome.messages, requester, message_word(CMT_S, requester, request.tag, request.address));
        end
      end

      GET_M: begin
        if (!line.owned) begin
          others = line.sharers;
          others[requester] = 1'b0;
          for (int s = 0; s < PORTS; s++)
            if (others[s])
              add_message(outcome.messages, s, message_word(s == int'(home) ? INV_RD : INV, requester, request.tag, request.address));
          add_message(outcome.messages, requester, message_word(home == requester ? CMT_M_RD : CMT_M, requester, request.tag, request.address));
          if (home != requester && !others[home])
            add_message(outcome.messages, home, message_word(MEM_RD, requester, request.tag, request.address));
          next.way[slot].owned = 1'b1;
          next.way[slot].sharers = 8'h00;
          next.way[slot].sharers[requester] = 1'b1;
        end
        else if (owner != requester) begin
          add_message(outcome.messages, owner, message_word(FWD_M, requester, request.tag, request.address));
          add_message(outcome.messages, requester, message_word(CMT_M, requester, request.tag, request.address));
          next.way[slot].sharers = 8'h00;
          next.way[slot].sharers[requester] = 1'b1;
        end
        else begin
          outcome.protocol = 1'b1;
          add_message(outcome.messages, requester, message_word(CMT_M, requester, request.tag, request.address));
        end
      end

      PUT_S: begin
        if (hit >= 0 && line.owned && owner == requester)
          outcome.protocol = 1'b1;
        else if (hit >= 0 && !line.owned && line.sharers[requester]) begin
          next.way[slot].sharers[requester] = 1'b0;
          if (next.way[slot].sharers == 8'h00)
            next.way[slot] = '0;
        end
        add_message(outcome.messages, requester, message_word(CMT_PUT, requester, request.tag, request.address));
      end

      default: begin
        add_message(outcome.messages, requester, message_word(CMT_PUT, requester, request.tag, request.address));
        if (hit >= 0 && line.owned && owner == requester) begin
          next.way[slot] = '0;
          if (home != requester)
            add_message(outcome.messages, home, message_word(MEM_WB, requester, request.tag, request.address));
        end
        else if (hit >= 0 && !line.owned && line.sharers[requester]) begin
          next.way[slot].sharers[requester] = 1'b0;
          if (next.way[slot].sharers == 8'h00)
            next.way[slot] = '0;
        end
      end
    endcase

    // Write slot: only a change is written, with marks kept and the injection applied
    outcome.writes = next.way != view.way || next.pointer != view.pointer;
    if (outcome.writes) begin
      next.write_cycle = request.pick_cycle;
      for (int w = 0; w < WAYS; w++)
        next.stored[w] = next.marked[w] ? STORED_DOUBLE : STORED_CLEAN;
      if (request.inject && next.stored[request.inject_way] != STORED_DOUBLE)
        next.stored[request.inject_way] = request.inject_double ? STORED_DOUBLE : STORED_SINGLE;
    end
    else
      outcome.lost_injection = request.inject;
  endfunction

endpackage
