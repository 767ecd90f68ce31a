-- Jujube-SRC slice and its neighbours, one message at a time

const
  STREAMS: 2;
  LINES: 2;
  LENGTH: 2;
  ADDRESSES: 2;
  GENERATIONS: 2;
  WINDOW: 2;
  REQUEST_CREDITS: 1;
  MESH_CREDITS: 2;

type
  Slot: 0..STREAMS-1;
  Line: 0..LINES-1;
  Sequence: 0..LENGTH-1;
  Count: 0..LENGTH;
  Length: 1..LENGTH;
  Address: 0..ADDRESSES-1;
  Generation: 0..GENERATIONS-1;
  RequestCount: 0..REQUEST_CREDITS;
  MeshCount: 0..MESH_CREDITS;
  SlotCount: 0..STREAMS;
  LineState: enum { Free, Pending, Promoted, Filled, Sent };

  -- Ghost fields (delivered, poison, owner, index) exist only to check
  -- the block and have no hardware behind them.
  Stream: record
    live: boolean;
    base: Address;
    up: boolean;
    length: Length;
    release: Count;
    request: Count;
    window: array[Sequence] of Line;
    delivered: array[Sequence] of boolean;
    poison: array[Sequence] of boolean;
  end;

  PoolLine: record
    state: LineState;
    generation: Generation;
    demand: boolean;
    data: Address;
    poison: boolean;
    owner: Slot;
    index: Sequence;
  end;

  Outstanding: record
    valid: boolean;
    taken: boolean;
    generation: Generation;
    address: Address;
  end;

  Install: record
    valid: boolean;
    base: Address;
    up: boolean;
    length: Length;
  end;

  LookupMessage: record
    valid: boolean;
    address: Address;
  end;


var
  -- block
  streams: array[Slot] of Stream;
  pool: array[Line] of PoolLine;
  request_credits: RequestCount;
  mesh_credits: MeshCount;

  -- trainer and install port
  trainer_credits: SlotCount;
  install: Install;

  -- scheduler and request port
  scheduler: array[Line] of Outstanding;

  -- mesh stop
  mesh_held: MeshCount;

  -- home agent
  lookup: LookupMessage;
  agent_waiting: boolean;

-- address of a stream's line
function line_address(s: Slot; n: Sequence): Address;
begin
  if streams[s].up then
    return streams[s].base + n;
  else
    return streams[s].base - n;
  endif;
end;

-- line ranges
function fits(base: Address; up: boolean; length: Length): boolean;
begin
  if up then
    return base + length - 1 < ADDRESSES;
  else
    return base >= length - 1;
  endif;
end;

function holds(s: Slot; a: Address): boolean;
var n: 0..ADDRESSES;
begin
  if !streams[s].live then
    return false;
  endif;
  if streams[s].up then
    if a < streams[s].base then return false; endif;
    n := a - streams[s].base;
  else
    if a > streams[s].base then return false; endif;
    n := streams[s].base - a;
  endif;
  return n >= streams[s].release & n < streams[s].request;
end;

function sequence_of(s: Slot; a: Address): Sequence;
begin
  if streams[s].up then
    return a - streams[s].base;
  else
    return streams[s].base - a;
  endif;
end;

function requests_untaken(): 0..LINES;
var count: 0..LINES;
begin
  count := 0;
  for l: Line do
    if scheduler[l].valid & !scheduler[l].taken then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function streams_live(): SlotCount;
var count: SlotCount;
begin
  count := 0;
  for s: Slot do
    if streams[s].live then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- pool line freed
procedure free_line(l: Line);
begin
  if pool[l].state = Free then
    error "pool line freed twice";
  endif;
  pool[l].state := Free;
  pool[l].demand := false;
  undefine pool[l].data;
  undefine pool[l].poison;
  undefine pool[l].owner;
  undefine pool[l].index;
end;

-- line to the mesh port
procedure send(l: Line; early: boolean);
var s: Slot;
var n: Sequence;
begin
  s := pool[l].owner;
  n := pool[l].index;
  if mesh_credits = 0 then
    error "release without a mesh credit";
  endif;
  if isundefined(pool[l].data) then
    error "released a line that was never written";
  endif;
  if pool[l].data != line_address(s, n) then
    error "released line carries another line's data";
  endif;
  if pool[l].poison != streams[s].poison[n] then
    error "released line carries another return's poison";
  endif;
  if streams[s].delivered[n] then
    error "line released twice";
  endif;
  if !early then
    for m: Sequence do
      if m < n & !streams[s].delivered[m] then
        error "line released ahead of stream order";
      endif;
    endfor;
  endif;

  mesh_credits := mesh_credits - 1;
  if mesh_held = MESH_CREDITS then
    error "mesh stop overrun";
  endif;
  mesh_held := mesh_held + 1;
  streams[s].delivered[n] := true;
