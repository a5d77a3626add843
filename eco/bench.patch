diff -ruN a/tb/dsa_tb.sv b/tb/dsa_tb.sv
--- a/tb/dsa_tb.sv
+++ b/tb/dsa_tb.sv
@@ -35,6 +35,16 @@
     spi_mosi = mosi;
   endtask
 
+  task automatic drive_clock(input logic level);
+    clk = level;
+  endtask
+
+  task automatic drive_link(input logic valid, input logic [3:0] track, input logic [15:0] data);
+    lnk_valid = valid;
+    lnk_track = track;
+    lnk_data = data;
+  endtask
+
   // every input gets its first value from a module process with a delay in
   // it; the Verilator build watches an input for changes only then, and the
   // chip would otherwise see the writes of the bench class an edge late
@@ -104,6 +114,7 @@
 
   // core clock at +period_ns
   real period_ns = 8.503;
+  bit  clock_held = 1'b0;
 
   initial begin
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.503;
@@ -112,12 +123,13 @@
     #(2.0);
     forever begin
       #(period_ns / 2.0);
-      clk = ~clk;
+      if (!clock_held) clk = ~clk;
     end
   end
 
   // link clock at 100 MHz, at an odd phase to clk
   real link_half = 5.0;
+  bit  link_held = 1'b0;
 
   task automatic drive_link_half(input real half);
     link_half = half;
@@ -127,10 +139,23 @@
     #(3.3);
     forever begin
       #(link_half);
-      lnk_clk = ~lnk_clk;
+      if (!link_held) lnk_clk = ~lnk_clk;
     end
   end
 
+  // the scan test stops clk and lnk_clk low and then drives clk itself
+  task automatic hold_clocks();
+    @(negedge clk);
+    clock_held = 1'b1;
+    if (lnk_clk) @(negedge lnk_clk);
+    link_held = 1'b1;
+  endtask
+
+  task automatic release_clocks();
+    clock_held = 1'b0;
+    link_held = 1'b0;
+  endtask
+
   initial bench::run();
 
 endmodule
diff -ruN a/tb/dsa_tb_tests.svh b/tb/dsa_tb_tests.svh
--- a/tb/dsa_tb_tests.svh
+++ b/tb/dsa_tb_tests.svh
@@ -984,6 +984,7 @@
   wait_sets(3, 200000.0);
   check_counters("spi_bist", 0);
   check_test_clocks();
+  check_scan_srams();
 endtask
 
 // hst_clk edges over 64 clk cycles in the present mode
@@ -1020,6 +1021,96 @@
   reg_expect(REG_ID, CHIP_ID, 32'hFFFF_FFFF, "ID after test mode");
 endtask
 
+// scan test with the macros busy
+static logic [20:0] scan_words [$];
+
+// link inputs for the next edge; in shift they are the scan inputs and stay at 0
+static task automatic scan_link(input bit shift);
+  logic [20:0] word;
+  word = '0;
+  if (!shift && scan_words.size() != 0) word = scan_words.pop_front();
+  drive_link(word[20], word[19:16], word[15:0]);
+endtask
+
+// inputs change 1 ns after each rising edge
+static task automatic scan_clocks(input int count, input bit shift);
+  real half;
+  half = shift ? 20.0 : clock_period / 2.0;
+  for (int index = 0; index < count; index++) begin
+    drive_clock(1'b1);
+    #(1.0);
+    scan_link(shift);
+    #(half - 1.0);
+    drive_clock(1'b0);
+    #(half);
+  end
+endtask
+
+// scan_en changes with clk stopped, a shift period before the next edge
+static task automatic scan_mode(input bit shift);
+  drive_test(1'b1, shift);
+  scan_link(shift);
+  #(40.0);
+endtask
+
+// the rtl has no chains, so shift runs the logic with every clock gate open,
+// which clears the directory under a pair being received. headers of sets n
+// and n + 1 open both slots in capture and two of n + 3 close them, and the
+// erasure writes and the drain that follow keep the macros busy across the
+// changes of scan_en. the memory test cannot be started in test mode,
+// because the spi shift logic takes one transfer after rst_n rises and only
+// rst_n, which also clears CTRL, starts another
+static task automatic check_scan_srams();
+  logic [15:0] numbers [4];
+  host_enabled = 0;
+  host_abort();
+  numbers = '{16'h0C00, 16'h0C01, 16'h0C03, 16'h0C03};
+  for (int track = 0; track < 4; track++) begin
+    build_pair(track, 3, int'(numbers[track]), track, 0, 0, 0, 0, -1);
+    for (int index = 0; index < 4; index++) scan_words.push_back({1'b1, 4'(track), pair_buffer[index]});
+  end
+
+  // mode entry with clk, lnk_clk and spi_sclk stopped low
+  hold_clocks();
+  drive_spi(1'b0, 1'b1, 1'b0);
+  drive_link(1'b0, 4'h0, 16'h0);
+  drive_reset(1'b0);
+  #(40.0);
+  drive_test(1'b1, 1'b1);
+  #(40.0);
+  drive_reset(1'b1);
+  #(40.0);
+  scan_clocks(8, 1'b1);
+
+  // headers in capture
+  scan_mode(1'b0);
+  scan_clocks(48, 1'b0);
+
+  // erasure writes in shift
+  scan_mode(1'b1);
+  scan_clocks(32, 1'b1);
+
+  // the drain starts in capture and reads the banks in shift
+  scan_mode(1'b0);
+  scan_clocks(320, 1'b0);
+  scan_mode(1'b1);
+  scan_clocks(32, 1'b1);
+
+  // functional use again
+  drive_reset(1'b0);
+  #(40.0);
+  drive_test(1'b0, 1'b0);
+  release_clocks();
+  start_chip();
+  expect_host_clock(32, "functional use after the scan test");
+  reg_expect(REG_ID, CHIP_ID, 32'hFFFF_FFFF, "ID after the scan test");
+  build_pair(0, 3, 16'h0D00, 0, 0, 0, 0, 0, -1);
+  for (int word = 0; word < PAIR_WORDS; word++) link_push(0, pair_buffer[word]);
+  wait_link_idle();
+  reg_write(REG_CTRL, CTRL_FLUSH);
+  wait_sets(4, 200000.0);
+endtask
+
 // replay of a reference-model case
 static logic [23:0] case_link [262144];
 static logic [39:0] case_regs [256];
