const
  PARTS   : 2;  -- two partitions, so responses meet in the top's buffer
  BLOCKS  : 2;  -- blocks of the one slot that each partition has here
  GROUPS  : 2;  -- group addresses that a slot can be given
  CREDITS : 2;  -- response credits, equal to the top's buffer entries
  FLIGHT  : 4;  -- requests the fabric can hold, PARTS * BLOCKS
  RESETS  : 1;  -- core resets after the first release

  -- 0 is the design. 1 fabric port ignores core_rst_n, 2 top grants
  -- credits before the fabric leaves reset, 3 slot freed with a block
  -- outstanding.
  BROKEN  : 0;

type
  part_t   : 0..PARTS-1;
  block_t  : 0..BLOCKS-1;
  group_t  : 0..GROUPS-1;
  entry_t  : 0..CREDITS-1;
  flight_t : 0..FLIGHT-1;
  count_t  : 0..2*CREDITS;

  block_state_t : enum { IDLE, OUTSTANDING, RESIDENT };

  -- a tag (partition, block) with the group that the request was made for
  message_t : record
    part  : part_t;
    block : block_t;
    group : group_t;
  end;

var
  -- PARTITIONS
  part_reset  : array [part_t] of boolean;
  slot_valid  : array [part_t] of boolean;
  slot_group  : array [part_t] of group_t;
  block_state : array [part_t] of array [block_t] of block_state_t;
  request     : array [part_t] of message_t;  -- request port, undefined when empty
  landing     : array [part_t] of message_t;  -- landing buffer, undefined when empty
  stale       : boolean;

  -- TOP
  top_reset   : boolean;
  grants_left : 0..CREDITS;
  buffer      : array [entry_t] of message_t;  -- oldest first
  buffered    : 0..CREDITS;

  -- FABRIC PORT
  fabric_reset   : boolean;
  fabric_credits : count_t;
  taken          : array [flight_t] of message_t;  -- undefined when free

  -- RESET PIN
  core_reset  : boolean;
  resets_left : 0..RESETS;

-- PROCEDURES
function request_empty(p : part_t) : boolean;
begin
  return isundefined(request[p].part);
end;

function landing_empty(p : part_t) : boolean;
begin
  return isundefined(landing[p].part);
end;

function taken_count() : 0..FLIGHT;
var n : 0..FLIGHT;
begin
  n := 0;
  for i : flight_t do
    if !isundefined(taken[i].part) then
      n := n + 1;
    end;
  end;
  return n;
end;

function messages_for(p : part_t; b : block_t) : 0..FLIGHT+CREDITS+2;
var n : 0..FLIGHT+CREDITS+2;
begin
  n := 0;
  if !request_empty(p) & request[p].block = b then
    n := n + 1;
  end;
  if !landing_empty(p) & landing[p].block = b then
    n := n + 1;
  end;
  for i : flight_t do
    if !isundefined(taken[i].part) & taken[i].part = p & taken[i].block = b then
      n := n + 1;
    end;
  end;
  for e : entry_t do
    if e < buffered & buffer[e].part = p & buffer[e].block = b then
      n := n + 1;
    end;
  end;
  return n;
end;

function can_take(e : entry_t) : boolean;
begin
  return e < buffered & !part_reset[buffer[e].part] & landing_empty(buffer[e].part);
end;

procedure return_credit();
begin
  if !fabric_reset then
    fabric_credits := fabric_credits + 1;
  end;
end;

procedure remove_entry(e : entry_t);
begin
  for i : entry_t do
    if i >= e & i + 1 < buffered then
      buffer[i] := buffer[i + 1];
    end;
  end;
  buffered := buffered - 1;
  undefine buffer[buffered];
end;

-- The walker's levels and the fabric port all see core_rst_n. The
-- broken fabric of configuration 1 keeps its credits and everything it holds.
procedure assert_reset();
begin
  core_reset := true;
  for p : part_t do
    part_reset[p] := true;
    slot_valid[p] := false;
    undefine slot_group[p];
    for b : block_t do
      block_state[p][b] := IDLE;
    end;
    undefine request[p];
    undefine landing[p];
  end;
  top_reset := true;
  grants_left := CREDITS;
  undefine buffer;
  buffered := 0;
  if BROKEN != 1 then
    fabric_reset := true;
    fabric_credits := 0;
    undefine taken;
  end;
end;

startstate "power on"
begin
  fabric_reset := false;
  fabric_credits := 0;
  undefine taken;
  stale := false;
  assert_reset();
  resets_left := RESETS;
