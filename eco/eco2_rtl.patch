--- a/rtl/dsa_front.sv
+++ b/rtl/dsa_front.sv
@@ -167,6 +167,7 @@ module dsa_front (
   logic hunt_start;
   logic status_write;
   logic status_event;
+  logic payload_write;
 
   assign is_status  = !hunting && (position == 8'd244);
   assign group_end  = !hunting && (position[1:0] == 2'b11) && (position != 8'd3);
@@ -193,6 +194,7 @@ module dsa_front (
   assign hunt_start   = framing_fail || crc_fail || (is_status && !consistent);
   assign status_write = work && is_status && owned;
   assign status_event = status_write && consistent;
+  assign payload_write = work && group_end && owned;
 
   // next context, shared by all sixteen
   logic        next_hunting;
@@ -275,7 +277,7 @@ module dsa_front (
   always_ff @(posedge clk or negedge dp_rst_n) begin
     if (!dp_rst_n) begin
       wr_valid <= 1'b0;
-    end else if (work && group_end && owned) begin
+    end else if (payload_write) begin
       wr_valid <= 1'b1;
     end else if (wr_ready) begin
       wr_valid <= 1'b0;
@@ -403,6 +405,9 @@ module dsa_front (
     .status_slot       (slot),
     .status_pair       (pair),
     .status_consistent (consistent),
+    .write_valid       (payload_write),
+    .write_slot        (slot),
+    .write_pair        (pair),
     .cancel_all        (link_down_late),
     .slot_open         (slot_open),
     .slot_full         (slot_full),
--- a/rtl/dsa_pair_dir.sv
+++ b/rtl/dsa_pair_dir.sv
@@ -17,6 +17,10 @@ module dsa_pair_dir (
   input  logic [4:0]  status_pair,
   input  logic        status_consistent,
 
+  input  logic        write_valid,
+  input  logic        write_slot,
+  input  logic [4:0]  write_pair,
+
   input  logic        cancel_all,
   input  logic [1:0]  slot_open,
 
@@ -88,6 +92,8 @@ module dsa_pair_dir (
     logic       head_hit;
     logic       open_hit;
     logic       status_hit;
+    logic       write_hit;
+    logic       overwrite;
     logic       bad_status;
     logic       cancel;
     logic       complete;
@@ -103,6 +109,13 @@ module dsa_pair_dir (
     assign open_hit   = open_slot[SLOT];
     assign status_hit = status_valid && (status_slot == SLOT) && (status_pair == PAIR)
                         && !head_hit;
+    assign write_hit  = write_valid && (write_slot == SLOT) && (write_pair == PAIR)
+                        && !head_hit;
+
+    // the first payload write of a rewrite overwrites the saved copy's words, and a
+    // copy that lost link words shows it only at its status word, so from then on a
+    // cancel must not restore the saved copy's flags
+    assign overwrite  = write_hit && (entry_state == RECEIVING_SAVED);
 
     // a copy is cancelled by a link reset, by its slot leaving the open state
     // or by a bad status word
@@ -110,10 +123,11 @@ module dsa_pair_dir (
     assign cancel     = (entry_state[0] && (cancel_all || !slot_open[SLOT])) || bad_status;
     assign complete   = status_hit && status_consistent;
     assign save       = head_hit && (entry_state == COMPLETE) && !open_hit;
-    assign update     = head_hit || open_hit || cancel || complete;
+    assign update     = head_hit || open_hit || cancel || complete || overwrite;
 
     // a bad status word may follow misaligned payload, so it never restores
-    // the saved copy; a second rewrite keeps the copy saved by the first
+    // the saved copy; a second rewrite keeps the copy saved by the first while
+    // neither has written
     always_comb begin
       if (head_hit) begin
         if (save || ((entry_state == RECEIVING_SAVED) && !open_hit)) begin
@@ -124,7 +138,7 @@ module dsa_pair_dir (
         next_quality = head_quality;
         next_owner   = head_track;
         next_pass    = head_pass;
-      end else if (cancel && (entry_state == RECEIVING_SAVED) && !bad_status) begin
+      end else if (cancel && (entry_state == RECEIVING_SAVED) && !bad_status && !overwrite) begin
         next_state   = COMPLETE;
         next_quality = saved_quality;
         next_owner   = saved_owner;
@@ -134,6 +148,11 @@ module dsa_pair_dir (
         next_quality = entry_quality;
         next_owner   = entry_owner;
         next_pass    = entry_pass;
+      end else if (overwrite && !cancel) begin
+        next_state   = RECEIVING;
+        next_quality = entry_quality;
+        next_owner   = entry_owner;
+        next_pass    = entry_pass;
       end else begin
         next_state   = MISSING;
         next_quality = '0;
--- a/rtl/dsa_regs.sv
+++ b/rtl/dsa_regs.sv
@@ -66,7 +66,7 @@ module dsa_regs (
   localparam logic [6:0] ADDRESS_BIST_CTRL = 7'h20;
   localparam logic [6:0] ADDRESS_BIST_STATUS = 7'h21;
 
-  localparam logic [31:0] IDENTIFIER = 32'h4B44_5301;
+  localparam logic [31:0] IDENTIFIER = 32'h4B44_5312;
   localparam logic [15:0] TRACK_MASK_RESET = 16'hFFFF;
   localparam logic [15:0] CLOSE_TIMER_RESET = 16'd1100;
 
--- a/rtl/dsa_window.sv
+++ b/rtl/dsa_window.sv
@@ -167,9 +167,9 @@ module dsa_window (
   assign unmatched    = header && format_ok && (match == 2'b00);
   assign two_ahead    = ahead && !ahead_one;
   assign to_directory = header && format_ok && (match != 2'b00);
-  assign first_open   = unmatched && !opened_valid;
+  assign unconfirmed  = unmatched && (!opened_valid || two_ahead) && cand_hunted && !confirmed;
+  assign first_open   = unmatched && !opened_valid && !unconfirmed;
   assign late         = unmatched && opened_valid && !ahead;
-  assign unconfirmed  = unmatched && opened_valid && two_ahead && cand_hunted && !confirmed;
   assign jump         = unmatched && opened_valid && two_ahead && !unconfirmed;
   assign step         = unmatched && opened_valid && ahead_one;
   assign want_open    = first_open || jump || step;
