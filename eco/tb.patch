# ----------------------------------------------------------------------------
# tb.patch    Testbench and reference model of the scrub revision
# ----------------------------------------------------------------------------

--- a/tb/reference_model.sv
+++ b/tb/reference_model.sv
@@ -14,6 +14,13 @@
   localparam int WINDOW_DEPTH    = 7;
   localparam int INGRESS_CREDITS = 64 + WINDOW_DEPTH;
 
+  // Scrub revision: a corrected set is written back even when nothing changes
+`ifdef SCRUB_ON_CORRECTION
+  localparam logic SCRUB = 1'b1;
+`else
+  localparam logic SCRUB = 1'b0;
+`endif
+
   // Requests
   localparam logic [3:0] GET_S = 4'd1;
   localparam logic [3:0] GET_M = 4'd2;
@@ -86,6 +93,7 @@
     logic      correctable;
     logic      uncorrectable;
     logic      writes;
+    logic      scrub;
     logic      lost_injection;
   } outcome_t;
 
@@ -206,6 +214,7 @@
     // Reserved opcodes
     if (!is_request(request.opcode)) begin
       outcome.protocol = 1'b1;
+      write_back(request, view, next, outcome);
       return;
     end
 
@@ -335,8 +344,14 @@
       end
     endcase
 
-    // Write slot: only a change is written, with marks kept and the injection applied
-    outcome.writes = next.way != view.way || next.pointer != view.pointer;
+    write_back(request, view, next, outcome);
+  endfunction
+
+  // Write slot: a change is written, and in the scrub revision also a set read with a corrected error. Marks
+  // are kept and the injection applied.
+  function automatic void write_back(input request_t request, input set_t view, inout set_t next, inout outcome_t outcome);
+    outcome.scrub = SCRUB && outcome.correctable;
+    outcome.writes = next.way != view.way || next.pointer != view.pointer || outcome.scrub;
     if (outcome.writes) begin
       next.write_cycle = request.pick_cycle;
       for (int w = 0; w < WAYS; w++)
--- a/tb/order_checker.sv
+++ b/tb/order_checker.sv
@@ -32,6 +32,7 @@
     logic [15:0]  protocol;
     logic [15:0]  uncorrectable;
     logic [15:0]  correctable;
+    logic [15:0]  scrubbed;
     logic [15:0]  fatal_bypassed;
   } node_t;
 
@@ -42,6 +43,8 @@
     int      uncorrectable_high;
     int      correctable_low;
     int      correctable_high;
+    int      scrub_low;
+    int      scrub_high;
     int      ordered [PORTS];
     int      requests;
     int      fatal_id;
@@ -257,8 +260,8 @@
       node_t       start_node;
       int          count;
       logic        truncated;
-      int          low [3];
-      int          high [3];
+      int          low [4];
+      int          high [4];
       logic        fatal_found;
 
       count = members.size();
@@ -307,6 +310,7 @@
             child.protocol = child.protocol + 16'(outcome.protocol);
             child.uncorrectable = child.uncorrectable + 16'(outcome.uncorrectable);
             child.correctable = child.correctable + 16'(outcome.correctable);
+            child.scrubbed = child.scrubbed + 16'(outcome.scrub);
             child.fatal_bypassed = child.fatal_bypassed + 16'(outcome.fatal && outcome.bypassed);
             seen = 1'b0;
             foreach (next_level[m])
@@ -333,13 +337,13 @@
         $display("NOTE %s: set %03h search kept %0d orders at most", name, set_key, SEARCH_NODES);
 
       // Counts over the orders that remain
-      low = '{1 << 30, 1 << 30, 1 << 30};
-      high = '{0, 0, 0};
+      low = '{1 << 30, 1 << 30, 1 << 30, 1 << 30};
+      high = '{0, 0, 0, 0};
       fatal_found = 1'b0;
       foreach (level[n]) begin
-        int value [3];
+        int value [4];
         int extra;
-        value = '{int'(level[n].protocol), int'(level[n].uncorrectable), int'(level[n].correctable)};
+        value = '{int'(level[n].protocol), int'(level[n].uncorrectable), int'(level[n].correctable), int'(level[n].scrubbed)};
         extra = int'(level[n].fatal_bypassed);
 
         // A fatal request taken from the bypass reads no SRAM, and the specification leaves open whether it counts
@@ -354,7 +358,7 @@
             extra = extra + int'(outcome.bypassed);
           end
         end
-        for (int k = 0; k < 3; k++) begin
+        for (int k = 0; k < 4; k++) begin
           if (value[k] < low[k])
             low[k] = value[k];
           if (value[k] + (k == 1 ? extra : 0) > high[k])
@@ -367,6 +371,8 @@
       summary.uncorrectable_high += high[1];
       summary.correctable_low += low[2];
       summary.correctable_high += high[2];
+      summary.scrub_low += low[3];
+      summary.scrub_high += high[3];
       if (fatal_id >= 0 && !fatal_found)
         error($sformatf("%s got no messages, but the model does not find it fatal", describe(fatal_id)));
       return 1'b1;
@@ -419,6 +425,8 @@
       summary.uncorrectable_high = 0;
       summary.correctable_low = 0;
       summary.correctable_high = 0;
+      summary.scrub_low = 0;
+      summary.scrub_high = 0;
       summary.requests = records.size();
       summary.fatal_id = fatal_id;
       summary.valid = 1'b0;
--- a/tb/emmett_dir_tb.sv
+++ b/tb/emmett_dir_tb.sv
@@ -18,6 +18,7 @@
   localparam logic [11:0] REG_COUNT  = 12'h010;
   localparam logic [11:0] REG_CLEAR  = 12'h014;
   localparam logic [11:0] REG_ADDR   = 12'h018;
+  localparam logic [11:0] REG_SCRUB  = 12'h01C;
   localparam logic [11:0] REG_INJECT = 12'h020;
 
   localparam logic [31:0] ID_VALUE     = 32'h454D0001;
@@ -46,6 +47,7 @@
   localparam int PROFILE_WORKLOAD = 0;
   localparam int PROFILE_SHARED   = 1;
   localparam int PROFILE_COLLIDE  = 2;
+  localparam int PROFILE_UPPER    = 3;
 
   // ==========================================================================
   // Pins and design
@@ -840,6 +842,10 @@
       address[39:32] = random32();
       address[31:0] = random32();
     end
+
+    // Upper sets only, so that directed cases in the lower sets see no other traffic
+    if (profile == PROFILE_UPPER)
+      address[10] = 1'b1;
     void'(send(port, opcode, address, after));
   endfunction
 
@@ -1000,6 +1006,54 @@
     return {13'b0, double_bit, 6'(second_bit), 6'(first_bit), 2'(way), 3'(bank), 1'b1};
   endfunction
 
+  // Single-bit flip in one way of a set, taken by a GetS that allocates a new line there. No other request
+  // may write the bank meanwhile, and the next arm must wait for this write. A later lookup from the same port
+  // is ordered after it in the port's own stream.
+  task automatic flip_set(int bank, int set, int way, int bit_index, int port = bank);
+    axi_write(REG_INJECT, inject_word(bank, way, bit_index, 0, 1'b0));
+    void'(send(port, GET_S, line_address((port + 3) % 8, bank, set), cycle + 1, 0, 1'b1, way));
+    step(9);
+  endtask
+
+  // Waits until every listed request, port * 4096 + tag, has been sent and has sent its first message
+  task automatic await(int requests[$], string what);
+    int start;
+    int id;
+    start = cycle;
+    foreach (requests[k])
+      forever begin
+        id = id_of(requests[k] / 4096, requests[k] % 4096);
+        if (id >= 0 && scoreboard.records[id].first_cycle >= 0)
+          break;
+        if (cycle - start > 2000) begin
+          error($sformatf("%s: request of port %0d tag %0d not answered", what, requests[k] / 4096, requests[k] % 4096));
+          return;
+        end
+        step(1);
+      end
+  endtask
+
+  // A put of a line that no way holds changes nothing, so only a corrected error makes it write
+  function automatic int put_absent(int port, int bank, int set, int after, int pick = 0, logic inject = 1'b0, int way = 0);
+    return send(port, PUT_S, line_address(0, bank, set), after, pick, inject, way);
+  endfunction
+
+  // Delays from the AXI accept edge of a clear at which it leaves exactly count of the events of the records
+  // from first on. An event is taken in the request's WR cycle, three cycles before its first message, and an
+  // event in the cycle of the clear counts after it.
+  function automatic logic [19:0] clear_fits(int first, int accept, int count);
+    logic [19:0] fits;
+    for (int delay = -3; delay <= 16; delay++) begin
+      int after;
+      after = 0;
+      for (int id = first; id < scoreboard.records.size(); id++)
+        if (scoreboard.records[id].first_cycle - 3 >= accept + delay)
+          after++;
+      fits[delay + 3] = after == count;
+    end
+    return fits;
+  endfunction
+
   // ==========================================================================
   // Resets
   // ==========================================================================
@@ -1138,6 +1192,12 @@
         check_count("protocol", value[23:16], summary.protocol_low, summary.protocol_high);
         check_count("uncorrectable", value[15:8], summary.uncorrectable_low, summary.uncorrectable_high);
         check_count("correctable", value[7:0], summary.correctable_low, summary.correctable_high);
+        if (SCRUB) begin
+          axi_read(REG_SCRUB, value);
+          if (value[31:8] != 24'h0)
+            error($sformatf("SCRUB_COUNT reads %08h, bits above 7 set", value));
+          check_count("scrub", value[7:0], summary.scrub_low, summary.scrub_high, "SCRUB_COUNT");
+        end
         axi_read(REG_FLAGS, value);
         check_flag("protocol", value[2], summary.protocol_low, summary.protocol_high);
         check_flag("uncorrectable", value[1], summary.uncorrectable_low, summary.uncorrectable_high);
@@ -1155,13 +1215,13 @@
       error($sformatf("ERR_FLAGS %s reads %0d, the model gives %0d to %0d events", what, value, low, high));
   endfunction
 
-  function automatic void check_count(string what, logic [7:0] value, int low, int high);
+  function automatic void check_count(string what, logic [7:0] value, int low, int high, string register_name = "ERR_COUNT");
     int low_limit;
     int high_limit;
     low_limit = low > COUNT_LIMIT ? COUNT_LIMIT : low;
     high_limit = high > COUNT_LIMIT ? COUNT_LIMIT : high;
     if (int'(value) < low_limit || int'(value) > high_limit)
-      error($sformatf("ERR_COUNT %s reads %0d, the model gives %0d to %0d", what, value, low_limit, high_limit));
+      error($sformatf("%s %s reads %0d, the model gives %0d to %0d", register_name, what, value, low_limit, high_limit));
   endfunction
 
   // ==========================================================================
@@ -1544,12 +1604,12 @@
     expect_register(REG_CLEAR, 32'h0, '1, "ERR_CLEAR");
     expect_register(REG_ADDR, 32'h0, 32'h37FF, "ERR_ADDR");
     expect_register(REG_INJECT, 32'h0, 32'h7FFFF, "INJECT");
-    expect_register(12'h01C, 32'h0, '1, "unused address");
+    expect_register(REG_SCRUB, 32'h0, '1, SCRUB ? "SCRUB_COUNT" : "unused address");
     expect_register(12'hFFC, 32'h0, '1, "unused address");
-    axi_write(12'h01C, 32'hFFFF_FFFF);
+    axi_write(REG_SCRUB, 32'hFFFF_FFFF);
     axi_write(REG_ID, 32'h0);
     expect_register(REG_ID, ID_VALUE, '1, "ID after a write");
-    expect_register(12'h01C, 32'h0, '1, "unused address after a write");
+    expect_register(REG_SCRUB, 32'h0, '1, SCRUB ? "SCRUB_COUNT after a write" : "unused address after a write");
 
     // Byte strobes on INJECT, with the arm bit left clear
     axi_write(REG_INJECT, 32'h0007_FFFE, 4'b0010);
@@ -1579,7 +1639,7 @@
     expect_register(REG_INJECT, 32'h0, 32'h1, "INJECT arm after the injection");
     go(2, GET_S, x);
     go(1, GET_S, x);
-    expect_register(REG_COUNT, 32'h2, 32'hFFFFFF, "two reads of a single-bit error");
+    expect_register(REG_COUNT, SCRUB ? 32'h1 : 32'h2, 32'hFFFFFF, SCRUB ? "a single-bit error scrubbed by its first read" : "two reads of a single-bit error");
     expect_register(REG_FLAGS, 32'h1, 32'h7, "ERR_FLAGS correctable");
     expect_register(REG_ADDR, {18'b0, 2'd1, 1'b0, 3'd2, 8'd10}, 32'h37FF, "ERR_ADDR correctable");
 
@@ -1591,9 +1651,10 @@
     launch(tags);
     step(30);
     go(1, GET_S, x);
-    expect_register(REG_COUNT, 32'h3, 32'hFFFFFF, "four overlapping lookups, the first writing");
+    expect_register(REG_COUNT, SCRUB ? 32'h1 : 32'h3, 32'hFFFFFF, "four overlapping lookups, the first writing");
 
-    // Four overlapping lookups, none but the last writes: counted four times
+    // Four overlapping lookups, none but the last writes: counted four times. In the scrub revision the first
+    // writes the corrected set back, and the other three take it from the bypass.
     axi_write(REG_INJECT, inject_word(2, 1, 40, 0, 1'b0));
     go(4, GET_S, y, 1'b1, 1, 1'b0);
     plan_add(0, PUT_S, z, 0);
@@ -1602,9 +1663,28 @@
     plan_add(3, GET_S, y, 0);
     launch(tags);
     step(30);
-    expect_register(REG_COUNT, 32'h7, 32'hFFFFFF, "four overlapping lookups, none writing before the last");
+    expect_register(REG_COUNT, SCRUB ? 32'h2 : 32'h7, 32'hFFFFFF, "four overlapping lookups, none writing before the last");
   endtask
 
+  // Puts from sockets that hold nothing, eight a cycle. In the base revision they all read the flipped lines.
+  // In the scrub revision the first read of a set corrects it, so each put reads a set of its own, flipped
+  // beforehand by flip_puts.
+  task automatic flip_puts(int first_set, int rounds);
+    if (SCRUB)
+      for (int k = 0; k < rounds; k++)
+        for (int b = 0; b < BANKS; b++)
+          flip_set(b, first_set + k, k % 4, (b * 7 + k) % 64, (b + 4) % 8);
+  endtask
+
+  function automatic void send_puts(logic [39:0] line[BANKS], int first_set, int rounds);
+    for (int k = 0; k < rounds; k++)
+      for (int p = 0; p < PORTS; p++)
+        if (SCRUB)
+          void'(put_absent(p, (p + 4) % 8, first_set + k, cycle + 1));
+        else
+          void'(send(p, PUT_S, line[(p + 4) % 8], cycle + 1));
+  endfunction
+
   // Correctable errors in consecutive cycles, a clear among them, and saturation
   task automatic errors_consecutive();
     logic [39:0] line [BANKS];
@@ -1612,53 +1692,50 @@
     logic [31:0] value;
     int          first;
     int          accept;
-    int          fitted;
-    int          after;
+    int          put_set;
     for (int b = 0; b < BANKS; b++) begin
       line[b] = line_address((b + 2) % 8, b, 40);
       go(b, GET_S, line[b]);
       axi_write(REG_INJECT, inject_word(b, 0, 3 + 7 * b, 0, 1'b0));
       go((b + 1) % 8, GET_S, line[b], 1'b1, 0, 1'b0);
     end
-    axi_write(REG_CLEAR, 32'h1);
+    put_set = 128;
+    flip_puts(put_set, 25);
+    axi_write(REG_CLEAR, SCRUB ? 32'h9 : 32'h1);
     expect_register(REG_COUNT, 32'h0, 32'hFF, "correctable count cleared");
 
-    // Puts from sockets that hold nothing change nothing, so every one reads the error again
-    for (int k = 0; k < 25; k++)
-      for (int p = 0; p < PORTS; p++)
-        void'(send(p, PUT_S, line[(p + 4) % 8], cycle + 1));
+    // Puts in consecutive cycles, each reading a single-bit error
+    send_puts(line, put_set, 25);
     drain();
     expect_register(REG_COUNT, 32'd200, 32'hFF, "200 correctable errors in consecutive cycles");
+    if (SCRUB) begin
+      expect_register(REG_SCRUB, 32'd200, '1, "200 sets written back in consecutive cycles");
+      send_puts(line, put_set, 25);
+      drain();
+      expect_register(REG_COUNT, 32'd200, 32'hFF, "200 written-back sets read again");
+      expect_register(REG_SCRUB, 32'd200, '1, "200 written-back sets read again");
+    end
+    put_set += 25;
 
     // The clear latency is not specified, so the count must fit one clear cycle near the write
+    flip_puts(put_set, 25);
     axi_write(REG_CLEAR, 32'h1);
     first = scoreboard.records.size();
-    for (int k = 0; k < 25; k++)
-      for (int p = 0; p < PORTS; p++)
-        void'(send(p, PUT_S, line[(p + 4) % 8], cycle + 1));
+    send_puts(line, put_set, 25);
+    put_set += 25;
     step(60);
     accept = axi_issued;
     axi_write(REG_CLEAR, 32'h1);
     accept = axi_accept_cycle.exists(accept) ? axi_accept_cycle[accept] : cycle;
     drain();
     axi_read(REG_COUNT, value);
-    fitted = 0;
-    for (int delay = -3; delay <= 16; delay++) begin
-      after = 0;
-      for (int id = first; id < scoreboard.records.size(); id++)
-        if (scoreboard.records[id].first_cycle - 3 >= accept + delay)
-          after++;
-      if (after == int'(value[7:0]))
-        fitted = 1;
-    end
-    if (!fitted || value[7:0] == 8'd0 || value[7:0] == 8'd200)
+    if (clear_fits(first, accept, int'(value[7:0])) == '0 || value[7:0] == 8'd0 || value[7:0] == 8'd200)
       error($sformatf("correctable count %0d after a clear in a burst of 200 fits no clear cycle near %0d", value[7:0], accept));
     $display("NOTE cycle %0d: %0d correctable events counted after a clear in a burst of 200", cycle, value[7:0]);
 
     // Saturation
-    for (int k = 0; k < 40; k++)
-      for (int p = 0; p < PORTS; p++)
-        void'(send(p, PUT_S, line[(p + 4) % 8], cycle + 1));
+    flip_puts(put_set, 40);
+    send_puts(line, put_set, 40);
     drain();
     expect_register(REG_COUNT, 32'd255, 32'hFF, "correctable count saturated");
 
@@ -1826,7 +1903,8 @@
                           double_bit + 1, distances[k], count_start, count_end));
       end
 
-    // A lookup that changes nothing does not pass the set on, so the GetM behind it reads the flip too
+    // A lookup that changes nothing does not pass the set on, so the GetM behind it reads the flip too. In the
+    // scrub revision that lookup writes the corrected set back, and the GetM takes it from the bypass.
     foreach (distances[k]) begin
       if (distances[k] > 3)
         continue;
@@ -1840,7 +1918,7 @@
       launch(tags);
       step(30);
       axi_read(REG_COUNT, count_end);
-      if (count_end[7:0] - count_start[7:0] != 8'd2)
+      if (count_end[7:0] - count_start[7:0] != (SCRUB ? 8'd1 : 8'd2))
         error($sformatf("unchanged lookup and GetM %0d picks later: correctable count %0d to %0d", distances[k], count_start[7:0], count_end[7:0]));
     end
   endtask
@@ -1873,7 +1951,9 @@
         drain();
         if (r > 0)
           expect_register(REG_COUNT, r > 256 ? 32'h4000 : 32'h40, 32'hFFFF, $sformatf("counts after sweep round %0d", r));
-        axi_write(REG_CLEAR, 32'h3);
+        if (SCRUB && r > 0)
+          expect_register(REG_SCRUB, r > 256 ? 32'h0 : 32'h40, '1, $sformatf("SCRUB_COUNT after sweep round %0d", r));
+        axi_write(REG_CLEAR, SCRUB ? 32'hB : 32'h3);
       end
       bank = r % 8;
       way = r % 4;
@@ -1889,6 +1969,8 @@
     end
     drain();
     expect_register(REG_COUNT, 32'h4000, 32'hFFFF, "counts after the double-bit rounds");
+    if (SCRUB)
+      expect_register(REG_SCRUB, 32'h0, '1, "SCRUB_COUNT after the double-bit rounds");
     expect_register(REG_STATUS, 32'h0, 32'h7, "STATUS after the sweep");
   endtask
 
@@ -2413,6 +2495,343 @@
   endtask
 
   // ==========================================================================
+  // Test: scrub
+  // ==========================================================================
+
+  task automatic read_counts(output logic [31:0] corrected, output logic [31:0] written);
+    axi_read(REG_COUNT, corrected);
+    axi_read(REG_SCRUB, written);
+  endtask
+
+  task automatic expect_counts(logic [31:0] corrected, logic [31:0] written, int more_corrected, int more_written, string what);
+    expect_register(REG_COUNT, corrected + 32'(more_corrected), 32'hFF, {what, ", correctable count"});
+    expect_register(REG_SCRUB, written + 32'(more_written), '1, {what, ", SCRUB_COUNT"});
+  endtask
+
+  // A line in way 0 of a set, shared by sockets 1 and 2, with a single-bit flip taken by socket 2's GetS
+  task automatic flipped_line(output logic [39:0] x, input int home, int bank, int set, int bit_index);
+    x = line_address(home, bank, set);
+    go(1, GET_S, x);
+    axi_write(REG_INJECT, inject_word(bank, 0, bit_index, 0, 1'b0));
+    go(2, GET_S, x, 1'b1, 0, 1'b0);
+  endtask
+
+  // One flip in the way of a shared line on every bank, each in a different field. The lookup that reads it
+  // writes the corrected set back and counts once, whether it changes nothing (a GetS of a sharer, a put of an
+  // absent line, a reserved opcode) or adds a sharer. The next read finds no error, and the GetM after it
+  // shows the sharers that the corrected way holds.
+  task automatic scrub_single();
+    int          bits [BANKS];
+    logic [39:0] x;
+    logic [31:0] corrected;
+    logic [31:0] written;
+    bits = '{56, 50, 30, 60, 16, 0, 55, 47};
+    for (int b = 0; b < BANKS; b++) begin
+      read_counts(corrected, written);
+      flipped_line(x, (b + 5) % 8, b, 10 + b, bits[b]);
+      expect_counts(corrected, written, 0, 0, $sformatf("bank %0d, flip written", b));
+      case (b % 4)
+        0: go(2, GET_S, x);
+        1: go(2, PUT_S, line_address(0, b, 10 + b));
+        2: go(2, 4'd9, line_address(0, b, 10 + b));
+        default: go(3, GET_S, x);
+      endcase
+      expect_counts(corrected, written, 1, 1, $sformatf("bank %0d, flip read by request kind %0d", b, b % 4));
+      go(1, GET_S, x);
+      expect_counts(corrected, written, 1, 1, $sformatf("bank %0d, read after the write-back", b));
+      go(4, GET_M, x);
+    end
+  endtask
+
+  // Lookups that overlap a write-back take the corrected set from the bypass. Four lookups of a flipped set in
+  // consecutive picks, or two at distances 1 to 3, count one correction and one write-back. At distance 5 the
+  // second reads the SRAM after the write-back and finds no error.
+  task automatic scrub_overlap();
+    logic [39:0] x;
+    logic [31:0] corrected;
+    logic [31:0] written;
+    int          tags [$];
+    int          distances [4];
+    distances = '{1, 2, 3, 5};
+
+    // Four in consecutive picks, none changing state
+    flipped_line(x, 6, 6, 20, 33);
+    read_counts(corrected, written);
+    plan_add(0, PUT_S, line_address(0, 6, 20), 0);
+    plan_add(1, GET_S, x, 0);
+    plan_add(2, GET_S, x, 0);
+    plan_add(3, PUT_S, line_address(0, 6, 20), 0);
+    launch(tags);
+    step(30);
+    expect_counts(corrected, written, 1, 1, "four overlapping lookups of a flipped set");
+    go(1, GET_S, x);
+    expect_counts(corrected, written, 1, 1, "a lookup after the four");
+
+    // Two at a distance
+    foreach (distances[k]) begin
+      flipped_line(x, 6, 5, 24 + k, 8 + k);
+      read_counts(corrected, written);
+      plan_add(2, GET_S, x, 0);
+      plan_add(2, PUT_S, line_address(0, 5, 24 + k), distances[k]);
+      launch(tags);
+      step(30);
+      expect_counts(corrected, written, 1, 1, $sformatf("write-back and a lookup %0d picks later", distances[k]));
+    end
+
+    // A write-back takes an armed injection. The lookup one pick later sees the set before the new flip, and
+    // the next lookup reads the new flip and writes the set back again.
+    flipped_line(x, 6, 7, 30, 12);
+    read_counts(corrected, written);
+    axi_write(REG_INJECT, inject_word(7, 2, 45, 0, 1'b0));
+    plan_add(2, GET_S, x, 0, 1'b1, 2);
+    plan_add(1, GET_S, x, 1);
+    launch(tags);
+    step(30);
+    expect_register(REG_STATUS, 32'h0, 32'h7, "STATUS after an injection into a write-back");
+    expect_counts(corrected, written, 1, 1, "write-back that takes an injection, and a lookup one pick later");
+    go(1, GET_S, x);
+    expect_counts(corrected, written, 2, 2, "lookup after a write-back that took an injection");
+    go(2, GET_S, x);
+    expect_counts(corrected, written, 2, 2, "second lookup after a write-back that took an injection");
+  endtask
+
+  // Eight chains, one set on each bank. Each put writes back the set that it finds flipped and takes the next
+  // flip in the same write, so 260 puts saturate both counts. The clears then act on their own counts only.
+  task automatic scrub_saturation();
+    int bank;
+    axi_write(REG_CLEAR, 32'h9);
+    expect_register(REG_SCRUB, 32'h0, '1, "SCRUB_COUNT cleared over AXI");
+    for (int b = 0; b < BANKS; b++)
+      flip_set(b, 50, 0, 20 + b);
+    for (int r = 1; r <= 260; r++) begin
+      bank = r % 8;
+      axi_write(REG_INJECT, inject_word(bank, r % 4, (r * 5) % 64, 0, 1'b0));
+      void'(put_absent((r + 3) % 8, bank, 50, cycle + 1, 0, 1'b1, r % 4));
+      step(9);
+      if (r == 1 || r == 127 || r == 128 || r == 254 || r == 255)
+        expect_register(REG_SCRUB, 32'(r), '1, $sformatf("SCRUB_COUNT after %0d write-backs", r));
+    end
+    expect_register(REG_SCRUB, 32'd255, '1, "SCRUB_COUNT saturated");
+    expect_register(REG_COUNT, 32'd255, 32'hFF, "correctable count saturated by write-backs");
+
+    // Clears of the other counts, a write to SCRUB_COUNT, a clear without its byte strobe and a clear at an
+    // unused address with address bit 11 set change nothing
+    axi_write(REG_CLEAR | 12'h800, 32'hF);
+    expect_register(REG_SCRUB, 32'd255, '1, "SCRUB_COUNT after a clear at an unused address");
+    expect_register(REG_COUNT, 32'd255, 32'hFF, "correctable count after a clear at an unused address");
+    expect_register(REG_SCRUB | 12'h800, 32'h0, '1, "unused address above SCRUB_COUNT");
+    axi_write(REG_CLEAR, 32'h7);
+    expect_register(REG_COUNT, 32'h0, 32'hFFFFFF, "ERR_COUNT cleared beside a saturated SCRUB_COUNT");
+    expect_register(REG_SCRUB, 32'd255, '1, "SCRUB_COUNT after clearing ERR_COUNT");
+    axi_write(REG_SCRUB, 32'h0);
+    expect_register(REG_SCRUB, 32'd255, '1, "SCRUB_COUNT after a write to it");
+    axi_write(REG_CLEAR, 32'hFFFF_FFF8, 4'b1110);
+    expect_register(REG_SCRUB, 32'd255, '1, "SCRUB_COUNT after a clear without byte 0");
+    expect_register(REG_CLEAR, 32'h0, '1, "ERR_CLEAR");
+
+    // The last flips of the chains
+    for (int b = 0; b < BANKS; b++)
+      void'(put_absent((b + 3) % 8, b, 50, cycle + 1));
+    drain();
+    expect_register(REG_COUNT, 32'd8, 32'hFF, "correctable count of the last flips");
+    axi_write(REG_CLEAR, 32'h8);
+    expect_register(REG_SCRUB, 32'h0, '1, "SCRUB_COUNT cleared by ERR_CLEAR bit 3");
+    expect_register(REG_COUNT, 32'd8, 32'hFF, "correctable count after clearing SCRUB_COUNT");
+  endtask
+
+  // A clear of both counts in a burst of write-backs, one a cycle, four times with the clear a cycle later
+  // each time. The clear latency is not specified, so the counts must fit one clear cycle, the same in every
+  // trial. A write-back and its correction are both taken in the request's WR cycle, so the two counts agree.
+  task automatic scrub_clear_in_burst();
+    logic [19:0] common;
+    logic [19:0] fits;
+    logic [31:0] corrected;
+    logic [31:0] written;
+    int          first_set;
+    int          first;
+    int          number;
+    int          accept;
+    common = '1;
+    for (int trial = 0; trial < 4; trial++) begin
+      first_set = 60 + 3 * trial;
+      for (int k = 0; k < 3; k++)
+        for (int b = 0; b < BANKS; b++)
+          flip_set(b, first_set + k, 1, 10 + k + b);
+      first = scoreboard.records.size();
+      for (int k = 0; k < 3; k++)
+        for (int p = 0; p < PORTS; p++)
+          void'(put_absent(p, p, first_set + k, cycle + 1));
+      step(12 + trial);
+      number = axi_issued;
+      axi_write(REG_CLEAR, 32'h9);
+      accept = axi_accept_cycle.exists(number) ? axi_accept_cycle[number] : cycle;
+      drain();
+      read_counts(corrected, written);
+      fits = clear_fits(first, accept, int'(written[7:0]));
+      common &= fits;
+      if (fits == '0 || written[7:0] == 8'd0 || written[7:0] == 8'd24)
+        error($sformatf("SCRUB_COUNT %0d after a clear in a burst of 24 write-backs fits no clear cycle near %0d", written[7:0], accept));
+      if (corrected[7:0] != written[7:0])
+        error($sformatf("correctable count %0d and SCRUB_COUNT %0d after one clear of both in a burst", corrected[7:0], written[7:0]));
+      $display("NOTE cycle %0d: %0d write-backs counted after a clear in a burst of 24", cycle, written[7:0]);
+    end
+    if (common == '0)
+      error("no one clear cycle fits the write-backs counted in every trial");
+  endtask
+
+  // rst_n alone in traffic while puts write back flipped sets. A read of SCRUB_COUNT queued in the reset is
+  // taken at the first edge that the datasheet allows after it and reads 0, and the first write-back after the
+  // directory clear counts one.
+  task automatic scrub_clk_reset(logic exit_on_edge);
+    logic [31:0] written;
+    int          number;
+    int          rise;
+    int          t;
+    int          wanted;
+    int          readers [$];
+    for (int k = 0; k < 16; k++)
+      flip_set(k % 8, 110 + k / 8, 2, 30 + k);
+    axi_read(REG_SCRUB, written);
+    start_background(8, PROFILE_UPPER);
+    step(20);
+    t = cycle + 1;
+    for (int b = 0; b < BANKS; b++)
+      readers.push_back(b * 4096 + put_absent(b, b, 110, t + b));
+    await(readers, "puts before a clk reset");
+    expect_register(REG_SCRUB, written + 32'd8, '1, "SCRUB_COUNT in traffic before a clk reset");
+
+    // Puts around the entry edge
+    t = cycle + 1;
+    for (int b = 0; b < BANKS; b++)
+      void'(put_absent(b, b, 111, t + b));
+    step(3);
+    clk_reset_assert();
+    stop_background();
+    step(RESET_ENTRY);
+    check_epoch(1'b0, -1, 1'b0);
+    new_epoch();
+    number = axi_issue(1'b0, REG_SCRUB);
+    step(4);
+    while (((cycle + RESET_EXIT) % 2 == 0) != exit_on_edge)
+      step(1);
+    clk_reset_release();
+    rise = cycle;
+    axi_wait(number);
+    wanted = rise + RESET_EXIT + (rise + RESET_EXIT) % 2 + 2;
+    if (!axi_accept_cycle.exists(number) || axi_accept_cycle[number] != wanted)
+      error($sformatf("SCRUB_COUNT read queued in a clk reset taken at edge %0d, first allowed edge %0d",
+                      axi_accept_cycle.exists(number) ? axi_accept_cycle[number] : -1, wanted));
+    if (axi_data(number) != 32'h0)
+      error($sformatf("SCRUB_COUNT reads %08h in the first cycle after a clk reset", axi_data(number)));
+    wait_credits(rise);
+    flip_set(3, 5, 0, 9);
+    go(3, PUT_S, line_address(0, 3, 5));
+    expect_register(REG_SCRUB, 32'h1, '1, "SCRUB_COUNT after the first write-back after a clk reset");
+  endtask
+
+  // ctl_rst_n alone in traffic while puts write back flipped sets. The clk domain keeps counting, and a read
+  // queued in the reset returns every write-back made before and during it.
+  task automatic scrub_ctl_reset();
+    logic [31:0] written;
+    int          number;
+    int          rise;
+    int          t;
+    for (int k = 0; k < 16; k++)
+      flip_set(k % 8, 100 + k / 8, 3, 40 + k);
+    axi_read(REG_SCRUB, written);
+    start_background(8, PROFILE_UPPER);
+    step(20);
+    t = cycle + 1;
+    for (int k = 0; k < 16; k++)
+      void'(put_absent(k % 8, k % 8, 100 + k / 8, t + k));
+    step(2);
+    ctl_reset_assert();
+    step(20);
+    number = axi_issue(1'b0, REG_SCRUB);
+    ctl_reset_release();
+    rise = cycle;
+    axi_wait(number);
+    if (first_ready_cycle < 0 || first_ready_cycle > rise + 2 * CTL_RESET_EXIT + 6)
+      error($sformatf("AXI ready rose %0d cycles after ctl_rst_n", first_ready_cycle - rise));
+    if (axi_data(number) != written + 32'd16)
+      error($sformatf("SCRUB_COUNT reads %08h after a clk_ctl reset in 16 write-backs, %08h before", axi_data(number), written));
+    stop_background();
+    drain();
+    flip_set(0, 102, 0, 5);
+    go(0, PUT_S, line_address(0, 0, 102));
+    expect_register(REG_SCRUB, written + 32'd17, '1, "SCRUB_COUNT after a write-back after a clk_ctl reset");
+  endtask
+
+  // A write-back in a set with a marked way keeps the mark: the next read still finds it uncorrectable, and a
+  // lookup of the marked way's line is still fatal. That fatal request writes nothing back, although it reads
+  // a single-bit error in another way.
+  task automatic scrub_uncorrectable();
+    logic [39:0] a;
+    logic [39:0] b;
+    logic [39:0] c;
+    logic [31:0] corrected;
+    logic [31:0] written;
+    int          tag;
+    int          tags [$];
+    a = line_address(1, 4, 70);
+    b = line_address(2, 4, 70);
+    c = line_address(6, 4, 70);
+    go(1, GET_S, a);
+    go(2, GET_S, b);
+    go(3, GET_S, c);
+    axi_write(REG_INJECT, inject_word(4, 2, 5, 33, 1'b1));
+    go(4, GET_S, a, 1'b1, 2, 1'b1);
+    axi_write(REG_INJECT, inject_word(4, 0, 40, 0, 1'b0));
+    go(5, GET_S, b, 1'b1, 0, 1'b0);
+    read_counts(corrected, written);
+    go(5, PUT_S, a);
+    expect_register(REG_COUNT, corrected + 32'h0101, 32'hFFFF, "write-back beside a marked way, ERR_COUNT");
+    expect_register(REG_SCRUB, written + 32'h1, '1, "write-back beside a marked way, SCRUB_COUNT");
+    go(5, PUT_S, a);
+    expect_register(REG_COUNT, corrected + 32'h0201, 32'hFFFF, "read after a write-back beside a marked way, ERR_COUNT");
+    expect_register(REG_SCRUB, written + 32'h1, '1, "read after a write-back beside a marked way, SCRUB_COUNT");
+
+    // A lookup that changes nothing and corrects nothing writes nothing, so the lookup one to three picks later
+    // reads the marked way from the SRAM again
+    for (int distance = 1; distance <= 3; distance++) begin
+      plan_add(5, PUT_S, a, 0);
+      plan_add(5, PUT_S, a, distance);
+      launch(tags);
+      step(30);
+      expect_register(REG_COUNT, corrected + 32'h0201 + 32'h0200 * distance, 32'hFFFF,
+                      $sformatf("two lookups beside a marked way %0d picks apart, neither writing", distance));
+    end
+    expect_register(REG_SCRUB, written + 32'h1, '1, "lookups beside a marked way that write nothing, SCRUB_COUNT");
+    axi_write(REG_INJECT, inject_word(4, 1, 20, 0, 1'b0));
+    go(5, GET_M, b, 1'b1, 1, 1'b0);
+    expect_register(REG_STATUS, 32'h0, 32'h7, "STATUS before the miss");
+    tag = send(0, GET_S, c, cycle + 2, cycle + 4);
+    step(20);
+    expect_register(REG_STATUS, 32'h2, 32'h7, "STATUS after a lookup of the marked way's line");
+    expect_register(REG_COUNT, corrected + 32'h0A02, 32'hFFFF, "fatal lookup beside a single-bit error, ERR_COUNT");
+    expect_register(REG_SCRUB, written + 32'h1, '1, "fatal lookup beside a single-bit error, SCRUB_COUNT");
+    check_epoch(1'b1, id_of(0, tag), 1'b1);
+  endtask
+
+  task automatic test_scrub();
+    if (!SCRUB)
+      error("test scrub needs the scrub revision");
+    set_links(64, 100);
+    bring_up();
+    scrub_single();
+    scrub_overlap();
+    scrub_saturation();
+    scrub_clear_in_burst();
+    drain();
+    check_epoch(1'b1, -1, 1'b0);
+    scrub_clk_reset(1'b0);
+    scrub_ctl_reset();
+    check_epoch(1'b1, -1, 1'b1);
+    scrub_clk_reset(1'b1);
+    scrub_uncorrectable();
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -2522,6 +2941,7 @@
       "resets":       test_resets();
       "queues_full":  test_queues_full();
       "age_order":    test_age_order();
+      "scrub":        test_scrub();
       default:        error($sformatf("unknown test %s", test_name));
     endcase
 
