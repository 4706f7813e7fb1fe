-- FAULT puts back the unfixed version of one rule:
-- 0 fixed design, 1 ninth update dropped, 5 aborted rewalk repeated at once,
-- 6 drain pops past an older book-bound update of its instrument
const
  FAULT : 0;
  INSTRUMENTS : 2;
  SLOTS : 2;
  DEPTH : 2;
  SPILL : 1;
  SEQUENCES : 3;
  INBOX : 3 * INSTRUMENTS;
  BOOK_FIFO : 1;

type
  instrument_t : 0..INSTRUMENTS-1;
  slot_t : 0..SLOTS-1;
  sequence_t : 0..SEQUENCES-1;
  depth_t : 0..DEPTH;
  spill_t : 0..SPILL;

  slot_state_t : enum { FROZEN, WALKED, DRAINING };

  slot_rec : record
    state : slot_state_t;
    instrument : instrument_t;
    rewalk : boolean;
    overflowed : boolean;
    count : depth_t;
    queue : array [0..DEPTH-1] of sequence_t;
    spilled : spill_t;
    spill : array [0..SPILL-1] of sequence_t;
  end;

  kind_t : enum { FREEZE, FROZEN_ACK, OVERFLOW, DRAIN, DRAINED };

  message_t : record
    kind : kind_t;
    instrument : instrument_t;
    slot : slot_t;
    sequence : sequence_t;
  end;

  inbox_t : record
    count : 0..INBOX;
    entries : array [0..INBOX-1] of message_t;
  end;

  book_entry_t : record
    instrument : instrument_t;
    sequence : sequence_t;
  end;

  book_fifo_t : record
    count : 0..BOOK_FIFO;
    entries : array [0..BOOK_FIFO-1] of book_entry_t;
  end;

  ahead_phase_t : enum { WAIT_FROZEN, READY };

  walk_rec : record
    instrument : instrument_t;
    slot : slot_t;
    rewalk : boolean;
    header_sequence : sequence_t;
  end;

  rewalk_when_t : enum { NEXT_WALK, AFTER_ONE };

var
  -- steer tables
  slots : array [slot_t] of slot_rec;
  last_sequence : array [instrument_t] of sequence_t;

  -- bank, book and replay order
  book : array [instrument_t] of sequence_t;
  ingest_fifo : book_fifo_t;
  drain_fifo : book_fifo_t;

  -- units
  steer_inbox : inbox_t;
  walker_inbox : inbox_t;
  drain_inbox : inbox_t;

  -- walker
  ahead_phase : ahead_phase_t;
  ahead : walk_rec;
  current : walk_rec;
  draining : array [instrument_t] of boolean;
  next_scheduled : instrument_t;
  rewalk_flag : array [instrument_t] of boolean;
  rewalk_instrument : instrument_t;
  rewalk_when : rewalk_when_t;
  others_since_abort : 0..1;

  -- snapshot stream
  snap_ready : boolean;
  aborted_rewalk : array [instrument_t] of boolean;
  other_walk_since : array [instrument_t] of boolean;

function slot_of(i : instrument_t) : slot_t;
begin
  for s : slot_t do
    if !isundefined(slots[s].state) & slots[s].instrument = i then
      return s;
    end;
  end;
  error "no slot holds the instrument";
end;

function frozen(i : instrument_t) : boolean;
begin
  for s : slot_t do
    if !isundefined(slots[s].state) & slots[s].instrument = i then
      return true;
    end;
  end;
  return false;
end;

function free_slot() : boolean;
begin
  for s : slot_t do
    if isundefined(slots[s].state) then
      return true;
    end;
  end;
  return false;
end;

function in_fifo(f : book_fifo_t; i : instrument_t) : boolean;
begin
  for e := 0 to BOOK_FIFO-1 do
    if e < f.count then
      if f.entries[e].instrument = i then
        return true;
      end;
    end;
  end;
  return false;
end;

function rewalk_due() : boolean;
begin
  return !isundefined(rewalk_instrument) &
    (rewalk_when = NEXT_WALK | rewalk_when = AFTER_ONE & others_since_abort = 1);
end;

function next_instrument() : instrument_t;
begin
  if rewalk_due() then
    return rewalk_instrument;
  end;
  return next_scheduled;
end;

