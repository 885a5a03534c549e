-- sizes
const
  PSEUDOWIRES: 2;
  CONTEXTS: 1;
  SLOTS: 4;
  TOP: 7;
  HALF: 4;
  CHUNKS: 4;
  FRAME_CHUNKS: 2;
  STALE_RUN: 2;

type
  pseudowire_t: scalarset(PSEUDOWIRES);
  context_t: scalarset(CONTEXTS);
  chunk_t: scalarset(CHUNKS);
  sequence_t: 0..TOP;
  number_t: 1..TOP;
  offset_t: 0..TOP-1;
  slot_t: 0..SLOTS-1;
  part_t: 0..FRAME_CHUNKS-1;
  parts_t: 0..FRAME_CHUNKS;
  run_t: 0..STALE_RUN-1;
  age_t: 0..CONTEXTS-1;
  count_t: 0..CHUNKS;

  class_t: enum { Unsequenced, InOrder, Duplicate, Ahead, Beyond, Stale };
  mode_t: enum { Idle, Waiting, Buffer, Hold, Resync };

  link_t: record
    last: boolean;
    next: chunk_t;
  end;

  data_t: record
    pseudowire: pseudowire_t;
    number: number_t;
    part: part_t;
  end;

  pseudowire_entry_t: record
    expected: number_t;
    run: run_t;
    released: number_t;
  end;

  context_entry_t: record
    busy: boolean;
    pseudowire: pseudowire_t;
    age: age_t;
    head: slot_t;
    flushing: boolean;
    held: array[slot_t] of boolean;
  end;

  writer_t: record
    mode: mode_t;
    pseudowire: pseudowire_t;
    number: sequence_t;
    context: context_t;
    slot: slot_t;
    parts: parts_t;
    first: chunk_t;
    tail: chunk_t;
  end;

  flush_t: record
    active: boolean;
    pseudowire: pseudowire_t;
    context: context_t;
    holding: boolean;
    first: chunk_t;
    expected: number_t;
  end;

var
  pseudowire: array[pseudowire_t] of pseudowire_entry_t;
  context: array[context_t] of context_entry_t;
  slot_pointer: array[context_t] of array[slot_t] of chunk_t;
  free: array[chunk_t] of boolean;
  link: array[chunk_t] of link_t;
  buffer: array[chunk_t] of data_t;
  writer: writer_t;
  flush: flush_t;

-- sequence arithmetic
function successor(n: number_t): number_t;
begin
  if n = TOP then
    return 1;
  endif;
  return n + 1;
end;

function advance(n: number_t; d: offset_t): number_t;
begin
  return (n - 1 + d) % TOP + 1;
end;

function predecessor(n: number_t): number_t;
begin
  if n = 1 then
    return TOP;
  endif;
  return n - 1;
end;

function distance(s: number_t; e: number_t): offset_t;
begin
  return (s - e + TOP) % TOP;
end;

-- lookups
function owns(c: context_t; p: pseudowire_t): boolean;
begin
  return context[c].busy & context[c].pseudowire = p;
end;

function has_context(p: pseudowire_t): boolean;
begin
  return exists c: context_t do owns(c, p) end;
end;

function idle_context(): boolean;
begin
  return exists c: context_t do !context[c].busy end;
end;

function free_chunks(): count_t;
var n: count_t;
begin
  n := 0;
  for k: chunk_t do
    if free[k] then
      n := n + 1;
    endif;
  end;
  return n;
end;

function empty(c: context_t): boolean;
begin
  return forall s: slot_t do !context[c].held[s] end;
end;

-- slots form a ring from the slot of the expected number
function slot_of(c: context_t; d: offset_t): slot_t;
begin
  return (context[c].head + d) % SLOTS;
end;

function writing(c: context_t; s: slot_t): boolean;
begin
  return writer.mode = Buffer & writer.context = c & writer.slot = s;
end;

-- offset of the first buffered frame after a gap, 0 if none
function gap_end(c: context_t): offset_t;
begin
  for d := 1 to SLOTS - 1 do
    if context[c].held[slot_of(c, d)] then
      return d;
    endif;
  end;
  return 0;
end;

function waiting(c: context_t): boolean;
var d: offset_t;
begin
  if !context[c].busy | context[c].flushing | context[c].held[slot_of(c, 0)] then
    return false;
  endif;
  d := gap_end(c);
  return d != 0 & !writing(c, slot_of(c, d));
end;

function releasable(c: context_t): boolean;
begin
  return context[c].busy & !context[c].flushing
       & context[c].held[slot_of(c, 0)] & !writing(c, slot_of(c, 0));
end;

function oldest_waiting(c: context_t): boolean;
begin
  return waiting(c) & forall o: context_t do
    o = c | !waiting(o) | context[o].age > context[c].age
  end;
