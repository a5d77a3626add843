module dsa_emap (
  input  logic             clk,
  input  logic             dp_rst_n,
  input  logic             ev_valid,
  input  logic             ev_slot,
  input  logic [4:0]       ev_pair,
  input  logic [1:0]       ev_pattern,
  output logic             ev_ready,
  input  logic             close_valid,
  input  logic             close_slot,
  input  logic [31:0]      close_mask,
  output logic             close_ready,
  output logic [1:0]       write_en,
  output logic [1:0][7:0]  write_row,
  output logic [1:0][63:0] write_data,
  output logic [1:0]       slot_pending
);

  // flag bit 8k+L belongs to codeword 0 when k+L is even
  localparam logic [63:0] CODEWORD0_LANES = 64'hAA55_AA55_AA55_AA55;

  logic             queue_slot    [16];
  logic [4:0]       queue_pair    [16];
  logic [1:0]       queue_pattern [16];
  logic [3:0]       queue_head;
  logic [3:0]       queue_tail;
  logic [4:0]       queue_count;
  logic [1:0][4:0]  slot_count;
  logic             queue_full;

  logic [1:0]       busy;
  logic [1:0][4:0]  active_pair;
  logic [1:0][2:0]  active_row;
  logic [1:0][1:0]  active_pattern;

  logic [1:0][31:0] close_remaining;
  logic [1:0][4:0]  close_pair;
  logic [1:0]       close_settled;
  logic [1:0]       close_pending;
  logic [1:0]       close_taken;

  logic             head_valid;
  logic             taken;
  logic [1:0]       direct;
  logic [1:0]       from_queue;
  logic [1:0]       from_close;
  logic [1:0]       start;
  logic [1:0][4:0]  start_pair;
  logic [1:0][1:0]  start_pattern;
  logic [1:0][1:0]  pattern;
  logic             enqueue;
  logic             dequeue;
  logic [4:0]       queue_count_next;

  assign ev_ready = !queue_full;
  assign head_valid = queue_count != 5'd0;
  assign taken = ev_valid && ev_ready;

  // bit 31 needs no test, since it is the answer whenever bits 30 to 0 are clear
  function automatic logic [4:0] lowest_pair(logic [30:0] mask);
    logic [14:0] half;
    logic [6:0]  quarter;
    logic [2:0]  eighth;
    lowest_pair[4] = mask[15:0] == 16'd0;
    half = lowest_pair[4] ? mask[30:16] : mask[14:0];
    lowest_pair[3] = half[7:0] == 8'd0;
    quarter = lowest_pair[3] ? half[14:8] : half[6:0];
    lowest_pair[2] = quarter[3:0] == 4'd0;
    eighth = lowest_pair[2] ? quarter[6:4] : quarter[2:0];
    lowest_pair[1] = eighth[1:0] == 2'd0;
    lowest_pair[0] = lowest_pair[1] ? !eighth[2] : !eighth[0];
  endfunction

  // close masks
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      close_pending[slot] = close_remaining[slot] != 32'd0;
      close_taken[slot] = close_valid && close_ready && close_slot == 1'(slot);
    end
  end

  assign close_ready = !close_pending[close_slot];

  // the next close pair is searched a cycle ahead, off the path to the bitmap pins
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      close_remaining <= '0;
      close_pair <= '0;
      close_settled <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        close_pair[slot] <= lowest_pair(close_remaining[slot][30:0]);
        close_settled[slot] <= !close_taken[slot] && !from_close[slot];
        if (close_taken[slot]) begin
          close_remaining[slot] <= close_mask;
        end else if (from_close[slot]) begin
          close_remaining[slot][close_pair[slot]] <= 1'b0;
        end
      end
    end
  end

  // job choice for each bitmap: a new event, the queue head, then close rows
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      direct[slot] = taken && ev_slot == 1'(slot) && slot_count[slot] == 5'd0 && !busy[slot];
      from_queue[slot] = head_valid && queue_slot[queue_head] == 1'(slot) && !busy[slot];
      from_close[slot] = close_pending[slot] && close_settled[slot] && !busy[slot] && !direct[slot] && !from_queue[slot];
      start[slot] = direct[slot] || from_queue[slot] || from_close[slot];
      if (direct[slot]) begin
        start_pair[slot] = ev_pair;
        start_pattern[slot] = ev_pattern;
      end else if (from_queue[slot]) begin
        start_pair[slot] = queue_pair[queue_head];
        start_pattern[slot] = queue_pattern[queue_head];
      end else begin
        start_pair[slot] = close_pair[slot];
        start_pattern[slot] = 2'b11;
      end
    end
  end

  // an event that starts at once writes its first row in the cycle it is taken
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      write_en[slot] = busy[slot] || start[slot];
      if (busy[slot]) begin
        write_row[slot] = {active_pair[slot], active_row[slot]};
        pattern[slot] = active_pattern[slot];
      end else begin
        write_row[slot] = {start_pair[slot], 3'd0};
        pattern[slot] = start_pattern[slot];
      end
      write_data[slot] = ({64{pattern[slot][0]}} & CODEWORD0_LANES) | ({64{pattern[slot][1]}} & ~CODEWORD0_LANES);
    end
  end

  // rows 1 to 7 of the current job
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      busy <= '0;
      active_pair <= '0;
      active_row <= '0;
      active_pattern <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (busy[slot]) begin
          busy[slot] <= active_row[slot] != 3'd7;
          active_row[slot] <= active_row[slot] + 3'd1;
        end else if (start[slot]) begin
          busy[slot] <= 1'b1;
          active_row[slot] <= 3'd1;
          active_pair[slot] <= start_pair[slot];
          active_pattern[slot] <= start_pattern[slot];
        end
      end
    end
  end

  // event queue
  assign enqueue = taken && !direct[ev_slot];
  assign dequeue = |from_queue;
  assign queue_count_next = queue_count + 5'(enqueue) - 5'(dequeue);

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      queue_full <= 1'b0;
      slot_count <= '0;
    end else begin
      queue_count <= queue_count_next;
      queue_full <= queue_count_next == 5'd16;
      if (enqueue) begin
        queue_tail <= queue_tail + 4'd1;
      end
      if (dequeue) begin
        queue_head <= queue_head + 4'd1;
      end
      for (int slot = 0; slot < 2; slot++) begin
        slot_count[slot] <= slot_count[slot] + 5'(enqueue && ev_slot == 1'(slot)) - 5'(from_queue[slot]);
      end
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      for (int index = 0; index < 16; index++) begin
        queue_slot[index] <= 1'b0;
        queue_pair[index] <= '0;
        queue_pattern[index] <= '0;
      end
    end else if (enqueue) begin
      queue_slot[queue_tail] <= ev_slot;
      queue_pair[queue_tail] <= ev_pair;
      queue_pattern[queue_tail] <= ev_pattern;
    end
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_pending[slot] = busy[slot] || close_pending[slot] || slot_count[slot] != 5'd0;
    end
  end

  // an event taken from an empty queue by an idle bitmap writes rows 8p to 8p+7
  // on eight consecutive cycles, the first in the cycle it is taken
  for (genvar slot = 0; slot < 2; slot++) begin : g_event_rows
    assert property (@(posedge clk) disable iff (!dp_rst_n)
      taken && ev_slot == 1'(slot) && queue_count == 5'd0 && !busy[slot]
        |-> write_en[slot] && write_row[slot] == {ev_pair, 3'd0});

    // the reset terms drop a window that a reset has cut short
    for (genvar step = 1; step < 8; step++) begin : g_step
      assert property (@(posedge clk) disable iff (!dp_rst_n)
        $past(taken && ev_slot == 1'(slot) && queue_count == 5'd0 && !busy[slot], step)
          && $past(dp_rst_n, 1) && $past(dp_rst_n, 2) && $past(dp_rst_n, 3) && $past(dp_rst_n, 4)
          && $past(dp_rst_n, 5) && $past(dp_rst_n, 6) && $past(dp_rst_n, 7)
          |-> write_en[slot] && write_row[slot] == {$past(ev_pair, step), 3'(step)}
            && write_data[slot] == $past(write_data[slot], step));
    end
  end

  assert property (@(posedge clk) disable iff (!dp_rst_n) enqueue |-> queue_count != 5'd16);

endmodule
