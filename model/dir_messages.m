const
  track_count: 2;
  pair_count: 2;
  slot_count: 2;
  word_count: 1;

  -- numbers modulo 8, newer when 1 to 3 ahead, kept relative to the tape
  number_count: 8;
  newer_limit: 3;
  tape_lead: 2;

  -- a false value gives back the rule as first written, and a true one of
  -- check_best_delivered turns on the check of an accepted limit
  keep_saved_copy: true;
  cancel_owner_only: true;
  status_cancel_missing: true;
  count_skip_on_open: true;
  confirm_first_number: true;
  written_drops_saved: true;
  check_best_delivered: false;

  -- restores over misaligned words are checked after every cancel, and each
  -- of these turns off the check after one cause, so that a run of
  -- written_drops_saved false must fail through the other
  check_close_restore: true;
  check_reset_restore: true;

type
  track_t: scalarset(track_count);
  pair_t: scalarset(pair_count);
  slot_t: scalarset(slot_count);
  word_t: 0..word_count - 1;
  number_t: 0..number_count - 1;
  quality_t: 0..3;

  entry_state_t: enum { missing, receiving, complete };
  slot_state_t: enum { free, open, closed, draining };
  position_t: enum { at_header, at_payload, at_status };

  entry_t: record
    state: entry_state_t;
    quality: quality_t;
    owner: track_t;
    saved: boolean;
    saved_quality: quality_t;
    garbage: boolean;
    completed: boolean;
    completed_quality: quality_t;
    delivered: boolean;
    delivered_quality: quality_t;
  end;

  slot_record_t: record
    state: slot_state_t;
    number: number_t;
    heard: array [track_t] of boolean;
    timer: boolean;
    first: boolean;
    entry: array [pair_t] of entry_t;
  end;

  context_t: record
    hunting: boolean;
    position: position_t;
    word: word_t;
    pair: pair_t;
    quality: quality_t;
    kept: boolean;
    slot: slot_t;
    slipped: boolean;
    owns: boolean;
    handled: boolean;
  end;

var
  opened: boolean;
  last_opened: number_t;
  remembered: boolean;
  remembered_number: number_t;
  remembered_track: track_t;
  skip_counted: boolean;
  tape_closed: boolean;
  contexts: array [track_t] of context_t;
  slots: array [slot_t] of slot_record_t;

-- number arithmetic

function distance(a: number_t; b: number_t): number_t;
begin
  return (a + number_count - b) % number_count;
end;

function newer(a: number_t; b: number_t): boolean;
begin
  return distance(a, b) >= 1 & distance(a, b) <= newer_limit;
end;

function behind(n: number_t; step: 1..2): number_t;
begin
  return (n + number_count - step) % number_count;
end;

function is_owner(s: slot_t; p: pair_t; t: track_t): boolean;
begin
  if slots[s].state != open then
    return false;
  end;
  if slots[s].entry[p].state != receiving then
    return false;
  end;
  return slots[s].entry[p].owner = t;
end;

-- directory entry

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.state := missing;
  e.saved := false;
  e.garbage := false;
  e.completed := false;
  e.delivered := false;
end;

-- a cancelled copy gives the entry back to the last complete copy, if any
procedure cancel_entry(var e: entry_t; allow_restore: boolean; checked: boolean);
begin
  if e.saved & allow_restore then
    assert !(checked & e.garbage) "restored flags cover misaligned words";
    e.state := complete;
    e.quality := e.saved_quality;
  else
    e.state := missing;
    undefine e.quality;
    e.garbage := false;
    if !allow_restore then
      e.completed := false;
      undefine e.completed_quality;
    end;
  end;
  undefine e.owner;
  e.saved := false;
  undefine e.saved_quality;
end;

