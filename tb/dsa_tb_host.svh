// ready policies
localparam int READY_HIGH = 0;
localparam int READY_RANDOM = 1;
localparam int READY_LOW = 2;

static int  ready_mode = READY_HIGH;
static int  ready_drop_percent = 25;
static int  ready_last_hold = 0;
static int  ready_last_left = 0;
static bit  ready_last_done = 0;
static real ready_low_time = -1.0;
static bit  last_hold = 0;
static bit  last_release = 0;

// the erasure writes that a close leaves take at most 3.3 us
localparam real DRAIN_START = 5000.0;

static bit  host_enabled = 0;
static bit  host_ready = 1;
static bit  host_valid_forbidden = 0;
static bit  host_case_mode = 0;

// sampled on the falling edge of hst_clk, where the outputs are settled
static bit          sample_valid;
static logic [31:0] sample_data;
static logic [3:0]  sample_erase;
static bit          sample_last;
static bit          held_valid = 0;
static logic [31:0] held_data;
static logic [3:0]  held_erase;
static bit          held_last;

static longint clock_cycles = 0;
static longint host_clock_edges = 0;

// sets as they leave the chip
localparam int OBSERVED = 4;
static logic [31:0] observed_data [OBSERVED][SET_BEATS];
static logic [3:0]  observed_erase [OBSERVED][SET_BEATS];
static bit          observed_used [OBSERVED];
static int          observed_count [OBSERVED];
static real         observed_first_time [OBSERVED];
static real         observed_last_time [OBSERVED];
static longint      observed_first_cycle [OBSERVED];
static longint      observed_last_cycle [OBSERVED];
static int          observed_queue [$];
static int          observed_current = -1;
static real         observed_waiting = 0.0;

static int  sets_checked = 0;
static int  sets_aborted = 0;
static int  beats_taken = 0;
static real previous_last_time = -1.0;
static real drain_cycles_sum = 0.0;
static int  drain_cycles_sets = 0;
static int  pairs_flagged_lost = 0;
static logic [15:0] checked_number [$];

// expected beats of a replayed case
static logic [39:0] case_host [131072];
static int          case_beats = 0;
static int          case_beat_index = 0;

static function automatic int observed_allocate();
  for (int index = 0; index < OBSERVED; index++) begin
    if (!observed_used[index]) begin
      observed_used[index] = 1;
      observed_count[index] = 0;
      return index;
    end
  end
  bench_error("bench ran out of buffers for host sets");
  return 0;
endfunction

static function automatic void host_abort();
  if (observed_current >= 0) begin
    observed_used[observed_current] = 0;
    observed_current = -1;
    sets_aborted++;
  end
endfunction

static function automatic void case_beat(logic [31:0] data, logic [3:0] erase, bit last);
  logic [39:0] expected;
  if (case_beat_index >= case_beats) begin
    bench_error($sformatf("case beat %0d is beyond the %0d expected", case_beat_index, case_beats));
  end else begin
    expected = case_host[case_beat_index];
    if (expected[31:0] != data || expected[35:32] != erase || expected[36] != last) begin
      bench_error($sformatf("case beat %0d: expected last %0b erase %h data %h, seen last %0b erase %h data %h",
                            case_beat_index, expected[36], expected[35:32], expected[31:0], last, erase, data));
    end
  end
  case_beat_index++;
endfunction

static function automatic void host_beat(logic [31:0] data, logic [3:0] erase, bit last);
  int set;
  beats_taken++;
  if (host_case_mode) begin
    case_beat(data, erase, last);
    return;
  end
  if (observed_current < 0) begin
    observed_current = observed_allocate();
    observed_first_time[observed_current] = $realtime;
    observed_first_cycle[observed_current] = clock_cycles;
  end
  set = observed_current;
  if (observed_count[set] < SET_BEATS) begin
    observed_data[set][observed_count[set]] = data;
    observed_erase[set][observed_count[set]] = erase;
  end
  observed_count[set]++;
  if (last != (observed_count[set] == SET_BEATS)) begin
    bench_error($sformatf("hst_last is %0b on beat %0d of a set", last, observed_count[set] - 1));
  end
  if (last || observed_count[set] == SET_BEATS) begin
    observed_last_time[set] = $realtime;
    observed_last_cycle[set] = clock_cycles;
    observed_queue.push_back(set);
    observed_current = -1;
  end
