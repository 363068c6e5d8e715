-- SIZES
const
  SLOTS: 3;
  RAYS: 2;
  LANES: 2;
  ENTRIES: 2;
  PRIMS: 2;
  CREDITS: 1;
  RESPONSE_DEPTH: 1;
  CANDIDATES: 4;            -- candidates offered in one run

  -- Rule switches. All are true in the checked model. Each false value brings
  -- back the rule as the plan first had it, and model.mk expects that run to fail.
  HEAD_DONE_BIT: true;      -- head-done sees the parks of the same cycle
  LATE_APPEND_RULE: true;   -- an append sees the commit of the same cycle
  LANE_RULE: true;          -- false: hold a ray only while it has a result in an output register
  EQUAL_DELAY: true;        -- false: direct results skip the regfile read cycle
  LANE_READY: true;         -- false: cand_ready from the total free slot count

type
  slot_t: 0..SLOTS-1;
  ray_t: 0..RAYS-1;
  lane_t: 0..LANES-1;
  lane_or_none_t: 0..LANES;
  entry_t: 0..ENTRIES-1;
  prim_t: scalarset(PRIMS);
  half_t: 0..1;
  count_t: 0..SLOTS;

  slot_state_t: enum { S_FREE, S_APPENDING, S_WAITING, S_LOOKUP, S_PARKED, S_WOKEN,
                       S_REPLAYING, S_DONE };

  slot_rec: record
    state: slot_state_t;
    ray: ray_t;
    prim: prim_t;
    entry: entry_t;         -- entry of a parked miss
    data: prim_t;           -- parked result
  end;

  list_rec: record
    empty: boolean;
    head: slot_t;
    tail: slot_t;
    head_done: boolean;
  end;

  candidate_rec: record
    valid: boolean;
    ray: ray_t;
    prim: prim_t;
  end;

  append_rec: record
    valid: boolean;
    ray: ray_t;
    slot: slot_t;
  end;

  slot_register_rec: record
    valid: boolean;
    slot: slot_t;
  end;

  result_rec: record
    valid: boolean;
    ray: ray_t;
  end;

  response_kind_t: enum { HIT, MISS, WAKE };
  response_rec: record
    kind: response_kind_t;
    slot: slot_t;
    entry: entry_t;
    data: prim_t;
  end;

  entry_state_t: enum { E_FREE, E_PENDING, E_LANDED, E_INSTALLED };
  entry_rec: record
    state: entry_state_t;
    prim: prim_t;
    data: prim_t;
    waiters: count_t;
    requested: boolean;
  end;

  l1_request_rec: record
    valid: boolean;
    prim: prim_t;
  end;

  order_rec: record
    count: count_t;
    slot: array [slot_t] of slot_t;
  end;

var
  -- TOP
  slot: array [slot_t] of slot_rec;
  list: array [ray_t] of list_rec;
  next: array [slot_t] of slot_t;
  offer: array [lane_t] of candidate_rec;
  input: array [lane_t] of candidate_rec;
  ready: array [lane_t] of boolean;
  append: array [lane_t] of append_rec;
  request: slot_register_rec;
  replay: slot_register_rec;
  credits: 0..CREDITS;
  stage: array [lane_t] of result_rec;
  output: array [lane_t] of result_rec;

  -- SLICE
  response: array [0..RESPONSE_DEPTH-1] of response_rec;
  response_count: 0..RESPONSE_DEPTH;
  entry: array [entry_t] of entry_rec;
  present: array [prim_t] of boolean;
  line: array [prim_t] of prim_t;

  -- L1
  l1_request: array [entry_t] of l1_request_rec;
  l1_owed: 0..CREDITS;

  -- CHECKER
  order: array [ray_t] of order_rec;
  offered: 0..CANDIDATES;
  at_rest: boolean;


-- FUNCTIONS
function half_of_slot(s: slot_t): half_t;
begin
  if s * 2 < SLOTS then return 0; else return 1; endif;
end;

function half_of_lane(l: lane_t): half_t;
begin
  return l % 2;
end;

function free_in_half(h: half_t): count_t;
var n: count_t;
begin
  n := 0;
  for s: slot_t do
    if half_of_slot(s) = h & slot[s].state = S_FREE then n := n + 1; endif;
  endfor;
  return n;