end;

function full_skip(c: context_t): boolean;
begin
  return free_chunks() < FRAME_CHUNKS & oldest_waiting(c)
       & !exists o: context_t do releasable(o) end;
end;

function classify(p: pseudowire_t; s: sequence_t): class_t;
var d: offset_t;
begin
  if s = 0 then
    return Unsequenced;
  endif;
  d := distance(s, pseudowire[p].expected);
  if d >= SLOTS then
    if d <= HALF then
      return Beyond;
    endif;
    return Stale;
  endif;

  -- a buffered copy of the same number is a duplicate, also at offset 0
  -- because the expected number can sit on a frame not yet released
  for c: context_t do
    if owns(c, p) & context[c].held[slot_of(c, d)] then
      return Duplicate;
    endif;
  end;
  if d = 0 then
    return InOrder;
  endif;
  return Ahead;
end;

-- the writer waits with the first beat while the pseudowire is being
-- flushed, or while a frame that needs the buffer could not finish in it
function stalled(p: pseudowire_t; s: sequence_t): boolean;
var class: class_t;
begin
  if flush.active & flush.pseudowire = p then
    return true;
  endif;
  class := classify(p, s);
  if class = Beyond | (class = Ahead & (has_context(p) | idle_context())) then
    return free_chunks() < FRAME_CHUNKS;
  endif;
  return false;
end;

-- output order
procedure deliver(p: pseudowire_t; n: number_t; checked: boolean);
var d: offset_t;
begin
  if checked then
    d := distance(n, pseudowire[p].released);
    assert d >= 1 & d <= HALF "frame released out of order";
  endif;
  pseudowire[p].released := n;
end;

-- read a frame out of the buffer and free its chunks
procedure release(p: pseudowire_t; first: chunk_t; n: number_t; checked: boolean);
var k: chunk_t;
    next: chunk_t;
    part: parts_t;
    done: boolean;
begin
  k := first;
  part := 0;
  done := false;
  while !done do
    assert !free[k] "released chunk is on the free list";
    assert part < FRAME_CHUNKS "released frame is longer than any written";
    assert buffer[k].pseudowire = p & buffer[k].number = n & buffer[k].part = part
      "released data is not the frame written";
    free[k] := true;
    undefine buffer[k];
    part := part + 1;
    if link[k].last then
      done := true;
      undefine link[k];
    else
      next := link[k].next;
      undefine link[k];
      k := next;
    endif;
  end;

  -- an errored frame still uses up its number
  deliver(p, n, checked);
end;

procedure free_chain(first: chunk_t; parts: parts_t);
var k: chunk_t;
    next: chunk_t;
begin
  k := first;
  for i := 1 to parts do
    free[k] := true;
    undefine buffer[k];
    if i < parts then
      next := link[k].next;
      undefine link[k];
      k := next;
    else
      undefine link[k];
    endif;
  end;
end;

-- context allocation and release
procedure allocate(c: context_t; p: pseudowire_t);
var n: 0..CONTEXTS;
begin
  n := 0;
  for o: context_t do
    if context[o].busy then
      n := n + 1;
    endif;
  end;
  context[c].busy := true;
  context[c].pseudowire := p;
  context[c].age := n;
  context[c].head := 0;
  context[c].flushing := false;
  for s: slot_t do
    context[c].held[s] := false;
  end;
end;

procedure retire(c: context_t);
begin
  for o: context_t do
    if context[o].busy & context[o].age > context[c].age then
      context[o].age := context[o].age - 1;
    endif;
  end;
  undefine context[c];
  context[c].busy := false;
end;

procedure step_expected(p: pseudowire_t);
begin
  pseudowire[p].expected := successor(pseudowire[p].expected);
  for c: context_t do
    if owns(c, p) then
      context[c].head := (context[c].head + 1) % SLOTS;
    endif;
  end;
end;

procedure open_flush(p: pseudowire_t; expected: number_t);
begin
  undefine flush;
  flush.active := true;
  flush.pseudowire := p;
  flush.expected := expected;
  flush.holding := false;
  for c: context_t do
    if owns(c, p) then
      flush.context := c;
      context[c].flushing := true;
    endif;
  end;
  pseudowire[p].run := 0;
end;

procedure begin_flush();
begin
  open_flush(writer.pseudowire, successor(writer.number));
  if writer.parts > 0 then
    flush.holding := true;
    flush.first := writer.first;
  endif;
  undefine writer;
  writer.mode := Idle;
end;

-- one flush at a time, a second resynchronization waits at its last beat
procedure resynchronize();
begin
  if flush.active then
    writer.mode := Resync;
  else
    begin_flush();
  endif;
end;

