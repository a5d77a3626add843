// states
localparam int SLOT_FREE = 0;
localparam int SLOT_OPEN = 1;
localparam int SLOT_CLOSED = 2;

localparam int ENTRY_MISSING = 0;
localparam int ENTRY_RECEIVING = 1;
localparam int ENTRY_COMPLETE = 2;

localparam int CLOSE_COMPLETE = 1;
localparam int CLOSE_TRACKS = 2;
localparam int CLOSE_TIMER = 3;
localparam int CLOSE_AHEAD = 4;
localparam int CLOSE_FLUSH = 5;

localparam int EVENT_CTRL = 1;
localparam int EVENT_TRACK_MASK = 2;
localparam int EVENT_FORMAT = 3;
localparam int EVENT_CLOSE_TIMER = 4;
localparam int EVENT_IRQ_ENABLE = 5;
localparam int EVENT_IRQ_CLEAR = 6;
localparam int EVENT_COUNT_CLEAR = 7;
localparam int EVENT_SLOT_FREE = 8;
localparam int EVENT_BIST = 9;
localparam int EVENT_CHIP_RESET = 10;
localparam int EVENT_CHIP_RELEASE = 11;

localparam int CLASS_RESET = 1;
localparam int CLASS_WINDOW = 2;

// the model runs this far behind the ports, so that every host event that
// can bear on a link word is known when the word is judged
localparam real MODEL_LAG = 2000.0;
// an event this close to a header or status word makes the outcome depend on timing
// that the specification leaves free
localparam real UNCERTAIN = 800.0;
// a register write reaches the core within eight clk cycles, the link side two
// link cycles later
static real after_window = 8.0 * 8.503 + 40.0;

static real clock_period = 8.503;
static bit  model_enabled = 1;
static bit  verbose = 0;
static int  ambiguity_count = 0;

// link words and events waiting for the model
static real         word_time [$];
static logic [19:0] word_value [$];
static real         event_time [$];
static int          event_kind [$];
static int          event_value [$];
static real         recent_time [$];
static int          recent_class [$];

// registers as the model sees them
static logic [15:0] model_track_mask;
static logic [7:0]  model_format;
static logic [15:0] model_close_timer;
static logic [4:0]  model_irq_status;
static logic [4:0]  model_irq_enable;
static bit          model_core_reset;
static bit          model_link_reset;
static bit          model_bist;
static bit          datapath_held;
static bit          chip_in_reset;
static real         release_time = -1000.0;
static real         assert_time = -1.0e30;
static real         reopen_time = -1.0e30;
static bit          assert_frame [TRACKS];
static int          assert_position [TRACKS];
static int          assert_words [TRACKS];

static int count_low [COUNTERS];
static int count_high [COUNTERS];

// track contexts
static bit          context_frame [TRACKS];
static int          context_position [TRACKS];
static logic [15:0] context_history [TRACKS][3];
static bit          context_kept [TRACKS];
static int          context_slot [TRACKS];
static int          context_instance [TRACKS];
static int          context_pair [TRACKS];
static int          context_quality [TRACKS];

// window and directory
static int          slot_state [2];
static logic [15:0] slot_number [2];
static int          slot_instance [2];
static logic [15:0] slot_delivered [2];
static bit          slot_timer_running [2];
static real         slot_timer_end [2];
static bit          opened_valid;
static logic [15:0] last_opened;
static bit          remembered_valid;
static logic [15:0] remembered_number;
static int          remembered_track;
static int          next_instance = 1;
static int          next_group = 1;

static int          entry_state [2][SET_PAIRS];
static int          entry_quality [2][SET_PAIRS];
static int          entry_owner [2][SET_PAIRS];
static int          entry_pass [2][SET_PAIRS];
static logic [1:0]  entry_flags [2][SET_PAIRS];
static bit          entry_reverted [2][SET_PAIRS];
static int          saved_state [2][SET_PAIRS];
static int          saved_quality [2][SET_PAIRS];
static int          saved_owner [2][SET_PAIRS];
static int          saved_pass [2][SET_PAIRS];
static logic [1:0]  saved_flags [2][SET_PAIRS];

