const
  CONTEXTS  : 2;  -- the oldest and one younger context
  SLOTS     : 4;  -- coordinate slots, two in each bank
  BANK_SLOTS: 2;
  BLOCKS    : 1;  -- blocks of a slot
  GROUPS    : 3;  -- group addresses of the leaf level
  ANC_GROUPS: 2;  -- group addresses of the ancestor level
  LEVELS    : 2;  -- level 0 is the ancestor, level 1 the leaf
  STEPS     : 6;  -- reads of one descriptor
  LEAF_MOST : 2;  -- leaf slots of the oldest context, its share included
  YOUNG_LEAF: 3;  -- leaf slots of a younger context
  STAGES    : 3;  -- pick, hit check and read
  CHECK     : STAGES - 2;  -- stage of the hit check
  READ      : STAGES - 1;  -- stage of the coordinate read
  LATE_MOST : 2;  -- responses that outlive their slot, configuration 2 only
  RESPONSE_NONE : SLOTS*BLOCKS+LATE_MOST;

  -- 0 is the design. 1 no reserve and no taking of younger slots, 2 slot
  -- allocated again with a block outstanding, 3 no taking of younger slots,
  -- 4 one hold a context for reads and prefetches, which the streamer's
  -- release clears, and a demand under the cap and share of an allocation.
  BROKEN    : 0;

type
  context_t : 0..CONTEXTS-1;
  slot_t    : 0..SLOTS-1;
  block_t   : 0..BLOCKS-1;
  group_t   : 0..GROUPS-1;
  level_t   : 0..LEVELS-1;
  step_t    : 0..STEPS;      -- STEPS when the walk is finished
  stage_t   : 0..STAGES-1;
  late_t    : 0..LATE_MOST-1;
  fiber_t   : 0..1;          -- leaf fiber of a descriptor

  block_state_t : enum { IDLE, OUTSTANDING, RESIDENT };

  pick_choice_t     : 0..CONTEXTS;                -- CONTEXTS is none
  response_choice_t : 0..SLOTS*BLOCKS+LATE_MOST;  -- slot and block, late entry, none

  context_r : record
    active     : boolean;
    step       : step_t;       -- next read of the walk
    in_pipe    : boolean;
    anc_group  : 0..ANC_GROUPS-1;  -- group of row 0 in the ancestor stream
    anc_next   : 0..1;         -- row 1 in the same group or the next
    leaf_group : group_t;      -- group of the first leaf fiber
    overlap    : boolean;      -- second leaf fiber starts in the first group
    ahead      : step_t;       -- next leaf read of the prefetch cursor
    bad        : boolean;      -- row 1 has a bad pointer pair
    failed     : boolean;      -- walk stopped by an error
  end;

  slot_r : record
    valid : boolean;
    level : level_t;
    group : group_t;
    hold  : array [context_t] of boolean;   -- walker, streamer and demand holds
    fetch : array [context_t] of boolean;   -- prefetch holds of the leaf stream
    fiber : fiber_t;   -- fiber of the latest prefetch hold, undefined when none
    state : array [block_t] of block_state_t;
  end;

  response_r : record
    slot  : slot_t;
    block : block_t;
    level : level_t;
    group : group_t;
  end;

var
  context  : array [context_t] of context_r;
  head     : context_t;                 -- oldest context
  used     : 0..CONTEXTS;
  slot     : array [slot_t] of slot_r;
  pipe     : array [stage_t] of context_t;  -- undefined when the stage is empty
  landing  : response_r;                -- landing buffer, undefined when empty
  late     : array [late_t] of response_r;  -- responses of freed slots, undefined when none

-- WALK
-- Steps 0 and 3 read the ancestor stream (rows 0 and 1), the others the
-- leaf stream. The fiber of row 0 runs from the last block of its first
-- group into the next group. The fiber of row 1 starts in the next group,
-- or in the first group again when the two overlap, and ends two groups on.
-- Its reads between the first and the last group are left out.
function step_level(s : step_t) : level_t;
begin
  if s = 0 | s = 3 then
    return 0;
  end;
  return 1;
end;

function step_group(c : context_t; s : step_t) : group_t;
begin
  switch s
    case 0: return context[c].anc_group;
    case 3: return (context[c].anc_group + context[c].anc_next) % ANC_GROUPS;
    case 1: return context[c].leaf_group;
    case 2: return (context[c].leaf_group + 1) % GROUPS;
    case 4:
      if context[c].overlap then
        return context[c].leaf_group;
      end;
      return (context[c].leaf_group + 1) % GROUPS;
  else
    return (context[c].leaf_group + 2) % GROUPS;
  endswitch;