end;

-- release pointer passes its head line
procedure advance(s: Slot);
var l: Line;
begin
  l := streams[s].window[streams[s].release];
  free_line(l);
  undefine streams[s].window[streams[s].release];
  streams[s].release := streams[s].release + 1;

  if streams[s].release = streams[s].length then
    for m: Sequence do
      if m < streams[s].length & !streams[s].delivered[m] then
        error "stream ended with a line never released";
      endif;
    endfor;
    undefine streams[s];
    streams[s].live := false;
    if trainer_credits = STREAMS then
      error "slot credit beyond the trainer's count";
    endif;
    trainer_credits := trainer_credits + 1;
  endif;
end;

-- trainer

ruleset base: Address; up: boolean; length: Length do
  rule "trainer installs a stream"
    trainer_credits > 0 & !install.valid & fits(base, up, length)
    & (length > 1 | up)
  ==>
  begin
    trainer_credits := trainer_credits - 1;
    install.valid := true;
    install.base := base;
    install.up := up;
    install.length := length;
  end;
endruleset;

rule "block takes an install"
  install.valid
==>
var found: boolean;
begin
  found := false;
  for s: Slot do
    if !found & !streams[s].live then
      found := true;
      streams[s].live := true;
      streams[s].base := install.base;
      streams[s].up := install.up;
      streams[s].length := install.length;
      streams[s].release := 0;
      streams[s].request := 0;
      for n: Sequence do
        streams[s].delivered[n] := false;
      endfor;
    endif;
  endfor;
  if !found then
    error "install with no free slot";
  endif;
  undefine install;
  install.valid := false;
end;

-- request generation

ruleset s: Slot do
  rule "block sends a request"
    streams[s].live
    & streams[s].request < streams[s].length
    & streams[s].request - streams[s].release < WINDOW
    & request_credits > 0
    & exists l: Line do pool[l].state = Free endexists
  ==>
  var l: Line;
  var n: Sequence;
  begin
    l := 0;
    for k: Line do
      if pool[k].state = Free then
        l := k;
      endif;
    endfor;
    n := streams[s].request;

    pool[l].state := Pending;
    pool[l].generation := (pool[l].generation + 1) % GENERATIONS;
    pool[l].demand := false;
    pool[l].owner := s;
    pool[l].index := n;
    streams[s].window[n] := l;
    streams[s].request := n + 1;
    request_credits := request_credits - 1;

    if scheduler[l].valid then
      error "request tag already outstanding";
    endif;
    scheduler[l].valid := true;
    scheduler[l].taken := false;
    scheduler[l].generation := pool[l].generation;
    scheduler[l].address := line_address(s, n);
  end;
endruleset;

-- scheduler

ruleset l: Line do
  rule "scheduler takes a request and returns its credit"
    scheduler[l].valid & !scheduler[l].taken
  ==>
  begin
    scheduler[l].taken := true;
    if request_credits = REQUEST_CREDITS then
      error "request credit beyond the block's count";
    endif;
    request_credits := request_credits + 1;
  end;
endruleset;

-- return
-- The scheduler returns each tag once, so a return that finds its line
-- neither pending nor promoted can only come from a block fault.
ruleset l: Line; poison: boolean do
  rule "block takes a return"
    scheduler[l].valid & scheduler[l].taken
  ==>
  var s: Slot;
  var n: Sequence;
  begin
    if pool[l].generation != scheduler[l].generation
       | (pool[l].state != Pending & pool[l].state != Promoted) then
      error "return for a line that is not waiting";
    endif;

    s := pool[l].owner;
    n := pool[l].index;
    streams[s].poison[n] := poison;
    pool[l].data := scheduler[l].address;
    pool[l].poison := poison;
    undefine scheduler[l];
    scheduler[l].valid := false;

    if pool[l].state = Pending then
      pool[l].state := Filled;
    elsif mesh_credits > 0 then
      send(l, true);
      pool[l].state := Sent;
    else
      pool[l].state := Filled;
      pool[l].demand := true;
    endif;
  end;
endruleset;

-- release arbiter

