static int counter_value [COUNTERS];

// chip reset with the outputs judged only after it has acted
static task automatic start_chip();
  drive_reset(1'b0);
  host_enabled = 0;
  host_abort();
  model_event(EVENT_CHIP_RESET, 0, $realtime);
  #(200.0);
  @(posedge clk);
  #(1.3);
  drive_reset(1'b1);
  model_event(EVENT_CHIP_RELEASE, 0, $realtime);
  repeat (20) @(posedge clk);
  host_enabled = 1;
endtask

static function automatic int mixed_quality();
  int value;
  value = random_below(100);
  if (value < 50) return 3;
  if (value < 75) return 2;
  if (value < 90) return 1;
  return 0;
endfunction

// one pair on every track, pair first + track
static function automatic void round_of(logic [15:0] number, int first, int quality);
  for (int track = 0; track < TRACKS; track++) begin
    track_pair(track, (quality < 0) ? mixed_quality() : quality, int'(number), first + track, 0, 0, 0);
  end
endfunction

static function automatic void full_set(logic [15:0] number, int quality);
  round_of(number, 0, quality);
  round_of(number, 16, quality);
endfunction

static task automatic expect_closes(input logic [15:0] numbers [], input int reasons []);
  model_sync();
  if (closed_number.size() != numbers.size()) begin
    bench_error($sformatf("bench scenario closed %0d sets, planned %0d", closed_number.size(), numbers.size()));
  end
  for (int index = 0; index < numbers.size() && index < closed_number.size(); index++) begin
    if (closed_number[index] != numbers[index] || closed_reason[index] != reasons[index]) begin
      bench_error($sformatf("bench scenario closed %04h by rule %0d, planned %04h by rule %0d",
                            closed_number[index], closed_reason[index], numbers[index], reasons[index]));
    end
  end
endtask

static task automatic read_counters();
  logic [31:0] value;
  for (int index = 0; index < COUNTERS; index++) begin
    reg_read(REG_COUNTERS + 7'(index), value);
    counter_value[index] = int'(value[15:0]);
  end
endtask

// sustained full link rate, every pair written twice, a fifth of the copies
// with a bad header crc
static task automatic test_workload();
  int order [SET_PAIRS];
  int first_quality [SET_PAIRS];
  int second_quality [SET_PAIRS];
  int swap;
  int other;
  int pair;
  logic [15:0] number;
  real rate;
  random_seed(32'h5EED_0001);
  start_chip();
  reg_write(REG_IRQ_ENABLE, 32'h1F);
  for (int set = 0; set < 4; set++) begin
    number = 16'h0100 + 16'(set);
    foreach (order[index]) order[index] = index;
    for (int index = SET_PAIRS - 1; index > 0; index--) begin
      other = random_below(index + 1);
      swap = order[index];
      order[index] = order[other];
      order[other] = swap;
    end
    foreach (first_quality[index]) begin
      first_quality[index] = mixed_quality();
      second_quality[index] = first_quality[index] + random_below(4 - first_quality[index]);
    end
    for (int round = 0; round < 4; round++) begin
      for (int track = 0; track < TRACKS; track++) begin
        if (round < 2) begin
          pair = order[16 * round + track];
          track_pair(track, first_quality[pair], int'(number), pair, 0, 0,
                     (random_below(5) == 0) ? PAIR_CRC_BAD : 0);
        end else begin
          pair = order[16 * (round - 2) + (track + 11) % TRACKS];
          track_pair(track, second_quality[pair], int'(number), pair, 1, 0,
                     (random_below(5) == 0) ? PAIR_CRC_BAD : 0);
        end
      end
    end
    measure_on = 1;
    tracks_emit(1);
  end
  wait_link_idle();
  measure_on = 0;
  #(5000.0);
  reg_write(REG_CTRL, CTRL_FLUSH);
  wait_sets(4, 300000.0);
  model_sync();
  read_counters();
  for (int index = 0; index < COUNTERS; index++) begin
    if (counter_value[index] < count_low[index] || counter_value[index] > count_high[index]) begin
      bench_error($sformatf("workload: %s reads %0d, expected %0d to %0d", counter_name[index],
                            counter_value[index], count_low[index], count_high[index]));
    end
  end
  check_irq("workload");
  rate = 100.0 * real'(measure_words - longint'(counter_value[CNT_FIFO_OVERFLOW]))
       / real'(measure_last - measure_first + 1);
  $display("FIGURE link_rate_pct %0.2f", rate);
  $display("FIGURE pairs_lost %0d", pairs_flagged_lost + counter_value[CNT_OVERRUN]);
  if (drain_cycles_sets == 0) begin
    bench_error("workload: no set drained with hst_ready high");
    $display("FIGURE drain_cycles_per_word 999");
  end else begin
    $display("FIGURE drain_cycles_per_word %0.4f", drain_cycles_sum / real'(drain_cycles_sets));
  end
  $display("NOTE  workload: %0d link words in %0d link cycles, %0d sets drained", measure_words,
           measure_last - measure_first + 1, sets_checked);
endtask

// aligned clean tracks, missing pairs over stale flags, close by the timer
static task automatic test_aligned();
  logic [15:0] base;
  int list [30];
  int quality [30];
  int count;
  random_seed(32'h5EED_0002);
  start_chip();
  base = 16'h2000;

  // clean sets, no flag anywhere
  full_set(base, 3);
  full_set(base + 1, 3);
  tracks_emit(0);

  // pairs 0 and 3 missing, two equal duplicates, closed by the track rule
  count = 0;
  for (int pair = 0; pair < SET_PAIRS; pair++) begin
    if (pair != 0 && pair != 3) begin
      list[count] = pair;
      quality[count] = mixed_quality();
      count++;
    end
  end
  for (int track = 0; track < TRACKS; track++) begin
    track_pair(track, quality[track], int'(base + 2), list[track], 0, 0, 0);
  end
  for (int track = 0; track < 14; track++) begin
    track_pair(track, quality[16 + track], int'(base + 2), list[16 + track], 0, 0, 0);
  end
  track_pair(14, quality[0], int'(base + 2), list[0], 1, 0, 0);
  track_pair(15, quality[1], int'(base + 2), list[1], 1, 0, 0);
  tracks_emit(0);

  // next set; its round 0 closes the previous one by the track rule
  link_idle(2000);
  full_set(base + 3, -1);
  tracks_emit(0);

  // a failed first header on track 5 leaves the close to the timer
  link_idle(2000);
  track_pair(5, 3, int'(base + 4), 5, 0, 0, PAIR_CRC_BAD);
  for (int track = 0; track < TRACKS; track++) begin
    if (track != 5) track_pair(track, mixed_quality(), int'(base + 4), track, 0, 0, 0);
  end
  round_of(base + 4, 16, -1);
  tracks_emit(0);

  // track 9 dead, so again the timer, now at 500 cycles
  wait_link_idle();
  reg_write(REG_CLOSE_TIMER, 32'd500);
  link_idle(2000);
  for (int track = 0; track < TRACKS; track++) begin
    if (track != 9) begin
      track_pair(track, mixed_quality(), int'(base + 5), track, 0, 0, 0);
      track_pair(track, mixed_quality(), int'(base + 5), 16 + track, 0, 0, 0);
    end
  end
  tracks_emit(0);
  wait_link_idle();

  // without track 9 in the mask the track rule closes again
  reg_write(REG_TRACK_MASK, 32'hFDFF);
  link_idle(2000);
  for (int track = 0; track < TRACKS; track++) begin
    if (track != 9) track_pair(track, mixed_quality(), int'(base + 6), track, 0, 0, 0);
  end
  tracks_emit(0);
  wait_link_idle();
  check_status("aligned, with track 9 masked");

  // an all-zero mask leaves the close to the timer
  reg_write(REG_TRACK_MASK, 32'h0);
  link_idle(3000);
  round_of(base + 7, 0, -1);
  tracks_emit(0);
  wait_link_idle();
  reg_write(REG_CTRL, CTRL_FLUSH);
  wait_sets(8, 300000.0);
  expect_closes('{base, base + 1, base + 2, base + 3, base + 4, base + 5, base + 6, base + 7},
                '{CLOSE_COMPLETE, CLOSE_COMPLETE, CLOSE_TRACKS, CLOSE_TIMER, CLOSE_TIMER, CLOSE_TRACKS,
                  CLOSE_TIMER, CLOSE_FLUSH});
  check_counters("aligned", 0);
endtask

// every track writes to one bank at the same time while a set drains
static task automatic test_onebank();
  logic [31:0] value;
  int offset;
  random_seed(32'h5EED_0003);
  start_chip();
  full_set(16'h3000, 3);
  tracks_emit(0);
  for (int track = 0; track < TRACKS; track++) begin
    offset = (3 * track) % 8;
    track_idle(track, 28 - 4 * offset);
    track_pair(track, 3, 16'h3001, track, 0, 0, 0);
    track_pair(track, 3, 16'h3001, 16 + track, 0, 0, 0);
  end
  tracks_emit(0);
  for (int track = 0; track < TRACKS; track++) begin
    offset = (5 * (3 - track) + 80) % 8;
    track_idle(track, 28 - 4 * offset);
    track_pair(track, 3, 16'h3002, track, 0, 0, 0);
    track_pair(track, 3, 16'h3002, 16 + track, 0, 0, 0);
  end
  tracks_emit(0);
  wait_link_idle();
  wait_sets(3, 300000.0);
  expect_closes('{16'h3000, 16'h3001, 16'h3002}, '{CLOSE_COMPLETE, CLOSE_COMPLETE, CLOSE_COMPLETE});
  check_counters("onebank", 0);

  // three jumps of 32767 saturate CNT_SKIPPED, each with a free slot to open
  track_pair(3, 3, 16'h3003, 0, 0, 0, 0);
  for (int jump = 1; jump <= 3; jump++) begin
    track_pair(3, 3, 16'h3003 + 16'(32767 * jump), jump, 0, 0, 0);
    tracks_emit(0);
    wait_link_idle();
    if (jump < 3) wait_sets(3 + jump, 200000.0);
  end
  check_counters("onebank, skipped numbers", 0);

  // a link burst at twice the rated clock overflows the link FIFO
  start_chip();
  reg_write(REG_IRQ_ENABLE, {27'b0, IRQ_FIFO_OVERFLOW});
  model_enabled = 0;
  drive_link_half(2.5);
  for (int index = 0; index < 400; index++) link_push(index % TRACKS, payload_word(16'hF1F0, index, 0, 7));
  wait_link_idle();
  drive_link_half(5.0);
  #(2000.0);
  reg_read(REG_COUNTERS + 7'(CNT_FIFO_OVERFLOW), value);
  if (value[15:0] == 0 || value[15:0] > 400) begin
    bench_error($sformatf("onebank: CNT_FIFO_OVERFLOW reads %0d after a burst at 200 MHz", value[15:0]));
  end
  bench_note($sformatf("onebank: %0d of 400 link words lost in a burst at 200 MHz", value[15:0]));
  reg_read(REG_IRQ_STATUS, value);
  if (value[4:0] != IRQ_FIFO_OVERFLOW || !irq) begin
    bench_error($sformatf("onebank: IRQ_STATUS reads %08h and irq is %0b after the burst", value, irq));
  end
  model_enabled = 1;
  start_chip();
  check_counters("onebank, after the burst", 0);
endtask

// copies of one pair on two tracks and cancelled rewrites
static task automatic test_dupes();
  logic [15:0] number;
  logic [15:0] first_copy [PAIR_WORDS];
  logic [15:0] second_copy [PAIR_WORDS];
  int first;
  int second;
  random_seed(32'h5EED_0004);
  start_chip();
  number = 16'h4000;

  // equal quality: the first header keeps the pair, the second copy is dropped
  for (int index = 0; index < 4; index++) begin
    first = 2 * index;
    second = 2 * index + 1;
    build_pair(first, 2, int'(number), index, 0, 1, 0, 0, 16'h0005);
    first_copy = pair_buffer;
    build_pair(second, 2, int'(number), index, 1, 2, 0, 0, 16'h0009);
    second_copy = pair_buffer;
    link_idle(index);
    for (int word = 0; word < 4; word++) begin
      link_push(first, first_copy[word]);
      link_push(second, second_copy[word]);
    end
    for (int word = 4; word < PAIR_WORDS; word++) link_push(first, first_copy[word]);
    for (int word = 4; word < PAIR_WORDS; word++) link_push(second, second_copy[word]);
  end

  // better quality one cycle later replaces, and the old owner finishes last
  for (int index = 0; index < 4; index++) begin
    first = 8 + 2 * index;
    second = 9 + 2 * index;
    build_pair(first, 1, int'(number), 4 + index, 0, 3, 0, 0, 16'h8003);
    first_copy = pair_buffer;
    build_pair(second, 3, int'(number), 4 + index, 1, 4, 0, 0, -1);
    second_copy = pair_buffer;
    link_idle(index);
    for (int word = 0; word < 4; word++) begin
      link_push(first, first_copy[word]);
      link_push(second, second_copy[word]);
    end
    for (int word = 4; word < PAIR_WORDS; word++) link_push(second, second_copy[word]);
    for (int word = 4; word < PAIR_WORDS; word++) link_push(first, first_copy[word]);
  end
  wait_link_idle();
  for (int pair = 0; pair < 8; pair++) check_entry(number, pair, "dupes, copies in flight");

  // a rewrite that replaces a complete pair and ends in a bad status word
  build_pair(0, 1, int'(number), 8, 0, 0, 0, 0, 16'h4003);
  for (int word = 0; word < PAIR_WORDS; word++) link_push(0, pair_buffer[word]);
  build_pair(1, 2, int'(number), 8, 1, 0, PAIR_STATUS_BAD, 0, -1);
  for (int word = 0; word < PAIR_WORDS; word++) link_push(1, pair_buffer[word]);
  wait_link_idle();
  check_entry(number, 8, "dupes, rewrite with a bad status word");
  check_counters("dupes, after the bad status word", 0);

  // a rewrite that replaces a complete pair and is cut by a link reset
  build_pair(2, 1, int'(number), 9, 0, 0, 0, 0, 16'h8007);
  for (int word = 0; word < PAIR_WORDS; word++) link_push(2, pair_buffer[word]);
  build_pair(3, 3, int'(number), 9, 1, 0, 0, 0, -1);
  for (int word = 0; word < 104; word++) link_push(3, pair_buffer[word]);
  wait_link_idle();
  check_entry(number, 9, "dupes, rewrite in progress");
  reg_write(REG_CTRL, CTRL_LINK_RESET);
  #(2000.0);
  reg_write(REG_CTRL, 32'h0);
  check_entry(number, 9, "dupes, rewrite cut by the link reset");

  // the hunting contexts find the next pairs
  track_pair(3, 3, int'(number), 10, 0, 0, 0);
  track_pair(1, 2, int'(number), 11, 0, 0, 0);
  tracks_emit(0);
  wait_link_idle();
  check_entry(number, 10, "dupes, after the link reset");
  check_entry(number, 11, "dupes, after the bad status word");

  // another format identifier is dropped in frame, a wrong marker makes the context hunt
  build_pair(4, 3, int'(number), 14, 0, 0, 0, 0, -1);
  for (int word = 0; word < PAIR_WORDS; word++) link_push(4, pair_buffer[word]);
  build_pair(4, 3, int'(number), 12, 0, 0, 0, 8'h5A, -1);
  for (int word = 0; word < PAIR_WORDS; word++) link_push(4, pair_buffer[word]);
  build_pair(4, 3, int'(number), 13, 0, 0, PAIR_MARKER_BAD, 0, -1);
  for (int word = 0; word < PAIR_WORDS; word++) link_push(4, pair_buffer[word]);
  build_pair(4, 3, int'(number), 17, 0, 0, 0, 0, -1);
  for (int word = 0; word < PAIR_WORDS; word++) link_push(4, pair_buffer[word]);
  wait_link_idle();
  reg_write(REG_FORMAT, 32'h5A);
  build_pair(5, 3, int'(number), 15, 0, 0, 0, 8'h5A, -1);
  for (int word = 0; word < PAIR_WORDS; word++) link_push(5, pair_buffer[word]);
  build_pair(5, 3, int'(number), 16, 0, 0, 0, 0, -1);
  for (int word = 0; word < PAIR_WORDS; word++) link_push(5, pair_buffer[word]);
  wait_link_idle();
  for (int pair = 12; pair <= 17; pair++) check_entry(number, pair, "dupes, format and marker");
  reg_write(REG_CTRL, CTRL_FLUSH);
  wait_sets(1, 200000.0);
  check_counters("dupes", 0);
endtask

// each reset alone in mid-traffic, an access right after, a wrong track field
static task automatic test_resets();
  logic [31:0] value;
  real start_time;
  int start;
  int index;
  random_seed(32'h5EED_0005);
  start_chip();

  // rst_n in mid-traffic, a read during it, a write and link words right after
  full_set(16'h5000, 3);
  start = words_sent;
  tracks_emit(0);
  wait_words(start + 16 * 120);
  drive_reset(1'b0);
  model_event(EVENT_CHIP_RESET, 0, $realtime);
  host_abort();
  host_valid_forbidden = 1;
  #(100.0);
  if (hst_valid || irq) bench_error("hst_valid or irq is high while rst_n is low");
  reg_read(REG_ID, value);
  if (value != 32'hFFFF_FFFF) bench_error($sformatf("a read during rst_n returns %08h", value));
  link_stream.delete();
  #(300.0);
  @(posedge clk);
  #(2.1);
  drive_reset(1'b1);
  start_time = $realtime;
  model_event(EVENT_CHIP_RELEASE, 0, $realtime);
  host_valid_forbidden = 0;
  fork
    begin
      #(1.0);
      reg_write(REG_CLOSE_TIMER, 32'h0500);
      reg_expect(REG_CLOSE_TIMER, 32'h0500, 32'hFFFF, "write in the first cycle after rst_n");
    end
    begin
      // the link leaves reset at its second edge, so the third edge takes the first word
      @(posedge lnk_clk);
      @(posedge lnk_clk);
      stray_words(0, 8, 6);
      full_set(16'h5001, 3);
      tracks_emit(0);
      bench_note($sformatf("rst_n rose at %0.3f ns, the first link word is taken at %0.3f ns", start_time,
                           $realtime + 10.0));
    end
  join
  wait_link_idle();
  check_status("traffic from the third link edge after rst_n");
  wait_sets(1, 200000.0);
  check_counters("after rst_n in mid-traffic", 0);

  // a transfer that begins during rst_n is lost
  drive_reset(1'b0);
  model_event(EVENT_CHIP_RESET, 0, $realtime);
  #(100.0);
  fork
    spi_transfer({1'b1, REG_TRACK_MASK}, 32'h00FF, value);
    begin
      #(600.0);
      drive_reset(1'b1);
      model_event(EVENT_CHIP_RELEASE, 0, $realtime);
    end
  join
  repeat (10) @(posedge clk);
  reg_expect(REG_TRACK_MASK, 32'hFFFF, 32'hFFFF, "write begun during rst_n");
  reg_expect(REG_CLOSE_TIMER, 32'd1100, 32'hFFFF, "CLOSE_TIMER after rst_n");

  // CTRL.CORE_RESET while a set drains and the next one arrives
  full_set(16'h5002, 3);
  full_set(16'h5003, 3);
  start = words_sent;
  tracks_emit(0);
  wait_words(start + 7840 + 16 * 100);
  reg_write(REG_CTRL, CTRL_CORE_RESET);
  host_abort();
  host_valid_forbidden = 1;
  reg_write(REG_FORMAT, 32'h11);
  reg_expect(REG_FORMAT, 32'h11, 32'hFF, "FORMAT during the core reset");
  reg_write(REG_FORMAT, 32'h00);
  link_stream.delete();
  check_status("during the core reset");
  reg_write(REG_CTRL, 32'h0);
  host_valid_forbidden = 0;
  repeat (2) @(posedge lnk_clk);
  stray_words(4, 12, 5);
  tracks_level();
  full_set(16'h5004, 3);
  start = words_sent;
  round_of(16'h5005, 0, 3);
  tracks_emit(0);

  // CTRL.LINK_RESET while 5004 drains and 5005 arrives
  wait_words(start + 7840 + 16 * 100);
  reg_write(REG_CTRL, CTRL_LINK_RESET);
  #(3000.0);
  link_stream.delete();
  #(1000.0);
  reg_write(REG_CTRL, 32'h0);
  repeat (2) @(posedge lnk_clk);
  stray_words(8, 16, 3);
  tracks_level();
  full_set(16'h5005, 3);
  tracks_emit(0);
  wait_link_idle();
  wait_sets(3, 200000.0);
  #(5000.0);

  // spi_cs_n raised part way, then a transfer straight after
  round_of(16'h5006, 0, 3);
  round_of(16'h5006, 16, 3);
  index = link_stream.size() + 16 * 100 + 4;
  tracks_emit(0);
  link_stream[index][19:16] = 4'd11;
  spi_transfer({1'b1, REG_TRACK_MASK}, 32'h0F0F, value, 30);
  reg_expect(REG_TRACK_MASK, 32'hFFFF, 32'hFFFF, "write cut after 30 bits");
  spi_transfer({1'b1, REG_FORMAT}, 32'h0055, value, 47);
  reg_expect(REG_FORMAT, 32'h0, 32'hFF, "write cut after 47 bits");
  spi_transfer({1'b0, REG_ID}, 32'h0, value, 20);
  reg_expect(REG_ID, CHIP_ID, 32'hFFFF_FFFF, "read after a cut read");

  // two writes to CTRL back to back apply in order
  wait_link_idle();
  reg_write(REG_CTRL, CTRL_LINK_RESET);
  reg_write(REG_CTRL, 32'h0);
  reg_expect(REG_CTRL, 32'h0, 32'hF, "CTRL after two writes");
  reg_write(REG_CTRL, CTRL_FLUSH);
  wait_sets(4, 200000.0);
  check_counters("resets", 0);

  // rst_n low for less than a clk cycle in mid-pair, first with the link side
  // held in reset and then alone, with pairs from the third link edge on
  for (int pulse = 0; pulse < 2; pulse++) begin
    round_of(16'h5010 + 16'(2 * pulse), 0, 3);
    start = words_sent;
    tracks_emit(0);
    wait_words(start + 16 * 90);
    if (pulse == 0) reg_write(REG_CTRL, CTRL_LINK_RESET);
    link_stream.delete();
    short_reset();
    @(posedge lnk_clk);
    @(posedge lnk_clk);
    stray_words(8 - 8 * pulse, 16 - 8 * pulse, 4 + pulse);
    round_of(16'h5011 + 16'(2 * pulse), 16, 3);
    tracks_emit(0);
    wait_link_idle();
    reg_write(REG_CTRL, CTRL_FLUSH);
    wait_sets(5 + pulse, 200000.0);
    check_counters("short rst_n pulse", 0);
  end
endtask

// words of a track that do not start a pair, for contexts that must be hunting
static function automatic void stray_words(int first, int last, int count);
  for (int track = first; track < last; track++) begin
    for (int index = 0; index < count; index++) begin
      track_word(track % TRACKS, payload_word(16'hBEEF, track, index, 7));
    end
  end
endfunction

// rst_n low between two clk edges
static task automatic short_reset();
  @(posedge clk);
  #(2.0);
  drive_reset(1'b0);
  model_event(EVENT_CHIP_RESET, 0, $realtime);
  host_abort();
  #(4.0);
  drive_reset(1'b1);
  model_event(EVENT_CHIP_RELEASE, 0, $realtime);
endtask

// host back-pressure, on single beats, on the last beat and for 1 ms
static task automatic test_host();
  real low_start;
  random_seed(32'h5EED_0006);
  start_chip();
  reg_write(REG_IRQ_ENABLE, {27'b0, IRQ_OVERRUN});
  ready_mode = READY_RANDOM;
  ready_drop_percent = 30;
  ready_last_hold = 1;
  full_set(16'h6001, -1);
  tracks_emit(1);
  wait_link_idle();
  #(5000.0);
  reg_write(REG_CTRL, CTRL_FLUSH);
  wait_sets(1, 300000.0);

  // hst_ready low for 1 ms with both slots taken
  ready_mode = READY_LOW;
  ready_last_hold = 0;
  low_start = $realtime;
  full_set(16'h6002, 3);
  round_of(16'h6003, 0, -1);
  round_of(16'h6004, 0, -1);
  tracks_emit(0);
  wait_link_idle();
  check_irq("both slots taken");
  check_status("both slots taken");
  #(1000000.0 - ($realtime - low_start));
  ready_mode = READY_RANDOM;
  ready_last_hold = 3;
  wait_sets(3, 400000.0);
  #(5000.0);
  full_set(16'h6004, -1);
  tracks_emit(0);
  wait_link_idle();
  #(5000.0);
  reg_write(REG_CTRL, CTRL_FLUSH);
  wait_sets(4, 300000.0);
  expect_closes('{16'h6001, 16'h6002, 16'h6003, 16'h6004},
                '{CLOSE_FLUSH, CLOSE_COMPLETE, CLOSE_TRACKS, CLOSE_FLUSH});
  check_counters("host", 0);
endtask

// window: jump, late copies, wrap, unconfirmed and confirmed hunted headers
static task automatic test_window();
  real flush_edge;
  int fake;
  int base;
  logic [15:0] fake_header;
  random_seed(32'h5EED_0007);
  start_chip();
  reg_write(REG_IRQ_ENABLE, {27'b0, IRQ_SKIP | IRQ_OVERRUN});

  // the first header of a track after rst_n is found by hunting, so a far
  // number from tracks 1 to 15 stays unconfirmed once track 0 has opened 7000
  track_pair(0, 3, 16'h7000, 0, 0, 0, 0);
  for (int track = 1; track < TRACKS; track++) track_pair(track, 3, 16'h7100 + 16'(track), track, 0, 0, 0);
  round_of(16'h7000, 1, -1);

  // a jump of five closes 7000 and skips four numbers
  round_of(16'h7005, 0, -1);
  track_pair(0, 3, 16'h7000, 16, 1, 0, 0);
  for (int track = 1; track < TRACKS; track++) track_pair(track, mixed_quality(), 16'h7005, 15 + track, 0, 0, 0);
  tracks_emit(0);
  wait_link_idle();
  check_irq("after the jump");
  check_status("after the jump");
  reg_write(REG_IRQ_STATUS, {27'b0, IRQ_SKIP});
  check_irq("after clearing SKIP");
  reg_write(REG_CTRL, CTRL_FLUSH);
  wait_sets(2, 200000.0);

  // restart, then across the wrap
  reg_write(REG_CTRL, CTRL_RESTART);
  check_status("after the restart");
  full_set(16'hFFFE, -1);
  full_set(16'hFFFF, -1);
  round_of(16'h0000, 0, -1);
  for (int track = 0; track < TRACKS - 1; track++) track_pair(track, mixed_quality(), 16'h0000, 16 + track, 0, 0, 0);
  track_pair(15, 3, 16'hFFFE, 31, 1, 0, 0);
  tracks_emit(0);
  wait_link_idle();
  check_status("across the wrap");

  // track 6 fails its header and hunts into a false header that names 0040
  track_pair(6, 3, 16'h0001, 6, 0, 0, PAIR_CRC_BAD);
  fake = 10;
  fake_header = {5'd5, 3'd0, 8'h00};
  track_buffer[6][fake] = {1'b1, 4'hA, 4'd6, 2'd3, 6'b0};
  track_buffer[6][fake + 1] = {1'b1, 16'h0040};
  track_buffer[6][fake + 2] = {1'b1, fake_header};
  track_buffer[6][fake + 3] = {1'b1, header_crc(16'h0040, fake_header)};
  for (int track = 0; track < TRACKS; track++) begin
    if (track != 6) track_pair(track, mixed_quality(), 16'h0001, track, 0, 0, 0);
  end
  tracks_emit(0);
  wait_link_idle();
  check_status("after the unconfirmed header");
  wait_sets(5, 200000.0);
  #(5000.0);

  // track 7 fails too and names 0040 from another track, which confirms it
  for (int track = 0; track < TRACKS; track++) begin
    track_pair(track, mixed_quality(), 16'h0001, 16 + track, 0, 0, (track == 7) ? PAIR_CRC_BAD : 0);
  end
  // the false pair of track 6 ends at a status word that fits its quality
  track_buffer[6][fake + 3 + 241 - PAIR_WORDS] = {1'b1, 16'h0000};
  base = track_length[7] - PAIR_WORDS;
  track_buffer[7][base + fake] = {1'b1, 4'hA, 4'd7, 2'd3, 6'b0};
  track_buffer[7][base + fake + 1] = {1'b1, 16'h0040};
  track_buffer[7][base + fake + 2] = {1'b1, fake_header};
  track_buffer[7][base + fake + 3] = {1'b1, header_crc(16'h0040, fake_header)};
  track_pair(7, 2, 16'h0001, 30, 0, 0, 0);
  track_buffer[7][base + fake + 3 + 241] = {1'b1, 16'h0000};
  tracks_emit(0);
  wait_link_idle();
  check_irq("after the confirmed header");
  check_status("after the confirmed header");
  reg_write(REG_CTRL, CTRL_FLUSH);
  wait_sets(7, 300000.0);
  expect_closes('{16'h7000, 16'h7005, 16'hFFFE, 16'hFFFF, 16'h0000, 16'h0001, 16'h0040},
                '{CLOSE_TRACKS, CLOSE_FLUSH, CLOSE_TRACKS, CLOSE_TRACKS, CLOSE_TRACKS, CLOSE_AHEAD, CLOSE_FLUSH});
  check_counters("window", 0);
  flush_edge = 0.0;

  // a flush closes one slot a few cycles from the end of the other slot's
  // drain. The last beat is held, and each step moves the flush one clk cycle
  // against the release of that beat
  last_hold = 1;
  track_pair(3, 3, 16'h0041, 0, 0, 0, 0);
  tracks_emit(0);
  wait_link_idle();
  reg_write(REG_CTRL, CTRL_FLUSH);
  for (int step = 0; step < 3; step++) begin
    track_pair(3, 3, 16'h0042 + 16'(step), step + 1, 0, 0, 0);
    tracks_emit(0);
    wait_link_idle();
    while (!(hst_valid && hst_last)) @(posedge hst_clk);
    @(posedge hst_clk);
    fork
      begin
        #(1.0 + real'(step + 3) * clock_period);
        reg_write(REG_CTRL, CTRL_FLUSH);
        flush_edge = spi_last_edge;
      end
      begin
        repeat (143) @(posedge hst_clk);
        last_release = 1;
      end
    join
    wait_sets(8 + step, 200000.0);
    if (verbose) bench_note($sformatf("flush step %0d: last bit at %0.1f ns, last beat taken at %0.1f ns", step,
                                      flush_edge, previous_last_time));
  end
  last_hold = 0;
  wait_sets(11, 200000.0);
  check_counters("window, a close as a drain ends", 0);
endtask

// every directory entry of the open slot against the model
static task automatic check_entries(input logic [15:0] number, input string what);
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
  slot = -1;
  for (int index = 0; index < 2; index++) begin
    if (status[2 * index +: 2] == 2'd1 && numbers[index][15:0] == number) physical = index;
    if (slot_state[index] == SLOT_OPEN && slot_number[index] == number) slot = index;
  end
  if (physical < 0 || slot < 0) begin
    bench_error($sformatf("%s: set %04h is not open in the chip (STATUS %08h) or the model", what, number, status));
    return;
  end
  for (int pair = 0; pair < SET_PAIRS; pair++) begin
    reg_write(REG_DIR_INDEX, {26'b0, 1'(physical), 5'(pair)});
    reg_read(REG_DIR_ENTRY, entry);
    if (int'(entry[1:0]) != entry_state[slot][pair]
        || (entry_state[slot][pair] != ENTRY_MISSING
            && (int'(entry[3:2]) != entry_quality[slot][pair] || int'(entry[7:4]) != entry_owner[slot][pair]
                || int'(entry[10:8]) != entry_pass[slot][pair]))) begin
      bench_error($sformatf("%s: pair %0d of %04h reads %03h, expected state %0d quality %0d owner %0d pass %0d",
                            what, pair, number, entry[10:0], entry_state[slot][pair], entry_quality[slot][pair],
                            entry_owner[slot][pair], entry_pass[slot][pair]));
    end
  end
endtask

// complete copies at quality 1, rewrites cut by a link reset, then copies that
// test the restored quality and bad status words, on all 32 pairs of a set
static task automatic revert_set(input logic [15:0] number, input bit far_first);
  int pair;
  logic [15:0] status;
  logic [15:0] bad_status [4];
  bad_status = '{16'h8000, 16'h4001, 16'h0100, 16'h0001};
  for (int round = 0; round < 2; round++) begin
    for (int track = 0; track < TRACKS; track++) begin
      pair = 16 * round + track;
      if (round == 0 && track == 0 && far_first) begin
        track_idle(0, 16);
        track_pair(0, 3, int'(number + 16'h10), 0, 0, 0, 0);
      end
      status = (pair % 2 == 0) ? 16'h8000 : 16'h4000;
      build_pair(track, 1, int'(number), pair, 0, 0, 0, 0, int'(status | 16'(pair)));
      for (int word = 0; word < PAIR_WORDS; word++) track_word(track, pair_buffer[word]);
    end
  end
  tracks_emit(0);
  wait_link_idle();

  // rewrites at quality 3 from other tracks, each cut after 100 payload words
  for (int round = 0; round < 2; round++) begin
    for (int track = 0; track < TRACKS; track++) begin
      build_pair(track, 3, int'(number), 16 * round + (track + 3) % TRACKS, 1, 0, 0, 0, -1);
      for (int word = 0; word < 104; word++) track_word(track, pair_buffer[word]);
    end
    tracks_emit(0);
    wait_link_idle();
    reg_write(REG_CTRL, CTRL_LINK_RESET);
    #(1000.0);
    reg_write(REG_CTRL, 32'h0);
  end
  check_entries(number, "after the cut rewrites");

  // two rewrites in a row, the second cut while the first still receives,
  // so that the cancel must restore the complete copy from before both
  for (int round = 0; round < 4; round++) begin
    for (int index = 0; index < 8; index++) begin
      pair = 8 * round + (index + 5 * round) % 8;
      build_pair(index, 2, int'(number), pair, 4, 0, 0, 0, -1);
      for (int word = 0; word < 16; word++) track_word(index, pair_buffer[word]);
      build_pair(8 + index, 3, int'(number), pair, 5, 0, 0, 0, -1);
      track_idle(8 + index, 2 + round);
      for (int word = 0; word < 12; word++) track_word(8 + index, pair_buffer[word]);
    end
    tracks_emit(0);
    wait_link_idle();
    reg_write(REG_CTRL, CTRL_LINK_RESET);
    #(1000.0);
    reg_write(REG_CTRL, 32'h0);
  end
  check_entries(number, "after two rewrites in a row");

  // equal quality with the other codeword flagged is a duplicate
  for (int round = 0; round < 2; round++) begin
    for (int track = 0; track < TRACKS; track++) begin
      pair = 16 * round + (track + 7) % TRACKS;
      status = (pair % 2 == 0) ? 16'h4000 : 16'h8000;
      build_pair(track, 1, int'(number), pair, 2, 0, 0, 0, int'(status));
      for (int word = 0; word < PAIR_WORDS; word++) track_word(track, pair_buffer[word]);
    end
  end
  tracks_emit(0);

  // quality 2 replaces the odd pairs, quality 3 with a bad status word the even ones
  for (int round = 0; round < 2; round++) begin
    for (int track = 0; track < TRACKS; track++) begin
      pair = 2 * track + round;
      if (round == 1) begin
        build_pair(track, 2, int'(number), pair, 3, 0, 0, 0, -1);
      end else begin
        build_pair(track, 3, int'(number), pair, 3, 0, 0, 0, 16'h8000);
      end
      for (int word = 0; word < PAIR_WORDS; word++) track_word(track, pair_buffer[word]);
    end
  end
  tracks_emit(0);
  wait_link_idle();

  // bad status words of every kind on the odd pairs, which then hold a complete copy
  for (int track = 0; track < TRACKS; track++) begin
    pair = 2 * track + 1;
    status = bad_status[track % 4];
    build_pair((track + 5) % TRACKS, 3, int'(number), pair, 6, 0, 0, 0, int'(status));
    for (int word = 0; word < PAIR_WORDS; word++) track_word((track + 5) % TRACKS, pair_buffer[word]);
  end
  tracks_emit(0);
  wait_link_idle();
endtask

static task automatic test_revert();
  random_seed(32'h5EED_0009);
  start_chip();
  reg_write(REG_TRACK_MASK, 32'h0);
  revert_set(16'h4A00, 1);
  reg_write(REG_CTRL, CTRL_FLUSH);

  // 4A00 drains, so 4A01 takes the other slot
  revert_set(16'h4A01, 0);
  reg_write(REG_CTRL, CTRL_FLUSH);
  wait_sets(2, 300000.0);
  check_counters("revert", 0);
endtask

// registers, interrupt, counters and the memory test
static task automatic bist_wait(input real start, input string what);
  logic [31:0] value;
  real done_time;
  while ($realtime < start + 44000.0 * clock_period) #(1000.0);
  reg_read(REG_BIST_STATUS, value);
  if (value[1:0] != 2'b01) bench_error($sformatf("%s: BIST_STATUS %08h 44,000 cycles after the start", what, value));
  done_time = 0.0;
  while (done_time == 0.0 && $realtime < start + 48500.0 * clock_period) begin
    #(1000.0);
    reg_read(REG_BIST_STATUS, value);
    if (value[1]) done_time = $realtime;
  end
  if (value[1:0] != 2'b10 || value[17:8] != 10'h3FF) begin
    bench_error($sformatf("%s: BIST_STATUS %08h at the end", what, value));
  end
  bench_note($sformatf("%s: BIST done within %0.0f cycles of the start", what, (done_time - start) / clock_period));
  model_event(EVENT_BIST, 0, $realtime);
endtask

static task automatic test_spi_bist();
  logic [6:0] unused [10];
  logic [31:0] value;
  real start;
  random_seed(32'h5EED_0008);
  start_chip();

  // reset values
  reg_expect(REG_ID, CHIP_ID, 32'hFFFF_FFFF, "ID");
  reg_expect(REG_CTRL, 32'h0, 32'hF, "CTRL reset value");
  reg_expect(REG_TRACK_MASK, 32'hFFFF, 32'hFFFF, "TRACK_MASK reset value");
  reg_expect(REG_FORMAT, 32'h0, 32'hFF, "FORMAT reset value");
  reg_expect(REG_CLOSE_TIMER, 32'd1100, 32'hFFFF, "CLOSE_TIMER reset value");
  reg_expect(REG_STATUS, 32'h0, 32'hFFFF_001F, "STATUS reset value");
  reg_expect(REG_IRQ_STATUS, 32'h0, 32'h1F, "IRQ_STATUS reset value");
  reg_expect(REG_IRQ_ENABLE, 32'h0, 32'h1F, "IRQ_ENABLE reset value");
  reg_expect(REG_SLOT0_NUMBER, 32'h0, 32'hFFFF, "SLOT0_NUMBER reset value");
  reg_expect(REG_SLOT1_NUMBER, 32'h0, 32'hFFFF, "SLOT1_NUMBER reset value");
  reg_expect(REG_DIR_INDEX, 32'h0, 32'h3F, "DIR_INDEX reset value");
  reg_expect(REG_DIR_ENTRY, 32'h0, 32'h7FF, "DIR_ENTRY reset value");
  reg_expect(REG_BIST_CTRL, 32'h0, 32'h1, "BIST_CTRL reset value");
  reg_expect(REG_BIST_STATUS, 32'h0, 32'h3FF07, "BIST_STATUS reset value");
  check_counters("reset values", 0);

  // read and write
  reg_write(REG_TRACK_MASK, 32'hFFFF_A5C3);
  reg_expect(REG_TRACK_MASK, 32'hA5C3, 32'hFFFF, "TRACK_MASK write");
  reg_write(REG_FORMAT, 32'hFFFF_FF5A);
  reg_expect(REG_FORMAT, 32'h5A, 32'hFF, "FORMAT write");
  reg_write(REG_CLOSE_TIMER, 32'h1234);
  reg_expect(REG_CLOSE_TIMER, 32'h1234, 32'hFFFF, "CLOSE_TIMER write");
  reg_write(REG_IRQ_ENABLE, 32'h15);
  reg_expect(REG_IRQ_ENABLE, 32'h15, 32'h1F, "IRQ_ENABLE write");
  reg_write(REG_DIR_INDEX, 32'h2B);
  reg_expect(REG_DIR_INDEX, 32'h2B, 32'h3F, "DIR_INDEX write");
  reg_write(REG_CTRL, CTRL_FLUSH | CTRL_RESTART);
  reg_expect(REG_CTRL, 32'h0, 32'hF, "FLUSH and RESTART read 0");

  // read-only registers and unused addresses
  reg_write(REG_ID, 32'h0);
  reg_write(REG_STATUS, 32'hFFFF_FFFF);
  reg_write(REG_SLOT0_NUMBER, 32'hFFFF_FFFF);
  reg_write(REG_SLOT1_NUMBER, 32'hFFFF_FFFF);
  reg_write(REG_DIR_ENTRY, 32'hFFFF_FFFF);
  reg_write(REG_BIST_STATUS, 32'hFFFF_FFFF);
  reg_expect(REG_ID, CHIP_ID, 32'hFFFF_FFFF, "ID after a write");
  reg_expect(REG_STATUS, 32'h0, 32'hFFFF_001F, "STATUS after a write");
  reg_expect(REG_SLOT0_NUMBER, 32'h0, 32'hFFFF, "SLOT0_NUMBER after a write");
  reg_expect(REG_SLOT1_NUMBER, 32'h0, 32'hFFFF, "SLOT1_NUMBER after a write");
  reg_expect(REG_BIST_STATUS, 32'h0, 32'h3FF07, "BIST_STATUS after a write");
  unused = '{7'h0C, 7'h0D, 7'h0E, 7'h0F, 7'h1E, 7'h1F, 7'h22, 7'h30, 7'h55, 7'h7F};
  foreach (unused[index]) begin
    reg_write(unused[index], 32'hFFFF_FFFF);
    reg_expect(unused[index], 32'h0, 32'hFFFF_FFFF, "unused address");
  end
  reg_write(REG_TRACK_MASK, 32'hFFFF);
  reg_write(REG_FORMAT, 32'h0);
  reg_write(REG_CLOSE_TIMER, 32'd1100);
  reg_write(REG_DIR_INDEX, 32'h0);

  // interrupt from a jump and a drained set, rw1c, enable
  reg_write(REG_IRQ_ENABLE, {27'b0, IRQ_SKIP | IRQ_SDS_DONE});
  round_of(16'h0800, 0, -1);
  round_of(16'h0803, 0, -1);
  tracks_emit(0);
  wait_link_idle();
  check_irq("after a jump");
  reg_write(REG_IRQ_STATUS, {27'b0, IRQ_SKIP});
  check_irq("after clearing SKIP");
  wait_sets(1, 200000.0);
  check_irq("after a set drained");
  reg_write(REG_IRQ_ENABLE, {27'b0, IRQ_SKIP});
  check_irq("with SDS_DONE masked");
  check_counters("before the clear", 1);
  check_counters("after the clear", 0);

  // a start during traffic is refused and changes nothing else
  round_of(16'h0803, 16, -1);
  tracks_emit(0);
  #(10000.0);
  reg_write(REG_BIST_CTRL, 32'h1);
  reg_expect(REG_BIST_STATUS, 32'h4, 32'h7, "BIST start during traffic");
  wait_link_idle();
  reg_write(REG_CTRL, CTRL_FLUSH);
  wait_sets(2, 200000.0);
  reg_write(REG_CTRL, CTRL_CORE_RESET);
  reg_write(REG_BIST_CTRL, 32'h1);
  reg_expect(REG_BIST_STATUS, 32'h4, 32'h7, "BIST start with only CORE_RESET");
  reg_write(REG_CTRL, 32'h0);

  // a start in reset; CORE_RESET cleared while BIST runs changes the bit but
  // not the datapath, and after BIST the datapath waits for CORE_RESET to clear
  reg_write(REG_CTRL, CTRL_CORE_RESET | CTRL_LINK_RESET);
  reg_write(REG_BIST_CTRL, 32'h1);
  start = spi_last_edge;
  model_event(EVENT_BIST, 1, start);
  reg_expect(REG_BIST_STATUS, 32'h1, 32'h3, "BIST running");
  reg_write(REG_CTRL, 32'h0);
  reg_expect(REG_CTRL, 32'h0, 32'h3, "CTRL cleared while BIST runs");
  round_of(16'h0900, 0, 3);
  tracks_emit(0);
  wait_link_idle();
  check_status("traffic while BIST runs");
  reg_write(REG_CTRL, CTRL_CORE_RESET);
  bist_wait(start, "BIST");
  round_of(16'h0900, 0, 3);
  tracks_emit(0);
  wait_link_idle();
  check_status("traffic after BIST with CORE_RESET set");
  check_irq("after BIST");
  reg_write(REG_CTRL, 32'h0);
  repeat (2) @(posedge lnk_clk);
  full_set(16'h0A00, -1);
  tracks_emit(0);
  wait_link_idle();
  #(5000.0);
  reg_write(REG_CTRL, CTRL_FLUSH);
  wait_sets(3, 200000.0);
  check_counters("spi_bist", 0);
  check_test_clocks();
endtask

// hst_clk edges over 64 clk cycles in the present mode
static task automatic expect_host_clock(input int expected, input string what);
  longint first_edge;
  int edges;
  @(negedge clk);
  first_edge = host_clock_edges;
  repeat (64) @(negedge clk);
  edges = int'(host_clock_edges - first_edge);
  if (edges != expected) begin
    bench_error($sformatf("%s: hst_clk rose %0d times in 64 clk cycles, expected %0d", what, edges, expected));
  end
endtask

// host clock in scan shift and capture, then functional use again after rst_n
static task automatic check_test_clocks();
  host_enabled = 0;
  host_abort();
  @(negedge clk);
  drive_test(1'b1, 1'b1);
  repeat (4) @(negedge clk);
  expect_host_clock(64, "scan shift");
  drive_test(1'b1, 1'b0);
  repeat (4) @(negedge clk);
  expect_host_clock(32, "scan capture");
  drive_test(1'b1, 1'b1);
  repeat (4) @(negedge clk);
  expect_host_clock(64, "scan shift after capture");
  drive_reset(1'b0);
  drive_test(1'b0, 1'b0);
  start_chip();
  expect_host_clock(32, "functional use after test mode");
  reg_expect(REG_ID, CHIP_ID, 32'hFFFF_FFFF, "ID after test mode");
endtask

// replay of a reference-model case
static logic [23:0] case_link [262144];
static logic [39:0] case_regs [256];

static function automatic bit file_readable(string path);
  int handle;
  handle = $fopen(path, "r");
  if (handle == 0) return 0;
  $fclose(handle);
  return 1;
endfunction

static task automatic test_case(input string name);
  string prefix;
  int lines;
  int registers;
  real timeout;
  logic [31:0] mask;
  prefix = {"tests/cases/", name};
  if (!file_readable({prefix, ".link.hex"}) || !file_readable({prefix, ".host.hex"})
      || !file_readable({prefix, ".regs.hex"})) begin
    bench_error({"case files missing: ", prefix, ".link.hex, .host.hex and .regs.hex are needed"});
    return;
  end
  foreach (case_link[index]) case_link[index] = '0;
  foreach (case_host[index]) case_host[index] = '0;
  foreach (case_regs[index]) case_regs[index] = '0;
  $readmemh({prefix, ".link.hex"}, case_link);
  $readmemh({prefix, ".host.hex"}, case_host);
  $readmemh({prefix, ".regs.hex"}, case_regs);
  lines = -1;
  for (int index = 0; index < $size(case_link) && lines < 0; index++) begin
    if (case_link[index] == 24'hFFFFFF) lines = index;
  end
  case_beats = -1;
  for (int index = 0; index < $size(case_host) && case_beats < 0; index++) begin
    if (case_host[index] == 40'hFF_FFFF_FFFF) case_beats = index;
  end
  registers = -1;
  for (int index = 0; index < $size(case_regs) && registers < 0; index++) begin
    if (case_regs[index] == 40'hFF_FFFF_FFFF) registers = index;
  end
  if (lines < 0 || case_beats < 0 || registers < 0) begin
    bench_error({"case files of ", name, " lack their end line"});
    return;
  end
  bench_note($sformatf("case %s: %0d link cycles, %0d beats, %0d registers", name, lines, case_beats, registers));
  model_enabled = 0;
  host_case_mode = 1;
  start_chip();
  for (int index = 0; index < lines; index++) begin
    link_stream.push_back({case_link[index][20], case_link[index][19:16], case_link[index][15:0]});
  end
  wait_link_idle();
  timeout = 200000.0;
  while (case_beat_index < case_beats && timeout > 0.0) begin
    #(1000.0);
    timeout -= 1000.0;
  end
  if (case_beat_index < case_beats) begin
    bench_error($sformatf("case %s: %0d of %0d beats reached the host", name, case_beat_index, case_beats));
  end
  #(20000.0);
  for (int index = 0; index < registers; index++) begin
    case (case_regs[index][39:32])
      8'h05: mask = 32'hFFFF_001F;
      8'h06: mask = 32'h1F;
      default: mask = (case_regs[index][39:32] >= 8'h10 && case_regs[index][39:32] <= 8'h1D) ? 32'hFFFF : 32'hFFFF_FFFF;
    endcase
    reg_expect(case_regs[index][38:32], case_regs[index][31:0], mask, {"case ", name});
  end
endtask

static string test_name;

static task automatic finish_run();
  if (!host_case_mode) begin
    if (observed_current >= 0) begin
      bench_error($sformatf("a set stopped after %0d beats", observed_count[observed_current]));
    end
    if (expected_queue.size() != 0) begin
      bench_error($sformatf("%0d closed sets never reached the host", expected_queue.size()));
    end
  end
  $display("SUMMARY %s: %0d sets checked, %0d beats taken, %0d link words, %0d errors",
           test_name, sets_checked, beats_taken, words_sent, error_count);
  if (error_count == 0) begin
    $display("BENCH PASS");
  end else begin
    $display("BENCH FAIL");
  end
  $finish(0);
endtask

// gate-level runs start the bench's own state from random values or all ones
static function automatic void bench_init();
  model_reset_all();
  chip_in_reset = 1;
  tracks_clear();
  foreach (observed_used[index]) observed_used[index] = 0;
  foreach (record_used[index]) record_used[index] = 0;
  sample_valid = 0;
  sample_last = 0;
endfunction

static task automatic run();
  real watchdog_ns;
  bench_init();
  self_check();
  verbose = $test$plusargs("verbose");
  if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
  case (test_name)
    "workload", "host", "spi_bist", "window": watchdog_ns = 3.0e6;
    default: watchdog_ns = 2.0e6;
  endcase
  fork
    begin
      #(watchdog_ns);
      bench_error($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
      finish_run();
    end
  join_none
  case (test_name)
    "workload": test_workload();
    "aligned": test_aligned();
    "onebank": test_onebank();
    "dupes": test_dupes();
    "resets": test_resets();
    "host": test_host();
    "window": test_window();
    "revert": test_revert();
    "spi_bist": test_spi_bist();
    "case_clean", "case_mixed", "case_window": test_case(test_name);
    default: bench_error({"unknown test ", test_name});
  endcase
  finish_run();
endtask
