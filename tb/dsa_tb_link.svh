// pair options
localparam int PAIR_CRC_BAD = 1;
localparam int PAIR_STATUS_BAD = 2;
localparam int PAIR_MARKER_BAD = 4;

localparam int TRACK_DEPTH = 4096;

// words of one track in order, bit 16 low for a cycle in which the track is idle
static logic [16:0] track_buffer [TRACKS][TRACK_DEPTH];
static int          track_length [TRACKS];
static logic [15:0] pair_buffer [PAIR_WORDS];

// link words in the order they are sent, {valid, track, data}
static logic [20:0] link_stream [$];
static int          words_sent = 0;
static longint      link_cycle = 0;
static bit          measure_on = 0;
static longint      measure_first = 0;
static longint      measure_last = 0;
static longint      measure_words = 0;

// pairs of which at least one good copy was sent, for the workload figures
static bit good_copy_sent [int];

static function automatic void build_pair(int track, int quality, int number, int pair, int write_pass,
                                   int variant, int options, int format_id, int status_override);
  logic [15:0] header1;
  logic [15:0] status;
  header1 = {5'(pair), 3'(write_pass), 8'(format_id)};
  pair_buffer[0] = {4'hA, 4'(track), 2'(quality), 6'b0};
  if ((options & PAIR_MARKER_BAD) != 0) pair_buffer[0][15:12] = 4'h5;
  pair_buffer[1] = 16'(number);
  pair_buffer[2] = header1;
  pair_buffer[3] = header_crc(16'(number), header1);
  if ((options & PAIR_CRC_BAD) != 0) pair_buffer[3] = pair_buffer[3] ^ 16'h0100;
  for (int index = 0; index < 240; index++) begin
    pair_buffer[4 + index] = payload_word(number, pair, index, variant);
  end
  status = status_for(quality, random_word());
  if ((options & PAIR_STATUS_BAD) != 0) begin
    status = (quality == 3) ? 16'h8000 : 16'h0000;
  end
  if (status_override >= 0) status = 16'(status_override);
  pair_buffer[244] = status;
  if (options == 0 && format_id == 0 && quality >= 1 && status_consistent(quality, status)) begin
    good_copy_sent[32 * number + pair] = 1;
  end
endfunction

static function automatic void tracks_clear();
  foreach (track_length[track]) track_length[track] = 0;
endfunction

static function automatic void track_word(int track, logic [15:0] data);
  if (track_length[track] >= TRACK_DEPTH) begin
    bench_error("bench track buffer full");
    return;
  end
  track_buffer[track][track_length[track]] = {1'b1, data};
  track_length[track]++;
endfunction

static function automatic void track_idle(int track, int cycles);
  for (int index = 0; index < cycles; index++) begin
    if (track_length[track] < TRACK_DEPTH) begin
      track_buffer[track][track_length[track]] = '0;
      track_length[track]++;
    end
  end
endfunction

static function automatic void track_pair(int track, int quality, int number, int pair, int write_pass,
                                  int variant, int options);
  build_pair(track, quality, number, pair, write_pass, variant, options, 0, -1);
  for (int index = 0; index < PAIR_WORDS; index++) track_word(track, pair_buffer[index]);
endfunction

// every track idle until the longest one has finished
static function automatic void tracks_level();
  int longest;
  longest = 0;
  foreach (track_length[track]) if (track_length[track] > longest) longest = track_length[track];
  foreach (track_length[track]) track_idle(track, longest - track_length[track]);
endfunction

// one slot per track in each group of sixteen link cycles keeps the tracks
// aligned; the order inside a group is shuffled on request
static function automatic void tracks_emit(bit shuffle);
  int longest;
  int order [TRACKS];
  int swap;
  int other;
  int track;
  longest = 0;
  foreach (track_length[index]) if (track_length[index] > longest) longest = track_length[index];
  foreach (order[index]) order[index] = index;
  for (int group = 0; group < longest; group++) begin
    if (shuffle) begin
      for (int index = TRACKS - 1; index > 0; index--) begin
        other = random_below(index + 1);
        swap = order[index];
        order[index] = order[other];
        order[other] = swap;
      end
    end
    for (int slot = 0; slot < TRACKS; slot++) begin
      track = order[slot];
      if (group < track_length[track] && track_buffer[track][group][16]) begin
        link_stream.push_back({1'b1, 4'(track), track_buffer[track][group][15:0]});
      end else begin
        link_stream.push_back('0);
      end
    end
  end
  tracks_clear();
endfunction

static function automatic void link_push(int track, logic [15:0] data);
  link_stream.push_back({1'b1, 4'(track), data});
endfunction

static function automatic void link_idle(int cycles);
  for (int index = 0; index < cycles; index++) link_stream.push_back('0);
endfunction

// driven on the falling edge, taken by the chip on the next rising edge
static function automatic logic [20:0] link_next();
  logic [20:0] entry;
  link_cycle++;
  entry = '0;
  if (link_stream.size() != 0) entry = link_stream.pop_front();
  if (entry[20]) begin
    words_sent++;
    if (model_enabled) begin
      word_time.push_back($realtime + 5.0);
      word_value.push_back(entry[19:0]);
    end
    if (measure_on) begin
      if (measure_words == 0) measure_first = link_cycle;
      measure_last = link_cycle;
      measure_words++;
    end
  end
  return entry;
endfunction

static task automatic wait_link_idle();
  while (link_stream.size() != 0) @(posedge lnk_clk);
  repeat (2) @(posedge lnk_clk);
endtask

static task automatic wait_words(int count);
  while (words_sent < count) @(posedge lnk_clk);
endtask
