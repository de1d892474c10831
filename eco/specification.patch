# ----------------------------------------------------------------------------
# specification.patch    Specification changes of the scrub revision
# ----------------------------------------------------------------------------

--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -16,9 +16,9 @@
 the directory set of its line, and writes the resulting messages into the
 egress queues of all affected sockets in the same cycle. The directory holds
 8,192 lines in eight banks. The ports and registers are specified in the
-EMMETT-DIR interface datasheet. The change order (scrub on correction) is a
-second revision of the block, and section 9 gives how the base revision is
-prepared for it.
+EMMETT-DIR interface datasheet. This is the scrub revision of the block,
+which carries the change order (scrub on correction) as a functional ECO of
+the frozen base revision. Section 9 gives the change.
 
 2. Units
 ========
@@ -34,7 +34,7 @@
 ``ordering_unit``   1       Window metadata, age matrix, pick, bank reservation         5,000
 ``bank_slice``      8       Bank macro wrapper, address select, write enable, gating    4,500
 ``dir_pipeline``    1       Read merge, correction, bypass, update, encode, clear       9,500
-``error_log``       1       Error flags, counts and address, injection, fatal flag      800
+``error_log``       1       Error and scrub counts, flags, address, injection, fatal    800
 ``multicast``       1       Role merge for each port, multicast register                1,500
 ``egress_port``     8       Staging FIFO, queue control, output register, credits       12,000
 ``ctl_regs``        1       AXI4-Lite slave in the ``clk_ctl`` domain                   1,200
@@ -96,7 +96,7 @@
 read to the write, is therefore 4 (``READ_TO_WRITE``). Each lookup holds its
 bank's write slot in its WR cycle whether or not it writes, so the block is
 known at the pick, long before the write decision in UPD, and the slot is
-free for the scrub of the change order.
+free for the scrub write-back of section 4.3.
 
 A bank has one port. A lookup picked in cycle Y reads in Y+1, and the write
 slot of that cycle is held by the lookup picked in Y+1-(D+1) = Y-D. The pick
@@ -118,8 +118,9 @@
 set in place of the corrected read data. The match is on the set
 and not the line, because a write replaces all four ways. A lookup that does
 not write leaves the stored set unchanged, so the younger lookup's own read is
-as good. This also makes the correction count independent of the spacing of
-the lookups (EMMETT-DIR interface datasheet, section 6.1). The bank and set
+as good. A scrub write-back counts as a write here. This also makes the
+correction and scrub counts independent of the spacing of the lookups
+(EMMETT-DIR interface datasheet, section 6.1). The bank and set
 comparisons are made in COR from registered values, so the UPD loop adds only
 the write flags and the data select.
 
@@ -204,8 +205,13 @@
 -----------------------------
 
 A single-bit error is corrected in COR and counted as given in the EMMETT-DIR
-interface datasheet, section 6.1. The base revision writes a corrected set
-back only when the lookup also changes it.
+interface datasheet, section 6.1. A lookup that reads a set with a
+correctable way from the SRAM, and is not fatal, writes the set back in its
+write slot whether or not it changes it. This scrub write-back stores the
+corrected ways with good check bits, so a single-bit error is not read and
+counted again by every later lookup, and cannot grow into an uncorrectable
+error with a second flip. The base revision wrote a corrected set back only
+when the lookup also changed it.
 
 A way that decodes as uncorrectable is marked. A marked way never hits, and
 the mark travels with the set through UPD and the bypass. Whenever the set is
@@ -505,34 +511,50 @@
 window also raises the sustained rate, since an entry whose bank is blocked
 holds up fewer younger requests.
 
-9. Provision for the change order
-=================================
+9. Change order
+===============
 
 The change order writes a corrected set back in the write slot of the lookup
 that corrected it, even when no state changes, and counts these write-backs
-in an 8-bit saturating counter. At most 250 cells may be added or moved on
-the frozen base placement and clock tree. The base revision provides the
-following.
+in an 8-bit saturating counter. It is made as a functional ECO on the frozen
+base placement and clock tree, with at most 250 cells added or moved, and new
+flops join existing ``clk`` leaves and scan chains. The base revision was
+prepared for it as follows, and the change uses every provision.
 
 - The write enable of each bank is a separate AND gate in its channel, of
-  the held slot and the write decision. The change order adds one term at
-  the write decision input.
+  the held slot and the write decision. The change adds the scrub flag as a
+  second term at the write decision input.
 - The chip enable is formed from the read select and the output of that gate,
-  so the added term reaches both ``we_in`` and ``ce_in``.
+  so the scrub reaches both ``we_in`` and ``ce_in``.
 - The write address is selected by the held slot and not by the write
-  decision, so a scrub writes the right set without change.
+  decision, so a scrub writes the set that was read.
 - WR encodes the new set of every lookup, whether or not it writes, so a
-  scrub stores the corrected set with good check bits.
-- The correction flag of each lookup is carried to WR, where it is available
-  as a correction with no state change.
-- The counter joins ``error_log`` in the central band, where ``clk`` leaves and
-  scan chains already are. It is planned in the unused bits 31:24 of
-  ERR_COUNT, cleared by bit 3 of ERR_CLEAR, so the AXI read path gains no new
-  address.
-- A scrub counts as a write for the bypass, so a younger lookup that overlaps
-  it takes the scrubbed set and counts no correction.
+  scrub stores the corrected ways with good check bits and a marked way with
+  two check bits inverted.
+- The correction flag of each lookup is carried to WR. The scrub flag is the
+  correctable event of a lookup that is not fatal, formed in WR from the two
+  event registers that the base already has, whether or not the set also
+  changes. One flag drives the gates of all eight channels, because only the
+  bank that holds the slot has it open.
+- A scrub counts as a write for the bypass. The distance 1 select in UPD, the
+  distance 2 match in COR and the history flag for distance 3 take the OR of
+  the write and scrub flags, so a younger lookup that overlaps a scrub takes
+  the scrubbed set and counts no correction.
+- The injection takes the next write of its bank that a lookup makes, scrub
+  write-backs included.
+- The counter joins ``error_log`` in the central band. It counts the
+  correctable event of every lookup that is not fatal, in the cycle of that
+  event, and bit 3 of ERR_CLEAR clears it like the other counts.
 - Placement density in the channels leaves room for the new gates.
 
-The change is estimated at about 100 cells: one OR gate and its buffering in
-each channel, the counter with its saturation and clear, the read path and the
-bypass term. The base database is the frozen start of the change order.
+The counter is read at its own address, SCRUB_COUNT at 0x01C (EMMETT-DIR
+interface datasheet, section 6), and not in the unused bits 31:24 of
+ERR_COUNT as first planned, so the AXI read multiplexer of ``ctl_regs`` gains
+one 8-bit input. The change was estimated at about 100 cells: one OR gate and
+its buffering in each channel, the scrub flag, the counter with its
+saturation and clear, the read path and the bypass terms. Synthesis of the
+scrub revision with the base settings (``make eco-synth``) gives 49,437
+standard cells and 14,466 flip-flops, 56 cells and the 8 counter flops more
+than the base revision, so the ``clk`` domain holds 14,399 flops and still
+fits 31 chains of at most 465. The base database is the frozen start of the
+ECO.
