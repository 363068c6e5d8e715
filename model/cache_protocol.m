-- SIZES
const
  SLOTS: 3;
  RAYS: 2;
  LANES: 2;
  ENTRIES: 2;
  PRIMS: 2;
  CREDITS: 1;
  CANDIDATES: 3;            -- candidates offered in one run
  RESETS: 1;                -- core resets in one run
  SEQUENCE: 3;              -- sequence numbers wrap at the slot count, as 8 bits do at 256 slots
  QUEUE_DEPTH: 2;           -- response queue behind the band's response register
  EAST_DEPTH: 3;            -- results of a lane from pick stage to east handshake

  -- Rule switches. All are true in the checked model. The cases under
  -- tests/cases/model/ clear them one at a time and expect an error trace.
  READ_ADDS_PICK: true;     -- a counter read adds the ray's pick of the last cycle
  FILL_PICK: true;          -- a distance taken at fill is one less when the ray is picked then
  FILL_PARKS: true;         -- a done bit taken at fill sees the registered and the new parks
  SEARCH_PARKS: true;       -- the search compares the registered park as well as the keys
  SEARCH_GATE: true;        -- a flagged offer is picked only when it is searched
  ONE_ABOVE_WAITS: true;    -- a HIT one above an offer of its ray waits instead of parking
  SET_WINS: true;           -- a park sets the done flag over a clear on the same edge
  NEXT_HIT_WAITS: true;     -- a next HIT without a pick waits instead of parking
  OFFER_CLEARS: true;       -- a picked regfile offer is cleared unless a successor is found
  LANE_RULE: true;          -- the hold looks at the pick stage as well as the lane queue
  EQUAL_DELAY: true;        -- a direct result waits in the pick stage
  SPACE_COUNTS_FLAG: true;  -- the east space flag counts a pick at the coming edge
  LANE_READY: true;         -- cand_ready from the free slots of the lane's own half
  READY_COUNTS_REGISTER: true; -- rsp_ready counts this cycle's push from the response register
  WOKEN_CLEARED: true;      -- the woken mark is cleared when its list is taken
  WALK_WAITS: true;         -- the replay pointer takes a new list only when it is empty
  ENTRY_MATCH_PRIM: true;   -- the miss buffer match compares the primitive
  CREDITS_RESET_ZERO: true; -- the credit counter resets to zero
  CAPTURE_RESET: true;      -- the valid of the band's rsp_ capture reads low after reset

type
  slot_t: 0..SLOTS-1;
  ray_t: scalarset(RAYS);
  lane_t: 0..LANES-1;
  lane_or_none_t: 0..LANES;
  entry_t: 0..ENTRIES-1;
  prim_t: scalarset(PRIMS);
  half_t: 0..1;
  offer_index_t: 0..1;
  count_t: 0..SLOTS;
  seq_t: 0..SEQUENCE-1;
  queue_count_t: 0..QUEUE_DEPTH;
  east_count_t: 0..EAST_DEPTH;

  slot_state_t: enum { S_FREE, S_WAITING, S_LOOKUP, S_PARKED, S_REPLAYING, S_DONE };

  slot_rec: record
    state: slot_state_t;
    ray: ray_t;
    seq: seq_t;
    prim: prim_t;
    entry: entry_t;         -- entry of a parked miss
    data: prim_t;           -- parked result
  end;

  key_rec: record
    done: boolean;
    ray: ray_t;
    seq: seq_t;
  end;

  pointer_rec: record
    valid: boolean;
    slot: slot_t;
  end;

  candidate_rec: record
    valid: boolean;
    ray: ray_t;
    prim: prim_t;
  end;

  response_kind_t: enum { HIT, MISS, WAKE };
  response_rec: record
    valid: boolean;
    kind: response_kind_t;
    slot: slot_t;
    entry: entry_t;
    data: prim_t;
  end;

  queued_rec: record
    kind: response_kind_t;
    slot: slot_t;
    entry: entry_t;
    data: prim_t;
    distance: seq_t;        -- HIT only
    done: boolean;          -- HIT only
  end;

  park_rec: record
    valid: boolean;
    kind: response_kind_t;
    slot: slot_t;
  end;

  ray_register_rec: record
    valid: boolean;
    ray: ray_t;
  end;

  east_rec: record
    count: east_count_t;
    ray: array [0..EAST_DEPTH-1] of ray_t;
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

  searched_t: enum { NOT_SEARCHED, SEARCH_REGFILE, SEARCH_RESPONSE };

