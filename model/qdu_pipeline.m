-- Scoreboard read-modify-write pipelines of the input and the release, edge by edge

const
  QUADS      : 3;
  LANES      : 2;
  ENTRIES    : 4;

  -- Scoreboard banks, 8 or 16. The count decides which of the entries share
  -- a bank, so it changes which lanes split and which decrements wait.
  BANKS      : 8;
  PRIMITIVES : 2;
  COUNT_MAX  : 3;
  OPEN_WARPS : 2;
  RING       : 3;
  HALVES     : 2;

  -- Pending stages that a read sees: 3 is the decided rule (read one, two and
  -- three edges earlier, the last written on the read edge itself).
  FORWARD_STAGES : 3;

  -- Decided rule: only placed lanes write back. Set to false for the old rule,
  -- in which a lane that stalled at placement had its count written anyway.
  WRITE_PLACED_ONLY : true;

  -- Decided rule: the position compares registered against the warp state
  -- after group n-2 are corrected for group n-1. Set to false to leave them stale.
  CORRECT_COMPARES : true;

  -- Decided rule: a decrement does not read an entry at the edge after an
  -- input read of it, since a stall at placement can still drop that input
  -- update. Set to false to let it read and forward the update as the input
  -- does.
  DECREMENT_SKIPS_INPUT_READ : true;

type
  QuadIndex  : 0..QUADS-1;
  QuadCount  : 0..QUADS;
  Lane       : 0..LANES-1;
  LaneCount  : 0..LANES;
  Entry      : 0..ENTRIES-1;
  Bank       : 0..BANKS-1;
  Coordinate : 0..31;
  Primitive  : 0..PRIMITIVES-1;
  Count      : 0..COUNT_MAX;
  Sum        : -8..8;
  WarpId     : 0..RING-1;
  RingCount  : 0..RING;
  HalfCount  : 0..HALVES;

  QuadState  : enum { QUAD_WAITING, QUAD_QUEUED, QUAD_ISSUED, QUAD_PLACED, QUAD_GRANTED, QUAD_RELEASED };
  WarpState  : enum { WARP_FREE, WARP_OPEN, WARP_CLOSED, WARP_GRANTED };

  Quad : record
    state     : QuadState;
    entry     : Entry;
    primitive : Primitive;
    first     : boolean;
    warp      : WarpId;
  end;

  -- One lane of an input stage. The expected fields are the model's own
  -- reference, taken from the quads in flight when the lane is read.
  InputLane : record
    valid        : boolean;
    quad         : QuadIndex;
    read_count   : Count;
    read_tag     : Primitive;
    expect_count : QuadCount;
    expect_tag   : Primitive;
    expect_wait  : boolean;
    count        : Count;
    wait         : boolean;
    write        : boolean;
    conflict     : array [WarpId] of boolean;
  end;

  InputStage : array [Lane] of InputLane;

  ReleaseStage : record
    valid      : boolean;
    quad       : QuadIndex;
    read_count : Count;
    read_tag   : Primitive;
    count      : Count;
    tag        : Primitive;
  end;

  Warp : record
    state : WarpState;
    used  : HalfCount;
    holds : array [Entry] of boolean;
    wait  : boolean;
  end;

var
  quads       : array [QuadIndex] of Quad;
  arrived     : QuadCount;
  macro_count : array [Entry] of Count;
  macro_tag   : array [Entry] of Primitive;
  s1          : InputStage;
  s2          : InputStage;
  s3          : InputStage;
  s4          : InputStage;
  r1          : ReleaseStage;
  r2          : ReleaseStage;
  r3          : ReleaseStage;
  r4          : ReleaseStage;
  warps       : array [WarpId] of Warp;
  head        : WarpId;
  tail        : WarpId;
  in_use      : RingCount;

-- Bank map

-- Entries 0, 2 and 3 lie in column 0, two and four rows apart, and entry 1
-- lies beside entry 0. With 8 banks, bank {y[0], x[1:0]}, entries 0, 2 and 3
-- share bank 0. With 16 banks, bank {y[1:0], x[1:0]}, only entries 0 and 3
-- share one.
function position_y(entry : Entry) : Coordinate;
begin
  switch entry
  case 2:
    return 2;
  case 3:
    return 4;
  else
    return 0;
  endswitch;
