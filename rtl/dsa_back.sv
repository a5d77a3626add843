module dsa_back #(
  parameter int BANK_QUEUE_DEPTH = 4
) (
  input  logic        clk,
  input  logic        host_clk,
  input  logic        rst_n,
  input  logic        dp_rst_n,
  input  logic        scan_en,

  // payload write
  input  logic        wr_valid,
  input  logic        wr_slot,
  input  logic [4:0]  wr_pair,
  input  logic [5:0]  wr_word,
  input  logic [63:0] wr_data,
  output logic        wr_ready,

  // status event
  input  logic        ev_valid,
  input  logic        ev_slot,
  input  logic [4:0]  ev_pair,
  input  logic [1:0]  ev_pattern,
  output logic        ev_ready,

  // close
  input  logic        close_valid,
  input  logic        close_slot,
  input  logic [31:0] close_mask,
  output logic        close_ready,

  // drain
  input  logic        drain_valid,
  input  logic        drain_slot,
  output logic        drain_active,
  output logic        drain_done,
  output logic        cnt_sds,

  // memory bist
  input  logic        bist_en,
  input  logic [3:0]  bist_sel,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_background,
  output logic [63:0] bist_rdata,

  // host port
  output logic        hst_valid,
  output logic        hst_last,
  output logic [31:0] hst_data,
  output logic [3:0]  hst_erase,
  input  logic        hst_ready
);

  logic [7:0]       push;
  logic [8:0]       push_row;
  logic [63:0]      push_data;
  logic [7:0]       queue_ready;
  logic [1:0]       map_pending;
  logic [7:0][1:0]  queue_pending;
  logic [1:0]       emap_pending;
  logic [1:0]       slot_busy;

  logic [7:0]       bank_write_en;
  logic [7:0][8:0]  bank_write_row;
  logic [7:0][63:0] bank_write_data;
  logic [7:0]       bank_read_en;
  logic [8:0]       bank_read_row;
  logic [7:0][63:0] bank_rdata;
  logic [63:0]      bank_rdata_any;

  logic [1:0]       emap_write_en;
  logic [1:0][7:0]  emap_write_row;
  logic [1:0][63:0] emap_write_data;
  logic [1:0]       emap_read_en;
  logic [7:0]       emap_read_row;
  logic [1:0][63:0] emap_rdata;
  logic [63:0]      emap_rdata_any;

  logic [9:0]       bist_select;

  logic             fifo_push;
  logic [63:0]      fifo_data;
  logic [7:0]       fifo_flags;
  logic             fifo_last;
  logic [2:0]       fifo_read_ptr;
  logic             last_taken;

  // mapper and bank queues
  dsa_addr_map u_addr_map (
    .clk          (clk),
    .dp_rst_n     (dp_rst_n),
    .scan_en      (scan_en),
    .wr_valid     (wr_valid),
    .wr_slot      (wr_slot),
    .wr_pair      (wr_pair),
    .wr_word      (wr_word),
    .wr_data      (wr_data),
    .wr_ready     (wr_ready),
    .push         (push),
    .push_row     (push_row),
    .push_data    (push_data),
    .queue_ready  (queue_ready),
    .slot_pending (map_pending)
  );

  dsa_bank_queue #(
    .DEPTH (BANK_QUEUE_DEPTH)
  ) u_queue0 (
    .clk          (clk),
    .dp_rst_n     (dp_rst_n),
    .scan_en      (scan_en),
    .push         (push[0]),
    .push_row     (push_row),
    .push_data    (push_data),
    .ready        (queue_ready[0]),
    .read_en      (bank_read_en[0]),
    .write_en     (bank_write_en[0]),
    .write_row    (bank_write_row[0]),
    .write_data   (bank_write_data[0]),
    .slot_pending (queue_pending[0])
  );

  dsa_bank_queue #(
    .DEPTH (BANK_QUEUE_DEPTH)
  ) u_queue1 (
    .clk          (clk),
    .dp_rst_n     (dp_rst_n),
    .scan_en      (scan_en),
    .push         (push[1]),
    .push_row     (push_row),
    .push_data    (push_data),
    .ready        (queue_ready[1]),
    .read_en      (bank_read_en[1]),
    .write_en     (bank_write_en[1]),
    .write_row    (bank_write_row[1]),
    .write_data   (bank_write_data[1]),
    .slot_pending (queue_pending[1])
  );

  dsa_bank_queue #(
    .DEPTH (BANK_QUEUE_DEPTH)
  ) u_queue2 (
    .clk          (clk),
    .dp_rst_n     (dp_rst_n),
    .scan_en      (scan_en),
    .push         (push[2]),
    .push_row     (push_row),
    .push_data    (push_data),
    .ready        (queue_ready[2]),
    .read_en      (bank_read_en[2]),
    .write_en     (bank_write_en[2]),
    .write_row    (bank_write_row[2]),
    .write_data   (bank_write_data[2]),
    .slot_pending (queue_pending[2])
  );

  dsa_bank_queue #(
    .DEPTH (BANK_QUEUE_DEPTH)
  ) u_queue3 (
    .clk          (clk),
    .dp_rst_n     (dp_rst_n),
    .scan_en      (scan_en),
    .push         (push[3]),
    .push_row     (push_row),
    .push_data    (push_data),
    .ready        (queue_ready[3]),
    .read_en      (bank_read_en[3]),
    .write_en     (bank_write_en[3]),
    .write_row    (bank_write_row[3]),
    .write_data   (bank_write_data[3]),
    .slot_pending (queue_pending[3])
  );

  dsa_bank_queue #(
    .DEPTH (BANK_QUEUE_DEPTH)
  ) u_queue4 (
    .clk          (clk),
    .dp_rst_n     (dp_rst_n),
    .scan_en      (scan_en),
    .push         (push[4]),
    .push_row     (push_row),
    .push_data    (push_data),
    .ready        (queue_ready[4]),
    .read_en      (bank_read_en[4]),
    .write_en     (bank_write_en[4]),
    .write_row    (bank_write_row[4]),
    .write_data   (bank_write_data[4]),
    .slot_pending (queue_pending[4])
  );

  dsa_bank_queue #(
    .DEPTH (BANK_QUEUE_DEPTH)
  ) u_queue5 (
    .clk          (clk),
    .dp_rst_n     (dp_rst_n),
    .scan_en      (scan_en),
    .push         (push[5]),
    .push_row     (push_row),
    .push_data    (push_data),
    .ready        (queue_ready[5]),
    .read_en      (bank_read_en[5]),
    .write_en     (bank_write_en[5]),
    .write_row    (bank_write_row[5]),
    .write_data   (bank_write_data[5]),
    .slot_pending (queue_pending[5])
  );

  dsa_bank_queue #(
    .DEPTH (BANK_QUEUE_DEPTH)
  ) u_queue6 (
    .clk          (clk),
    .dp_rst_n     (dp_rst_n),
    .scan_en      (scan_en),
    .push         (push[6]),
    .push_row     (push_row),
    .push_data    (push_data),
    .ready        (queue_ready[6]),
    .read_en      (bank_read_en[6]),
    .write_en     (bank_write_en[6]),
    .write_row    (bank_write_row[6]),
    .write_data   (bank_write_data[6]),
    .slot_pending (queue_pending[6])
  );

  dsa_bank_queue #(
    .DEPTH (BANK_QUEUE_DEPTH)
  ) u_queue7 (
    .clk          (clk),
    .dp_rst_n     (dp_rst_n),
    .scan_en      (scan_en),
    .push         (push[7]),
    .push_row     (push_row),
    .push_data    (push_data),
    .ready        (queue_ready[7]),
    .read_en      (bank_read_en[7]),
    .write_en     (bank_write_en[7]),
    .write_row    (bank_write_row[7]),
    .write_data   (bank_write_data[7]),
    .slot_pending (queue_pending[7])
  );

  // bist works on one macro at a time
  for (genvar index = 0; index < 10; index++) begin : g_bist_select
    assign bist_select[index] = bist_men && bist_sel == 4'(index);
  end

  // set buffer
  dsa_sram_bank u_bank0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .read_en         (bank_read_en[0]),
    .read_row        (bank_read_row),
    .write_en        (bank_write_en[0]),
    .write_row       (bank_write_row[0]),
    .write_data      (bank_write_data[0]),
    .bist_en         (bist_en),
    .bist_men        (bist_select[0]),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .rdata           (bank_rdata[0])
  );

  dsa_sram_bank u_bank1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .read_en         (bank_read_en[1]),
    .read_row        (bank_read_row),
    .write_en        (bank_write_en[1]),
    .write_row       (bank_write_row[1]),
    .write_data      (bank_write_data[1]),
    .bist_en         (bist_en),
    .bist_men        (bist_select[1]),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .rdata           (bank_rdata[1])
  );

  dsa_sram_bank u_bank2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .read_en         (bank_read_en[2]),
    .read_row        (bank_read_row),
    .write_en        (bank_write_en[2]),
    .write_row       (bank_write_row[2]),
    .write_data      (bank_write_data[2]),
    .bist_en         (bist_en),
    .bist_men        (bist_select[2]),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .rdata           (bank_rdata[2])
  );

  dsa_sram_bank u_bank3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .read_en         (bank_read_en[3]),
    .read_row        (bank_read_row),
    .write_en        (bank_write_en[3]),
    .write_row       (bank_write_row[3]),
    .write_data      (bank_write_data[3]),
    .bist_en         (bist_en),
    .bist_men        (bist_select[3]),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .rdata           (bank_rdata[3])
  );

  dsa_sram_bank u_bank4 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .read_en         (bank_read_en[4]),
    .read_row        (bank_read_row),
    .write_en        (bank_write_en[4]),
    .write_row       (bank_write_row[4]),
    .write_data      (bank_write_data[4]),
    .bist_en         (bist_en),
    .bist_men        (bist_select[4]),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .rdata           (bank_rdata[4])
  );

  dsa_sram_bank u_bank5 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .read_en         (bank_read_en[5]),
    .read_row        (bank_read_row),
    .write_en        (bank_write_en[5]),
    .write_row       (bank_write_row[5]),
    .write_data      (bank_write_data[5]),
    .bist_en         (bist_en),
    .bist_men        (bist_select[5]),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .rdata           (bank_rdata[5])
  );

  dsa_sram_bank u_bank6 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .read_en         (bank_read_en[6]),
    .read_row        (bank_read_row),
    .write_en        (bank_write_en[6]),
    .write_row       (bank_write_row[6]),
    .write_data      (bank_write_data[6]),
    .bist_en         (bist_en),
    .bist_men        (bist_select[6]),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .rdata           (bank_rdata[6])
  );

  dsa_sram_bank u_bank7 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .read_en         (bank_read_en[7]),
    .read_row        (bank_read_row),
    .write_en        (bank_write_en[7]),
    .write_row       (bank_write_row[7]),
    .write_data      (bank_write_data[7]),
    .bist_en         (bist_en),
    .bist_men        (bist_select[7]),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .rdata           (bank_rdata[7])
  );

  // erasure mapper and bitmaps
  dsa_emap u_emap (
    .clk          (clk),
    .dp_rst_n     (dp_rst_n),
    .ev_valid     (ev_valid),
    .ev_slot      (ev_slot),
    .ev_pair      (ev_pair),
    .ev_pattern   (ev_pattern),
    .ev_ready     (ev_ready),
    .close_valid  (close_valid),
    .close_slot   (close_slot),
    .close_mask   (close_mask),
    .close_ready  (close_ready),
    .write_en     (emap_write_en),
    .write_row    (emap_write_row),
    .write_data   (emap_write_data),
    .slot_pending (emap_pending)
  );

  dsa_sram_emap u_emap0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .read_en         (emap_read_en[0]),
    .read_row        (emap_read_row),
    .write_en        (emap_write_en[0]),
    .write_row       (emap_write_row[0]),
    .write_data      (emap_write_data[0]),
    .bist_en         (bist_en),
    .bist_men        (bist_select[8]),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr[7:0]),
    .bist_background (bist_background),
    .rdata           (emap_rdata[0])
  );

  dsa_sram_emap u_emap1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .read_en         (emap_read_en[1]),
    .read_row        (emap_read_row),
    .write_en        (emap_write_en[1]),
    .write_row       (emap_write_row[1]),
    .write_data      (emap_write_data[1]),
    .bist_en         (bist_en),
    .bist_men        (bist_select[9]),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr[7:0]),
    .bist_background (bist_background),
    .rdata           (emap_rdata[1])
  );

  // read data, zero from every memory that was not read
  always_comb begin
    bank_rdata_any = '0;
    for (int index = 0; index < 8; index++) begin
      bank_rdata_any = bank_rdata_any | bank_rdata[index];
    end
  end

  assign emap_rdata_any = emap_rdata[0] | emap_rdata[1];
  assign bist_rdata = bank_rdata_any | emap_rdata_any;

  // drain and host port
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_busy[slot] = map_pending[slot] || emap_pending[slot];
      for (int index = 0; index < 8; index++) begin
        slot_busy[slot] = slot_busy[slot] || queue_pending[index][slot];
      end
    end
  end

  dsa_drain u_drain (
    .clk           (clk),
    .dp_rst_n      (dp_rst_n),
    .drain_valid   (drain_valid),
    .drain_slot    (drain_slot),
    .drain_active  (drain_active),
    .drain_done    (drain_done),
    .cnt_sds       (cnt_sds),
    .slot_busy     (slot_busy),
    .bank_read_en  (bank_read_en),
    .bank_read_row (bank_read_row),
    .emap_read_en  (emap_read_en),
    .emap_read_row (emap_read_row),
    .bank_rdata    (bank_rdata_any),
    .emap_rdata    (emap_rdata_any),
    .fifo_push     (fifo_push),
    .fifo_data     (fifo_data),
    .fifo_flags    (fifo_flags),
    .fifo_last     (fifo_last),
    .fifo_read_ptr (fifo_read_ptr),
    .last_taken    (last_taken)
  );

  dsa_host_if u_host_if (
    .clk        (clk),
    .host_clk   (host_clk),
    .dp_rst_n   (dp_rst_n),
    .scan_en    (scan_en),
    .push       (fifo_push),
    .push_data  (fifo_data),
    .push_flags (fifo_flags),
    .push_last  (fifo_last),
    .read_ptr   (fifo_read_ptr),
    .last_taken (last_taken),
    .hst_valid  (hst_valid),
    .hst_last   (hst_last),
    .hst_data   (hst_data),
    .hst_erase  (hst_erase),
    .hst_ready  (hst_ready)
  );

endmodule