ruleset l: Line do
  rule "block releases a demand-hit line"
    pool[l].demand & mesh_credits > 0
  ==>
  begin
    if pool[l].state != Filled then
      error "demand-hit line is not filled";
    endif;
    send(l, true);
    pool[l].state := Sent;
    pool[l].demand := false;
  end;
endruleset;

-- The last mesh credit is kept for bypass and demand-hit lines.
ruleset s: Slot do
  rule "block releases a head line"
    streams[s].live
    & streams[s].release < streams[s].request
    & pool[streams[s].window[streams[s].release]].state = Filled
    & mesh_credits > 1
  ==>
  begin
    send(streams[s].window[streams[s].release], false);
    advance(s);
  end;

  rule "block skips a sent head line"
    streams[s].live
    & streams[s].release < streams[s].request
    & pool[streams[s].window[streams[s].release]].state = Sent
  ==>
  begin
    advance(s);
  end;
endruleset;

-- mesh stop

rule "mesh stop drains a line and returns its credit"
  mesh_held > 0
==>
begin
  mesh_held := mesh_held - 1;
  if mesh_credits = MESH_CREDITS then
    error "mesh credit beyond the block's count";
  endif;
  mesh_credits := mesh_credits + 1;
end;

-- home agent

ruleset a: Address do
  rule "home agent sends a lookup"
    !agent_waiting
  ==>
  begin
    agent_waiting := true;
    lookup.valid := true;
    lookup.address := a;
  end;
endruleset;

-- Only the lowest-numbered slot that holds the address acts.
rule "block answers a lookup"
  lookup.valid
==>
var found: boolean;
var hit: boolean;
var l: Line;
var n: Sequence;
begin
  found := false;
  hit := false;
  for s: Slot do
    if !found & holds(s, lookup.address) then
      found := true;
      n := sequence_of(s, lookup.address);
      l := streams[s].window[n];
      switch pool[l].state
      case Filled:
        hit := true;
        pool[l].demand := true;
      case Pending:
        hit := true;
        pool[l].state := Promoted;
      case Promoted:
        hit := true;
      case Sent:
        hit := false;
      else
        error "window holds a free line";
      endswitch;
      if hit & streams[s].delivered[n] then
        error "hit on a line already released";
      endif;
    endif;
  endfor;

  undefine lookup;
  lookup.valid := false;
  if !agent_waiting then
    error "answer without a lookup";
  endif;
  agent_waiting := false;
end;

startstate
begin
  for s: Slot do
    undefine streams[s];
    streams[s].live := false;
  endfor;
  for l: Line do
    undefine pool[l];
    pool[l].state := Free;
    pool[l].generation := 0;
    pool[l].demand := false;
    undefine scheduler[l];
    scheduler[l].valid := false;
  endfor;
  request_credits := REQUEST_CREDITS;
  mesh_credits := MESH_CREDITS;
  mesh_held := 0;
  trainer_credits := STREAMS;
  undefine install;
  install.valid := false;
  undefine lookup;
  lookup.valid := false;
  agent_waiting := false;
end;

-- ownership

invariant "pool line has one owner"
  forall l: Line do
    pool[l].state != Free
    -> (streams[pool[l].owner].live
        & pool[l].index >= streams[pool[l].owner].release
        & pool[l].index < streams[pool[l].owner].request
        & streams[pool[l].owner].window[pool[l].index] = l)
  endforall;

invariant "window holds owned lines"
  forall s: Slot do
    forall n: Sequence do
      (streams[s].live & n >= streams[s].release & n < streams[s].request)
      -> (pool[streams[s].window[n]].state != Free
          & pool[streams[s].window[n]].owner = s
          & pool[streams[s].window[n]].index = n)
    endforall
  endforall;

invariant "outstanding tag names a waiting line"
  forall l: Line do
    scheduler[l].valid
    -> (scheduler[l].generation = pool[l].generation
        & (pool[l].state = Pending | pool[l].state = Promoted))
  endforall;

invariant "demand-hit line is filled"
  forall l: Line do
    pool[l].demand -> pool[l].state = Filled
  endforall;

-- credits

invariant "mesh credits conserved"
  mesh_credits + mesh_held = MESH_CREDITS;

invariant "request credits conserved"
  request_credits + requests_untaken() = REQUEST_CREDITS;

invariant "slot credits conserved"
  trainer_credits + streams_live()
  + (install.valid ? 1 : 0) = STREAMS;

-- progress

liveness "every stream drains"
  forall s: Slot do !streams[s].live endforall;
