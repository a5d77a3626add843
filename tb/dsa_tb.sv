module dsa_tb;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        lnk_clk = 1'b0;
  logic        lnk_valid;
  logic [3:0]  lnk_track;
  logic [15:0] lnk_data;
  wire         hst_clk;
  wire         hst_valid;
  logic        hst_ready;
  wire         hst_last;
  wire  [31:0] hst_data;
  wire  [3:0]  hst_erase;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;
  wire         irq;
  logic        test_mode;
  logic        scan_en;

  task automatic drive_reset(input logic level);
    rst_n = level;
  endtask

  task automatic drive_test(input logic mode, input logic shift);
    test_mode = mode;
    scan_en = shift;
  endtask

  task automatic drive_spi(input logic sclk, input logic select_n, input logic mosi);
    spi_sclk = sclk;
    spi_cs_n = select_n;
    spi_mosi = mosi;
  endtask

  // every input gets its first value from a module process with a delay in
  // it; the Verilator build watches an input for changes only then, and the
  // chip would otherwise see the writes of the bench class an edge late
  initial begin
    drive_reset(1'b0);
    drive_spi(1'b0, 1'b1, 1'b0);
    lnk_valid = 1'b0;
    lnk_track = 4'h0;
    lnk_data = 16'h0;
    hst_ready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    #(1.0);
  end

  dsa_chip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .lnk_clk   (lnk_clk),
    .lnk_valid (lnk_valid),
    .lnk_track (lnk_track),
    .lnk_data  (lnk_data),
    .hst_clk   (hst_clk),
    .hst_valid (hst_valid),
    .hst_ready (hst_ready),
    .hst_last  (hst_last),
    .hst_data  (hst_data),
    .hst_erase (hst_erase),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

  // static methods of one class, so that Verilator builds each routine once
  // instead of inlining it at every call
  class bench;
    `include "dsa_tb_util.svh"
    `include "dsa_tb_model.svh"
    `include "dsa_tb_link.svh"
    `include "dsa_tb_host.svh"
    `include "dsa_tb_spi.svh"
    `include "dsa_tb_tests.svh"
  endclass

  always @(posedge clk) begin
    bench::model_tick();
    bench::host_check();
  end

  always @(negedge lnk_clk) begin
    logic [20:0] word;
    word = bench::link_next();
    lnk_valid = word[20];
    lnk_track = word[19:16];
    lnk_data = word[15:0];
  end

  always @(negedge hst_clk) hst_ready = bench::host_sample();

  always @(posedge hst_clk) bench::host_edge();

  always @(spi_miso) bench::miso_change();

  // core clock at +period_ns
  real period_ns = 8.503;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.503;
    bench::clock_period = period_ns;
    bench::after_window = 8.0 * period_ns + 40.0;
    #(2.0);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // link clock at 100 MHz, at an odd phase to clk
  real link_half = 5.0;

  task automatic drive_link_half(input real half);
    link_half = half;
  endtask

  initial begin
    #(3.3);
    forever begin
      #(link_half);
      lnk_clk = ~lnk_clk;
    end
  end

  initial bench::run();

endmodule
