const
  track_count: 2;
  pair_count: 2;
  slot_count: 2;

  -- numbers modulo 8, newer when 1 to 3 ahead, kept relative to the tape
  number_count: 8;
  newer_limit: 3;
  tape_lead: 2;

  -- headers that the link delivers in one run
  header_budget: 3;

  -- idle cycles in which every write and drain must finish
  quiet_cycles: 24;

  -- a false value gives back the rule as first written
  p2_bypass_full: true;
  p2_writes_kept_only: true;
  drain_waits_for_pipeline: true;
  written_drops_saved: true;

  -- a false value marks the entry from the payload write register, a cycle
  -- after the ownership check
  mark_in_p1: true;

type
  track_t: scalarset(track_count);
  pair_t: scalarset(pair_count);
  slot_t: scalarset(slot_count);
  number_t: 0..number_count - 1;
  quality_t: 1..3;

  data_t: enum { data_stale, data_clean, data_cw0 };
  flags_t: enum { flags_stale, flags_none, flags_cw0, flags_all };
  kind_t: enum { word_none, word_header, word_payload, word_status };
  entry_state_t: enum { missing, receiving, complete };
  slot_state_t: enum { free, open, closed, draining };

  entry_t: record
    state: entry_state_t;
    quality: quality_t;
    owner: track_t;
    saved: boolean;
    saved_quality: quality_t;
    overwritten: boolean;
    completed: boolean;
    completed_quality: quality_t;
  end;

  slot_record_t: record
    state: slot_state_t;
    number: number_t;
    first: boolean;
    drained: boolean;
    entry: array [pair_t] of entry_t;
    close_rows: array [pair_t] of boolean;
    flags: array [pair_t] of flags_t;
    data: array [pair_t] of data_t;
  end;

  context_t: record
    next: kind_t;
    errors: data_t;
    pair: pair_t;
    kept: boolean;
    slot: slot_t;
    owns: boolean;
  end;

  fifo_word_t: record
    valid: boolean;
    track: track_t;
    kind: kind_t;
    number: number_t;
    pair: pair_t;
    quality: quality_t;
    consistent: boolean;
  end;

  candidate_t: record
    valid: boolean;
    track: track_t;
    number: number_t;
    pair: pair_t;
    quality: quality_t;
  end;

  write_t: record
    valid: boolean;
    slot: slot_t;
    pair: pair_t;
    data: data_t;
  end;

  event_t: record
    valid: boolean;
    slot: slot_t;
    pair: pair_t;
    flags: flags_t;
    busy: boolean;
  end;

  input_t: record
    kind: kind_t;
    track: track_t;
    pair: pair_t;
    quality: quality_t;
    consistent: boolean;
    offer: slot_t;
  end;

  state_t: record
    headers_left: 0..header_budget;
    opened: boolean;
    last_opened: number_t;
    flush: boolean;
    tape_closed: boolean;
    contexts: array [track_t] of context_t;
    slots: array [slot_t] of slot_record_t;
    fifo: fifo_word_t;
    candidate: candidate_t;
    write: write_t;
    mapper: write_t;
    queue: array [pair_t] of write_t;
    event: event_t;
    active: event_t;
  end;

var
  now: state_t;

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

function covered(d: data_t; f: flags_t): boolean;
begin
  switch f
    case flags_all: return true;
    case flags_stale: return false;
    case flags_none: return d = data_clean;
    case flags_cw0: return d = data_clean | d = data_cw0;
  end;
end;

function copy_data(q: quality_t): data_t;
begin
  if q = 1 then
    return data_cw0;
  end;
  return data_clean;
end;

function copy_flags(d: data_t): flags_t;
begin
  if d = data_cw0 then
    return flags_cw0;
  end;
  return flags_none;
end;

-- idle records