procedure cancel_copy(t: track_t; allow_restore: boolean; checked: boolean);
begin
  alias c: contexts[t] do
    if c.kept then
      if slots[c.slot].state = open & slots[c.slot].entry[c.pair].state = receiving then
        if slots[c.slot].entry[c.pair].owner = t | !cancel_owner_only then
          cancel_entry(slots[c.slot].entry[c.pair], allow_restore, checked);
        end;
      end;
    end;
    c.owns := false;
  end;
end;

-- close and open

procedure close_slot(s: slot_t);
begin
  assert slots[s].state = open "close of a slot that is not open";
  for p: pair_t do
    alias e: slots[s].entry[p] do
      if e.state = receiving then
        contexts[e.owner].owns := false;
        cancel_entry(e, true, check_close_restore);
      end;
      if check_best_delivered & e.delivered then
        assert e.state = complete & e.quality >= e.delivered_quality "a better delivered copy was not kept";
      end;
    end;
  end;

  -- no word reaches a slot after its close
  for t: track_t do
    if contexts[t].kept then
      if contexts[t].slot = s then
        contexts[t].kept := false;
        undefine contexts[t].slot;
        contexts[t].handled := false;
      end;
    end;
  end;

  slots[s].first := forall o: slot_t do o = s | slots[o].state != closed end;
  slots[s].state := closed;
  if slots[s].number = 0 then
    tape_closed := true;
  end;
  undefine slots[s].number;
  undefine slots[s].heard;
  undefine slots[s].timer;
  undefine slots[s].entry;
end;

-- the older number closes first, so it drains first
procedure close_all_open();
begin
  for s: slot_t do
    if slots[s].state = open then
      if !exists o: slot_t do o != s & slots[o].state = open & newer(slots[s].number, slots[o].number) end then
        close_slot(s);
      end;
    end;
  end;
  for s: slot_t do
    if slots[s].state = open then
      close_slot(s);
    end;
  end;
end;

function all_heard(s: slot_t): boolean;
begin
  return slots[s].state = open & forall t: track_t do slots[s].heard[t] end;
end;

procedure close_all_heard();
begin
  for s: slot_t do
    if all_heard(s) then
      if !exists o: slot_t do o != s & all_heard(o) & newer(slots[s].number, slots[o].number) end then
        close_slot(s);
      end;
    end;
  end;
  for s: slot_t do
    if all_heard(s) then
      close_slot(s);
    end;
  end;
end;

procedure open_slot(s: slot_t; n: number_t);
begin
  assert slots[s].state = free "open of a slot that is not free";
  assert n != 0 | !tape_closed "a closed sub data set opens again";
  slots[s].state := open;
  slots[s].number := n;
  for t: track_t do
    slots[s].heard[t] := false;
  end;
  slots[s].timer := false;
  undefine slots[s].first;
  for p: pair_t do
    clear_entry(slots[s].entry[p]);
  end;
  opened := true;
  last_opened := n;
  skip_counted := false;
  remembered := false;
  undefine remembered_number;
  undefine remembered_track;
end;

procedure count_skip();
begin
  assert !skip_counted "skipped numbers counted twice";
  skip_counted := true;
end;

procedure start_timers(n: number_t);
begin
  for s: slot_t do
    if slots[s].state = open then
      if newer(n, slots[s].number) then
        slots[s].timer := true;
      end;
    end;
  end;
end;

-- window rule 4 memory

function confirmed(n: number_t; t: track_t): boolean;
begin
  if !remembered then
    return false;
  end;
  return remembered_number = n & remembered_track != t;
end;

procedure remember(n: number_t; t: track_t);
begin
  remembered := true;
  remembered_number := n;
  remembered_track := t;
end;

-- pair directory check of a header that reached slot s

procedure directory(s: slot_t; t: track_t; p: pair_t; q: quality_t);
var
  keep: boolean;
