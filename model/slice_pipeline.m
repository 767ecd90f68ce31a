-- Jujube-SRC slice pipeline, one rule firing per clk cycle

const
  STREAMS: 2;
  LINES: 2;
  LENGTH: 2;
  ADDRESSES: 2;
  GENERATIONS: 2;
  WINDOW: 2;
  REQUEST_CREDITS: 1;
  MESH_CREDITS: 2;

  -- return input codes: fresh tag, replayed tag, none
  NO_RETURN: 2 * LINES;
  NO_LOOKUP: ADDRESSES;
  INSTALLS: 2;
  NO_INSTALL: INSTALLS;

  -- neighbours' work between two idle points
  INSTALLS_PER_ROUND: 3;
  LOOKUPS_PER_ROUND: 2;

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
  ReturnInput: 0..NO_RETURN;
  LookupInput: 0..NO_LOOKUP;
  InstallInput: 0..NO_INSTALL;

  -- Ghost fields (delivered, expected, owner, index, address in the
  -- match register) exist only to check the slice.
  Descriptor: record
    live: boolean;
    generation: Generation;
    base: Address;
    up: boolean;
    length: Length;
    release: Count;
    request: Count;
    window: array[Sequence] of Line;
    delivered: array[Sequence] of boolean;
    expected: array[Sequence] of boolean;
  end;

  PoolLine: record
    state: LineState;
    generation: Generation;
    demand: boolean;
    owner: Slot;
    index: Sequence;
  end;

  BufferLine: record
    data: Address;
    poison: boolean;
  end;

  Outstanding: record
    valid: boolean;
    taken: boolean;
    generation: Generation;
  end;

  MatchRegister: record
    valid: boolean;
    address: Address;
    hit: array[Slot] of boolean;
    sequence: array[Slot] of Sequence;
    generation: array[Slot] of Generation;
  end;

var
  -- slice
  table: array[Slot] of Descriptor;
  pool: array[Line] of PoolLine;
  buffer: array[Line] of BufferLine;
  match: MatchRegister;
  request_credits: RequestCount;
  mesh_credits: MeshCount;

  -- neighbours
  trainer_credits: SlotCount;
  scheduler: array[Line] of Outstanding;
  mesh_held: MeshCount;

  -- The neighbours' work is bounded in each round, and a new round starts
  -- once the slice is idle. A slice that stops short of idle then leaves
  -- only repeating states, which the deadlock check reports.
  installs_left: 0..INSTALLS_PER_ROUND;
  lookups_left: 0..LOOKUPS_PER_ROUND;

-- Two streams over the same two lines, in either order.
function install_base(i: InstallInput): Address;
begin
  return i;
end;

function install_up(i: InstallInput): boolean;
begin
  return i = 0;
end;

function install_length(i: InstallInput): Length;
begin
  return 2;
end;

function address_of(d: Descriptor; n: Sequence): Address;
begin
  if d.up then
    return d.base + n;
  else
    return d.base - n;
  endif;
end;

function line_address(s: Slot; n: Sequence): Address;
begin
  return address_of(table[s], n);
end;

function held(s: Slot; n: Sequence): boolean;
begin
  return table[s].live & n >= table[s].release & n < table[s].request;
end;

function streams_live(): SlotCount;
var count: SlotCount;
begin
  count := 0;
  for s: Slot do
    if table[s].live then count := count + 1; endif;
  endfor;
  return count;
end;

function requests_untaken(): 0..LINES;
var count: 0..LINES;
begin
  count := 0;
  for l: Line do
    if scheduler[l].valid & !scheduler[l].taken then count := count + 1; endif;
  endfor;
  return count;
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
  if isundefined(buffer[l].data) then
    error "released a line that was never written";
  endif;
  if buffer[l].data != line_address(s, n) then
    error "released line carries another line's data";
  endif;
  if buffer[l].poison != table[s].expected[n] then
    error "released line carries another return's poison";
  endif;
  if table[s].delivered[n] then
    error "line released twice";
  endif;
  if !early then
    for m: Sequence do
      if m < n & !table[s].delivered[m] then
        error "line released ahead of stream order";
      endif;
    endfor;
  endif;

  mesh_credits := mesh_credits - 1;
  if mesh_held = MESH_CREDITS then
    error "mesh stop overrun";
  endif;
  mesh_held := mesh_held + 1;
  table[s].delivered[n] := true;
end;

procedure free_line(l: Line);
begin
  if pool[l].state = Free then
    error "pool line freed twice";
  endif;
  pool[l].state := Free;
  pool[l].demand := false;
  undefine pool[l].owner;
  undefine pool[l].index;
  undefine buffer[l];
end;

-- The single state stage orders the return's fill, then the release, then
-- the lookup; each step reads what the step before it wrote.
procedure cycle(ret: ReturnInput; poison: boolean; look: LookupInput;
                credit: boolean; take: boolean; inst: InstallInput);