procedure clear_write(var w: write_t);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_event(var e: event_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.state := missing;
  e.saved := false;
  e.overwritten := false;
  e.completed := false;
end;

-- a write of a later copy lands on the saved copy's words, which leaves no
-- complete copy to return to
procedure drop_saved(var e: entry_t);
begin
  e.saved := false;
  undefine e.saved_quality;
  e.overwritten := false;
  e.completed := false;
  undefine e.completed_quality;
end;

procedure overwrite(var e: entry_t);
begin
  if written_drops_saved & mark_in_p1 then
    drop_saved(e);
  else
    e.overwritten := true;
  end;
end;

-- a cancelled copy gives the entry back to the last complete copy, if any
procedure cancel_entry(var e: entry_t; allow_restore: boolean);
begin
  if e.saved & allow_restore then
    assert !e.overwritten "restored flags cover words of a cut copy";
    e.state := complete;
    e.quality := e.saved_quality;
  else
    e.state := missing;
    undefine e.quality;
    if !allow_restore then
      e.completed := false;
      undefine e.completed_quality;
    end;
  end;
  undefine e.owner;
  e.saved := false;
  undefine e.saved_quality;
  e.overwritten := false;
end;

-- pending work of one slot after P1

function queued_for(st: state_t; s: slot_t): boolean;
begin
  return (exists b: pair_t do st.queue[b].valid & st.queue[b].slot = s end)
         | (st.active.valid & st.active.slot = s)
         | (exists p: pair_t do st.slots[s].close_rows[p] end);
end;

function in_flight_for(st: state_t; s: slot_t): boolean;
begin
  return queued_for(st, s)
         | (st.write.valid & st.write.slot = s)
         | (st.mapper.valid & st.mapper.slot = s)
         | (st.event.valid & st.event.slot = s);
end;

procedure check_landing(st: state_t; s: slot_t);
begin
  assert st.slots[s].state = open | st.slots[s].state = closed "a write lands in a slot that is draining or free";
end;

-- both ready signals come from registers
function stalled(): boolean;
begin
  return (now.write.valid & now.mapper.valid)
         | (now.event.valid & now.active.valid & now.active.busy);
end;

-- one core clock cycle; the input holds the link word, if any, and the slot
-- that an opening header takes
procedure cycle(var input: input_t);
var
  nxt: state_t;
  stall: boolean;
  p2_active: boolean;
  p2_found: boolean;
  p2_slot: slot_t;
  p2_keep: boolean;
  p2_write: boolean;
  p2_entry: entry_t;
  p2_opens: boolean;
  slot_open: boolean;
  p1_write: boolean;
  p1_mark: boolean;
  p1_slot: slot_t;
  p1_pair: pair_t;
  p1_entry: entry_t;
  accept_kept: boolean;
  accept_slot: slot_t;
  accept_pair: pair_t;
  seen: entry_t;
  owner_ok: boolean;
  closing: array [slot_t] of boolean;
  pending: boolean;
  row_written: boolean;
  reading: boolean;
  wt: track_t;
  f: slot_t;
begin
  f := input.offer;
  nxt := now;
  stall := stalled();
  p2_active := false;
  p2_found := false;
  p2_keep := false;
  p2_write := false;
  p2_opens := false;
  p1_write := false;
  p1_mark := false;
  for s: slot_t do
    closing[s] := false;
  end;

  -- the drain reads every pair of its slot in one cycle, ahead of the
  -- queue writes, and the last beat leaves in the next
  reading := false;
  for s: slot_t do
    if now.slots[s].state = draining then
      if now.slots[s].drained then
        nxt.slots[s].state := free;
        undefine nxt.slots[s].drained;
        for b: pair_t do
          nxt.slots[s].flags[b] := flags_stale;
          nxt.slots[s].data[b] := data_stale;
        end;
      else
        for b: pair_t do
          assert now.slots[s].flags[b] != flags_stale "drain reads stale flags";
          assert covered(now.slots[s].data[b], now.slots[s].flags[b]) "drain reads errors that its flags miss";
        end;
        nxt.slots[s].drained := true;
        reading := true;
      end;
    end;
  end;

  -- bank writes
  for b: pair_t do
    if now.queue[b].valid & !reading then
      check_landing(now, now.queue[b].slot);
      nxt.slots[now.queue[b].slot].data[b] := now.queue[b].data;
      clear_write(nxt.queue[b]);
    end;
  end;

  -- mapper to bank queue
  if now.mapper.valid then
    if !nxt.queue[now.mapper.pair].valid then
      nxt.queue[now.mapper.pair] := now.mapper;
      clear_write(nxt.mapper);
    end;
  end;
  if now.write.valid & !now.mapper.valid then
    nxt.mapper := now.write;
    clear_write(nxt.write);
  end;

  -- erasure mapper, two cycles an event, then close rows
  if now.active.valid then
    if now.active.busy then
      nxt.active.busy := false;
    else
      check_landing(now, now.active.slot);
      nxt.slots[now.active.slot].flags[now.active.pair] := now.active.flags;
      clear_event(nxt.active);
    end;
  end;
  if now.event.valid & (!now.active.valid | !now.active.busy) then
    nxt.active := now.event;
    nxt.active.busy := true;
    clear_event(nxt.event);
  end;
  if !now.active.valid & !now.event.valid then
    row_written := false;
    for s: slot_t do
      for b: pair_t do
        if now.slots[s].close_rows[b] & !row_written then
          check_landing(now, s);
          nxt.slots[s].flags[b] := flags_all;
          nxt.slots[s].close_rows[b] := false;
          row_written := true;
        end;
      end;
    end;
  end;

  -- P2: window decision and directory read-modify-write
  if !stall & now.candidate.valid then
    alias h: now.candidate do
      p2_active := true;
      for s: slot_t do
        if now.slots[s].state = open & now.slots[s].number = h.number then
          p2_found := true;
          p2_slot := s;
        end;
      end;
      if p2_found then
        -- rule 1
      elsif !now.opened | distance(h.number, now.last_opened) = 1 then
        if now.slots[f].state = free then
          p2_found := true;
          p2_slot := f;
        end;
      elsif newer(h.number, now.last_opened) then
        for s: slot_t do
          if now.slots[s].state = open then
            closing[s] := true;
          end;
        end;
        if now.slots[f].state = free then
          p2_found := true;
          p2_slot := f;
        end;
      end;

      if p2_found & now.slots[p2_slot].state = free then
        p2_opens := true;
        nxt.opened := true;
        nxt.last_opened := h.number;
        assert h.number != 0 | !now.tape_closed "a closed sub data set opens again";
        nxt.slots[p2_slot].state := open;
        nxt.slots[p2_slot].number := h.number;
        undefine nxt.slots[p2_slot].first;
        undefine nxt.slots[p2_slot].drained;
        for b: pair_t do
          clear_entry(nxt.slots[p2_slot].entry[b]);
        end;
        clear_entry(p2_entry);
      elsif p2_found then
        p2_entry := now.slots[p2_slot].entry[h.pair];
      end;

      if p2_found then
        switch p2_entry.state
          case missing:
            p2_keep := true;
          case receiving:
            p2_keep := h.quality > p2_entry.quality;
            if p2_keep then
              nxt.contexts[p2_entry.owner].owns := false;
            end;
          case complete:
            p2_keep := h.quality > p2_entry.quality;
            if p2_keep then
              p2_entry.saved := true;
              p2_entry.saved_quality := p2_entry.quality;
              p2_entry.overwritten := false;
            end;
        end;
        if p2_keep then
          p2_entry.state := receiving;
          p2_entry.quality := h.quality;
          p2_entry.owner := h.track;
          nxt.contexts[h.track].owns := true;
        end;
        p2_write := p2_keep | !p2_writes_kept_only;
      end;

      nxt.contexts[h.track].kept := p2_keep;
      if p2_keep then
        nxt.contexts[h.track].slot := p2_slot;
      else
        undefine nxt.contexts[h.track].slot;
      end;
      undefine nxt.candidate;
      nxt.candidate.valid := false;
    end;
  end;

  -- P1: context, ownership check with the bypass from P2
  if !stall & now.fifo.valid then
    alias w: now.fifo do
      wt := w.track;
      if w.kind = word_header then
        nxt.candidate.valid := true;
        nxt.candidate.track := wt;
        nxt.candidate.number := w.number;
        nxt.candidate.pair := w.pair;
        nxt.candidate.quality := w.quality;
        nxt.contexts[wt].pair := w.pair;
        nxt.contexts[wt].kept := false;
        undefine nxt.contexts[wt].slot;
      else
        if p2_bypass_full & p2_active & now.candidate.track = wt then
          accept_kept := p2_keep;
          if p2_keep then
            accept_slot := p2_slot;
          end;
          accept_pair := now.candidate.pair;
        else
          accept_kept := now.contexts[wt].kept;
          if accept_kept then
            accept_slot := now.contexts[wt].slot;
          end;
          accept_pair := now.contexts[wt].pair;
        end;

        owner_ok := false;
        if accept_kept then
          slot_open := now.slots[accept_slot].state = open;
          if p2_bypass_full then
            slot_open := (slot_open & !closing[accept_slot]) | (p2_opens & p2_slot = accept_slot);
          end;
          if p2_write & p2_slot = accept_slot & now.candidate.pair = accept_pair then
            seen := p2_entry;
          elsif p2_opens & p2_slot = accept_slot then
            seen := nxt.slots[accept_slot].entry[accept_pair];
          else
            seen := now.slots[accept_slot].entry[accept_pair];
          end;
          if slot_open & seen.state = receiving then
            owner_ok := seen.owner = wt;
          end;
        end;

        if w.kind = word_payload then
          if owner_ok then
            nxt.write.valid := true;
            nxt.write.slot := accept_slot;
            nxt.write.pair := accept_pair;
            nxt.write.data := now.contexts[wt].errors;
            if seen.saved then
              p1_write := true;
              p1_mark := true;
              p1_slot := accept_slot;
              p1_pair := accept_pair;
              p1_entry := seen;
              overwrite(p1_entry);
            end;
          end;
        else
          if owner_ok then
            p1_write := true;
            p1_slot := accept_slot;
            p1_pair := accept_pair;
            p1_entry := seen;
            if w.consistent then
              p1_entry.state := complete;
              undefine p1_entry.owner;
              p1_entry.completed := true;
              p1_entry.completed_quality := p1_entry.quality;
              p1_entry.saved := false;
              undefine p1_entry.saved_quality;
              p1_entry.overwritten := false;
              nxt.event.valid := true;
              nxt.event.slot := accept_slot;
              nxt.event.pair := accept_pair;
              nxt.event.flags := copy_flags(now.contexts[wt].errors);
              nxt.event.busy := false;
            else
              cancel_entry(p1_entry, false);
            end;
          end;
          nxt.contexts[wt].owns := false;
          nxt.contexts[wt].kept := false;
          undefine nxt.contexts[wt].slot;
          undefine nxt.contexts[wt].pair;
          undefine nxt.contexts[wt].errors;
        end;
      end;
    end;
  end;

  -- directory writes; P2 wins over P1 on one entry
  if p1_write then
    if !(p2_write & p2_slot = p1_slot & now.candidate.pair = p1_pair) then
      nxt.slots[p1_slot].entry[p1_pair] := p1_entry;
    end;
  end;
  if p2_write then
    -- the model's one payload word can follow its own header at once, which
    -- the chip's first write never does, so the write still counts
    if p1_mark & p2_slot = p1_slot & now.candidate.pair = p1_pair & p2_entry.saved then
      overwrite(p2_entry);
    end;
    nxt.slots[p2_slot].entry[now.candidate.pair] := p2_entry;
  end;
  if written_drops_saved & !mark_in_p1 & now.write.valid then
    if nxt.slots[now.write.slot].state = open then
      alias e: nxt.slots[now.write.slot].entry[now.write.pair] do
        if e.state = receiving & e.saved then
          drop_saved(e);
        end;
      end;
    end;
  end;

  -- closes: rule 1 on the registered entries, a flush
  for s: slot_t do
    if now.slots[s].state = open then
      if now.flush then
        closing[s] := true;
      end;
      if forall b: pair_t do now.slots[s].entry[b].state = complete & now.slots[s].entry[b].quality = 3 end then
        closing[s] := true;
      end;
    end;
  end;
  nxt.flush := false;

  -- a close takes the entries as this cycle leaves them
  for s: slot_t do
    if closing[s] then
      for b: pair_t do
        alias e: nxt.slots[s].entry[b] do
          if e.state = receiving then
            nxt.contexts[e.owner].owns := false;
            cancel_entry(e, true);
          end;
          nxt.slots[s].close_rows[b] := e.state = missing;
        end;
      end;
      nxt.slots[s].first := !exists o: slot_t do
        o != s & (now.slots[o].state = closed | (closing[o] & newer(now.slots[s].number, now.slots[o].number)))
      end;
      nxt.slots[s].state := closed;
      if now.slots[s].number = 0 then
        nxt.tape_closed := true;
      end;
      undefine nxt.slots[s].number;
      for b: pair_t do
        undefine nxt.slots[s].entry[b];
      end;
    end;
  end;

  -- drain start for the oldest closed slot
  for s: slot_t do
    if now.slots[s].state = closed & now.slots[s].first
       & !exists o: slot_t do now.slots[o].state = draining end then
      if drain_waits_for_pipeline then
        pending := in_flight_for(now, s);
      else
        pending := queued_for(now, s);
      end;
      if !pending then
        assert !in_flight_for(now, s) "drain starts with a write for its slot in flight";
        nxt.slots[s].state := draining;
        nxt.slots[s].drained := false;
        undefine nxt.slots[s].first;
        for o: slot_t do
          if o != s & nxt.slots[o].state = closed then
            nxt.slots[o].first := true;
          end;
        end;
      end;
    end;
  end;

  -- link word into the FIFO output register
  if !stall then
    undefine nxt.fifo;
    nxt.fifo.valid := false;
    if input.kind != word_none then
      alias t: input.track do
        nxt.fifo.valid := true;
        nxt.fifo.track := t;
        nxt.fifo.kind := input.kind;
        switch input.kind
          case word_header:
            nxt.headers_left := now.headers_left - 1;
            nxt.fifo.number := 0;
            nxt.fifo.pair := input.pair;
            nxt.fifo.quality := input.quality;
            nxt.contexts[t].errors := copy_data(input.quality);
            nxt.contexts[t].next := word_payload;
          case word_payload:
            nxt.contexts[t].next := word_status;
          case word_status:
            nxt.fifo.consistent := input.consistent;
            nxt.contexts[t].next := word_header;
          else
        end;
      end;
    end;
  end;

  now := nxt;
end;

startstate
begin
  undefine now;
  now.headers_left := header_budget;
  now.opened := false;
  now.flush := false;
  now.tape_closed := false;
  for t: track_t do
    now.contexts[t].next := word_header;
    now.contexts[t].kept := false;
    now.contexts[t].owns := false;
  end;
  for s: slot_t do
    now.slots[s].state := free;
    for b: pair_t do
      now.slots[s].close_rows[b] := false;
      now.slots[s].flags[b] := flags_stale;
      now.slots[s].data[b] := data_stale;
    end;
  end;
  now.fifo.valid := false;
  now.candidate.valid := false;
  now.write.valid := false;
  now.mapper.valid := false;
  for b: pair_t do
    now.queue[b].valid := false;
  end;
  now.event.valid := false;
  now.active.valid := false;
end;

-- clock

function slot_offer(f: slot_t): boolean;
begin
  return now.slots[f].state = free | !exists s: slot_t do now.slots[s].state = free end;
end;

ruleset f: slot_t do
  rule "cycle without a link word"
    slot_offer(f)
  ==>
  var
    input: input_t;
  begin
    undefine input;
    input.kind := word_none;
    input.offer := f;
    cycle(input);
  end;
end;

ruleset t: track_t; f: slot_t; p: pair_t; q: quality_t do
  rule "cycle with a header"
    !stalled() & now.contexts[t].next = word_header & slot_offer(f) & q != 2
    & now.headers_left > 0
  ==>
  var
    input: input_t;
  begin
    undefine input;
    input.kind := word_header;
    input.track := t;
    input.pair := p;
    input.quality := q;
    input.offer := f;
    cycle(input);
  end;
end;

ruleset t: track_t; f: slot_t do
  rule "cycle with a payload word"
    !stalled() & now.contexts[t].next = word_payload & slot_offer(f)
  ==>
  var
    input: input_t;
  begin
    undefine input;
    input.kind := word_payload;
    input.track := t;
    input.offer := f;
    cycle(input);
  end;
end;

ruleset t: track_t; f: slot_t; consistent: boolean do
  rule "cycle with a status word"
    !stalled() & now.contexts[t].next = word_status & slot_offer(f)
  ==>
  var
    input: input_t;
  begin
    undefine input;
    input.kind := word_status;
    input.track := t;
    input.consistent := consistent;
    input.offer := f;
    cycle(input);
  end;
end;

-- inputs that reach the front through registers

rule "flush written"
  !now.flush & exists s: slot_t do now.slots[s].state = open end
==>
begin
  now.flush := true;
end;


-- tape

ruleset step: 1..2 do
  rule "tape moves on"
    !(now.fifo.valid & now.fifo.kind = word_header) & !now.candidate.valid
    & (!now.opened | distance(0, behind(now.last_opened, step)) <= tape_lead)
    & forall s: slot_t do now.slots[s].state != open | distance(0, behind(now.slots[s].number, step)) <= tape_lead end
  ==>
  begin
    now.tape_closed := false;
    if now.opened then
      now.last_opened := behind(now.last_opened, step);
    end;
    for s: slot_t do
      if now.slots[s].state = open then
        now.slots[s].number := behind(now.slots[s].number, step);
      end;
    end;
    if now.fifo.valid & now.fifo.kind = word_header then
      now.fifo.number := behind(now.fifo.number, step);
    end;
    if now.candidate.valid then
      now.candidate.number := behind(now.candidate.number, step);
    end;
  end;
end;

-- ownership

invariant "an owned entry is receiving for its live copy"
  forall t: track_t do
    now.contexts[t].owns ->
      (now.contexts[t].kept
       & now.slots[now.contexts[t].slot].state = open
       & now.slots[now.contexts[t].slot].entry[now.contexts[t].pair].state = receiving
       & now.slots[now.contexts[t].slot].entry[now.contexts[t].pair].owner = t)
  end;

invariant "a receiving entry has a live owner"
  forall s: slot_t do forall b: pair_t do
    (now.slots[s].state = open & now.slots[s].entry[b].state = receiving) ->
      now.contexts[now.slots[s].entry[b].owner].owns
  end end;

-- data

invariant "the kept copy is the best completed copy"
  forall s: slot_t do forall b: pair_t do
    now.slots[s].state = open ->
      (now.slots[s].entry[b].state = missing -> !now.slots[s].entry[b].completed)
      & (now.slots[s].entry[b].state = complete ->
           (now.slots[s].entry[b].completed
            & now.slots[s].entry[b].quality = now.slots[s].entry[b].completed_quality))
      & ((now.slots[s].entry[b].state = receiving & now.slots[s].entry[b].completed) ->
           now.slots[s].entry[b].quality > now.slots[s].entry[b].completed_quality)
  end end;

-- progress, shown by running idle cycles on a copy of the state

function quiet(): boolean;
begin
  return !now.fifo.valid & !now.candidate.valid & !now.write.valid & !now.mapper.valid
         & !now.event.valid & !now.active.valid
         & (forall b: pair_t do !now.queue[b].valid end)
         & (forall s: slot_t do now.slots[s].state = free | now.slots[s].state = open end);
end;

-- checked once the link has delivered its last pair, to keep the run short
rule "idle cycles empty the pipeline"
  now.headers_left = 0 & !now.fifo.valid
  & forall t: track_t do now.contexts[t].next = word_header end
==>
var
  saved: state_t;
  input: input_t;
begin
  saved := now;
  undefine input;
  input.kind := word_none;
  for i := 1 to quiet_cycles do
    for s: slot_t do
      if now.slots[s].state = free | isundefined(input.offer) then
        input.offer := s;
      end;
    end;
    cycle(input);
  end;
  assert quiet() "the pipeline does not empty";
  now := saved;
end;
