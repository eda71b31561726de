-- Quads, warps, completions and grants between the rasterizer, the block and the shader array

const
  QUADS       : 4;

  -- Positions 0 and 2 are 64 pixels apart and share scoreboard entry 0
  POSITIONS   : 3;
  ENTRIES     : 2;
  PRIMITIVES  : 2;
  OPEN_WARPS  : 2;
  RING        : 3;
  HALVES      : 2;
  ROOM        : 2;
  CREDITS     : 1;
  GRANT_DEPTH : 1;
  COUNT_MAX   : 3;

  -- Decided rule: closing a warp closes every older open warp first, so the
  -- dispatch queue is in ring order. Set to false for the old rule, in which
  -- a warp closed alone and the oldest open warp could be left behind.
  CLOSE_OLDER_FIRST : true;

  -- An ID returns to the ring when the shader array takes its grant. Set to
  -- false to free it when the grant is decided, as first written: the ring can
  -- then reopen an ID whose old grant still waits at the grant port.
  FREE_ID_AT_PORT : true;

  -- Decided rules for the shader array's pixel accesses. A held quad
  -- accesses its pixels once the grant of every older warp has been taken.
  -- Set to false to make it wait for its own warp's grant instead.
  HELD_WAITS_FOR_OLDER : true;

  -- A warp completes only after its accesses. Set to false to let it
  -- complete at any time and access its pixels after its grant is taken.
  COMPLETE_AFTER_ACCESS : true;

type
  QuadIndex  : 0..QUADS-1;
  QuadCount  : 0..QUADS;
  Position   : 0..POSITIONS-1;
  Entry      : 0..ENTRIES-1;
  Primitive  : 0..PRIMITIVES-1;
  WarpId     : 0..RING-1;
  RingCount  : 0..RING;
  Half       : 0..HALVES-1;
  HalfCount  : 0..HALVES;
  Count      : 0..COUNT_MAX;
  RoomCount  : 0..ROOM;
  CreditCount: 0..CREDITS;
  GrantCount : 0..GRANT_DEPTH;

  QuadState  : enum { QUAD_WAITING, QUAD_INPUT, QUAD_PLACED, QUAD_GRANTED, QUAD_RELEASED };
  WarpState  : enum { WARP_FREE, WARP_OPEN, WARP_CLOSED, WARP_SENT, WARP_DONE, WARP_GRANTED };
  ShaderState: enum { SHADER_EMPTY, SHADER_RUNNING, SHADER_COMPLETED };
  PlaceAction: enum { PLACE_STALL, PLACE_INTO_WARP, PLACE_OPEN_WARP, PLACE_CLOSE_OLDEST };

  Quad : record
    state     : QuadState;
    position  : Position;
    primitive : Primitive;
    held      : boolean;
    warp      : WarpId;
    accessed  : boolean;
  end;

  Warp : record
    state : WarpState;
    used  : HalfCount;
    quad  : array [Half] of QuadIndex;
    wait  : boolean;
  end;

var
  quads         : array [QuadIndex] of Quad;
  arrived       : QuadCount;
  count         : array [Entry] of Count;
  tag           : array [Entry] of Primitive;
  warps         : array [WarpId] of Warp;
  head          : WarpId;
  tail          : WarpId;
  in_use        : RingCount;
  dispatch_queue: array [0..RING-1] of WarpId;
  dispatch_count: RingCount;
  shader        : array [WarpId] of ShaderState;
  shader_used   : RoomCount;
  credits       : CreditCount;
  completions   : array [0..CREDITS-1] of WarpId;
  completion_count : CreditCount;
  grants        : array [0..GRANT_DEPTH-1] of WarpId;
  grant_count   : GrantCount;
  last_granted  : array [Position] of Primitive;

-- Functions

function entry_of(position : Position) : Entry;
begin
  return position % ENTRIES;
end;

function ring_age(id : WarpId) : RingCount;
begin
  return (id + RING - tail) % RING;
end;

function open_count() : RingCount;
var n : RingCount;
begin
  n := 0;
  for id : WarpId do
    if warps[id].state = WARP_OPEN then
      n := n + 1;
    end;
  end;
  return n;
end;

function holds_entry(id : WarpId; entry : Entry) : boolean;
begin
  for h : Half do
    if h < warps[id].used then
      if entry_of(quads[warps[id].quad[h]].position) = entry then
        return true;
      end;
    end;
  end;
  return false;
end;

function fits(id : WarpId; entry : Entry) : boolean;
begin
  return warps[id].state = WARP_OPEN & warps[id].used < HALVES & !holds_entry(id, entry);
end;

function is_held(index : QuadIndex) : boolean;
var entry : Entry;
begin
  entry := entry_of(quads[index].position);
  if count[entry] >= 2 then
    return true;
  end;
  if count[entry] = 1 then
    return tag[entry] != quads[index].primitive;
  end;
  return false;