end;

function position_x(entry : Entry) : Coordinate;
begin
  if entry = 1 then
    return 1;
  end;
  return 0;
end;

function bank_of(entry : Entry) : Bank;
begin
  if BANKS = 16 then
    return (position_y(entry) % 4) * 4 + position_x(entry) % 4;
  end;
  return (position_y(entry) % 2) * 4 + position_x(entry) % 4;
end;

-- Stage functions

procedure clear_lane(var lane : InputLane);
begin
  undefine lane;
  lane.valid := false;
end;

procedure clear_stage(var stage : InputStage);
begin
  for l : Lane do
    clear_lane(stage[l]);
  end;
end;

procedure clear_release(var stage : ReleaseStage);
begin
  undefine stage;
  stage.valid := false;
end;

function stage_reads(stage : InputStage; entry : Entry) : boolean;
begin
  for l : Lane do
    if stage[l].valid then
      if quads[stage[l].quad].entry = entry then
        return true;
      end;
    end;
  end;
  return false;
end;

function stage_writes(stage : InputStage; entry : Entry) : boolean;
begin
  for l : Lane do
    if stage[l].valid then
      if stage[l].write & quads[stage[l].quad].entry = entry then
        return true;
      end;
    end;
  end;
  return false;
end;

function written_tag(stage : InputStage; entry : Entry) : Primitive;
begin
  for l : Lane do
    if stage[l].valid then
      if stage[l].write & quads[stage[l].quad].entry = entry then
        return quads[stage[l].quad].primitive;
      end;
    end;
  end;
  error "no write to this entry";
end;

function release_hits(stage : ReleaseStage; entry : Entry) : boolean;
begin
  if stage.valid then
    return quads[stage.quad].entry = entry;
  end;
  return false;
end;

function release_hits_bank(stage : ReleaseStage; bank : Bank) : boolean;
begin
  if stage.valid then
    return bank_of(quads[stage.quad].entry) = bank;
  end;
  return false;
end;

-- Warp functions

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

procedure close_warp(id : WarpId);
var older : WarpId;
begin
  for age : 0..RING-1 do
    if age < ring_age(id) then
      older := (tail + age) % RING;
      if warps[older].state = WARP_OPEN then
        warps[older].state := WARP_CLOSED;
      end;
    end;
  end;
  warps[id].state := WARP_CLOSED;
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

-- A warp takes the sub-group when it is open, has a free half and holds none of its entries
function warp_takes(id : WarpId; stage : InputStage) : boolean;
var entry : Entry;
begin
  if warps[id].state != WARP_OPEN | warps[id].used = HALVES then
    return false;
  end;
  for l : Lane do
    if stage[l].valid then
      entry := quads[stage[l].quad].entry;
      if CORRECT_COMPARES then
        if warps[id].holds[entry] then
          return false;
        end;
      else
        if stage[l].conflict[id] then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- Issue: the oldest queued lanes of one group, in lane order, in distinct banks
function issue_count() : LaneCount;
var first : QuadCount;
var n : LaneCount;
begin
  first := QUADS;
  for index : QuadIndex do
    if first = QUADS & quads[index].state = QUAD_QUEUED then
      first := index;
    end;
  end;
  if first = QUADS then
    return 0;
  end;
  n := 1;
  if first + 1 < QUADS & LANES > 1 then
    if quads[first + 1].state = QUAD_QUEUED & !quads[first + 1].first
       & bank_of(quads[first + 1].entry) != bank_of(quads[first].entry) then
      n := 2;
    end;
  end;
  return n;
end;

function issue_first() : QuadIndex;
begin
  for index : QuadIndex do
    if quads[index].state = QUAD_QUEUED then
      return index;
    end;
  end;
  error "nothing to issue";
end;

function issue_reads_bank(bank : Bank) : boolean;
begin
  for l : Lane do
    if l < issue_count() then
      if bank_of(quads[issue_first() + l].entry) = bank then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Reference: quads ahead of this one on its entry, still in flight
