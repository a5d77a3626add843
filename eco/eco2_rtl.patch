--- a/rtl/dsa_clock_reset.sv
+++ b/rtl/dsa_clock_reset.sv
@@ -75,14 +75,22 @@ module dsa_clock_reset (
   // so a core-side reset always resets both fifo pointers
   always_ff @(posedge core_clk or negedge reg_rst_n) begin
     if (!reg_rst_n) begin
-      datapath_hold_q <= 1'b0;
       link_hold_q <= 1'b0;
     end else begin
-      datapath_hold_q <= core_reset | bist_busy;
       link_hold_q <= link_reset | core_reset | bist_busy | ~dp_rst_n;
     end
   end
 
+  // the datapath reset clears the host outputs at once, so it is taken only at
+  // the core edges where host_clk rises
+  always_ff @(posedge core_clk or negedge reg_rst_n) begin
+    if (!reg_rst_n) begin
+      datapath_hold_q <= 1'b0;
+    end else if (!host_divider_q) begin
+      datapath_hold_q <= core_reset | bist_busy;
+    end
+  end
+
   assign link_hold = link_hold_q;
 
   // datapath reset
--- a/rtl/dsa_front.sv
+++ b/rtl/dsa_front.sv
@@ -98,6 +98,7 @@ module dsa_front (
   logic        head_keep;
   logic [1:0]  open_slot;
   logic [1:0]  slot_open;
+  logic [1:0]  header_close;
   logic [1:0]  slot_full;
   logic [31:0] missing0;
   logic [31:0] missing1;
@@ -186,9 +187,11 @@ module dsa_front (
   assign consistent = status_fits && (in_data[13:8] == 6'd0);
 
   // a header that P2 keeps in this cycle takes the entry from its old owner, whose
-  // kept bit clears only at the edge, so the entry index is compared here
+  // kept bit clears only at the edge, so the entry index is compared here. A header
+  // that closes the slot in P2 refuses the word too, and the copy is cancelled and
+  // counted at the edge after, as for any close
   assign bypass_hit = head_keep && (head_slot == slot) && (cand_pair == pair);
-  assign owned      = kept && slot_open[slot] && !bypass_hit;
+  assign owned      = kept && slot_open[slot] && !header_close[slot] && !bypass_hit;
 
   assign hunt_start   = framing_fail || crc_fail || (is_status && !consistent);
   assign status_write = work && is_status && owned;
@@ -244,7 +247,7 @@ module dsa_front (
     assign replaced = head_keep && (head_slot == ctx_slot[t]) && (cand_pair == ctx_pair[t]);
 
     assign bulk_cancel[t] = ctx_kept[t] && (link_down_late || !slot_open[ctx_slot[t]]);
-    assign keep_clear     = bulk_cancel[t] || replaced || (selected && is_status);
+    assign keep_clear     = bulk_cancel[t] || replaced || (selected && is_status && !header_close[slot]);
 
     dsa_track_ctx u_ctx (
       .clk           (clk),
@@ -282,6 +285,17 @@ module dsa_front (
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
@@ -403,6 +417,9 @@ module dsa_front (
     .status_slot       (slot),
     .status_pair       (pair),
     .status_consistent (consistent),
+    .write_valid       (write_mark),
+    .write_slot        (wr_slot),
+    .write_pair        (wr_pair),
     .cancel_all        (link_down_late),
     .slot_open         (slot_open),
     .slot_full         (slot_full),
@@ -434,6 +451,7 @@ module dsa_front (
     .open_slot       (open_slot),
     .head_keep       (head_keep),
     .slot_open       (slot_open),
+    .header_close    (header_close),
     .slot_full       (slot_full),
     .missing0        (missing0),
     .missing1        (missing1),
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
 
@@ -41,6 +45,7 @@ module dsa_pair_dir (
   logic [1:0] quality    [64];
   logic [3:0] owner      [64];
   logic [2:0] write_pass [64];
+  logic       overwritten [64];
 
   // header decision, with the slot picked last because the window decides it late
   logic [1:0] old_state   [2];
@@ -88,6 +93,8 @@ module dsa_pair_dir (
     logic       head_hit;
     logic       open_hit;
     logic       status_hit;
+    logic       write_hit;
+    logic       overwrite;
     logic       bad_status;
     logic       cancel;
     logic       complete;
@@ -104,19 +111,26 @@ module dsa_pair_dir (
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
+      end else if (overwrite && !cancel && !open_hit) begin
+        next_state   = RECEIVING;
+        next_quality = entry_quality;
+        next_owner   = entry_owner;
+        next_pass    = entry_pass;
       end else begin
         next_state   = MISSING;
         next_quality = '0;
@@ -175,12 +194,14 @@ module dsa_pair_dir (
     assign quality[e]    = entry_quality;
     assign owner[e]      = entry_owner;
     assign write_pass[e] = entry_pass;
+    assign overwritten[e] = overwrite;
   end
 
-  // views for the close rules
+  // views for the close rules; a saved copy restores on a cancel unless a write
+  // marks the entry in the same cycle
   for (genvar p = 0; p < 32; p++) begin : g_missing
-    assign missing0[p] = !state[p][1];
-    assign missing1[p] = !state[32 + p][1];
+    assign missing0[p] = !state[p][1] || overwritten[p];
+    assign missing1[p] = !state[32 + p][1] || overwritten[32 + p];
   end
 
   // all 32 pairs complete at quality 3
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
@@ -20,6 +20,7 @@ module dsa_window (
   output logic [1:0]  open_slot,
   input  logic        head_keep,
   output logic [1:0]  slot_open,
+  output logic [1:0]  header_close,
 
   input  logic [1:0]  slot_full,
   input  logic [31:0] missing0,
@@ -167,9 +168,9 @@ module dsa_window (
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
@@ -255,6 +256,9 @@ module dsa_window (
     assign close_now[s] = (state[s] == OPEN)
                           && (slot_full[s] || track_rule || timer_rule || jump || cmd_flush);
 
+    // a header in P2 that closes the slot also refuses the word in P1
+    assign header_close[s] = (state[s] == OPEN) && (jump || (newer_header && track_rule));
+
     assign drain_here   = (drain_head == s);
     assign busy[s]      = (state[s] == CLOSED) || (state[s] == DRAINING);
     assign next_busy[s] = close_now[s] || (busy[s] && !(drain_here && drain_done));
