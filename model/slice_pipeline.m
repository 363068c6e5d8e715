-- SIZES
const
  ENTRIES: 2;
  PRIMS: 3;                 -- three primitives in a set of two ways, so lines are evicted
  WAYS: 2;
  SLOTS: 3;                 -- candidate slots of the top
  CREDITS: 3;               -- response credits
  LOOKUPS: 6;               -- lookups offered in one run

  -- Rule switches. All are true in the checked model. Each false value brings
  -- back a weaker rule. With one set, SET_HAZARD also keeps the tag port free
  -- behind an install, so the model needs both cleared to fail on the port.
  EMPTY_SLOT: true;         -- nothing issues behind an install
  SET_HAZARD: true;         -- nothing to the set issues while an install is in S1 to S3
  INSTALL_CREDIT: true;     -- an install takes a response credit like any other op

type
  entry_t: 0..ENTRIES-1;
  prim_t: 0..PRIMS-1;
  value_t: 0..PRIMS;        -- a primitive's record, or PRIMS for stale contents
  way_t: 0..WAYS-1;
  slot_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  credit_t: 0..CREDITS;

  kind_t: enum { LOOKUP, REPLAY, INSTALL };
  outcome_t: enum { TAG_HIT, ENTRY_HIT, MISSED };

  op_rec: record
    valid: boolean;
    kind: kind_t;
    slot: slot_t;
    prim: prim_t;
    entry: entry_t;
    word: array [way_t] of value_t;   -- tag word read at issue
    outcome: outcome_t;
    way: way_t;
    data: value_t;
  end;

  response_kind_t: enum { HIT, MISS, WAKE };
  response_rec: record
    kind: response_kind_t;
    slot: slot_t;
    entry: entry_t;
    data: value_t;
  end;

  entry_state_t: enum { E_FREE, E_PENDING, E_LANDED, E_INSTALLED };
  entry_rec: record
    state: entry_state_t;
    prim: prim_t;
    data: value_t;
    waiters: count_t;
  end;

  slot_state_t: enum { C_FREE, C_LOOKUP, C_PARKED, C_WOKEN, C_REPLAY };
  candidate_rec: record
    state: slot_state_t;
    prim: prim_t;
    entry: entry_t;
  end;

  lookup_skid_rec: record
    valid: boolean;
    slot: slot_t;
    prim: prim_t;
  end;

  replay_skid_rec: record
    valid: boolean;
    slot: slot_t;
    entry: entry_t;
  end;

  fill_rec: record
    valid: boolean;
    entry: entry_t;
    data: value_t;
  end;

var
  -- PIPELINE
  s1: op_rec;
  s2: op_rec;
  s3: op_rec;
  s4: op_rec;               -- S4 to S8, which touch no table
  lookup_skid: lookup_skid_rec;
  replay_skid: replay_skid_rec;
  credits: credit_t;
  response: array [0..CREDITS-1] of response_rec;
  response_count: credit_t;

  -- TABLES
  tag_word: array [way_t] of value_t;
  valid: array [way_t] of boolean;
  replace: way_t;           -- pseudo-LRU pointer
  line: array [way_t] of value_t;
  entry: array [entry_t] of entry_rec;
  install_queue: array [entry_t] of entry_t;
  install_count: 0..ENTRIES;
  fill: fill_rec;

  -- L1 AND TOP
  requested: array [entry_t] of boolean;    -- line request out, fill not yet sent
  request_queue: array [entry_t] of entry_t;
  request_count: 0..ENTRIES;
  candidate: array [slot_t] of candidate_rec;
  offered: 0..LOOKUPS;
  at_rest: boolean;


-- FUNCTIONS
procedure clear_op(var op: op_rec);
begin
  undefine op;
  op.valid := false;
end;

function install_in(op: op_rec): boolean;
begin
  if op.valid then
    return op.kind = INSTALL;
  endif;
  return false;
end;

function lookup_in(op: op_rec): boolean;
begin
  if op.valid then
    return op.kind = LOOKUP;
  endif;
  return false;
end;

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entry[e].state = E_FREE then n := n + 1; endif;
  endfor;
  return n;
end;