end;

procedure push_hit(s: slot_t; d: prim_t);
begin
  assert response_count < RESPONSE_DEPTH "slice response queue overflow";
  response[response_count].kind := HIT;
  response[response_count].slot := s;
  response[response_count].data := d;
  response_count := response_count + 1;
end;

procedure push_miss(s: slot_t; e: entry_t);
begin
  assert response_count < RESPONSE_DEPTH "slice response queue overflow";
  response[response_count].kind := MISS;
  response[response_count].slot := s;
  response[response_count].entry := e;
  response_count := response_count + 1;
end;

procedure push_wake(e: entry_t);
begin
  assert response_count < RESPONSE_DEPTH "slice response queue overflow";
  response[response_count].kind := WAKE;
  response[response_count].entry := e;
  response_count := response_count + 1;
end;

procedure free_slot(s: slot_t);
begin
  slot[s].state := S_FREE;
  undefine slot[s].ray;
  undefine slot[s].prim;
  undefine slot[s].entry;
  undefine slot[s].data;
end;

-- Slots that are in a ray's list, walked from its head.
function listed(r: ray_t; s: slot_t): boolean;
var cursor: slot_t;
    steps: count_t;
begin
  if list[r].empty then return false; endif;
  cursor := list[r].head;
  steps := 0;
  while steps < SLOTS do
    if cursor = s then return true; endif;
    if cursor = list[r].tail then return false; endif;
    if isundefined(next[cursor]) then return false; endif;
    cursor := next[cursor];
    steps := steps + 1;
  endwhile;
  return false;
end;

function list_length(r: ray_t): count_t;
var cursor: slot_t;
    steps: count_t;
begin
  if list[r].empty then return 0; endif;
  cursor := list[r].head;
  steps := 1;
  while cursor != list[r].tail & steps < SLOTS do
    if isundefined(next[cursor]) then return steps; endif;
    cursor := next[cursor];
    steps := steps + 1;
  endwhile;
  return steps;
end;

function holds_result(r: ray_t; l: lane_t): boolean;
begin
  return (stage[l].valid & stage[l].ray = r) | (output[l].valid & output[l].ray = r);
end;

-- Lane for a pick of ray r, or LANES when the ray cannot be picked now.
function pick_lane(r: ray_t; taken: array [lane_t] of boolean; direct: boolean): lane_or_none_t;
var bound: lane_or_none_t;
begin
  bound := LANES;
  if LANE_RULE then
    for l: lane_t do
      if holds_result(r, l) then bound := l; endif;
    endfor;
  else
    for l: lane_t do
      if output[l].valid & output[l].ray = r then return LANES; endif;
    endfor;
  endif;

  for l: lane_t do
    if !taken[l] & (bound = LANES | bound = l) then
      if direct & !EQUAL_DELAY then
        if !output[l].valid then return l; endif;
      else
        if !stage[l].valid | !output[l].valid then return l; endif;
      endif;
    endif;
  endfor;
  return LANES;
end;


function slots_of_ray(r: ray_t): count_t;
var n: count_t;
begin
  n := 0;
  for s: slot_t do
    if slot[s].state != S_FREE & slot[s].state != S_APPENDING then
      if slot[s].ray = r then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

