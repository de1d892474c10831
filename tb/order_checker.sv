// ----------------------------------------------------------------------------
// order_checker.sv    Replay of egress streams against the model
// ----------------------------------------------------------------------------

package order_checker;

  import reference_model::*;

  localparam int SEARCH_NODES = 512;
  localparam int REPORT_LIMIT = 12;

  typedef struct {
    request_t        request;
    int              send_cycle;
    int              first_cycle;
    int              last_cycle;
    messages_t       observed;
    logic [7:0]      ports;
    logic [7:0][15:0] first_index;
    logic [7:0][15:0] position;
    logic [7:0][15:0] clock;
    int              order;
    logic            ordered;
    logic            unsure;
  } record_t;

  // Search node: requests applied so far and the set they leave
  typedef struct packed {
    logic [15:0]  base;
    logic [127:0] applied;
    set_t         state;
    logic [15:0]  protocol;
    logic [15:0]  uncorrectable;
    logic [15:0]  correctable;
    logic [15:0]  fatal_bypassed;
  } node_t;

  typedef struct {
    int      protocol_low;
    int      protocol_high;
    int      uncorrectable_low;
    int      uncorrectable_high;
    int      correctable_low;
    int      correctable_high;
    int      ordered [PORTS];
    int      requests;
    int      fatal_id;
    logic    valid;
  } summary_t;

  class stream_checker;
    record_t    records [$];
    int         id_of [PORTS][4096];
    logic [63:0] stream_word [PORTS][$];
    int         stream_cycle [PORTS][$];
    int         stream_owner [PORTS][$];
    int         errors;
    int         printed;
    string      name;

    function new(string label);
      name = label;
      errors = 0;
      printed = 0;
      start();
    endfunction

    // ========================================================================
    // Collection
    // ========================================================================

    function void start();
      records.delete();
      for (int p = 0; p < PORTS; p++) begin
        stream_word[p].delete();
        stream_cycle[p].delete();
        stream_owner[p].delete();
        for (int t = 0; t < 4096; t++)
          id_of[p][t] = -1;
      end
    endfunction

    function void error(string text);
      errors++;
      if (printed < REPORT_LIMIT)
        $display("ERROR %s: %s", name, text);
      printed++;
    endfunction

    function int add(request_t request, int cycle);
      record_t record;
      record.request = request;
      record.send_cycle = cycle;
      record.first_cycle = -1;
      record.last_cycle = -1;
      record.observed = '0;
      record.ports = '0;
      record.first_index = '0;
      record.position = '0;
      record.clock = '0;
      record.order = -1;
      record.ordered = 1'b0;
      record.unsure = 1'b0;
      if (id_of[request.port][request.tag] >= 0)
        error($sformatf("tag %0d of port %0d used twice in one epoch", request.tag, request.port));
      id_of[request.port][request.tag] = records.size();
      records.push_back(record);
      return records.size() - 1;
    endfunction

    function void observe(int port, logic [63:0] word, int cycle);
      int id;
      int slot;
      id = id_of[word[59:57]][word[56:45]];
      if (id < 0) begin
        error($sformatf("port %0d cycle %0d: message %s belongs to no request of this epoch", port, cycle, message_text(word)));
        return;
      end
      if (word[4:0] != 5'b0)
        error($sformatf("port %0d cycle %0d: reserved bits set in %016h", port, cycle, word));
      if (records[id].first_cycle < 0)
        records[id].first_cycle = cycle;
      records[id].last_cycle = cycle;
      slot = records[id].observed.count[port];
      if (slot == 2) begin
        error($sformatf("port %0d cycle %0d: third message %s for one request", port, cycle, message_text(word)));
        return;
      end
      if (slot == 1 && stream_owner[port][stream_owner[port].size() - 1] != id)
        error($sformatf("port %0d cycle %0d: messages of request p%0d tag %0d are not adjacent", port, cycle, word[59:57], word[56:45]));
      if (slot == 0)
        records[id].first_index[port] = 16'(stream_word[port].size());
      records[id].observed.message[port][slot] = word;
      records[id].observed.count[port] = 2'(slot + 1);
      records[id].ports[port] = 1'b1;
      stream_word[port].push_back(word);
      stream_cycle[port].push_back(cycle);
      stream_owner[port].push_back(id);
    endfunction

    function string describe(int id);
      return $sformatf("%s p%0d tag%0d %010h (sent %0d)", request_name(records[id].request.opcode), records[id].request.port,
                       records[id].request.tag, records[id].request.address, records[id].send_cycle);
    endfunction

    // ========================================================================
    // One order for all ports
    // ========================================================================

    // Requests are taken when their messages head every stream they are in. The vector clock of each
    // request then tells which earlier requests must precede it in any order that the streams allow.
    function int structural_replay(ref int replay[$]);
      int        head [PORTS];
      int        total;
      int        done;
      logic      progress;
      logic [7:0][15:0] latest [PORTS];

      total = 0;
      for (int p = 0; p < PORTS; p++) begin
        head[p] = 0;
        total += stream_word[p].size();
        latest[p] = '0;
      end
      done = 0;
      progress = 1'b1;
      while (progress) begin
        progress = 1'b0;
        for (int p = 0; p < PORTS; p++) begin
          while (head[p] < stream_word[p].size()) begin
            int   id;
            logic ready;
            logic [7:0][15:0] clock;
            id = stream_owner[p][head[p]];
            ready = 1'b1;
            for (int q = 0; q < PORTS; q++)
              if (records[id].ports[q] && head[q] != int'(records[id].first_index[q]))
                ready = 1'b0;
            if (!ready)
              break;
            clock = '0;
            for (int q = 0; q < PORTS; q++)
              if (records[id].ports[q])
                for (int r = 0; r < PORTS; r++)
                  if (latest[q][r] > clock[r])
                    clock[r] = latest[q][r];
            for (int q = 0; q < PORTS; q++)
              if (records[id].ports[q]) begin
                head[q] += records[id].observed.count[q];
                clock[q] = 16'(head[q]);
                records[id].position[q] = 16'(head[q]);
              end
            for (int q = 0; q < PORTS; q++)
              if (records[id].ports[q])
                latest[q] = clock;
            records[id].clock = clock;
            records[id].order = replay.size();
            replay.push_back(id);
            for (int q = 0; q < PORTS; q++)
              done += int'(records[id].observed.count[q]);
            progress = 1'b1;
          end
        end
      end
      if (done != total) begin
        string text;
        text = "no single order explains the streams; heads:";
        for (int p = 0; p < PORTS; p++)
          if (head[p] < stream_word[p].size())
            text = {text, $sformatf(" port %0d cycle %0d %s;", p, stream_cycle[p][head[p]], message_text(stream_word[p][head[p]]))};
        error(text);
      end
      return done == total;
    endfunction

    function logic precedes(int first, int second);
      for (int p = 0; p < PORTS; p++)
        if (records[first].ports[p] && records[first].position[p] <= records[second].clock[p])
          return 1'b1;
      return 1'b0;
    endfunction

    // ========================================================================
    // Requests of one port to one bank keep their arrival order
    // ========================================================================

    function void arrival_order();
      for (int p = 0; p < PORTS; p++) begin
        int latest [BANKS];
        for (int b = 0; b < BANKS; b++)
          latest[b] = -1;
        for (int k = 0; k < stream_owner[p].size(); k++) begin
          int id;
          int bank;
          id = stream_owner[p][k];
          if (records[id].request.port != 3'(p) || int'(records[id].first_index[p]) != k)
            continue;
          bank = bank_of(records[id].request.address);
          if (records[id].send_cycle < latest[bank])
            error($sformatf("port %0d bank %0d: %s ordered after a request sent at %0d", p, bank, describe(id), latest[bank]));
          else
            latest[bank] = records[id].send_cycle;
        end
      end
    endfunction

    // ========================================================================
    // Model search, one set at a time
    // ========================================================================

    // Finds an order of the set's requests that keeps every precedence of the streams and in which
    // the model predicts each request's messages. Orders that leave the same state are merged.
    function logic search_set(int members[$], int fatal_id, ref summary_t summary, input logic [15:0] set_key);
      logic [63:0] predecessors [$];
      node_t       level [$];
      node_t       next_level [$];
      node_t       start_node;
      int          count;
      logic        truncated;
      int          low [3];
      int          high [3];
      logic        fatal_found;

      count = members.size();
      for (int i = 0; i < count; i++) begin
        logic [63:0] mask;
        mask = '0;
        for (int k = 0; k < 64; k++)
          if (i - 64 + k >= 0)
            mask[k] = precedes(members[i - 64 + k], members[i]);
        predecessors.push_back(mask);
      end

      start_node = '0;
      start_node.applied[63:0] = '1;
      level.push_back(start_node);
      truncated = 1'b0;

      for (int step = 0; step < count; step++) begin
        next_level.delete();
        foreach (level[n]) begin
          for (int offset = 0; offset < 64; offset++) begin
            int       i;
            set_t     state;
            outcome_t outcome;
            node_t    child;
            logic     seen;
            i = int'(level[n].base) + offset;
            if (i >= count)
              break;
            if (level[n].applied[64 + offset])
              continue;
            if (((~level[n].applied[offset +: 64]) & predecessors[i]) != 64'b0)
              continue;
            lookup(records[members[i]].request, level[n].state, state, outcome);
            if ((outcome.fatal && !records[members[i]].ordered) || outcome.messages != records[members[i]].observed)
              continue;
            if (outcome.lost_injection)
              error($sformatf("%s was to take the injection but changes nothing", describe(members[i])));
            child = level[n];
            child.applied[64 + offset] = 1'b1;
            while (child.applied[64]) begin
              child.applied = child.applied >> 1;
              child.base = child.base + 16'd1;
            end
            child.state = state;
            child.protocol = child.protocol + 16'(outcome.protocol);
            child.uncorrectable = child.uncorrectable + 16'(outcome.uncorrectable);
            child.correctable = child.correctable + 16'(outcome.correctable);
            child.fatal_bypassed = child.fatal_bypassed + 16'(outcome.fatal && outcome.bypassed);
            seen = 1'b0;
            foreach (next_level[m])
              if (next_level[m] == child) begin
                seen = 1'b1;
                break;
              end
            if (!seen) begin
              if (next_level.size() < SEARCH_NODES)
                next_level.push_back(child);
              else
                truncated = 1'b1;
            end
          end
        end
        if (next_level.size() == 0) begin
          report_dead_end(members, level[0], set_key, step);
          return 1'b0;
        end
        level = next_level;
      end

      if (truncated)
        $display("NOTE %s: set %03h search kept %0d orders at most", name, set_key, SEARCH_NODES);

      // Counts over the orders that remain
      low = '{1 << 30, 1 << 30, 1 << 30};
      high = '{0, 0, 0};
      fatal_found = 1'b0;
      foreach (level[n]) begin
        int value [3];
        int extra;
        value = '{int'(level[n].protocol), int'(level[n].uncorrectable), int'(level[n].correctable)};
        extra = int'(level[n].fatal_bypassed);

        // A fatal request taken from the bypass reads no SRAM, and the specification leaves open whether it counts
        if (fatal_id >= 0) begin
          set_t     state;
          outcome_t outcome;
          lookup(records[fatal_id].request, level[n].state, state, outcome);
          if (outcome.fatal) begin
            fatal_found = 1'b1;
            value[1] = value[1] + int'(outcome.uncorrectable);
            value[2] = value[2] + int'(outcome.correctable);
            extra = extra + int'(outcome.bypassed);
          end
        end
        for (int k = 0; k < 3; k++) begin
          if (value[k] < low[k])
            low[k] = value[k];
          if (value[k] + (k == 1 ? extra : 0) > high[k])
            high[k] = value[k] + (k == 1 ? extra : 0);
        end
      end
      summary.protocol_low += low[0];
      summary.protocol_high += high[0];
      summary.uncorrectable_low += low[1];
      summary.uncorrectable_high += high[1];
      summary.correctable_low += low[2];
      summary.correctable_high += high[2];
      if (fatal_id >= 0 && !fatal_found)
        error($sformatf("%s got no messages, but the model does not find it fatal", describe(fatal_id)));
      return 1'b1;
    endfunction

    function void report_dead_end(int members[$], node_t node, logic [15:0] set_key, int step);
      int shown;
      error($sformatf("set %03h (bank %0d set %0d): no order of its %0d requests matches the model after %0d of them",
                      set_key, set_key[2:0], set_key[10:3], members.size(), step));
      if (printed > REPORT_LIMIT)
        return;
      for (int w = 0; w < WAYS; w++)
        $display("  way %0d valid %0d owned %0d sharers %08b tag %07h marked %0d stored %0d", w, node.state.way[w].valid,
                 node.state.way[w].owned, node.state.way[w].sharers, node.state.way[w].tag, node.state.marked[w], node.state.stored[w]);
      $display("  pointer %0d", node.state.pointer);
      shown = 0;
      for (int offset = 0; offset < 64 && shown < 4; offset++) begin
        int       i;
        set_t     state;
        outcome_t outcome;
        i = int'(node.base) + offset;
        if (i >= members.size())
          break;
        if (node.applied[64 + offset])
          continue;
        lookup(records[members[i]].request, node.state, state, outcome);
        $display("  candidate %s", describe(members[i]));
        $display("    expected%s%s", messages_text(outcome.messages), outcome.fatal ? " (fatal)" : "");
        $display("    observed%s (first at %0d)", messages_text(records[members[i]].observed), records[members[i]].first_cycle);
        shown++;
      end
    endfunction

    // ========================================================================
    // End of an epoch
    // ========================================================================

    // In a complete epoch every request was ordered and its messages sent, so the model applies. Otherwise
    // a clk reset cut the epoch, and only the order of what was seen is checked. Beside a fatal request the
    // bench marks as ordered the silent requests that were picked before a served one, and the model must
    // then find each of them fatal.
    function summary_t finish(logic complete, int fatal_id);
      summary_t summary;
      int       replay [$];
      int       by_set [int][$];

      summary.protocol_low = 0;
      summary.protocol_high = 0;
      summary.uncorrectable_low = 0;
      summary.uncorrectable_high = 0;
      summary.correctable_low = 0;
      summary.correctable_high = 0;
      summary.requests = records.size();
      summary.fatal_id = fatal_id;
      summary.valid = 1'b0;
      for (int p = 0; p < PORTS; p++)
        summary.ordered[p] = 0;

      if (!structural_replay(replay))
        return summary;
      arrival_order();
      if (!complete) begin
        summary.valid = 1'b1;
        return summary;
      end

      // Commit for every request, except reserved and fatal ones
      foreach (records[id]) begin
        if (!is_request(records[id].request.opcode)) begin
          if (records[id].ports != 8'h00)
            error($sformatf("%s with a reserved opcode got messages", describe(id)));

          // Beside a fatal request only those sent before it are surely ordered, and a few after it may be
          if (fatal_id < 0 || records[id].send_cycle < records[fatal_id].send_cycle) begin
            summary.protocol_low++;
            summary.protocol_high++;
            summary.ordered[records[id].request.port]++;
          end
          else if (records[id].send_cycle <= records[fatal_id].send_cycle + 5)
            summary.protocol_high++;
        end
        else if (id == fatal_id) begin
          if (records[id].ports != 8'h00)
            error($sformatf("fatal %s got messages", describe(id)));
          summary.ordered[records[id].request.port]++;
        end
        else if (records[id].ports == 8'h00) begin
          if (fatal_id < 0)
            error($sformatf("%s got no messages", describe(id)));
          else if (records[id].ordered)
            summary.ordered[records[id].request.port]++;
        end
        else
          summary.ordered[records[id].request.port]++;
      end

      // Group by set in the order found, silent ordered requests last with no precedence
      foreach (replay[k])
        by_set[int'(set_index(records[replay[k]].request.address))].push_back(replay[k]);
      foreach (records[id])
        if (fatal_id >= 0 && id != fatal_id && records[id].ordered && records[id].ports == 8'h00 && is_request(records[id].request.opcode))
          by_set[int'(set_index(records[id].request.address))].push_back(id);
      if (fatal_id >= 0 && !by_set.exists(int'(set_index(records[fatal_id].request.address))))
        by_set[int'(set_index(records[fatal_id].request.address))] = {};
      foreach (by_set[key]) begin
        int local_fatal;
        local_fatal = fatal_id >= 0 && int'(set_index(records[fatal_id].request.address)) == key ? fatal_id : -1;
        if (!search_set(by_set[key], local_fatal, summary, 16'(key)))
          return summary;
      end
      summary.valid = 1'b1;
      return summary;
    endfunction
  endclass

endpackage
