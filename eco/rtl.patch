# ----------------------------------------------------------------------------
# rtl.patch    RTL changes of the scrub revision
# ----------------------------------------------------------------------------

--- a/rtl/emmett_pkg.sv
+++ b/rtl/emmett_pkg.sv
@@ -90,15 +90,16 @@
   localparam logic [1:0] FORWARD_M    = 2'd2;
 
   // Register map (byte addresses)
-  localparam logic [11:0] REG_ID        = 12'h000;
-  localparam logic [11:0] REG_CONFIG    = 12'h004;
-  localparam logic [11:0] REG_STATUS    = 12'h008;
-  localparam logic [11:0] REG_ERR_FLAGS = 12'h00C;
-  localparam logic [11:0] REG_ERR_COUNT = 12'h010;
-  localparam logic [11:0] REG_ERR_CLEAR = 12'h014;
-  localparam logic [11:0] REG_ERR_ADDR  = 12'h018;
-  localparam logic [11:0] REG_INJECT    = 12'h020;
+  localparam logic [11:0] REG_ID          = 12'h000;
+  localparam logic [11:0] REG_CONFIG      = 12'h004;
+  localparam logic [11:0] REG_STATUS      = 12'h008;
+  localparam logic [11:0] REG_ERR_FLAGS   = 12'h00C;
+  localparam logic [11:0] REG_ERR_COUNT   = 12'h010;
+  localparam logic [11:0] REG_ERR_CLEAR   = 12'h014;
+  localparam logic [11:0] REG_ERR_ADDR    = 12'h018;
+  localparam logic [11:0] REG_SCRUB_COUNT = 12'h01C;
+  localparam logic [11:0] REG_INJECT      = 12'h020;
 
-  localparam logic [31:0] ID_VALUE      = 32'h454D_0001;
+  localparam logic [31:0] ID_VALUE        = 32'h454D_0001;
 
 endpackage
--- a/rtl/bank_slice.sv
+++ b/rtl/bank_slice.sv
@@ -10,6 +10,7 @@
   input  logic [SET_BITS-1:0]  read_set,
   input  logic                 write_slot,
   input  logic                 write_enable,
+  input  logic                 write_scrub,
   input  logic [SET_BITS-1:0]  write_set,
   input  logic [SET_WIDTH-1:0] write_data,
   output logic [SET_WIDTH-1:0] read_data
@@ -20,12 +21,12 @@
   logic [SET_WIDTH-1:0] macro_read_data;
   logic                 read_pending;
 
-  // Kept as a separate gate so that the scrub revision can add one term
-  // that reaches both we_in and ce_in.
+  // Kept as a separate gate, so that the scrub term reaches both we_in and
+  // ce_in
   (* keep *) logic macro_write;
 
   // Write enable
-  assign macro_write = write_slot & write_enable;
+  assign macro_write = write_slot & (write_enable | write_scrub);
 
   // Chip enable and address
   assign macro_enable  = read_enable | macro_write;
--- a/rtl/dir_pipeline.sv
+++ b/rtl/dir_pipeline.sv
@@ -22,6 +22,7 @@
   // Bank writes, WR cycle
   output logic [BANKS-1:0]        bank_write_slot,
   output logic [BANKS-1:0]        bank_write_enable,
+  output logic                    bank_write_scrub,
   output logic [SET_BITS-1:0]     bank_write_set,
   output logic [SET_WIDTH-1:0]    bank_write_data,
   output logic                    clear_busy,
@@ -57,8 +58,7 @@
   output logic                    event_protocol,
   output logic                    event_fatal,
   output logic [BANK_BITS-1:0]    event_bank,
-  output logic [SET_BITS-1:0]     event_set,
-  output logic                    event_corrected_only
+  output logic [SET_BITS-1:0]     event_set
 );
 
   localparam int CHECK_BITS  = WAY_BITS - WAY_DATA_BITS;
@@ -170,6 +170,8 @@
 
   logic                    wr_valid;
   logic                    wr_write;
+  logic                    wr_scrub;
+  logic                    wr_store;
   logic                    wr_inject;
   logic [BANK_BITS-1:0]    wr_bank;
   logic [SET_BITS-1:0]     wr_set;
@@ -196,7 +198,7 @@
   // distance 1, whose write decision is not known until the end of this
   // cycle, so it is qualified in UPD. WR holds distance 2, history distance 3.
   assign match_previous = upd_valid & (upd_bank == cor_bank) & (upd_set == cor_set);