procedure send(var box : inbox_t; kind : kind_t; i : instrument_t; s : slot_t; q : sequence_t);
begin
  assert box.count < INBOX "inbox overflow";
  box.entries[box.count].kind := kind;
  box.entries[box.count].instrument := i;
  box.entries[box.count].slot := s;
  box.entries[box.count].sequence := q;
  box.count := box.count + 1;
end;

procedure pop_inbox(var box : inbox_t);
begin
  for e := 0 to INBOX-1 do
    if e + 1 < box.count then
      box.entries[e] := box.entries[e + 1];
    end;
  end;
  box.count := box.count - 1;
  undefine box.entries[box.count];
end;

procedure push_fifo(var f : book_fifo_t; i : instrument_t; q : sequence_t);
begin
  assert f.count < BOOK_FIFO "book fifo overflow";
  f.entries[f.count].instrument := i;
  f.entries[f.count].sequence := q;
  f.count := f.count + 1;
end;

procedure apply_head(var f : book_fifo_t);
var i : instrument_t;
begin
  i := f.entries[0].instrument;
  assert f.entries[0].sequence = (book[i] + 1) % SEQUENCES "update lost or applied out of order";
  book[i] := f.entries[0].sequence;
  for e := 0 to BOOK_FIFO-1 do
    if e + 1 < f.count then
      f.entries[e] := f.entries[e + 1];
    end;
  end;
  f.count := f.count - 1;
  undefine f.entries[f.count];
end;

procedure release_slot(s : slot_t);
begin
  undefine slots[s];
end;

procedure check_walk_start(i : instrument_t);
begin
  if aborted_rewalk[i] then
    assert other_walk_since[i] "aborted rewalk repeated before another walk";
  end;
  aborted_rewalk[i] := false;
  for k : instrument_t do
    other_walk_since[k] := k != i;
  end;
end;

-- one rewalk at a time is taken out of schedule order, any other waits for its normal place
procedure mark_rewalk(i : instrument_t; when : rewalk_when_t);
begin
  rewalk_flag[i] := true;
  if isundefined(rewalk_instrument) then
    rewalk_instrument := i;
    rewalk_when := when;
    others_since_abort := 0;
  end;
end;

startstate
begin
  undefine slots;
  for i : instrument_t do
    last_sequence[i] := 0;
    book[i] := 0;
    draining[i] := false;
    rewalk_flag[i] := false;
  end;
  ingest_fifo.count := 0;
  undefine ingest_fifo.entries;
  drain_fifo.count := 0;
  undefine drain_fifo.entries;
  steer_inbox.count := 0;
  undefine steer_inbox.entries;
  walker_inbox.count := 0;
  undefine walker_inbox.entries;
  drain_inbox.count := 0;
  undefine drain_inbox.entries;
  undefine ahead_phase;
  undefine ahead;
  undefine current;
  next_scheduled := 0;
  undefine rewalk_instrument;
  undefine rewalk_when;
  others_since_abort := 0;
  snap_ready := true;
  for i : instrument_t do
    aborted_rewalk[i] := false;
    other_walk_since[i] := false;
  end;
end;

-- consumer
rule "consumer changes snap_ready"
  true
==>
begin
  snap_ready := !snap_ready;
end;

-- ingest and steer
ruleset i : instrument_t do
  rule "update"
    (!frozen(i) & ingest_fifo.count < BOOK_FIFO) |
    (frozen(i) &
      (slots[slot_of(i)].count < DEPTH & slots[slot_of(i)].spilled = 0 |
       slots[slot_of(i)].spilled < SPILL &
         !(slots[slot_of(i)].rewalk & slots[slot_of(i)].state = WALKED & snap_ready)))
  ==>
  var s : slot_t;
      q : sequence_t;
  begin
    q := (last_sequence[i] + 1) % SEQUENCES;
    last_sequence[i] := q;
    if !frozen(i) then
      push_fifo(ingest_fifo, i, q);
    else
      s := slot_of(i);
      alias slot : slots[s] do
        if slot.count < DEPTH & slot.spilled = 0 then
          slot.queue[slot.count] := q;
          slot.count := slot.count + 1;
        else
          if FAULT != 1 then
            slot.spill[slot.spilled] := q;
            slot.spilled := slot.spilled + 1;
          end;
          if !slot.overflowed & slot.state != DRAINING then
            slot.overflowed := true;
            send(walker_inbox, OVERFLOW, i, s, 0);
          end;
        end;
      end;
    end;
  end;
