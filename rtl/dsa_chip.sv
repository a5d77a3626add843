module dsa_chip #(
  parameter int BANK_QUEUE_DEPTH = 4
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        lnk_clk,
  input  wire        lnk_valid,
  input  wire [3:0]  lnk_track,
  input  wire [15:0] lnk_data,
  output wire        hst_clk,
  output wire        hst_valid,
  input  wire        hst_ready,
  output wire        hst_last,
  output wire [31:0] hst_data,
  output wire [3:0]  hst_erase,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        irq,
  input  wire        test_mode,
  input  wire        scan_en
);

  wire        core_clk;
  wire        core_rst_n;
  wire        core_lnk_clk;
  wire        core_lnk_valid;
  wire [3:0]  core_lnk_track;
  wire [15:0] core_lnk_data;
  wire        core_hst_clk;
  wire        core_hst_valid;
  wire        core_hst_ready;
  wire        core_hst_last;
  wire [31:0] core_hst_data;
  wire [3:0]  core_hst_erase;
  wire        core_spi_sclk;
  wire        core_spi_cs_n;
  wire        core_spi_mosi;
  wire        core_spi_miso;
  wire        core_irq;
  wire        core_test_mode;
  wire        core_scan_en;
  wire [7:0]  core_scan_out;
  wire [7:0]  hst_data_scan;

  // clock and reset pads
  sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(core_clk));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));

  // link pads
  sg13g2_IOPadIn u_pad_lnk_clk (.pad(lnk_clk), .p2c(core_lnk_clk));
  sg13g2_IOPadIn u_pad_lnk_valid (.pad(lnk_valid), .p2c(core_lnk_valid));
  sg13g2_IOPadIn u_pad_lnk_track_0 (.pad(lnk_track[0]), .p2c(core_lnk_track[0]));
  sg13g2_IOPadIn u_pad_lnk_track_1 (.pad(lnk_track[1]), .p2c(core_lnk_track[1]));
  sg13g2_IOPadIn u_pad_lnk_track_2 (.pad(lnk_track[2]), .p2c(core_lnk_track[2]));
  sg13g2_IOPadIn u_pad_lnk_track_3 (.pad(lnk_track[3]), .p2c(core_lnk_track[3]));
  sg13g2_IOPadIn u_pad_lnk_data_0 (.pad(lnk_data[0]), .p2c(core_lnk_data[0]));
  sg13g2_IOPadIn u_pad_lnk_data_1 (.pad(lnk_data[1]), .p2c(core_lnk_data[1]));
  sg13g2_IOPadIn u_pad_lnk_data_2 (.pad(lnk_data[2]), .p2c(core_lnk_data[2]));
  sg13g2_IOPadIn u_pad_lnk_data_3 (.pad(lnk_data[3]), .p2c(core_lnk_data[3]));
  sg13g2_IOPadIn u_pad_lnk_data_4 (.pad(lnk_data[4]), .p2c(core_lnk_data[4]));
  sg13g2_IOPadIn u_pad_lnk_data_5 (.pad(lnk_data[5]), .p2c(core_lnk_data[5]));
  sg13g2_IOPadIn u_pad_lnk_data_6 (.pad(lnk_data[6]), .p2c(core_lnk_data[6]));
  sg13g2_IOPadIn u_pad_lnk_data_7 (.pad(lnk_data[7]), .p2c(core_lnk_data[7]));
  sg13g2_IOPadIn u_pad_lnk_data_8 (.pad(lnk_data[8]), .p2c(core_lnk_data[8]));
  sg13g2_IOPadIn u_pad_lnk_data_9 (.pad(lnk_data[9]), .p2c(core_lnk_data[9]));
  sg13g2_IOPadIn u_pad_lnk_data_10 (.pad(lnk_data[10]), .p2c(core_lnk_data[10]));
  sg13g2_IOPadIn u_pad_lnk_data_11 (.pad(lnk_data[11]), .p2c(core_lnk_data[11]));
  sg13g2_IOPadIn u_pad_lnk_data_12 (.pad(lnk_data[12]), .p2c(core_lnk_data[12]));
  sg13g2_IOPadIn u_pad_lnk_data_13 (.pad(lnk_data[13]), .p2c(core_lnk_data[13]));
  sg13g2_IOPadIn u_pad_lnk_data_14 (.pad(lnk_data[14]), .p2c(core_lnk_data[14]));
  sg13g2_IOPadIn u_pad_lnk_data_15 (.pad(lnk_data[15]), .p2c(core_lnk_data[15]));

  // host pads
  sg13g2_IOPadOut16mA u_pad_hst_clk (.pad(hst_clk), .c2p(core_hst_clk));
  sg13g2_IOPadOut16mA u_pad_hst_valid (.pad(hst_valid), .c2p(core_hst_valid));
  sg13g2_IOPadIn u_pad_hst_ready (.pad(hst_ready), .p2c(core_hst_ready));
  sg13g2_IOPadOut16mA u_pad_hst_last (.pad(hst_last), .c2p(core_hst_last));
  sg13g2_IOPadOut16mA u_pad_hst_data_0 (.pad(hst_data[0]), .c2p(hst_data_scan[0]));
  sg13g2_IOPadOut16mA u_pad_hst_data_1 (.pad(hst_data[1]), .c2p(hst_data_scan[1]));
  sg13g2_IOPadOut16mA u_pad_hst_data_2 (.pad(hst_data[2]), .c2p(hst_data_scan[2]));
  sg13g2_IOPadOut16mA u_pad_hst_data_3 (.pad(hst_data[3]), .c2p(hst_data_scan[3]));
  sg13g2_IOPadOut16mA u_pad_hst_data_4 (.pad(hst_data[4]), .c2p(hst_data_scan[4]));
  sg13g2_IOPadOut16mA u_pad_hst_data_5 (.pad(hst_data[5]), .c2p(hst_data_scan[5]));
  sg13g2_IOPadOut16mA u_pad_hst_data_6 (.pad(hst_data[6]), .c2p(hst_data_scan[6]));
  sg13g2_IOPadOut16mA u_pad_hst_data_7 (.pad(hst_data[7]), .c2p(hst_data_scan[7]));
  sg13g2_IOPadOut16mA u_pad_hst_data_8 (.pad(hst_data[8]), .c2p(core_hst_data[8]));
  sg13g2_IOPadOut16mA u_pad_hst_data_9 (.pad(hst_data[9]), .c2p(core_hst_data[9]));
  sg13g2_IOPadOut16mA u_pad_hst_data_10 (.pad(hst_data[10]), .c2p(core_hst_data[10]));
  sg13g2_IOPadOut16mA u_pad_hst_data_11 (.pad(hst_data[11]), .c2p(core_hst_data[11]));
  sg13g2_IOPadOut16mA u_pad_hst_data_12 (.pad(hst_data[12]), .c2p(core_hst_data[12]));
  sg13g2_IOPadOut16mA u_pad_hst_data_13 (.pad(hst_data[13]), .c2p(core_hst_data[13]));
  sg13g2_IOPadOut16mA u_pad_hst_data_14 (.pad(hst_data[14]), .c2p(core_hst_data[14]));
  sg13g2_IOPadOut16mA u_pad_hst_data_15 (.pad(hst_data[15]), .c2p(core_hst_data[15]));
  sg13g2_IOPadOut16mA u_pad_hst_data_16 (.pad(hst_data[16]), .c2p(core_hst_data[16]));
  sg13g2_IOPadOut16mA u_pad_hst_data_17 (.pad(hst_data[17]), .c2p(core_hst_data[17]));
  sg13g2_IOPadOut16mA u_pad_hst_data_18 (.pad(hst_data[18]), .c2p(core_hst_data[18]));
  sg13g2_IOPadOut16mA u_pad_hst_data_19 (.pad(hst_data[19]), .c2p(core_hst_data[19]));
  sg13g2_IOPadOut16mA u_pad_hst_data_20 (.pad(hst_data[20]), .c2p(core_hst_data[20]));
  sg13g2_IOPadOut16mA u_pad_hst_data_21 (.pad(hst_data[21]), .c2p(core_hst_data[21]));
  sg13g2_IOPadOut16mA u_pad_hst_data_22 (.pad(hst_data[22]), .c2p(core_hst_data[22]));
  sg13g2_IOPadOut16mA u_pad_hst_data_23 (.pad(hst_data[23]), .c2p(core_hst_data[23]));
  sg13g2_IOPadOut16mA u_pad_hst_data_24 (.pad(hst_data[24]), .c2p(core_hst_data[24]));
  sg13g2_IOPadOut16mA u_pad_hst_data_25 (.pad(hst_data[25]), .c2p(core_hst_data[25]));
  sg13g2_IOPadOut16mA u_pad_hst_data_26 (.pad(hst_data[26]), .c2p(core_hst_data[26]));
  sg13g2_IOPadOut16mA u_pad_hst_data_27 (.pad(hst_data[27]), .c2p(core_hst_data[27]));
  sg13g2_IOPadOut16mA u_pad_hst_data_28 (.pad(hst_data[28]), .c2p(core_hst_data[28]));
  sg13g2_IOPadOut16mA u_pad_hst_data_29 (.pad(hst_data[29]), .c2p(core_hst_data[29]));
  sg13g2_IOPadOut16mA u_pad_hst_data_30 (.pad(hst_data[30]), .c2p(core_hst_data[30]));
  sg13g2_IOPadOut16mA u_pad_hst_data_31 (.pad(hst_data[31]), .c2p(core_hst_data[31]));
  sg13g2_IOPadOut16mA u_pad_hst_erase_0 (.pad(hst_erase[0]), .c2p(core_hst_erase[0]));
  sg13g2_IOPadOut16mA u_pad_hst_erase_1 (.pad(hst_erase[1]), .c2p(core_hst_erase[1]));
  sg13g2_IOPadOut16mA u_pad_hst_erase_2 (.pad(hst_erase[2]), .c2p(core_hst_erase[2]));
  sg13g2_IOPadOut16mA u_pad_hst_erase_3 (.pad(hst_erase[3]), .c2p(core_hst_erase[3]));

  // spi and interrupt pads
  sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(core_spi_sclk));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(core_spi_cs_n));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(core_spi_mosi));
  sg13g2_IOPadOut4mA u_pad_spi_miso (.pad(spi_miso), .c2p(core_spi_miso));
  sg13g2_IOPadOut4mA u_pad_irq (.pad(irq), .c2p(core_irq));

  // test pads
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));

  // supply pads
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_e0 ();
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_s1 ();
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_w0 ();
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_e0 ();
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_s0 ();
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_s1 ();
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_w0 ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_n ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_e ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_s ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_w ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_n ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_e ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_s ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_w ();

  // scan outputs share the low host data pads
  dsa_scan_mux u_scan_mux_0 (.functional(core_hst_data[0]), .scan(core_scan_out[0]), .test_mode(core_test_mode), .out(hst_data_scan[0]));
  dsa_scan_mux u_scan_mux_1 (.functional(core_hst_data[1]), .scan(core_scan_out[1]), .test_mode(core_test_mode), .out(hst_data_scan[1]));
  dsa_scan_mux u_scan_mux_2 (.functional(core_hst_data[2]), .scan(core_scan_out[2]), .test_mode(core_test_mode), .out(hst_data_scan[2]));
  dsa_scan_mux u_scan_mux_3 (.functional(core_hst_data[3]), .scan(core_scan_out[3]), .test_mode(core_test_mode), .out(hst_data_scan[3]));
  dsa_scan_mux u_scan_mux_4 (.functional(core_hst_data[4]), .scan(core_scan_out[4]), .test_mode(core_test_mode), .out(hst_data_scan[4]));
  dsa_scan_mux u_scan_mux_5 (.functional(core_hst_data[5]), .scan(core_scan_out[5]), .test_mode(core_test_mode), .out(hst_data_scan[5]));
  dsa_scan_mux u_scan_mux_6 (.functional(core_hst_data[6]), .scan(core_scan_out[6]), .test_mode(core_test_mode), .out(hst_data_scan[6]));
  dsa_scan_mux u_scan_mux_7 (.functional(core_hst_data[7]), .scan(core_scan_out[7]), .test_mode(core_test_mode), .out(hst_data_scan[7]));

  dsa_core #(
    .BANK_QUEUE_DEPTH (BANK_QUEUE_DEPTH)
  ) u_core (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .lnk_clk   (core_lnk_clk),
    .lnk_valid (core_lnk_valid),
    .lnk_track (core_lnk_track),
    .lnk_data  (core_lnk_data),
    .hst_clk   (core_hst_clk),
    .hst_valid (core_hst_valid),
    .hst_ready (core_hst_ready),
    .hst_last  (core_hst_last),
    .hst_data  (core_hst_data),
    .hst_erase (core_hst_erase),
    .spi_sclk  (core_spi_sclk),
    .spi_cs_n  (core_spi_cs_n),
    .spi_mosi  (core_spi_mosi),
    .spi_miso  (core_spi_miso),
    .irq       (core_irq),
    .test_mode (core_test_mode),
    .scan_en   (core_scan_en),
    .scan_in   (core_lnk_data[7:0]),
    .scan_out  (core_scan_out)
  );

endmodule