-  assign match_write    = wr_write & (wr_bank == cor_bank) & (wr_set == cor_set);
+  assign match_write    = wr_store & (wr_bank == cor_bank) & (wr_set == cor_set);
   assign match_history  = history_write & (history_bank == cor_bank) & (history_set == cor_set);
 
   always_ff @(posedge clk) begin
@@ -249,7 +251,7 @@
   logic                known;
 
   // Distance 1 bypass, the only mux in the loop
-  assign take_previous = upd_match_previous & wr_write;
+  assign take_previous = upd_match_previous & wr_store;
   assign bypassed      = take_previous | upd_bypass_older;
   assign ways          = take_previous ? wr_ways : upd_read_set;
   assign marks         = take_previous ? wr_marks : upd_read_marks;
@@ -513,13 +515,11 @@
       event_uncorrectable  <= 1'b0;
       event_protocol       <= 1'b0;
       event_fatal          <= 1'b0;
-      event_corrected_only <= 1'b0;
     end else begin
       event_correctable    <= read_correctable;
       event_uncorrectable  <= (upd_valid & ~bypassed & upd_read_uncorrectable) | fatal;
       event_protocol       <= protocol_error;
       event_fatal          <= fatal;
-      event_corrected_only <= read_correctable & ~write & ~fatal;
     end
   end
 
@@ -528,11 +528,12 @@
     event_set  <= upd_set;
   end
 
-  // Injection goes to the next request write of the armed bank. The write
-  // now in WR clears the arm at the end of this cycle, so it excludes this one.
+  // Injection goes to the next request write of the armed bank, a scrub
+  // included. The write now in WR clears the arm at the end of this cycle, so
+  // it excludes this one.
   logic inject_next;
 
-  assign inject_next = inject_armed & ~wr_inject & write & (upd_bank == inject_bank);
+  assign inject_next = inject_armed & ~wr_inject & (write | (read_correctable & ~fatal)) & (upd_bank == inject_bank);
 
   // Write stage register, which is also the distance 1 bypass source
   always_ff @(posedge clk) begin
@@ -554,6 +555,11 @@
     wr_marks <= marks;
   end
 
+  // Scrub write-back. A lookup in WR that corrected its SRAM read and is not
+  // fatal writes its set back, and this counts as a write for the bypass.
+  assign wr_scrub = event_correctable & ~event_fatal;
+  assign wr_store = wr_write | wr_scrub;
+
   // ==========================================================================
   // WR: encode, injection, bank write, directory clear
   // ==========================================================================
@@ -606,15 +612,17 @@
     assign bank_write_enable[bank] = clear_busy | (wr_write & (wr_bank == bank));
   end
 
-  assign bank_write_set  = clear_busy ? clear_set : wr_set;
-  assign bank_write_data = clear_busy ? '0 : encoded ^ inject_mask;
+  // The scrub term is ORed into each bank's write enable in its channel
+  assign bank_write_scrub = wr_scrub;
+  assign bank_write_set   = clear_busy ? clear_set : wr_set;
+  assign bank_write_data  = clear_busy ? '0 : encoded ^ inject_mask;
 
   // History, distance 3 bypass source
   always_ff @(posedge clk) begin
     if (reset) begin
       history_write <= 1'b0;
     end else begin
-      history_write <= wr_write;
+      history_write <= wr_store;
     end
   end
 
--- a/rtl/error_log.sv
+++ b/rtl/error_log.sv
@@ -13,6 +13,7 @@
   input  logic                 event_uncorrectable,
   input  logic                 event_protocol,
   input  logic                 event_fatal,
+  input  logic                 event_scrub,
   input  logic [BANK_BITS-1:0] event_bank,
   input  logic [SET_BITS-1:0]  event_set,
   input  logic                 inject_applied,
@@ -38,6 +39,7 @@
   output logic [31:0]          err_flags_value,
   output logic [31:0]          err_count_value,
   output logic [31:0]          err_addr_value,
+  output logic [31:0]          scrub_count_value,
   output logic [31:0]          inject_value
 );
 
@@ -58,6 +60,8 @@
   logic [KINDS-1:0]                count_clear;
   logic [KINDS-1:0]                flags;
   logic [KINDS-1:0][7:0]           counts;