end;

function step_block(c : context_t; s : step_t) : block_t;
begin
  switch s
    case 0, 2, 5: return 0;
    case 1, 4: return BLOCKS - 1;
  else
    return (1 - context[c].anc_next) * (BLOCKS - 1);
  endswitch;
end;

-- group that a stream last read, GROUPS before its first read
function current(c : context_t; l : level_t) : 0..GROUPS;
var g : 0..GROUPS;
begin
  g := GROUPS;
  for s : step_t do
    if s < context[c].step & s < STEPS & step_level(s) = l then
      g := step_group(c, s);
    end;
  end;
  return g;
end;

function step_fiber(s : step_t) : fiber_t;
begin
  if s <= 2 then
    return 0;
  end;
  return 1;
end;

-- first leaf read at or after step t
function next_leaf(t : step_t) : step_t;
begin
  for s : step_t do
    if s >= t & s < STEPS & step_level(s) = 1 then
      return s;
    end;
  end;
  return STEPS;
end;

function is_oldest(c : context_t) : boolean;
begin
  return used > 0 & c = head;
end;

function age(c : context_t) : context_t;
begin
  return (c + CONTEXTS - head) % CONTEXTS;
end;

-- SLOT TABLE
function holds(s : slot_t; c : context_t) : boolean;
begin
  return slot[s].hold[c] | slot[s].fetch[c];
end;

-- Prefetches are made in walk order, so the fiber of a slot belongs to the
-- youngest context with a prefetch hold on it.
function fetch_owner(s : slot_t) : 0..CONTEXTS;
var owner : 0..CONTEXTS;
begin
  owner := CONTEXTS;
  for c : context_t do
    if slot[s].fetch[c] & (owner = CONTEXTS | age(c) > age(owner)) then
      owner := c;
    end;
  end;
  return owner;
end;

function find_slot(l : level_t; g : group_t) : 0..SLOTS;
begin
  for s : slot_t do
    if slot[s].valid & slot[s].level = l & slot[s].group = g then
      return s;
    end;
  end;
  return SLOTS;
end;

-- A slot that no context holds and that has no block outstanding is free,
-- but keeps its group and blocks and can be hit until it is allocated again.
-- The broken configuration 2 also counts a slot with a block outstanding.
function is_free(s : slot_t) : boolean;
begin
  if !slot[s].valid then
    return true;
  end;
  return forall k : context_t do !holds(s, k) endforall
         & (BROKEN = 2 | forall b : block_t do slot[s].state[b] != OUTSTANDING endforall);
end;

function free_slots() : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if is_free(s) then
      n := n + 1;
    end;
  end;
  return n;
end;

function held(c : context_t; l : level_t) : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if slot[s].valid & slot[s].level = l & holds(s, c) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- what the oldest context lacks of its guarantee, one slot a stream
function lack() : 0..LEVELS;
var n : 0..LEVELS;
begin
  n := 0;
  if used > 0 & !context[head].failed then
    for l : level_t do
      if held(head, l) = 0 then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function may_allocate(c : context_t; l : level_t) : boolean;
begin
  if free_slots() = 0 then
    return false;
  end;
  if is_oldest(c) & held(c, l) = 0 then
    return true;
  end;
  if BROKEN != 1 & free_slots() - 1 < lack() then
    return false;
  end;
  if is_oldest(c) then
    return l = 1 & held(c, l) < LEAF_MOST;
  end;
  if l = 0 then
    return held(c, l) < 1;
  end;
  return held(c, l) < YOUNG_LEAF;
end;

-- A demand of the oldest context asks for the block that its streamer reads
-- next, so it needs no quota and no reserve.
function may_demand(c : context_t) : boolean;
begin
  if BROKEN = 4 then
    return may_allocate(c, 1);
  end;
  return free_slots() > 0;
end;

