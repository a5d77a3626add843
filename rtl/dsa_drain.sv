module dsa_drain (
  input  logic        clk,
  input  logic        dp_rst_n,
  input  logic        drain_valid,
  input  logic        drain_slot,
  output logic        drain_active,
  output logic        drain_done,
  output logic        cnt_sds,
  input  logic [1:0]  slot_busy,
  output logic [7:0]  bank_read_en,
  output logic [8:0]  bank_read_row,
  output logic [1:0]  emap_read_en,
  output logic [7:0]  emap_read_row,
  input  logic [63:0] bank_rdata,
  input  logic [63:0] emap_rdata,
  output logic        fifo_push,
  output logic [63:0] fifo_data,
  output logic [7:0]  fifo_flags,
  output logic        fifo_last,
  input  logic [2:0]  fifo_read_ptr,
  input  logic        last_taken
);

  logic       active;
  logic       issuing;
  logic       slot;
  logic [5:0] word;
  logic [4:0] column;
  logic [1:0] gap;
  logic [2:0] issue_ptr;
  logic       room;
  logic       issue;
  logic       start;
  logic       last_word;
  logic [4:0] pair;
  logic       taken_seen;

  logic [2:0] issue_group;
  logic       issue_last;
  logic       macro_valid;
  logic       data_valid;

  assign start = !active && drain_valid && !slot_busy[drain_slot];

  // one read every four cycles, and never more words out than the output FIFO holds
  assign room = issue_ptr - fifo_read_ptr != 3'd4;
  assign issue = issuing && gap == 2'd0 && room;
  assign last_word = word == 6'd59 && column == 5'd31;

  // pair p with (p + 5w) mod 32 equal to c mod 32
  assign pair = column - {word[2:0], 2'b00} - word[4:0];

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      active <= 1'b0;
      issuing <= 1'b0;
      slot <= 1'b0;
      word <= '0;
      column <= '0;
      gap <= '0;
      issue_ptr <= '0;
    end else begin
      if (start) begin
        active <= 1'b1;
        issuing <= 1'b1;
        slot <= drain_slot;
        word <= '0;
        column <= '0;
      end else if (drain_done) begin
        active <= 1'b0;
      end
      if (issue) begin
        issuing <= !last_word;
        column <= column + 5'd1;
        word <= word + 6'(column == 5'd31);
        gap <= 2'd3;
        issue_ptr <= issue_ptr + 3'd1;
      end else if (gap != 2'd0) begin
        gap <= gap - 2'd1;
      end
    end
  end

  // bank and bitmap reads of word c
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      bank_read_en <= '0;
      bank_read_row <= '0;
      emap_read_en <= '0;
      emap_read_row <= '0;
      issue_group <= '0;
      issue_last <= 1'b0;
    end else begin
      bank_read_en <= issue ? (8'b1 << column[2:0]) : 8'b0;
      emap_read_en <= issue ? (2'b1 << slot) : 2'b0;
      if (issue) begin
        bank_read_row <= (slot ? 9'd240 : 9'd0) + {1'b0, word, column[4:3]};
        emap_read_row <= {pair, word[5:3]};
        issue_group <= word[2:0];
        issue_last <= last_word;
      end
    end
  end

  // read data leaves the wrapper registers two cycles after the read, before the
  // next read, so the group and last flags of the word are still in the issue registers
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      macro_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      macro_valid <= |bank_read_en;
      data_valid <= macro_valid;
    end
  end

  assign fifo_push = data_valid;
  assign fifo_data = bank_rdata;
  assign fifo_flags = emap_rdata[8*issue_group +: 8];
  assign fifo_last = issue_last;

  // last beat taken on host_clk, seen here as a level two core cycles long
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      taken_seen <= 1'b0;
      drain_done <= 1'b0;
    end else begin
      taken_seen <= last_taken;
      drain_done <= last_taken && !taken_seen;
    end
  end

  assign drain_active = active;
  assign cnt_sds = drain_done;

endmodule
