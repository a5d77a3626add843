diff -ruN a/tb/dsa_tb_host.svh b/tb/dsa_tb_host.svh
--- a/tb/dsa_tb_host.svh
+++ b/tb/dsa_tb_host.svh
@@ -198,7 +198,16 @@
   logic [7:0] expected_byte;
   logic [7:0] seen_byte;
   bit expected_flag;
+  bit seen_flag;
+  int restored_misses [SET_PAIRS];
+  int missing_misses [SET_PAIRS];
+  string restored_first [SET_PAIRS];
+  string missing_first [SET_PAIRS];
   mismatches = 0;
+  foreach (restored_misses[index]) begin
+    restored_misses[index] = 0;
+    missing_misses[index] = 0;
+  end
   for (int beat = 0; beat < SET_BEATS; beat++) begin
     word = beat / 2;
     pair = c2_pair(word);
@@ -206,15 +215,35 @@
     for (int position = 0; position < 4; position++) begin
       lane = 4 * (beat % 2) + position;
       link_byte = (lane - payload + 64) % 8;
-      expected_flag = lane_flag(record_flags[record][pair], lane, payload);
+      seen_flag = observed_erase[set][beat][position];
       seen_byte = observed_data[set][beat][8 * position +: 8];
+
+      // restored copy with its own words and flags, or a missing pair
+      if (record_either[record][pair]) begin
+        expected_flag = lane_flag(record_either_flags[record][pair], lane, payload);
+        expected_byte = record_either_data[record][pair][payload][63 - 8 * link_byte -: 8];
+        if (seen_flag != expected_flag
+            || (record_either_valid[record][pair][payload][link_byte] && seen_byte != expected_byte)) begin
+          if (restored_misses[pair] == 0) begin
+            restored_first[pair] = $sformatf("word %0d lane %0d erase %0b data %02h, restored erase %0b data %02h",
+                                             word, lane, seen_flag, seen_byte, expected_flag, expected_byte);
+          end
+          restored_misses[pair]++;
+        end
+        if (!seen_flag) begin
+          if (missing_misses[pair] == 0) missing_first[pair] = $sformatf("word %0d lane %0d erase 0", word, lane);
+          missing_misses[pair]++;
+        end
+        continue;
+      end
+
+      expected_flag = lane_flag(record_flags[record][pair], lane, payload);
       expected_byte = record_data[record][pair][payload][63 - 8 * link_byte -: 8];