endfunction

static function automatic bit ready_next();
  if (ready_last_left > 0) begin
    ready_last_left--;
    return 0;
  end
  if (last_hold && sample_valid && sample_last && !last_release) return 0;
  if (ready_last_hold > 0 && sample_valid && sample_last && !ready_last_done) begin
    ready_last_done = 1;
    ready_last_left = ready_last_hold - 1;
    return 0;
  end
  case (ready_mode)
    READY_LOW: return 0;
    READY_RANDOM: return random_below(100) >= ready_drop_percent;
    default: return 1;
  endcase
endfunction

static function automatic bit host_sample();
  bit ready;
  sample_valid = hst_valid;
  sample_data = hst_data;
  sample_erase = hst_erase;
  sample_last = hst_last;
  if (host_enabled) begin
    if (held_valid && !(sample_valid && sample_data == held_data && sample_erase == held_erase
                        && sample_last == held_last)) begin
      bench_error($sformatf("a beat that was not taken changed: valid %0b data %h erase %h last %0b, held %h %h %0b",
                            sample_valid, sample_data, sample_erase, sample_last, held_data, held_erase, held_last));
    end
    if (host_valid_forbidden && sample_valid) begin
      bench_error("hst_valid is high while the host side is in reset");
    end
    ready = ready_next();
    if (!ready) ready_low_time = $realtime;
  end else begin
    ready = 1;
  end
  host_ready = ready;
  return ready;
endfunction

static function automatic void host_edge();
  host_clock_edges++;
  held_valid = 0;
  if (host_enabled && sample_valid) begin
    if (host_ready) begin
      if (sample_last) ready_last_done = 0;
      if (sample_last) last_release = 0;
      host_beat(sample_data, sample_erase, sample_last);
    end else begin
      held_valid = 1;
      held_data = sample_data;
      held_erase = sample_erase;
      held_last = sample_last;
    end
  end
endfunction

// flag of byte lane of a c2 word for the pair's flag pattern
static function automatic bit lane_flag(logic [1:0] flags, int lane, int payload);
  return ((lane + payload) % 2 == 0) ? flags[0] : flags[1];
endfunction

static function automatic int compare_set(int set, int record, bit report);
  int mismatches;
  int word;
  int lane;
  int pair;
  int payload;
  int link_byte;
  logic [7:0] expected_byte;
  logic [7:0] seen_byte;
  bit expected_flag;
  mismatches = 0;
  for (int beat = 0; beat < SET_BEATS; beat++) begin
    word = beat / 2;
    pair = c2_pair(word);
    payload = c2_payload(word);
    for (int position = 0; position < 4; position++) begin
      lane = 4 * (beat % 2) + position;
      link_byte = (lane - payload + 64) % 8;
      expected_flag = lane_flag(record_flags[record][pair], lane, payload);
      seen_byte = observed_data[set][beat][8 * position +: 8];
      expected_byte = record_data[record][pair][payload][63 - 8 * link_byte -: 8];
      if (observed_erase[set][beat][position] != expected_flag) begin
        mismatches++;
        if (report && mismatches <= 8) begin
          bench_error($sformatf("set %04h word %0d lane %0d (pair %0d payload word %0d): erase %0b, expected %0b",
                                record_number[record], word, lane, pair, payload,
                                observed_erase[set][beat][position], expected_flag));
        end
      end
      if (record_known[record][pair] && record_valid[record][pair][payload][link_byte]
          && seen_byte != expected_byte) begin
        mismatches++;
        if (report && mismatches <= 8) begin
          bench_error($sformatf("set %04h word %0d lane %0d (pair %0d payload word %0d byte %0d): data %02h, expected %02h",
                                record_number[record], word, lane, pair, payload, link_byte, seen_byte, expected_byte));
        end
      end
    end
  end
  return mismatches;
