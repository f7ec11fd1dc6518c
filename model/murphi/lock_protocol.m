-- ===========================================================================
-- lock_protocol.m : tile lock and fill protocol messages
-- ===========================================================================

const
  -- 1 keeps locks and fill state over the sweep, 2 lanes ignore the count
  Fault      : 0;

  SlotCount  : 2;
  TileCount  : 3;
  ShapeCount : 5;
  GroupCount : 4;
  Depth      : 3;
  BeatCount  : 2;
  ReadDepth  : 2;

type
  Slot      : 0..SlotCount-1;
  Tile      : 0..TileCount-1;
  Shape     : 0..ShapeCount-1;
  Group     : 0..GroupCount-1;
  Count     : 0..GroupCount;
  Lock      : 0..Depth;
  Beat      : 0..BeatCount-1;
  Written   : 0..BeatCount;
  ReadIndex : 0..ReadDepth-1;
  ReadCount : 0..ReadDepth;
  Age       : enum { Blank, Older, Current };
  Control   : enum { Idle, Sweep, Run, Abort };

  TagWord : record
    valid : boolean;
    tile  : Tile;
  end;

  Row : record
    age  : Age;
    tile : Tile;
  end;

  Read : record
    slot : Slot;
    tile : Tile;
  end;

var
  control   : Control;
  shape     : array[Group] of Shape;
  planned   : Count;
  abortable : boolean;

  tag       : array[Slot] of TagWord;
  lock      : array[Slot] of Lock;
  written   : array[Slot] of Written;
  bank      : array[Slot] of array[Beat] of Row;

  reads     : array[ReadIndex] of Read;
  readCount : ReadCount;
  beat      : Beat;

  lookedUp  : Count;
  consumed  : Count;

-- ===========================================================================
-- Geometry
-- ===========================================================================

-- Tiles 0 and 2 share slot 0, tile 1 sits in slot 1. A group needs one
-- tile or two tiles in different slots, as the parity rule gives.

function SlotOf(t: Tile): Slot;
begin
  return t % SlotCount;
end;

function Needs(g: Group; t: Tile): boolean;
begin
  switch shape[g]
    case 0: return t = 0;
    case 1: return t = 1;
    case 2: return t = 2;
    case 3: return t = 0 | t = 1;
  else
    return t = 1 | t = 2;
  end;
end;

function Hit(t: Tile): boolean;
begin
  return tag[SlotOf(t)].valid & tag[SlotOf(t)].tile = t;
end;

function Blocked(g: Group): boolean;
begin
  return exists t: Tile do Needs(g, t) & !Hit(t) & lock[SlotOf(t)] > 0 end;
end;

function Misses(g: Group): Count;
var
  n: Count;
begin
  n := 0;
  for t: Tile do
    if Needs(g, t) & !Hit(t) then
      n := n + 1;
    end;
  end;
  return n;
end;

function InFlight(s: Slot): Count;
var
  n: Count;
begin
  n := 0;
  for g: Group do
    if g >= consumed & g < lookedUp then
      if exists t: Tile do Needs(g, t) & SlotOf(t) = s end then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function Filled(g: Group): boolean;
begin
  return forall t: Tile do Needs(g, t) -> written[SlotOf(t)] = BeatCount end;
end;

-- ===========================================================================
-- Reset
-- ===========================================================================

startstate "reset"
begin
  control := Idle;
  undefine shape;
  planned := 0;
  abortable := false;
  for s: Slot do
    tag[s].valid := false;
    undefine tag[s].tile;
    lock[s] := 0;
    written[s] := 0;
    for b: Beat do
      bank[s][b].age := Blank;
      undefine bank[s][b].tile;
    end;
  end;
  undefine reads;
  readCount := 0;
  beat := 0;
  lookedUp := 0;
  consumed := 0;
end;

-- ===========================================================================
-- Controller
-- ===========================================================================

-- A new frame is in memory at every start, so every row written before it
-- becomes Older and its tile no longer matters. Whether a pass may be
-- aborted is chosen at start, so that a hang in any other pass is reported
-- as a deadlock rather than hidden behind an abort. The path is drawn one
-- group at a time while the sweep runs, because nothing reads it earlier.

ruleset mayAbort: boolean do
  rule "start"
    control = Idle
  ==>
  begin
    planned := 0;
    abortable := mayAbort;
    for s: Slot do
      for b: Beat do
        if bank[s][b].age = Current then
          bank[s][b].age := Older;
          undefine bank[s][b].tile;
        end;
      end;
    end;
    control := Sweep;
  end;
end;