-      if (observed_erase[set][beat][position] != expected_flag) begin
+      if (seen_flag != expected_flag) begin
         mismatches++;
         if (report && mismatches <= 8) begin
           bench_error($sformatf("set %04h word %0d lane %0d (pair %0d payload word %0d): erase %0b, expected %0b",
-                                record_number[record], word, lane, pair, payload,
-                                observed_erase[set][beat][position], expected_flag));
+                                record_number[record], word, lane, pair, payload, seen_flag, expected_flag));
         end
       end
       if (record_known[record][pair] && record_valid[record][pair][payload][link_byte]
@@ -227,6 +256,16 @@
       end
     end
   end
+  for (int index = 0; index < SET_PAIRS; index++) begin
+    if (record_either[record][index] && restored_misses[index] != 0 && missing_misses[index] != 0) begin
+      mismatches++;
+      if (report) begin
+        bench_error($sformatf("set %04h pair %0d drained neither as the restored copy (%0d lanes differ, first %s) nor as a missing pair (%0d lanes unflagged, first %s)",
+                              record_number[record], index, restored_misses[index], restored_first[index],
+                              missing_misses[index], missing_first[index]));
+      end
+    end
+  end
   return mismatches;
 endfunction
 
diff -ruN a/tb/dsa_tb_model.svh b/tb/dsa_tb_model.svh
--- a/tb/dsa_tb_model.svh
+++ b/tb/dsa_tb_model.svh
@@ -27,6 +27,8 @@
 
 localparam int CLASS_RESET = 1;
 localparam int CLASS_WINDOW = 2;
+// first write over a saved copy
+localparam int CLASS_WRITE = 4;
 
 // the model runs this far behind the ports, so that every host event that
 // can bear on a link word is known when the word is judged
@@ -67,6 +69,10 @@
 static real         assert_time = -1.0e30;
 static real         reopen_time = -1.0e30;
 static bit          assert_frame [TRACKS];
+static bit          assert_saved [TRACKS];
+static bit          assert_link;
+static int          assert_slot [TRACKS];
+static int          assert_pair [TRACKS];
 static int          assert_position [TRACKS];
 static int          assert_words [TRACKS];
 
@@ -82,6 +88,7 @@
 static int          context_instance [TRACKS];
 static int          context_pair [TRACKS];
 static int          context_quality [TRACKS];
+static logic [63:0] context_group [TRACKS];
 
 // window and directory
 static int          slot_state [2];
@@ -114,6 +121,27 @@
 static logic [63:0] shadow_data [2][SET_PAIRS][PAYLOAD_WORDS];
 static logic [7:0]  shadow_valid [2][SET_PAIRS][PAYLOAD_WORDS];
 
+// a close or link reset beside a copy's first write leaves either the saved
+// copy, with its own words and flags, or a missing pair. The saved copy is
+// kept here until DIR_ENTRY or the drain shows which
+static bit          entry_either [2][SET_PAIRS];
+static real         either_deadline [2][SET_PAIRS];
+static int          either_quality [2][SET_PAIRS];
+static int          either_owner [2][SET_PAIRS];
+static int          either_pass [2][SET_PAIRS];
+static logic [1:0]  either_flags [2][SET_PAIRS];
+static logic [63:0] either_data [2][SET_PAIRS][PAYLOAD_WORDS];
+static logic [7:0]  either_valid [2][SET_PAIRS][PAYLOAD_WORDS];
+
+// a copy cut by a flush or the close timer before its first write, whose
+// first write follows closely
+static bit          cut_pending [TRACKS];
+static real         cut_time [TRACKS];
+static real         cut_window [TRACKS];
+static int          cut_slot [TRACKS];
+static int          cut_pair [TRACKS];
+static int          cut_record [TRACKS];
+
 // closed sets waiting for the host
 localparam int RECORDS = 8;
 static bit          record_used [RECORDS];
@@ -126,6 +154,10 @@
 static bit          record_known [RECORDS][SET_PAIRS];
 static logic [63:0] record_data [RECORDS][SET_PAIRS][PAYLOAD_WORDS];
 static logic [7:0]  record_valid [RECORDS][SET_PAIRS][PAYLOAD_WORDS];
+static bit          record_either [RECORDS][SET_PAIRS];
+static logic [1:0]  record_either_flags [RECORDS][SET_PAIRS];
+static logic [63:0] record_either_data [RECORDS][SET_PAIRS][PAYLOAD_WORDS];
+static logic [7:0]  record_either_valid [RECORDS][SET_PAIRS][PAYLOAD_WORDS];
 static int          expected_queue [$];
 
 // close log for scenario checks
@@ -153,6 +185,7 @@
   context_history[track][0] = 0;
   context_history[track][1] = 0;
   context_history[track][2] = 0;
+  cut_pending[track] = 0;
 endfunction
 
 static function automatic void record_drop_all();
@@ -192,8 +225,106 @@
   window_clear();
 endfunction
 
+// the saved copy, as the other outcome of a cancel that may come before the first write
+static function automatic void either_from_saved(int slot, int pair, real deadline);
+  entry_either[slot][pair] = 1;
+  either_deadline[slot][pair] = deadline;
+  either_quality[slot][pair] = saved_quality[slot][pair];
+  either_owner[slot][pair] = saved_owner[slot][pair];
+  either_pass[slot][pair] = saved_pass[slot][pair];
+  either_flags[slot][pair] = saved_flags[slot][pair];
+  for (int word = 0; word < PAYLOAD_WORDS; word++) begin
+    either_data[slot][pair][word] = shadow_data[slot][pair][word];
+    either_valid[slot][pair][word] = shadow_valid[slot][pair][word];
+  end
+endfunction
+
+// the restored entry, after a cancel that the first write may have come before
+static function automatic void either_from_entry(int slot, int pair);
+  entry_either[slot][pair] = 1;
+  either_deadline[slot][pair] = 1.0e30;
+  either_quality[slot][pair] = entry_quality[slot][pair];
+  either_owner[slot][pair] = entry_owner[slot][pair];
+  either_pass[slot][pair] = entry_pass[slot][pair];
+  either_flags[slot][pair] = entry_flags[slot][pair];
+  for (int word = 0; word < PAYLOAD_WORDS; word++) begin
+    either_data[slot][pair][word] = shadow_data[slot][pair][word];
+    either_valid[slot][pair][word] = shadow_valid[slot][pair][word];
+  end
+endfunction
+
+static function automatic void record_either_own(int record, int pair);
+  record_either[record][pair] = 1;
+  record_either_flags[record][pair] = record_flags[record][pair];
+  for (int word = 0; word < PAYLOAD_WORDS; word++) begin
+    record_either_data[record][pair][word] = record_data[record][pair][word];
+    record_either_valid[record][pair][word] = record_valid[record][pair][word];
+  end
+endfunction
+
+// DIR_ENTRY has shown the outcome
+static function automatic void either_settle(int slot, int pair, bit restored);
+  entry_either[slot][pair] = 0;
+  if (restored) begin
+    entry_state[slot][pair] = ENTRY_COMPLETE;
+    entry_quality[slot][pair] = either_quality[slot][pair];
+    entry_owner[slot][pair] = either_owner[slot][pair];
+    entry_pass[slot][pair] = either_pass[slot][pair];
+    entry_flags[slot][pair] = either_flags[slot][pair];
+    entry_reverted[slot][pair] = 1;
+    for (int word = 0; word < PAYLOAD_WORDS; word++) begin
+      shadow_data[slot][pair][word] = either_data[slot][pair][word];
+      shadow_valid[slot][pair][word] = either_valid[slot][pair][word];
+    end
+  end else begin
+    entry_state[slot][pair] = ENTRY_MISSING;
+    entry_reverted[slot][pair] = 0;
+  end
+endfunction
+
+static function automatic void record_settle(int record, int pair, bit restored);
+  record_either[record][pair] = 0;
+  record_known[record][pair] = restored;
+  record_flags[record][pair] = restored ? record_either_flags[record][pair] : 2'b11;
+  for (int word = 0; word < PAYLOAD_WORDS; word++) begin
+    record_data[record][pair][word] = record_either_data[record][pair][word];
+    record_valid[record][pair][word] = record_either_valid[record][pair][word];
+  end
+endfunction
+
+// DIR_ENTRY against the model; an open outcome takes the side that the chip shows
+static function automatic bit entry_matches(int slot, int pair, logic [31:0] entry);
+  if (entry_either[slot][pair] && entry_state[slot][pair] != ENTRY_RECEIVING) begin
+    if (int'(entry[1:0]) == ENTRY_MISSING) begin
+      either_settle(slot, pair, 0);
+      return 1;
+    end
+    if (int'(entry[1:0]) == ENTRY_COMPLETE && int'(entry[3:2]) == either_quality[slot][pair]
+        && int'(entry[7:4]) == either_owner[slot][pair] && int'(entry[10:8]) == either_pass[slot][pair]) begin
+      either_settle(slot, pair, 1);
+      return 1;
+    end
+    return 0;
+  end
+  return int'(entry[1:0]) == entry_state[slot][pair]
+      && (entry_state[slot][pair] == ENTRY_MISSING
+          || (int'(entry[3:2]) == entry_quality[slot][pair] && int'(entry[7:4]) == entry_owner[slot][pair]
+              && int'(entry[10:8]) == entry_pass[slot][pair]));
+endfunction
+
+static function automatic string entry_expected(int slot, int pair);
+  if (entry_either[slot][pair] && entry_state[slot][pair] != ENTRY_RECEIVING) begin
+    return $sformatf("missing, or complete at quality %0d from track %0d pass %0d as restored",
+                     either_quality[slot][pair], either_owner[slot][pair], either_pass[slot][pair]);
+  end
+  if (entry_state[slot][pair] == ENTRY_MISSING) return "missing";
+  return $sformatf("state %0d quality %0d owner %0d pass %0d", entry_state[slot][pair],
+                   entry_quality[slot][pair], entry_owner[slot][pair], entry_pass[slot][pair]);
+endfunction
+
 // directory entry back to the last complete copy that the cancelled one replaced
-static function automatic void entry_cancel(int slot, int pair);
+static function automatic void entry_cancel(int slot, int pair, real when);
+  if (entry_either[slot][pair] && when > either_deadline[slot][pair]) entry_either[slot][pair] = 0;
   if (saved_state[slot][pair] == ENTRY_COMPLETE) begin
     entry_state[slot][pair] = ENTRY_COMPLETE;
     entry_quality[slot][pair] = saved_quality[slot][pair];
@@ -209,11 +340,26 @@
 
 static function automatic void slot_close(int slot, int reason, real when, int group);
   int record;
+  int owner;
+  bit cut [TRACKS];
   slot_state[slot] = SLOT_CLOSED;
   slot_timer_running[slot] = 0;
+  foreach (cut[track]) cut[track] = 0;
   for (int pair = 0; pair < SET_PAIRS; pair++) begin
     if (entry_state[slot][pair] == ENTRY_RECEIVING) begin
-      entry_cancel(slot, pair);
+      // a flush or the timer may reach the chip after the copy's first write
+      owner = entry_owner[slot][pair];
+      if ((reason == CLOSE_FLUSH || reason == CLOSE_TIMER) && saved_state[slot][pair] == ENTRY_COMPLETE
+          && context_frame[owner] && context_kept[owner] && context_slot[owner] == slot
+          && context_instance[owner] == slot_instance[slot] && context_pair[owner] == pair
+          && context_position[owner] <= 7) begin
+        cut[owner] = 1;
+        cut_time[owner] = when;
+        cut_window[owner] = (reason == CLOSE_FLUSH) ? after_window : UNCERTAIN;
+        cut_slot[owner] = slot;
+        cut_pair[owner] = pair;
+      end
+      entry_cancel(slot, pair, when);
       count_event(CNT_CANCELLED, 1);
     end
   end
@@ -234,7 +380,19 @@
   record_group[record] = group;
   record_reason[record] = reason;
   record_close_time[record] = when;
+  foreach (cut[track]) begin
+    if (cut[track]) begin
+      cut_pending[track] = 1;
+      cut_record[track] = record;
+    end
+  end
   for (int pair = 0; pair < SET_PAIRS; pair++) begin
+    record_either[record][pair] = entry_either[slot][pair];
+    record_either_flags[record][pair] = either_flags[slot][pair];
+    for (int word = 0; word < PAYLOAD_WORDS; word++) begin
+      record_either_data[record][pair][word] = either_data[slot][pair][word];
+      record_either_valid[record][pair][word] = either_valid[slot][pair][word];
+    end
     if (entry_state[slot][pair] == ENTRY_COMPLETE) begin
       record_flags[record][pair] = entry_flags[slot][pair];
       record_known[record][pair] = 1;
@@ -277,17 +435,24 @@
   for (int pair = 0; pair < SET_PAIRS; pair++) begin
     entry_state[chosen][pair] = ENTRY_MISSING;
     entry_reverted[chosen][pair] = 0;
+    entry_either[chosen][pair] = 0;
     for (int word = 0; word < PAYLOAD_WORDS; word++) begin
       shadow_valid[chosen][pair][word] = 0;
     end
   end
   last_opened = number;
   opened_valid = 1;
+  remembered_valid = 0;
   return chosen;
 endfunction
 
 static function automatic void directory_check(int slot, int track, int quality, int pair, int write_pass, real when);
   int state;
+  if (entry_either[slot][pair]) begin
+    model_ambiguity($sformatf("a header of track %0d meets pair %0d before DIR_ENTRY has shown how a cancel beside its first write ended",
+                              track, pair));
+    entry_either[slot][pair] = 0;
+  end
   state = entry_state[slot][pair];
   if (state != ENTRY_MISSING) begin
     if (quality > entry_quality[slot][pair]) begin
@@ -334,21 +499,22 @@
       return;
     end
   end
-  if (opened_valid) begin
-    ahead = number - last_opened;
-    if (ahead == 0 || ahead >= 16'h8000) begin
-      count_event(CNT_LATE, 1);
+  ahead = number - last_opened;
+  if (opened_valid && (ahead == 0 || ahead >= 16'h8000)) begin
+    count_event(CNT_LATE, 1);
+    return;
+  end
+  // hunted headers of the first number or of a jump need a second track
+  if (hunted && (!opened_valid || ahead >= 2)) begin
+    if (!(remembered_valid && remembered_number == number && remembered_track != track)) begin
+      remembered_valid = 1;
+      remembered_number = number;
+      remembered_track = track;
+      count_event(CNT_UNCONFIRMED, 1);
       return;
     end
-    if (hunted && ahead >= 2) begin
-      if (!(remembered_valid && remembered_number == number && remembered_track != track)) begin
-        remembered_valid = 1;
-        remembered_number = number;
-        remembered_track = track;
-        count_event(CNT_UNCONFIRMED, 1);
-        return;
-      end
-    end
+  end
+  if (opened_valid) begin
     if (ahead >= 2) begin
       close_all_open(CLOSE_AHEAD, when);
       count_event(CNT_SKIPPED, int'(ahead) - 1);
@@ -420,22 +586,20 @@
   window_check(track, number, hunted, int'(prefix[7:6]), int'(second[15:11]), int'(second[10:8]), when);
 endfunction
 
+// the fourth link word of a group writes the group if the track still owns
+// the entry, and the first write drops the saved copy
 static function automatic void payload_write(int track, int position, logic [15:0] data);
   int slot;
   int pair;
   int index;
-  int word;
-  int byte_index;
-  if (!context_owns(track)) return;
+  index = position - 4;
+  context_group[track][63 - 16 * (index % 4) -: 16] = data;
+  if (index % 4 != 3 || !context_owns(track)) return;
   slot = context_slot[track];
   pair = context_pair[track];
-  index = position - 4;
-  word = index / 4;
-  byte_index = 2 * (index % 4);
-  shadow_data[slot][pair][word][63 - 8 * byte_index -: 8] = data[15:8];
-  shadow_data[slot][pair][word][55 - 8 * byte_index -: 8] = data[7:0];
-  shadow_valid[slot][pair][word][byte_index] = 1'b1;
-  shadow_valid[slot][pair][word][byte_index + 1] = 1'b1;
+  saved_state[slot][pair] = ENTRY_MISSING;
+  shadow_data[slot][pair][index / 4] = context_group[track];
+  shadow_valid[slot][pair][index / 4] = 8'hFF;
 endfunction
 
 static function automatic void status_word(int track, logic [15:0] data, real when);
@@ -446,6 +610,7 @@
   if (context_owns(track)) begin
     slot = context_slot[track];
     pair = context_pair[track];
+    entry_either[slot][pair] = 0;
     if (consistent) begin
       entry_state[slot][pair] = ENTRY_COMPLETE;
       entry_flags[slot][pair] = {data[14], data[15]};
@@ -472,6 +637,11 @@
       && data == header_crc(context_history[track][1], context_history[track][2]);
 endfunction
 
+// owner of a copy over a saved complete one
+static function automatic bit holds_saved(int track);
+  return context_owns(track) && saved_state[context_slot[track]][context_pair[track]] == ENTRY_COMPLETE;
+endfunction
+
 static function automatic int word_class(int track, logic [15:0] data);
   int position;
   int result;
@@ -480,6 +650,7 @@
     position = context_position[track];
     if (position == 3 || position == 244) result |= CLASS_WINDOW;
     if (position < 4 || position > 240) result |= CLASS_RESET;
+    if (position == 7 && holds_saved(track)) result |= CLASS_WRITE;
   end else begin
     result |= CLASS_RESET;
     if (hunt_match(track, data)) result |= CLASS_WINDOW;
@@ -489,7 +660,7 @@
 
 static function automatic int event_class(int kind);
   case (kind)
-    EVENT_CTRL, EVENT_BIST: return CLASS_RESET | CLASS_WINDOW;
+    EVENT_CTRL, EVENT_BIST: return CLASS_RESET | CLASS_WINDOW | CLASS_WRITE;
     EVENT_TRACK_MASK, EVENT_FORMAT, EVENT_CLOSE_TIMER, EVENT_IRQ_CLEAR,
     EVENT_COUNT_CLEAR, EVENT_SLOT_FREE: return CLASS_WINDOW;
     default: return 0;
@@ -503,7 +674,10 @@
   if (when - assert_time < after_window) begin
     assert_words[track]++;
     position = assert_position[track] + assert_words[track] - 1;
-    if (!assert_frame[track] || position < 4 || position > 240) begin
+    if (position == 7 && assert_saved[track] && assert_link && assert_frame[track]) begin
+      // the link reset may have cancelled the copy after its first write
+      either_from_entry(assert_slot[track], assert_pair[track]);
+    end else if (!assert_frame[track] || position < 4 || position > 240 || (position == 7 && assert_saved[track])) begin
       model_ambiguity($sformatf("track %0d word at %0.1f ns meets a reset that starts at %0.1f ns",
                                 track, when, assert_time));
     end
@@ -514,6 +688,11 @@
   end
 endfunction
 
+// a flush or a link reset, without CORE_RESET
+static function automatic bit event_cancels(int kind, int value);
+  return kind == EVENT_CTRL && !value[0] && (value[1] || value[2]);
+endfunction
+
 static function automatic void check_word_timing(int track, logic [15:0] data, real when);
   int timing_class;
   timing_class = word_class(track, data);
@@ -529,16 +708,24 @@
   end
   foreach (event_time[index]) begin
     if ((event_class(event_kind[index]) & timing_class) != 0 && event_time[index] - when < UNCERTAIN) begin
-      model_ambiguity($sformatf("track %0d word %04h at %0.1f ns precedes a register or host event (kind %0d) at %0.1f ns",
-                                track, data, when, event_kind[index], event_time[index]));
+      if (timing_class == CLASS_WRITE && event_cancels(event_kind[index], event_value[index])) begin
+        either_from_saved(context_slot[track], context_pair[track], event_time[index]);
+      end else begin
+        model_ambiguity($sformatf("track %0d word %04h at %0.1f ns precedes a register or host event (kind %0d) at %0.1f ns",
+                                  track, data, when, event_kind[index], event_time[index]));
+      end
     end
   end
-  if ((timing_class & CLASS_WINDOW) != 0) begin
+  if ((timing_class & (CLASS_WINDOW | CLASS_WRITE)) != 0) begin
     for (int slot = 0; slot < 2; slot++) begin
       if (slot_state[slot] == SLOT_OPEN && slot_timer_running[slot]
           && slot_timer_end[slot] - when < UNCERTAIN && when - slot_timer_end[slot] < UNCERTAIN) begin
-        model_ambiguity($sformatf("track %0d word %04h at %0.1f ns meets the close timer at %0.1f ns",
-                                  track, data, when, slot_timer_end[slot]));
+        if (timing_class == CLASS_WRITE) begin
+          if (slot == context_slot[track]) either_from_saved(slot, context_pair[track], slot_timer_end[slot]);
+        end else begin
+          model_ambiguity($sformatf("track %0d word %04h at %0.1f ns meets the close timer at %0.1f ns",
+                                    track, data, when, slot_timer_end[slot]));
+        end
       end
     end
   end
@@ -555,6 +742,13 @@
     return;
   end
   check_word_timing(track, data, when);
+  if (cut_pending[track]) begin
+    if (context_frame[track] && context_position[track] == 7 && when - cut_time[track] < cut_window[track]) begin
+      either_from_entry(cut_slot[track], cut_pair[track]);
+      record_either_own(cut_record[track], cut_pair[track]);
+    end
+    if (!context_frame[track] || context_position[track] >= 7) cut_pending[track] = 0;
+  end
   header = 0;
   hunted = 0;
   if (context_frame[track]) begin
@@ -603,13 +797,13 @@
   datapath_held = held;
 endfunction
 
-static function automatic void link_enter_reset();
+static function automatic void link_enter_reset(real when);
   for (int track = 0; track < TRACKS; track++) context_clear(track);
   for (int slot = 0; slot < 2; slot++) begin
     if (slot_state[slot] == SLOT_OPEN) begin
       for (int pair = 0; pair < SET_PAIRS; pair++) begin
         if (entry_state[slot][pair] == ENTRY_RECEIVING) begin
-          entry_cancel(slot, pair);
+          entry_cancel(slot, pair, when);
           count_event(CNT_CANCELLED, 1);
         end
       end
@@ -617,10 +811,14 @@
   end
 endfunction
 
-static function automatic void reset_starts(real when);
+static function automatic void reset_starts(real when, bit link_only);
   assert_time = when;
+  assert_link = link_only;
   for (int track = 0; track < TRACKS; track++) begin
     assert_frame[track] = context_frame[track];
+    assert_saved[track] = context_frame[track] && holds_saved(track);
+    assert_slot[track] = context_slot[track];
+    assert_pair[track] = context_pair[track];
     assert_position[track] = context_position[track];
     assert_words[track] = 0;
   end
@@ -632,7 +830,7 @@
   old_blocked = datapath_held || model_link_reset;
   if ((kind == EVENT_CTRL && ((value[0] && !model_core_reset) || (value[1] && !model_link_reset)))
       || (kind == EVENT_BIST && value[0] && !model_bist)) begin
-    if (!old_blocked) reset_starts(when);
+    if (!old_blocked) reset_starts(when, kind == EVENT_CTRL && !value[0]);
   end
   case (kind)
     EVENT_CTRL: begin
@@ -640,7 +838,7 @@
       model_core_reset = value[0];
       model_link_reset = value[1];
       update_hold();
-      if (model_link_reset && !old_link && !datapath_held) link_enter_reset();
+      if (model_link_reset && !old_link && !datapath_held) link_enter_reset(when);
       if (!model_link_reset && old_link) begin
         for (int track = 0; track < TRACKS; track++) context_clear(track);
       end
@@ -689,9 +887,9 @@
   endcase
   // rst_n clears LINK_RESET, and the link then follows the release of rst_n itself
   if (old_blocked && !(datapath_held || model_link_reset) && kind != EVENT_CHIP_RESET) reopen_time = when;
-  if ((event_class(kind) & CLASS_WINDOW) != 0) begin
+  if ((event_class(kind) & (CLASS_WINDOW | CLASS_WRITE)) != 0) begin
     recent_time.push_back(when);
-    recent_class.push_back(CLASS_WINDOW);
+    recent_class.push_back(event_class(kind) & (CLASS_WINDOW | CLASS_WRITE));
   end
 endfunction
 
diff -ruN a/tb/dsa_tb_spi.svh b/tb/dsa_tb_spi.svh
--- a/tb/dsa_tb_spi.svh
+++ b/tb/dsa_tb_spi.svh
@@ -184,7 +184,12 @@
   end
   reg_write(REG_DIR_INDEX, {26'b0, 1'(physical), 5'(pair)});
   reg_read(REG_DIR_ENTRY, entry);
-  if (int'(entry[1:0]) != entry_state[slot][pair]) begin
+  if (entry_either[slot][pair] && entry_state[slot][pair] != ENTRY_RECEIVING) begin
+    if (!entry_matches(slot, pair, entry)) begin
+      bench_error($sformatf("%s: pair %0d of %04h reads %03h, expected %s", what, pair, number, entry[10:0],
+                            entry_expected(slot, pair)));
+    end
+  end else if (int'(entry[1:0]) != entry_state[slot][pair]) begin
     bench_error($sformatf("%s: pair %0d of %04h is in state %0d, expected %0d", what, pair, number,
                           entry[1:0], entry_state[slot][pair]));
   end else if (entry_state[slot][pair] != ENTRY_MISSING) begin
diff -ruN a/tb/dsa_tb_tests.svh b/tb/dsa_tb_tests.svh
--- a/tb/dsa_tb_tests.svh
+++ b/tb/dsa_tb_tests.svh
@@ -15,6 +15,49 @@
   host_enabled = 1;
 endtask
 
+// one copy dropped as unconfirmed after a reset, which leaves its track in frame
+static function automatic void lead_in(int track, logic [15:0] number, int pair);
+  build_pair(track, 3, int'(number), pair, 0, 0, 0, 0, -1);
+  for (int word = 0; word < PAIR_WORDS; word++) link_push(track, pair_buffer[word]);
+endfunction
+
+// a copy cut before its status word, with lost_count payload words left out
+static function automatic void push_cut_copy(int track, int quality, logic [15:0] number, int pair,
+                                             int write_pass, int sent, int lost_first, int lost_count);
+  build_pair(track, quality, int'(number), pair, write_pass, 0, 0, 0, -1);
+  for (int word = 0; word < sent; word++) begin
+    if (word < 4 + lost_first || word >= 4 + lost_first + lost_count) link_push(track, pair_buffer[word]);
+  end
+endfunction
+
+// directory entry against a planned value, without the model
+static task automatic entry_expect(input logic [15:0] number, input int pair, input int state, input int quality,
+                                   input int owner, input string what);
+  logic [31:0] status;
+  logic [31:0] numbers [2];
+  logic [31:0] entry;
+  int physical;
+  model_sync();
+  reg_read(REG_STATUS, status);
+  reg_read(REG_SLOT0_NUMBER, numbers[0]);
+  reg_read(REG_SLOT1_NUMBER, numbers[1]);
+  physical = -1;
+  for (int index = 0; index < 2; index++) begin
+    if (status[2 * index +: 2] == 2'd1 && numbers[index][15:0] == number) physical = index;
+  end
+  if (physical < 0) begin
+    bench_error($sformatf("%s: no slot is open with set %04h (STATUS %08h)", what, number, status));
+    return;
+  end
+  reg_write(REG_DIR_INDEX, {26'b0, 1'(physical), 5'(pair)});
+  reg_read(REG_DIR_ENTRY, entry);
+  if (int'(entry[1:0]) != state
+      || (state != ENTRY_MISSING && (int'(entry[3:2]) != quality || int'(entry[7:4]) != owner))) begin
+    bench_error($sformatf("%s: pair %0d of %04h reads %03h, planned state %0d quality %0d owner %0d", what, pair,
+                          number, entry[10:0], state, quality, owner));
+  end
+endtask
+
 static function automatic int mixed_quality();
   int value;
   value = random_below(100);
@@ -138,7 +181,8 @@
   start_chip();
   base = 16'h2000;
 
-  // clean sets, no flag anywhere
+  // clean sets, no flag anywhere; 2000 opens at track 0's header in frame
+  lead_in(0, base - 1, 0);
   full_set(base, 3);
   full_set(base + 1, 3);
   tracks_emit(0);
@@ -219,6 +263,7 @@
   int offset;
   random_seed(32'h5EED_0003);
   start_chip();
+  lead_in(0, 16'h3000, 0);
   full_set(16'h3000, 3);
   tracks_emit(0);
   for (int track = 0; track < TRACKS; track++) begin
@@ -284,6 +329,9 @@
   start_chip();
   number = 16'h4000;
 
+  // track 0's first header confirms track 15's lead-in
+  lead_in(15, number, 31);
+
   // equal quality: the first header keeps the pair, the second copy is dropped
   for (int index = 0; index < 4; index++) begin
     first = 2 * index;
@@ -329,17 +377,27 @@
   check_entry(number, 8, "dupes, rewrite with a bad status word");
   check_counters("dupes, after the bad status word", 0);
 
-  // a rewrite that replaces a complete pair and is cut by a link reset
+  // cut-short copy, link reset
+  // the rewrite of pair 9 loses eight payload words and has written, so the
+  // pair is left missing. Pair 18's rewrite is cut before its first write
+  // and restores the complete copy
   build_pair(2, 1, int'(number), 9, 0, 0, 0, 0, 16'h8007);
   for (int word = 0; word < PAIR_WORDS; word++) link_push(2, pair_buffer[word]);
-  build_pair(3, 3, int'(number), 9, 1, 0, 0, 0, -1);
-  for (int word = 0; word < 104; word++) link_push(3, pair_buffer[word]);
+  push_cut_copy(3, 3, number, 9, 1, 112, 20, 8);
+  build_pair(6, 1, int'(number), 18, 0, 0, 0, 0, 16'h4005);
+  for (int word = 0; word < PAIR_WORDS; word++) link_push(6, pair_buffer[word]);
+  push_cut_copy(7, 3, number, 18, 1, 7, 0, 0);
   wait_link_idle();
   check_entry(number, 9, "dupes, rewrite in progress");
+  entry_expect(number, 9, ENTRY_RECEIVING, 3, 3, "dupes, rewrite that lost words");
+  entry_expect(number, 18, ENTRY_RECEIVING, 3, 7, "dupes, rewrite before its first write");
   reg_write(REG_CTRL, CTRL_LINK_RESET);
   #(2000.0);
   reg_write(REG_CTRL, 32'h0);
   check_entry(number, 9, "dupes, rewrite cut by the link reset");
+  check_entry(number, 18, "dupes, rewrite cut by the link reset before its first write");
+  entry_expect(number, 9, ENTRY_MISSING, 0, 0, "dupes, cut-short copy after the link reset");
+  entry_expect(number, 18, ENTRY_COMPLETE, 1, 6, "dupes, copy cut before its first write");
 
   // the hunting contexts find the next pairs
   track_pair(3, 3, int'(number), 10, 0, 0, 0);
@@ -366,6 +424,20 @@
   for (int word = 0; word < PAIR_WORDS; word++) link_push(5, pair_buffer[word]);
   wait_link_idle();
   for (int pair = 12; pair <= 17; pair++) check_entry(number, pair, "dupes, format and marker");
+
+  // cut-short copy, flush
+  // pair 19 drains with all-ones flags, pair 20 with its complete copy's
+  // codeword 0 flags
+  reg_write(REG_FORMAT, 32'h00);
+  build_pair(8, 2, int'(number), 19, 0, 0, 0, 0, -1);
+  for (int word = 0; word < PAIR_WORDS; word++) link_push(8, pair_buffer[word]);
+  push_cut_copy(9, 3, number, 19, 1, 140, 41, 8);
+  build_pair(10, 1, int'(number), 20, 0, 0, 0, 0, 16'h8002);
+  for (int word = 0; word < PAIR_WORDS; word++) link_push(10, pair_buffer[word]);
+  push_cut_copy(11, 2, number, 20, 1, 6, 0, 0);
+  wait_link_idle();
+  entry_expect(number, 19, ENTRY_RECEIVING, 3, 9, "dupes, rewrite that lost words");
+  entry_expect(number, 20, ENTRY_RECEIVING, 2, 11, "dupes, rewrite before its first write");
   reg_write(REG_CTRL, CTRL_FLUSH);
   wait_sets(1, 200000.0);
   check_counters("dupes", 0);
@@ -419,8 +491,19 @@
     end
   join
   wait_link_idle();
+
+  // first number after rst_n
+  // tracks 0 to 7 lag by their stray words, so track 8's header is dropped
+  // and track 9's confirms 5001. A second copy from track 8 completes it
+  entry_expect(16'h5001, 8, ENTRY_MISSING, 0, 0, "first header after rst_n");
+  entry_expect(16'h5001, 9, ENTRY_COMPLETE, 3, 9, "second header after rst_n");
+  reg_expect(REG_COUNTERS + 7'(CNT_UNCONFIRMED), 32'd1, 32'hFFFF, "first header after rst_n");
+  build_pair(8, 3, 16'h5001, 8, 1, 0, 0, 0, -1);
+  for (int word = 0; word < PAIR_WORDS; word++) link_push(8, pair_buffer[word]);
+  wait_link_idle();
   check_status("traffic from the third link edge after rst_n");
   wait_sets(1, 200000.0);
+  expect_closes('{16'h5001}, '{CLOSE_COMPLETE});
   check_counters("after rst_n in mid-traffic", 0);
 
   // a transfer that begins during rst_n is lost
@@ -589,17 +672,61 @@
 
 // window: jump, late copies, wrap, unconfirmed and confirmed hunted headers
 static task automatic test_window();
+  logic [31:0] value;
   real flush_edge;
   int fake;
   int base;
   logic [15:0] fake_header;
   random_seed(32'h5EED_0007);
+
+  // decision 5, false header after rst_n
+  // payload data on track 3 passes as a header of 4000, then tracks 0 to 2
+  // send pairs of 0100, which opens at track 1's header
+  start_chip();
+  fake_header = {5'd5, 3'd0, 8'h00};
+  for (int index = 0; index < 10; index++) link_push(3, payload_word(16'h4000, 3, index, 9));
+  link_push(3, {4'hA, 4'd3, 2'd3, 6'b0});
+  link_push(3, 16'h4000);
+  link_push(3, fake_header);
+  link_push(3, header_crc(16'h4000, fake_header));
+  for (int index = 10; index < 30; index++) link_push(3, payload_word(16'h4000, 3, index, 9));
+  wait_link_idle();
+  reg_expect(REG_STATUS, 32'h0, 32'h0000_001F, "case 5, after the false header");
+  reg_expect(REG_COUNTERS + 7'(CNT_UNCONFIRMED), 32'd1, 32'hFFFF, "case 5, after the false header");
+  for (int track = 0; track < 3; track++) track_pair(track, 3, 16'h0100, track, 0, 0, 0);
+  tracks_emit(0);
+  wait_link_idle();
+  reg_expect(REG_STATUS, 32'h0100_0010, 32'hFFFF_0010, "case 5, after the pairs of 0100");
+  for (int slot = 0; slot < 2; slot++) begin
+    reg_read(REG_SLOT0_NUMBER + 7'(slot), value);
+    if (value[15:0] == 16'h4000) bench_error($sformatf("case 5: slot %0d holds the false number 4000", slot));
+  end
+  reg_expect(REG_COUNTERS + 7'(CNT_UNCONFIRMED), 32'd2, 32'hFFFF, "case 5, after the pairs of 0100");
+  entry_expect(16'h0100, 0, ENTRY_MISSING, 0, 0, "case 5, track 0's copy");
+  entry_expect(16'h0100, 1, ENTRY_COMPLETE, 3, 1, "case 5, track 1's copy");
+  entry_expect(16'h0100, 2, ENTRY_COMPLETE, 3, 2, "case 5, track 2's copy");
+  check_status("case 5");
+  reg_write(REG_CTRL, CTRL_FLUSH);
+  wait_sets(1, 200000.0);
+  expect_closes('{16'h0100}, '{CLOSE_FLUSH});
+  check_counters("case 5", 0);
+  closed_number.delete();
+  closed_reason.delete();
+
+  // decision 5, header in frame
+  // track 0's copy of 6FFF is dropped, and its next header opens 7000
   start_chip();
   reg_write(REG_IRQ_ENABLE, {27'b0, IRQ_SKIP | IRQ_OVERRUN});
+  lead_in(0, 16'h6FFF, 0);
+  wait_link_idle();
+  reg_expect(REG_STATUS, 32'h0, 32'h0000_001F, "window, after one hunted header");
+  build_pair(0, 3, 16'h7000, 0, 0, 0, 0, 0, -1);
+  for (int word = 0; word < PAIR_WORDS; word++) link_push(0, pair_buffer[word]);
+  wait_link_idle();
+  reg_expect(REG_STATUS, 32'h7000_0010, 32'hFFFF_0010, "window, a header found in frame");
 
-  // the first header of a track after rst_n is found by hunting, so a far
-  // number from tracks 1 to 15 stays unconfirmed once track 0 has opened 7000
-  track_pair(0, 3, 16'h7000, 0, 0, 0, 0);
+  // hunted far numbers from tracks 1 to 15 stay unconfirmed
+  track_idle(0, PAIR_WORDS);
   for (int track = 1; track < TRACKS; track++) track_pair(track, 3, 16'h7100 + 16'(track), track, 0, 0, 0);
   round_of(16'h7000, 1, -1);
 
@@ -614,9 +741,9 @@
   reg_write(REG_IRQ_STATUS, {27'b0, IRQ_SKIP});
   check_irq("after clearing SKIP");
   reg_write(REG_CTRL, CTRL_FLUSH);
-  wait_sets(2, 200000.0);
+  wait_sets(3, 200000.0);
 
-  // restart, then across the wrap
+  // restart, then across the wrap; FFFE opens at a header in frame
   reg_write(REG_CTRL, CTRL_RESTART);
   check_status("after the restart");
   full_set(16'hFFFE, -1);
@@ -642,7 +769,7 @@
   tracks_emit(0);
   wait_link_idle();
   check_status("after the unconfirmed header");
-  wait_sets(5, 200000.0);
+  wait_sets(6, 200000.0);
   #(5000.0);
 
   // track 7 fails too and names 0040 from another track, which confirms it
@@ -663,7 +790,7 @@
   check_irq("after the confirmed header");
   check_status("after the confirmed header");
   reg_write(REG_CTRL, CTRL_FLUSH);
-  wait_sets(7, 300000.0);
+  wait_sets(8, 300000.0);
   expect_closes('{16'h7000, 16'h7005, 16'hFFFE, 16'hFFFF, 16'h0000, 16'h0001, 16'h0040},
                 '{CLOSE_TRACKS, CLOSE_FLUSH, CLOSE_TRACKS, CLOSE_TRACKS, CLOSE_TRACKS, CLOSE_AHEAD, CLOSE_FLUSH});
   check_counters("window", 0);
@@ -694,17 +821,18 @@
         last_release = 1;
       end
     join
-    wait_sets(8 + step, 200000.0);
+    wait_sets(9 + step, 200000.0);
     if (verbose) bench_note($sformatf("flush step %0d: last bit at %0.1f ns, last beat taken at %0.1f ns", step,
                                       flush_edge, previous_last_time));
   end
   last_hold = 0;
-  wait_sets(11, 200000.0);
+  wait_sets(12, 200000.0);
   check_counters("window, a close as a drain ends", 0);
 endtask
 
 // every directory entry of the open slot against the model
-static task automatic check_entries(input logic [15:0] number, input string what);
+static task automatic check_entries(input logic [15:0] number, input string what,
+                                    input logic [31:0] pairs = 32'hFFFF_FFFF);
   logic [31:0] status;
   logic [31:0] numbers [2];
   logic [31:0] entry;
@@ -725,15 +853,12 @@
     return;
   end
   for (int pair = 0; pair < SET_PAIRS; pair++) begin
+    if (!pairs[pair]) continue;
     reg_write(REG_DIR_INDEX, {26'b0, 1'(physical), 5'(pair)});
     reg_read(REG_DIR_ENTRY, entry);
-    if (int'(entry[1:0]) != entry_state[slot][pair]
-        || (entry_state[slot][pair] != ENTRY_MISSING
-            && (int'(entry[3:2]) != entry_quality[slot][pair] || int'(entry[7:4]) != entry_owner[slot][pair]
-                || int'(entry[10:8]) != entry_pass[slot][pair]))) begin
-      bench_error($sformatf("%s: pair %0d of %04h reads %03h, expected state %0d quality %0d owner %0d pass %0d",
-                            what, pair, number, entry[10:0], entry_state[slot][pair], entry_quality[slot][pair],
-                            entry_owner[slot][pair], entry_pass[slot][pair]));
+    if (!entry_matches(slot, pair, entry)) begin
+      bench_error($sformatf("%s: pair %0d of %04h reads %03h, expected %s", what, pair, number, entry[10:0],
+                            entry_expected(slot, pair)));
     end
   end
 endtask
@@ -744,7 +869,12 @@
   int pair;
   logic [15:0] status;
   logic [15:0] bad_status [4];
+  int cut_words [4];
+  logic [31:0] restored;
   bad_status = '{16'h8000, 16'h4001, 16'h0100, 16'h0001};
+
+  // track 1's first header confirms track 15's lead-in
+  if (far_first) lead_in(15, number, 31);
   for (int round = 0; round < 2; round++) begin
     for (int track = 0; track < TRACKS; track++) begin
       pair = 16 * round + track;
@@ -760,22 +890,33 @@
   tracks_emit(0);
   wait_link_idle();
 
-  // rewrites at quality 3 from other tracks, each cut after 100 payload words
-  for (int round = 0; round < 2; round++) begin
-    for (int track = 0; track < TRACKS; track++) begin
-      build_pair(track, 3, int'(number), 16 * round + (track + 3) % TRACKS, 1, 0, 0, 0, -1);
-      for (int word = 0; word < 104; word++) track_word(track, pair_buffer[word]);
-    end
-    tracks_emit(0);
-    wait_link_idle();
-    reg_write(REG_CTRL, CTRL_LINK_RESET);
-    #(1000.0);
-    reg_write(REG_CTRL, 32'h0);
+  // rewrites at quality 3 from other tracks, cut by a link reset
+  // after 0 or 3 payload words the complete copy comes back, after 4 or 100
+  // the copy has written and the pair is left missing. The second pass swaps
+  // the lengths, so that every pair restores once beside writes of others
+  cut_words = '{4, 7, 8, 104};
+  for (int pass = 0; pass < 2; pass++) begin
+    restored = '0;
+    for (int round = 0; round < 2; round++) begin
+      for (int track = 0; track < TRACKS; track++) begin
+        pair = 16 * round + (track + 3) % TRACKS;
+        if ((track + 2 * pass) % 4 < 2) restored[pair] = 1'b1;
+        build_pair(track, 3, int'(number), pair, 1, 0, 0, 0, -1);
+        for (int word = 0; word < cut_words[(track + 2 * pass) % 4]; word++) track_word(track, pair_buffer[word]);
+      end
+      tracks_emit(0);
+      wait_link_idle();
+      reg_write(REG_CTRL, CTRL_LINK_RESET);
+      #(1000.0);
+      reg_write(REG_CTRL, 32'h0);
+    end
+    check_entries(number, "after the cut rewrites", (pass == 0) ? restored : 32'hFFFF_FFFF);
+    recomplete(number);
   end
-  check_entries(number, "after the cut rewrites");
 
-  // two rewrites in a row, the second cut while the first still receives,
-  // so that the cancel must restore the complete copy from before both
+  // two rewrites in a row, the second cut while the first still receives
+  // in rounds 0 and 1 neither has written and the complete copy from before
+  // both comes back. In rounds 2 and 3 the first copy has written
   for (int round = 0; round < 4; round++) begin
     for (int index = 0; index < 8; index++) begin
       pair = 8 * round + (index + 5 * round) % 8;
@@ -783,7 +924,7 @@
       for (int word = 0; word < 16; word++) track_word(index, pair_buffer[word]);
       build_pair(8 + index, 3, int'(number), pair, 5, 0, 0, 0, -1);
       track_idle(8 + index, 2 + round);
-      for (int word = 0; word < 12; word++) track_word(8 + index, pair_buffer[word]);
+      for (int word = 0; word < 7; word++) track_word(8 + index, pair_buffer[word]);
     end
     tracks_emit(0);
     wait_link_idle();
@@ -830,6 +971,71 @@
   wait_link_idle();
 endtask
 
+// complete copies at quality 1 again on the missing pairs, one track each
+static task automatic recomplete(input logic [15:0] number);
+  int track;
+  model_sync();
+  track = 0;
+  for (int slot = 0; slot < 2; slot++) begin
+    if (slot_state[slot] == SLOT_OPEN && slot_number[slot] == number) begin
+      for (int pair = 0; pair < SET_PAIRS; pair++) begin
+        if (entry_state[slot][pair] == ENTRY_MISSING && track < TRACKS) begin
+          build_pair(track, 1, int'(number), pair, 7, 0, 0, 0, int'(((pair % 2 == 0) ? 16'h8000 : 16'h4000) | 16'(pair)));
+          for (int word = 0; word < PAIR_WORDS; word++) track_word(track, pair_buffer[word]);
+          track++;
+        end
+      end
+    end
+  end
+  tracks_emit(0);
+  wait_link_idle();
+endtask
+
+// chained rewrites of every pair of one set, cut before their first write,
+// beside writes of the same pairs in the set of the other slot
+static task automatic cross_slot(input logic [15:0] target, input logic [15:0] writer, input bit target_older);
+  int pair;
+  if (!target_older) begin
+    build_pair(0, 1, int'(writer), 31, 0, 0, 0, 0, 16'h8000);
+    for (int word = 0; word < PAIR_WORDS; word++) link_push(0, pair_buffer[word]);
+  end
+  for (int round = 0; round < 2; round++) begin
+    for (int track = 0; track < TRACKS; track++) begin
+      pair = 16 * round + track;
+      build_pair((track + 1) % TRACKS, 1, int'(target), pair, 0, 0, 0, 0,
+                 int'(((pair % 2 == 0) ? 16'h8000 : 16'h4000) | 16'(pair)));
+      for (int word = 0; word < PAIR_WORDS; word++) track_word((track + 1) % TRACKS, pair_buffer[word]);
+    end
+  end
+  tracks_emit(0);
+  if (target_older) begin
+    build_pair(0, 1, int'(writer), 31, 0, 0, 0, 0, 16'h8000);
+    for (int word = 0; word < PAIR_WORDS; word++) link_push(0, pair_buffer[word]);
+  end
+  wait_link_idle();
+
+  // five pairs a round: quality 2 then quality 3 on the target, quality 3
+  // with two writes on the writer
+  for (int round = 0; round < 7; round++) begin
+    for (int index = 0; index < 5 && 5 * round + index < SET_PAIRS; index++) begin
+      pair = 5 * round + index;
+      build_pair(index, 2, int'(target), pair, 2, 0, 0, 0, -1);
+      for (int word = 0; word < 7; word++) track_word(index, pair_buffer[word]);
+      build_pair(5 + index, 3, int'(target), pair, 3, 0, 0, 0, -1);
+      for (int word = 0; word < 7; word++) track_word(5 + index, pair_buffer[word]);
+      build_pair(10 + index, 3, int'(writer), pair, 3, 0, 0, 0, -1);
+      for (int word = 0; word < 12; word++) track_word(10 + index, pair_buffer[word]);
+    end
+    tracks_emit(0);
+    wait_link_idle();
+    reg_write(REG_CTRL, CTRL_LINK_RESET);
+    #(1000.0);
+    reg_write(REG_CTRL, 32'h0);
+  end
+  check_entries(target, "cross-slot writes");
+  reg_write(REG_CTRL, CTRL_FLUSH);
+endtask
+
 static task automatic test_revert();
   random_seed(32'h5EED_0009);
   start_chip();
@@ -841,6 +1047,15 @@
   revert_set(16'h4A01, 0);
   reg_write(REG_CTRL, CTRL_FLUSH);
   wait_sets(2, 300000.0);
+
+  // cross-slot writes
+  // each slot in turn holds the restored set, and a long close timer keeps
+  // the older set open
+  reg_write(REG_CLOSE_TIMER, 32'hFFFF);
+  cross_slot(16'h4A03, 16'h4A02, 0);
+  wait_sets(4, 300000.0);
+  cross_slot(16'h4A04, 16'h4A05, 1);
+  wait_sets(6, 300000.0);
   check_counters("revert", 0);
 endtask
 
@@ -985,6 +1200,7 @@
   check_counters("spi_bist", 0);
   check_test_clocks();
   check_scan_srams();
+  check_bist_gates();
 endtask
 
 // hst_clk edges over 64 clk cycles in the present mode
@@ -1054,18 +1270,19 @@
 endtask
 
 // the rtl has no chains, so shift runs the logic with every clock gate open,
-// which clears the directory under a pair being received. headers of sets n
-// and n + 1 open both slots in capture and two of n + 3 close them, and the
+// which clears the directory under a pair being received. headers of set n
+// from two tracks (the second confirms the first number after rst_n) and of
+// n + 1 open both slots in capture and two of n + 3 close them, and the
 // erasure writes and the drain that follow keep the macros busy across the
 // changes of scan_en. the memory test cannot be started in test mode,
 // because the spi shift logic takes one transfer after rst_n rises and only
 // rst_n, which also clears CTRL, starts another
 static task automatic check_scan_srams();
-  logic [15:0] numbers [4];
+  logic [15:0] numbers [5];
   host_enabled = 0;
   host_abort();
-  numbers = '{16'h0C00, 16'h0C01, 16'h0C03, 16'h0C03};
-  for (int track = 0; track < 4; track++) begin
+  numbers = '{16'h0C00, 16'h0C00, 16'h0C01, 16'h0C03, 16'h0C03};
+  for (int track = 0; track < 5; track++) begin
     build_pair(track, 3, int'(numbers[track]), track, 0, 0, 0, 0, -1);
     for (int index = 0; index < 4; index++) scan_words.push_back({1'b1, 4'(track), pair_buffer[index]});
   end
@@ -1104,13 +1321,49 @@
   start_chip();
   expect_host_clock(32, "functional use after the scan test");
   reg_expect(REG_ID, CHIP_ID, 32'hFFFF_FFFF, "ID after the scan test");
-  build_pair(0, 3, 16'h0D00, 0, 0, 0, 0, 0, -1);
-  for (int word = 0; word < PAIR_WORDS; word++) link_push(0, pair_buffer[word]);
+
+  // after rst_n track 0's header of 0D00 is hunted and dropped, and track 1's confirms it
+  for (int track = 0; track < 2; track++) begin
+    build_pair(track, 3, 16'h0D00, track, 0, 0, 0, 0, -1);
+    for (int word = 0; word < PAIR_WORDS; word++) link_push(track, pair_buffer[word]);
+  end
   wait_link_idle();
   reg_write(REG_CTRL, CTRL_FLUSH);
   wait_sets(4, 200000.0);
 endtask
 
+// bist port gates
+// the bench cannot load the bist registers in test mode, so the test pins
+// rise while a started controller drives u_bank0, which only the gates keep
+// off the macro pins. scan_en rises first, so that A_BIST_EN falls with both
+// memory enables low, and the wrappers' macro-pin assertions watch each step
+static task automatic check_bist_gates();
+  reg_write(REG_CTRL, CTRL_CORE_RESET | CTRL_LINK_RESET);
+  reg_write(REG_BIST_CTRL, 32'h1);
+  reg_expect(REG_BIST_STATUS, 32'h1, 32'h3, "BIST running before the test pins rise");
+  host_enabled = 0;
+  host_abort();
+
+  // shift, capture and shift again
+  @(negedge clk);
+  drive_test(1'b0, 1'b1);
+  repeat (4) @(negedge clk);
+  drive_test(1'b1, 1'b1);
+  repeat (4) @(negedge clk);
+  drive_test(1'b1, 1'b0);
+  repeat (4) @(negedge clk);
+  drive_test(1'b1, 1'b1);
+  repeat (4) @(negedge clk);
+
+  // functional use again
+  drive_reset(1'b0);
+  #(40.0);
+  drive_test(1'b0, 1'b0);
+  start_chip();
+  reg_expect(REG_BIST_STATUS, 32'h0, 32'h7, "BIST_STATUS after the test pins");
+  reg_expect(REG_ID, CHIP_ID, 32'hFFFF_FFFF, "ID after the test pins");
+endtask
+
 // replay of a reference-model case
 static logic [23:0] case_link [262144];
 static logic [39:0] case_regs [256];
@@ -1129,7 +1382,7 @@
   int registers;
   real timeout;
   logic [31:0] mask;
-  prefix = {"tests/cases/", name};
+  prefix = {"tests/cases/release12/", name};
   if (!file_readable({prefix, ".link.hex"}) || !file_readable({prefix, ".host.hex"})
       || !file_readable({prefix, ".regs.hex"})) begin
     bench_error({"case files missing: ", prefix, ".link.hex, .host.hex and .regs.hex are needed"});
@@ -1224,6 +1477,7 @@
   if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
   case (test_name)
     "workload", "host", "spi_bist", "window": watchdog_ns = 3.0e6;
+    "revert": watchdog_ns = 4.0e6;
     default: watchdog_ns = 2.0e6;
   endcase
   fork
diff -ruN a/tb/dsa_tb_util.svh b/tb/dsa_tb_util.svh
--- a/tb/dsa_tb_util.svh
+++ b/tb/dsa_tb_util.svh
@@ -23,7 +23,8 @@
 localparam logic [6:0] REG_BIST_CTRL = 7'h20;
 localparam logic [6:0] REG_BIST_STATUS = 7'h21;
 
-localparam logic [31:0] CHIP_ID = 32'h4B44_5301;
+// release 1.2
+localparam logic [31:0] CHIP_ID = 32'h4B44_5312;
 
 localparam logic [31:0] CTRL_CORE_RESET = 32'h1;
 localparam logic [31:0] CTRL_LINK_RESET = 32'h2;
