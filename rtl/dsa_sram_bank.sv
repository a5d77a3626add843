module dsa_sram_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_en,
  input  logic [8:0]  read_row,
  input  logic        write_en,
  input  logic [8:0]  write_row,
  input  logic [63:0] write_data,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_background,
  output logic [63:0] rdata
);

  logic [8:0]  address;
  logic [63:0] macro_dout;
  logic        read_issued;
  logic        read_q;
  logic        valid_q;
  logic        capture_clk;
  logic [63:0] dout_q;

  assign address = read_en ? read_row : write_row;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_en | write_en),
    .A_WEN       (write_en),
    .A_REN       (read_en),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({64{bist_background}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // read data capture
  assign read_issued = bist_en ? (bist_men & bist_ren) : read_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      read_q <= read_issued;
      valid_q <= read_q;
    end
  end

  // A_DOUT settles 6.4 to 6.7 ns after the clock at the slow corner, so it goes
  // into the register with no gate in front, and the zeroing AND sits behind it
  dsa_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_q <= '0;
    end else begin
      dout_q <= macro_dout;
    end
  end

  assign rdata = dout_q & {64{valid_q}};

  // the bank queue holds its write while the drain reads
  assert property (@(posedge clk) disable iff (!rst_n) !(read_en && write_en));

endmodule