begin
  alias e: slots[s].entry[p]; c: contexts[t] do
    if check_best_delivered then
      c.handled := true;
    end;
    switch e.state
      case missing:
        keep := true;
      case receiving:
        keep := q > e.quality;
        if keep then
          contexts[e.owner].owns := false;
          if !keep_saved_copy then
            e.saved := false;
            undefine e.saved_quality;
          end;
        end;
      case complete:
        keep := q > e.quality;
        if keep then
          e.saved := true;
          e.saved_quality := e.quality;
        end;
    end;
    if keep then
      e.state := receiving;
      e.quality := q;
      e.owner := t;
      c.kept := true;
      c.slot := s;
      c.owns := true;
      start_timers(slots[s].number);
    elsif check_best_delivered then
      c.slot := s;
    end;
  end;
end;

-- window and directory for a header that passed marker, track and CRC

procedure header(t: track_t; n: number_t; p: pair_t; q: quality_t; f: slot_t; garbage: boolean);
var
  hunted: boolean;
  target: slot_t;
  found: boolean;
begin
  alias c: contexts[t] do
    hunted := c.hunting;
    c.hunting := false;
    c.pair := p;
    if check_best_delivered then
      c.quality := q;
    end;
    c.kept := false;
    undefine c.slot;
    c.slipped := garbage;
    c.owns := false;
    c.handled := false;

    -- close rule 2
    for s: slot_t do
      if slots[s].state = open then
        if newer(n, slots[s].number) then
          slots[s].heard[t] := true;
        end;
      end;
    end;
    close_all_heard();

    found := false;
    for s: slot_t do
      if slots[s].state = open & slots[s].number = n then
        target := s;
        found := true;
      end;
    end;
    if found then
      directory(target, t, p, q);
    elsif !opened then
      if hunted & confirm_first_number & !confirmed(n, t) then
        remember(n, t);
      elsif slots[f].state = free then
        open_slot(f, n);
        directory(f, t, p, q);
      end;
    elsif !newer(n, last_opened) then
      -- late
    elsif hunted & distance(n, last_opened) >= 2 & !confirmed(n, t) then
      remember(n, t);
    elsif distance(n, last_opened) >= 2 then
      close_all_open();
      if !count_skip_on_open then
        count_skip();
      end;
      if slots[f].state = free then
        if count_skip_on_open then
          count_skip();
        end;
        open_slot(f, n);
        directory(f, t, p, q);
      end;
    else
      if slots[f].state = free then
        open_slot(f, n);
        directory(f, t, p, q);
      end;
    end;

    if c.kept then
      c.position := at_payload;
      c.word := 0;
    else
      c.position := at_status;
      undefine c.word;
      if !c.handled then
        undefine c.pair;
      end;
    end;
  end;
end;

procedure end_copy(t: track_t; hunt: boolean);
begin
  alias c: contexts[t] do
    undefine c;
    c.hunting := hunt;
    c.position := at_header;
    c.kept := false;
    c.slipped := false;
    c.owns := false;
    c.handled := false;
  end;
end;

procedure payload_word(t: track_t);
begin
  alias c: contexts[t] do
    if c.kept then
      if is_owner(c.slot, c.pair, t) then
        alias e: slots[c.slot].entry[c.pair] do
          if c.slipped then
            e.garbage := true;
          end;

          -- the write overwrites the saved copy's words, so there is no
          -- complete copy left to return to
          if written_drops_saved then
            e.saved := false;
            undefine e.saved_quality;
            e.completed := false;
            undefine e.completed_quality;
          end;
        end;
      end;
    end;
    if c.word = word_count - 1 then
      c.position := at_status;
      undefine c.word;
    else
      c.word := c.word + 1;
    end;
  end;
end;

procedure consistent_status(t: track_t);
var
  s: slot_t;
  p: pair_t;