var
  -- TOP, WEST
  offer: array [lane_t] of candidate_rec;
  input: array [lane_t] of candidate_rec;
  ready: array [lane_t] of boolean;
  request: pointer_rec;
  slot: array [slot_t] of slot_rec;
  allocation: array [ray_t] of seq_t;

  -- TOP, ORDERING
  rsp_ready: boolean;
  response: response_rec;                           -- band response register
  queue: array [0..QUEUE_DEPTH-1] of queued_rec;
  queue_count: queue_count_t;
  commit: array [ray_t] of seq_t;
  picked: array [ray_t] of boolean;                 -- registered picks
  done_flag: array [ray_t] of boolean;
  key: array [slot_t] of key_rec;
  park: park_rec;                                   -- registered park
  done_clear: pointer_rec;
  flag_clear: ray_register_rec;
  regfile_offer: array [offer_index_t] of pointer_rec;

  -- TOP, REPLAY
  head: array [entry_t] of pointer_rec;
  link: array [slot_t] of pointer_rec;
  woken: array [entry_t] of boolean;
  walk: pointer_rec;                                -- the slice's replay pointer
  read: pointer_rec;                                -- replay read in flight
  replay: pointer_rec;                              -- rpl_ register

  -- TOP, EAST
  stage: array [lane_t] of ray_register_rec;
  east: array [lane_t] of east_rec;
  space: array [lane_t] of boolean;

  -- SLICE
  slice_out: response_rec;
  entry: array [entry_t] of entry_rec;
  present: array [prim_t] of boolean;
  line: array [prim_t] of prim_t;
  credits: 0..CREDITS;

  slice_reset: boolean;                             -- the slice resets at the next edge

  -- L1
  l1_request: array [entry_t] of l1_request_rec;
  l1_owed: 0..CREDITS;

  -- CHECKER
  order: array [ray_t] of order_rec;
  offered: 0..CANDIDATES;
  resets: 0..RESETS;
  reset_planned: boolean;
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

-- Counter after the update of the last cycle's pick.
function counter(r: ray_t): seq_t;
begin
  if picked[r] then return (commit[r] + 1) % SEQUENCE; endif;
  return commit[r];
end;

function holds_ray(r: ray_t; l: lane_t; with_stage: boolean): boolean;
begin
  if with_stage & stage[l].valid then
    if stage[l].ray = r then return true; endif;
  endif;
  for i: 0..EAST_DEPTH-1 do
    if i < east[l].count then
      if east[l].ray[i] = r then return true; endif;
    endif;
  endfor;
  return false;
end;

function held_lane(r: ray_t): lane_or_none_t;
var bound: lane_or_none_t;
begin
  bound := LANES;
  for l: lane_t do
    if holds_ray(r, l, LANE_RULE) then bound := l; endif;
  endfor;
  return bound;
end;

function lane_drains(l: lane_t; drain: 0..3): boolean;
begin
  if l = 0 then return drain % 2 = 1; endif;
  return drain / 2 = 1;
end;

procedure free_slot(s: slot_t);
begin
  slot[s].state := S_FREE;
  undefine slot[s].ray;
  undefine slot[s].seq;
  undefine slot[s].prim;
  undefine slot[s].entry;
  undefine slot[s].data;
end;

procedure clear_pointer(var p: pointer_rec);
begin
  p.valid := false;
  undefine p.slot;
end;

procedure set_pointer(var p: pointer_rec; s: slot_t);
begin
  p.valid := true;
  p.slot := s;
end;

procedure clear_response(var m: response_rec);
begin
  m.valid := false;
  undefine m.kind;
  undefine m.slot;
  undefine m.entry;
  undefine m.data;
end;

-- Misses that named an entry and have not yet been replayed into the slice.
function waiters_of(e: entry_t): count_t;
var n: count_t;
begin
  n := 0;
  if slice_out.valid then
    if slice_out.kind = MISS & slice_out.entry = e then n := n + 1; endif;
  endif;
  if response.valid then
    if response.kind = MISS & response.entry = e then n := n + 1; endif;
  endif;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].kind = MISS then
        if queue[i].entry = e then n := n + 1; endif;
      endif;
    endif;
  endfor;
  for s: slot_t do
    if slot[s].state = S_PARKED then
      if slot[s].entry = e then n := n + 1; endif;
    endif;
  endfor;
  if read.valid then
    if slot[read.slot].entry = e then n := n + 1; endif;
  endif;
  if replay.valid then
    if slot[replay.slot].entry = e then n := n + 1; endif;
  endif;
  return n;
end;

-- Times slot s appears on a waiting list or on the rest of the walked list.
function listings(s: slot_t): 0..SLOTS+1;
var n: 0..SLOTS+1;
    cursor: pointer_rec;
    steps: 0..SLOTS+1;
