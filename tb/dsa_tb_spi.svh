localparam real SPI_HALF = 25.0;

static real spi_last_edge = 0.0;
static real spi_select_time = -1.0;

// mode 0: mosi set while sclk is low, miso read just before each rising edge
static task automatic spi_transfer(input logic [7:0] command, input logic [31:0] write_data,
                            output logic [31:0] read_data, input int bits = 48);
  logic [47:0] outgoing;
  logic [47:0] incoming;
  outgoing = {command, 8'h00, write_data};
  incoming = '0;
  spi_select_time = $realtime;
  for (int index = 1; index <= bits; index++) begin
    drive_spi(1'b0, 1'b0, outgoing[48 - index]);
    #(SPI_HALF);
    incoming[48 - index] = spi_miso;
    drive_spi(1'b1, 1'b0, outgoing[48 - index]);
    spi_last_edge = $realtime;
    #(SPI_HALF);
  end
  drive_spi(1'b0, 1'b0, 1'b0);
  #(SPI_HALF);
  drive_spi(1'b0, 1'b1, 1'b0);
  #(2.0 * SPI_HALF);
  read_data = incoming[31:0];
endtask

// miso may change on a rising sclk edge, or as spi_cs_n falls
static function automatic void miso_change();
  if (!spi_cs_n && !spi_sclk && $realtime != spi_select_time) begin
    bench_error("spi_miso changes while spi_sclk is low");
  end
endfunction

static task automatic reg_read(input logic [6:0] address, output logic [31:0] value);
  spi_transfer({1'b0, address}, 32'h0, value);
endtask

// the write reaches the core within eight clk cycles of its last bit
static task automatic reg_write(input logic [6:0] address, input logic [31:0] value);
  logic [31:0] ignored;
  real last_edge;
  spi_transfer({1'b1, address}, value, ignored);
  last_edge = spi_last_edge;
  case (address)
    REG_CTRL: model_event(EVENT_CTRL, int'(value[3:0]), last_edge);
    REG_TRACK_MASK: model_event(EVENT_TRACK_MASK, int'(value[15:0]), last_edge);
    REG_FORMAT: model_event(EVENT_FORMAT, int'(value[7:0]), last_edge);
    REG_CLOSE_TIMER: model_event(EVENT_CLOSE_TIMER, int'(value[15:0]), last_edge);
    REG_IRQ_ENABLE: model_event(EVENT_IRQ_ENABLE, int'(value[4:0]), last_edge);
    REG_IRQ_STATUS: model_event(EVENT_IRQ_CLEAR, int'(value[4:0]), last_edge);
    default: begin
      if (address >= REG_COUNTERS && address < REG_COUNTERS + COUNTERS) begin
        model_event(EVENT_COUNT_CLEAR, int'(address - REG_COUNTERS), last_edge);
      end
    end
  endcase
  repeat (10) @(posedge clk);
endtask

static task automatic reg_expect(input logic [6:0] address, input logic [31:0] expected, input logic [31:0] mask,
                          input string what);
  logic [31:0] value;
  reg_read(address, value);
  if ((value & mask) != (expected & mask)) begin
    bench_error($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h",
                          what, address, value, expected, mask));
  end
endtask

// the model catches up with the ports
static task automatic model_sync();
  #(MODEL_LAG + 100.0);
  @(posedge clk);
endtask

// counters against the model; a counter is cleared after it is read, so that
// a clear-on-read counter and a plain one leave the same state
static task automatic check_counters(input string what, input bit clear, input bit skip_overflow = 0);
  logic [31:0] value;
  model_sync();
  for (int index = 0; index < COUNTERS; index++) begin
    reg_read(REG_COUNTERS + 7'(index), value);
    if (int'(value[15:0]) < count_low[index] || int'(value[15:0]) > count_high[index]) begin
      if (!(skip_overflow && index == CNT_FIFO_OVERFLOW)) begin
        if (count_low[index] == count_high[index]) begin
          bench_error($sformatf("%s: %s reads %0d, expected %0d", what, counter_name[index], value[15:0],
                                count_low[index]));
        end else begin
          bench_error($sformatf("%s: %s reads %0d, expected %0d to %0d", what, counter_name[index], value[15:0],
                                count_low[index], count_high[index]));
        end
      end
    end
    if (clear) reg_write(REG_COUNTERS + 7'(index), 32'h0);
  end
endtask

static task automatic check_irq(input string what);
  logic [31:0] value;
  model_sync();
  reg_read(REG_IRQ_STATUS, value);
  if (value[4:0] != model_irq_status) begin
    bench_error($sformatf("%s: IRQ_STATUS reads %08h, expected %02h", what, value, model_irq_status));
  end
  if (irq != ((model_irq_status & model_irq_enable) != 0)) begin
    bench_error($sformatf("%s: irq is %0b with status %02h and enable %02h", what, irq, model_irq_status,
                          model_irq_enable));
  end
endtask

// slot states, numbers and LAST_OPENED against the model; a closed slot may
// already be draining
static task automatic check_status(input string what);
  logic [31:0] status;
  logic [31:0] numbers [2];
  int state;
  bit matched [2];
  bit found;
  model_sync();
  reg_read(REG_STATUS, status);
  reg_read(REG_SLOT0_NUMBER, numbers[0]);
  reg_read(REG_SLOT1_NUMBER, numbers[1]);
  matched[0] = 0;
  matched[1] = 0;
  for (int physical = 0; physical < 2; physical++) begin
    state = int'(status[2 * physical +: 2]);
    if (state != 0) begin
      found = 0;
      for (int slot = 0; slot < 2; slot++) begin
        if (!found && !matched[slot] && slot_state[slot] != SLOT_FREE && slot_number[slot] == numbers[physical][15:0]
            && ((slot_state[slot] == SLOT_OPEN) ? (state == 1) : (state >= 2))) begin
          matched[slot] = 1;
          found = 1;
        end
      end
      if (!found) begin
        bench_error($sformatf("%s: slot %0d is in state %0d with set %04h, which the model does not hold",
                              what, physical, state, numbers[physical][15:0]));
      end
    end
  end
  for (int slot = 0; slot < 2; slot++) begin
    if (slot_state[slot] != SLOT_FREE && !matched[slot]) begin
      bench_error($sformatf("%s: set %04h in state %0d is not in STATUS %08h", what, slot_number[slot],
                            slot_state[slot], status));
    end
  end
  if (status[4] != opened_valid) begin
    bench_error($sformatf("%s: STATUS bit 4 is %0b, expected %0b", what, status[4], opened_valid));
  end
  if (opened_valid && status[31:16] != last_opened) begin
    bench_error($sformatf("%s: LAST_OPENED reads %04h, expected %04h", what, status[31:16], last_opened));
  end
endtask

// directory entry of a pair in the open slot that holds a set
static task automatic check_entry(input logic [15:0] number, input int pair, input string what);
  logic [31:0] status;
  logic [31:0] numbers [2];
  logic [31:0] entry;
  int physical;
  int slot;
  model_sync();
  reg_read(REG_STATUS, status);
  reg_read(REG_SLOT0_NUMBER, numbers[0]);
  reg_read(REG_SLOT1_NUMBER, numbers[1]);
  physical = -1;
  for (int index = 0; index < 2; index++) begin
    if (status[2 * index +: 2] == 2'd1 && numbers[index][15:0] == number) physical = index;
  end
  slot = -1;
  for (int index = 0; index < 2; index++) begin
    if (slot_state[index] == SLOT_OPEN && slot_number[index] == number) slot = index;
  end
  if (slot < 0) begin
    bench_error($sformatf("%s: bench expects set %04h to be open", what, number));
    return;
  end
  if (physical < 0) begin
    bench_error($sformatf("%s: no slot is open with set %04h (STATUS %08h)", what, number, status));
    return;
  end
  reg_write(REG_DIR_INDEX, {26'b0, 1'(physical), 5'(pair)});
  reg_read(REG_DIR_ENTRY, entry);
  if (int'(entry[1:0]) != entry_state[slot][pair]) begin
    bench_error($sformatf("%s: pair %0d of %04h is in state %0d, expected %0d", what, pair, number,
                          entry[1:0], entry_state[slot][pair]));
  end else if (entry_state[slot][pair] != ENTRY_MISSING) begin
    if (int'(entry[3:2]) != entry_quality[slot][pair]) begin
      bench_error($sformatf("%s: pair %0d of %04h has quality %0d, expected %0d", what, pair, number,
                            entry[3:2], entry_quality[slot][pair]));
    end
    if (int'(entry[7:4]) != entry_owner[slot][pair] || int'(entry[10:8]) != entry_pass[slot][pair]) begin
      bench_error($sformatf("%s: pair %0d of %04h has owner %0d pass %0d, expected %0d and %0d", what, pair,
                            number, entry[7:4], entry[10:8], entry_owner[slot][pair], entry_pass[slot][pair]));
    end
  end
endtask
