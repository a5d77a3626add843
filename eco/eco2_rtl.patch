--- a/rtl/dsa_front.sv
+++ b/rtl/dsa_front.sv
@@ -282,6 +282,17 @@ module dsa_front (
     end
   end
 
+  // the directory marks the entry a cycle after the write, off the late ownership result
+  logic write_mark;
+
+  always_ff @(posedge clk or negedge dp_rst_n) begin
+    if (!dp_rst_n) begin
+      write_mark <= 1'b0;
+    end else begin
+      write_mark <= work && group_end && owned;
+    end
+  end
+
   // loaded at every group end, owned or not, to keep the late ownership result off the enable
   always_ff @(posedge clk or negedge dp_rst_n) begin
     if (!dp_rst_n) begin
@@ -403,6 +414,9 @@ module dsa_front (
     .status_slot       (slot),
     .status_pair       (pair),
     .status_consistent (consistent),
+    .write_valid       (write_mark),
+    .write_slot        (wr_slot),
+    .write_pair        (wr_pair),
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
@@ -104,19 +110,26 @@ module dsa_pair_dir (
     assign status_hit = status_valid && (status_slot == SLOT) && (status_pair == PAIR)
                         && !head_hit;
 
+    // a payload write of a rewrite has overwritten the saved copy's words, and a
+    // copy that lost link words shows it only at its status word, so the saved
+    // copy is dropped. The write is seen a cycle late, from registers
+    assign write_hit  = write_valid && (write_slot == SLOT) && (write_pair == PAIR);
+    assign overwrite  = write_hit && (entry_state == RECEIVING_SAVED);
+
     // a copy is cancelled by a link reset, by its slot leaving the open state
     // or by a bad status word
     assign bad_status = status_hit && !status_consistent;
     assign cancel     = (entry_state[0] && (cancel_all || !slot_open[SLOT])) || bad_status;
     assign complete   = status_hit && status_consistent;
     assign save       = head_hit && (entry_state == COMPLETE) && !open_hit;
-    assign update     = head_hit || open_hit || cancel || complete;
+    assign update     = head_hit || open_hit || cancel || complete || overwrite;
 
     // a bad status word may follow misaligned payload, so it never restores
     // the saved copy; a second rewrite keeps the copy saved by the first
+    // while neither has written
     always_comb begin
       if (head_hit) begin
-        if (save || ((entry_state == RECEIVING_SAVED) && !open_hit)) begin
+        if (save || ((entry_state == RECEIVING_SAVED) && !open_hit && !overwrite)) begin
           next_state = RECEIVING_SAVED;
         end else begin
           next_state = RECEIVING;
@@ -124,7 +137,7 @@ module dsa_pair_dir (
         next_quality = head_quality;
         next_owner   = head_track;
         next_pass    = head_pass;
-      end else if (cancel && (entry_state == RECEIVING_SAVED) && !bad_status) begin
+      end else if (cancel && (entry_state == RECEIVING_SAVED) && !bad_status && !overwrite) begin
         next_state   = COMPLETE;
         next_quality = saved_quality;
         next_owner   = saved_owner;
@@ -134,6 +147,11 @@ module dsa_pair_dir (
         next_quality = entry_quality;
         next_owner   = entry_owner;
         next_pass    = entry_pass;
+      end else if (overwrite && !cancel && !open_hit) begin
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