-- The slot that the oldest context takes when none is free: one that
-- only younger contexts hold, with no block outstanding and no read in
-- the read stage. A slot that the oldest gives up when it moves on may stay
-- taken (a younger context holds it too, or an error exit left a block
-- outstanding), so the reserve alone cannot keep the oldest going. The
-- walker takes within its share, as it lets go of its old slot first, and
-- the streamer's demand beyond it.
function victim(c : context_t) : 0..SLOTS;
var reading : 0..SLOTS;
begin
  if BROKEN = 1 | BROKEN = 3 | !is_oldest(c) | free_slots() > 0 then
    return SLOTS;
  end;
  if BROKEN = 4 & held(c, step_level(context[c].step)) > 0 then
    return SLOTS;
  end;
  reading := SLOTS;
  if !isundefined(pipe[READ]) then
    reading := find_slot(step_level(context[pipe[READ]].step),
                         step_group(pipe[READ], context[pipe[READ]].step));
  end;
  for s : slot_t do
    if slot[s].valid & !holds(s, c) & s != reading
       & forall b : block_t do slot[s].state[b] != OUTSTANDING endforall then
      return s;
    end;
  end;
  return SLOTS;
end;

-- A miss takes an empty slot, else a free slot of its own level, else any
-- free slot. Within that choice it takes the bank that the stream is not
-- reading, or either bank when that bank has none.
function candidate(s : slot_t; l : level_t; tier : 0..2) : boolean;
begin
  if tier = 0 then
    return !slot[s].valid;
  end;
  if tier = 1 then
    return is_free(s) & slot[s].level = l;
  end;
  return is_free(s);
end;

function pick_slot(c : context_t; l : level_t) : slot_t;
var reading : 0..SLOTS;
var choice : 0..SLOTS;
begin
  reading := SLOTS;
  if current(c, l) < GROUPS then
    reading := find_slot(l, current(c, l));
  end;
  choice := SLOTS;
  for tier : 0..2 do
    if choice = SLOTS then
      for s : slot_t do
        if candidate(s, l, tier) & choice = SLOTS then
          if reading = SLOTS | s / BANK_SLOTS != reading / BANK_SLOTS then
            choice := s;
          end;
        end;
      end;
      for s : slot_t do
        if candidate(s, l, tier) & choice = SLOTS then
          choice := s;
        end;
      end;
    end;
  end;
  return choice;
end;

-- A block still outstanding in a slot that is allocated again (configuration 2
-- only) keeps its response in flight.
procedure allocate(c : context_t; s : slot_t; l : level_t; g : group_t);
var room : 0..LATE_MOST;
begin
  if slot[s].valid then
    for b : block_t do
      if slot[s].state[b] = OUTSTANDING
         & !(!isundefined(landing.slot) & landing.slot = s & landing.block = b) then
        room := LATE_MOST;
        for i : late_t do
          if isundefined(late[i].slot) & room = LATE_MOST then
            room := i;
          end;
        end;
        assert room < LATE_MOST "late response table full";
        late[room].slot := s;
        late[room].block := b;
        late[room].level := slot[s].level;
        late[room].group := slot[s].group;
      end;
    end;
  end;
  slot[s].valid := true;
  slot[s].level := l;
  slot[s].group := g;
  for k : context_t do
    slot[s].hold[k] := false;
    slot[s].fetch[k] := false;
  end;
  undefine slot[s].fiber;
  for b : block_t do
    slot[s].state[b] := IDLE;
  end;
end;

-- The design keeps a prefetch hold of the leaf stream apart from the read
-- holds, with the fiber that it is for.
procedure prefetch_hold(c : context_t; s : slot_t; f : fiber_t);
var owner : 0..CONTEXTS;
begin
  if BROKEN = 4 | slot[s].level = 0 then
    slot[s].hold[c] := true;
    return;
  end;
  owner := fetch_owner(s);
  if owner = CONTEXTS then
    slot[s].fiber := f;
  elsif owner = c then
    if f > slot[s].fiber then
      slot[s].fiber := f;
    end;
  elsif age(c) > age(owner) then
    slot[s].fiber := f;
  end;
  slot[s].fetch[c] := true;
end;

-- A prefetch hold of the oldest context ends when its streamer reads the
-- slot in the fiber of the hold or starts a later fiber.
procedure expire(c : context_t; k : slot_t; f : fiber_t);
begin
  for s : slot_t do
    if slot[s].valid & fetch_owner(s) = c then
      if slot[s].fiber < f | (slot[s].fiber = f & s = k) then
        for n : context_t do
          slot[s].fetch[n] := false;
        end;
        undefine slot[s].fiber;
      end;
    end;
  end;
end;

procedure release_all(c : context_t);
begin
  for s : slot_t do
    if slot[s].valid then
      slot[s].hold[c] := false;
      slot[s].fetch[c] := false;
      if fetch_owner(s) = CONTEXTS then
        undefine slot[s].fiber;
      end;
    end;
  end;
end;

