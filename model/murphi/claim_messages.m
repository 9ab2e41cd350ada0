-- Claim protocol as messages: three towers in a line, two engines, up to three ranks

const
  TOWERS: 3;
  ENGINES: 2;
  RANKS: 3;
  SLOTS: 2;
  FIFO_DEPTH: 3;
  CLAIM_DEPTH: 4;
  RESPONSE_DEPTH: 6;
  STEAL_DEPTH: 3;
  MAX_ENERGY: 7;
  MAX_FLIGHT: 6;

  -- Clear seed_pending at the window end for a set whose seed claim was never
  -- issued. run.sh also checks that the earlier rule, which kept it set, deadlocks.
  CLEAR_UNISSUED_SEED: true;

type
  tower_t: 0..TOWERS-1;
  rank_t: 0..RANKS-1;
  rank_count_t: 0..RANKS;
  engine_t: 0..ENGINES-1;
  set_t: 0..1;
  slot_t: 0..SLOTS-1;
  class_t: 0..2;
  energy_t: 0..MAX_ENERGY;
  net_energy_t: -MAX_ENERGY..MAX_ENERGY;
  count_t: 0..TOWERS;
  net_count_t: -TOWERS..TOWERS;
  flight_t: 0..MAX_FLIGHT;

  bank_word_t: record
    class: class_t;
    visited: boolean;
    owner: rank_t;
  end;

  claim_t: record
    rank: rank_t;
    engine: engine_t;
  end;

  response_t: record
    tower: tower_t;
    rank: rank_t;
    won: boolean;
    energy: energy_t;
  end;

  correction_t: record
    old_rank: rank_t;
    energy: energy_t;
  end;

  cluster_set_t: record
    active: boolean;
    rank: rank_t;
    stopped: boolean;
    seed_pending: boolean;
    truncated: boolean;
    energy: energy_t;
    count: count_t;
    in_flight: flight_t;
  end;

  entry_t: record
    tower: tower_t;
    rank: rank_t;
  end;

  slot_state_t: record
    valid: boolean;
    tower: tower_t;
    rank: rank_t;
    pending: array [tower_t] of boolean;
  end;

  engine_state_t: record
    sets: array [set_t] of cluster_set_t;
    has_current: boolean;
    current: set_t;
    seed_valid: boolean;
    seed_rank: rank_t;
    fifo: array [0..FIFO_DEPTH-1] of entry_t;
    fifo_count: 0..FIFO_DEPTH;
    slots: array [slot_t] of slot_state_t;
    responses: array [0..RESPONSE_DEPTH-1] of response_t;
    response_count: 0..RESPONSE_DEPTH;
  end;

  claim_queue_t: record
    queue: array [0..CLAIM_DEPTH-1] of claim_t;
    count: 0..CLAIM_DEPTH;
  end;

  steal_queue_t: record
    queue: array [0..STEAL_DEPTH-1] of correction_t;
    count: 0..STEAL_DEPTH;
  end;

  table_entry_t: record
    energy: net_energy_t;
    count: net_count_t;
      truncated: boolean;
  end;

var
  class_of: array [tower_t] of class_t;
  seed_of: array [rank_t] of tower_t;
  seeds: rank_count_t;
  next_rank: rank_count_t;
  window_open: boolean;
  bank: array [tower_t] of bank_word_t;
  claims: array [tower_t] of claim_queue_t;
  steals: array [tower_t] of steal_queue_t;
  notices: array [rank_t] of 0..TOWERS;
  engines: array [engine_t] of engine_state_t;
  cluster_table: array [rank_t] of table_entry_t;

-- Towers and reach

function energy_of(t: tower_t): energy_t;
begin
  if t = 0 then return 1; elsif t = 1 then return 2; else return 4; endif;
end;

function adjacent(a: tower_t; b: tower_t): boolean;
begin
  return a + 1 = b | b + 1 = a;
end;

