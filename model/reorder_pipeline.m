-- sizes
const
  WORDS: 2;
  FIELDS: 2;
  TOP: 2;
  WAIT: 2;
  BANKS: 3;
  HOLD: 3;

type
  part_t: enum { Memory, Banks };
  word_t: scalarset(WORDS);
  field_t: 0..FIELDS-1;
  value_t: 0..TOP;
  data_t: array[field_t] of value_t;
  kind_t: enum { Read, Write, Step };
  wait_t: 0..WAIT;

  operation_t: record
    valid: boolean;
    kind: kind_t;
    word: word_t;
    field: field_t;
    value: value_t;
    data: data_t;
    expect: data_t;
  end;

  write_back_t: record
    valid: boolean;
    word: word_t;
    data: data_t;
  end;

  bank_t: 0..BANKS-1;
  choice_t: 0..BANKS;
  run_t: 0..HOLD;

  bank_buffer_t: record
    valid: boolean;
    age: run_t;
  end;

var
  part: part_t;

  -- read-modify-write memory
  macro: array[word_t] of data_t;
  golden: array[word_t] of data_t;
  waiting: operation_t;
  s0: operation_t;
  s1: operation_t;
  s2: operation_t;
  write_back: write_back_t;
  stall: wait_t;

  -- reorder buffer banks
  reader_bank: bank_t;
  reader_run: run_t;
  bank_buffer: array[bank_t] of bank_buffer_t;
  writer_waiting: boolean;
  writer_bank: bank_t;
  writer_stall: run_t;

function apply(kind: kind_t; field: field_t; value: value_t; data: data_t): data_t;
var result: data_t;
begin
  result := data;
  switch kind
  case Write:
    result[field] := value;
  case Step:
    -- a step from the top value goes to 1, as the sequence numbers skip 0
    if data[field] = TOP then
      result[field] := 1;
    else
      result[field] := data[field] + 1;
    endif;
  case Read:
  endswitch;
  return result;
end;

function writes(operation: operation_t): boolean;
begin
  return operation.valid & operation.kind != Read;
end;

-- a merge must never meet a full write-back register while s0 holds the port
function issue_blocked(): boolean;
begin
  return writes(s1) & (writes(s2) | (write_back.valid & s0.valid));
end;

procedure idle(var operation: operation_t);
begin
  undefine operation;
  operation.valid := false;
end;

-- s0 drives the address and the macro reads at the clock edge, s1 holds the
-- captured word, s2 merges, and the merged word waits in the write-back
-- register for a cycle without a read. The merge comes two cycles after the
-- read, so every update in flight must reach s0 and s1 as well.
procedure memory_cycle(offer: operation_t);
var merged: data_t;
    drained: boolean;
    blocked: boolean;
    entering: operation_t;
begin
  blocked := issue_blocked();
  drained := write_back.valid & !s0.valid;

  -- s2 merges on the newest word
  if s2.valid then
    assert s2.data = s2.expect "update lost in the read-modify-write";
    merged := apply(s2.kind, s2.field, s2.value, s2.data);
  endif;

  -- port: the read of s0 wins, else the write-back register drains
  if drained then
    macro[write_back.word] := write_back.data;
  endif;
  if writes(s2) then
    assert !write_back.valid | drained | write_back.word = s2.word
      "write-back register overwritten before it drained";
    write_back.valid := true;
    write_back.word := s2.word;
    write_back.data := merged;
  elsif drained then
    undefine write_back;
    write_back.valid := false;
  endif;

  -- every younger operation compares its word with the update in flight
  s2 := s1;
  if s2.valid & write_back.valid & write_back.word = s2.word then
    s2.data := write_back.data;
  endif;
  s1 := s0;
  if s1.valid then
    s1.data := macro[s1.word];
    if write_back.valid & write_back.word = s1.word then
      s1.data := write_back.data;
    endif;
  endif;

  -- issue
  if waiting.valid then
    entering := waiting;
  else
    entering := offer;
  endif;
  idle(s0);
  idle(waiting);
  if entering.valid & !blocked then
    entering.expect := golden[entering.word];
    golden[entering.word] := apply(entering.kind, entering.field, entering.value, golden[entering.word]);
    s0 := entering;
    stall := 0;
  elsif entering.valid then
    assert stall < WAIT "update waits without end";
    waiting := entering;
    stall := stall + 1;
  endif;