end;

-- Warp that a quad goes into, or RING when none of the open warps may take it
function target_warp(index : QuadIndex) : RingCount;
var entry : Entry;
var newest : WarpId;
var id : WarpId;
begin
  entry := entry_of(quads[index].position);
  if in_use = 0 then
    return RING;
  end;
  if is_held(index) then
    newest := (head + RING - 1) % RING;
    if fits(newest, entry) then
      return newest;
    end;
    return RING;
  end;
  for age : 0..RING-1 do
    if age < in_use then
      id := (tail + age) % RING;
      if fits(id, entry) then
        return id;
      end;
    end;
  end;
  return RING;
end;

function place_action(index : QuadIndex) : PlaceAction;
begin
  if count[entry_of(quads[index].position)] = COUNT_MAX then
    return PLACE_STALL;
  end;
  if target_warp(index) != RING then
    return PLACE_INTO_WARP;
  end;
  if open_count() = OPEN_WARPS then
    return PLACE_CLOSE_OLDEST;
  end;
  if in_use = RING then
    return PLACE_STALL;
  end;
  return PLACE_OPEN_WARP;
end;

-- Close and queue for dispatch

procedure close_one(id : WarpId);
begin
  assert warps[id].state = WARP_OPEN "closing a warp that is not open";
  warps[id].state := WARP_CLOSED;
  dispatch_queue[dispatch_count] := id;
  dispatch_count := dispatch_count + 1;
end;

procedure close_warp(id : WarpId);
var older : WarpId;
begin
  if CLOSE_OLDER_FIRST then
    for age : 0..RING-1 do
      if age < ring_age(id) then
        older := (tail + age) % RING;
        if warps[older].state = WARP_OPEN then
          close_one(older);
        end;
      end;
    end;
  end;
  close_one(id);
end;

procedure close_oldest();
begin
  for age : 0..RING-1 do
    if age < in_use then
      if warps[(tail + age) % RING].state = WARP_OPEN then
        close_warp((tail + age) % RING);
        return;
      end;
    end;
  end;
  error "no open warp to close";
end;

-- Grant, decrement and free the ID

procedure free_id(id : WarpId);
begin
  undefine warps[id];
  warps[id].state := WARP_FREE;
  warps[id].used := 0;
  while in_use > 0 & warps[tail].state = WARP_FREE do
    tail := (tail + 1) % RING;
    in_use := in_use - 1;
  end;
end;

function older_all_granted(id : WarpId) : boolean;
var older : WarpId;
begin
  for age : 0..RING-1 do
    if age < ring_age(id) then
      older := (tail + age) % RING;
      if warps[older].state != WARP_FREE & warps[older].state != WARP_GRANTED then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure grant(id : WarpId);
var index : QuadIndex;
var entry : Entry;
begin
  assert grant_count < GRANT_DEPTH "grant queue overflow";
  assert warps[id].state = WARP_SENT | warps[id].state = WARP_DONE "grant for a warp that has not completed";

  for h : Half do
    if h < warps[id].used then
      index := warps[id].quad[h];
      for other : QuadIndex do
        if other < index & quads[other].position = quads[index].position then
          assert quads[other].state = QUAD_GRANTED | quads[other].state = QUAD_RELEASED
                 "grant overtakes an older primitive on its pixel";
        end;
      end;
      if !isundefined(last_granted[quads[index].position]) then
        assert last_granted[quads[index].position] < quads[index].primitive "pixel granted out of primitive order";
      end;
      last_granted[quads[index].position] := quads[index].primitive;

      entry := entry_of(quads[index].position);
      assert count[entry] > 0 "count decremented below zero";
      count[entry] := count[entry] - 1;
      if count[entry] = 0 then
        undefine tag[entry];
      end;
      if COMPLETE_AFTER_ACCESS then
        assert quads[index].accessed "grant before the warp's accesses finished";
      end;
      quads[index].state := QUAD_GRANTED;
    end;
  end;

  grants[grant_count] := id;
  grant_count := grant_count + 1;
  if FREE_ID_AT_PORT then
    warps[id].state := WARP_GRANTED;
  else
    free_id(id);
  end;
end;

-- Rasterizer

ruleset position : Position; primitive : Primitive do
  rule "rasterizer sends a quad"
    arrived < QUADS
    & (arrived = 0 | quads[arrived - 1].state != QUAD_INPUT)
    & (arrived = 0 | quads[arrived - 1].primitive <= primitive)
    & !exists other : QuadIndex do
          other < arrived & quads[other].position = position & quads[other].primitive = primitive
        end
  ==>
  begin
    quads[arrived].state := QUAD_INPUT;
    quads[arrived].position := position;
    quads[arrived].primitive := primitive;
    arrived := arrived + 1;
  end;
