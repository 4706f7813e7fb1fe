-- FAULT puts back the unfixed version of one rule:
-- 0 fixed design, 1 ninth update pushed over the first delta,
-- 2 first read waits only for the bank engine, 4 drain held to one cycle per two deltas,
-- 7 header snoops only book-bound sequence writes
const
  FAULT : 0;
  LEVELS : 2;
  DEPTH : 2;
  SPILL : 1;
  PENDING : 2;
  SEQUENCES : 3;
  OTHER_LEVELS : 1;
  FREEZE_CYCLE : 2;
  HEADER_CYCLE : 6;
  DRAIN_BOUND : 6;
  STALL_BOUND : 10;

type
  instrument_t : 0..1;
  level_t : 0..LEVELS-1;
  sequence_t : 0..SEQUENCES-1;
  depth_index_t : 0..DEPTH-1;
  depth_t : 0..DEPTH;
  spill_t : 0..SPILL;
  pending_t : 0..PENDING;

  update_t : record
    instrument : instrument_t;
    level : level_t;
    sequence : sequence_t;
  end;

  destination_t : enum { TO_BOOK, TO_QUEUE };

  dispatch_t : record
    update : update_t;
    destination : destination_t;
    slot : depth_index_t;
  end;

  delta_t : record
    level : level_t;
    sequence : sequence_t;
  end;

  freeze_t : enum { OPEN, FROZEN, WALKED, DRAINING };

  queue_t : record
    head : depth_index_t;
    count : depth_t;
    memory : array [depth_index_t] of delta_t;
    spilled : spill_t;
    spill : array [0..SPILL-1] of delta_t;
    next_drained : sequence_t;
  end;

  ahead_t : record
    instrument : instrument_t;
    cycle : 0..HEADER_CYCLE;
    header_sequence : sequence_t;
  end;

  current_t : record
    instrument : instrument_t;
    level : level_t;
  end;

var
  -- pipeline registers
  a0 : update_t;
  a1 : update_t;
  a2 : dispatch_t;

  -- bank engine
  pending_count : pending_t;
  pending : array [0..PENDING-1] of update_t;
  write_stage : update_t;
  engine_turn : boolean;
  book : array [instrument_t] of array [level_t] of sequence_t;

  -- steer tables
  freeze : array [instrument_t] of freeze_t;
  queues : array [instrument_t] of queue_t;
  last_sequence : array [instrument_t] of sequence_t;

  -- walker
  ahead : ahead_t;
  current : current_t;
  next_instrument : instrument_t;
  snapshot_reference : array [instrument_t] of array [level_t] of sequence_t;
  walker_stall : 0..STALL_BOUND;

  -- drain
  draining : instrument_t;
  drain_waiting : instrument_t;
  drain_stage_count : 0..2;
  drain_stage : array [0..1] of update_t;
  drain_age : 0..DRAIN_BOUND+1;

  -- every accepted update applied in arrival order
  reference : array [instrument_t] of array [level_t] of sequence_t;

function defined_update(u : update_t) : boolean;
begin
  return !isundefined(u.instrument);
end;

function engine_holds(i : instrument_t) : boolean;
begin
  for e := 0 to PENDING-1 do
    if e < pending_count then
      if pending[e].instrument = i then
        return true;
      end;
    end;
  end;
  return defined_update(write_stage) & write_stage.instrument = i;
end;

function book_bound_before_engine(i : instrument_t) : boolean;
begin
  return !isundefined(a2.destination) & a2.destination = TO_BOOK & a2.update.instrument = i;
end;

function in_flight(i : instrument_t) : boolean;
begin
  if engine_holds(i) | book_bound_before_engine(i) then
    return true;
  end;
  for e := 0 to 1 do
    if e < drain_stage_count then
      if drain_stage[e].instrument = i then
        return true;
      end;
    end;
  end;
  return false;
end;

-- merge by word, else append; false when the queue is full
function engine_accepts(u : update_t) : boolean;
begin
  for e := 0 to PENDING-1 do
    if e < pending_count then
      if pending[e].instrument = u.instrument & pending[e].level = u.level then
        return true;
      end;
    end;
  end;
  return pending_count < PENDING;