ruleset next: Shape do
  rule "program a group"
    control = Sweep & planned < GroupCount
  ==>
  begin
    shape[planned] := next;
    planned := planned + 1;
  end;
end;

rule "sweep ends"
  control = Sweep & planned = GroupCount
==>
begin
  for s: Slot do
    tag[s].valid := false;
    undefine tag[s].tile;
    if Fault != 1 then
      lock[s] := 0;
      written[s] := 0;
    end;
  end;
  lookedUp := 0;
  consumed := 0;
  control := Run;
end;

rule "abort"
  control = Run & abortable
==>
begin
  control := Abort;
end;

rule "abort done"
  control = Abort & readCount = 0
==>
begin
  undefine shape;
  control := Idle;
end;

-- ===========================================================================
-- Prefetcher
-- ===========================================================================

rule "look up a group"
  control = Run & lookedUp < GroupCount & lookedUp - consumed < Depth
  & !Blocked(lookedUp) & readCount + Misses(lookedUp) <= ReadDepth
==>
var
  s: Slot;
begin
  for t: Tile do
    if Needs(lookedUp, t) then
      s := SlotOf(t);
      if !Hit(t) then
        assert lock[s] = 0 "slot reallocated while locked";
        tag[s].valid := true;
        tag[s].tile := t;
        written[s] := 0;
        reads[readCount].slot := s;
        reads[readCount].tile := t;
        readCount := readCount + 1;
      end;
      lock[s] := lock[s] + 1;
    end;
  end;
  lookedUp := lookedUp + 1;
end;

-- ===========================================================================
-- Memory and fill writer
-- ===========================================================================

-- All reads carry one ID, so beats return in request order. During abort
-- every beat is sunk and writes neither the bank nor the fill state.

rule "read beat"
  readCount > 0
==>
var
  s: Slot;
begin
  assert control = Run | control = Abort "read beat while idle";
  s := reads[0].slot;

  if control = Run then
    assert tag[s].valid & tag[s].tile = reads[0].tile "fill into a slot owned by another tile";
    assert lock[s] > 0 "fill into an unlocked slot";
    assert written[s] = beat "fill beat out of order";
    bank[s][beat].age := Current;
    bank[s][beat].tile := reads[0].tile;
    written[s] := written[s] + 1;
  end;

  -- next beat or next read
  if beat = BeatCount - 1 then
    for i: ReadIndex do
      if i < ReadDepth - 1 then
        reads[i] := reads[i + 1];
      end;
    end;
    undefine reads[ReadDepth - 1];
    readCount := readCount - 1;
    beat := 0;
  else
    beat := beat + 1;
  end;
end;

-- ===========================================================================
-- Lanes
-- ===========================================================================

-- Faulty lanes enter on fill state alone, as they would if they computed
-- slots from positions without the prefetcher's count.

rule "lanes read a group"
  control = Run & consumed < GroupCount
  & (consumed < lookedUp | Fault = 2) & Filled(consumed)
==>
var
  s: Slot;
begin
  for t: Tile do
    if Needs(consumed, t) then
      s := SlotOf(t);
      for b: Beat do
        assert bank[s][b].age != Blank "lanes read a row never filled";
        assert bank[s][b].age = Current "lanes read samples of an older frame";
        assert bank[s][b].tile = t "lanes read another tile from the slot";
      end;
      assert lock[s] > 0 "release of an unlocked slot";
      lock[s] := lock[s] - 1;
    end;
  end;
  consumed := consumed + 1;

  -- pass done
  if consumed = GroupCount then
    assert readCount = 0 "pass ended with reads outstanding";
    undefine shape;
    control := Idle;
  end;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "lanes stay behind the looked-up count"
  consumed <= lookedUp;

invariant "a locked slot holds a tile"
  forall s: Slot do lock[s] > 0 -> tag[s].valid end;

invariant "lock counts match the groups in flight"
  control = Run -> forall s: Slot do lock[s] = InFlight(s) end;

invariant "an outstanding read belongs to its slot owner"
  control = Run -> forall i: ReadIndex do
    i < readCount ->
      (tag[reads[i].slot].valid & tag[reads[i].slot].tile = reads[i].tile
       & written[reads[i].slot] < BeatCount)
  end;

invariant "one outstanding read per slot"
  forall i: ReadIndex do forall j: ReadIndex do
    (i < j & j < readCount) -> reads[i].slot != reads[j].slot
  end end;

invariant "filled rows hold the slot owner"
  control = Run -> forall s: Slot do forall b: Beat do
    b < written[s] ->
      (bank[s][b].age = Current & tag[s].valid & bank[s][b].tile = tag[s].tile)
  end end;