-- Misses that named entry e and have not released it by a replay.
function owed(e: entry_t): count_t;
var n: count_t;
begin
  n := 0;
  for s: slot_t do
    if candidate[s].state = C_PARKED | candidate[s].state = C_WOKEN | candidate[s].state = C_REPLAY then
      if candidate[s].entry = e then n := n + 1; endif;
    endif;
  endfor;
  for i: 0..CREDITS-1 do
    if i < response_count then
      if response[i].kind = MISS then
        if response[i].entry = e then n := n + 1; endif;
      endif;
    endif;
  endfor;
  if lookup_in(s2) then
    if s2.outcome = MISSED & s2.entry = e then n := n + 1; endif;
  endif;
  if lookup_in(s3) then
    if s3.outcome = MISSED & s3.entry = e then n := n + 1; endif;
  endif;
  if lookup_in(s4) then
    if s4.outcome = MISSED & s4.entry = e then n := n + 1; endif;
  endif;
  return n;
end;

-- Replays that have passed S2 have released their entry but their slot is
-- still in C_REPLAY until the HIT arrives.
function released(e: entry_t): count_t;
var n: count_t;
begin
  n := 0;
  for s: slot_t do
    if candidate[s].state = C_REPLAY & candidate[s].entry = e then
      n := n + 1;
      if replay_skid.valid then
        if replay_skid.slot = s then n := n - 1; endif;
      endif;
      if s1.valid then
        if s1.kind = REPLAY & s1.slot = s then n := n - 1; endif;
      endif;
      if s2.valid then
        if s2.kind = REPLAY & s2.slot = s then n := n - 1; endif;
      endif;
    endif;
  endfor;
  return n;
end;

function quiescent(): boolean;
begin
  return !s1.valid & !s2.valid & !s3.valid & !s4.valid & response_count = 0
    & !lookup_skid.valid & !replay_skid.valid
    & forall s: slot_t do candidate[s].state = C_FREE endforall;
end;


-- CLOCK CYCLE
-- lookup chooses a new lookup (slot and primitive) for the lookup skid, replay
-- a woken slot for the replay skid, fill_entry a fill from the L1 and ready the
-- value of rsp_ready. Zero means none. Every table is updated from the state at
-- the start of the cycle, as the flops and memories would be.
ruleset lookup: 0..SLOTS*PRIMS; replay: 0..SLOTS; fill_entry: 0..ENTRIES; ready: boolean do
rule "cycle"
  (lookup = 0 | (!lookup_skid.valid & offered < LOOKUPS
                 & candidate[(lookup - 1) / PRIMS].state = C_FREE))
  & (replay = 0 | (!replay_skid.valid & candidate[replay - 1].state = C_WOKEN))
  & (fill_entry = 0 | requested[fill_entry - 1])
  & (!ready | response_count > 0)
==>
var
  next1: op_rec;
  next2: op_rec;
  next3: op_rec;
  returned: credit_t;
  issued: boolean;
  hazard: boolean;
  found: boolean;
  victim: way_t;
  e: entry_t;
  s: slot_t;
  p: prim_t;
  head: response_rec;
  woken: boolean;
