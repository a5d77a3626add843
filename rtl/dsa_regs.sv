module dsa_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_write,
  input  logic [6:0]  reg_write_address,
  input  logic [31:0] reg_write_data,
  input  logic [6:0]  reg_read_address,
  output logic [31:0] reg_read_data,

  output logic        core_reset,
  output logic        link_reset,
  output logic [15:0] cfg_track_mask,
  output logic [7:0]  cfg_format,
  output logic [15:0] cfg_close_timer,
  output logic        cmd_flush,
  output logic        cmd_restart,
  output logic [5:0]  dir_index,

  input  logic [10:0] dir_entry,
  input  logic [3:0]  slot_state,
  input  logic [15:0] slot_number0,
  input  logic [15:0] slot_number1,
  input  logic        opened_valid,
  input  logic [15:0] last_opened,

  input  logic        cnt_framing,
  input  logic        cnt_crc,
  input  logic        cnt_format,
  input  logic        cnt_late,
  input  logic        cnt_overrun,
  input  logic        cnt_unconfirmed,
  input  logic        cnt_duplicate,
  input  logic        cnt_replaced,
  input  logic        cnt_status,
  input  logic        cnt_skipped,
  input  logic [15:0] skipped_amount,
  input  logic        cnt_fifo_overflow,
  input  logic        cnt_cancelled,
  input  logic        cnt_sds,
  input  logic        cnt_hunt,

  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_rejected,
  input  logic [9:0]  bist_pass,
  input  logic        bist_finished,

  output logic        irq
);

  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CTRL = 7'h01;
  localparam logic [6:0] ADDRESS_TRACK_MASK = 7'h02;
  localparam logic [6:0] ADDRESS_FORMAT = 7'h03;
  localparam logic [6:0] ADDRESS_CLOSE_TIMER = 7'h04;
  localparam logic [6:0] ADDRESS_STATUS = 7'h05;
  localparam logic [6:0] ADDRESS_IRQ_STATUS = 7'h06;
  localparam logic [6:0] ADDRESS_IRQ_ENABLE = 7'h07;
  localparam logic [6:0] ADDRESS_SLOT0_NUMBER = 7'h08;
  localparam logic [6:0] ADDRESS_SLOT1_NUMBER = 7'h09;
  localparam logic [6:0] ADDRESS_DIR_INDEX = 7'h0A;
  localparam logic [6:0] ADDRESS_DIR_ENTRY = 7'h0B;
  localparam logic [6:0] ADDRESS_COUNTER = 7'h10;
  localparam logic [6:0] ADDRESS_BIST_CTRL = 7'h20;
  localparam logic [6:0] ADDRESS_BIST_STATUS = 7'h21;

  localparam logic [31:0] IDENTIFIER = 32'h4B44_5301;
  localparam logic [15:0] TRACK_MASK_RESET = 16'hFFFF;
  localparam logic [15:0] CLOSE_TIMER_RESET = 16'd1100;

  localparam int COUNTERS = 14;
  localparam int SKIPPED = 9;

  logic        core_reset_q;
  logic        link_reset_q;
  logic        flush_q;
  logic        restart_q;
  logic [15:0] track_mask_q;
  logic [7:0]  format_q;
  logic [15:0] close_timer_q;
  logic [5:0]  dir_index_q;
  logic [4:0]  irq_status_q;
  logic [4:0]  irq_enable_q;
  logic [4:0]  irq_set;
  logic        irq_q;
  logic        bist_start_q;
  logic [15:0] counter_q [COUNTERS];
  logic [COUNTERS-1:0] count_event;
  logic [COUNTERS-1:0] counter_clear;

  logic write_ctrl;
  logic write_track_mask;
  logic write_format;
  logic write_close_timer;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_dir_index;
  logic write_bist_ctrl;

  // write decode
  assign write_ctrl = reg_write && reg_write_address == ADDRESS_CTRL;
  assign write_track_mask = reg_write && reg_write_address == ADDRESS_TRACK_MASK;
  assign write_format = reg_write && reg_write_address == ADDRESS_FORMAT;
  assign write_close_timer = reg_write && reg_write_address == ADDRESS_CLOSE_TIMER;
  assign write_irq_status = reg_write && reg_write_address == ADDRESS_IRQ_STATUS;
  assign write_irq_enable = reg_write && reg_write_address == ADDRESS_IRQ_ENABLE;
  assign write_dir_index = reg_write && reg_write_address == ADDRESS_DIR_INDEX;
  assign write_bist_ctrl = reg_write && reg_write_address == ADDRESS_BIST_CTRL;

  // control and configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_q <= 1'b0;
      link_reset_q <= 1'b0;
      flush_q <= 1'b0;
      restart_q <= 1'b0;
      track_mask_q <= TRACK_MASK_RESET;
      format_q <= '0;
      close_timer_q <= CLOSE_TIMER_RESET;
      dir_index_q <= '0;
      irq_enable_q <= '0;
      bist_start_q <= 1'b0;
    end else begin
      flush_q <= write_ctrl & reg_write_data[2];
      restart_q <= write_ctrl & reg_write_data[3];
      bist_start_q <= write_bist_ctrl & reg_write_data[0];
      if (write_ctrl) begin
        core_reset_q <= reg_write_data[0];
        link_reset_q <= reg_write_data[1];
      end
      if (write_track_mask) begin
        track_mask_q <= reg_write_data[15:0];
      end
      if (write_format) begin
        format_q <= reg_write_data[7:0];
      end
      if (write_close_timer) begin
        close_timer_q <= reg_write_data[15:0];
      end
      if (write_dir_index) begin
        dir_index_q <= reg_write_data[5:0];
      end
      if (write_irq_enable) begin
        irq_enable_q <= reg_write_data[4:0];
      end
    end
  end

  assign core_reset = core_reset_q;
  assign link_reset = link_reset_q;
  assign cmd_flush = flush_q;
  assign cmd_restart = restart_q;
  assign cfg_track_mask = track_mask_q;
  assign cfg_format = format_q;
  assign cfg_close_timer = close_timer_q;
  assign dir_index = dir_index_q;
  assign bist_start = bist_start_q;

  // interrupt, a new event wins over a clear in the same cycle
  assign irq_set = {cnt_sds, bist_finished, cnt_fifo_overflow, cnt_overrun, cnt_skipped};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status_q <= '0;
      irq_q <= 1'b0;
    end else begin
      if (write_irq_status) begin
        irq_status_q <= (irq_status_q & ~reg_write_data[4:0]) | irq_set;
      end else begin
        irq_status_q <= irq_status_q | irq_set;
      end
      irq_q <= |(irq_status_q & irq_enable_q);
    end
  end

  assign irq = irq_q;

  // counters, a clear wins over an event in the same cycle
  assign count_event = {cnt_hunt, cnt_sds, cnt_cancelled, cnt_fifo_overflow,
                        cnt_skipped, cnt_status, cnt_replaced, cnt_duplicate,
                        cnt_unconfirmed, cnt_overrun, cnt_late, cnt_format,
                        cnt_crc, cnt_framing};

  for (genvar index = 0; index < COUNTERS; index++) begin : counter
    logic [15:0] amount;
    logic [16:0] sum;

    assign counter_clear[index] = reg_write && reg_write_address == ADDRESS_COUNTER + 7'(index);
    assign amount = index == SKIPPED ? skipped_amount : 16'd1;
    assign sum = {1'b0, counter_q[index]} + {1'b0, amount};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter_q[index] <= '0;
      end else if (counter_clear[index]) begin
        counter_q[index] <= '0;
      end else if (count_event[index]) begin
        counter_q[index] <= sum[16] ? 16'hFFFF : sum[15:0];
      end
    end
  end

  // read multiplexer
  always_comb begin
    reg_read_data = '0;
    case (reg_read_address)
      ADDRESS_ID: reg_read_data = IDENTIFIER;
      ADDRESS_CTRL: reg_read_data[1:0] = {link_reset_q, core_reset_q};
      ADDRESS_TRACK_MASK: reg_read_data[15:0] = track_mask_q;
      ADDRESS_FORMAT: reg_read_data[7:0] = format_q;
      ADDRESS_CLOSE_TIMER: reg_read_data[15:0] = close_timer_q;
      ADDRESS_STATUS: reg_read_data = {last_opened, 11'd0, opened_valid, slot_state};
      ADDRESS_IRQ_STATUS: reg_read_data[4:0] = irq_status_q;
      ADDRESS_IRQ_ENABLE: reg_read_data[4:0] = irq_enable_q;
      ADDRESS_SLOT0_NUMBER: reg_read_data[15:0] = slot_number0;
      ADDRESS_SLOT1_NUMBER: reg_read_data[15:0] = slot_number1;
      ADDRESS_DIR_INDEX: reg_read_data[5:0] = dir_index_q;
      ADDRESS_DIR_ENTRY: reg_read_data[10:0] = dir_entry;
      ADDRESS_BIST_STATUS: reg_read_data[17:0] = {bist_pass, 5'd0, bist_rejected, bist_done, bist_busy};
      default: begin
        if (reg_read_address >= ADDRESS_COUNTER && reg_read_address < ADDRESS_COUNTER + 7'(COUNTERS)) begin
          reg_read_data[15:0] = counter_q[reg_read_address[3:0]];
        end
      end
    endcase
  end

endmodule
