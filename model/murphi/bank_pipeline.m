-- One claim bank, cycle by cycle, during the growth window (bank 0 of 8)

const
  WORDS: 2;
  INGEST_DEPTH: 8;
  STEAL_DEPTH: 6;
  INGEST_BLOCK: 3;
  STEAL_BLOCK: 2;
  BANK: 0;

  -- Both bypass taps, as specified. run.sh turns each off once to see the model fail.
  BYPASS_NEWER: true;
  BYPASS_OLDER: true;

  -- Age of a copy of a word: writes to the word since the copy was taken.
  -- UNDEFINED marks the macro output of a read that met a write of its word.
  UNDEFINED: 3;

type
  word_t: 0..WORDS-1;
  age_t: 0..UNDEFINED;
  phase_t: 0..7;
  outcome_t: enum { REFUSED, WON, STOLEN };

  copy_t: record
    valid: boolean;
    word: word_t;
    age: age_t;
  end;

var
  -- data path
  request: copy_t;
  bank_input: copy_t;
  read_out: copy_t;
  read_data: copy_t;
  decided_last: copy_t;
  decided_before: copy_t;

  -- buffers
  busy_request: boolean;
  busy_input: boolean;
  busy_read_out: boolean;
  busy_read_data: boolean;
  phase: phase_t;
  appended_last: boolean;
  appended_before: boolean;
  ingest_count: 0..INGEST_DEPTH;
  steal_count: 0..STEAL_DEPTH;

-- Helpers

procedure empty(var c: copy_t);
begin
  undefine c;
  c.valid := false;
end;

procedure age_copy(var c: copy_t; w: word_t);
begin
  if c.valid then
    if c.word = w & c.age < UNDEFINED - 1 then c.age := c.age + 1; endif;
  endif;
end;

function seen_age(): age_t;
var age: age_t;
begin
  age := read_data.age;
  if BYPASS_OLDER & decided_before.valid then
    if decided_before.word = read_data.word then age := decided_before.age; endif;
  endif;
  if BYPASS_NEWER & decided_last.valid then
    if decided_last.word = read_data.word then age := decided_last.age; endif;
  endif;
  return age;
end;

function blocked(): boolean;
begin
  return ingest_count >= INGEST_BLOCK | steal_count >= STEAL_BLOCK;
end;

-- The steal drain takes the first two non-empty buffers from bank (g mod 8), so
-- this bank is served for certain when it is first or second in that order.
function drain_certain(): boolean;
begin
  return phase = BANK | (phase + 1) % 8 = BANK;
end;

-- Start. The two parts share no state, so they are checked side by side
-- rather than as a product. The data path issues in every slot it likes,
-- which covers every pattern the blocking rule allows.

startstate "data path"
begin
  empty(request); empty(bank_input); empty(read_out); empty(read_data);
  empty(decided_last); empty(decided_before);
  undefine busy_request; undefine busy_input; undefine busy_read_out; undefine busy_read_data;
  undefine phase; undefine appended_last; undefine appended_before;
  undefine ingest_count; undefine steal_count;
end;

startstate "buffers"
begin
  undefine request; undefine bank_input; undefine read_out; undefine read_data;
  undefine decided_last; undefine decided_before;
  busy_request := false; busy_input := false; busy_read_out := false; busy_read_data := false;
  phase := 0;
  appended_last := false;
  appended_before := false;
  ingest_count := 0;
  steal_count := 0;
end;

-- Data path cycle. The decision outcome is free, because which claims win
-- depends on ranks that do not change what the bypass must deliver.

ruleset issue: 0..WORDS; outcome: outcome_t do
rule "data path cycle"
  !isundefined(request.valid)
  & (read_data.valid | outcome = REFUSED)
==>
var writes: boolean; hazard: boolean; sampled: copy_t;
begin
  -- decision
  writes := read_data.valid & outcome != REFUSED;
  if read_data.valid then
    assert seen_age() != UNDEFINED "decision used undefined read data";
    assert seen_age() = 0 "decision saw a stale word";
  endif;

  -- port A read on the same edge as the port B write
  empty(sampled);
  if bank_input.valid then
    sampled.valid := true;
    sampled.word := bank_input.word;
    hazard := writes & read_data.word = bank_input.word;
    sampled.age := hazard ? UNDEFINED : 0;
  endif;

  -- clock edge
  if writes then
    age_copy(read_out, read_data.word);
    age_copy(decided_last, read_data.word);
    age_copy(decided_before, read_data.word);
  endif;
  decided_before := decided_last;
  if writes then
    decided_last.valid := true;
    decided_last.word := read_data.word;
    decided_last.age := 0;
  else
    empty(decided_last);
  endif;
  read_data := read_out;
  read_out := sampled;
  bank_input := request;
  if issue = 0 then
    empty(request);
  else
    request.valid := true;
    request.word := issue - 1;
    request.age := 0;
  endif;
end;
endruleset;

-- Buffer cycle. Appends from the next event's ingest come at most twice in
-- any three cycles, and the steal drain serves this bank whenever it may.

ruleset issue: boolean; outcome: outcome_t; append: boolean; drain: boolean do
rule "buffer cycle"
  !isundefined(busy_request)
  & (!issue | !blocked())
  & (busy_read_data | outcome = REFUSED)
  & (!append | !(appended_last & appended_before))
  & (drain | steal_count = 0 | !drain_certain())
  & (!drain | steal_count > 0)
==>
var next_ingest: 0..INGEST_DEPTH+1; next_steal: 0..STEAL_DEPTH+1;
begin
  -- port B: a claim write first, else the ingest head
  next_ingest := ingest_count;
  if outcome = REFUSED & ingest_count > 0 then next_ingest := next_ingest - 1; endif;
  if append then next_ingest := next_ingest + 1; endif;
  assert next_ingest <= INGEST_DEPTH "ingest buffer overflow";

  -- steal buffer
  next_steal := steal_count;
  if drain then next_steal := next_steal - 1; endif;
  if outcome = STOLEN then next_steal := next_steal + 1; endif;
  assert next_steal <= STEAL_DEPTH "steal buffer overflow";

  -- clock edge
  ingest_count := next_ingest;
  steal_count := next_steal;
  busy_read_data := busy_read_out;
  busy_read_out := busy_input;
  busy_input := busy_request;
  busy_request := issue;
  appended_before := appended_last;
  appended_last := append;
  phase := (phase + 1) % 8;
end;
endruleset;