end;

procedure bank_cycle(read: choice_t; write: choice_t);
var full: array[bank_t] of boolean;
    b: bank_t;
begin
  for k: bank_t do
    full[k] := bank_buffer[k].valid;
  end;

  -- a buffered word drains in a cycle without a read of its bank
  for k: bank_t do
    if full[k] & read != k then
      undefine bank_buffer[k];
      bank_buffer[k].valid := false;
    elsif full[k] then
      assert bank_buffer[k].age < HOLD "buffered word waits too long";
      bank_buffer[k].age := bank_buffer[k].age + 1;
    endif;
  end;

  -- writer: a stalled word is offered again to its bank
  if writer_waiting | write < BANKS then
    if !writer_waiting then
      writer_bank := write;
    endif;
    b := writer_bank;
    if read != b & !full[b] then
      writer_waiting := false;
    elsif bank_buffer[b].valid then
      writer_waiting := true;
      assert writer_stall < HOLD "writer stalls without end";
      writer_stall := writer_stall + 1;
    else
      assert !bank_buffer[b].valid "buffered write overwritten";
      bank_buffer[b].valid := true;
      bank_buffer[b].age := 0;
      writer_waiting := false;
    endif;
    if !writer_waiting then
      undefine writer_bank;
      writer_stall := 0;
    endif;
  endif;

  -- reader
  if read < BANKS then
    if reader_run > 0 & reader_bank = read then
      reader_run := reader_run + 1;
    else
      reader_run := 1;
    endif;
    reader_bank := read;
  else
    reader_run := 0;
    undefine reader_bank;
  endif;
end;

startstate "memory"
begin
  part := Memory;
  for w: word_t do
    for f: field_t do
      macro[w][f] := 0;
    end;
  end;
  golden := macro;
  idle(waiting);
  idle(s0);
  idle(s1);
  idle(s2);
  undefine write_back;
  write_back.valid := false;
  stall := 0;

  undefine reader_bank;
  undefine reader_run;
  undefine bank_buffer;
  undefine writer_waiting;
  undefine writer_bank;
  undefine writer_stall;
end;

startstate "banks"
begin
  part := Banks;
  undefine macro;
  undefine golden;
  undefine waiting;
  undefine s0;
  undefine s1;
  undefine s2;
  undefine write_back;
  undefine stall;

  undefine reader_bank;
  reader_run := 0;
  for k: bank_t do
    undefine bank_buffer[k];
    bank_buffer[k].valid := false;
  end;
  writer_waiting := false;
  undefine writer_bank;
  writer_stall := 0;
end;

-- memory cycles
ruleset kind: kind_t; w: word_t; f: field_t; v: value_t do
  rule "cycle with an update offered"
    part = Memory & !waiting.valid & (kind = Write | v = 0)
  ==>
  var offer: operation_t;
  begin
    idle(offer);
    offer.valid := true;
    offer.kind := kind;
    offer.word := w;
    offer.field := f;
    offer.value := v;
    memory_cycle(offer);
  end;
end;

rule "cycle without an offer"
  part = Memory
==>
var offer: operation_t;
begin
  idle(offer);
  memory_cycle(offer);
end;

-- bank cycles; the reader stays on one bank for at most HOLD cycles
ruleset read: choice_t; write: choice_t do
  rule "bank cycle"
    part = Banks
    & (read = BANKS | reader_run = 0 | read != reader_bank | reader_run < HOLD)
    & (!writer_waiting | write = BANKS)
  ==>
  begin
    bank_cycle(read, write);
  end;
end;

invariant "an idle memory holds every update"
  part != Memory | waiting.valid | s0.valid | s1.valid | s2.valid | write_back.valid
  | forall w: word_t do macro[w] = golden[w] end;