-- A tower is reached from a seed if every tower between them is classed.
function reaches(r: rank_t; t: tower_t): boolean;
var low: tower_t; high: tower_t;
begin
  if seed_of[r] < t then low := seed_of[r]; high := t; else low := t; high := seed_of[r]; endif;
  for u: tower_t do
    if u >= low & u <= high & class_of[u] = 0 then return false; endif;
  endfor;
  return true;
end;

function best_rank(t: tower_t): rank_count_t;
begin
  for r: rank_t do
    if r < next_rank then
      if reaches(r, t) then return r; endif;
    endif;
  endfor;
  return RANKS;
end;

-- Engine queries

function has_set(e: engine_t; r: rank_t): boolean;
begin
  for s: set_t do
    if engines[e].sets[s].active then
      if engines[e].sets[s].rank = r then return true; endif;
    endif;
  endfor;
  return false;
end;

function set_index(e: engine_t; r: rank_t): set_t;
begin
  for s: set_t do
    if engines[e].sets[s].active then
      if engines[e].sets[s].rank = r then return s; endif;
    endif;
  endfor;
  error "no active set with this rank";
end;

function has_entries(e: engine_t; r: rank_t): boolean;
begin
  for i: 0..FIFO_DEPTH-1 do
    if i < engines[e].fifo_count then
      if engines[e].fifo[i].rank = r then return true; endif;
    endif;
  endfor;
  for k: slot_t do
    if engines[e].slots[k].valid then
      if engines[e].slots[k].rank = r then return true; endif;
    endif;
  endfor;
  if engines[e].seed_valid then
    if engines[e].seed_rank = r then return true; endif;
  endif;
  return false;
end;

function has_inactive_set(e: engine_t): boolean;
begin
  return !engines[e].sets[0].active | !engines[e].sets[1].active;
end;

function engine_free(e: engine_t): boolean;
var s: set_t;
begin
  if !has_inactive_set(e) then return false; endif;
  if !engines[e].has_current then return true; endif;
  s := engines[e].current;
  if engines[e].sets[s].seed_pending then return false; endif;
  return !has_entries(e, engines[e].sets[s].rank);
end;

function lower_engine_free(e: engine_t): boolean;
begin
  for other: engine_t do
    if other < e then
      if engine_free(other) then return true; endif;
    endif;
  endfor;
  return false;
end;

function set_done(e: engine_t; s: set_t): boolean;
begin
  return engines[e].sets[s].active
       & !engines[e].sets[s].seed_pending
       & engines[e].sets[s].in_flight = 0
       & !has_entries(e, engines[e].sets[s].rank);
end;

function head_stopped(e: engine_t): boolean;
var r: rank_t;
begin
  r := engines[e].fifo[0].rank;
  if !has_set(e, r) then return true; endif;
  return engines[e].sets[set_index(e, r)].stopped;
end;

function slot_free(e: engine_t): boolean;
begin
  for k: slot_t do
    if !engines[e].slots[k].valid then return true; endif;
  endfor;
  return false;
end;

function finished(): boolean;
begin
  if window_open then return false; endif;
  for t: tower_t do
    if claims[t].count > 0 | steals[t].count > 0 then return false; endif;
  endfor;
  for r: rank_t do
    if notices[r] > 0 then return false; endif;
  endfor;
  for e: engine_t do
    if engines[e].response_count > 0 then return false; endif;
    for s: set_t do
      if engines[e].sets[s].active then return false; endif;
    endfor;
  endfor;
  return true;
end;

