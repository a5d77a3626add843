module dsa_addr_map (
  input  logic        clk,
  input  logic        dp_rst_n,
  input  logic        scan_en,
  input  logic        wr_valid,
  input  logic        wr_slot,
  input  logic [4:0]  wr_pair,
  input  logic [5:0]  wr_word,
  input  logic [63:0] wr_data,
  output logic        wr_ready,
  output logic [7:0]  push,
  output logic [8:0]  push_row,
  output logic [63:0] push_data,
  input  logic [7:0]  queue_ready,
  output logic [1:0]  slot_pending
);

  logic [4:0]  column;
  logic [7:0]  bank;
  logic [8:0]  row;
  logic [7:0]  link_byte [8];
  logic [2:0]  source;
  logic [63:0] lanes;
  logic        take;
  logic        advance;
  logic        out_clk;
  logic        skid_clk;

  logic        out_valid;
  logic        out_slot;
  logic [7:0]  out_bank;
  logic [8:0]  out_row;
  logic [63:0] out_data;

  logic        skid_valid;
  logic        skid_slot;
  logic [7:0]  skid_bank;
  logic [8:0]  skid_row;
  logic [63:0] skid_data;

  // C2 word c = 32w + column, bank c mod 8, row 240s + c div 8
  assign column = wr_pair + {wr_word[2:0], 2'b00} + wr_word[4:0];
  assign bank = 8'b1 << column[2:0];
  assign row = (wr_slot ? 9'd240 : 9'd0) + {1'b0, wr_word, column[4:3]};

  // link byte j goes to lane (j + w) mod 8
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      link_byte[index] = wr_data[63 - 8*index -: 8];
    end
    for (int lane = 0; lane < 8; lane++) begin
      source = 3'(lane) - wr_word[2:0];
      lanes[8*lane +: 8] = link_byte[source];
    end
  end

  // output register with a skid entry behind it, so wr_ready is a register
  assign wr_ready = !skid_valid;
  assign take = wr_valid && wr_ready;
  assign push = out_valid ? (out_bank & queue_ready) : 8'b0;
  assign advance = !out_valid || (|push);

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= skid_valid || take;
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  dsa_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (advance && (skid_valid || take)),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      out_slot <= 1'b0;
      out_bank <= '0;
      out_row <= '0;
      out_data <= '0;
    end else if (skid_valid) begin
      out_slot <= skid_slot;
      out_bank <= skid_bank;
      out_row <= skid_row;
      out_data <= skid_data;
    end else begin
      out_slot <= wr_slot;
      out_bank <= bank;
      out_row <= row;
      out_data <= lanes;
    end
  end

  dsa_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!advance && take),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      skid_slot <= 1'b0;
      skid_bank <= '0;
      skid_row <= '0;
      skid_data <= '0;
    end else begin
      skid_slot <= wr_slot;
      skid_bank <= bank;
      skid_row <= row;
      skid_data <= lanes;
    end
  end

  assign push_row = out_row;
  assign push_data = out_data;

  always_comb begin
    slot_pending = '0;
    if (out_valid) begin
      slot_pending[out_slot] = 1'b1;
    end
    if (skid_valid) begin
      slot_pending[skid_slot] = 1'b1;
    end
  end

endmodule