// set buffer as written, link byte j of a payload word in [63-8j:56-8j]
static logic [63:0] shadow_data [2][SET_PAIRS][PAYLOAD_WORDS];
static logic [7:0]  shadow_valid [2][SET_PAIRS][PAYLOAD_WORDS];

// closed sets waiting for the host
localparam int RECORDS = 8;
static bit          record_used [RECORDS];
static logic [15:0] record_number [RECORDS];
static int          record_slot [RECORDS];
static int          record_group [RECORDS];
static int          record_reason [RECORDS];
static real         record_close_time [RECORDS];
static logic [1:0]  record_flags [RECORDS][SET_PAIRS];
static bit          record_known [RECORDS][SET_PAIRS];
static logic [63:0] record_data [RECORDS][SET_PAIRS][PAYLOAD_WORDS];
static logic [7:0]  record_valid [RECORDS][SET_PAIRS][PAYLOAD_WORDS];
static int          expected_queue [$];

// close log for scenario checks
static logic [15:0] closed_number [$];
static int          closed_reason [$];

static function automatic void model_ambiguity(string text);
  ambiguity_count++;
  bench_error({"scenario timing is not fixed by the specification: ", text});
endfunction

static function automatic void count_event(int index, int amount);
  count_low[index] = (count_low[index] + amount > 65535) ? 65535 : count_low[index] + amount;
  count_high[index] = (count_high[index] + amount > 65535) ? 65535 : count_high[index] + amount;
endfunction

static function automatic void count_maybe(int index, int amount);
  count_high[index] = (count_high[index] + amount > 65535) ? 65535 : count_high[index] + amount;
endfunction

static function automatic void context_clear(int track);
  context_frame[track] = 0;
  context_position[track] = 0;
  context_kept[track] = 0;
  context_history[track][0] = 0;
  context_history[track][1] = 0;
  context_history[track][2] = 0;
endfunction

static function automatic void record_drop_all();
  foreach (record_used[index]) record_used[index] = 0;
  expected_queue.delete();
endfunction

static function automatic void window_clear();
  for (int slot = 0; slot < 2; slot++) begin
    slot_state[slot] = SLOT_FREE;
    slot_timer_running[slot] = 0;
    slot_delivered[slot] = 0;
  end
  opened_valid = 0;
  remembered_valid = 0;
  for (int track = 0; track < TRACKS; track++) begin
    context_clear(track);
  end
  record_drop_all();
endfunction

static function automatic void model_reset_all();
  model_track_mask = 16'hFFFF;
  model_format = 8'h00;
  model_close_timer = 16'd1100;
  model_irq_status = 0;
  model_irq_enable = 0;
  model_core_reset = 0;
  model_link_reset = 0;
  model_bist = 0;
  datapath_held = 0;
  last_opened = 0;
  foreach (count_low[index]) begin
    count_low[index] = 0;
    count_high[index] = 0;
  end
  window_clear();
endfunction

// directory entry back to the last complete copy that the cancelled one replaced
static function automatic void entry_cancel(int slot, int pair);
  if (saved_state[slot][pair] == ENTRY_COMPLETE) begin
    entry_state[slot][pair] = ENTRY_COMPLETE;
    entry_quality[slot][pair] = saved_quality[slot][pair];
    entry_owner[slot][pair] = saved_owner[slot][pair];
    entry_pass[slot][pair] = saved_pass[slot][pair];
    entry_flags[slot][pair] = saved_flags[slot][pair];
    entry_reverted[slot][pair] = 1;
  end else begin
    entry_state[slot][pair] = ENTRY_MISSING;
    entry_reverted[slot][pair] = 0;
  end
endfunction