-- Every rule but the idle one must lower this measure, so no run can cycle
-- inside the window. A win always lowers the owner rank of its tower, and the
-- other weights follow the work that one message can still cause.
function measure(): 0..100000;
var sum: 0..100000;
begin
  sum := 0;
  if window_open then sum := sum + 1; endif;
  sum := sum + 60 * (RANKS - next_rank);
  for t: tower_t do
    if bank[t].visited then sum := sum + 100 * bank[t].owner; else sum := sum + 100 * RANKS; endif;
    sum := sum + 8 * claims[t].count + 2 * steals[t].count;
  endfor;
  for r: rank_t do sum := sum + notices[r]; endfor;
  for e: engine_t do
    if engines[e].seed_valid then sum := sum + 10; endif;
    sum := sum + 25 * engines[e].fifo_count;
    for k: slot_t do
      if engines[e].slots[k].valid then
        sum := sum + 1;
        for t: tower_t do
          if engines[e].slots[k].pending[t] then sum := sum + 10; endif;
        endfor;
      endif;
    endfor;
    for i: 0..RESPONSE_DEPTH-1 do
      if i < engines[e].response_count then
        if engines[e].responses[i].won then sum := sum + 30; else sum := sum + 3; endif;
      endif;
    endfor;
    for s: set_t do
      if engines[e].sets[s].active then sum := sum + 1; endif;
    endfor;
  endfor;
  return sum;
end;

-- Queue procedures

procedure clear_set(var cluster: cluster_set_t);
begin
  undefine cluster;
  cluster.active := false;
end;

procedure clear_slot(var slot: slot_state_t);
begin
  undefine slot;
  slot.valid := false;
end;

procedure push_won(e: engine_t; s: set_t; t: tower_t);
var n: 0..FIFO_DEPTH;
begin
  n := engines[e].fifo_count;
  if n = FIFO_DEPTH then
    engines[e].sets[s].truncated := true;
  else
    engines[e].fifo[n].tower := t;
    engines[e].fifo[n].rank := engines[e].sets[s].rank;
    engines[e].fifo_count := n + 1;
  endif;
end;

procedure pop_fifo(e: engine_t);
begin
  for i: 0..FIFO_DEPTH-2 do
    engines[e].fifo[i] := engines[e].fifo[i + 1];
  endfor;
  undefine engines[e].fifo[FIFO_DEPTH - 1];
  engines[e].fifo_count := engines[e].fifo_count - 1;
  undefine engines[e].fifo[engines[e].fifo_count];
end;

procedure send_claim(e: engine_t; t: tower_t; r: rank_t);
var n: 0..CLAIM_DEPTH;
begin
  n := claims[t].count;
  claims[t].queue[n].rank := r;
  claims[t].queue[n].engine := e;
  claims[t].count := n + 1;
  engines[e].sets[set_index(e, r)].in_flight := engines[e].sets[set_index(e, r)].in_flight + 1;
end;

procedure send_response(e: engine_t; t: tower_t; r: rank_t; won: boolean);
var n: 0..RESPONSE_DEPTH;
begin
  n := engines[e].response_count;
  assert n < RESPONSE_DEPTH "response queue overflow in the model";
  engines[e].responses[n].tower := t;
  engines[e].responses[n].rank := r;
  engines[e].responses[n].won := won;
  engines[e].responses[n].energy := energy_of(t);
  engines[e].response_count := n + 1;
end;

-- Start: every class pattern and every rank order of the seed candidates