begin
  n := 0;
  for e: entry_t do
    cursor := head[e];
    steps := 0;
    while cursor.valid & steps <= SLOTS do
      if cursor.slot = s then
        n := n + 1;
        if slot[s].state = S_PARKED then
          if slot[s].entry != e then return SLOTS + 1; endif;
        endif;
      endif;
      cursor := link[cursor.slot];
      steps := steps + 1;
    endwhile;
    if steps > SLOTS then return SLOTS + 1; endif;
  endfor;
  if read.valid then
    cursor := link[walk.slot];
  else
    cursor := walk;
  endif;
  steps := 0;
  while cursor.valid & steps <= SLOTS do
    if cursor.slot = s then n := n + 1; endif;
    cursor := link[cursor.slot];
    steps := steps + 1;
  endwhile;
  if steps > SLOTS then return SLOTS + 1; endif;
  return n;
end;

function quiescent(): boolean;
begin
  return forall s: slot_t do slot[s].state = S_FREE & !key[s].done endforall
    & forall l: lane_t do
        !offer[l].valid & !input[l].valid & !stage[l].valid & east[l].count = 0
      endforall
    & forall r: ray_t do !picked[r] endforall
    & !response.valid & queue_count = 0 & !slice_out.valid
    & !park.valid & !done_clear.valid & !flag_clear.valid
    & forall k: offer_index_t do !regfile_offer[k].valid endforall;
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

-- RESET
-- Control state of the band takes its reset values. Data registers keep what
-- they hold, which is undefined here because nothing reads it before a load.
procedure reset_top();
begin
  for s: slot_t do
    free_slot(s);
    key[s].done := false;
    undefine key[s].ray;
    undefine key[s].seq;
    clear_pointer(link[s]);
  endfor;
  for r: ray_t do
    allocation[r] := 0;
    commit[r] := 0;
    picked[r] := false;
    done_flag[r] := false;
  endfor;
  for l: lane_t do
    input[l].valid := false;
    undefine input[l].ray;
    undefine input[l].prim;
    ready[l] := false;
    stage[l].valid := false;
    undefine stage[l].ray;
    east[l].count := 0;
    undefine east[l].ray;
    space[l] := true;
  endfor;
  clear_pointer(request);
  rsp_ready := false;
  clear_response(response);
  undefine queue;
  queue_count := 0;
  park.valid := false;
  undefine park.kind;
  undefine park.slot;
  clear_pointer(done_clear);
  flag_clear.valid := false;
  undefine flag_clear.ray;
  for k: offer_index_t do clear_pointer(regfile_offer[k]); endfor;
  for e: entry_t do
    clear_pointer(head[e]);
    woken[e] := false;
  endfor;
  clear_pointer(walk);
  clear_pointer(read);
  clear_pointer(replay);
end;

procedure reset_slice();
begin
  clear_response(slice_out);
  for e: entry_t do
    entry[e].state := E_FREE;
    undefine entry[e].prim;
    undefine entry[e].data;
    undefine entry[e].waiters;
    undefine entry[e].requested;
  endfor;
  for p: prim_t do
    present[p] := false;
    undefine line[p];
  endfor;
end;

-- The L1 end is reset with the core and returns every credit afterwards.
procedure reset_l1();
begin
  for e: entry_t do
    l1_request[e].valid := false;
    undefine l1_request[e].prim;
  endfor;
  l1_owed := CREDITS;
  if CREDITS_RESET_ZERO then credits := 0; else credits := CREDITS; endif;
end;

procedure reset_checker();
begin
  for r: ray_t do
    order[r].count := 0;
    undefine order[r].slot;
  endfor;
end;

-- Offers that may take the search port in this cycle: every regfile offer,
-- and a flagged response offer while a regfile offer register is free.
function search_choices(): 0..3;
var n: 0..3;
begin
  n := 0;
  for k: offer_index_t do
    if regfile_offer[k].valid then n := n + 1; endif;
  endfor;
  if n < 2 & queue_count > 0 then
    if queue[0].kind = HIT then
      if queue[0].distance = 0 & queue[0].done then n := n + 1; endif;
    endif;
  endif;
  return n;
end;