begin
  returned := 0;

  -- RESPONSE HANDSHAKE
  if ready then
    head := response[0];
    for i: 0..CREDITS-1 do
      if i + 1 < response_count then
        response[i] := response[i+1];
      else
        undefine response[i];
      endif;
    endfor;
    response_count := response_count - 1;
    if head.kind != WAKE | INSTALL_CREDIT then returned := 1; endif;

    switch head.kind
    case HIT:
      s := head.slot;
      if candidate[s].state != C_LOOKUP & candidate[s].state != C_REPLAY then
        error "HIT for a slot that is not waiting for one";
      endif;
      if head.data != candidate[s].prim then
        error "HIT returns another primitive's record";
      endif;
      undefine candidate[s];
      candidate[s].state := C_FREE;
    case MISS:
      s := head.slot;
      if candidate[s].state != C_LOOKUP then error "MISS for a slot that is not looking up"; endif;
      candidate[s].state := C_PARKED;
      candidate[s].entry := head.entry;
    case WAKE:
      woken := false;
      for x: slot_t do
        if candidate[x].state = C_PARKED then
          if candidate[x].entry = head.entry then
            candidate[x].state := C_WOKEN;
            woken := true;
          endif;
        endif;
      endfor;
      if !woken then error "WAKE for an entry that no slot waits on"; endif;
    endswitch;
  endif;

  -- S4 TO THE RESPONSE QUEUE
  if s4.valid then
    if response_count >= CREDITS then error "response queue overflow"; endif;
    switch s4.kind
    case LOOKUP:
      if s4.outcome = MISSED then
        response[response_count].kind := MISS;
        response[response_count].slot := s4.slot;
        response[response_count].entry := s4.entry;
      else
        response[response_count].kind := HIT;
        response[response_count].slot := s4.slot;
        response[response_count].data := s4.data;
      endif;
    case REPLAY:
      response[response_count].kind := HIT;
      response[response_count].slot := s4.slot;
      response[response_count].data := s4.data;
    case INSTALL:
      response[response_count].kind := WAKE;
      response[response_count].entry := s4.entry;
    endswitch;
    response_count := response_count + 1;
  endif;

  -- S2: RECORD PORT, REPLAY RELEASE
  next3 := s2;
  if s2.valid then
    switch s2.kind
    case LOOKUP:
      if s2.outcome = TAG_HIT then
        next3.data := line[s2.way];
      elsif s2.outcome = ENTRY_HIT then
        next3.data := entry[s2.entry].data;
      endif;
    case REPLAY:
      e := s2.entry;
      if entry[e].state != E_INSTALLED | entry[e].waiters = 0 then
        error "replay of an entry that is not installed with waiters";
      endif;
      next3.data := entry[e].data;
      entry[e].waiters := entry[e].waiters - 1;
      if entry[e].waiters = 0 then
        undefine entry[e];
        entry[e].state := E_FREE;
      endif;
    case INSTALL:
      line[s2.way] := entry[s2.entry].data;
    endswitch;
  endif;

  -- S1: COMPARE, MATCH, ALLOCATE, MERGE
  next2 := s1;
  if s1.valid then
    switch s1.kind
    case LOOKUP:
      p := s1.prim;
      found := false;
      for w: way_t do
        if !found & valid[w] & s1.word[w] = p then
          found := true;
          next2.outcome := TAG_HIT;
          next2.way := w;
          replace := (w + 1) % WAYS;
        endif;
      endfor;
      if !found then
        for x: entry_t do
          if !found & entry[x].state != E_FREE then
            if entry[x].prim = p then
              found := true;
              e := x;
            endif;
          endif;
        endfor;
        if found then
          next2.entry := e;
          if entry[e].state = E_PENDING then
            next2.outcome := MISSED;
            entry[e].waiters := entry[e].waiters + 1;
          else
            next2.outcome := ENTRY_HIT;
          endif;
        else
          for x: entry_t do
            if !found & entry[x].state = E_FREE then
              found := true;
              e := x;
            endif;
          endfor;
          if !found then error "lookup finds no free entry"; endif;
          entry[e].state := E_PENDING;
          entry[e].prim := p;
          entry[e].data := PRIMS;
          entry[e].waiters := 1;
          request_queue[request_count] := e;
          request_count := request_count + 1;
          next2.outcome := MISSED;
          next2.entry := e;
        endif;
      endif;
    case REPLAY:
    case INSTALL:
      e := s1.entry;
      found := false;
      for w: way_t do
        if !found & !valid[w] then
          found := true;
          victim := w;
        endif;
      endfor;
      if !found then victim := replace; endif;
      for w: way_t do
        tag_word[w] := s1.word[w];
      endfor;
      tag_word[victim] := entry[e].prim;
      valid[victim] := true;
      replace := (victim + 1) % WAYS;
      entry[e].state := E_INSTALLED;
      next2.way := victim;
    endswitch;
  endif;

  -- FILL REGISTER
  if fill.valid then
    e := fill.entry;
    if entry[e].state = E_PENDING then
      entry[e].data := fill.data;
      entry[e].state := E_LANDED;
      install_queue[install_count] := e;
      install_count := install_count + 1;
    endif;
  endif;
  undefine fill;
  fill.valid := false;
  if fill_entry > 0 then
    e := fill_entry - 1;
    requested[e] := false;
    fill.valid := true;
    fill.entry := e;
    fill.data := entry[e].prim;
  endif;

  -- ISSUE
  -- Priority goes to installs, then replays, then lookups.
  clear_op(next1);
  issued := false;
  hazard := SET_HAZARD & (install_in(s1) | install_in(s2) | install_in(s3));
  if EMPTY_SLOT & install_in(s1) then
    issued := true;
  endif;

  if !issued & install_count > 0 & !hazard & (credits > 0 | !INSTALL_CREDIT) then
    issued := true;
    next1.valid := true;
    next1.kind := INSTALL;
    next1.entry := install_queue[0];
    for i: entry_t do
      if i + 1 < install_count then
        install_queue[i] := install_queue[i+1];
      else
        undefine install_queue[i];
      endif;
    endfor;
    install_count := install_count - 1;
    if INSTALL_CREDIT then credits := credits - 1; endif;
  endif;

  if !issued & replay_skid.valid then
    issued := true;
    if credits > 0 then
      next1.valid := true;
      next1.kind := REPLAY;
      next1.slot := replay_skid.slot;
      next1.entry := replay_skid.entry;
      undefine replay_skid;
      replay_skid.valid := false;
      credits := credits - 1;
    endif;
  endif;

  if !issued & lookup_skid.valid & !hazard & credits > 0 then
    if free_entries() > (lookup_in(s1) ? 1 : 0) then
      issued := true;
      next1.valid := true;
      next1.kind := LOOKUP;
      next1.slot := lookup_skid.slot;
      next1.prim := lookup_skid.prim;
      undefine lookup_skid;
      lookup_skid.valid := false;
      credits := credits - 1;
    endif;
  endif;

  -- The tag memory has one port: a read by the op that issues now and the
  -- merged write of the install in S1 would share one edge.
  if next1.valid & next1.kind != REPLAY then
    if install_in(s1) then error "tag memory read and written on one edge"; endif;
    for w: way_t do
      next1.word[w] := tag_word[w];
    endfor;
  endif;

  s4 := s3;
  s3 := next3;
  s2 := next2;
  s1 := next1;
  credits := credits + returned;

  -- LINE REQUESTS
  if request_count > 0 then
    requested[request_queue[0]] := true;
    for i: entry_t do
      if i + 1 < request_count then
        request_queue[i] := request_queue[i+1];
      else
        undefine request_queue[i];
      endif;
    endfor;
    request_count := request_count - 1;
  endif;

  -- TOP
  if lookup > 0 then
    s := (lookup - 1) / PRIMS;
    offered := offered + 1;
    candidate[s].state := C_LOOKUP;
    candidate[s].prim := (lookup - 1) % PRIMS;
    lookup_skid.valid := true;
    lookup_skid.slot := s;
    lookup_skid.prim := (lookup - 1) % PRIMS;
  endif;
  if replay > 0 then
    s := replay - 1;
    candidate[s].state := C_REPLAY;
    replay_skid.valid := true;
    replay_skid.slot := s;
    replay_skid.entry := candidate[s].entry;
  endif;
