module dsa_link_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_valid,
  input  logic [19:0] write_word,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        link_hold,
  output logic        out_valid,
  output logic [19:0] out_word,
  input  logic        out_ready,
  output logic        link_down,
  output logic        overflow
);

  localparam int DEPTH = 16;

  logic [19:0] storage_q [DEPTH];

  logic [4:0] write_pointer_q;
  logic [4:0] write_gray_q;
  logic [4:0] write_pointer_next;
  logic [4:0] read_gray_at_write;
  logic       full;
  logic       write_enable;
  logic       overflow_toggle_q;
  logic       link_active_q;

  logic [4:0] read_pointer_q;
  logic [4:0] read_gray_q;
  logic [4:0] read_pointer_next;
  logic [4:0] write_gray_at_read;
  logic       empty;
  logic       read_enable;
  logic       read_clear;
  logic       link_active_sync;
  logic       link_active_seen_q;
  logic       link_open_q;
  logic       overflow_sync;
  logic       overflow_seen_q;
  logic       overflow_q;
  logic       out_valid_q;
  logic [19:0] out_word_q;

  // write side
  assign full = write_gray_q == {~read_gray_at_write[4:3], read_gray_at_write[2:0]};
  assign write_enable = write_valid & ~full;
  assign write_pointer_next = write_pointer_q + 5'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer_q <= '0;
      write_gray_q <= '0;
      overflow_toggle_q <= 1'b0;
      link_active_q <= 1'b0;
    end else begin
      link_active_q <= 1'b1;
      if (write_enable) begin
        write_pointer_q <= write_pointer_next;
        write_gray_q <= write_pointer_next ^ (write_pointer_next >> 1);
      end
      if (write_valid && full) begin
        overflow_toggle_q <= ~overflow_toggle_q;
      end
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        storage_q[entry] <= '0;
      end
    end else if (write_enable) begin
      storage_q[write_pointer_q[3:0]] <= write_word;
    end
  end

  dsa_sync #(
    .WIDTH (5)
  ) u_read_gray_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray_q),
    .q     (read_gray_at_write)
  );

  // read side
  dsa_sync #(
    .WIDTH (5)
  ) u_write_gray_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray_q),
    .q     (write_gray_at_read)
  );

  dsa_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     ({link_active_q, overflow_toggle_q}),
    .q     ({link_active_sync, overflow_sync})
  );

  // the read side stays closed until the active flag has been seen low and
  // then high again, because a link reset makes both pointers jump to zero,
  // which is no gray step, and the pointer copies have settled by then
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      link_active_seen_q <= 1'b0;
      link_open_q <= 1'b0;
    end else begin
      link_active_seen_q <= link_active_sync;
      if (link_hold || !link_active_sync) begin
        link_open_q <= 1'b0;
      end else if (!link_active_seen_q) begin
        link_open_q <= 1'b1;
      end
    end
  end

  assign read_clear = link_hold | ~link_open_q;
  assign empty = read_gray_q == write_gray_at_read;
  assign read_enable = ~read_clear & ~empty & (~out_valid_q | out_ready);
  assign read_pointer_next = read_pointer_q + 5'd1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer_q <= '0;
      read_gray_q <= '0;
    end else if (read_clear) begin
      read_pointer_q <= '0;
      read_gray_q <= '0;
    end else if (read_enable) begin
      read_pointer_q <= read_pointer_next;
      read_gray_q <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // output register
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      out_valid_q <= 1'b0;
      out_word_q <= '0;
    end else if (read_clear) begin
      out_valid_q <= 1'b0;
    end else if (read_enable) begin
      out_valid_q <= 1'b1;
      out_word_q <= storage_q[read_pointer_q[3:0]];
    end else if (out_ready) begin
      out_valid_q <= 1'b0;
    end
  end

  assign out_valid = out_valid_q;
  assign out_word = out_word_q;
  assign link_down = ~link_open_q;

  // overflow events are ignored while the link side is down, because its
  // reset also clears the toggle
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      overflow_seen_q <= 1'b0;
      overflow_q <= 1'b0;
    end else begin
      overflow_seen_q <= overflow_sync;
      overflow_q <= (overflow_sync ^ overflow_seen_q) & ~read_clear;
    end
  end

  assign overflow = overflow_q;

  // a word offered to the front stays until it is taken
  assert property (@(posedge read_clk) disable iff (!read_rst_n)
    !$past(out_valid_q && !out_ready && !read_clear) || out_valid_q && $stable(out_word_q));

endmodule