end;

ruleset s : slot_t do
  rule "spill moves into the queue"
    !isundefined(slots[s].state) & slots[s].spilled > 0 & slots[s].count < DEPTH
  ==>
  begin
    alias slot : slots[s] do
      slot.queue[slot.count] := slot.spill[0];
      slot.count := slot.count + 1;
      for e := 0 to SPILL-1 do
        if e + 1 < slot.spilled then
          slot.spill[e] := slot.spill[e + 1];
        end;
      end;
      slot.spilled := slot.spilled - 1;
      undefine slot.spill[slot.spilled];
    end;
  end;
end;

rule "steer takes a message"
  steer_inbox.count > 0
==>
var m : message_t;
    s : slot_t;
    found : boolean;
begin
  m := steer_inbox.entries[0];
  pop_inbox(steer_inbox);
  switch m.kind
  case FREEZE:
    if frozen(m.instrument) then
      error "freeze of an instrument that holds a slot";
    end;
    found := false;
    for t : slot_t do
      if !found & isundefined(slots[t].state) then
        found := true;
        s := t;
      end;
    end;
    assert found "freeze without a free slot";
    slots[s].state := FROZEN;
    slots[s].instrument := m.instrument;
    slots[s].rewalk := false;
    slots[s].overflowed := false;
    slots[s].count := 0;
    slots[s].spilled := 0;
    send(walker_inbox, FROZEN_ACK, m.instrument, s, last_sequence[m.instrument]);
  else
    error "steer: unexpected message";
  endswitch;
end;

-- walker
rule "walker freezes the next instrument"
  isundefined(ahead_phase) & snap_ready & free_slot() & steer_inbox.count = 0 &
  !draining[next_instrument()] &
  (isundefined(current.instrument) | current.instrument != next_instrument())
==>
var j : instrument_t;
begin
  j := next_instrument();
  check_walk_start(j);
  if !isundefined(rewalk_instrument) & rewalk_when = AFTER_ONE & j != rewalk_instrument then
    others_since_abort := 1;
  end;
  ahead.instrument := j;
  ahead.rewalk := rewalk_flag[j];
  rewalk_flag[j] := false;
  if !isundefined(rewalk_instrument) & rewalk_instrument = j then
    undefine rewalk_instrument;
    undefine rewalk_when;
    others_since_abort := 0;
  end;
  if next_scheduled = j then
    next_scheduled := (next_scheduled + 1) % INSTRUMENTS;
  end;
  ahead_phase := WAIT_FROZEN;
  send(steer_inbox, FREEZE, j, 0, 0);
end;

rule "walker sends the header"
  !isundefined(ahead_phase) & ahead_phase = READY & isundefined(current.instrument) & snap_ready
==>
begin
  current := ahead;
  undefine ahead;
  undefine ahead_phase;
  slots[current.slot].state := WALKED;
  slots[current.slot].rewalk := current.rewalk;
end;

-- the read waits until no earlier book-bound update of the instrument is ahead of its bank
rule "walker reads the book and sends the data"
  !isundefined(current.instrument) & snap_ready &
  !in_fifo(ingest_fifo, current.instrument) & !in_fifo(drain_fifo, current.instrument)
==>
begin
  assert book[current.instrument] = current.header_sequence "snapshot differs from the book at its header sequence";
  draining[current.instrument] := true;
  send(drain_inbox, DRAIN, current.instrument, current.slot, 0);
  undefine current;
end;

rule "walker takes a message"
  walker_inbox.count > 0