-- CORE CYCLE
-- One clk_core cycle of the top. The parameters are the inputs of the cycle:
-- the phase of the replay reads (and of the distributor's and the regfile
-- offer's rotation), the res_ready inputs, and which of the offers that take
-- turns on the search port has its turn.
-- Decisions use the state at the start of the cycle, as the registers would.
ruleset phase: half_t; drain: 0..3; turn: 0..2 do
rule "core cycle"
  forall l: lane_t do lane_drains(l, drain) -> east[l].count > 0 endforall
  & (turn = 0 | turn < search_choices())
==>
var
  was_free: array [slot_t] of boolean;
  was_state: array [slot_t] of slot_state_t;
  now_picked: array [ray_t] of boolean;
  taken: array [lane_t] of boolean;
  port_used: array [half_t] of boolean;
  new_stage: array [lane_t] of ray_register_rec;
  direct: array [lane_t] of boolean;
  new_park: park_rec;
  new_done_clear: pointer_rec;
  new_flag_clear: ray_register_rec;
  new_regfile_offer: array [offer_index_t] of pointer_rec;
  reg_valid: array [offer_index_t] of boolean;
  reg_slot: array [offer_index_t] of slot_t;
  reg_ray: array [offer_index_t] of ray_t;
  searched_reg: offer_index_t;
  choice: 0..3;
  old_stage: array [lane_t] of ray_register_rec;
  old_space: array [lane_t] of boolean;
  regfile_valid: boolean;
  regfile_slot: slot_t;
  regfile_ray: ray_t;
  regfile_lane: lane_or_none_t;
  offer_valid: boolean;
  offer_slot: slot_t;
  offer_ray: ray_t;
  offer_flagged: boolean;
  offer_lane: lane_or_none_t;
  searched: searched_t;
  search_ray: ray_t;
  search_seq: seq_t;
  search_own: slot_t;
  found: boolean;
  successor: slot_t;
  other_done: boolean;
  searched_picked: boolean;
  popped: boolean;
  waits: boolean;
  lane: lane_or_none_t;
  s: slot_t;
  r: ray_t;
  e: entry_t;
  d: seq_t;
  taken_entry: boolean;
  count: 0..EAST_DEPTH+2;
  need: count_t;
  total_free: count_t;
  stale: boolean;
  kept: boolean;
  queued_before: queue_count_t;
begin
  stale := slice_reset;
  for x: slot_t do
    was_free[x] := slot[x].state = S_FREE;
    was_state[x] := slot[x].state;
  endfor;
  for x: ray_t do now_picked[x] := false; endfor;
  for l: lane_t do
    taken[l] := false;
    direct[l] := false;
    new_stage[l].valid := false;
    undefine new_stage[l].ray;
    old_stage[l] := stage[l];
    old_space[l] := space[l];
  endfor;
  for h: half_t do port_used[h] := false; endfor;
  new_park.valid := false;
  undefine new_park.kind;
  undefine new_park.slot;
  clear_pointer(new_done_clear);
  new_flag_clear.valid := false;
  undefine new_flag_clear.ray;
  new_regfile_offer := regfile_offer;
  popped := false;

  -- OFFERS
  for k: offer_index_t do
    reg_valid[k] := regfile_offer[k].valid;
    if reg_valid[k] then
      reg_slot[k] := regfile_offer[k].slot;
      if slot[reg_slot[k]].state != S_DONE | !key[reg_slot[k]].done then
        error "regfile offer is not a done slot";
      endif;
      reg_ray[k] := slot[reg_slot[k]].ray;
      if slot[reg_slot[k]].seq != counter(reg_ray[k]) then
        error "regfile offer is not its ray's next";
      endif;
    endif;
  endfor;
  if reg_valid[0] & reg_valid[1] then
    if reg_ray[0] = reg_ray[1] then error "two offers of one ray"; endif;
  endif;

  offer_valid := false;
  if queue_count > 0 then
    if queue[0].kind = HIT then
      if was_state[queue[0].slot] != S_LOOKUP & was_state[queue[0].slot] != S_REPLAYING then
        error "HIT for a slot that is not waiting for one";
      endif;
      if queue[0].distance = 0 then
        offer_valid := true;
        offer_slot := queue[0].slot;
        offer_ray := slot[offer_slot].ray;
        offer_flagged := queue[0].done;
        for k: offer_index_t do
          if reg_valid[k] then
            if reg_ray[k] = offer_ray then error "two offers of one ray"; endif;
          endif;
        endfor;
      endif;
    endif;
  endif;

  -- SEARCH
  -- The regfile offers and a flagged response offer take turns. Only the
  -- searched regfile offer can be picked.
  searched := NOT_SEARCHED;
  regfile_valid := false;
  choice := 0;
  for k: offer_index_t do
    if reg_valid[k] then
      if choice = turn & searched = NOT_SEARCHED then
        searched := SEARCH_REGFILE;
        searched_reg := k;
      endif;
      choice := choice + 1;
    endif;
  endfor;
  if offer_valid & offer_flagged & !(reg_valid[0] & reg_valid[1]) then
    if choice = turn & searched = NOT_SEARCHED then searched := SEARCH_RESPONSE; endif;
  endif;
  if searched = SEARCH_REGFILE then
    regfile_valid := true;
    regfile_slot := reg_slot[searched_reg];
    regfile_ray := reg_ray[searched_reg];
    search_ray := regfile_ray;
    search_seq := slot[regfile_slot].seq;
    search_own := regfile_slot;
  elsif searched = SEARCH_RESPONSE then
    search_ray := offer_ray;
    search_seq := slot[offer_slot].seq;
    search_own := offer_slot;
  endif;
  found := false;
  other_done := false;
  if searched != NOT_SEARCHED then
    for x: slot_t do
      if key[x].done & x != search_own then
        if key[x].ray = search_ray then
          other_done := true;
          if key[x].seq = (search_seq + 1) % SEQUENCE then
            if found then error "search matches two slots"; endif;
            found := true;
            successor := x;
          endif;
        endif;
      endif;
    endfor;
    if SEARCH_PARKS & park.valid then
      if park.kind = HIT & slot[park.slot].ray = search_ray then
        other_done := true;
        if slot[park.slot].seq = (search_seq + 1) % SEQUENCE then
          if found then error "search matches two slots"; endif;
          found := true;
          successor := park.slot;
        endif;
      endif;
    endif;
  endif;

  -- LANE GRANT
  -- The regfile offer goes first, on its held lane or on the lane of this
  -- cycle's rotation.
  regfile_lane := LANES;
  if regfile_valid then
    lane := held_lane(regfile_ray);
    if lane = LANES then lane := phase; endif;
    if space[lane] then
      regfile_lane := lane;
      taken[lane] := true;
    endif;
  endif;

  offer_lane := LANES;
  if offer_valid & (!offer_flagged | searched = SEARCH_RESPONSE | !SEARCH_GATE) then
    lane := held_lane(offer_ray);
    if lane = LANES then
      if space[0] then
        lane := 0;
      elsif space[1] then
        lane := 1;
      endif;
    endif;
    if lane < LANES then
      if space[lane] & !taken[lane] then
        offer_lane := lane;
        taken[lane] := true;
      endif;
    endif;
  endif;

  -- PICKS
  if regfile_lane < LANES then
    if park.valid then
      if park.slot = regfile_slot then error "regfile read before its write has landed"; endif;
    endif;
    port_used[half_of_slot(regfile_slot)] := true;
    now_picked[regfile_ray] := true;
    new_stage[regfile_lane].valid := true;
    new_stage[regfile_lane].ray := regfile_ray;
    check_pick(regfile_ray, regfile_slot, slot[regfile_slot].data);
    free_slot(regfile_slot);
    set_pointer(new_done_clear, regfile_slot);
    if OFFER_CLEARS then clear_pointer(new_regfile_offer[searched_reg]); endif;
  endif;

  if offer_lane < LANES then
    if now_picked[offer_ray] then error "two commits of one ray in one cycle"; endif;
    now_picked[offer_ray] := true;
    new_stage[offer_lane].valid := true;
    new_stage[offer_lane].ray := offer_ray;
    direct[offer_lane] := true;
    check_pick(offer_ray, offer_slot, queue[0].data);
    free_slot(offer_slot);
    popped := true;
  endif;

  searched_picked := (searched = SEARCH_REGFILE & regfile_lane < LANES)
                     | (searched = SEARCH_RESPONSE & offer_lane < LANES);
  -- A successor found for a response offer goes into a free register, of
  -- which there is one, since the response offer joins the turns only then.
  if searched_picked then
    if found then
      if searched = SEARCH_REGFILE then
        set_pointer(new_regfile_offer[searched_reg], successor);
      elsif !regfile_offer[0].valid then
        set_pointer(new_regfile_offer[0], successor);
      else
        set_pointer(new_regfile_offer[1], successor);
      endif;
    endif;
    if !other_done then
      new_flag_clear.valid := true;
      new_flag_clear.ray := search_ray;
    endif;
  endif;

  -- REPLAY READS
  -- A replay uses the read port when the regfile commit does not.
  if read.valid then
    if replay.valid then error "replay register overwritten"; endif;
    set_pointer(replay, read.slot);
    walk := link[read.slot];
    clear_pointer(link[read.slot]);
    clear_pointer(read);
  elsif !walk.valid | (!WALK_WAITS & exists x: entry_t do woken[x] endexists) then
    taken_entry := false;
    for x: entry_t do
      if !taken_entry & woken[x] then
        taken_entry := true;
        walk := head[x];
        clear_pointer(head[x]);
        if WOKEN_CLEARED then woken[x] := false; endif;
      endif;
    endfor;
  elsif !replay.valid & half_of_slot(walk.slot) = phase & !port_used[phase] then
    s := walk.slot;
    if slot[s].state != S_PARKED then error "replay read of a slot that is not parked"; endif;
    if park.valid then
      if park.slot = s then error "regfile read before its write has landed"; endif;
    endif;
    port_used[phase] := true;
    slot[s].state := S_REPLAYING;
    set_pointer(read, s);
  endif;

  -- RESPONSE QUEUE HEAD
  if queue_count > 0 & !popped then
    switch queue[0].kind
    case HIT:
      s := queue[0].slot;
      r := slot[s].ray;
      waits := false;
      if queue[0].distance = 0 then
        waits := NEXT_HIT_WAITS;
      elsif queue[0].distance = 1 & ONE_ABOVE_WAITS then
        for k: offer_index_t do
          if reg_valid[k] then
            if reg_ray[k] = r then waits := true; endif;
          endif;
        endfor;
      endif;
      if !waits then
        popped := true;
        slot[s].state := S_DONE;
        slot[s].data := queue[0].data;
        new_park.valid := true;
        new_park.kind := HIT;
        new_park.slot := s;
      endif;
    case MISS:
      s := queue[0].slot;
      if was_state[s] != S_LOOKUP then error "MISS for a slot that is not looking up"; endif;
      e := queue[0].entry;
      popped := true;
      slot[s].state := S_PARKED;
      slot[s].entry := e;
      link[s] := head[e];
      set_pointer(head[e], s);
      new_park.valid := true;
      new_park.kind := MISS;
      new_park.slot := s;
    case WAKE:
      e := queue[0].entry;
      if !head[e].valid then error "WAKE for an entry that no slot waits on"; endif;
      popped := true;
      woken[e] := true;
    endswitch;
  endif;

  -- RESPONSE QUEUE
  -- Entries count their distance down on every pick of their ray and take the
  -- done bit from every park of their ray.
  if popped then
    for i: 0..QUEUE_DEPTH-1 do
      if i + 1 < queue_count then
        queue[i] := queue[i+1];
      else
        undefine queue[i];
      endif;
    endfor;
    queue_count := queue_count - 1;
  endif;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].kind = HIT then
        r := slot[queue[i].slot].ray;
        if now_picked[r] then
          queue[i].distance := (queue[i].distance + SEQUENCE - 1) % SEQUENCE;
        endif;
        if new_park.valid then
          if new_park.kind = HIT & slot[new_park.slot].ray = r then
            queue[i].done := true;
          endif;
        endif;
      endif;
    endif;
  endfor;

  queued_before := queue_count;
  if response.valid & queue_count < QUEUE_DEPTH then
    undefine queue[queue_count];
    queue[queue_count].kind := response.kind;
    if response.kind != WAKE then queue[queue_count].slot := response.slot; endif;
    if response.kind != HIT then queue[queue_count].entry := response.entry; endif;
    if response.kind = HIT then
      queue[queue_count].data := response.data;
      s := response.slot;
      if slot[s].state != S_LOOKUP & slot[s].state != S_REPLAYING then
        error "HIT for a slot that is not waiting for one";
      endif;
      r := slot[s].ray;
      if READ_ADDS_PICK then d := counter(r); else d := commit[r]; endif;
      d := (slot[s].seq + SEQUENCE - d) % SEQUENCE;
      if FILL_PICK & now_picked[r] then d := (d + SEQUENCE - 1) % SEQUENCE; endif;
      queue[queue_count].distance := d;
      queue[queue_count].done := done_flag[r];
      if FILL_PARKS & park.valid then
        if park.kind = HIT & slot[park.slot].ray = r then queue[queue_count].done := true; endif;
      endif;
      if FILL_PARKS & new_park.valid then
        if new_park.kind = HIT & slot[new_park.slot].ray = r then queue[queue_count].done := true; endif;
      endif;
    endif;
    queue_count := queue_count + 1;
    clear_response(response);
  endif;

  -- RESPONSE REGISTER
  -- It loads on rsp_ready alone. rsp_ready is set when the register is empty
  -- at the next edge or the queue after this cycle has room for what it holds.
  kept := rsp_ready | response.valid;
  if rsp_ready then
    if response.valid then error "response register overwritten"; endif;
    response := slice_out;
    clear_response(slice_out);
  endif;
  if READY_COUNTS_REGISTER then
    rsp_ready := !kept | queue_count < QUEUE_DEPTH;
  else
    rsp_ready := !kept | queued_before < QUEUE_DEPTH;
  endif;

  -- KEYS, DONE FLAGS AND COUNTERS
  -- Last cycle's registered park, commit and search land on this edge.
  if done_clear.valid then
    key[done_clear.slot].done := false;
    undefine key[done_clear.slot].ray;
    undefine key[done_clear.slot].seq;
  endif;
  if flag_clear.valid & SET_WINS then done_flag[flag_clear.ray] := false; endif;
  if park.valid then
    if park.kind = HIT then
      s := park.slot;
      key[s].done := true;
      key[s].ray := slot[s].ray;
      key[s].seq := slot[s].seq;
      done_flag[slot[s].ray] := true;
    endif;
  endif;
  if flag_clear.valid & !SET_WINS then done_flag[flag_clear.ray] := false; endif;
  for x: ray_t do
    commit[x] := counter(x);
    picked[x] := now_picked[x];
  endfor;
  park := new_park;
  done_clear := new_done_clear;
  flag_clear := new_flag_clear;
  regfile_offer := new_regfile_offer;

  -- EAST LANES
  -- The space flag for a pick at the edge after next counts the lane's own
  -- flag in place of a pick at the coming edge.
  for l: lane_t do
    count := east[l].count;
    if old_stage[l].valid then count := count + 1; endif;
    if old_space[l] & SPACE_COUNTS_FLAG then count := count + 1; endif;
    if lane_drains(l, drain) & east[l].count > 0 then
      count := count - 1;
      for i: 0..EAST_DEPTH-1 do
        if i + 1 < east[l].count then
          east[l].ray[i] := east[l].ray[i+1];
        else
          undefine east[l].ray[i];
        endif;
      endfor;
      east[l].count := east[l].count - 1;
    endif;
    space[l] := count < EAST_DEPTH;

    if old_stage[l].valid then
      east[l].ray[east[l].count] := old_stage[l].ray;
      east[l].count := east[l].count + 1;
    endif;
    stage[l] := new_stage[l];
    if direct[l] & !EQUAL_DELAY then
      if old_stage[l].valid then
        if old_stage[l].ray = new_stage[l].ray then
          error "result overtakes an older result of its ray";
        endif;
      endif;
      if east[l].count = EAST_DEPTH then error "east lane overflow"; endif;
      east[l].ray[east[l].count] := new_stage[l].ray;
      east[l].count := east[l].count + 1;
      stage[l].valid := false;
      undefine stage[l].ray;
    endif;
    if stage[l].valid & east[l].count = EAST_DEPTH then error "east lane overflow"; endif;
  endfor;

  -- DISTRIBUTOR
  -- The slice's round-robin between the two halves' lanes may favour either.
  if !request.valid then
    found := false;
    for k: half_t do
      for x: slot_t do
        if !found & was_state[x] = S_WAITING & half_of_slot(x) = (phase + k) % 2 then
          found := true;
          set_pointer(request, x);
          slot[x].state := S_LOOKUP;
        endif;
      endfor;
    endfor;
  endif;

  -- MISS ARBITER
  -- miss_ready resets low, so nothing is taken from the slice in the band's
  -- first cycle out of reset.
  found := false;
  for x: entry_t do
    if !found & !stale & credits > 0 & entry[x].state != E_FREE then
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

  -- SLOT AND SEQUENCE NUMBER ALLOCATION
  -- Lanes take numbers in lane order, so a lane sees the numbers given on
  -- lower lanes in the same cycle.
  for l: lane_t do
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
      r := input[l].ray;
      slot[s].state := S_WAITING;
      slot[s].ray := r;
      slot[s].seq := allocation[r];
      slot[s].prim := input[l].prim;
      allocation[r] := (allocation[r] + 1) % SEQUENCE;
      order[r].slot[order[r].count] := s;
      order[r].count := order[r].count + 1;
      input[l].valid := false;
      undefine input[l].ray;
      undefine input[l].prim;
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

  -- SLICE RESET
  if stale then
    reset_slice();
    slice_reset := false;
  endif;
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
-- lookups, and answers it at once into its response register. Its pipeline
-- timing is in slice_pipeline.m. A lookup that would need an entry waits while
-- none is free.
rule "slice op"
  !slice_out.valid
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
      slice_out.valid := true;
      slice_out.kind := WAKE;
      slice_out.entry := x;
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
    slice_out.valid := true;
    slice_out.kind := HIT;
    slice_out.slot := s;
    slice_out.data := entry[e].data;
    entry[e].waiters := entry[e].waiters - 1;
    if entry[e].waiters = 0 then
      entry[e].state := E_FREE;
      undefine entry[e].prim;
      undefine entry[e].data;
      undefine entry[e].waiters;
      undefine entry[e].requested;
    endif;
    clear_pointer(replay);
  endif;

  -- LOOKUP
  if !done & request.valid then
    s := request.slot;
    p := slot[s].prim;
    found := false;
    for x: entry_t do
      if !found & entry[x].state != E_FREE then
        if entry[x].prim = p | (!ENTRY_MATCH_PRIM & entry[x].state != E_PENDING) then
          found := true;
          e := x;
        endif;
      endif;
    endfor;
    if present[p] then
      slice_out.valid := true;
      slice_out.kind := HIT;
      slice_out.slot := s;
      slice_out.data := line[p];
      done := true;
    elsif found then
      slice_out.valid := true;
      slice_out.slot := s;
      if entry[e].state = E_PENDING then
        entry[e].waiters := entry[e].waiters + 1;
        slice_out.kind := MISS;
        slice_out.entry := e;
      else
        slice_out.kind := HIT;
        slice_out.data := entry[e].data;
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
        slice_out.valid := true;
        slice_out.kind := MISS;
        slice_out.slot := s;
        slice_out.entry := e;
        done := true;
      endif;
    endif;
    if done then clear_pointer(request); endif;
  endif;