-- Misses named an entry and not yet replayed into the slice.
function waiters_of(e: entry_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: 0..RESPONSE_DEPTH-1 do
    if i < response_count then
      if response[i].kind = MISS then
        if response[i].entry = e then n := n + 1; endif;
      endif;
    endif;
  endfor;
  for s: slot_t do
    if slot[s].state = S_PARKED | slot[s].state = S_WOKEN then
      if slot[s].entry = e then n := n + 1; endif;
    endif;
  endfor;
  if replay.valid then
    if slot[replay.slot].entry = e then n := n + 1; endif;
  endif;
  return n;
end;


function quiescent(): boolean;
begin
  return forall s: slot_t do slot[s].state = S_FREE endforall
    & forall l: lane_t do
        !offer[l].valid & !input[l].valid & !stage[l].valid & !output[l].valid
      endforall;
end;

-- A pick must be the ray's oldest candidate and carry its primitive's record.
procedure check_pick(r: ray_t; s: slot_t; d: prim_t);
begin
  if order[r].count = 0 then error "pick for a ray with nothing in flight"; endif;
  if order[r].slot[0] != s then error "result picked out of arrival order"; endif;
  if slot[s].prim != d then error "result carries another primitive's record"; endif;
  for i: slot_t do
    if i + 1 < order[r].count then
      order[r].slot[i] := order[r].slot[i+1];
    else
      undefine order[r].slot[i];
    endif;
  endfor;
  order[r].count := order[r].count - 1;
end;

-- CORE CYCLE
-- One clk_core cycle of the top. Decisions use the state at the start of the
-- cycle, as the registers would.
ruleset first_half: half_t do
rule "core cycle"
  true
==>
var
  before: array [ray_t] of list_rec;
  was_free: array [slot_t] of boolean;
  was_state: array [slot_t] of slot_state_t;
  picked: array [ray_t] of boolean;
  taken: array [lane_t] of boolean;
  port_used: array [half_t] of boolean;
  rf_pick: array [lane_t] of result_rec;
  direct_pick: array [lane_t] of result_rec;
  new_append: array [lane_t] of append_rec;
  lane: lane_or_none_t;
  s: slot_t;
  r: ray_t;
  e: entry_t;
  found: boolean;
  at_head: boolean;
  held: boolean;
  view_empty: boolean;
  view_tail: slot_t;
  append_view: array [ray_t] of list_rec;
  need: count_t;
  total_free: count_t;
begin
  before := list;
  for x: slot_t do
    was_free[x] := slot[x].state = S_FREE;
    was_state[x] := slot[x].state;
  endfor;
  for x: ray_t do picked[x] := false; endfor;
  held := false;
  for l: lane_t do
    taken[l] := false;
    rf_pick[l].valid := false;
    direct_pick[l].valid := false;
  endfor;
  for h: half_t do port_used[h] := false; endfor;

  -- REGFILE COMMITS
  for x: ray_t do
    if before[x].head_done then
      s := before[x].head;
      if !port_used[half_of_slot(s)] then
        lane := pick_lane(x, taken, false);
        if lane < LANES then
          assert slot[s].state = S_DONE "head-done on a slot without a result";
          port_used[half_of_slot(s)] := true;
          taken[lane] := true;
          picked[x] := true;
          rf_pick[lane].valid := true;
          rf_pick[lane].ray := x;
          check_pick(x, s, slot[s].data);
          free_slot(s);
        endif;
      endif;
    endif;
  endfor;

  -- REPLAY READS
  -- The read port goes to commits first.
  if !replay.valid then
    found := false;
    for x: slot_t do
      if !found & was_state[x] = S_WOKEN & !port_used[half_of_slot(x)] then
        found := true;
        port_used[half_of_slot(x)] := true;
        replay.valid := true;
        replay.slot := x;
        slot[x].state := S_REPLAYING;
      endif;
    endfor;
  endif;

  -- RESPONSE FROM THE SLICE
  if response_count > 0 then
    switch response[0].kind
    case HIT:
      s := response[0].slot;
      if slot[s].state != S_LOOKUP & slot[s].state != S_REPLAYING then
        error "HIT for a slot that is not waiting for one";
      endif;
      r := slot[s].ray;
      lane := LANES;
      at_head := false;
      if !before[r].empty then
        at_head := before[r].head = s;
      endif;
      if at_head then
        assert !picked[r] "two picks of one ray";
        lane := pick_lane(r, taken, true);
      endif;
      -- A head result without a lane stays in the response register and is
      -- offered again in the next cycle.
      if at_head & lane = LANES then
        held := true;
      elsif lane < LANES then
        taken[lane] := true;
        picked[r] := true;
        direct_pick[lane].valid := true;
        direct_pick[lane].ray := r;
        check_pick(r, s, response[0].data);
        free_slot(s);
      else
        slot[s].state := S_DONE;
        slot[s].data := response[0].data;
        undefine slot[s].entry;
      endif;
    case MISS:
      s := response[0].slot;
      if slot[s].state != S_LOOKUP then
        error "MISS for a slot that is not looking up";
      endif;
      slot[s].state := S_PARKED;
      slot[s].entry := response[0].entry;
    case WAKE:
      e := response[0].entry;
      found := false;
      for x: slot_t do
        if slot[x].state = S_PARKED then
          if slot[x].entry = e then
            slot[x].state := S_WOKEN;
            found := true;
          endif;
        endif;
      endfor;
      if !found then error "WAKE for an entry that no slot waits on"; endif;
    endswitch;
    if !held then
      for i: 0..RESPONSE_DEPTH-1 do
        if i + 1 < response_count then
          response[i] := response[i+1];
        else
          undefine response[i];
        endif;
      endfor;
      response_count := response_count - 1;
    endif;
  endif;

  -- HEAD ADVANCE
  for x: ray_t do
    if picked[x] then
      if before[x].head = before[x].tail then
        list[x].empty := true;
        undefine list[x].head;
        undefine list[x].tail;
      else
        list[x].head := next[before[x].head];
      endif;
      undefine next[before[x].head];
    endif;
  endfor;

  -- APPENDS
  -- The append unit keeps its own view of each list. With LATE_APPEND_RULE it
  -- takes this cycle's commit into account.
  for x: ray_t do
    if LATE_APPEND_RULE then
      append_view[x] := list[x];
    else
      append_view[x] := before[x];
    endif;
  endfor;
  for l: lane_t do
    if append[l].valid then
      r := append[l].ray;
      s := append[l].slot;
      if slot[s].state != S_APPENDING then error "append of a slot that is not new"; endif;
      view_empty := append_view[r].empty;
      if view_empty then
        list[r].head := s;
        list[r].empty := false;
      else
        view_tail := append_view[r].tail;
        next[view_tail] := s;
      endif;
      list[r].tail := s;
      append_view[r].empty := false;
      append_view[r].tail := s;
      slot[s].state := S_WAITING;
    endif;
  endfor;

  -- HEAD-DONE BITS
  for x: ray_t do
    if list[x].empty then
      list[x].head_done := false;
    elsif HEAD_DONE_BIT then
      list[x].head_done := slot[list[x].head].state = S_DONE;
    elsif picked[x] then
      list[x].head_done := was_state[list[x].head] = S_DONE;
    else
      list[x].head_done := before[x].head_done;
    endif;
  endfor;

  -- EAST OUTPUT
  for l: lane_t do
    if direct_pick[l].valid & !EQUAL_DELAY then
      if stage[l].valid then
        if stage[l].ray = direct_pick[l].ray then
          error "result overtakes an older result of its ray";
        endif;
      endif;
      output[l] := direct_pick[l];
    else
      if stage[l].valid & !output[l].valid then
        output[l] := stage[l];
        stage[l].valid := false;
        undefine stage[l].ray;
      endif;
      if rf_pick[l].valid then
        assert !stage[l].valid "east stage overwritten";
        stage[l] := rf_pick[l];
      elsif direct_pick[l].valid then
        assert !stage[l].valid "east stage overwritten";
        stage[l] := direct_pick[l];
      endif;
    endif;
  endfor;

  -- DISTRIBUTOR
  -- The slice's round-robin between the two halves' lanes may favour either.
  if !request.valid then
    found := false;
    for k: half_t do
      for x: slot_t do
        if !found & was_state[x] = S_WAITING & half_of_slot(x) = (first_half + k) % 2 then
          found := true;
          request.valid := true;
          request.slot := x;
          slot[x].state := S_LOOKUP;
        endif;
      endfor;
    endfor;
  endif;

  -- MISS ARBITER
  found := false;
  for x: entry_t do
    if !found & credits > 0 & entry[x].state != E_FREE then
      if !entry[x].requested then
        found := true;
        entry[x].requested := true;
        credits := credits - 1;
        l1_owed := l1_owed + 1;
        l1_request[x].valid := true;
        l1_request[x].prim := entry[x].prim;
      endif;
    endif;
  endfor;

  -- SLOT ALLOCATION
  for l: lane_t do
    new_append[l].valid := false;
    if input[l].valid then
      found := false;
      for x: slot_t do
        if !found & was_free[x] & slot[x].state = S_FREE & half_of_slot(x) = half_of_lane(l) then
          found := true;
          s := x;
        endif;
      endfor;
      if !found then error "accepted candidate finds no slot in its half"; endif;
      was_free[s] := false;
      slot[s].state := S_APPENDING;
      slot[s].ray := input[l].ray;
      slot[s].prim := input[l].prim;
      new_append[l].valid := true;
      new_append[l].ray := input[l].ray;
      new_append[l].slot := s;
      r := input[l].ray;
      order[r].slot[order[r].count] := s;
      order[r].count := order[r].count + 1;
      input[l].valid := false;
      undefine input[l].ray;
      undefine input[l].prim;
    endif;
  endfor;
  for l: lane_t do
    if new_append[l].valid then
      append[l] := new_append[l];
    else
      append[l].valid := false;
      undefine append[l].ray;
      undefine append[l].slot;
    endif;
  endfor;

  -- WEST HANDSHAKES
  for l: lane_t do
    if offer[l].valid & ready[l] then
      input[l] := offer[l];
      offer[l].valid := false;
      undefine offer[l].ray;
      undefine offer[l].prim;
    endif;
  endfor;

  -- READY
  total_free := 0;
  for x: slot_t do
    if slot[x].state = S_FREE then total_free := total_free + 1; endif;
  endfor;
  for l: lane_t do
    if LANE_READY then
      need := 0;
      for k: lane_t do
        if half_of_lane(k) = half_of_lane(l) then
          need := need + 1;
          if input[k].valid then need := need + 1; endif;
        endif;
      endfor;
      ready[l] := free_in_half(half_of_lane(l)) >= need;
    else
      ready[l] := total_free >= LANES;
    endif;
  endfor;
end;
end;


-- TRAVERSAL
ruleset l: lane_t; r: ray_t; p: prim_t do
  rule "candidate offered"
    !offer[l].valid & offered < CANDIDATES
  ==>
  begin
    offered := offered + 1;
    offer[l].valid := true;
    offer[l].ray := r;
    offer[l].prim := p;
  end;
end;

-- SLICE
-- The slice takes one op at a time, installs first, then replays, then
-- lookups, and answers it at once. Its pipeline timing is in slice_pipeline.m.
-- A lookup that would need an entry waits while none is free.
rule "slice op"
  response_count < RESPONSE_DEPTH
==>
var
  done: boolean;
  found: boolean;
  e: entry_t;
  s: slot_t;
  p: prim_t;
begin
  done := false;

  -- INSTALL
  for x: entry_t do
    if !done & entry[x].state = E_LANDED then
      done := true;
      if present[entry[x].prim] then error "second install of a primitive"; endif;
      present[entry[x].prim] := true;
      line[entry[x].prim] := entry[x].data;
      entry[x].state := E_INSTALLED;
      push_wake(x);
    endif;
  endfor;

  -- REPLAY
  if !done & replay.valid then
    done := true;
    s := replay.slot;
    e := slot[s].entry;
    if entry[e].state != E_INSTALLED | entry[e].waiters = 0 then
      error "REPLAY for an entry that is not installed with waiters";
    endif;
    push_hit(s, entry[e].data);
    entry[e].waiters := entry[e].waiters - 1;
    if entry[e].waiters = 0 then
      entry[e].state := E_FREE;
      undefine entry[e].prim;
      undefine entry[e].data;
      undefine entry[e].waiters;
      undefine entry[e].requested;
    endif;
    replay.valid := false;
    undefine replay.slot;
  endif;

  -- LOOKUP
  if !done & request.valid then
    s := request.slot;
    p := slot[s].prim;
    found := false;
    for x: entry_t do
      if !found & entry[x].state != E_FREE then
        if entry[x].prim = p then
          found := true;
          e := x;
        endif;
      endif;
    endfor;
    if present[p] then
      push_hit(s, line[p]);
      done := true;
    elsif found then
      if entry[e].state = E_PENDING then
        entry[e].waiters := entry[e].waiters + 1;
        push_miss(s, e);
      else
        push_hit(s, entry[e].data);
      endif;
      done := true;
    else
      for x: entry_t do
        if !found & entry[x].state = E_FREE then
          found := true;
          e := x;
        endif;
      endfor;
      if found then
        entry[e].state := E_PENDING;
        entry[e].prim := p;
        entry[e].waiters := 1;
        entry[e].requested := false;
        push_miss(s, e);
        done := true;
      endif;
    endif;
    if done then
      request.valid := false;
      undefine request.slot;
    endif;
  endif;
end;

-- Another primitive of the set takes the line. An entry that still waits for
-- replays keeps serving lookups from its own data.
ruleset p: prim_t do
  rule "line evicted"
    present[p]
  ==>
  begin
    present[p] := false;
    undefine line[p];
  end;
end;

-- L1
ruleset e: entry_t do
  rule "L1 fill"
    l1_request[e].valid
  ==>
  begin
    if entry[e].state != E_PENDING then error "FILL for an entry that is not pending"; endif;
    if !entry[e].requested then error "FILL for an entry that was never requested"; endif;
    entry[e].state := E_LANDED;
    entry[e].data := l1_request[e].prim;
    l1_request[e].valid := false;
    undefine l1_request[e].prim;
  end;
end;

rule "L1 credit"
  l1_owed > 0
==>
begin
  l1_owed := l1_owed - 1;
  credits := credits + 1;
end;

-- ANY-HIT DISPATCH
ruleset l: lane_t do
  rule "east handshake"
    output[l].valid
  ==>
  begin
    output[l].valid := false;
    undefine output[l].ray;
  end;
end;


-- RESET STATE
startstate
begin
  for s: slot_t do
    slot[s].state := S_FREE;
    undefine slot[s].ray;
    undefine slot[s].prim;
    undefine slot[s].entry;
    undefine slot[s].data;
    undefine next[s];
  endfor;
  for r: ray_t do
    list[r].empty := true;
    undefine list[r].head;
    undefine list[r].tail;
    list[r].head_done := false;
    order[r].count := 0;
    undefine order[r].slot;
  endfor;
  for l: lane_t do
    offer[l].valid := false;
    undefine offer[l].ray;
    undefine offer[l].prim;
    input[l].valid := false;
    undefine input[l].ray;
    undefine input[l].prim;
    ready[l] := false;
    append[l].valid := false;
    undefine append[l].ray;
    undefine append[l].slot;
    stage[l].valid := false;
    undefine stage[l].ray;
    output[l].valid := false;
    undefine output[l].ray;
  endfor;
  request.valid := false;
  undefine request.slot;
  replay.valid := false;
  undefine replay.slot;
  credits := 0;
  l1_owed := CREDITS;
  offered := 0;
  at_rest := false;
  undefine response;
  response_count := 0;
  for e: entry_t do
    entry[e].state := E_FREE;
    undefine entry[e].prim;
    undefine entry[e].data;
    undefine entry[e].waiters;
    undefine entry[e].requested;
    l1_request[e].valid := false;
    undefine l1_request[e].prim;
  endfor;
  for p: prim_t do
    present[p] := false;
    undefine line[p];
  endfor;
end;


-- OWNERSHIP
invariant "a slot in use is in its own ray's list, a free slot in none"
  forall s: slot_t do
    forall r: ray_t do
      (slot[s].state = S_FREE | slot[s].state = S_APPENDING)
        -> !listed(r, s)
    endforall
    &
    (slot[s].state != S_FREE & slot[s].state != S_APPENDING
      -> listed(slot[s].ray, s))
  endforall;

invariant "list lengths match the slots in use"
  forall r: ray_t do
    list_length(r) = slots_of_ray(r)
  endforall;

invariant "every waiter of an entry is a miss the top has not replayed"
  forall e: entry_t do
    entry[e].state != E_FREE -> entry[e].waiters = waiters_of(e)
  endforall;

invariant "one entry per primitive, and none for a primitive in the tags"
  forall e: entry_t do
    entry[e].state != E_FREE ->
      (!present[entry[e].prim] | entry[e].state = E_INSTALLED)
      & forall f: entry_t do
          (f != e & entry[f].state != E_FREE) -> entry[f].prim != entry[e].prim
        endforall
  endforall;

invariant "results of one ray wait in one lane"
  forall r: ray_t do
    forall l: lane_t do
      forall k: lane_t do
        (l != k & holds_result(r, l)) -> !holds_result(r, k)
      endforall
    endforall
  endforall;

-- DEADLOCK
-- Traffic is finite, so a state in which nothing but an idle cycle can happen
-- is reached from any state that cannot finish. Rumur's stuttering check
-- reports it. The finished state flips a bit so that it is not reported.
rule "all candidates completed"
  offered = CANDIDATES & quiescent()
==>
begin
  at_rest := !at_rest;
end;