-- A free slot without a resident block can only be allocated again, and one
-- left while no context is loaded is stale and never hit, so either is
-- made empty. Free leaf slots are made empty too, to keep the run under
-- five minutes: the model keeps free ancestor slots only.
procedure forget_free_slots();
begin
  for s : slot_t do
    if slot[s].valid & is_free(s)
       & forall b : block_t do slot[s].state[b] != OUTSTANDING endforall
       & (used = 0 | slot[s].level = 1
          | forall b : block_t do slot[s].state[b] != RESIDENT endforall) then
      undefine slot[s];
      slot[s].valid := false;
    end;
  end;
end;

-- HIT CHECK
-- Returns true when the read may go on to the read stage in the next cycle.
function hit_check(c : context_t) : boolean;
var s : step_t;
var l : level_t;
var g : group_t;
var b : block_t;
var k : 0..SLOTS;
var here : 0..SLOTS;
begin
  s := context[c].step;
  l := step_level(s);
  g := step_group(c, s);
  b := step_block(c, s);

  -- bad pointer pair of row 1
  if s = 3 & context[c].bad then
    context[c].failed := true;
    context[c].step := STEPS;
    context[c].ahead := STEPS;
    release_all(c);
    return false;
  end;

  -- The walker lets go of the group that its stream leaves before the
  -- lookup, so that slot can be freed for this very miss.
  here := SLOTS;
  if current(c, l) < GROUPS & current(c, l) != g then
    here := find_slot(l, current(c, l));
    if here < SLOTS & l = 0 then
      slot[here].hold[c] := false;
    end;
  end;

  k := find_slot(l, g);
  if k = SLOTS then
    if (l = 0 & may_allocate(c, l)) | (l = 1 & may_demand(c)) then
      k := pick_slot(c, l);
    else
      k := victim(c);
      if k = SLOTS then
        return false;
      end;
    end;
    allocate(c, k, l, g);
  end;
  slot[k].hold[c] := true;

  if slot[k].state[b] = IDLE then
    slot[k].state[b] := OUTSTANDING;
  end;

  -- The streamer lets go of its old slot only when it reads another.
  if slot[k].state[b] = RESIDENT & here < SLOTS & l = 1 then
    slot[here].hold[c] := false;
  end;
  return slot[k].state[b] = RESIDENT;
end;

-- A parked context is picked again only when its hit check can do
-- something: its block is resident, or it can take a slot or a hold.
function ready(c : context_t) : boolean;
var s : step_t;
var k : 0..SLOTS;
begin
  if !context[c].active | context[c].in_pipe | context[c].step = STEPS then
    return false;
  end;
  s := context[c].step;
  if !is_oldest(c) & s != 0 then
    return false;
  end;
  if s = 3 & context[c].bad then
    return true;
  end;
  k := find_slot(step_level(s), step_group(c, s));
  if k = SLOTS & step_level(s) = 1 then
    return may_demand(c) | victim(c) < SLOTS;
  end;
  if k = SLOTS then
    if may_allocate(c, step_level(s)) | victim(c) < SLOTS then
      return true;
    end;
    if current(c, step_level(s)) = GROUPS then
      return false;
    end;
    k := find_slot(step_level(s), current(c, step_level(s)));
    return k < SLOTS & slot[k].hold[c];
  end;
  return !slot[k].hold[c] | slot[k].state[step_block(c, s)] != OUTSTANDING;
end;

-- blocks that a context may request ahead of its reads
function known(c : context_t; s : step_t) : boolean;
begin
  if s < context[c].step | s = STEPS | context[c].failed then
    return false;
  end;
  if is_oldest(c) then
    return s < 4 | !context[c].bad;
  end;
  return s <= 2;
end;

-- The cursor has no leaf read left to ask for.
function cursor_finished(c : context_t) : boolean;
begin
  return context[c].ahead = STEPS | (context[c].ahead = 4 & context[c].bad);
end;