end;

procedure engine_enter(u : update_t);
var merged : boolean;
begin
  merged := false;
  for e := 0 to PENDING-1 do
    if e < pending_count then
      if pending[e].instrument = u.instrument & pending[e].level = u.level then
        pending[e].sequence := u.sequence;
        merged := true;
      end;
    end;
  end;
  if !merged then
    assert pending_count < PENDING "pending queue overflow";
    pending[pending_count] := u;
    pending_count := pending_count + 1;
  end;
end;

procedure start_drain(i : instrument_t);
begin
  if isundefined(draining) then
    draining := i;
    freeze[i] := DRAINING;
    drain_age := 0;
  else
    assert isundefined(drain_waiting) "two drains waiting";
    drain_waiting := i;
  end;
end;

-- the walk is cut: after the header an abort beat, before it nothing
procedure overflow(i : instrument_t);
begin
  if !isundefined(current.instrument) & current.instrument = i then
    undefine current;
    start_drain(i);
  elsif !isundefined(ahead.instrument) & ahead.instrument = i & freeze[i] = FROZEN then
    undefine ahead;
    start_drain(i);
  end;
end;

startstate
begin
  undefine a0;
  undefine a1;
  undefine a2;
  pending_count := 0;
  undefine pending;
  undefine write_stage;
  engine_turn := false;
  for i : instrument_t do
    freeze[i] := OPEN;
    last_sequence[i] := 0;
    queues[i].head := 0;
    queues[i].count := 0;
    undefine queues[i].memory;
    queues[i].spilled := 0;
    undefine queues[i].spill;
    undefine queues[i].next_drained;
    for l : level_t do
      book[i][l] := 0;
      reference[i][l] := 0;
    end;
  end;
  undefine ahead;
  undefine current;
  next_instrument := 0;
  undefine snapshot_reference;
  walker_stall := 0;
  undefine draining;
  undefine drain_waiting;
  drain_stage_count := 0;
  undefine drain_stage;
  drain_age := 0;
end;