end;

-- RESET
rule "core reset asserted"
  !core_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  assert_reset();
end;

rule "core reset released"
  core_reset
==>
begin
  core_reset := false;
end;

-- Each level leaves reset through its own synchronizer, so the order is free.
ruleset p : part_t do
  rule "partition leaves reset"
    !core_reset & part_reset[p]
  ==>
  begin
    part_reset[p] := false;
  end;
end;

rule "top leaves reset"
  !core_reset & top_reset
==>
begin
  top_reset := false;
end;

rule "fabric leaves reset"
  !core_reset & fabric_reset
==>
begin
  fabric_reset := false;
end;

-- CREDIT GRANT
-- The first grant comes eight cycles after the top's release and the
-- fabric leaves reset at most seven cycles after the walker, so the
-- model lets the top grant only once the fabric is out of reset.
rule "top grants a credit"
  !top_reset & grants_left > 0 & (BROKEN = 2 | !fabric_reset)
==>
begin
  grants_left := grants_left - 1;
  return_credit();
end;

-- PARTITION
ruleset p : part_t; g : group_t do
  rule "slot allocated"
    !part_reset[p] & !slot_valid[p]
  ==>
  begin
    slot_valid[p] := true;
    slot_group[p] := g;
  end;
end;

ruleset p : part_t; b : block_t do
  rule "block requested"
    !part_reset[p] & slot_valid[p] & block_state[p][b] = IDLE & request_empty(p)
  ==>
  begin
    block_state[p][b] := OUTSTANDING;
    request[p].part := p;
    request[p].block := b;
    request[p].group := slot_group[p];
  end;
end;

ruleset p : part_t do
  rule "slot freed"
    !part_reset[p] & slot_valid[p]
    & (BROKEN = 3 | forall b : block_t do block_state[p][b] != OUTSTANDING endforall)
  ==>
  begin
    slot_valid[p] := false;
    undefine slot_group[p];
    for b : block_t do
      block_state[p][b] := IDLE;
    end;
  end;

  rule "response landed"
    !part_reset[p] & !landing_empty(p)
  ==>
  var b : block_t;
  begin
    b := landing[p].block;
    if slot_valid[p] & block_state[p][b] = OUTSTANDING then
      if landing[p].group != slot_group[p] then
        error "a response landed data of another group as resident";
      end;
      block_state[p][b] := RESIDENT;
    else
      stale := true;
    end;
    undefine landing[p];
  end;
end;

-- REQUEST ARBITER
ruleset p : part_t; f : flight_t do
  rule "request taken by the fabric"
    !request_empty(p) & !part_reset[p] & !top_reset & !fabric_reset
    & isundefined(taken[f].part)
    & forall i : flight_t do i < f -> !isundefined(taken[i].part) endforall
  ==>
  begin
    taken[f] := request[p];
    undefine request[p];
  end;
end;

-- FABRIC
ruleset f : flight_t do
  rule "fabric sends a response"
    !fabric_reset & !isundefined(taken[f].part) & fabric_credits > 0
  ==>
  begin
    fabric_credits := fabric_credits - 1;
    if top_reset then
      fabric_credits := fabric_credits + 1;
    else
      if buffered = CREDITS then
        error "a response arrived with the top's buffer full";
      end;
      buffer[buffered] := taken[f];
      buffered := buffered + 1;
    end;
    undefine taken[f];
  end;
end;

-- RESPONSE FAN-OUT
ruleset e : entry_t do
  rule "top forwards the oldest response that can go"
    !top_reset & can_take(e)
    & forall i : entry_t do i < e -> !can_take(i) endforall
  ==>
  begin
    landing[buffer[e].part] := buffer[e];
    remove_entry(e);
    return_credit();
  end;
end;

-- PROPERTIES
invariant "every outstanding block has its request or response in flight"
  forall p : part_t do forall b : block_t do
    block_state[p][b] = OUTSTANDING -> messages_for(p, b) >= 1
  endforall endforall;

-- Configuration 3 would stop here at the first discard. The check is left out
-- there so that the search goes on to the response that lands.
invariant "no response reaches a block that is not outstanding"
  BROKEN = 3 | !stale;

invariant "credits are conserved once every level is out of reset"
  (core_reset | top_reset | fabric_reset)
  | fabric_credits + buffered + grants_left = CREDITS;

liveness "the links can drain"
  forall p : part_t do forall b : block_t do block_state[p][b] != OUTSTANDING endforall endforall
  & buffered = 0 & taken_count() = 0;