static function automatic void slot_close(int slot, int reason, real when, int group);
  int record;
  slot_state[slot] = SLOT_CLOSED;
  slot_timer_running[slot] = 0;
  for (int pair = 0; pair < SET_PAIRS; pair++) begin
    if (entry_state[slot][pair] == ENTRY_RECEIVING) begin
      entry_cancel(slot, pair);
      count_event(CNT_CANCELLED, 1);
    end
  end
  closed_number.push_back(slot_number[slot]);
  closed_reason.push_back(reason);
  if (verbose) $display("NOTE  model closes %04h by rule %0d at %0.1f ns", slot_number[slot], reason, when);
  record = -1;
  for (int index = 0; index < RECORDS; index++) begin
    if (!record_used[index] && record < 0) record = index;
  end
  if (record < 0) begin
    bench_error("bench ran out of records for closed sets");
    return;
  end
  record_used[record] = 1;
  record_number[record] = slot_number[slot];
  record_slot[record] = slot;
  record_group[record] = group;
  record_reason[record] = reason;
  record_close_time[record] = when;
  for (int pair = 0; pair < SET_PAIRS; pair++) begin
    if (entry_state[slot][pair] == ENTRY_COMPLETE) begin
      record_flags[record][pair] = entry_flags[slot][pair];
      record_known[record][pair] = 1;
    end else begin
      record_flags[record][pair] = 2'b11;
      record_known[record][pair] = 0;
    end
    for (int word = 0; word < PAYLOAD_WORDS; word++) begin
      record_data[record][pair][word] = shadow_data[slot][pair][word];
      record_valid[record][pair][word] = shadow_valid[slot][pair][word];
    end
  end
  expected_queue.push_back(record);
endfunction

static function automatic void close_all_open(int reason, real when);
  int group;
  group = next_group++;
  for (int slot = 0; slot < 2; slot++) begin
    if (slot_state[slot] == SLOT_OPEN) slot_close(slot, reason, when, group);
  end
endfunction

static function automatic int slot_open(logic [15:0] number, real when);
  int chosen;
  chosen = -1;
  for (int slot = 0; slot < 2; slot++) begin
    if (slot_state[slot] == SLOT_FREE && chosen < 0) chosen = slot;
  end
  if (chosen < 0) begin
    count_event(CNT_OVERRUN, 1);
    model_irq_status |= IRQ_OVERRUN;
    return -1;
  end
  slot_state[chosen] = SLOT_OPEN;
  slot_number[chosen] = number;
  slot_instance[chosen] = next_instance++;
  slot_delivered[chosen] = 0;
  slot_timer_running[chosen] = 0;
  for (int pair = 0; pair < SET_PAIRS; pair++) begin
    entry_state[chosen][pair] = ENTRY_MISSING;
    entry_reverted[chosen][pair] = 0;
    for (int word = 0; word < PAYLOAD_WORDS; word++) begin
      shadow_valid[chosen][pair][word] = 0;
    end
  end
  last_opened = number;
  opened_valid = 1;
  return chosen;
endfunction

static function automatic void directory_check(int slot, int track, int quality, int pair, int write_pass, real when);
  int state;
  state = entry_state[slot][pair];
  if (state != ENTRY_MISSING) begin
    if (quality > entry_quality[slot][pair]) begin
      count_event(CNT_REPLACED, 1);
    end else begin
      count_event(CNT_DUPLICATE, 1);
      return;
    end
  end
  // the last complete copy stays saved while receiving copies replace each other
  if (state == ENTRY_COMPLETE) begin
    saved_state[slot][pair] = ENTRY_COMPLETE;
    saved_quality[slot][pair] = entry_quality[slot][pair];
    saved_owner[slot][pair] = entry_owner[slot][pair];
    saved_pass[slot][pair] = entry_pass[slot][pair];
    saved_flags[slot][pair] = entry_flags[slot][pair];
  end else if (state == ENTRY_MISSING) begin
    saved_state[slot][pair] = ENTRY_MISSING;
  end
  entry_state[slot][pair] = ENTRY_RECEIVING;
  entry_quality[slot][pair] = quality;
  entry_owner[slot][pair] = track;
  entry_pass[slot][pair] = write_pass;
  entry_reverted[slot][pair] = 0;
  context_kept[track] = 1;
  context_slot[track] = slot;
  context_instance[track] = slot_instance[slot];
  context_pair[track] = pair;
  for (int other = 0; other < 2; other++) begin
    if (other != slot && slot_state[other] == SLOT_OPEN && !slot_timer_running[other]
        && is_newer(slot_number[slot], slot_number[other])) begin
      slot_timer_running[other] = 1;
      slot_timer_end[other] = when + real'(model_close_timer) * clock_period;
    end
  end