ruleset c0: class_t; c1: class_t; c2: class_t; order: 0..5 do
startstate "event"
  var n: rank_count_t; first: tower_t; second: tower_t; third: tower_t;
  begin
    undefine class_of; undefine seed_of; undefine bank; undefine claims; undefine steals;
    undefine engines; undefine cluster_table;

    switch order
      case 0: first := 0; second := 1; third := 2;
      case 1: first := 0; second := 2; third := 1;
      case 2: first := 1; second := 0; third := 2;
      case 3: first := 1; second := 2; third := 0;
      case 4: first := 2; second := 0; third := 1;
      else    first := 2; second := 1; third := 0;
    endswitch;

    -- Mirror images of the line behave alike, so each is turned into the
    -- smaller of the pair and the two start states merge.
    if c2 * 9 + c1 * 3 + c0 < c0 * 9 + c1 * 3 + c2
       | (c2 = c0 & (2 - first) * 9 + (2 - second) * 3 + (2 - third) < first * 9 + second * 3 + third) then
      class_of[0] := c2; class_of[1] := c1; class_of[2] := c0;
      first := 2 - first; second := 2 - second; third := 2 - third;
    else
      class_of[0] := c0; class_of[1] := c1; class_of[2] := c2;
    endif;
    n := 0;
    if class_of[first] = 2 then seed_of[n] := first; n := n + 1; endif;
    if class_of[second] = 2 then seed_of[n] := second; n := n + 1; endif;
    if class_of[third] = 2 then seed_of[n] := third; n := n + 1; endif;
    seeds := n;
    next_rank := 0;
    window_open := true;

    for t: tower_t do
      bank[t].class := class_of[t];
      bank[t].visited := false;
      claims[t].count := 0;
      steals[t].count := 0;
    endfor;
    for r: rank_t do
      notices[r] := 0;
      cluster_table[r].energy := 0;
      cluster_table[r].count := 0;
      cluster_table[r].truncated := false;
    endfor;
    for e: engine_t do
      for s: set_t do clear_set(engines[e].sets[s]); endfor;
      engines[e].has_current := false;
      engines[e].seed_valid := false;
      engines[e].fifo_count := 0;
      for k: slot_t do clear_slot(engines[e].slots[k]); endfor;
      engines[e].response_count := 0;
    endfor;
  end;
endruleset;

-- Seed issue

ruleset e: engine_t do
rule "seed take"
  window_open & next_rank < seeds & engine_free(e) & !lower_engine_free(e)
==>
var s: set_t; before: 0..100000;
begin
  before := measure();

  if !engines[e].sets[0].active then s := 0; else s := 1; endif;
  engines[e].sets[s].active := true;
  engines[e].sets[s].rank := next_rank;
  engines[e].sets[s].stopped := false;
  engines[e].sets[s].seed_pending := true;
  engines[e].sets[s].truncated := false;
  engines[e].sets[s].energy := 0;
  engines[e].sets[s].count := 0;
  engines[e].sets[s].in_flight := 0;
  engines[e].has_current := true;
  engines[e].current := s;
  engines[e].seed_valid := true;
  engines[e].seed_rank := next_rank;
  next_rank := next_rank + 1;

  assert measure() < before "rule did not make progress";
end;
endruleset;

ruleset e: engine_t do
rule "seed claim issue"
  window_open & engines[e].seed_valid
  & claims[seed_of[engines[e].seed_rank]].count < CLAIM_DEPTH
==>
var before: 0..100000;
begin
  before := measure();

  send_claim(e, seed_of[engines[e].seed_rank], engines[e].seed_rank);
  engines[e].seed_valid := false;
  undefine engines[e].seed_rank;

  assert measure() < before "rule did not make progress";
end;
endruleset;

-- Expansion

ruleset e: engine_t do
rule "fifo pop"
  window_open & engines[e].fifo_count > 0 & (head_stopped(e) | slot_free(e))
==>
var head: entry_t; s: set_t; free_slot: slot_t; found: boolean; any: boolean; before: 0..100000;
begin
  before := measure();

  head := engines[e].fifo[0];
  assert has_set(e, head.rank) "fifo entry of an inactive set";
  s := set_index(e, head.rank);
  if engines[e].sets[s].stopped then
    pop_fifo(e);
  else
    found := false;
    for k: slot_t do
      if !found & !engines[e].slots[k].valid then free_slot := k; found := true; endif;
    endfor;
    if found then
      pop_fifo(e);
      any := false;
      for t: tower_t do
        engines[e].slots[free_slot].pending[t] := adjacent(head.tower, t);
        any := any | adjacent(head.tower, t);
      endfor;
      if any then
        engines[e].slots[free_slot].valid := true;
        engines[e].slots[free_slot].tower := head.tower;
        engines[e].slots[free_slot].rank := head.rank;
      else
        clear_slot(engines[e].slots[free_slot]);
      endif;
    endif;
  endif;

  assert measure() < before "rule did not make progress";
