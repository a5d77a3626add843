--- a/rtl/dsa_back.sv
+++ b/rtl/dsa_back.sv
@@ -6,6 +6,7 @@
   input  logic        rst_n,
   input  logic        dp_rst_n,
   input  logic        scan_en,
+  input  logic        test_mode,
 
   // payload write
   input  logic        wr_valid,
@@ -251,6 +252,7 @@
     .clk             (clk),
     .rst_n           (rst_n),
     .scan_en         (scan_en),
+    .test_mode       (test_mode),
     .read_en         (bank_read_en[0]),
     .read_row        (bank_read_row),
     .write_en        (bank_write_en[0]),
@@ -269,6 +271,7 @@
     .clk             (clk),
     .rst_n           (rst_n),
     .scan_en         (scan_en),
+    .test_mode       (test_mode),
     .read_en         (bank_read_en[1]),
     .read_row        (bank_read_row),
     .write_en        (bank_write_en[1]),
@@ -287,6 +290,7 @@
     .clk             (clk),
     .rst_n           (rst_n),
     .scan_en         (scan_en),
+    .test_mode       (test_mode),
     .read_en         (bank_read_en[2]),
     .read_row        (bank_read_row),
     .write_en        (bank_write_en[2]),
@@ -305,6 +309,7 @@
     .clk             (clk),
     .rst_n           (rst_n),
     .scan_en         (scan_en),
+    .test_mode       (test_mode),
     .read_en         (bank_read_en[3]),
     .read_row        (bank_read_row),
     .write_en        (bank_write_en[3]),
@@ -323,6 +328,7 @@
     .clk             (clk),
     .rst_n           (rst_n),
     .scan_en         (scan_en),
+    .test_mode       (test_mode),
     .read_en         (bank_read_en[4]),
     .read_row        (bank_read_row),
     .write_en        (bank_write_en[4]),
@@ -341,6 +347,7 @@
     .clk             (clk),
     .rst_n           (rst_n),
     .scan_en         (scan_en),
+    .test_mode       (test_mode),
     .read_en         (bank_read_en[5]),
     .read_row        (bank_read_row),
     .write_en        (bank_write_en[5]),
@@ -359,6 +366,7 @@
     .clk             (clk),
     .rst_n           (rst_n),
     .scan_en         (scan_en),
+    .test_mode       (test_mode),
     .read_en         (bank_read_en[6]),
     .read_row        (bank_read_row),
     .write_en        (bank_write_en[6]),
@@ -377,6 +385,7 @@
     .clk             (clk),
     .rst_n           (rst_n),
     .scan_en         (scan_en),
+    .test_mode       (test_mode),
     .read_en         (bank_read_en[7]),
     .read_row        (bank_read_row),
     .write_en        (bank_write_en[7]),
@@ -414,6 +423,7 @@
     .clk             (clk),
     .rst_n           (rst_n),
     .scan_en         (scan_en),
+    .test_mode       (test_mode),
     .read_en         (emap_read_en[0]),
     .read_row        (emap_read_row),
     .write_en        (emap_write_en[0]),
@@ -432,6 +442,7 @@
     .clk             (clk),
     .rst_n           (rst_n),
     .scan_en         (scan_en),
+    .test_mode       (test_mode),
     .read_en         (emap_read_en[1]),
     .read_row        (emap_read_row),
     .write_en        (emap_write_en[1]),
--- a/rtl/dsa_core.sv
+++ b/rtl/dsa_core.sv
@@ -227,6 +227,7 @@
     .rst_n           (reg_rst_n),
     .dp_rst_n        (dp_rst_n),
     .scan_en         (scan_en),
+    .test_mode       (test_mode),
     .wr_valid        (wr_valid),
     .wr_slot         (wr_slot),
     .wr_pair         (wr_pair),
--- a/rtl/dsa_sram_bank.sv
+++ b/rtl/dsa_sram_bank.sv
@@ -2,6 +2,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
+  input  logic        test_mode,
   input  logic        read_en,
   input  logic [8:0]  read_row,
   input  logic        write_en,
@@ -18,6 +19,9 @@
 
   logic [8:0]  address;
   logic [63:0] macro_dout;
+  logic        macro_enable;
+  logic        bist_macro_enable;
+  logic        bist_port_enable;
   logic        read_issued;
   logic        read_q;
   logic        valid_q;
