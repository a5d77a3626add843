module dsa_core #(
  parameter int BANK_QUEUE_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lnk_clk,
  input  logic        lnk_valid,
  input  logic [3:0]  lnk_track,
  input  logic [15:0] lnk_data,
  output logic        hst_clk,
  output logic        hst_valid,
  input  logic        hst_ready,
  output logic        hst_last,
  output logic [31:0] hst_data,
  output logic [3:0]  hst_erase,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // clocks and resets
  logic link_clk;
  logic spi_clk;
  logic host_clk;
  logic reg_rst_n;
  logic dp_rst_n;
  logic link_rst_n;
  logic spi_rst_n;
  logic link_hold;

  // link
  logic        link_word_valid;
  logic [19:0] link_word;
  logic        in_valid;
  logic [19:0] in_word;
  logic        in_ready;
  logic        link_down;
  logic        fifo_overflow;

  // front to back
  logic        wr_valid;
  logic        wr_slot;
  logic [4:0]  wr_pair;
  logic [5:0]  wr_word;
  logic [63:0] wr_data;
  logic        wr_ready;
  logic        ev_valid;
  logic        ev_slot;
  logic [4:0]  ev_pair;
  logic [1:0]  ev_pattern;
  logic        ev_ready;
  logic        close_valid;
  logic        close_slot;
  logic [31:0] close_mask;
  logic        close_ready;
  logic        drain_valid;
  logic        drain_slot;
  logic        drain_active;
  logic        drain_done;

  // registers
  logic        reg_write;
  logic [6:0]  reg_write_address;
  logic [31:0] reg_write_data;
  logic [6:0]  reg_read_address;
  logic [31:0] reg_read_data;
  logic        core_reset;
  logic        link_reset;
  logic [15:0] cfg_track_mask;
  logic [7:0]  cfg_format;
  logic [15:0] cfg_close_timer;
  logic        cmd_flush;
  logic        cmd_restart;
  logic [5:0]  dir_index;
  logic [10:0] dir_entry;
  logic [3:0]  slot_state;
  logic [15:0] slot_number0;
  logic [15:0] slot_number1;
  logic        opened_valid;
  logic [15:0] last_opened;
  logic        cnt_framing;
  logic        cnt_crc;
  logic        cnt_format;
  logic        cnt_late;
  logic        cnt_overrun;
  logic        cnt_unconfirmed;
  logic        cnt_duplicate;
  logic        cnt_replaced;
  logic        cnt_status;
  logic        cnt_skipped;
  logic [15:0] skipped_amount;
  logic        cnt_cancelled;
  logic        cnt_hunt;
  logic        cnt_sds;

  // bist
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_rejected;
  logic [9:0]  bist_pass;
  logic        bist_finished;
  logic        bist_en;
  logic [3:0]  bist_sel;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic        bist_background;
  logic [63:0] bist_rdata;

  dsa_clock_reset u_clock_reset (
    .core_clk   (clk),
    .lnk_clk    (lnk_clk),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .core_reset (core_reset),
    .link_reset (link_reset),
    .bist_busy  (bist_busy),
    .link_clk   (link_clk),
    .spi_clk    (spi_clk),
    .host_clk   (host_clk),
    .reg_rst_n  (reg_rst_n),
    .dp_rst_n   (dp_rst_n),
    .link_rst_n (link_rst_n),
    .spi_rst_n  (spi_rst_n),
    .link_hold  (link_hold)
  );

  // the forwarded host clock
  assign hst_clk = host_clk;

  dsa_link_rx u_link_rx (
    .link_clk   (link_clk),
    .link_rst_n (link_rst_n),
    .lnk_valid  (lnk_valid),
    .lnk_track  (lnk_track),
    .lnk_data   (lnk_data),
    .word_valid (link_word_valid),
    .word       (link_word)
  );

  dsa_link_fifo u_link_fifo (
    .write_clk   (link_clk),
    .write_rst_n (link_rst_n),
    .write_valid (link_word_valid),
    .write_word  (link_word),
    .read_clk    (clk),
    .read_rst_n  (dp_rst_n),
    .link_hold   (link_hold),
    .out_valid   (in_valid),
    .out_word    (in_word),
    .out_ready   (in_ready),
    .link_down   (link_down),
    .overflow    (fifo_overflow)
  );

  dsa_front u_front (
    .clk             (clk),
    .dp_rst_n        (dp_rst_n),
    .scan_en         (scan_en),
    .link_down       (link_down),
    .in_valid        (in_valid),
    .in_track        (in_word[19:16]),
    .in_data         (in_word[15:0]),
    .in_ready        (in_ready),
    .wr_valid        (wr_valid),
    .wr_slot         (wr_slot),
    .wr_pair         (wr_pair),
    .wr_word         (wr_word),
    .wr_data         (wr_data),
    .wr_ready        (wr_ready),
    .ev_valid        (ev_valid),
    .ev_slot         (ev_slot),
    .ev_pair         (ev_pair),
    .ev_pattern      (ev_pattern),
    .ev_ready        (ev_ready),
    .close_valid     (close_valid),
    .close_slot      (close_slot),
    .close_mask      (close_mask),
    .close_ready     (close_ready),
    .drain_valid     (drain_valid),
    .drain_slot      (drain_slot),
    .drain_active    (drain_active),
    .drain_done      (drain_done),
    .cfg_track_mask  (cfg_track_mask),
    .cfg_format      (cfg_format),
    .cfg_close_timer (cfg_close_timer),
    .cmd_flush       (cmd_flush),
    .cmd_restart     (cmd_restart),
    .dir_index       (dir_index),
    .dir_entry       (dir_entry),
    .slot_state      (slot_state),
    .slot_number0    (slot_number0),
    .slot_number1    (slot_number1),
    .opened_valid    (opened_valid),
    .last_opened     (last_opened),
    .cnt_framing     (cnt_framing),
    .cnt_crc         (cnt_crc),
    .cnt_format      (cnt_format),
    .cnt_late        (cnt_late),
    .cnt_overrun     (cnt_overrun),
    .cnt_unconfirmed (cnt_unconfirmed),
    .cnt_duplicate   (cnt_duplicate),
    .cnt_replaced    (cnt_replaced),
    .cnt_status      (cnt_status),
    .cnt_cancelled   (cnt_cancelled),
    .cnt_hunt        (cnt_hunt),
    .cnt_skipped     (cnt_skipped),
    .skipped_amount  (skipped_amount)
  );

  dsa_back #(
    .BANK_QUEUE_DEPTH (BANK_QUEUE_DEPTH)
  ) u_back (
    .clk             (clk),
    .host_clk        (host_clk),
    .rst_n           (reg_rst_n),
    .dp_rst_n        (dp_rst_n),
    .scan_en         (scan_en),
    .wr_valid        (wr_valid),
    .wr_slot         (wr_slot),
    .wr_pair         (wr_pair),
    .wr_word         (wr_word),
    .wr_data         (wr_data),
    .wr_ready        (wr_ready),
    .ev_valid        (ev_valid),
    .ev_slot         (ev_slot),
    .ev_pair         (ev_pair),
    .ev_pattern      (ev_pattern),
    .ev_ready        (ev_ready),
    .close_valid     (close_valid),
    .close_slot      (close_slot),
    .close_mask      (close_mask),
    .close_ready     (close_ready),
    .drain_valid     (drain_valid),
    .drain_slot      (drain_slot),
    .drain_active    (drain_active),
    .drain_done      (drain_done),
    .cnt_sds         (cnt_sds),
    .bist_en         (bist_en),
    .bist_sel        (bist_sel),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_rdata      (bist_rdata),
    .hst_valid       (hst_valid),
    .hst_ready       (hst_ready),
    .hst_last        (hst_last),
    .hst_data        (hst_data),
    .hst_erase       (hst_erase)
  );

  dsa_spi u_spi (
    .spi_clk           (spi_clk),
    .spi_rst_n         (spi_rst_n),
    .spi_mosi          (spi_mosi),
    .spi_miso          (spi_miso),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .clk               (clk),
    .reg_rst_n         (reg_rst_n),
    .reg_write         (reg_write),
    .reg_write_address (reg_write_address),
    .reg_write_data    (reg_write_data),
    .reg_read_address  (reg_read_address),
    .reg_read_data     (reg_read_data)
  );

  dsa_regs u_regs (
    .clk               (clk),
    .rst_n             (reg_rst_n),
    .reg_write         (reg_write),
    .reg_write_address (reg_write_address),
    .reg_write_data    (reg_write_data),
    .reg_read_address  (reg_read_address),
    .reg_read_data     (reg_read_data),
    .core_reset        (core_reset),
    .link_reset        (link_reset),
    .cfg_track_mask    (cfg_track_mask),
    .cfg_format        (cfg_format),
    .cfg_close_timer   (cfg_close_timer),
    .cmd_flush         (cmd_flush),
    .cmd_restart       (cmd_restart),
    .dir_index         (dir_index),
    .dir_entry         (dir_entry),
    .slot_state        (slot_state),
    .slot_number0      (slot_number0),
    .slot_number1      (slot_number1),
    .opened_valid      (opened_valid),
    .last_opened       (last_opened),
    .cnt_framing       (cnt_framing),
    .cnt_crc           (cnt_crc),
    .cnt_format        (cnt_format),
    .cnt_late          (cnt_late),
    .cnt_overrun       (cnt_overrun),
    .cnt_unconfirmed   (cnt_unconfirmed),
    .cnt_duplicate     (cnt_duplicate),
    .cnt_replaced      (cnt_replaced),
    .cnt_status        (cnt_status),
    .cnt_skipped       (cnt_skipped),
    .skipped_amount    (skipped_amount),
    .cnt_fifo_overflow (fifo_overflow),
    .cnt_cancelled     (cnt_cancelled),
    .cnt_sds           (cnt_sds),
    .cnt_hunt          (cnt_hunt),
    .bist_start        (bist_start),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_rejected     (bist_rejected),
    .bist_pass         (bist_pass),
    .bist_finished     (bist_finished),
    .irq               (irq)
  );

  dsa_bist u_bist (
    .clk             (clk),
    .rst_n           (reg_rst_n),
    .start           (bist_start),
    .core_reset      (core_reset),
    .link_reset      (link_reset),
    .busy            (bist_busy),
    .done            (bist_done),
    .rejected        (bist_rejected),
    .pass            (bist_pass),
    .finished        (bist_finished),
    .bist_en         (bist_en),
    .bist_sel        (bist_sel),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_rdata      (bist_rdata)
  );

  // the scan chains are stitched after synthesis between scan_in, which is
  // the lnk_data[7:0] net, and scan_out
  assign scan_out = '0;

endmodule