function ahead_count(index : QuadIndex) : QuadCount;
var n : QuadCount;
begin
  n := 0;
  for other : QuadIndex do
    if other < index & quads[other].entry = quads[index].entry
       & (quads[other].state = QUAD_ISSUED | quads[other].state = QUAD_PLACED | quads[other].state = QUAD_GRANTED) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Reference: the last quad ahead of this one that wrote its entry
function ahead_newest(index : QuadIndex) : QuadIndex;
var newest : QuadIndex;
begin
  for other : QuadIndex do
    if other < index & quads[other].entry = quads[index].entry
       & quads[other].state != QUAD_WAITING & quads[other].state != QUAD_QUEUED then
      newest := other;
    end;
  end;
  return newest;
end;

-- Reference: an older primitive on this entry is not yet granted
function must_wait(index : QuadIndex) : boolean;
begin
  for other : QuadIndex do
    if other < index & quads[other].entry = quads[index].entry
       & quads[other].primitive != quads[index].primitive
       & (quads[other].state = QUAD_ISSUED | quads[other].state = QUAD_PLACED) then
      return true;
    end;
  end;
  return false;
end;

function in_flight_on(entry : Entry) : QuadCount;
var n : QuadCount;
begin
  n := 0;
  for index : QuadIndex do
    if (quads[index].state = QUAD_PLACED | quads[index].state = QUAD_GRANTED) & quads[index].entry = entry then
      n := n + 1;
    end;
  end;
  return n;
end;

function pipelines_empty() : boolean;
begin
  for l : Lane do
    if s1[l].valid | s2[l].valid | s3[l].valid | s4[l].valid then
      return false;
    end;
  end;
  return !r1.valid & !r2.valid & !r3.valid & !r4.valid;
end;

procedure requeue(stage : InputStage);
begin
  for l : Lane do
    if stage[l].valid then
      quads[stage[l].quad].state := QUAD_QUEUED;
    end;
  end;
end;

-- Clock edge
--
-- Every register moves at once, so each step below reads the stages as they
-- were before the edge (old_*) and writes the new ones. A read at this edge
-- sees the macro word before this edge's write.

