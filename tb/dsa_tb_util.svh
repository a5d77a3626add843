// format sizes
localparam int TRACKS = 16;
localparam int PAIR_WORDS = 245;
localparam int PAYLOAD_WORDS = 60;
localparam int SET_PAIRS = 32;
localparam int SET_WORDS = 1920;
localparam int SET_BEATS = 3840;

// register map
localparam logic [6:0] REG_ID = 7'h00;
localparam logic [6:0] REG_CTRL = 7'h01;
localparam logic [6:0] REG_TRACK_MASK = 7'h02;
localparam logic [6:0] REG_FORMAT = 7'h03;
localparam logic [6:0] REG_CLOSE_TIMER = 7'h04;
localparam logic [6:0] REG_STATUS = 7'h05;
localparam logic [6:0] REG_IRQ_STATUS = 7'h06;
localparam logic [6:0] REG_IRQ_ENABLE = 7'h07;
localparam logic [6:0] REG_SLOT0_NUMBER = 7'h08;
localparam logic [6:0] REG_SLOT1_NUMBER = 7'h09;
localparam logic [6:0] REG_DIR_INDEX = 7'h0A;
localparam logic [6:0] REG_DIR_ENTRY = 7'h0B;
localparam logic [6:0] REG_COUNTERS = 7'h10;
localparam logic [6:0] REG_BIST_CTRL = 7'h20;
localparam logic [6:0] REG_BIST_STATUS = 7'h21;

localparam logic [31:0] CHIP_ID = 32'h4B44_5301;

localparam logic [31:0] CTRL_CORE_RESET = 32'h1;
localparam logic [31:0] CTRL_LINK_RESET = 32'h2;
localparam logic [31:0] CTRL_FLUSH = 32'h4;
localparam logic [31:0] CTRL_RESTART = 32'h8;

localparam logic [4:0] IRQ_SKIP = 5'h01;
localparam logic [4:0] IRQ_OVERRUN = 5'h02;
localparam logic [4:0] IRQ_FIFO_OVERFLOW = 5'h04;
localparam logic [4:0] IRQ_BIST_DONE = 5'h08;
localparam logic [4:0] IRQ_SDS_DONE = 5'h10;

// counter index is the address less 0x10
localparam int CNT_FRAMING = 0;
localparam int CNT_CRC = 1;
localparam int CNT_FORMAT = 2;
localparam int CNT_LATE = 3;
localparam int CNT_OVERRUN = 4;
localparam int CNT_UNCONFIRMED = 5;
localparam int CNT_DUPLICATE = 6;
localparam int CNT_REPLACED = 7;
localparam int CNT_STATUS = 8;
localparam int CNT_SKIPPED = 9;
localparam int CNT_FIFO_OVERFLOW = 10;
localparam int CNT_CANCELLED = 11;
localparam int CNT_SDS = 12;
localparam int CNT_HUNT = 13;
localparam int COUNTERS = 14;

static string counter_name [COUNTERS] = '{
  "CNT_FRAMING", "CNT_CRC", "CNT_FORMAT", "CNT_LATE", "CNT_OVERRUN",
  "CNT_UNCONFIRMED", "CNT_DUPLICATE", "CNT_REPLACED", "CNT_STATUS",
  "CNT_SKIPPED", "CNT_FIFO_OVERFLOW", "CNT_CANCELLED", "CNT_SDS", "CNT_HUNT"
};

// error reporting
static int error_count = 0;
localparam int PRINTED_ERRORS = 40;

static function automatic void bench_error(string text);
  error_count++;
  if (error_count <= PRINTED_ERRORS) begin
    $display("ERROR at %0.1f ns: %s", $realtime, text);
  end
  if (error_count == PRINTED_ERRORS) begin
    $display("ERROR further errors are counted but not printed");
  end
endfunction

static function automatic void bench_note(string text);
  $display("NOTE  at %0.1f ns: %s", $realtime, text);
endfunction

// deterministic random numbers, independent of the simulator seed
static logic [31:0] random_state = 32'h1234_5678;

static function automatic void random_seed(logic [31:0] seed);
  random_state = (seed == 0) ? 32'h1234_5678 : seed;
endfunction

static function automatic logic [31:0] random_word();
  logic [31:0] value;
  value = random_state;
  value = value ^ (value << 13);
  value = value ^ (value >> 17);
  value = value ^ (value << 5);
  random_state = value;
  return value;