@@ -26,9 +30,15 @@
 
   assign address = read_en ? read_row : write_row;
 
+  // no macro access in shift, and the bist port held at its functional
+  // setting in test mode, so that A_BIST_EN never moves under an enable
+  assign macro_enable = (read_en | write_en) & ~scan_en;
+  assign bist_macro_enable = bist_men & ~scan_en;
+  assign bist_port_enable = bist_en & ~test_mode;
+
   RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (read_en | write_en),
+    .A_MEN       (macro_enable),
     .A_WEN       (write_en),
     .A_REN       (read_en),
     .A_ADDR      (address),
@@ -37,8 +47,8 @@
     .A_DOUT      (macro_dout),
     .A_BM        ({64{1'b1}}),
     .A_BIST_CLK  (clk),
-    .A_BIST_EN   (bist_en),
-    .A_BIST_MEN  (bist_men),
+    .A_BIST_EN   (bist_port_enable),
+    .A_BIST_MEN  (bist_macro_enable),
     .A_BIST_WEN  (bist_wen),
     .A_BIST_REN  (bist_ren),
     .A_BIST_ADDR (bist_addr),
@@ -81,4 +91,12 @@
   // the bank queue holds its write while the drain reads
   assert property (@(posedge clk) disable iff (!rst_n) !(read_en && write_en));
 
+  // test mode at the macro pins: no access in shift, the bist port off while
+  // test_mode is 1, and A_BIST_EN moves only with both enables low
+  assert property (@(posedge clk) !(scan_en && (macro_enable || bist_macro_enable)));
+  assert property (@(posedge clk) !(test_mode && bist_port_enable));
+  assert property (@(posedge clk) disable iff (!rst_n)
+    bist_port_enable == $past(bist_port_enable)
+    || !macro_enable && !bist_macro_enable && !$past(macro_enable) && !$past(bist_macro_enable));
+
 endmodule
--- a/rtl/dsa_sram_emap.sv
+++ b/rtl/dsa_sram_emap.sv
@@ -2,6 +2,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
+  input  logic        test_mode,
   input  logic        read_en,
   input  logic [7:0]  read_row,
   input  logic        write_en,
@@ -18,6 +19,9 @@
 
   logic [7:0]  address;
   logic [63:0] macro_dout;
+  logic        macro_enable;
+  logic        bist_macro_enable;
+  logic        bist_port_enable;
   logic        read_issued;
   logic        read_q;
   logic        valid_q;
@@ -26,9 +30,15 @@
 
   assign address = read_en ? read_row : write_row;
 
+  // no macro access in shift, and the bist port held at its functional
+  // setting in test mode, so that A_BIST_EN never moves under an enable
+  assign macro_enable = (read_en | write_en) & ~scan_en;
+  assign bist_macro_enable = bist_men & ~scan_en;
+  assign bist_port_enable = bist_en & ~test_mode;
+
   RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (read_en | write_en),
+    .A_MEN       (macro_enable),
     .A_WEN       (write_en),
     .A_REN       (read_en),
     .A_ADDR      (address),
@@ -37,8 +47,8 @@
     .A_DOUT      (macro_dout),
     .A_BM        ({64{1'b1}}),
     .A_BIST_CLK  (clk),
-    .A_BIST_EN   (bist_en),
-    .A_BIST_MEN  (bist_men),
+    .A_BIST_EN   (bist_port_enable),
+    .A_BIST_MEN  (bist_macro_enable),
     .A_BIST_WEN  (bist_wen),
     .A_BIST_REN  (bist_ren),
     .A_BIST_ADDR (bist_addr),
@@ -81,4 +91,12 @@
   // the drain starts only after every bitmap write of its slot
   assert property (@(posedge clk) disable iff (!rst_n) !(read_en && write_en));
 
+  // test mode at the macro pins: no access in shift, the bist port off while
+  // test_mode is 1, and A_BIST_EN moves only with both enables low
+  assert property (@(posedge clk) !(scan_en && (macro_enable || bist_macro_enable)));
+  assert property (@(posedge clk) !(test_mode && bist_port_enable));
+  assert property (@(posedge clk) disable iff (!rst_n)
+    bist_port_enable == $past(bist_port_enable)
+    || !macro_enable && !bist_macro_enable && !$past(macro_enable) && !$past(bist_macro_enable));
+
 endmodule
