module dsa_pair_dir (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        head_valid,
  input  logic        head_slot,
  input  logic [4:0]  head_pair,
  input  logic [3:0]  head_track,
  input  logic [1:0]  head_quality,
  input  logic [2:0]  head_pass,
  input  logic [1:0]  open_slot,
  output logic        head_keep,

  input  logic        status_valid,
  input  logic        status_slot,
  input  logic [4:0]  status_pair,
  input  logic        status_consistent,

  input  logic        cancel_all,
  input  logic [1:0]  slot_open,

  output logic [1:0]  slot_full,
  output logic [31:0] missing0,
  output logic [31:0] missing1,

  input  logic [5:0]  dir_index,
  output logic [10:0] dir_entry,

  output logic        cnt_duplicate,
  output logic        cnt_replaced
);

  // entry states, RECEIVING_SAVED with a replaced complete copy in saved_*
  localparam logic [1:0] MISSING         = 2'd0;
  localparam logic [1:0] RECEIVING       = 2'd1;
  localparam logic [1:0] COMPLETE        = 2'd2;
  localparam logic [1:0] RECEIVING_SAVED = 2'd3;

  logic [1:0] state      [64];
  logic [1:0] quality    [64];
  logic [3:0] owner      [64];
  logic [2:0] write_pass [64];

  // header decision, with the slot picked last because the window decides it late
  logic [1:0] old_state   [2];
  logic [1:0] old_quality [2];
  logic       old_missing;
  logic       old_better;
  logic       head_replace;
  logic       head_duplicate;

  for (genvar s = 0; s < 2; s++) begin : g_read
    assign old_state[s]   = state[{1'(s), head_pair}];
    assign old_quality[s] = quality[{1'(s), head_pair}];
  end

  assign old_missing = (old_state[head_slot] == MISSING) || open_slot[head_slot];
  assign old_better  = head_quality > old_quality[head_slot];

  assign head_keep      = head_valid && (old_missing || old_better);
  assign head_replace   = head_keep && !old_missing;
  assign head_duplicate = head_valid && !head_keep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_duplicate <= 1'b0;
      cnt_replaced  <= 1'b0;
    end else begin
      cnt_duplicate <= head_duplicate;
      cnt_replaced  <= head_replace;
    end
  end

  // entries
  for (genvar e = 0; e < 64; e++) begin : g_entry
    localparam logic       SLOT = 1'(e / 32);
    localparam logic [4:0] PAIR = 5'(e % 32);

    logic [1:0] entry_state;
    logic [1:0] entry_quality;
    logic [3:0] entry_owner;
    logic [2:0] entry_pass;
    logic [1:0] saved_quality;
    logic [3:0] saved_owner;
    logic [2:0] saved_pass;

    logic       head_hit;
    logic       open_hit;
    logic       status_hit;
    logic       bad_status;
    logic       cancel;
    logic       complete;
    logic       save;
    logic       update;
    logic [1:0] next_state;
    logic [1:0] next_quality;
    logic [3:0] next_owner;
    logic [2:0] next_pass;
    logic       gated_clk;

    assign head_hit   = head_keep && (head_slot == SLOT) && (head_pair == PAIR);
    assign open_hit   = open_slot[SLOT];
    assign status_hit = status_valid && (status_slot == SLOT) && (status_pair == PAIR)
                        && !head_hit;

    // a copy is cancelled by a link reset, by its slot leaving the open state
    // or by a bad status word
    assign bad_status = status_hit && !status_consistent;
    assign cancel     = (entry_state[0] && (cancel_all || !slot_open[SLOT])) || bad_status;
    assign complete   = status_hit && status_consistent;
    assign save       = head_hit && (entry_state == COMPLETE) && !open_hit;
    assign update     = head_hit || open_hit || cancel || complete;

    // a bad status word may follow misaligned payload, so it never restores
    // the saved copy; a second rewrite keeps the copy saved by the first
    always_comb begin
      if (head_hit) begin
        if (save || ((entry_state == RECEIVING_SAVED) && !open_hit)) begin
          next_state = RECEIVING_SAVED;
        end else begin
          next_state = RECEIVING;
        end
        next_quality = head_quality;
        next_owner   = head_track;
        next_pass    = head_pass;
      end else if (cancel && (entry_state == RECEIVING_SAVED) && !bad_status) begin
        next_state   = COMPLETE;
        next_quality = saved_quality;
        next_owner   = saved_owner;
        next_pass    = saved_pass;
      end else if (complete) begin
        next_state   = COMPLETE;
        next_quality = entry_quality;
        next_owner   = entry_owner;
        next_pass    = entry_pass;
      end else begin
        next_state   = MISSING;
        next_quality = '0;
        next_owner   = '0;
        next_pass    = '0;
      end
    end

    dsa_clock_gate u_gate (
      .clk         (clk),
      .enable      (update),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_state   <= MISSING;
        entry_quality <= '0;
        entry_owner   <= '0;
        entry_pass    <= '0;
        saved_quality <= '0;
        saved_owner   <= '0;
        saved_pass    <= '0;
      end else begin
        entry_state   <= next_state;
        entry_quality <= next_quality;
        entry_owner   <= next_owner;
        entry_pass    <= next_pass;
        if (save) begin
          saved_quality <= entry_quality;
          saved_owner   <= entry_owner;
          saved_pass    <= entry_pass;
        end
      end
    end

    assign state[e]      = entry_state;
    assign quality[e]    = entry_quality;
    assign owner[e]      = entry_owner;
    assign write_pass[e] = entry_pass;
  end

  // views for the close rules
  for (genvar p = 0; p < 32; p++) begin : g_missing
    assign missing0[p] = !state[p][1];
    assign missing1[p] = !state[32 + p][1];
  end

  // all 32 pairs complete at quality 3
  for (genvar s = 0; s < 2; s++) begin : g_full
    logic [31:0] good;

    for (genvar p = 0; p < 32; p++) begin : g_pair
      assign good[p] = (state[32 * s + p] == COMPLETE) && (quality[32 * s + p] == 2'd3);
    end

    assign slot_full[s] = &good;
  end

  // register readout
  logic [1:0] read_state;

  assign read_state = state[dir_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dir_entry <= '0;
    end else begin
      dir_entry[1:0]  <= {read_state == COMPLETE, read_state[0]};
      dir_entry[3:2]  <= quality[dir_index];
      dir_entry[7:4]  <= owner[dir_index];
      dir_entry[10:8] <= write_pass[dir_index];
    end
  end

endmodule