end;

-- Scoreboard and packer

ruleset index : QuadIndex do
  rule "place the input quad"
    quads[index].state = QUAD_INPUT & place_action(index) != PLACE_STALL
  ==>
  var id : WarpId;
  var entry : Entry;
  var held : boolean;
  begin
    entry := entry_of(quads[index].position);
    held := is_held(index);

    switch place_action(index)
    case PLACE_CLOSE_OLDEST:
      close_oldest();
      return;
    case PLACE_OPEN_WARP:
      id := head;
      assert warps[id].state = WARP_FREE "warp ID reused while in flight";
      warps[id].state := WARP_OPEN;
      warps[id].used := 0;
      warps[id].wait := false;
      head := (head + 1) % RING;
      in_use := in_use + 1;
    else
      id := target_warp(index);
    endswitch;

    warps[id].quad[warps[id].used] := index;
    warps[id].used := warps[id].used + 1;
    warps[id].wait := warps[id].wait | held;
    quads[index].state := QUAD_PLACED;
    quads[index].held := held;
    quads[index].warp := id;
    quads[index].accessed := false;
    count[entry] := count[entry] + 1;
    tag[entry] := quads[index].primitive;

    if warps[id].used = HALVES then
      close_warp(id);
    end;
  end;
end;

-- A warp may close at any time. This stands for a timeout of any value and for
-- a warp filled by quads that the model leaves out.
ruleset id : WarpId do
  rule "open warp closes"
    warps[id].state = WARP_OPEN
  ==>
  begin
    close_warp(id);
  end;
end;

-- Dispatch

rule "warp sent east"
  dispatch_count > 0 & shader_used < ROOM
==>
var id : WarpId;
begin
  id := dispatch_queue[0];
  dispatch_count := dispatch_count - 1;
  for i : 0..RING-1 do
    if i < dispatch_count then
      dispatch_queue[i] := dispatch_queue[i + 1];
    else
      undefine dispatch_queue[i];
    end;
  end;

  assert warps[id].state = WARP_CLOSED "warp sent that is not closed";
  if CLOSE_OLDER_FIRST then
    for age : 0..RING-1 do
      if age < ring_age(id) then
        assert warps[(tail + age) % RING].state != WARP_OPEN
               & warps[(tail + age) % RING].state != WARP_CLOSED "warp sent ahead of an older warp";
      end;
    end;
  end;
  warps[id].state := WARP_SENT;

  assert shader[id] = SHADER_EMPTY "shader array receives a warp ID that it still holds";
  shader[id] := SHADER_RUNNING;
  shader_used := shader_used + 1;
end;

-- Pixel access. Each position is one pixel, and a primitive covers it at most once.
function warp_accessed(id : WarpId) : boolean;
begin
  for index : QuadIndex do
    if quads[index].state = QUAD_PLACED then
      if quads[index].warp = id & !quads[index].accessed then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Every warp older than this one has had its grant taken
function older_all_taken(id : WarpId) : boolean;
begin
  for age : 0..RING-1 do
    if age < ring_age(id) then
      if warps[(tail + age) % RING].state != WARP_FREE then
        return false;
      end;
    end;
  end;
  return true;
end;

function may_access(index : QuadIndex) : boolean;
begin
  if !COMPLETE_AFTER_ACCESS then
    return quads[index].state = QUAD_RELEASED & !quads[index].accessed;
  end;
  if quads[index].state = QUAD_RELEASED & !HELD_WAITS_FOR_OLDER then
    return !quads[index].accessed;
  end;
  if quads[index].state != QUAD_PLACED then
    return false;
  end;
  if quads[index].accessed | shader[quads[index].warp] != SHADER_RUNNING then
    return false;
  end;
  if !quads[index].held then
    return true;
  end;
  return HELD_WAITS_FOR_OLDER & older_all_taken(quads[index].warp);
end;

-- Shader array

ruleset id : WarpId do
  rule "shader array completes a warp"
    shader[id] = SHADER_RUNNING & credits > 0 & (!COMPLETE_AFTER_ACCESS | warp_accessed(id))
  ==>
  begin
    shader[id] := SHADER_COMPLETED;
    credits := credits - 1;
    completions[completion_count] := id;
    completion_count := completion_count + 1;
  end;
end;

ruleset index : QuadIndex do
  rule "shader array accesses a quad's pixel"
    may_access(index)
  ==>
  begin
    for other : QuadIndex do
      if other < index & quads[other].position = quads[index].position then
        assert quads[other].state != QUAD_INPUT "older quad on the pixel not yet placed";
        assert quads[other].accessed "pixel accessed out of primitive order";
      end;
    end;
    quads[index].accessed := true;
  end;
end;

rule "shader array takes a grant"
  grant_count > 0