end;
endruleset;

ruleset e: engine_t; k: slot_t; t: tower_t do
rule "claim issue"
  window_open & engines[e].slots[k].valid & engines[e].slots[k].pending[t]
  & claims[t].count < CLAIM_DEPTH
==>
var left: boolean; before: 0..100000;
begin
  before := measure();

  send_claim(e, t, engines[e].slots[k].rank);
  engines[e].slots[k].pending[t] := false;
  left := false;
  for u: tower_t do left := left | engines[e].slots[k].pending[u]; endfor;
  if !left then clear_slot(engines[e].slots[k]); endif;

  assert measure() < before "rule did not make progress";
end;
endruleset;

-- Bank decision

ruleset t: tower_t do
rule "bank decide"
  claims[t].count > 0
==>
var c: claim_t; won: boolean; n: 0..STEAL_DEPTH; before: 0..100000;
begin
  before := measure();

  c := claims[t].queue[0];
  for i: 0..CLAIM_DEPTH-2 do claims[t].queue[i] := claims[t].queue[i + 1]; endfor;
  undefine claims[t].queue[CLAIM_DEPTH - 1];
  claims[t].count := claims[t].count - 1;

  won := false;
  if bank[t].class = 0 then
    won := false;
  elsif !bank[t].visited then
    won := true;
    bank[t].visited := true;
    bank[t].owner := c.rank;
  elsif bank[t].owner > c.rank then
    won := true;
    n := steals[t].count;
    assert n < STEAL_DEPTH "steal queue overflow in the model";
    steals[t].queue[n].old_rank := bank[t].owner;
    steals[t].queue[n].energy := energy_of(t);
    steals[t].count := n + 1;
    bank[t].owner := c.rank;
  endif;

  send_response(c.engine, t, c.rank, won);

  assert measure() < before "rule did not make progress";
end;
endruleset;

-- Steal drain and stop notices

ruleset t: tower_t do
rule "steal drain"
  steals[t].count > 0
==>
var fix: correction_t; before: 0..100000;
begin
  before := measure();

  fix := steals[t].queue[0];
  for i: 0..STEAL_DEPTH-2 do steals[t].queue[i] := steals[t].queue[i + 1]; endfor;
  undefine steals[t].queue[STEAL_DEPTH - 1];
  steals[t].count := steals[t].count - 1;

  cluster_table[fix.old_rank].energy := cluster_table[fix.old_rank].energy - fix.energy;
  cluster_table[fix.old_rank].count := cluster_table[fix.old_rank].count - 1;
  notices[fix.old_rank] := notices[fix.old_rank] + 1;

  assert measure() < before "rule did not make progress";
end;
endruleset;

ruleset r: rank_t do
rule "stop notice"
  notices[r] > 0
==>
var s: set_t; before: 0..100000;
begin
  before := measure();

  assert r < next_rank "stop notice for a rank never issued";
  for e: engine_t do
    if has_set(e, r) then
      s := set_index(e, r);
      engines[e].sets[s].stopped := true;
      for k: slot_t do
        if engines[e].slots[k].valid then
          if engines[e].slots[k].rank = r then clear_slot(engines[e].slots[k]); endif;
        endif;
      endfor;
    endif;
  endfor;
  notices[r] := notices[r] - 1;

  assert measure() < before "rule did not make progress";
end;
endruleset;

-- Responses

ruleset e: engine_t do
rule "response"
  engines[e].response_count > 0