var written: boolean;
var written_line: Line;
var released: boolean;
var released_line: Line;
var skipped: boolean;
var skipped_line: Line;
var freed_slot: boolean;
var chosen: boolean;
var l: Line;
var s: Slot;
var n: Sequence;
var k: 0..ADDRESSES;
var hit: boolean;
var start: array[Slot] of Descriptor;
var start_pool: array[Line] of PoolLine;
var generation: Generation;
var next_match: MatchRegister;
begin
  start := table;
  start_pool := pool;
  written := false;
  released := false;
  skipped := false;
  freed_slot := false;

  -- return fill
  if ret < NO_RETURN then
    l := ret % LINES;
    if ret < LINES then
      -- fresh return of an outstanding request
      table[pool[l].owner].expected[pool[l].index] := poison;
      undefine scheduler[l];
      scheduler[l].valid := false;
    endif;
    if (pool[l].state = Pending | pool[l].state = Promoted)
       & (ret < LINES) then
      buffer[l].data := line_address(pool[l].owner, pool[l].index);
      buffer[l].poison := poison;
      written := true;
      written_line := l;
      if pool[l].state = Pending then
        pool[l].state := Filled;
      elsif mesh_credits > 0 then
        send(l, true);
        pool[l].state := Sent;
        released := true;
        released_line := l;
      else
        pool[l].state := Filled;
        pool[l].demand := true;
      endif;
    endif;
  endif;

  -- release arbiter: bypass, demand hit, then oldest head
  if !released & mesh_credits > 0 then
    chosen := false;
    for j: Line do
      if !chosen & pool[j].demand & pool[j].state = Filled
         & !(written & written_line = j) then
        chosen := true;
        send(j, true);
        pool[j].state := Sent;
        pool[j].demand := false;
        released := true;
        released_line := j;
      endif;
    endfor;
  endif;

  -- The last mesh credit is kept for bypass and demand-hit lines.
  if !released then
    chosen := false;
    for t: Slot do
      if !chosen & table[t].live & table[t].release < table[t].request then
        l := table[t].window[table[t].release];
        if pool[l].state = Sent
           | (pool[l].state = Filled & mesh_credits > 1
              & !(written & written_line = l)) then
          chosen := true;
          if pool[l].state = Filled then
            send(l, false);
            released := true;
            released_line := l;
          else
            skipped := true;
            skipped_line := l;
          endif;
          free_line(l);
          undefine table[t].window[table[t].release];
          table[t].release := table[t].release + 1;
          if table[t].release = table[t].length then
            freed_slot := true;
            generation := table[t].generation;
            undefine table[t];
            table[t].live := false;
            table[t].generation := generation;
          endif;
        endif;
      endif;
    endfor;
  endif;

  -- match 2 and lookup
  -- The window and generation are compared as they stood at the start of
  -- the cycle, so a line released by this cycle's release step still
  -- matches and answers hit.
  if match.valid then
    chosen := false;
    hit := false;
    for t: Slot do
      if !chosen & match.hit[t] & start[t].live
         & start[t].generation = match.generation[t]
         & match.sequence[t] >= start[t].release
         & match.sequence[t] < start[t].request then
        chosen := true;
        n := match.sequence[t];
        l := start[t].window[n];
        if address_of(start[t], n) != match.address then
          error "lookup acted on another line";
        endif;
        -- A line that leaves in this cycle answers hit. One that the
        -- release pointer skips in this cycle was sent earlier and misses.
        if released & released_line = l then
          hit := true;
        elsif skipped & skipped_line = l then
          hit := false;
        else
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
            error "window held a free line";
          endswitch;
          if hit & table[t].delivered[n] then
            error "hit on a line already released";
          endif;
        endif;
        if !hit & !start[t].delivered[n] then
          error "miss on a line not yet released";
        endif;
      endif;
    endfor;
  endif;

  -- match 1
  -- The sequence number is absolute: the head as it stands now plus the
  -- offset from the head's address.
  undefine next_match;
  next_match.valid := false;
  if look < NO_LOOKUP then
    lookups_left := lookups_left - 1;
    next_match.valid := true;
    next_match.address := look;
    for t: Slot do
      next_match.hit[t] := false;
      if start[t].live then
        if start[t].up then
          if look >= address_of(start[t], start[t].release) then
            k := look - address_of(start[t], start[t].release);
            if k < WINDOW & start[t].release + k < start[t].length then
              next_match.hit[t] := true;
              next_match.sequence[t] := start[t].release + k;
              next_match.generation[t] := start[t].generation;
            endif;
          endif;
        else
          if look <= address_of(start[t], start[t].release) then
            k := address_of(start[t], start[t].release) - look;
            if k < WINDOW & start[t].release + k < start[t].length then
              next_match.hit[t] := true;
              next_match.sequence[t] := start[t].release + k;
              next_match.generation[t] := start[t].generation;
            endif;
          endif;
        endif;
      endif;
    endfor;
  endif;
  match := next_match;

  -- request generation from the lines free at the start of the cycle
  if request_credits > 0 then
    chosen := false;
    for t: Slot do
      if !chosen & table[t].live & table[t].request < table[t].length
         & table[t].request - table[t].release < WINDOW then
        for j: Line do
          if !chosen & start_pool[j].state = Free then
            chosen := true;
            n := table[t].request;
            pool[j].state := Pending;
            pool[j].generation := (pool[j].generation + 1) % GENERATIONS;
            pool[j].demand := false;
            pool[j].owner := t;
            pool[j].index := n;
            table[t].window[n] := j;
            table[t].request := n + 1;
            table[t].delivered[n] := false;
            request_credits := request_credits - 1;
            scheduler[j].valid := true;
            scheduler[j].taken := false;
            scheduler[j].generation := pool[j].generation;
          endif;
        endfor;
      endif;
    endfor;
  endif;

  -- neighbours at the end of the cycle
  if credit then
    mesh_held := mesh_held - 1;
    mesh_credits := mesh_credits + 1;
  endif;

  if take then
    chosen := false;
    for j: Line do
      if !chosen & scheduler[j].valid & !scheduler[j].taken then
        chosen := true;
        scheduler[j].taken := true;
        request_credits := request_credits + 1;
      endif;
    endfor;
  endif;

  if freed_slot then
    trainer_credits := trainer_credits + 1;
  endif;

  if inst < NO_INSTALL then
    chosen := false;
    for t: Slot do
      if !chosen & !table[t].live then
        chosen := true;
        s := t;
      endif;
    endfor;
    if !chosen then
      error "install with no free slot";
    endif;
    trainer_credits := trainer_credits - 1;
    installs_left := installs_left - 1;
    table[s].generation := (table[s].generation + 1) % GENERATIONS;
    table[s].live := true;
    table[s].base := install_base(inst);
    table[s].up := install_up(inst);
    table[s].length := install_length(inst);
    table[s].release := 0;
    table[s].request := 0;
  endif;

  -- next round
  if installs_left = 0 & streams_live() = 0 & !match.valid then
    installs_left := INSTALLS_PER_ROUND;
    lookups_left := LOOKUPS_PER_ROUND;
  endif;