==>
var id : WarpId;
begin
  id := grants[0];
  grant_count := grant_count - 1;
  for i : 0..GRANT_DEPTH-1 do
    if i < grant_count then
      grants[i] := grants[i + 1];
    else
      undefine grants[i];
    end;
  end;

  assert shader[id] = SHADER_COMPLETED "grant for a warp that the shader array has not completed";
  shader[id] := SHADER_EMPTY;
  for index : QuadIndex do
    if quads[index].state = QUAD_GRANTED then
      if quads[index].warp = id then
        quads[index].state := QUAD_RELEASED;
        undefine quads[index].warp;
        if quads[index].accessed then
          undefine quads[index].held;
        end;
      end;
    end;
  end;
  shader_used := shader_used - 1;
  if FREE_ID_AT_PORT then
    free_id(id);
  end;
end;

-- Release unit

rule "completion leaves the FIFO"
  completion_count > 0 & grant_count < GRANT_DEPTH
==>
var id : WarpId;
begin
  id := completions[0];
  completion_count := completion_count - 1;
  for i : 0..CREDITS-1 do
    if i < completion_count then
      completions[i] := completions[i + 1];
    else
      undefine completions[i];
    end;
  end;
  credits := credits + 1;

  assert warps[id].state = WARP_SENT "completion for a warp that is not in flight";
  if !warps[id].wait | older_all_granted(id) then
    grant(id);
  else
    warps[id].state := WARP_DONE;
  end;
end;

ruleset id : WarpId do
  rule "every older warp is granted"
    warps[id].state = WARP_DONE & older_all_granted(id) & grant_count < GRANT_DEPTH
  ==>
  begin
    grant(id);
  end;
end;

startstate
begin
  undefine quads;
  for index : QuadIndex do
    quads[index].state := QUAD_WAITING;
  end;
  arrived := 0;
  for entry : Entry do
    count[entry] := 0;
  end;
  undefine tag;
  undefine warps;
  for id : WarpId do
    warps[id].state := WARP_FREE;
    warps[id].used := 0;
    shader[id] := SHADER_EMPTY;
  end;
  head := 0;
  tail := 0;
  in_use := 0;
  undefine dispatch_queue;
  dispatch_count := 0;
  shader_used := 0;
  credits := CREDITS;
  undefine completions;
  completion_count := 0;
  undefine grants;
  grant_count := 0;
  undefine last_granted;
end;

-- Data

function placed_on(entry : Entry) : QuadCount;
var n : QuadCount;
begin
  n := 0;
  for index : QuadIndex do
    if quads[index].state = QUAD_PLACED & entry_of(quads[index].position) = entry then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "count equals the placed, ungranted quads of the entry"
  forall entry : Entry do
    count[entry] = placed_on(entry)
  end;

invariant "tag is the newest quad in flight on the entry"
  forall index : QuadIndex do
    (quads[index].state = QUAD_PLACED
     & !exists newer : QuadIndex do
          newer > index & quads[newer].state = QUAD_PLACED
          & entry_of(quads[newer].position) = entry_of(quads[index].position)
        end)
    -> tag[entry_of(quads[index].position)] = quads[index].primitive
  end;

-- Ownership

function copies(index : QuadIndex) : QuadCount;
var n : QuadCount;
begin
  n := 0;
  for id : WarpId do
    for h : Half do
      if h < warps[id].used then
        if warps[id].quad[h] = index then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

invariant "a placed quad sits in exactly one warp, its own"
  forall index : QuadIndex do
    quads[index].state = QUAD_PLACED
    -> (warps[quads[index].warp].state != WARP_FREE
        & copies(index) = 1
        & exists h : Half do h < warps[quads[index].warp].used & warps[quads[index].warp].quad[h] = index end)
  end;

invariant "a held quad sets its warp's wait bit"
  forall index : QuadIndex do
    (quads[index].state = QUAD_PLACED & quads[index].held) -> warps[quads[index].warp].wait
  end;

invariant "no warp holds one entry twice"
  forall id : WarpId do
    forall h : Half do
      forall k : Half do
        (h < k & k < warps[id].used)
        -> entry_of(quads[warps[id].quad[h]].position) != entry_of(quads[warps[id].quad[k]].position)
      end
    end
  end;

function shader_held() : RingCount;
var n : RingCount;
begin
  n := 0;
  for id : WarpId do
    if shader[id] != SHADER_EMPTY then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "shader array room is never exceeded"
  shader_used = shader_held();

invariant "completion credits are conserved"
  credits + completion_count = CREDITS;

-- Deadlock: from every state, every quad that has arrived can still be granted

liveness "every quad that arrives is granted"
  (forall index : QuadIndex do
     quads[index].state = QUAD_WAITING | (quads[index].state = QUAD_RELEASED & quads[index].accessed)
   end)
  & grant_count = 0;