endfunction

static function automatic void count_lost_pairs(int set, logic [15:0] number);
  bit all_flagged [SET_PAIRS];
  int pair;
  foreach (all_flagged[index]) all_flagged[index] = 1;
  for (int beat = 0; beat < SET_BEATS; beat++) begin
    pair = c2_pair(beat / 2);
    if (observed_erase[set][beat] != 4'hF) all_flagged[pair] = 0;
  end
  for (int index = 0; index < SET_PAIRS; index++) begin
    if (all_flagged[index] && good_copy_sent.exists(32 * int'(number) + index)) pairs_flagged_lost++;
  end
endfunction

static function automatic void check_set(int set);
  int head;
  int group;
  int chosen;
  int position;
  real first_time;
  real start_bound;
  head = expected_queue[0];
  group = record_group[head];
  chosen = -1;
  position = 0;
  for (int index = 0; index < expected_queue.size() && chosen < 0; index++) begin
    if (record_group[expected_queue[index]] == group && observed_count[set] == SET_BEATS
        && compare_set(set, expected_queue[index], 0) == 0) begin
      chosen = expected_queue[index];
      position = index;
    end
  end
  if (chosen < 0) begin
    chosen = head;
    position = 0;
    if (observed_count[set] != SET_BEATS) begin
      bench_error($sformatf("set %04h left the chip with %0d beats", record_number[head], observed_count[set]));
    end
    void'(compare_set(set, head, 1));
    bench_error($sformatf("set %04h does not match the expected content", record_number[head]));
  end
  expected_queue.delete(position);
  record_used[chosen] = 0;
  checked_number.push_back(record_number[chosen]);

  // a set cannot drain before it closes, and with hst_ready high it starts soon after
  first_time = observed_first_time[set];
  if (first_time < record_close_time[chosen]) begin
    bench_error($sformatf("set %04h starts to drain at %0.1f ns, before its close at %0.1f ns",
                          record_number[chosen], first_time, record_close_time[chosen]));
  end
  start_bound = (record_close_time[chosen] > previous_last_time) ? record_close_time[chosen] : previous_last_time;
  if (ready_low_time < start_bound && first_time > start_bound + DRAIN_START) begin
    bench_error($sformatf("set %04h closed at %0.1f ns starts to drain only at %0.1f ns",
                          record_number[chosen], record_close_time[chosen], first_time));
  end
  if (ready_low_time < first_time) begin
    drain_cycles_sum += real'(observed_last_cycle[set] - observed_first_cycle[set]) / 1919.0;
    drain_cycles_sets++;
  end
  count_lost_pairs(set, record_number[chosen]);
  if (verbose) begin
    $display("NOTE  set %04h drained from %0.1f to %0.1f ns", record_number[chosen], first_time,
             observed_last_time[set]);
  end
  previous_last_time = observed_last_time[set];
  model_event(EVENT_SLOT_FREE, record_slot[chosen], observed_last_time[set]);
  sets_checked++;
endfunction

static function automatic void host_check();
  int set;
  clock_cycles++;
  if (observed_queue.size() != 0) begin
    set = observed_queue[0];
    if (expected_queue.size() != 0) begin
      check_set(set);
      void'(observed_queue.pop_front());
      observed_used[set] = 0;
      observed_waiting = 0.0;
    end else if (observed_waiting == 0.0) begin
      observed_waiting = $realtime;
    end else if ($realtime - observed_waiting > 2.0 * MODEL_LAG + 1000.0) begin
      bench_error($sformatf("a set of %0d beats left the chip but none was expected", observed_count[set]));
      void'(observed_queue.pop_front());
      observed_used[set] = 0;
      observed_waiting = 0.0;
    end
  end
endfunction

static task automatic wait_sets(int count, real timeout);
  real start;
  start = $realtime;
  while (sets_checked < count && $realtime - start < timeout) @(posedge clk);
  if (sets_checked < count) begin
    bench_error($sformatf("only %0d of %0d sets reached the host within %0.0f ns", sets_checked, count, timeout));
  end
endtask