begin
  alias c: contexts[t] do
    if c.handled then
      if slots[c.slot].state = open then
        alias e: slots[c.slot].entry[c.pair] do
          if !e.delivered then
            e.delivered := true;
            e.delivered_quality := c.quality;
          elsif c.quality > e.delivered_quality then
            e.delivered_quality := c.quality;
          end;
        end;
      end;
    end;
    if c.kept then
      if is_owner(c.slot, c.pair, t) then
        s := c.slot;
        p := c.pair;
        alias e: slots[s].entry[p] do
          e.state := complete;
          undefine e.owner;
          e.garbage := false;
          e.completed := true;
          e.completed_quality := e.quality;
        end;
        if forall o: pair_t do slots[s].entry[o].state = complete & slots[s].entry[o].quality = 3 end then
          close_slot(s);
        end;
      end;
    end;
  end;
  end_copy(t, false);
end;

procedure inconsistent_status(t: track_t);
begin
  cancel_copy(t, !status_cancel_missing, true);
  end_copy(t, true);
end;

-- a slot f is offered to a header only while it is free or no slot is free
function slot_offer(f: slot_t): boolean;
begin
  return slots[f].state = free | !exists s: slot_t do slots[s].state = free end;
end;

procedure start_drain(s: slot_t);
begin
  slots[s].state := draining;
  undefine slots[s].first;
  for o: slot_t do
    if slots[o].state = closed then
      slots[o].first := true;
    end;
  end;
end;

function drain_ready(s: slot_t): boolean;
begin
  return slots[s].state = closed & slots[s].first
         & forall o: slot_t do slots[o].state != draining end;
end;

startstate
begin
  opened := false;
  undefine last_opened;
  remembered := false;
  undefine remembered_number;
  undefine remembered_track;
  skip_counted := false;
  tape_closed := false;
  for t: track_t do
    end_copy(t, true);
  end;
  for s: slot_t do
    undefine slots[s];
    slots[s].state := free;
  end;
end;

-- tape

ruleset step: 1..2 do
  rule "tape moves on"
    (!opened | distance(0, behind(last_opened, step)) <= tape_lead)
    & forall s: slot_t do slots[s].state != open | distance(0, behind(slots[s].number, step)) <= tape_lead end
  ==>
  begin
    tape_closed := false;
    if opened then
      last_opened := behind(last_opened, step);
    end;
    if remembered then
      remembered_number := behind(remembered_number, step);
    end;
    for s: slot_t do
      if slots[s].state = open then
        slots[s].number := behind(slots[s].number, step);
      end;
    end;
  end;
end;

-- link words

ruleset t: track_t; f: slot_t; p: pair_t; q: 1..3 do
  rule "header"
    contexts[t].position = at_header & slot_offer(f)
  ==>
  begin
    header(t, 0, p, q, f, false);
  end;
end;

ruleset t: track_t do
  rule "header with a bad CRC"
    contexts[t].position = at_header
  ==>
  begin
    end_copy(t, true);
  end;
end;

-- a hunting context that locks onto payload takes a random number, and only
-- numbers two or more ahead can do harm
ruleset t: track_t; f: slot_t; p: pair_t; ahead: 2..3 do
  rule "false header"
    contexts[t].position = at_header & contexts[t].hunting & slot_offer(f)
    & !(remembered & remembered_number = ahead)
  ==>
  begin
    header(t, ahead, p, 3, f, true);
  end;
end;

ruleset t: track_t do
  rule "payload word"
    contexts[t].position = at_payload
  ==>
  begin
    payload_word(t);
  end;

  rule "words lost"
    contexts[t].position = at_payload & !contexts[t].slipped
  ==>
  begin
    contexts[t].slipped := true;
  end;

  rule "consistent status"
    contexts[t].position = at_status & !contexts[t].slipped
  ==>
  begin
    consistent_status(t);
  end;

  rule "inconsistent status"
    contexts[t].position = at_status
  ==>
  begin
    inconsistent_status(t);
  end;
end;

rule "link reset"
  true
==>
begin
  for t: track_t do
    cancel_copy(t, true, check_reset_restore);
    end_copy(t, true);
  end;
end;

-- close, drain and reuse