endfunction

static function automatic void window_check(int track, logic [15:0] number, bit hunted, int quality, int pair, int write_pass, real when);
  logic [15:0] ahead;
  int slot;
  for (int open = 0; open < 2; open++) begin
    if (slot_state[open] == SLOT_OPEN && slot_number[open] == number) begin
      directory_check(open, track, quality, pair, write_pass, when);
      return;
    end
  end
  if (opened_valid) begin
    ahead = number - last_opened;
    if (ahead == 0 || ahead >= 16'h8000) begin
      count_event(CNT_LATE, 1);
      return;
    end
    if (hunted && ahead >= 2) begin
      if (!(remembered_valid && remembered_number == number && remembered_track != track)) begin
        remembered_valid = 1;
        remembered_number = number;
        remembered_track = track;
        count_event(CNT_UNCONFIRMED, 1);
        return;
      end
    end
    if (ahead >= 2) begin
      close_all_open(CLOSE_AHEAD, when);
      count_event(CNT_SKIPPED, int'(ahead) - 1);
      model_irq_status |= IRQ_SKIP;
      if (slot_state[0] != SLOT_FREE && slot_state[1] != SLOT_FREE) begin
        model_ambiguity("a header two or more ahead finds no free slot");
      end
    end
  end
  slot = slot_open(number, when);
  if (slot >= 0) directory_check(slot, track, quality, pair, write_pass, when);
endfunction

static function automatic bit context_owns(int track);
  int slot;
  int pair;
  if (!context_kept[track]) return 0;
  slot = context_slot[track];
  pair = context_pair[track];
  return slot_state[slot] == SLOT_OPEN && slot_instance[slot] == context_instance[track]
      && entry_state[slot][pair] == ENTRY_RECEIVING && entry_owner[slot][pair] == track;
endfunction

static function automatic bit all_complete_clean(int slot);
  for (int pair = 0; pair < SET_PAIRS; pair++) begin
    if (entry_state[slot][pair] != ENTRY_COMPLETE || entry_quality[slot][pair] != 3) return 0;
  end
  return 1;
endfunction

static function automatic void header_check(int track, logic [15:0] crc_word, bit hunted, real when);
  logic [15:0] prefix;
  logic [15:0] number;
  logic [15:0] second;
  prefix = context_history[track][0];
  number = context_history[track][1];
  second = context_history[track][2];
  context_kept[track] = 0;
  if (prefix[15:12] != 4'hA || prefix[11:8] != 4'(track)) begin
    if (!hunted) begin
      count_event(CNT_FRAMING, 1);
      count_event(CNT_HUNT, 1);
    end
    context_frame[track] = 0;
    return;
  end
  if (crc_word != header_crc(number, second)) begin
    if (!hunted) begin
      count_event(CNT_CRC, 1);
      count_event(CNT_HUNT, 1);
    end
    context_frame[track] = 0;
    return;
  end
  context_quality[track] = int'(prefix[7:6]);
  for (int slot = 0; slot < 2; slot++) begin
    if (slot_state[slot] == SLOT_OPEN && is_newer(number, slot_number[slot])) begin
      slot_delivered[slot][track] = 1'b1;
      if (model_track_mask != 0 && (slot_delivered[slot] & model_track_mask) == model_track_mask) begin
        slot_close(slot, CLOSE_TRACKS, when, next_group++);
      end
    end
  end
  if (second[7:0] != model_format) begin
    if (hunted) model_ambiguity("a header found by hunting carries another format identifier");
    count_event(CNT_FORMAT, 1);
    return;
  end
  window_check(track, number, hunted, int'(prefix[7:6]), int'(second[15:11]), int'(second[10:8]), when);
endfunction

static function automatic void payload_write(int track, int position, logic [15:0] data);
  int slot;
  int pair;
  int index;
  int word;
  int byte_index;
  if (!context_owns(track)) return;
  slot = context_slot[track];
  pair = context_pair[track];
  index = position - 4;
  word = index / 4;
  byte_index = 2 * (index % 4);
  shadow_data[slot][pair][word][63 - 8 * byte_index -: 8] = data[15:8];
  shadow_data[slot][pair][word][55 - 8 * byte_index -: 8] = data[7:0];
  shadow_valid[slot][pair][word][byte_index] = 1'b1;
  shadow_valid[slot][pair][word][byte_index + 1] = 1'b1;
endfunction

static function automatic void status_word(int track, logic [15:0] data, real when);
  int slot;
  int pair;
  bit consistent;
  consistent = status_consistent(context_quality[track], data);
  if (context_owns(track)) begin
    slot = context_slot[track];
    pair = context_pair[track];
    if (consistent) begin
      entry_state[slot][pair] = ENTRY_COMPLETE;
      entry_flags[slot][pair] = {data[14], data[15]};
      if (all_complete_clean(slot)) slot_close(slot, CLOSE_COMPLETE, when, next_group++);
    end else begin
      // a bad status word leaves the pair missing, whatever it replaced
      count_event(CNT_STATUS, 1);
      count_event(CNT_HUNT, 1);
      count_event(CNT_CANCELLED, 1);
      entry_state[slot][pair] = ENTRY_MISSING;
      entry_reverted[slot][pair] = 0;
      context_frame[track] = 0;
    end
  end else if (!consistent) begin
    model_ambiguity($sformatf("track %0d sends a bad status word for a copy that it does not own", track));
  end
  context_kept[track] = 0;
endfunction

static function automatic bit hunt_match(int track, logic [15:0] data);
  logic [15:0] prefix;
  prefix = context_history[track][0];
  return prefix[15:12] == 4'hA && prefix[11:8] == 4'(track)
      && data == header_crc(context_history[track][1], context_history[track][2]);
endfunction

static function automatic int word_class(int track, logic [15:0] data);
  int position;
  int result;
  result = 0;
  if (context_frame[track]) begin
    position = context_position[track];
    if (position == 3 || position == 244) result |= CLASS_WINDOW;
    if (position < 4 || position > 240) result |= CLASS_RESET;
  end else begin
    result |= CLASS_RESET;
    if (hunt_match(track, data)) result |= CLASS_WINDOW;
  end
  return result;
endfunction

static function automatic int event_class(int kind);
  case (kind)
    EVENT_CTRL, EVENT_BIST: return CLASS_RESET | CLASS_WINDOW;
    EVENT_TRACK_MASK, EVENT_FORMAT, EVENT_CLOSE_TIMER, EVENT_IRQ_CLEAR,
    EVENT_COUNT_CLEAR, EVENT_SLOT_FREE: return CLASS_WINDOW;
    default: return 0;
  endcase
endfunction

// words shortly after a reset starts must be payload of a pair in frame, and
// none may come shortly after a reset ends
static function automatic void check_reset_timing(int track, real when);
  int position;
  if (when - assert_time < after_window) begin
    assert_words[track]++;
    position = assert_position[track] + assert_words[track] - 1;
    if (!assert_frame[track] || position < 4 || position > 240) begin
      model_ambiguity($sformatf("track %0d word at %0.1f ns meets a reset that starts at %0.1f ns",
                                track, when, assert_time));
    end
  end
  if (when - reopen_time < after_window) begin
    model_ambiguity($sformatf("track %0d word at %0.1f ns comes too soon after a reset ends at %0.1f ns",
                              track, when, reopen_time));
  end
endfunction

static function automatic void check_word_timing(int track, logic [15:0] data, real when);
  int timing_class;
  timing_class = word_class(track, data);
  while (recent_time.size() != 0 && recent_time[0] < when - 2.0 * UNCERTAIN) begin
    void'(recent_time.pop_front());
    void'(recent_class.pop_front());
  end
  foreach (recent_time[index]) begin
    if ((recent_class[index] & timing_class) != 0 && when - recent_time[index] < after_window) begin
      model_ambiguity($sformatf("track %0d word %04h at %0.1f ns follows a register or host event at %0.1f ns",
                                track, data, when, recent_time[index]));
    end
  end
  foreach (event_time[index]) begin
    if ((event_class(event_kind[index]) & timing_class) != 0 && event_time[index] - when < UNCERTAIN) begin
      model_ambiguity($sformatf("track %0d word %04h at %0.1f ns precedes a register or host event (kind %0d) at %0.1f ns",
                                track, data, when, event_kind[index], event_time[index]));
    end
  end
  if ((timing_class & CLASS_WINDOW) != 0) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (slot_state[slot] == SLOT_OPEN && slot_timer_running[slot]
          && slot_timer_end[slot] - when < UNCERTAIN && when - slot_timer_end[slot] < UNCERTAIN) begin
        model_ambiguity($sformatf("track %0d word %04h at %0.1f ns meets the close timer at %0.1f ns",
                                  track, data, when, slot_timer_end[slot]));
      end
    end
  end
endfunction

static function automatic void model_word(int track, logic [15:0] data, real when);
  int position;
  bit header;
  bit hunted;
  check_reset_timing(track, when);
  if (chip_in_reset || datapath_held || model_link_reset) return;
  if (when <= release_time + 10.0) begin
    model_ambiguity("a link word in the first link cycle after rst_n rises");
    return;
  end
  check_word_timing(track, data, when);
  header = 0;
  hunted = 0;
  if (context_frame[track]) begin
    position = context_position[track];
    context_position[track] = (position == 244) ? 0 : position + 1;
    if (position == 3) begin
      header = 1;
    end else if (position >= 4 && position <= 243) begin
      payload_write(track, position, data);
    end else if (position == 244) begin
      status_word(track, data, when);
    end
  end else if (hunt_match(track, data)) begin
    context_frame[track] = 1;
    context_position[track] = 4;
    header = 1;
    hunted = 1;
  end
  if (header) header_check(track, data, hunted, when);
  context_history[track][0] = context_history[track][1];
  context_history[track][1] = context_history[track][2];
  context_history[track][2] = data;
endfunction

static function automatic void datapath_enter_reset();
  int receiving;
  receiving = 0;
  for (int slot = 0; slot < 2; slot++) begin
    if (slot_state[slot] == SLOT_OPEN) begin
      for (int pair = 0; pair < SET_PAIRS; pair++) begin
        if (entry_state[slot][pair] == ENTRY_RECEIVING) receiving++;
      end
    end
  end
  count_maybe(CNT_CANCELLED, receiving);
  window_clear();
endfunction

static function automatic void update_hold();
  bit held;
  held = model_core_reset || model_bist;
  if (held && !datapath_held) datapath_enter_reset();
  if (!held && datapath_held) begin
    for (int track = 0; track < TRACKS; track++) context_clear(track);
  end
  datapath_held = held;
endfunction

static function automatic void link_enter_reset();
  for (int track = 0; track < TRACKS; track++) context_clear(track);
  for (int slot = 0; slot < 2; slot++) begin
    if (slot_state[slot] == SLOT_OPEN) begin
      for (int pair = 0; pair < SET_PAIRS; pair++) begin
        if (entry_state[slot][pair] == ENTRY_RECEIVING) begin
          entry_cancel(slot, pair);
          count_event(CNT_CANCELLED, 1);
        end
      end
    end
  end
endfunction

static function automatic void reset_starts(real when);
  assert_time = when;
  for (int track = 0; track < TRACKS; track++) begin
    assert_frame[track] = context_frame[track];
    assert_position[track] = context_position[track];
    assert_words[track] = 0;
  end
endfunction

static function automatic void model_apply(int kind, int value, real when);
  bit old_link;
  bit old_blocked;
  old_blocked = datapath_held || model_link_reset;
  if ((kind == EVENT_CTRL && ((value[0] && !model_core_reset) || (value[1] && !model_link_reset)))
      || (kind == EVENT_BIST && value[0] && !model_bist)) begin
    if (!old_blocked) reset_starts(when);
  end
  case (kind)
    EVENT_CTRL: begin
      old_link = model_link_reset;
      model_core_reset = value[0];
      model_link_reset = value[1];
      update_hold();
      if (model_link_reset && !old_link && !datapath_held) link_enter_reset();
      if (!model_link_reset && old_link) begin
        for (int track = 0; track < TRACKS; track++) context_clear(track);
      end
      if (value[2] && !datapath_held) close_all_open(CLOSE_FLUSH, when);
      if (value[3] && !datapath_held) begin
        opened_valid = 0;
        remembered_valid = 0;
      end
    end
    EVENT_TRACK_MASK: begin
      model_track_mask = value[15:0];
      for (int slot = 0; slot < 2; slot++) begin
        if (slot_state[slot] == SLOT_OPEN && model_track_mask != 0
            && (slot_delivered[slot] & model_track_mask) == model_track_mask) begin
          model_ambiguity("a track mask write completes the track rule without a header");
        end
      end
    end
    EVENT_FORMAT: model_format = value[7:0];
    EVENT_CLOSE_TIMER: model_close_timer = value[15:0];
    EVENT_IRQ_ENABLE: model_irq_enable = value[4:0];
    EVENT_IRQ_CLEAR: model_irq_status &= ~value[4:0];
    EVENT_COUNT_CLEAR: begin
      count_low[value] = 0;
      count_high[value] = 0;
    end
    EVENT_SLOT_FREE: begin
      slot_state[value] = SLOT_FREE;
      model_irq_status |= IRQ_SDS_DONE;
      count_event(CNT_SDS, 1);
    end
    EVENT_BIST: begin
      model_bist = value[0];
      if (!value[0]) model_irq_status |= IRQ_BIST_DONE;
      update_hold();
    end
    EVENT_CHIP_RESET: begin
      model_reset_all();
      chip_in_reset = 1;
    end
    EVENT_CHIP_RELEASE: begin
      chip_in_reset = 0;
      release_time = when;
    end
    default: bench_error($sformatf("bench model event kind %0d", kind));
  endcase
  // rst_n clears LINK_RESET, and the link then follows the release of rst_n itself
  if (old_blocked && !(datapath_held || model_link_reset) && kind != EVENT_CHIP_RESET) reopen_time = when;
  if ((event_class(kind) & CLASS_WINDOW) != 0) begin
    recent_time.push_back(when);
    recent_class.push_back(CLASS_WINDOW);
  end
endfunction

// events arrive in time order, except slot frees that the host checker adds
static function automatic void model_event(int kind, int value, real when);
  int index;
  index = event_time.size();
  while (index > 0 && event_time[index - 1] > when) index--;
  event_time.insert(index, when);
  event_kind.insert(index, kind);
  event_value.insert(index, value);
endfunction

static function automatic void model_advance(real horizon);
  real next_word;
  real next_event;
  real next_timer;
  int timer_slot;
  int kind;
  int value;
  real when;
  logic [19:0] word;
  forever begin
    next_word = (word_time.size() != 0) ? word_time[0] : 1.0e30;
    next_event = (event_time.size() != 0) ? event_time[0] : 1.0e30;
    next_timer = 1.0e30;
    timer_slot = -1;
    for (int slot = 0; slot < 2; slot++) begin
      if (slot_state[slot] == SLOT_OPEN && slot_timer_running[slot] && slot_timer_end[slot] < next_timer) begin
        next_timer = slot_timer_end[slot];
        timer_slot = slot;
      end
    end
    if (next_event <= next_word && next_event <= next_timer && next_event <= horizon) begin
      when = event_time.pop_front();
      kind = event_kind.pop_front();
      value = event_value.pop_front();
      model_apply(kind, value, when);
    end else if (next_timer <= next_word && next_timer <= horizon) begin
      slot_close(timer_slot, CLOSE_TIMER, next_timer, next_group++);
    end else if (next_word <= horizon) begin
      when = word_time.pop_front();
      word = word_value.pop_front();
      model_word(int'(word[19:16]), word[15:0], when);
    end else begin
      break;
    end
  end
endfunction

static function automatic void model_tick();
  if (model_enabled) model_advance($realtime - MODEL_LAG);
endfunction