function prefetch_allowed(c : context_t; s : step_t) : boolean;
var k : 0..SLOTS;
begin
  if !context[c].active | s = STEPS then
    return false;
  end;
  if !known(c, s) then
    return false;
  end;

  -- The cursor walks the leaf reads of every context in descriptor order
  -- and asks for each block once. A hit on a slot in use always commits.
  if step_level(s) = 1 then
    if s != context[c].ahead
       | exists n : context_t do age(n) < age(c) & !cursor_finished(n) endexists then
      return false;
    end;
    k := find_slot(1, step_group(c, s));
    if k = SLOTS then
      return may_allocate(c, 1);
    end;
    return !is_free(k) | may_allocate(c, 1);
  end;

  -- The walker asks ahead only for its next read, in its first group or in
  -- the group that its stream holds.
  if exists t : step_t do t >= context[c].step & t < s & step_level(t) = 0 endexists
     | (current(c, 0) < GROUPS & current(c, 0) != step_group(c, s)) then
    return false;
  end;
  k := find_slot(step_level(s), step_group(c, s));
  if k = SLOTS then
    return may_allocate(c, step_level(s));
  end;
  -- A prefetch that hits a free slot takes it back into use as an allocation would.
  if is_free(k) then
    return may_allocate(c, step_level(s));
  end;
  return !slot[k].hold[c] | slot[k].state[step_block(c, s)] = IDLE;
end;

startstate "reset"
begin
  for c : context_t do
    undefine context[c];
    context[c].active := false;
  end;
  head := 0;
  used := 0;
  for s : slot_t do
    undefine slot[s];
    slot[s].valid := false;
  end;
  undefine pipe;
  undefine landing;
  undefine late;
end;

-- GROUP SYMMETRY
-- Renaming the groups of a level, in a rotation of the leaf groups or a swap
-- of the ancestor groups, changes nothing else in the model. Every state is
-- stored with the oldest context's groups (or else the first slot's) as 0.
function shifted(g : group_t; base : group_t; n : 0..GROUPS) : group_t;
begin
  return (g + n - base) % n;
end;

procedure canonical();
var base : array [level_t] of group_t;
var size : array [level_t] of 0..GROUPS;
var found : boolean;
begin
  size[0] := ANC_GROUPS;
  size[1] := GROUPS;
  for l : level_t do
    base[l] := 0;
    found := false;
    for s : slot_t do
      if slot[s].valid & slot[s].level = l & !found then
        base[l] := slot[s].group;
        found := true;
      end;
    end;
  end;
  if used > 0 then
    base[0] := context[head].anc_group;
    base[1] := context[head].leaf_group;
  end;

  for c : context_t do
    if context[c].active then
      context[c].anc_group := shifted(context[c].anc_group, base[0], size[0]);
      context[c].leaf_group := shifted(context[c].leaf_group, base[1], size[1]);
    end;
  end;
  for s : slot_t do
    if slot[s].valid then
      slot[s].group := shifted(slot[s].group, base[slot[s].level], size[slot[s].level]);
    end;
  end;
  if !isundefined(landing.slot) then
    landing.group := shifted(landing.group, base[landing.level], size[landing.level]);
  end;
  for i : late_t do
    if !isundefined(late[i].slot) then
      late[i].group := shifted(late[i].group, base[late[i].level], size[late[i].level]);
    end;
  end;
end;

-- DESCRIPTOR INTAKE
ruleset a : 0..ANC_GROUPS-1; n : 0..1; f : group_t; o : boolean; e : boolean do
  rule "descriptor accepted"
    used < CONTEXTS & (e -> n = 0 & !o)
  ==>
  var c : context_t;
  begin
    c := (head + used) % CONTEXTS;
    context[c].active := true;
    context[c].step := 0;
    context[c].in_pipe := false;
    context[c].anc_group := a;
    context[c].anc_next := n;
    context[c].leaf_group := f;
    context[c].overlap := o;
    context[c].ahead := next_leaf(0);
    context[c].bad := e;
    context[c].failed := false;
    used := used + 1;
    canonical();
  end;
end;

-- CLOCK
-- One firing of the rule is one cycle. Its parameters are the choices of
-- the cycle, the context picked into stage 0 and the response that
-- arrives, each of which can be none. The scheduler never leaves stage 0
-- empty while a context is ready.
function response_ok(r : response_choice_t) : boolean;
var s : slot_t;
var b : block_t;
begin
  if r = RESPONSE_NONE then
    return true;
  end;
  if !isundefined(landing.slot) then
    return false;
  end;
  if r >= SLOTS * BLOCKS then
    return !isundefined(late[r - SLOTS * BLOCKS].slot);
  end;
  s := r / BLOCKS;
  b := r % BLOCKS;
  return slot[s].valid & slot[s].state[b] = OUTSTANDING;
end;

function pick_ok(p : pick_choice_t) : boolean;
begin
  if p = CONTEXTS then
    return !exists c : context_t do ready(c) endexists;
  end;
  return ready(p);
end;

ruleset p : pick_choice_t; r : response_choice_t do
rule "cycle"
  pick_ok(p) & response_ok(r)