endfunction

static function automatic int random_below(int limit);
  return int'(random_word() % limit);
endfunction

// crc-16/ccitt-false
static function automatic logic [15:0] crc_byte(logic [15:0] crc, logic [7:0] data);
  logic feedback;
  for (int index = 7; index >= 0; index--) begin
    feedback = crc[15] ^ data[index];
    crc = {crc[14:0], 1'b0};
    if (feedback) begin
      crc = crc ^ 16'h1021;
    end
  end
  return crc;
endfunction

static function automatic logic [15:0] header_crc(logic [15:0] word0, logic [15:0] word1);
  logic [15:0] crc;
  crc = 16'hFFFF;
  crc = crc_byte(crc, word0[15:8]);
  crc = crc_byte(crc, word0[7:0]);
  crc = crc_byte(crc, word1[15:8]);
  crc = crc_byte(crc, word1[7:0]);
  return crc;
endfunction

// payload words never carry the prefix marker in [15:12], so that a hunting
// context cannot lock onto payload
static function automatic logic [15:0] payload_word(int number, int pair, int index, int variant);
  logic [31:0] value;
  value = (32'(number) * 32'h9E37_79B1) ^ (32'(pair) * 32'h85EB_CA77)
        ^ (32'(index) * 32'hC2B2_AE3D) ^ (32'(variant) * 32'h27D4_EB2F);
  value = value ^ (value >> 15);
  value = value * 32'h2C1B_3C6D;
  value = value ^ (value >> 12);
  value = value * 32'h297A_2D39;
  value = value ^ (value >> 15);
  if (value[15:12] == 4'hA) begin
    value[15:12] = 4'h5;
  end
  return value[15:0];
endfunction

// status word consistent with a prefix quality
static function automatic logic [15:0] status_for(int quality, logic [31:0] seed);
  logic [7:0] corrected;
  corrected = seed[7:0];
  case (quality)
    3: return 16'h0000;
    2: return {8'h00, (corrected == 0) ? 8'h01 : corrected};
    1: return {seed[8] ? 2'b10 : 2'b01, 6'b0, corrected};
    default: return {2'b11, 6'b0, corrected};
  endcase
endfunction

static function automatic bit status_consistent(int quality, logic [15:0] status);
  if (status[13:8] != 0) begin
    return 0;
  end
  case (quality)
    3: return status[15:14] == 2'b00 && status[7:0] == 0;
    2: return status[15:14] == 2'b00 && status[7:0] != 0;
    1: return status[15:14] == 2'b10 || status[15:14] == 2'b01;
    default: return status[15:14] == 2'b11;
  endcase
endfunction

// n is newer than m
static function automatic bit is_newer(logic [15:0] n, logic [15:0] m);
  logic [15:0] difference;
  difference = n - m;
  return difference != 0 && difference < 16'h8000;
endfunction

// c2 order of a set-buffer word
static function automatic int c2_pair(int word);
  int payload;
  payload = word / 32;
  return ((word % 32) - 5 * payload + 320) % 32;
endfunction

static function automatic int c2_payload(int word);
  return word / 32;
endfunction

// quick self-check of the bench's own arithmetic
static function automatic void self_check();
  logic [15:0] crc;
  bit seen [SET_WORDS];
  int word;
  crc = 16'hFFFF;
  for (int index = 0; index < 9; index++) begin
    crc = crc_byte(crc, 8'h31 + 8'(index));
  end
  if (crc != 16'h29B1) bench_error($sformatf("bench crc of 123456789 is %04h", crc));
  if (header_crc(16'h1234, 16'h5678) != 16'h30EC) bench_error("bench header crc of 1234 5678");
  if (header_crc(16'h0000, 16'h0000) != 16'h84C0) bench_error("bench header crc of 0000 0000");
  foreach (seen[index]) seen[index] = 0;
  for (int pair = 0; pair < SET_PAIRS; pair++) begin
    for (int payload = 0; payload < PAYLOAD_WORDS; payload++) begin
      word = 32 * payload + ((pair + 5 * payload) % 32);
      if (seen[word] || c2_pair(word) != pair || c2_payload(word) != payload) begin
        bench_error($sformatf("bench c2 map at pair %0d word %0d", pair, payload));
      end
      seen[word] = 1;
    end
  end
endfunction