end;

ruleset ret: ReturnInput; poison: boolean; look: LookupInput;
        credit: boolean; take: boolean; inst: InstallInput do
  rule "clk"
    (ret = NO_RETURN -> !poison)
    & (look < NO_LOOKUP -> lookups_left > 0)
    & (inst < NO_INSTALL -> installs_left > 0)
    & (ret < LINES -> (scheduler[ret].valid & scheduler[ret].taken))
    & ((ret >= LINES & ret < NO_RETURN)
       -> (pool[ret % LINES].state = Filled | pool[ret % LINES].state = Sent))
    & (credit -> mesh_held > 0)
    & (take -> requests_untaken() > 0)
    & (inst < NO_INSTALL -> trainer_credits > 0)
  ==>
  begin
    cycle(ret, poison, look, credit, take, inst);
  end;
endruleset;

startstate
begin
  for s: Slot do
    undefine table[s];
    table[s].live := false;
    table[s].generation := 0;
  endfor;
  for l: Line do
    undefine pool[l];
    pool[l].state := Free;
    pool[l].generation := 0;
    pool[l].demand := false;
    undefine buffer[l];
    undefine scheduler[l];
    scheduler[l].valid := false;
  endfor;
  undefine match;
  match.valid := false;
  request_credits := REQUEST_CREDITS;
  mesh_credits := MESH_CREDITS;
  mesh_held := 0;
  trainer_credits := STREAMS;
  installs_left := INSTALLS_PER_ROUND;
  lookups_left := LOOKUPS_PER_ROUND;
end;

-- ownership

invariant "pool line has one owner"
  forall l: Line do
    pool[l].state != Free
    -> (held(pool[l].owner, pool[l].index)
        & table[pool[l].owner].window[pool[l].index] = l)
  endforall;

invariant "window holds owned lines"
  forall s: Slot do
    forall n: Sequence do
      held(s, n)
      -> (pool[table[s].window[n]].state != Free
          & pool[table[s].window[n]].owner = s
          & pool[table[s].window[n]].index = n)
    endforall
  endforall;

invariant "outstanding tag names a waiting line"
  forall l: Line do
    scheduler[l].valid
    -> (scheduler[l].generation = pool[l].generation
        & (pool[l].state = Pending | pool[l].state = Promoted))
  endforall;

-- data

invariant "filled line holds its own data"
  forall l: Line do
    (pool[l].state = Filled)
    -> (buffer[l].data = line_address(pool[l].owner, pool[l].index)
        & buffer[l].poison = table[pool[l].owner].expected[pool[l].index])
  endforall;

-- credits

invariant "mesh credits conserved"
  mesh_credits + mesh_held = MESH_CREDITS;

invariant "request credits conserved"
  request_credits + requests_untaken() = REQUEST_CREDITS;

invariant "slot credits conserved"
  trainer_credits + streams_live() = STREAMS;