==>
var c : context_t;
var k : 0..SLOTS;
var go : boolean;
var read_bank : 0..2;
var step : step_t;
var found : boolean;
begin
  -- stage 0 pick
  if p < CONTEXTS then
    pipe[0] := p;
    context[p].in_pipe := true;
  end;

  -- response into the landing buffer
  if r < SLOTS * BLOCKS then
    landing.slot := r / BLOCKS;
    landing.block := r % BLOCKS;
    landing.level := slot[r / BLOCKS].level;
    landing.group := slot[r / BLOCKS].group;
  elsif r < RESPONSE_NONE then
    landing := late[r - SLOTS * BLOCKS];
    undefine late[r - SLOTS * BLOCKS];
  end;

  -- The hit check stage makes one prefetch request in a cycle in which it
  -- has no read, for the oldest context first and then in descriptor order.
  found := false;
  if isundefined(pipe[CHECK]) then
    for n : context_t do
      for t : step_t do
        if !found & n < used & prefetch_allowed((head + n) % CONTEXTS, t) then
          found := true;
          c := (head + n) % CONTEXTS;
          step := t;
        end;
      end;
    end;
  end;
  if found then
    k := find_slot(step_level(step), step_group(c, step));
    if k = SLOTS then
      k := pick_slot(c, step_level(step));
      allocate(c, k, step_level(step), step_group(c, step));
    end;
    prefetch_hold(c, k, step_fiber(step));
    if slot[k].state[step_block(c, step)] = IDLE then
      slot[k].state[step_block(c, step)] := OUTSTANDING;
    end;
    if step_level(step) = 1 then
      context[c].ahead := next_leaf(step + 1);
    end;
  end;

  -- coordinate read
  read_bank := 2;
  if !isundefined(pipe[READ]) then
    c := pipe[READ];
    k := find_slot(step_level(context[c].step), step_group(c, context[c].step));
    if k = SLOTS then
      error "a read found no slot after its hit check";
    end;
    if slot[k].state[step_block(c, context[c].step)] != RESIDENT then
      error "a read found its block not resident after its hit check";
    end;
    if step_level(context[c].step) = 1 & !is_oldest(c) then
      error "a younger context read a leaf coordinate";
    end;
    read_bank := k / BANK_SLOTS;
    if step_level(context[c].step) = 1 then
      expire(c, k, step_fiber(context[c].step));
    end;
    context[c].step := context[c].step + 1;
    context[c].in_pipe := false;
    if context[c].ahead < context[c].step then
      context[c].ahead := next_leaf(context[c].step);
    end;
  end;

  -- landing write, after the read of the same bank
  if !isundefined(landing.slot) & landing.slot / BANK_SLOTS != read_bank then
    k := landing.slot;
    if slot[k].valid & slot[k].state[landing.block] = OUTSTANDING then
      if slot[k].level != landing.level | slot[k].group != landing.group then
        error "a response landed data of another group as resident";
      end;
      slot[k].state[landing.block] := RESIDENT;
    end;
    undefine landing;
  end;

  -- hit check
  go := false;
  if !isundefined(pipe[CHECK]) then
    c := pipe[CHECK];
    go := hit_check(c);
    if !go then
      context[c].in_pipe := false;
    end;
  end;

  -- advance
  if go then
    pipe[READ] := pipe[CHECK];
  else
    undefine pipe[READ];
  end;
  for t : stage_t do
    if t >= 1 & t <= CHECK then
      if isundefined(pipe[CHECK - t]) then
        undefine pipe[READ - t];
      else
        pipe[READ - t] := pipe[CHECK - t];
      end;
    end;
  end;
  undefine pipe[0];

  -- retire the oldest context after its last read or its error
  if used > 0 then
    if context[head].step = STEPS & !context[head].in_pipe then
      release_all(head);
      undefine context[head];
      context[head].active := false;
      head := (head + 1) % CONTEXTS;
      used := used - 1;
    end;
  end;

  forget_free_slots();
  canonical();

end;
end;

-- PROPERTIES
invariant "a group is held by one slot at most"
  forall s : slot_t do forall t : slot_t do
    (s < t & slot[s].valid & slot[t].valid)
    -> !(slot[s].level = slot[t].level & slot[s].group = slot[t].group)
  endforall endforall;

invariant "a context holds slots only while active"
  forall s : slot_t do forall c : context_t do
    (slot[s].valid & holds(s, c)) -> context[c].active
  endforall endforall;