ruleset arrive : LaneCount; entry_0 : Entry; entry_1 : Entry; step_0 : 0..1; step_1 : 0..1; release : 0..QUADS do
  rule "clock edge"
    arrived + arrive <= QUADS
    & (arrive >= 1 | (entry_0 = 0 & step_0 = 0))
    & (arrive >= 2 | (entry_1 = 0 & step_1 = 0))
    & (arrive = 0 | arrived > 0 | step_0 = 0)
    & (arrive = 0 | (arrived = 0 ? 0 : quads[arrived - 1].primitive) + step_0 + step_1 < PRIMITIVES)
    & (release = QUADS
       | (quads[release].state = QUAD_GRANTED
          & !issue_reads_bank(bank_of(quads[release].entry))
          & (!DECREMENT_SKIPS_INPUT_READ | !stage_reads(s1, quads[release].entry))))
  ==>
  var old_1 : InputStage;
  var old_2 : InputStage;
  var old_3 : InputStage;
  var old_4 : InputStage;
  var old_r1 : ReleaseStage;
  var old_r2 : ReleaseStage;
  var old_r3 : ReleaseStage;
  var old_r4 : ReleaseStage;
  var issued : LaneCount;
  var first : QuadIndex;
  var entry : Entry;
  var index : QuadIndex;
  var sum : Sum;
  var tag : Primitive;
  var tag_known : boolean;
  var held : boolean;
  var target : RingCount;
  var stalled : boolean;
  var limit_lane : LaneCount;
  var primitive : Primitive;
  begin
    old_1 := s1;
    old_2 := s2;
    old_3 := s3;
    old_4 := s4;
    old_r1 := r1;
    old_r2 := r2;
    old_r3 := r3;
    old_r4 := r4;

    -- Input reads, issued in the cycle before the edge
    issued := issue_count();
    clear_stage(s1);
    if issued > 0 then
      first := issue_first();
      for l : Lane do
        if l < issued then
          index := first + l;
          entry := quads[index].entry;
          s1[l].valid := true;
          s1[l].quad := index;
          s1[l].read_count := macro_count[entry];
          if macro_count[entry] > 0 then
            s1[l].read_tag := macro_tag[entry];
          end;
          s1[l].expect_count := ahead_count(index);
          if ahead_count(index) > 0 then
            s1[l].expect_tag := quads[ahead_newest(index)].primitive;
          end;
          s1[l].expect_wait := must_wait(index);
        end;
      end;
    end;

    -- Release read, one decrement on a bank that the input leaves free
    clear_release(r1);
    if release != QUADS then
      entry := quads[release].entry;
      r1.valid := true;
      r1.quad := release;
      r1.read_count := macro_count[entry];
      if macro_count[entry] > 0 then
        r1.read_tag := macro_tag[entry];
      end;
      quads[release].state := QUAD_RELEASED;
    end;

    -- Write back, read edge plus three
    s4 := old_3;
    r4 := old_r3;
    for l : Lane do
      if old_3[l].valid then
        if old_3[l].write then
          entry := quads[old_3[l].quad].entry;
          assert !release_hits_bank(old_r3, bank_of(entry)) "input and release write one bank at one edge";
          for k : Lane do
            if k < l & old_3[k].valid then
              if old_3[k].write then
                assert bank_of(quads[old_3[k].quad].entry) != bank_of(entry) "two input lanes write one bank at one edge";
              end;
            end;
          end;
          macro_count[entry] := old_3[l].count;
          macro_tag[entry] := quads[old_3[l].quad].primitive;
        end;
      end;
    end;
    if old_r3.valid then
      entry := quads[old_r3.quad].entry;
      macro_count[entry] := old_r3.count;
      if old_r3.count = 0 then
        undefine macro_tag[entry];
      else
        macro_tag[entry] := old_r3.tag;
      end;
    end;

    -- Release value, read edge plus one
    r3 := old_r2;
    clear_release(r2);
    if old_r1.valid then
      entry := quads[old_r1.quad].entry;
      if DECREMENT_SKIPS_INPUT_READ then
        assert !stage_reads(old_2, entry) "decrement forwarded from a speculative input update";
      end;
      sum := old_r1.read_count - 1;
      tag_known := old_r1.read_count > 0;
      if tag_known then
        tag := old_r1.read_tag;
      end;
      if FORWARD_STAGES >= 3 & stage_writes(old_4, entry) then
        sum := sum + 1;
        tag := written_tag(old_4, entry);
        tag_known := true;
      end;
      if FORWARD_STAGES >= 2 & stage_writes(old_3, entry) then
        sum := sum + 1;
        tag := written_tag(old_3, entry);
        tag_known := true;
      end;
      if !DECREMENT_SKIPS_INPUT_READ & stage_reads(old_2, entry) then
        sum := sum + 1;
        for k : Lane do
          if old_2[k].valid then
            if quads[old_2[k].quad].entry = entry then
              tag := quads[old_2[k].quad].primitive;
            end;
          end;
        end;
        tag_known := true;
      end;
      if FORWARD_STAGES >= 1 & release_hits(old_r2, entry) then
        sum := sum - 1;
      end;
      if FORWARD_STAGES >= 2 & release_hits(old_r3, entry) then
        sum := sum - 1;
      end;
      if FORWARD_STAGES >= 3 & release_hits(old_r4, entry) then
        sum := sum - 1;
      end;
      assert sum >= 0 "count decremented below zero";
      r2 := old_r1;
      r2.count := sum;
      if sum > 0 then
        assert tag_known "tag lost on a live entry";
        r2.tag := tag;
      end;
    end;

    -- Input value, wait flag and limits, read edge plus one
    clear_stage(s2);
    limit_lane := LANES;
    for l : Lane do
      if old_1[l].valid & limit_lane = LANES then
        index := old_1[l].quad;
        entry := quads[index].entry;
        primitive := quads[index].primitive;
        sum := old_1[l].read_count;
        tag_known := old_1[l].read_count > 0;
        if tag_known then
          tag := old_1[l].read_tag;
        end;

        -- Forwarding, oldest first so that the newest tag wins
        if FORWARD_STAGES >= 3 then
          if stage_writes(old_4, entry) then
            sum := sum + 1;
            for k : Lane do
              if old_4[k].valid then
                if old_4[k].write & quads[old_4[k].quad].entry = entry then
                  tag := quads[old_4[k].quad].primitive;
                end;
              end;
            end;
            tag_known := true;
          end;
          if release_hits(old_r4, entry) then
            sum := sum - 1;
          end;
        end;
        if FORWARD_STAGES >= 2 then
          if stage_writes(old_3, entry) then
            sum := sum + 1;
            for k : Lane do
              if old_3[k].valid then
                if old_3[k].write & quads[old_3[k].quad].entry = entry then
                  tag := quads[old_3[k].quad].primitive;
                end;
              end;
            end;
            tag_known := true;
          end;
          if release_hits(old_r3, entry) then
            sum := sum - 1;
          end;
        end;
        if FORWARD_STAGES >= 1 then
          if stage_reads(old_2, entry) then
            sum := sum + 1;
            for k : Lane do
              if old_2[k].valid then
                if quads[old_2[k].quad].entry = entry then
                  tag := quads[old_2[k].quad].primitive;
                end;
              end;
            end;
            tag_known := true;
          end;
          if release_hits(old_r2, entry) then
            sum := sum - 1;
          end;
        end;

        assert sum >= 0 & sum <= COUNT_MAX "forwarded count out of range";
        assert sum = old_1[l].expect_count "forwarded count differs from the quads in flight";
        if sum > 0 then
          assert tag_known & tag = old_1[l].expect_tag "forwarded tag is not the last quad placed on the entry";
        end;

        if sum = COUNT_MAX then
          limit_lane := l;
        else
          s2[l] := old_1[l];
          s2[l].count := sum + 1;
          s2[l].wait := sum >= 2 | (sum = 1 & tag != primitive);
          assert s2[l].wait | !old_1[l].expect_wait "quad behind an ungranted older primitive without a wait flag";
          undefine s2[l].read_count;
          undefine s2[l].read_tag;
          undefine s2[l].expect_count;
          undefine s2[l].expect_tag;
          undefine s2[l].expect_wait;
          if !CORRECT_COMPARES then
            for id : WarpId do
              s2[l].conflict[id] := warps[id].state = WARP_OPEN & warps[id].holds[entry];
            end;
          end;
        end;
      end;
    end;

    -- Placement, read edge plus two
    clear_stage(s3);
    stalled := false;
    if old_2[0].valid | old_2[LANES - 1].valid then
      held := false;
      for l : Lane do
        if old_2[l].valid then
          held := held | old_2[l].wait;
        end;
      end;

      target := RING;
      if in_use > 0 then
        if held then
          if warp_takes((head + RING - 1) % RING, old_2) then
            target := (head + RING - 1) % RING;
          end;
        else
          for age : 0..RING-1 do
            if target = RING & age < in_use then
              if warp_takes((tail + age) % RING, old_2) then
                target := (tail + age) % RING;
              end;
            end;
          end;
        end;
      end;

      if target = RING then
        if open_count() < OPEN_WARPS & in_use < RING then
          target := head;
          assert warps[head].state = WARP_FREE "warp ID reused while in flight";
          warps[head].state := WARP_OPEN;
          warps[head].used := 0;
          warps[head].wait := false;
          for e : Entry do
            warps[head].holds[e] := false;
          end;
          head := (head + 1) % RING;
          in_use := in_use + 1;
        else
          stalled := true;
          if open_count() = OPEN_WARPS then
            close_oldest();
          end;
        end;
      end;

      if stalled then
        if !WRITE_PLACED_ONLY then
          s3 := old_2;
          for l : Lane do
            if s3[l].valid then
              s3[l].write := true;
            end;
          end;
        end;
        requeue(old_2);
      else
        for l : Lane do
          if old_2[l].valid then
            index := old_2[l].quad;
            entry := quads[index].entry;
            assert !warps[target].holds[entry] "warp holds one entry twice";
            warps[target].holds[entry] := true;
            warps[target].wait := warps[target].wait | old_2[l].wait;
            quads[index].state := QUAD_PLACED;
            quads[index].warp := target;
            s3[l] := old_2[l];
            s3[l].write := true;
            undefine s3[l].conflict;
          end;
        end;
        warps[target].used := warps[target].used + 1;
        if warps[target].used = HALVES then
          close_warp(target);
        end;
      end;
    end;

    -- Replay: the stalled lane and every later lane read again, in order
    if stalled then
      requeue(old_1);
      requeue(s1);
      clear_stage(s2);
      clear_stage(s1);
    elsif limit_lane != LANES then
      for l : Lane do
        if l >= limit_lane & old_1[l].valid then
          quads[old_1[l].quad].state := QUAD_QUEUED;
        end;
      end;
      requeue(s1);
      clear_stage(s1);
    end;

    -- Lanes read at this edge are in flight
    for l : Lane do
      if s1[l].valid then
        quads[s1[l].quad].state := QUAD_ISSUED;
      end;
    end;

    -- West register
    for l : Lane do
      if l < arrive then
        index := arrived + l;
        quads[index].state := QUAD_QUEUED;
        quads[index].entry := (l = 0 ? entry_0 : entry_1);
        quads[index].first := l = 0;
        if index = 0 then
          quads[index].primitive := step_0;
        else
          quads[index].primitive := quads[index - 1].primitive + (l = 0 ? step_0 : step_1);
        end;
      end;
    end;
    arrived := arrived + arrive;

    -- A warp whose decrements have all been read gives back its ID
    for id : WarpId do
      if warps[id].state = WARP_GRANTED
         & !exists q : QuadIndex do quads[q].state = QUAD_GRANTED & quads[q].warp = id end then
        undefine warps[id];
        warps[id].state := WARP_FREE;
        for q : QuadIndex do
          if quads[q].state = QUAD_RELEASED & !isundefined(quads[q].warp) then
            if quads[q].warp = id then
              undefine quads[q].warp;
            end;
          end;
        end;
      end;
    end;
    while in_use > 0 & warps[tail].state = WARP_FREE do
      tail := (tail + 1) % RING;
      in_use := in_use - 1;
    end;
  end;
