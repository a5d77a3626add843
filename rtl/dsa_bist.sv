module dsa_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        core_reset,
  input  logic        link_reset,
  output logic        busy,
  output logic        done,
  output logic        rejected,
  output logic [9:0]  pass,
  output logic        finished,
  output logic        bist_en,
  output logic [3:0]  bist_sel,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic        bist_background,
  input  logic [63:0] bist_rdata
);

  localparam int MACROS = 10;
  localparam logic [3:0] LAST_MACRO = 4'd9;
  localparam logic [3:0] FIRST_BITMAP = 4'd8;
  localparam logic [8:0] LAST_BANK_ROW = 9'd511;
  localparam logic [8:0] LAST_BITMAP_ROW = 9'd255;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN
  } state_t;

  state_t      state_q;
  logic        busy_q;
  logic        done_q;
  logic        rejected_q;
  logic        finished_q;
  logic [MACROS-1:0] fail_q;
  logic [1:0]  drain_count_q;

  logic [3:0]  macro_q;
  logic [2:0]  element_q;
  logic        phase_q;
  logic [8:0]  address_q;

  logic [8:0]  last_row;
  logic        descending;
  logic        paired;
  logic        last_operation;
  logic        last_address;
  logic        operation_write;
  logic        operation_value;
  logic        accept;

  logic        bist_enable_q;
  logic [3:0]  bus_sel_q;
  logic        bus_men_q;
  logic        bus_wen_q;
  logic        bus_ren_q;
  logic [8:0]  bus_addr_q;
  logic        bus_background_q;

  logic        check_expected_q [3];
  logic [3:0]  check_macro_q [3];
  logic        check_valid_q [3];
  logic        all_ones_q;
  logic        any_one_q;
  logic        mismatch;

  // march c-: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  assign last_row = macro_q < FIRST_BITMAP ? LAST_BANK_ROW : LAST_BITMAP_ROW;
  assign descending = element_q == 3'd3 || element_q == 3'd4;
  assign paired = element_q != 3'd0 && element_q != LAST_ELEMENT;
  assign last_operation = ~paired | phase_q;
  assign last_address = descending ? address_q == '0 : address_q == last_row;
  assign operation_write = element_q == 3'd0 || phase_q;
  assign operation_value = (element_q == 3'd2 || element_q == 3'd4) ^ phase_q;

  assign accept = start & ~busy_q & core_reset & link_reset;

  // sequencer, one operation a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      macro_q <= '0;
      element_q <= '0;
      phase_q <= 1'b0;
      address_q <= '0;
      drain_count_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (accept) begin
            state_q <= RUN;
            macro_q <= '0;
            element_q <= '0;
            phase_q <= 1'b0;
            address_q <= '0;
          end
        end
        RUN: begin
          if (!last_operation) begin
            phase_q <= 1'b1;
          end else begin
            phase_q <= 1'b0;
            if (!last_address) begin
              address_q <= descending ? address_q - 9'd1 : address_q + 9'd1;
            end else if (element_q != LAST_ELEMENT) begin
              element_q <= element_q + 3'd1;
              address_q <= element_q == 3'd2 || element_q == 3'd3 ? last_row : '0;
            end else if (macro_q != LAST_MACRO) begin
              macro_q <= macro_q + 4'd1;
              element_q <= '0;
              address_q <= '0;
            end else begin
              state_q <= DRAIN;
              drain_count_q <= '0;
            end
          end
        end
        default: begin
          drain_count_q <= drain_count_q + 2'd1;
          if (drain_count_q == 2'd3) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // memory bus, one register stage after the sequencer
  // bist_enable_q rises one cycle before the first operation and falls two
  // cycles after the last, so the macros see no operation in the cycle
  // before or after a change of A_BIST_EN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable_q <= 1'b0;
      bus_sel_q <= '0;
      bus_men_q <= 1'b0;
      bus_wen_q <= 1'b0;
      bus_ren_q <= 1'b0;
      bus_addr_q <= '0;
      bus_background_q <= 1'b0;
    end else begin
      if (accept) begin
        bist_enable_q <= 1'b1;
      end else if (state_q == DRAIN && drain_count_q == 2'd1) begin
        bist_enable_q <= 1'b0;
      end
      bus_sel_q <= macro_q;
      bus_men_q <= state_q == RUN;
      bus_wen_q <= state_q == RUN && operation_write;
      bus_ren_q <= state_q == RUN && !operation_write;
      bus_addr_q <= address_q;
      bus_background_q <= operation_value;
    end
  end

  assign bist_en = bist_enable_q;
  assign bist_sel = bus_sel_q;
  assign bist_men = bus_men_q;
  assign bist_wen = bus_wen_q;
  assign bist_ren = bus_ren_q;
  assign bist_addr = bus_addr_q;
  assign bist_background = bus_background_q;

  // read check: the macro reads at the edge after the bus register, the
  // wrapper registers the data one edge later, and the reduction of the
  // returned word is registered here before it is compared
  assign mismatch = check_expected_q[2] ? ~all_ones_q : any_one_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        check_valid_q[stage] <= 1'b0;
        check_expected_q[stage] <= 1'b0;
        check_macro_q[stage] <= '0;
      end
      all_ones_q <= 1'b0;
      any_one_q <= 1'b0;
    end else begin
      check_valid_q[0] <= bus_ren_q;
      check_expected_q[0] <= bus_background_q;
      check_macro_q[0] <= bus_sel_q;
      for (int stage = 1; stage < 3; stage++) begin
        check_valid_q[stage] <= check_valid_q[stage-1];
        check_expected_q[stage] <= check_expected_q[stage-1];
        check_macro_q[stage] <= check_macro_q[stage-1];
      end
      all_ones_q <= &bist_rdata;
      any_one_q <= |bist_rdata;
    end
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      rejected_q <= 1'b0;
      finished_q <= 1'b0;
      fail_q <= '0;
    end else begin
      finished_q <= 1'b0;
      if (accept) begin
        busy_q <= 1'b1;
        done_q <= 1'b0;
        rejected_q <= 1'b0;
        fail_q <= '0;
      end else if (start && !busy_q) begin
        rejected_q <= 1'b1;
      end
      if (check_valid_q[2] && mismatch) begin
        fail_q[check_macro_q[2]] <= 1'b1;
      end
      if (state_q == DRAIN && drain_count_q == 2'd3) begin
        busy_q <= 1'b0;
        done_q <= 1'b1;
        finished_q <= 1'b1;
      end
    end
  end

  assign busy = busy_q;
  assign done = done_q;
  assign rejected = rejected_q;
  assign finished = finished_q;
  assign pass = {MACROS{done_q}} & ~fail_q;

  // A_BIST_EN changes only with every memory enable low around it
  assert property (@(posedge clk) disable iff (!rst_n)
    bist_enable_q == $past(bist_enable_q) || !bist_men && !$past(bist_men));

endmodule