-- choice 0 offers nothing, then instrument 0 level 0 and 1, then instrument 1 level 0 and 1
ruleset choice : 0..2 + OTHER_LEVELS do
  rule "cycle"
    true
  ==>
  var bank_written : boolean;
      walker_read : boolean;
      walker_next : boolean;
      entered : 0..2;
      popped : 0..2;
      slot : depth_index_t;
      u : update_t;
      d : dispatch_t;
      j : instrument_t;
      walker_cycle : 0..HEADER_CYCLE;
      hold : boolean;
  begin
    -- A4 merged write
    bank_written := false;
    if defined_update(write_stage) then
      book[write_stage.instrument][write_stage.level] := write_stage.sequence;
      undefine write_stage;
      bank_written := true;
    end;

    -- walker read
    walker_read := false;
    if !isundefined(current.instrument) & !bank_written & !engine_turn then
      j := current.instrument;
      if !engine_holds(j) & (FAULT = 2 | !book_bound_before_engine(j)) then
        assert book[j][current.level] = snapshot_reference[j][current.level]
          "snapshot differs from the book at its header sequence";
        walker_read := true;
        if current.level = LEVELS-1 then
          undefine current;
          undefine snapshot_reference[j];
          start_drain(j);
        else
          current.level := current.level + 1;
        end;
      end;
    end;

    -- A3 read, only when the walker leaves the bank free for both cycles or the queue is full
    walker_next := !isundefined(current.instrument);
    if walker_next then
      walker_next := !engine_holds(current.instrument);
    end;
    engine_turn := walker_read & pending_count = PENDING;
    if pending_count > 0 & !bank_written & !walker_read & (!walker_next | pending_count = PENDING) then
      write_stage := pending[0];
      for e := 0 to PENDING-1 do
        if e + 1 < pending_count then
          pending[e] := pending[e + 1];
        end;
      end;
      pending_count := pending_count - 1;
      undefine pending[pending_count];
    end;

    -- drained deltas enter ahead of ingest
    entered := 0;
    for e := 0 to 1 do
      if e < drain_stage_count & entered = e then
        if engine_accepts(drain_stage[e]) then
          engine_enter(drain_stage[e]);
          entered := entered + 1;
        end;
      end;
    end;
    if entered = 1 & drain_stage_count = 2 then
      drain_stage[0] := drain_stage[1];
    end;
    drain_stage_count := drain_stage_count - entered;
    for e := 0 to 1 do
      if e >= drain_stage_count then
        undefine drain_stage[e];
      end;
    end;

    -- A2 dispatch or queue write
    if !isundefined(a2.destination) then
      if a2.destination = TO_QUEUE then
        queues[a2.update.instrument].memory[a2.slot].level := a2.update.level;
        queues[a2.update.instrument].memory[a2.slot].sequence := a2.update.sequence;
        undefine a2;
      elsif drain_stage_count = 0 & engine_accepts(a2.update) then
        engine_enter(a2.update);
        undefine a2;
      end;
    end;

    -- drain pops two a cycle; a slot written in A2 this cycle is read forwarded
    if !isundefined(draining) then
      alias q : queues[draining] do
        popped := 0;
        while popped < 2 & drain_stage_count < 2 & q.count > 0 & !book_bound_before_engine(draining) do
          u.instrument := draining;
          u.level := q.memory[q.head].level;
          u.sequence := q.memory[q.head].sequence;
          if draining = 0 then
            if !isundefined(q.next_drained) then
              assert u.sequence = q.next_drained "deltas replayed out of order";
            end;
            q.next_drained := (u.sequence + 1) % SEQUENCES;
          end;
          drain_stage[drain_stage_count] := u;
          drain_stage_count := drain_stage_count + 1;
          undefine q.memory[q.head];
          q.head := (q.head + 1) % DEPTH;
          q.count := q.count - 1;
          popped := popped + 1;
        end;
      end;
    end;

    -- spilled updates follow into freed slots
    for i : instrument_t do
      alias q : queues[i] do
        while q.spilled > 0 & q.count < DEPTH do
          q.memory[(q.head + q.count) % DEPTH] := q.spill[0];
          q.count := q.count + 1;
          for e := 0 to SPILL-1 do
            if e + 1 < q.spilled then
              q.spill[e] := q.spill[e + 1];
            end;
          end;
          q.spilled := q.spilled - 1;
          undefine q.spill[q.spilled];
        end;
      end;
    end;

    -- unfreeze once the last delta is in its bank engine
    if !isundefined(draining) then
      j := draining;
      if queues[j].count = 0 & queues[j].spilled = 0 & drain_stage_count = 0 &
         (isundefined(a2.destination) | a2.update.instrument != j | a2.destination = TO_BOOK) then
        freeze[j] := OPEN;
        undefine queues[j].next_drained;
        queues[j].head := 0;
        undefine draining;
        drain_age := 0;
        if !isundefined(drain_waiting) then
          j := drain_waiting;
          undefine drain_waiting;
          start_drain(j);
        end;
      else
        if drain_age <= DRAIN_BOUND then
          drain_age := drain_age + 1;
        end;
      end;
    end;

    -- walker schedule, pre-freeze and header
    walker_cycle := (isundefined(ahead.instrument) ? 0 : ahead.cycle);
    if isundefined(ahead.instrument) & isundefined(current.instrument) then
      ahead.instrument := next_instrument;
      ahead.cycle := 0;
      ahead.header_sequence := last_sequence[next_instrument];
      next_instrument := 1 - next_instrument;
    elsif !isundefined(ahead.instrument) then
      j := ahead.instrument;
      if ahead.cycle = FREEZE_CYCLE then
        -- never frozen for a walk while its drain runs or waits
        if freeze[j] = OPEN & (isundefined(drain_waiting) | drain_waiting != j) then
          assert ahead.header_sequence = last_sequence[j] "header sequence misses a sequence write";
          freeze[j] := FROZEN;
          snapshot_reference[j] := reference[j];
          ahead.cycle := ahead.cycle + 1;
        end;
      elsif ahead.cycle = HEADER_CYCLE then
        if isundefined(current.instrument) then
          current.instrument := j;
          current.level := 0;
          freeze[j] := WALKED;
          undefine ahead;
        end;
      else
        ahead.cycle := ahead.cycle + 1;
      end;
    end;
    if walker_read | isundefined(ahead.instrument) | ahead.cycle != walker_cycle then
      walker_stall := 0;
    elsif walker_stall < STALL_BOUND then
      walker_stall := walker_stall + 1;
    end;

    -- A1 steer: freeze state, queue count, sequence write
    -- a full spill holds the update in A1, and so holds ingest
    hold := false;
    if defined_update(a1) & FAULT != 1 then
      j := a1.instrument;
      hold := freeze[j] != OPEN & queues[j].spilled = SPILL &
        !(freeze[j] = DRAINING & draining = j & queues[j].count = 0);
    end;
    if defined_update(a1) & isundefined(a2.destination) & !hold then
      u := a1;
      undefine a1;
      j := u.instrument;
      d.update := u;
      alias q : queues[j] do
        if freeze[j] = OPEN | freeze[j] = DRAINING & draining = j & q.count = 0 & q.spilled = 0 then
          d.destination := TO_BOOK;
          undefine d.slot;
        elsif q.count < DEPTH & q.spilled = 0 then
          d.destination := TO_QUEUE;
          d.slot := (q.head + q.count) % DEPTH;
          q.count := q.count + 1;
          if j = 0 & isundefined(q.next_drained) then
            q.next_drained := u.sequence;
          end;
        else
          if FAULT = 1 then
            d.destination := TO_QUEUE;
            d.slot := (q.head + q.count) % DEPTH;
          else
            q.spill[q.spilled].level := u.level;
            q.spill[q.spilled].sequence := u.sequence;
            q.spilled := q.spilled + 1;
            undefine d;
          end;
          overflow(j);
        end;
      end;
      if !isundefined(d.destination) then
        a2 := d;
      end;
      last_sequence[j] := u.sequence;
      reference[j][u.level] := u.sequence;
      -- every sequence write up to the freeze is taken, queued ones too, because the freeze may wait for a drain
      if !isundefined(ahead.instrument) & ahead.instrument = j & ahead.cycle <= FREEZE_CYCLE &
         (FAULT != 7 | !isundefined(d.destination) & d.destination = TO_BOOK) then
        ahead.header_sequence := u.sequence;
      end;
    end;

    -- A0 port register
    if defined_update(a0) & !defined_update(a1) then
      a1 := a0;
      undefine a0;
    end;
    if choice > 0 & !defined_update(a0) then
      a0.instrument := (choice >= 3 ? 1 : 0);
      a0.level := (choice = 2 | choice = 4 ? 1 : 0);
      -- instrument 1 only loads the bank and the walker, so its data is held at 0
      if a0.instrument = 0 then
        a0.sequence := (last_sequence[0] + 1 + (defined_update(a1) & a1.instrument = 0 ? 1 : 0)) % SEQUENCES;
      else
        a0.sequence := 0;
      end;
    end;
  end;
end;

-- ownership
invariant "a walked instrument is frozen and not draining"
  (isundefined(current.instrument) | freeze[current.instrument] = WALKED) &
  (isundefined(ahead.instrument) | ahead.cycle <= FREEZE_CYCLE | freeze[ahead.instrument] = FROZEN);

invariant "queue count within its depth"
  forall i : instrument_t do queues[i].count <= DEPTH end;

-- data
invariant "book equals every accepted update once the instrument is idle"
  forall i : instrument_t do
    freeze[i] != OPEN | in_flight(i) | book[i] = reference[i]
  end;

-- progress
invariant "drain ends within its bound"
  drain_age <= (FAULT = 4 ? DEPTH : DRAIN_BOUND);

invariant "the walker is never held past its bound"
  walker_stall < STALL_BOUND;
