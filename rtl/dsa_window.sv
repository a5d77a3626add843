module dsa_window (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        next_load,
  input  logic [15:0] next_number,
  input  logic [7:0]  next_format,
  input  logic        cand_valid,
  input  logic [3:0]  cand_track,
  input  logic        cand_hunted,

  input  logic [15:0] cfg_track_mask,
  input  logic [7:0]  cfg_format,
  input  logic [15:0] cfg_close_timer,
  input  logic        cmd_flush,
  input  logic        cmd_restart,

  output logic        head_valid,
  output logic        head_slot,
  output logic [1:0]  open_slot,
  input  logic        head_keep,
  output logic [1:0]  slot_open,

  input  logic [1:0]  slot_full,
  input  logic [31:0] missing0,
  input  logic [31:0] missing1,
  input  logic [1:0]  pending_write,

  output logic        close_valid,
  output logic        close_slot,
  output logic [31:0] close_mask,
  input  logic        close_ready,
  output logic        drain_valid,
  output logic        drain_slot,
  input  logic        drain_active,
  input  logic        drain_done,

  output logic [3:0]  slot_state,
  output logic [15:0] slot_number0,
  output logic [15:0] slot_number1,
  output logic        opened_valid,
  output logic [15:0] last_opened,

  output logic        cnt_format,
  output logic        cnt_late,
  output logic        cnt_overrun,
  output logic        cnt_unconfirmed,
  output logic        cnt_skipped,
  output logic [15:0] skipped_amount
);

  localparam logic [1:0] FREE     = 2'd0;
  localparam logic [1:0] OPEN     = 2'd1;
  localparam logic [1:0] CLOSED   = 2'd2;
  localparam logic [1:0] DRAINING = 2'd3;

  // newer when (number - reference) mod 2^16 lies in 1 to 32767
  function automatic logic newer(input logic [15:0] number, input logic [15:0] reference);
    logic [15:0] distance;
    distance = number - reference;
    return (distance != 16'd0) && !distance[15];
  endfunction

  logic [1:0]  state    [2];
  logic [15:0] number   [2];
  logic [15:0] seen     [2];
  logic        running  [2];
  logic [15:0] timer    [2];
  logic [1:0]  to_close;
  logic [1:0]  closed_sent;
  logic        drain_head;

  logic        confirm_valid;
  logic [15:0] confirm_number;
  logic [3:0]  confirm_track;

  // the number is compared in P1, for every word taken, and also with the number
  // of the header in P2, because a slot opened by that header changes LAST_OPENED
  // at the edge between
  logic [15:0] cand_number;
  logic [15:0] distance_last;
  logic [15:0] distance_prev;
  logic        format_ok;
  logic [1:0]  same_slot;
  logic [1:0]  newer_slot;
  logic        same_confirm;
  logic        prev_open;
  logic        prev_slot;
  logic        prev_unconfirmed;
  logic        open_now;
  logic        free_slot;
  logic        unconfirmed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_number   <= '0;
      distance_last <= '0;
      distance_prev <= '0;
      format_ok     <= 1'b0;
      same_slot     <= '0;
      newer_slot    <= '0;
      same_confirm  <= 1'b0;
    end else if (next_load) begin
      cand_number   <= next_number;
      distance_last <= next_number - last_opened;
      distance_prev <= next_number - cand_number;
      format_ok     <= next_format == cfg_format;
      same_slot[0]  <= next_number == number[0];
      same_slot[1]  <= next_number == number[1];
      newer_slot[0] <= newer(next_number, number[0]);
      newer_slot[1] <= newer(next_number, number[1]);
      same_confirm  <= next_number == confirm_number;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_open        <= 1'b0;
      prev_slot        <= 1'b0;
      prev_unconfirmed <= 1'b0;
    end else begin
      prev_open        <= open_now;
      prev_slot        <= free_slot;
      prev_unconfirmed <= unconfirmed;
    end
  end

  // header classification
  logic        header;
  logic [15:0] distance;
  logic        ahead;
  logic        ahead_one;
  logic [1:0]  match;
  logic [1:0]  newer_number;
  logic [1:0]  free;
  logic        remembered;
  logic        confirmed;
  logic        unmatched;
  logic        two_ahead;
  logic        to_directory;
  logic        first_open;
  logic        late;
  logic        jump;
  logic        step;
  logic        want_open;

  assign header     = cand_valid;
  assign distance   = prev_open ? distance_prev : distance_last;
  assign ahead      = (distance != 16'd0) && !distance[15];
  assign ahead_one  = distance == 16'd1;
  assign remembered = prev_unconfirmed ? (distance_prev == 16'd0) : same_confirm;
  assign confirmed  = confirm_valid && remembered && (confirm_track != cand_track);

  for (genvar s = 0; s < 2; s++) begin : g_match
    logic opened_before;

    assign opened_before   = prev_open && (prev_slot == s);
    assign match[s]        = (state[s] == OPEN) && (opened_before ? (distance_prev == 16'd0) : same_slot[s]);
    assign newer_number[s] = opened_before ? (distance_prev != 16'd0) && !distance_prev[15] : newer_slot[s];
    assign free[s]         = state[s] == FREE;
    assign slot_open[s]    = state[s] == OPEN;
  end

  assign free_slot = !free[0];

  // window rules in order
  assign unmatched    = header && format_ok && (match == 2'b00);
  assign two_ahead    = ahead && !ahead_one;
  assign to_directory = header && format_ok && (match != 2'b00);
  assign first_open   = unmatched && !opened_valid;
  assign late         = unmatched && opened_valid && !ahead;
  assign unconfirmed  = unmatched && opened_valid && two_ahead && cand_hunted && !confirmed;
  assign jump         = unmatched && opened_valid && two_ahead && !unconfirmed;
  assign step         = unmatched && opened_valid && ahead_one;
  assign want_open    = first_open || jump || step;
  assign open_now     = want_open && (free != 2'b00);

  assign head_valid   = to_directory || open_now;
  assign head_slot    = to_directory ? match[1] : free_slot;
  assign open_slot[0] = open_now && !free_slot;
  assign open_slot[1] = open_now && free_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_format      <= 1'b0;
      cnt_late        <= 1'b0;
      cnt_overrun     <= 1'b0;
      cnt_unconfirmed <= 1'b0;
      cnt_skipped     <= 1'b0;
      skipped_amount  <= '0;
    end else begin
      cnt_format      <= header && !format_ok;
      cnt_late        <= late;
      cnt_overrun     <= want_open && (free == 2'b00);
      cnt_unconfirmed <= unconfirmed;
      cnt_skipped     <= jump && (free != 2'b00);
      if (jump) begin
        skipped_amount <= distance - 16'd1;
      end
    end
  end

  // last opened number and the hunted number waiting for a second track
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      opened_valid   <= 1'b0;
      last_opened    <= '0;
      confirm_valid  <= 1'b0;
      confirm_number <= '0;
      confirm_track  <= '0;
    end else begin
      if (open_now) begin
        opened_valid <= 1'b1;
        last_opened  <= cand_number;
      end else if (cmd_restart) begin
        opened_valid <= 1'b0;
      end

      if (unconfirmed) begin
        confirm_valid  <= 1'b1;
        confirm_number <= cand_number;
        confirm_track  <= cand_track;
      end else if (open_now || cmd_restart) begin
        confirm_valid <= 1'b0;
      end
    end
  end

  // close rules
  logic [1:0] close_now;
  logic [1:0] busy;
  logic [1:0] next_busy;
  logic       both_closing;
  logic       older_slot;
  logic       close_load;
  logic       close_pick;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic        newer_header;
    logic [15:0] track_bit;
    logic [15:0] delivered;
    logic        track_rule;
    logic        timer_rule;
    logic        timer_start;
    logic        drain_here;

    assign newer_header = header && (state[s] == OPEN) && newer_number[s];
    assign track_bit    = newer_header ? (16'd1 << cand_track) : 16'd0;
    assign delivered    = seen[s] | track_bit;

    // the header that completes the track rule closes the slot at its own edge
    assign track_rule   = (cfg_track_mask != 16'd0) && ((delivered & cfg_track_mask) == cfg_track_mask);
    assign timer_rule   = running[s] && (timer[s][15:1] == 15'd0);
    assign timer_start  = newer_header && head_keep && !running[s];
    assign close_now[s] = (state[s] == OPEN)
                          && (slot_full[s] || track_rule || timer_rule || jump || cmd_flush);

    assign drain_here   = (drain_head == s);
    assign busy[s]      = (state[s] == CLOSED) || (state[s] == DRAINING);
    assign next_busy[s] = close_now[s] || (busy[s] && !(drain_here && drain_done));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[s]   <= FREE;
        number[s]  <= '0;
        seen[s]    <= '0;
        running[s] <= 1'b0;
        timer[s]   <= '0;
      end else begin
        if (open_slot[s]) begin
          state[s]  <= OPEN;
          number[s] <= cand_number;
        end else if (close_now[s]) begin
          state[s] <= CLOSED;
        end else if (drain_here && drain_done) begin
          state[s] <= FREE;
        end else if (drain_here && drain_valid && drain_active) begin
          state[s] <= DRAINING;
        end

        if (open_slot[s]) begin
          seen[s] <= '0;
        end else begin
          seen[s] <= delivered;
        end

        if (open_slot[s] || close_now[s]) begin
          running[s] <= 1'b0;
        end else if (timer_start) begin
          running[s] <= 1'b1;
          timer[s]   <= cfg_close_timer;
        end else if (running[s]) begin
          timer[s] <= timer[s] - 16'd1;
        end
      end
    end
  end

  // closing order; two slots closing together drain the older number first
  assign both_closing = (close_now == 2'b11);
  assign older_slot   = newer(number[0], number[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_head <= 1'b0;
    end else if (!(busy[drain_head] && next_busy[drain_head])) begin
      if (both_closing) begin
        drain_head <= older_slot;
      end else begin
        drain_head <= next_busy[1];
      end
    end
  end

  // close handshake, with the mask taken a cycle after the close and
  // receiving pairs counted as missing
  assign close_load = !close_valid || close_ready;
  assign close_pick = to_close[drain_head] ? drain_head : !drain_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      to_close    <= '0;
      closed_sent <= '0;
      close_valid <= 1'b0;
      close_slot  <= 1'b0;
      close_mask  <= '0;
    end else begin
      if (close_valid && close_ready) begin
        closed_sent[close_slot] <= 1'b1;
      end

      if (close_load) begin
        close_valid <= to_close != 2'b00;
      end

      if (close_load && (to_close != 2'b00)) begin
        close_slot           <= close_pick;
        close_mask           <= close_pick ? missing1 : missing0;
        to_close[close_pick] <= 1'b0;
      end

      for (int s = 0; s < 2; s++) begin
        if (close_now[s]) begin
          to_close[s]    <= 1'b1;
          closed_sent[s] <= 1'b0;
        end
      end
    end
  end

  assign drain_valid = busy[drain_head] && closed_sent[drain_head] && !pending_write[drain_head];
  assign drain_slot  = drain_head;

  assign slot_state   = {state[1], state[0]};
  assign slot_number0 = number[0];
  assign slot_number1 = number[1];

endmodule