end;

-- Timeout of any value
ruleset id : WarpId do
  rule "open warp times out"
    warps[id].state = WARP_OPEN
  ==>
  begin
    close_warp(id);
  end;
end;

-- Grant, after dispatch and completion that this model leaves out
ruleset id : WarpId do
  rule "warp granted"
    warps[id].state = WARP_CLOSED & (!warps[id].wait | older_all_granted(id))
  ==>
  begin
    warps[id].state := WARP_GRANTED;
    for q : QuadIndex do
      if quads[q].state = QUAD_PLACED then
        if quads[q].warp = id then
          quads[q].state := QUAD_GRANTED;
        end;
      end;
    end;
  end;
end;

startstate
begin
  assert BANKS = 8 | BANKS = 16 "bank count is 8 or 16";
  undefine quads;
  for q : QuadIndex do
    quads[q].state := QUAD_WAITING;
  end;
  arrived := 0;
  for e : Entry do
    macro_count[e] := 0;
  end;
  undefine macro_tag;
  clear_stage(s1);
  clear_stage(s2);
  clear_stage(s3);
  clear_stage(s4);
  clear_release(r1);
  clear_release(r2);
  clear_release(r3);
  clear_release(r4);
  undefine warps;
  for id : WarpId do
    warps[id].state := WARP_FREE;
  end;
  head := 0;
  tail := 0;
  in_use := 0;
end;

invariant "counts at rest equal the quads in flight"
  pipelines_empty()
  -> forall e : Entry do macro_count[e] = in_flight_on(e) end;

liveness "every quad is placed and released"
  pipelines_empty()
  & forall q : QuadIndex do quads[q].state = QUAD_WAITING | quads[q].state = QUAD_RELEASED end;
