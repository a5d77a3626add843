module dsa_clock_reset (
  input  logic core_clk,
  input  logic lnk_clk,
  input  logic spi_sclk,
  input  logic spi_cs_n,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic core_reset,
  input  logic link_reset,
  input  logic bist_busy,
  output logic link_clk,
  output logic spi_clk,
  output logic host_clk,
  output logic reg_rst_n,
  output logic dp_rst_n,
  output logic link_rst_n,
  output logic spi_rst_n,
  output logic link_hold
);

  logic host_divider_q;
  logic host_shift;
  logic datapath_hold_q;
  logic link_hold_q;
  logic datapath_clear_n;
  logic link_clear_n;

  // test mode puts the link and spi domains on clk
  dsa_clock_mux u_link_clock_mux (
    .clk0    (lnk_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (link_clk)
  );

  dsa_clock_mux u_spi_clock_mux (
    .clk0    (spi_sclk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (spi_clk)
  );

  // host clock divider
  always_ff @(posedge core_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      host_divider_q <= 1'b0;
    end else begin
      host_divider_q <= ~host_divider_q;
    end
  end

  // capture keeps the divided host clock, so the host ports are tested at
  // their own period; only scan shift moves the host flops onto clk
  assign host_shift = test_mode & scan_en;

  dsa_clock_mux u_host_clock_mux (
    .clk0    (host_divider_q),
    .clk1    (core_clk),
    .select  (host_shift),
    .clk_out (host_clk)
  );

  // register reset
  dsa_reset_sync u_reg_reset_sync (
    .clk        (core_clk),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (reg_rst_n)
  );

  // reset requests from the registers and the bist
  // the link side stays in reset until the datapath reset has been released,
  // so a core-side reset always resets both fifo pointers
  always_ff @(posedge core_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      datapath_hold_q <= 1'b0;
      link_hold_q <= 1'b0;
    end else begin
      datapath_hold_q <= core_reset | bist_busy;
      link_hold_q <= link_reset | core_reset | bist_busy | ~dp_rst_n;
    end
  end

  assign link_hold = link_hold_q;

  // datapath reset
  assign datapath_clear_n = rst_n & ~datapath_hold_q;

  dsa_reset_sync u_datapath_reset_sync (
    .clk        (core_clk),
    .arst_n     (datapath_clear_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (dp_rst_n)
  );

  // link reset
  assign link_clear_n = rst_n & ~link_hold_q;

  dsa_reset_sync u_link_reset_sync (
    .clk        (link_clk),
    .arst_n     (link_clear_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (link_rst_n)
  );

  // spi shift logic is reset by spi_cs_n alone, and by rst_n in test mode
  assign spi_rst_n = test_mode ? rst_n : ~spi_cs_n;

endmodule
