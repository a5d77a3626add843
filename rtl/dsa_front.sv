module dsa_front (
  input  logic        clk,
  input  logic        dp_rst_n,
  input  logic        scan_en,
  input  logic        link_down,

  input  logic        in_valid,
  input  logic [3:0]  in_track,
  input  logic [15:0] in_data,
  output logic        in_ready,

  output logic        wr_valid,
  output logic        wr_slot,
  output logic [4:0]  wr_pair,
  output logic [5:0]  wr_word,
  output logic [63:0] wr_data,
  input  logic        wr_ready,

  output logic        ev_valid,
  output logic        ev_slot,
  output logic [4:0]  ev_pair,
  output logic [1:0]  ev_pattern,
  input  logic        ev_ready,

  output logic        close_valid,
  output logic        close_slot,
  output logic [31:0] close_mask,
  input  logic        close_ready,

  output logic        drain_valid,
  output logic        drain_slot,
  input  logic        drain_active,
  input  logic        drain_done,

  input  logic [15:0] cfg_track_mask,
  input  logic [7:0]  cfg_format,
  input  logic [15:0] cfg_close_timer,
  input  logic        cmd_flush,
  input  logic        cmd_restart,
  input  logic [5:0]  dir_index,

  output logic [10:0] dir_entry,
  output logic [3:0]  slot_state,
  output logic [15:0] slot_number0,
  output logic [15:0] slot_number1,
  output logic        opened_valid,
  output logic [15:0] last_opened,
  output logic        cnt_framing,
  output logic        cnt_crc,
  output logic        cnt_format,
  output logic        cnt_late,
  output logic        cnt_overrun,
  output logic        cnt_unconfirmed,
  output logic        cnt_duplicate,
  output logic        cnt_replaced,
  output logic        cnt_status,
  output logic        cnt_cancelled,
  output logic        cnt_hunt,
  output logic        cnt_skipped,
  output logic [15:0] skipped_amount
);

  // header crc (CCITT, initial value 0xFFFF), first word first
  function automatic logic [15:0] header_crc(input logic [15:0] first, input logic [15:0] second);
    logic [31:0] message;
    logic [15:0] value;
    logic        feedback;
    message = {first, second};
    value   = 16'hFFFF;
    for (int i = 31; i >= 0; i--) begin
      feedback = value[15] ^ message[i];
      value    = {value[14:0], 1'b0} ^ ({16{feedback}} & 16'h1021);
    end
    return value;
  endfunction

  logic        stall;
  logic        work;

  logic        ctx_hunting  [16];
  logic [7:0]  ctx_position [16];
  logic [47:0] ctx_words    [16];
  logic [15:0] ctx_crc      [16];
  logic [4:0]  ctx_pair     [16];
  logic [1:0]  ctx_quality  [16];
  logic        ctx_kept     [16];
  logic        ctx_slot     [16];

  logic        cand_valid;
  logic [3:0]  cand_track;
  logic        cand_hunted;
  logic [4:0]  cand_pair;
  logic [2:0]  cand_pass;
  logic [1:0]  cand_quality;

  logic        head_valid;
  logic        head_slot;
  logic        head_keep;
  logic [1:0]  open_slot;
  logic [1:0]  slot_open;
  logic [1:0]  slot_full;
  logic [31:0] missing0;
  logic [31:0] missing1;
  logic [1:0]  pending_write;

  // stall
  assign stall    = (wr_valid && !wr_ready) || (ev_valid && !ev_ready);
  assign in_ready = !stall;
  assign work     = in_valid && !stall && !link_down;

  // P1 takes no word while link_down is high, so a header that P2 keeps in the
  // first cycle of a link reset is the last one, and a cancel a cycle late catches it
  logic link_down_late;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      link_down_late <= 1'b0;
    end else begin
      link_down_late <= link_down;
    end
  end

  // context of the word
  logic        hunting;
  logic [7:0]  position;
  logic [15:0] word3;
  logic [15:0] word2;
  logic [15:0] word1;
  logic [15:0] crc;
  logic [4:0]  pair;
  logic [1:0]  quality;
  logic        kept;
  logic        slot;

  assign hunting  = ctx_hunting[in_track];
  assign position = ctx_position[in_track];
  assign word3    = ctx_words[in_track][47:32];
  assign word2    = ctx_words[in_track][31:16];
  assign word1    = ctx_words[in_track][15:0];
  assign crc      = ctx_crc[in_track];
  assign pair     = ctx_pair[in_track];
  assign quality  = ctx_quality[in_track];
  assign kept     = ctx_kept[in_track];
  assign slot     = ctx_slot[in_track];

  // header check on words t-3 to t
  logic at_header;
  logic marker_ok;
  logic crc_ok;
  logic header_pass;
  logic framing_fail;
  logic crc_fail;

  assign at_header    = hunting || (position == 8'd3);
  assign marker_ok    = (word3[15:12] == 4'b1010) && (word3[11:8] == in_track);
  assign crc_ok       = in_data == crc;
  assign header_pass  = at_header && marker_ok && crc_ok;
  assign framing_fail = !hunting && (position == 8'd3) && !marker_ok;
  assign crc_fail     = !hunting && (position == 8'd3) && marker_ok && !crc_ok;

  // payload and status words
  logic is_status;
  logic consistent;
  logic group_end;
  logic bypass_hit;
  logic owned;
  logic hunt_start;
  logic status_write;
  logic status_event;

  assign is_status  = !hunting && (position == 8'd244);
  assign group_end  = !hunting && (position[1:0] == 2'b11) && (position != 8'd3);

  // status word against the prefix quality
  logic status_fits;

  always_comb begin
    case (quality)
      2'd3:    status_fits = !in_data[15] && !in_data[14] && (in_data[7:0] == 8'd0);
      2'd2:    status_fits = !in_data[15] && !in_data[14] && (in_data[7:0] != 8'd0);
      2'd1:    status_fits = in_data[15] != in_data[14];
      default: status_fits = in_data[15] && in_data[14];
    endcase
  end

  assign consistent = status_fits && (in_data[13:8] == 6'd0);

  // a header that P2 keeps in this cycle takes the entry from its old owner, whose
  // kept bit clears only at the edge, so the entry index is compared here
  assign bypass_hit = head_keep && (head_slot == slot) && (cand_pair == pair);
  assign owned      = kept && slot_open[slot] && !bypass_hit;

  assign hunt_start   = framing_fail || crc_fail || (is_status && !consistent);
  assign status_write = work && is_status && owned;
  assign status_event = status_write && consistent;

  // next context, shared by all sixteen
  logic        next_hunting;
  logic [7:0]  next_position;
  logic [47:0] next_words;
  logic [15:0] next_crc;
  logic [4:0]  next_pair;
  logic [1:0]  next_quality;

  always_comb begin
    if (link_down) begin
      next_hunting  = 1'b1;
      next_position = '0;
      next_words    = '0;
      next_crc      = '0;
      next_pair     = '0;
      next_quality  = '0;
    end else begin
      next_hunting  = hunting ? !header_pass : hunt_start;
      next_words    = {word2, word1, in_data};
      next_crc      = header_crc(word1, in_data);
      next_pair     = pair;
      next_quality  = quality;
      if (header_pass) begin
        next_position = 8'd4;
        next_pair     = word1[15:11];
        next_quality  = word3[7:6];
      end else if (position == 8'd244) begin
        next_position = '0;
      end else begin
        next_position = position + 8'd1;
      end
    end
  end

  // track contexts
  logic [15:0] bulk_cancel;

  for (genvar t = 0; t < 16; t++) begin : g_track
    logic selected;
    logic load;
    logic keep_set;
    logic keep_clear;
    logic replaced;

    assign selected = work && (in_track == t);
    assign load     = selected || link_down;
    assign keep_set = head_keep && (cand_track == t);
    assign replaced = head_keep && (head_slot == ctx_slot[t]) && (cand_pair == ctx_pair[t]);

    assign bulk_cancel[t] = ctx_kept[t] && (link_down_late || !slot_open[ctx_slot[t]]);
    assign keep_clear     = bulk_cancel[t] || replaced || (selected && is_status);

    dsa_track_ctx u_ctx (
      .clk           (clk),
      .rst_n         (dp_rst_n),
      .scan_en       (scan_en),
      .load          (load),
      .next_hunting  (next_hunting),
      .next_position (next_position),
      .next_words    (next_words),
      .next_crc      (next_crc),
      .next_pair     (next_pair),
      .next_quality  (next_quality),
      .keep_set      (keep_set),
      .keep_slot     (head_slot),
      .keep_clear    (keep_clear),
      .hunting       (ctx_hunting[t]),
      .position      (ctx_position[t]),
      .words         (ctx_words[t]),
      .crc           (ctx_crc[t]),
      .pair          (ctx_pair[t]),
      .quality       (ctx_quality[t]),
      .kept          (ctx_kept[t]),
      .slot          (ctx_slot[t])
    );
  end

  // payload write
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      wr_valid <= 1'b0;
    end else if (work && group_end && owned) begin
      wr_valid <= 1'b1;
    end else if (wr_ready) begin
      wr_valid <= 1'b0;
    end
  end

  // loaded at every group end, owned or not, to keep the late ownership result off the enable
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      wr_slot <= 1'b0;
      wr_pair <= '0;
      wr_word <= '0;
      wr_data <= '0;
    end else if (work && group_end) begin
      wr_slot <= slot;
      wr_pair <= pair;
      wr_word <= position[7:2] - 6'd1;
      wr_data <= {word3, word2, word1, in_data};
    end
  end

  // status event, pattern bit 0 for codeword 0 and bit 1 for codeword 1
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      ev_valid <= 1'b0;
    end else if (status_event) begin
      ev_valid <= 1'b1;
    end else if (ev_ready) begin
      ev_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      ev_slot    <= 1'b0;
      ev_pair    <= '0;
      ev_pattern <= '0;
    end else if (work && is_status) begin
      ev_slot    <= slot;
      ev_pair    <= pair;
      ev_pattern <= {in_data[14], in_data[15]};
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_pending
    assign pending_write[s] = (wr_valid && (wr_slot == s)) || (ev_valid && (ev_slot == s));
  end

  // header candidate for P2, with fields loaded for every word taken
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      cand_valid   <= 1'b0;
      cand_track   <= '0;
      cand_hunted  <= 1'b0;
      cand_pair    <= '0;
      cand_pass    <= '0;
      cand_quality <= '0;
    end else begin
      cand_valid <= work && header_pass;
      if (work) begin
        cand_track   <= in_track;
        cand_hunted  <= hunting;
        cand_pair    <= word1[15:11];
        cand_pass    <= word1[10:8];
        cand_quality <= word3[7:6];
      end
    end
  end

  // framing counters
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      cnt_framing <= 1'b0;
      cnt_crc     <= 1'b0;
      cnt_status  <= 1'b0;
      cnt_hunt    <= 1'b0;
    end else begin
      cnt_framing <= work && framing_fail;
      cnt_crc     <= work && crc_fail;
      cnt_status  <= work && is_status && !consistent;
      cnt_hunt    <= work && hunt_start;
    end
  end

  // cancels come up to sixteen at a time (link reset, close), one for each owning
  // track, and are counted out one a cycle, with the status word cancel added a
  // cycle late to keep the adder off the P1 path
  logic       status_cancel;
  logic [4:0] cancel_count;
  logic [4:0] cancel_backlog;

  always_comb begin
    cancel_count = {4'd0, status_cancel};
    for (int t = 0; t < 16; t++) begin
      cancel_count = cancel_count + {4'd0, bulk_cancel[t]};
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      status_cancel  <= 1'b0;
      cancel_backlog <= '0;
    end else begin
      status_cancel  <= status_write && !consistent;
      cancel_backlog <= cancel_backlog + cancel_count - {4'd0, cnt_cancelled};
    end
  end

  assign cnt_cancelled = cancel_backlog != 5'd0;

  // directory
  dsa_pair_dir u_dir (
    .clk               (clk),
    .rst_n             (dp_rst_n),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_slot         (head_slot),
    .head_pair         (cand_pair),
    .head_track        (cand_track),
    .head_quality      (cand_quality),
    .head_pass         (cand_pass),
    .open_slot         (open_slot),
    .head_keep         (head_keep),
    .status_valid      (status_write),
    .status_slot       (slot),
    .status_pair       (pair),
    .status_consistent (consistent),
    .cancel_all        (link_down_late),
    .slot_open         (slot_open),
    .slot_full         (slot_full),
    .missing0          (missing0),
    .missing1          (missing1),
    .dir_index         (dir_index),
    .dir_entry         (dir_entry),
    .cnt_duplicate     (cnt_duplicate),
    .cnt_replaced      (cnt_replaced)
  );

  // window and close
  dsa_window u_window (
    .clk             (clk),
    .rst_n           (dp_rst_n),
    .next_load       (work),
    .next_number     (word2),
    .next_format     (word1[7:0]),
    .cand_valid      (cand_valid),
    .cand_track      (cand_track),
    .cand_hunted     (cand_hunted),
    .cfg_track_mask  (cfg_track_mask),
    .cfg_format      (cfg_format),
    .cfg_close_timer (cfg_close_timer),
    .cmd_flush       (cmd_flush),
    .cmd_restart     (cmd_restart),
    .head_valid      (head_valid),
    .head_slot       (head_slot),
    .open_slot       (open_slot),
    .head_keep       (head_keep),
    .slot_open       (slot_open),
    .slot_full       (slot_full),
    .missing0        (missing0),
    .missing1        (missing1),
    .pending_write   (pending_write),
    .close_valid     (close_valid),
    .close_slot      (close_slot),
    .close_mask      (close_mask),
    .close_ready     (close_ready),
    .drain_valid     (drain_valid),
    .drain_slot      (drain_slot),
    .drain_active    (drain_active),
    .drain_done      (drain_done),
    .slot_state      (slot_state),
    .slot_number0    (slot_number0),
    .slot_number1    (slot_number1),
    .opened_valid    (opened_valid),
    .last_opened     (last_opened),
    .cnt_format      (cnt_format),
    .cnt_late        (cnt_late),
    .cnt_overrun     (cnt_overrun),
    .cnt_unconfirmed (cnt_unconfirmed),
    .cnt_skipped     (cnt_skipped),
    .skipped_amount  (skipped_amount)
  );

  // Properties are written as plain expressions with $past, which every simulator
  // of the project parses.

  // status words leave P1 one cycle after F
  assert property (@(posedge clk) disable iff (!dp_rst_n)
    !$past(status_event) || (ev_valid && (ev_slot == $past(slot)) && (ev_pair == $past(pair))));

  // a held write or event does not change until taken
  assert property (@(posedge clk) disable iff (!dp_rst_n)
    !$past(wr_valid && !wr_ready) || (wr_valid && $stable(wr_data) && $stable(wr_word)
                                      && $stable(wr_pair) && $stable(wr_slot)));
  assert property (@(posedge clk) disable iff (!dp_rst_n)
    !$past(ev_valid && !ev_ready) || (ev_valid && $stable(ev_pattern) && $stable(ev_pair)
                                      && $stable(ev_slot)));

  // kept bits mirror the receiving entries of the directory; a link reset clears
  // the context pair a cycle before the cancel, so that cycle is left out
  for (genvar t = 0; t < 16; t++) begin : g_kept_check
    assert property (@(posedge clk) disable iff (!dp_rst_n || link_down_late)
      !ctx_kept[t] || (u_dir.state[{ctx_slot[t], ctx_pair[t]}][0]
                       && (u_dir.owner[{ctx_slot[t], ctx_pair[t]}] == t)));
  end

  for (genvar e = 0; e < 64; e++) begin : g_owner_check
    assert property (@(posedge clk) disable iff (!dp_rst_n || link_down_late)
      !u_dir.state[e][0] || (ctx_kept[u_dir.owner[e]]
                             && ({ctx_slot[u_dir.owner[e]], ctx_pair[u_dir.owner[e]]} == 6'(e))));
  end

  assert property (@(posedge clk) disable iff (!dp_rst_n)
    cancel_backlog <= 5'd16);

endmodule