procedure finish(errored: boolean);
var p: pseudowire_t;
begin
  p := writer.pseudowire;
  link[writer.tail].last := true;
  undefine link[writer.tail].next;
  switch writer.mode
  case Buffer:
    if !errored then
      pseudowire[p].run := 0;
    endif;
  case Hold:
    if errored then
      free_chain(writer.first, writer.parts);
    else
      resynchronize();
      return;
    endif;
  else
    error "last beat while no frame is open";
  endswitch;
  undefine writer;
  writer.mode := Idle;
end;

-- first beat, and the whole of a frame that leaves no data in the buffer
procedure start(p: pseudowire_t; s: sequence_t; errored: boolean);
var d: offset_t;
    found: boolean;
begin
  undefine writer;
  writer.mode := Idle;
  switch classify(p, s)
  case Unsequenced:
  case Duplicate:
  case InOrder:
    deliver(p, s, true);
    step_expected(p);
    if !errored then
      pseudowire[p].run := 0;
    endif;
  case Stale:
    if !errored then
      if pseudowire[p].run = STALE_RUN - 1 then
        writer.pseudowire := p;
        writer.number := s;
        writer.parts := 0;
        resynchronize();
      else
        pseudowire[p].run := pseudowire[p].run + 1;
      endif;
    endif;
  case Beyond:
    writer.mode := Hold;
    writer.pseudowire := p;
    writer.number := s;
    writer.parts := 0;
  case Ahead:
    d := distance(s, pseudowire[p].expected);
    found := false;
    for c: context_t do
      if !found & owns(c, p) then
        writer.context := c;
        found := true;
      endif;
    end;
    for c: context_t do
      if !found & !context[c].busy then
        allocate(c, p);
        writer.context := c;
        found := true;
      endif;
    end;
    if found then
      writer.mode := Buffer;
      writer.pseudowire := p;
      writer.number := s;
      writer.slot := slot_of(writer.context, d);
      writer.parts := 0;
      context[writer.context].held[writer.slot] := true;
    else
      -- no context left: forward at once, later frames are stale
      deliver(p, s, true);
      pseudowire[p].expected := successor(s);
      if !errored then
        pseudowire[p].run := 0;
      endif;
    endif;
  else
    error "unexpected frame class";
  endswitch;
end;

startstate "reset"
begin
  for p: pseudowire_t do
    pseudowire[p].expected := 1;
    pseudowire[p].run := 0;
    pseudowire[p].released := TOP;
  end;
  for c: context_t do
    undefine context[c];
    context[c].busy := false;
    undefine slot_pointer[c];
  end;
  for k: chunk_t do
    free[k] := true;
    undefine link[k];
    undefine buffer[k];
  end;
  undefine writer;
  writer.mode := Idle;
  undefine flush;
  flush.active := false;
end;

-- input frames
ruleset p: pseudowire_t; s: sequence_t; errored: boolean do
  rule "frame arrives"
    writer.mode = Idle
  ==>
  begin
    if stalled(p, s) then
      writer.mode := Waiting;
      writer.pseudowire := p;
      writer.number := s;
    else
      start(p, s, errored);
    endif;
  end;
end;

ruleset errored: boolean do
  rule "waiting frame accepted"
    writer.mode = Waiting & !stalled(writer.pseudowire, writer.number)
  ==>
  begin
    start(writer.pseudowire, writer.number, errored);
  end;
end;

ruleset k: chunk_t do
  rule "chunk written"
    (writer.mode = Buffer | writer.mode = Hold) & writer.parts < FRAME_CHUNKS & free[k]
  ==>
  begin
    free[k] := false;
    buffer[k].pseudowire := writer.pseudowire;
    buffer[k].number := writer.number;
    buffer[k].part := writer.parts;
    if writer.parts = 0 then
      writer.first := k;
      if writer.mode = Buffer then
        slot_pointer[writer.context][writer.slot] := k;
      endif;
    else
      link[writer.tail].next := k;
      link[writer.tail].last := false;
    endif;
    writer.tail := k;
    writer.parts := writer.parts + 1;
  end;
end;

ruleset errored: boolean do
  rule "last beat"
    (writer.mode = Buffer | writer.mode = Hold) & writer.parts > 0
  ==>
  begin
    finish(errored);
  end;
end;

rule "resynchronization starts"
  writer.mode = Resync & !flush.active
==>
begin
  begin_flush();
end;

-- release engine
procedure release_head(c: context_t);
var p: pseudowire_t;
    s: slot_t;
begin
  p := context[c].pseudowire;
  s := slot_of(c, 0);
  release(p, slot_pointer[c][s], pseudowire[p].expected, true);
  context[c].held[s] := false;
  undefine slot_pointer[c][s];
  step_expected(p);
  if empty(c) then
    retire(c);
  endif;