end;

-- Another primitive of the set takes the line while its entry still waits for
-- replays. The entry keeps serving lookups from its own data. Evictions at
-- other times are left to slice_pipeline.m.
ruleset p: prim_t do
  rule "line evicted"
    present[p] & exists e: entry_t do entry[e].state = E_INSTALLED & entry[e].prim = p endexists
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


-- RESET STATE
-- A run either has a core reset or none. A reset would take every stuck state
-- out of the deadlock check, so runs without one keep that check whole.
ruleset planned: boolean do
startstate
begin
  for l: lane_t do
    offer[l].valid := false;
    undefine offer[l].ray;
    undefine offer[l].prim;
  endfor;
  reset_top();
  reset_slice();
  slice_reset := false;
  reset_l1();
  reset_checker();
  offered := 0;
  resets := 0;
  reset_planned := planned & RESETS > 0;
  at_rest := false;
end;
end;

-- A core reset in mid-traffic. Candidates in flight are lost, and traversal
-- keeps its offers, which are new candidates afterwards. The band's capture of
-- rsp_ has no reset of its own and loads on the reset edge when rsp_ready was
-- high. Its valid must still read low after the reset. The slice's reset is one
-- flop later than the band's, so the slice may finish one more op.
rule "core reset"
  reset_planned & resets < RESETS & offered > 0 & !slice_reset