ruleset s: slot_t do
  rule "close timer expires"
    slots[s].state = open & slots[s].timer
  ==>
  begin
    close_slot(s);
  end;

  rule "drain starts"
    drain_ready(s)
  ==>
  begin
    start_drain(s);
  end;

  rule "last beat leaves"
    slots[s].state = draining
  ==>
  begin
    slots[s].state := free;
  end;
end;

rule "flush"
  exists s: slot_t do slots[s].state = open end
==>
begin
  close_all_open();
end;

-- progress, shown by a path that the rules above allow: a flush closes the
-- open slots, both drain, and every track sends a header of the tape's
-- number; it starts between pairs, which every state reaches by its status
-- words
rule "the window can reach the tape"
  forall t: track_t do contexts[t].position = at_header end
==>
var
  saved_opened: boolean;
  saved_last: number_t;
  saved_remembered: boolean;
  saved_number: number_t;
  saved_track: track_t;
  saved_skip: boolean;
  saved_closed: boolean;
  saved_contexts: array [track_t] of context_t;
  saved_slots: array [slot_t] of slot_record_t;
  f: slot_t;
  p: pair_t;
begin
  saved_opened := opened;
  if opened then
    saved_last := last_opened;
  end;
  saved_remembered := remembered;
  if remembered then
    saved_number := remembered_number;
    saved_track := remembered_track;
  end;
  saved_skip := skip_counted;
  saved_closed := tape_closed;
  saved_contexts := contexts;
  saved_slots := slots;

  if exists s: slot_t do slots[s].state = open end then
    close_all_open();
  end;
  for i := 1 to slot_count do
    for s: slot_t do
      if drain_ready(s) then
        start_drain(s);
      end;
      if slots[s].state = draining then
        slots[s].state := free;
      end;
    end;
  end;
  assert forall s: slot_t do slots[s].state = free end "a closed slot never comes free";

  for t: track_t do
    for s: slot_t do
      if slots[s].state = free | isundefined(f) then
        f := s;
      end;
    end;
    for o: pair_t do
      p := o;
    end;
    header(t, 0, p, 1, f, false);
  end;
  assert opened & last_opened = 0 "the window never opens the tape's number";

  opened := saved_opened;
  undefine last_opened;
  if opened then
    last_opened := saved_last;
  end;
  remembered := saved_remembered;
  undefine remembered_number;
  undefine remembered_track;
  if remembered then
    remembered_number := saved_number;
    remembered_track := saved_track;
  end;
  skip_counted := saved_skip;
  tape_closed := saved_closed;
  contexts := saved_contexts;
  slots := saved_slots;
end;

-- ownership

invariant "an owned entry is receiving for its live copy"
  forall t: track_t do
    contexts[t].owns ->
      (contexts[t].kept
       & slots[contexts[t].slot].state = open
       & slots[contexts[t].slot].entry[contexts[t].pair].state = receiving
       & slots[contexts[t].slot].entry[contexts[t].pair].owner = t)
  end;

invariant "a receiving entry has a live owner"
  forall s: slot_t do forall p: pair_t do
    (slots[s].state = open & slots[s].entry[p].state = receiving) ->
      (contexts[slots[s].entry[p].owner].owns
       & contexts[slots[s].entry[p].owner].slot = s
       & contexts[slots[s].entry[p].owner].pair = p)
  end end;

-- data

invariant "the kept copy is the best completed copy"
  forall s: slot_t do forall p: pair_t do
    slots[s].state = open ->
      (slots[s].entry[p].state = missing -> !slots[s].entry[p].completed)
      & (slots[s].entry[p].state = complete ->
           (slots[s].entry[p].completed
            & slots[s].entry[p].quality = slots[s].entry[p].completed_quality))
      & ((slots[s].entry[p].state = receiving & slots[s].entry[p].completed) ->
           slots[s].entry[p].quality > slots[s].entry[p].completed_quality)
  end end;

-- window

invariant "the window never runs ahead of the tape"
  opened -> distance(0, last_opened) <= tape_lead;