end;

-- a skip and the release of the frame after the gap are one operation
procedure skip_gap(c: context_t);
var p: pseudowire_t;
    d: offset_t;
begin
  p := context[c].pseudowire;
  d := gap_end(c);
  pseudowire[p].expected := advance(pseudowire[p].expected, d);
  context[c].head := slot_of(c, d);
  release_head(c);
end;

ruleset c: context_t do
  rule "buffered frame released"
    releasable(c)
  ==>
  begin
    release_head(c);
  end;

  rule "gap timed out"
    waiting(c)
  ==>
  begin
    skip_gap(c);
  end;

  rule "buffer nearly full"
    full_skip(c)
  ==>
  begin
    skip_gap(c);
  end;
end;

-- resynchronization flush
function flush_slot(): slot_t;
var c: context_t;
begin
  c := flush.context;
  if context[c].held[slot_of(c, 0)] then
    return slot_of(c, 0);
  endif;
  return slot_of(c, gap_end(c));
end;

rule "flushed frame released"
  flush.active & !isundefined(flush.context)
  & !empty(flush.context) & !writing(flush.context, flush_slot())
==>
var p: pseudowire_t;
    c: context_t;
    d: offset_t;
    s: slot_t;
begin
  p := flush.pseudowire;
  c := flush.context;
  if !context[c].held[slot_of(c, 0)] then
    d := gap_end(c);
    pseudowire[p].expected := advance(pseudowire[p].expected, d);
    context[c].head := slot_of(c, d);
  endif;
  s := slot_of(c, 0);
  release(p, slot_pointer[c][s], pseudowire[p].expected, true);
  context[c].held[s] := false;
  undefine slot_pointer[c][s];
  step_expected(p);
end;

rule "flush done"
  flush.active & (isundefined(flush.context) | empty(flush.context))
==>
var p: pseudowire_t;
begin
  p := flush.pseudowire;
  if flush.holding then
    release(p, flush.first, predecessor(flush.expected), false);
  endif;
  pseudowire[p].released := predecessor(flush.expected);
  pseudowire[p].expected := flush.expected;
  if !isundefined(flush.context) then
    retire(flush.context);
  endif;
  undefine flush;
  flush.active := false;
end;

-- a sequence command flushes as a resynchronization does, then sets expected
-- to 1 as for a peer restart
ruleset p: pseudowire_t do
  rule "sequence command"
    !flush.active
  ==>
  begin
    open_flush(p, 1);
  end;
end;

-- chunk ownership
function chain_holds(first: chunk_t; parts: parts_t; k: chunk_t): count_t;
var n: count_t;
    at: chunk_t;
begin
  n := 0;
  at := first;
  for i := 1 to FRAME_CHUNKS do
    if parts = 0 | i <= parts then
      if at = k then
        n := n + 1;
      endif;
      if parts = 0 then
        if link[at].last then
          return n;
        endif;
        at := link[at].next;
      elsif i < parts then
        at := link[at].next;
      endif;
    endif;
  end;
  if parts = 0 then
    error "buffered frame has more chunks than any frame";
  endif;
  return n;
end;

function owners(k: chunk_t): 0..CHUNKS * CHUNKS;
var n: 0..CHUNKS * CHUNKS;
begin
  n := 0;
  if free[k] then
    n := 1;
  endif;
  for c: context_t do
    if context[c].busy then
      for s: slot_t do
        if context[c].held[s] & !writing(c, s) then
          n := n + chain_holds(slot_pointer[c][s], 0, k);
        endif;
      end;
    endif;
  end;
  if (writer.mode = Buffer | writer.mode = Hold) & writer.parts > 0 then
    n := n + chain_holds(writer.first, writer.parts, k);
  endif;
  if writer.mode = Resync & writer.parts > 0 then
    n := n + chain_holds(writer.first, 0, k);
  endif;
  if flush.active & flush.holding then
    n := n + chain_holds(flush.first, 0, k);
  endif;
  return n;
end;

invariant "every chunk has exactly one owner"
  forall k: chunk_t do owners(k) = 1 end;

invariant "one context a pseudowire"
  forall c: context_t do forall o: context_t do
    c = o | !context[c].busy | !context[o].busy
    | (context[c].pseudowire != context[o].pseudowire
       & context[c].age != context[o].age)
  end end;

invariant "a busy context holds a frame"
  forall c: context_t do
    !context[c].busy | context[c].flushing | !empty(c)
  end;

-- a waiting writer gets buffer space back without a gap timeout
invariant "buffer space returns without a timeout"
  writer.mode != Waiting | flush.active
  | free_chunks() >= FRAME_CHUNKS
  | exists c: context_t do releasable(c) | full_skip(c) end;