+  logic                            scrub_clear;
+  logic [7:0]                      scrub_count;
   logic [1:0]                      last_kind;
   logic [BANK_BITS-1:0]            last_bank;
   logic [SET_BITS-1:0]             last_set;
@@ -102,6 +106,19 @@
     end
   end
 
+  // Scrub write-back count, cleared and saturated like the error counts
+  assign scrub_clear = reg_write_data[KINDS] & write_clear;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      scrub_count <= '0;
+    end else if (scrub_clear) begin
+      scrub_count <= {7'd0, event_scrub};
+    end else if (event_scrub && scrub_count != 8'hFF) begin
+      scrub_count <= scrub_count + 8'd1;
+    end
+  end
+
   // Last error address, uncorrectable first
   always_comb begin
     if (event_uncorrectable) begin
@@ -162,10 +179,11 @@
   assign inject_bit_b_enable = inject[18];
 
   // Register values
-  assign status_value    = {29'd0, inject_armed, fatal, clear_busy};
-  assign err_flags_value = {29'd0, flags};
-  assign err_count_value = {8'd0, counts[2], counts[1], counts[0]};
-  assign err_addr_value  = {18'd0, last_kind, 1'b0, last_bank, last_set};
-  assign inject_value    = {13'd0, inject};
+  assign status_value      = {29'd0, inject_armed, fatal, clear_busy};
+  assign err_flags_value   = {29'd0, flags};
+  assign err_count_value   = {8'd0, counts[2], counts[1], counts[0]};
+  assign err_addr_value    = {18'd0, last_kind, 1'b0, last_bank, last_set};
+  assign scrub_count_value = {24'd0, scrub_count};
+  assign inject_value      = {13'd0, inject};
 
 endmodule
--- a/rtl/ctl_regs.sv
+++ b/rtl/ctl_regs.sv
@@ -35,6 +35,7 @@
   input  logic [31:0] err_flags_value,
   input  logic [31:0] err_count_value,
   input  logic [31:0] err_addr_value,
+  input  logic [31:0] scrub_count_value,
   input  logic [31:0] inject_value,
 
   // Register writes to the clk domain
@@ -103,14 +104,15 @@
 
   always_comb begin
     case (axi_araddr)
-      REG_ID        : read_value = ID_VALUE;
-      REG_CONFIG    : read_value = CONFIG_VALUE;
-      REG_STATUS    : read_value = status_value;
-      REG_ERR_FLAGS : read_value = err_flags_value;
-      REG_ERR_COUNT : read_value = err_count_value;
-      REG_ERR_ADDR  : read_value = err_addr_value;
-      REG_INJECT    : read_value = inject_value;
-      default       : read_value = '0;
+      REG_ID          : read_value = ID_VALUE;
+      REG_CONFIG      : read_value = CONFIG_VALUE;
+      REG_STATUS      : read_value = status_value;
+      REG_ERR_FLAGS   : read_value = err_flags_value;
+      REG_ERR_COUNT   : read_value = err_count_value;
+      REG_ERR_ADDR    : read_value = err_addr_value;
+      REG_SCRUB_COUNT : read_value = scrub_count_value;
+      REG_INJECT      : read_value = inject_value;
+      default         : read_value = '0;
     endcase
   end
 
--- a/rtl/emmett_dir.sv
+++ b/rtl/emmett_dir.sv
@@ -132,6 +132,7 @@
   logic [SET_WIDTH-1:0]                read_data_south;
   logic [BANKS-1:0]                    bank_write_slot;
   logic [BANKS-1:0]                    bank_write_enable;
+  logic                                bank_write_scrub;
   logic [SET_BITS-1:0]                 bank_write_set;
   logic [SET_WIDTH-1:0]                bank_write_data;
   logic                                clear_busy;
@@ -188,6 +189,7 @@
   logic [31:0]                         err_flags_value;
   logic [31:0]                         err_count_value;
   logic [31:0]                         err_addr_value;
+  logic [31:0]                         scrub_count_value;
   logic [31:0]                         inject_value;
 
   assign scan_out = '0;
@@ -404,6 +406,7 @@
     .read_set     (pick_set),
     .write_slot   (bank_write_slot[0]),
     .write_enable (bank_write_enable[0]),
+    .write_scrub  (bank_write_scrub),
     .write_set    (bank_write_set),
     .write_data   (bank_write_data),
     .read_data    (bank_read_data[0])
@@ -415,6 +418,7 @@
     .read_set     (pick_set),
     .write_slot   (bank_write_slot[1]),
     .write_enable (bank_write_enable[1]),
+    .write_scrub  (bank_write_scrub),
     .write_set    (bank_write_set),
     .write_data   (bank_write_data),
     .read_data    (bank_read_data[1])
@@ -426,6 +430,7 @@
     .read_set     (pick_set),
     .write_slot   (bank_write_slot[2]),
     .write_enable (bank_write_enable[2]),
+    .write_scrub  (bank_write_scrub),
     .write_set    (bank_write_set),
     .write_data   (bank_write_data),
     .read_data    (bank_read_data[2])
@@ -437,6 +442,7 @@
     .read_set     (pick_set),
     .write_slot   (bank_write_slot[3]),
     .write_enable (bank_write_enable[3]),
+    .write_scrub  (bank_write_scrub),
     .write_set    (bank_write_set),
     .write_data   (bank_write_data),
     .read_data    (bank_read_data[3])
@@ -448,6 +454,7 @@
     .read_set     (pick_set),
     .write_slot   (bank_write_slot[4]),
     .write_enable (bank_write_enable[4]),
+    .write_scrub  (bank_write_scrub),
     .write_set    (bank_write_set),
     .write_data   (bank_write_data),
     .read_data    (bank_read_data[4])
@@ -459,6 +466,7 @@
     .read_set     (pick_set),
     .write_slot   (bank_write_slot[5]),
     .write_enable (bank_write_enable[5]),
+    .write_scrub  (bank_write_scrub),
     .write_set    (bank_write_set),
     .write_data   (bank_write_data),
     .read_data    (bank_read_data[5])
@@ -470,6 +478,7 @@
     .read_set     (pick_set),
     .write_slot   (bank_write_slot[6]),
     .write_enable (bank_write_enable[6]),
+    .write_scrub  (bank_write_scrub),
     .write_set    (bank_write_set),
     .write_data   (bank_write_data),
     .read_data    (bank_read_data[6])
@@ -481,6 +490,7 @@
     .read_set     (pick_set),
     .write_slot   (bank_write_slot[7]),
     .write_enable (bank_write_enable[7]),
+    .write_scrub  (bank_write_scrub),
     .write_set    (bank_write_set),
     .write_data   (bank_write_data),
     .read_data    (bank_read_data[7])
@@ -494,7 +504,6 @@
   // Directory pipeline and error log
   // ==========================================================================
 
-  // event_corrected_only is kept for the change order and has no load here
   dir_pipeline u_dir (
     .clk                  (clk),
     .reset                (reset),
@@ -507,6 +516,7 @@
     .read_data_south      (read_data_south),
     .bank_write_slot      (bank_write_slot),
     .bank_write_enable    (bank_write_enable),
+    .bank_write_scrub     (bank_write_scrub),
     .bank_write_set       (bank_write_set),
     .bank_write_data      (bank_write_data),
     .clear_busy           (clear_busy),
@@ -536,8 +546,7 @@
     .event_protocol       (event_protocol),
     .event_fatal          (event_fatal),
     .event_bank           (event_bank),
-    .event_set            (event_set),
-    .event_corrected_only ()
+    .event_set            (event_set)
   );
 
   error_log u_error (
@@ -547,6 +556,7 @@
     .event_uncorrectable (event_uncorrectable),
     .event_protocol      (event_protocol),
     .event_fatal         (event_fatal),
+    .event_scrub         (bank_write_scrub),
     .event_bank          (event_bank),
     .event_set           (event_set),
     .inject_applied      (inject_applied),
@@ -566,6 +576,7 @@
     .err_flags_value     (err_flags_value),
     .err_count_value     (err_count_value),
     .err_addr_value      (err_addr_value),
+    .scrub_count_value   (scrub_count_value),
     .inject_value        (inject_value)
   );
 
@@ -764,6 +775,7 @@
     .err_flags_value   (err_flags_value),
     .err_count_value   (err_count_value),
     .err_addr_value    (err_addr_value),
+    .scrub_count_value (scrub_count_value),
     .inject_value      (inject_value),
     .reg_write         (reg_write),
     .reg_write_addr    (reg_write_addr),