end;
end;

-- DEADLOCK
-- Lookups are finite, so any state that cannot finish leads to one in which
-- every cycle leaves the state as it is, and rumur reports that. The finished
-- state flips a bit so that it is not reported.
rule "all lookups completed"
  offered = LOOKUPS & quiescent()
==>
begin
  at_rest := !at_rest;
end;


-- RESET STATE
startstate
begin
  clear_op(s1);
  clear_op(s2);
  clear_op(s3);
  clear_op(s4);
  undefine lookup_skid;
  lookup_skid.valid := false;
  undefine replay_skid;
  replay_skid.valid := false;
  credits := CREDITS;
  undefine response;
  response_count := 0;
  for w: way_t do
    tag_word[w] := PRIMS;
    valid[w] := false;
    line[w] := PRIMS;
  endfor;
  replace := 0;
  for e: entry_t do
    undefine entry[e];
    entry[e].state := E_FREE;
    requested[e] := false;
  endfor;
  undefine install_queue;
  install_count := 0;
  undefine fill;
  fill.valid := false;
  undefine request_queue;
  request_count := 0;
  for s: slot_t do
    undefine candidate[s];
    candidate[s].state := C_FREE;
  endfor;
  offered := 0;
  at_rest := false;
end;


-- OWNERSHIP
invariant "a primitive is in one way at most"
  forall v: way_t do
    forall w: way_t do
      (v != w & valid[v] & valid[w]) -> tag_word[v] != tag_word[w]
    endforall
  endforall;

invariant "a primitive has one entry at most"
  forall d: entry_t do
    forall e: entry_t do
      (d != e & entry[d].state != E_FREE & entry[e].state != E_FREE)
        -> entry[d].prim != entry[e].prim
    endforall
  endforall;

invariant "an entry without an install has no tag"
  forall e: entry_t do
    (entry[e].state = E_PENDING | entry[e].state = E_LANDED)
      -> forall w: way_t do !valid[w] | tag_word[w] != entry[e].prim endforall
  endforall;

invariant "a valid way holds its own primitive's record once installed"
  forall w: way_t do
    (valid[w] & !(install_in(s2) & s2.way = w)) -> line[w] = tag_word[w]
  endforall;

invariant "waiters are the misses not yet released"
  forall e: entry_t do
    entry[e].state != E_FREE -> entry[e].waiters + released(e) = owed(e)
  endforall;

invariant "a freed entry is owed nothing"
  forall e: entry_t do
    entry[e].state = E_FREE -> owed(e) = released(e)
  endforall;