==>
var
  captured: response_rec;
begin
  resets := resets + 1;
  clear_response(captured);
  if rsp_ready & !response.valid & slice_out.valid then
    captured := slice_out;
    clear_response(slice_out);
  endif;
  reset_top();
  if !CAPTURE_RESET then response := captured; endif;
  slice_reset := true;
  reset_l1();
  reset_checker();
end;


-- OWNERSHIP
invariant "a parked miss is on exactly one waiting list, and nothing else is"
  forall s: slot_t do
    (slot[s].state = S_PARKED -> listings(s) = 1)
    & (slot[s].state != S_PARKED -> listings(s) = 0)
  endforall;

invariant "a done bit belongs to a parked result, or to a commit of the last cycle"
  forall s: slot_t do
    (key[s].done -> (slot[s].state = S_DONE | (done_clear.valid & done_clear.slot = s)))
    & (slot[s].state = S_DONE -> (key[s].done | (park.valid & park.slot = s)))
  endforall;

invariant "no two done slots share a key"
  forall s: slot_t do
    forall t: slot_t do
      (s != t & slot[s].state = S_DONE & slot[t].state = S_DONE)
        -> (slot[s].ray != slot[t].ray | slot[s].seq != slot[t].seq)
    endforall
  endforall;

invariant "every waiter of an entry is a miss the top has not replayed"
  !slice_reset ->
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

invariant "the credit counter and the L1's owed credits add up to its credits"
  credits + l1_owed = CREDITS;

invariant "a woken entry has a waiting list"
  forall e: entry_t do
    woken[e] -> head[e].valid
  endforall;

-- ORDER
-- A parked result that has become its ray's next must be the regfile offer,
-- since nothing else will ever offer it.
invariant "a parked result that is next is the regfile offer"
  forall s: slot_t do
    (slot[s].state = S_DONE & slot[s].seq = counter(slot[s].ray))
      -> exists k: offer_index_t do regfile_offer[k].valid & regfile_offer[k].slot = s endexists
  endforall;

invariant "results of one ray wait in one lane"
  forall r: ray_t do
    forall l: lane_t do
      forall k: lane_t do
        (l != k & holds_ray(r, l, true)) -> !holds_ray(r, k, true)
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