==>
var m : message_t;
begin
  m := walker_inbox.entries[0];
  pop_inbox(walker_inbox);
  switch m.kind
  case FROZEN_ACK:
    if isundefined(ahead_phase) | ahead_phase != WAIT_FROZEN | ahead.instrument != m.instrument then
      error "walker: freeze acknowledge without a freeze";
    end;
    ahead_phase := READY;
    ahead.slot := m.slot;
    ahead.header_sequence := m.sequence;

  case OVERFLOW:
    if !isundefined(current.instrument) & current.instrument = m.instrument & current.slot = m.slot then
      -- header sent, so the snapshot ends with an abort beat
      if current.rewalk then
        if FAULT = 5 then
          mark_rewalk(m.instrument, NEXT_WALK);
        else
          mark_rewalk(m.instrument, AFTER_ONE);
        end;

        aborted_rewalk[m.instrument] := true;

        -- an instrument already frozen ahead is the other walk that must come first
        if !isundefined(ahead_phase) & rewalk_instrument = m.instrument then
          others_since_abort := 1;
        end;
      else
        mark_rewalk(m.instrument, NEXT_WALK);
      end;
      draining[m.instrument] := true;
      send(drain_inbox, DRAIN, m.instrument, m.slot, 0);
      undefine current;
    elsif !isundefined(ahead_phase) & ahead.instrument = m.instrument &
          (ahead_phase = WAIT_FROZEN | ahead.slot = m.slot) then
      -- before the header nothing is sent
      if ahead_phase = WAIT_FROZEN then
        error "walker: overflow before the freeze acknowledge";
      end;
      rewalk_flag[m.instrument] := true;
      draining[m.instrument] := true;
      send(drain_inbox, DRAIN, m.instrument, m.slot, 0);
      undefine ahead;
      undefine ahead_phase;
    elsif draining[m.instrument] then
      -- the last data beat has gone, so the snapshot stands
    else
      error "walker: overflow of an instrument it does not hold";
    end;

  case DRAINED:
    if !draining[m.instrument] then
      error "walker: drain end of an instrument not draining";
    end;
    draining[m.instrument] := false;
  else
    error "walker: unexpected message";
  endswitch;
end;

-- drain
rule "drain takes a message"
  drain_inbox.count > 0
==>
var m : message_t;
begin
  m := drain_inbox.entries[0];
  pop_inbox(drain_inbox);
  switch m.kind
  case DRAIN:
    if isundefined(slots[m.slot].state) | slots[m.slot].instrument != m.instrument |
       slots[m.slot].state = DRAINING then
      error "drain: drain request for a slot not frozen";
    end;
    slots[m.slot].state := DRAINING;
  else
    error "drain: unexpected message";
  endswitch;
end;

-- drained deltas must not overtake an older book-bound update of the same instrument
ruleset s : slot_t do
  rule "drain pops a delta"
    !isundefined(slots[s].state) & slots[s].state = DRAINING & slots[s].count > 0 &
    drain_fifo.count < BOOK_FIFO & (FAULT = 6 | !in_fifo(ingest_fifo, slots[s].instrument))
  ==>
  begin
    alias slot : slots[s] do
      push_fifo(drain_fifo, slot.instrument, slot.queue[0]);
      for e := 0 to DEPTH-1 do
        if e + 1 < slot.count then
          slot.queue[e] := slot.queue[e + 1];
        end;
      end;
      slot.count := slot.count - 1;
      undefine slot.queue[slot.count];
    end;
  end;

  rule "drain unfreezes"
    !isundefined(slots[s].state) & slots[s].state = DRAINING & slots[s].count = 0 & slots[s].spilled = 0
  ==>
  begin
    send(walker_inbox, DRAINED, slots[s].instrument, s, 0);
    release_slot(s);
  end;
end;

-- bank engine: drained deltas enter ahead of ingest
rule "bank applies a drained delta"
  drain_fifo.count > 0
==>
begin
  apply_head(drain_fifo);
end;

rule "bank applies an ingest update"
  ingest_fifo.count > 0 & drain_fifo.count = 0
==>
begin
  apply_head(ingest_fifo);
end;

-- ownership
invariant "an instrument holds at most one slot"
  forall s : slot_t do forall t : slot_t do
    s = t | isundefined(slots[s].state) | isundefined(slots[t].state) |
    slots[s].instrument != slots[t].instrument
  end end;

invariant "walker holds an instrument once"
  isundefined(current.instrument) | isundefined(ahead_phase) | current.instrument != ahead.instrument;

invariant "a walked instrument is frozen"
  (isundefined(current.instrument) | frozen(current.instrument)) &
  (isundefined(ahead_phase) | ahead_phase = WAIT_FROZEN | frozen(ahead.instrument));

-- data
invariant "book equals every accepted update once the instrument is idle"
  forall i : instrument_t do
    frozen(i) | in_fifo(ingest_fifo, i) | in_fifo(drain_fifo, i) | book[i] = last_sequence[i]
  end;

-- order and progress
liveness "every freeze ends and the walker is free"
  isundefined(current.instrument) & isundefined(ahead_phase) &
  forall s : slot_t do isundefined(slots[s].state) end;