==>
var reply: response_t; s: set_t; before: 0..100000;
begin
  before := measure();

  reply := engines[e].responses[0];
  for i: 0..RESPONSE_DEPTH-2 do engines[e].responses[i] := engines[e].responses[i + 1]; endfor;
  undefine engines[e].responses[RESPONSE_DEPTH - 1];
  engines[e].response_count := engines[e].response_count - 1;

  assert has_set(e, reply.rank) "response for a rank with no active set";
  s := set_index(e, reply.rank);
  assert engines[e].sets[s].in_flight > 0 "response with no claim in flight";
  engines[e].sets[s].in_flight := engines[e].sets[s].in_flight - 1;

  if reply.won then
    engines[e].sets[s].energy := engines[e].sets[s].energy + reply.energy;
    engines[e].sets[s].count := engines[e].sets[s].count + 1;
    if window_open & !engines[e].sets[s].stopped then
      push_won(e, s, reply.tower);
    endif;
  endif;
  if engines[e].sets[s].seed_pending then
    assert reply.tower = seed_of[reply.rank] "seed_pending set answered for another tower";
    engines[e].sets[s].seed_pending := false;
  endif;

  assert measure() < before "rule did not make progress";
end;
endruleset;

-- Completion

ruleset e: engine_t; s: set_t do
rule "cluster done"
  set_done(e, s)
==>
var r: rank_t; before: 0..100000;
begin
  before := measure();

  r := engines[e].sets[s].rank;
  cluster_table[r].energy := cluster_table[r].energy + engines[e].sets[s].energy;
  cluster_table[r].count := cluster_table[r].count + engines[e].sets[s].count;
  cluster_table[r].truncated := cluster_table[r].truncated | engines[e].sets[s].truncated;
  clear_set(engines[e].sets[s]);
  if engines[e].has_current then
    if engines[e].current = s then
      engines[e].has_current := false;
      undefine engines[e].current;
    endif;
  endif;

  assert measure() < before "rule did not make progress";
end;
endruleset;

-- Window end

rule "window end"
  window_open
==>
var before: 0..100000;
begin
  before := measure();

  for e: engine_t do
    for s: set_t do
      if engines[e].sets[s].active then
        if engines[e].sets[s].seed_pending | engines[e].sets[s].in_flight > 0
           | has_entries(e, engines[e].sets[s].rank) then
          engines[e].sets[s].truncated := true;
        endif;
        if CLEAR_UNISSUED_SEED & engines[e].seed_valid then
          if engines[e].seed_rank = engines[e].sets[s].rank then
            engines[e].sets[s].seed_pending := false;
          endif;
        endif;
      endif;
    endfor;
    for i: 0..FIFO_DEPTH-1 do undefine engines[e].fifo[i]; endfor;
    engines[e].fifo_count := 0;
    for k: slot_t do clear_slot(engines[e].slots[k]); endfor;
    engines[e].seed_valid := false;
    undefine engines[e].seed_rank;
  endfor;
  window_open := false;

  assert measure() < before "rule did not make progress";
end;

rule "idle after the event"
  finished()
==>
begin
end;

-- Properties

invariant "one active set per rank"
  forall r: rank_t do
    forall a: engine_t do forall b: engine_t do
      (a != b & has_set(a, r)) -> !has_set(b, r)
    endforall endforall
  endforall;

invariant "energy conservation"
  finished() ->
    forall r: rank_t do
      cluster_table[r].energy
        = (bank[0].visited & bank[0].owner = r ? energy_of(0) : 0)
        + (bank[1].visited & bank[1].owner = r ? energy_of(1) : 0)
        + (bank[2].visited & bank[2].owner = r ? energy_of(2) : 0)
      & cluster_table[r].count
        = (bank[0].visited & bank[0].owner = r ? 1 : 0)
        + (bank[1].visited & bank[1].owner = r ? 1 : 0)
        + (bank[2].visited & bank[2].owner = r ? 1 : 0)
    endforall;

invariant "higher rank wins"
  (finished() & forall r: rank_t do !cluster_table[r].truncated endforall) ->
    forall t: tower_t do
      best_rank(t) = RANKS
        ? !bank[t].visited
        : bank[t].visited & bank[t].owner = best_rank(t)
    endforall;
