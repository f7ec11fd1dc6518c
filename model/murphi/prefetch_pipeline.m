-- ===========================================================================
-- prefetch_pipeline.m : prefetcher lookup pipeline, cycle by cycle
-- ===========================================================================

const
  -- 1 drops the bypass compare, 2 sweeps only the tag SRAMs
  Fault         : 0;
  AbortPasses   : 1;

  QuadrantCount : 1;
  IndexCount    : 3;
  TileCount     : 4;
  GroupCount    : 4;
  Depth         : 3;
  BeatCount     : 2;
  ReadDepth     : 2;

type
  Quadrant  : 0..QuadrantCount-1;
  Index     : 0..IndexCount-1;
  Tile      : 0..TileCount-1;
  Group     : 0..GroupCount-1;
  Count     : 0..GroupCount;
  Step      : 0..GroupCount * QuadrantCount;
  Lock      : 0..Depth;
  Beat      : 0..BeatCount-1;
  Written   : 0..BeatCount;
  ReadIndex : 0..ReadDepth-1;
  ReadCount : 0..ReadDepth;
  Entry     : 0..1;
  Age       : enum { Blank, Older, Current };
  Control   : enum { Idle, Sweep, Run, Abort };

  TagWord : record
    valid : boolean;
    tile  : Tile;
  end;

  Allocation : record
    valid   : boolean;
    index   : Index;
    tile    : Tile;
    written : boolean;
  end;

  Row : record
    age  : Age;
    tile : Tile;
  end;

  Quarter : record
    sram   : array[Index] of TagWord;
    bypass : array[Entry] of Allocation;
    lock   : array[Index] of Lock;
    fill   : array[Index] of Written;
    bank   : array[Index] of array[Beat] of Row;
  end;

  Stage : record
    valid : boolean;
    group : Group;
    data  : array[Quadrant] of TagWord;
  end;

  Read : record
    quadrant : Quadrant;
    index    : Index;
    tile     : Tile;
  end;

  Machine : record
    control   : Control;
    walk      : array[Group] of array[Quadrant] of Tile;
    planned   : Step;
    abortable : boolean;
    sweep     : Index;
    quarter   : array[Quadrant] of Quarter;
    issue     : Count;
    compare   : Stage;
    lookedUp  : Count;
    consumed  : Count;
    reads     : array[ReadIndex] of Read;
    readCount : ReadCount;
    beat      : Beat;
  end;

var
  m : Machine;

-- ===========================================================================
-- Geometry
-- ===========================================================================

-- Each group needs one tile per quadrant. Tile t uses tag index
-- t mod IndexCount, so tiles 0 and IndexCount collide as tiles 16 apart do
-- in a frame.

function IndexOf(t: Tile): Index;
begin
  return t % IndexCount;
end;

function Need(s: Machine; g: Group; q: Quadrant): Tile;
begin
  return s.walk[g][q];
end;

-- ===========================================================================
-- Tag views
-- ===========================================================================

-- The newest bypass entry for an index wins over older data.

function Matches(s: Machine; q: Quadrant; i: Index): boolean;
begin
  return exists e: Entry do
    s.quarter[q].bypass[e].valid & s.quarter[q].bypass[e].index = i
  end;
end;

function Newest(s: Machine; q: Quadrant; i: Index; older: TagWord): TagWord;
var
  view: TagWord;
begin
  view := older;
  for e: Entry do
    if s.quarter[q].bypass[1 - e].valid & s.quarter[q].bypass[1 - e].index = i then
      view.valid := true;
      view.tile := s.quarter[q].bypass[1 - e].tile;
    end;
  end;
  return view;
end;

-- What the compare stage sees. Fault 1 compares SRAM data only.

function View(s: Machine; q: Quadrant; i: Index; data: TagWord): TagWord;
begin
  if Fault = 1 then
    return data;
  end;
  return Newest(s, q, i, data);
end;

-- The tag a slot holds once every pending write has landed.

function Owner(s: Machine; q: Quadrant; i: Index): TagWord;
begin
  return Newest(s, q, i, s.quarter[q].sram[i]);
end;

function Occupied(s: Machine; q: Quadrant; i: Index): boolean;
var
  owner: TagWord;
begin
  owner := Owner(s, q, i);
  return owner.valid;
end;

function Holds(w: TagWord; t: Tile): boolean;
begin
  return w.valid & w.tile = t;
end;

-- ===========================================================================
-- Tables
-- ===========================================================================

procedure WriteTag(now: Machine; q: Quadrant; e: Entry);
var
  entry: Allocation;
begin
  entry := now.quarter[q].bypass[e];
  m.quarter[q].sram[entry.index].valid := true;
  m.quarter[q].sram[entry.index].tile := entry.tile;
  m.quarter[q].bypass[e].written := true;
end;

procedure Allocate(q: Quadrant; t: Tile);
begin
  assert !(m.quarter[q].bypass[1].valid & !m.quarter[q].bypass[1].written)
    "bypass entry dropped before its tag write";
  m.quarter[q].bypass[1] := m.quarter[q].bypass[0];
  m.quarter[q].bypass[0].valid := true;
  m.quarter[q].bypass[0].index := IndexOf(t);
  m.quarter[q].bypass[0].tile := t;
  m.quarter[q].bypass[0].written := false;
  m.quarter[q].fill[IndexOf(t)] := 0;
  m.reads[m.readCount].quadrant := q;
  m.reads[m.readCount].index := IndexOf(t);
  m.reads[m.readCount].tile := t;
  m.readCount := m.readCount + 1;
end;

procedure ClearTables();
begin
  for q: Quadrant do
    for e: Entry do
      m.quarter[q].bypass[e].valid := false;
      undefine m.quarter[q].bypass[e].index;
      undefine m.quarter[q].bypass[e].tile;
      undefine m.quarter[q].bypass[e].written;
    end;
    for i: Index do
      m.quarter[q].lock[i] := 0;
      m.quarter[q].fill[i] := 0;
    end;
  end;
end;

procedure EmptyStages();
begin
  m.compare.valid := false;
  undefine m.compare.group;
  undefine m.compare.data;
end;

-- ===========================================================================
-- Lanes
-- ===========================================================================

procedure Lanes(now: Machine; ready: boolean);
var
  g: Group;
  t: Tile;
  i: Index;
  row: Row;
begin
  if ready & now.consumed < now.lookedUp then
    g := now.consumed;
    if forall q: Quadrant do now.quarter[q].fill[IndexOf(Need(now, g, q))] = BeatCount end then
      -- bank read and release
      for q: Quadrant do
        t := Need(now, g, q);
        i := IndexOf(t);
        for b: Beat do
          row := now.quarter[q].bank[i][b];
          assert row.age != Blank "lanes read a row never filled";
          assert row.age = Current "lanes read samples of an older frame";
          assert row.tile = t "lanes read another tile from the slot";
        end;
        assert now.quarter[q].lock[i] > 0 "release of an unlocked slot";
        m.quarter[q].lock[i] := m.quarter[q].lock[i] - 1;
      end;
      m.consumed := now.consumed + 1;
    end;
  end;
end;

-- ===========================================================================
-- Fill writer
-- ===========================================================================

-- During abort every beat is sunk and writes neither bank nor fill state.

procedure FillWriter(now: Machine; valid: boolean);
var
  r: Read;
begin
  if valid then
    r := now.reads[0];

    -- bank write
    if now.control = Run then
      assert Holds(Owner(now, r.quadrant, r.index), r.tile) "fill into a slot owned by another tile";
      assert now.quarter[r.quadrant].lock[r.index] > 0 "fill into an unlocked slot";
      assert now.quarter[r.quadrant].fill[r.index] = now.beat "fill beat out of order";
      m.quarter[r.quadrant].bank[r.index][now.beat].age := Current;
      m.quarter[r.quadrant].bank[r.index][now.beat].tile := r.tile;
      m.quarter[r.quadrant].fill[r.index] := now.quarter[r.quadrant].fill[r.index] + 1;
    end;

    -- next beat or next read
    if now.beat = BeatCount - 1 then
      for k: ReadIndex do
        if k < ReadDepth - 1 then
          m.reads[k] := now.reads[k + 1];
        end;
      end;
      undefine m.reads[ReadDepth - 1];
      m.readCount := now.readCount - 1;
      m.beat := 0;
    else
      m.beat := now.beat + 1;
    end;
  end;
end;

-- ===========================================================================
-- Prefetcher
-- ===========================================================================

-- Stage L reads the tag SRAM for group issue, or copies the newest bypass
-- entry when one holds the index. Stage C compares one cycle later, takes
-- locks and allocates. A tag write uses the port when stage L does not read
-- it, and is forced ahead of the read when the older bypass entry is still
-- unwritten, because the next allocation would drop it.

procedure Prefetcher(now: Machine);
var
  g        : Group;
  t        : Tile;
  i        : Index;
  view     : TagWord;
  blocked  : boolean;
  misses   : 0..QuadrantCount;
  advance  : boolean;
  moving   : boolean;
  reading  : array[Quadrant] of boolean;
  forced   : array[Quadrant] of boolean;
  captured : array[Quadrant] of TagWord;
begin

  -- compare stage decision
  advance := false;
  if now.compare.valid then
    g := now.compare.group;
    blocked := false;
    misses := 0;
    for q: Quadrant do
      t := Need(now, g, q);
      i := IndexOf(t);
      view := View(now, q, i, now.compare.data[q]);
      if !Holds(view, t) then
        if now.quarter[q].lock[i] > 0 then
          assert !Holds(Owner(now, q, i), t) "stall on a slot locked by the same tile";
          blocked := true;
        else
          misses := misses + 1;
        end;
      end;
    end;
    for q: Quadrant do
      i := IndexOf(Need(now, g, q));
      assert View(now, q, i, now.compare.data[q]) = Owner(now, q, i) "compare saw a stale tag";
    end;
    advance := !blocked & now.lookedUp - now.consumed < Depth
               & now.readCount + misses <= ReadDepth;
  end;

  -- lookup stage and tag port
  moving := now.issue < GroupCount & (!now.compare.valid | advance);
  for q: Quadrant do
    forced[q] := now.quarter[q].bypass[1].valid & !now.quarter[q].bypass[1].written;
    reading[q] := false;
    if moving then
      i := IndexOf(Need(now, now.issue, q));
      reading[q] := Fault = 1 | !Matches(now, q, i);
    end;
  end;
  if exists q: Quadrant do reading[q] & forced[q] end then
    moving := false;
  end;

  for q: Quadrant do
    undefine captured[q];
    if moving then
      i := IndexOf(Need(now, now.issue, q));
      if reading[q] then
        captured[q] := now.quarter[q].sram[i];
      else
        clear captured[q];
        captured[q] := Newest(now, q, i, captured[q]);
      end;
    end;

    if forced[q] then
      WriteTag(now, q, 1);
    elsif !(moving & reading[q])
          & now.quarter[q].bypass[0].valid & !now.quarter[q].bypass[0].written then
      WriteTag(now, q, 0);
    end;
  end;

  -- compare stage action
  if advance then
    g := now.compare.group;
    for q: Quadrant do
      t := Need(now, g, q);
      i := IndexOf(t);
      view := View(now, q, i, now.compare.data[q]);
      if !Holds(view, t) then
        assert !Holds(Owner(now, q, i), t) "second fill of a tile";
        assert now.quarter[q].lock[i] = 0 "slot reallocated while locked";
        Allocate(q, t);
      end;
      m.quarter[q].lock[i] := m.quarter[q].lock[i] + 1;
    end;
    m.lookedUp := now.lookedUp + 1;
  end;

  -- stage registers
  if moving then
    m.compare.valid := true;
    m.compare.group := now.issue;
    m.compare.data := captured;
    m.issue := now.issue + 1;
  elsif advance then
    EmptyStages();
  end;
end;

-- ===========================================================================
-- Reset
-- ===========================================================================

startstate "reset"
begin
  m.control := Idle;
  undefine m.walk;
  m.planned := 0;
  m.abortable := false;
  undefine m.sweep;
  for q: Quadrant do
    for i: Index do
      m.quarter[q].sram[i].valid := false;
      undefine m.quarter[q].sram[i].tile;
      for b: Beat do
        m.quarter[q].bank[i][b].age := Blank;
        undefine m.quarter[q].bank[i][b].tile;
      end;
    end;
  end;
  ClearTables();
  m.issue := 0;
  EmptyStages();
  m.lookedUp := 0;
  m.consumed := 0;
  undefine m.reads;
  m.readCount := 0;
  m.beat := 0;
end;

-- ===========================================================================
-- Controller
-- ===========================================================================

-- A new frame is in memory at every start, so every row written before it
-- becomes Older and its tile no longer matters. Whether a pass may be
-- aborted is chosen at start, so that a hang in any other pass shows as a
-- deadlock. The path is drawn one tile at a time before the first sweep
-- cycle, because nothing reads it earlier.

procedure AgeBanks();
begin
  for q: Quadrant do
    for i: Index do
      for b: Beat do
        if m.quarter[q].bank[i][b].age = Current then
          m.quarter[q].bank[i][b].age := Older;
          undefine m.quarter[q].bank[i][b].tile;
        end;
      end;
    end;
  end;
end;

ruleset mayAbort: boolean do
  rule "start"
    m.control = Idle & (!mayAbort | AbortPasses = 1)
  ==>
  begin
    m.planned := 0;
    m.abortable := mayAbort;
    AgeBanks();
    if Fault != 2 then
      ClearTables();
    end;
    m.issue := 0;
    m.lookedUp := 0;
    m.consumed := 0;
    m.sweep := 0;
    m.control := Sweep;
  end;
end;

ruleset next: Tile do
  rule "program a tile"
    m.control = Sweep & m.planned < GroupCount * QuadrantCount
  ==>
  begin
    m.walk[m.planned / QuadrantCount][m.planned % QuadrantCount] := next;
    m.planned := m.planned + 1;
  end;
end;

-- ===========================================================================
-- Clock
-- ===========================================================================

ruleset beatValid: boolean; lanesReady: boolean; abortNow: boolean do
  rule "clock"
    m.control != Idle & m.planned = GroupCount * QuadrantCount
    & (!beatValid | m.readCount > 0)
    & (!abortNow | (m.control = Run & m.abortable))
  ==>
  var
    now: Machine;
  begin
    now := m;

    switch now.control

    -- tag sweep, one index a cycle
    case Sweep:
      for q: Quadrant do
        m.quarter[q].sram[now.sweep].valid := false;
        undefine m.quarter[q].sram[now.sweep].tile;
      end;
      if now.sweep = IndexCount - 1 then
        undefine m.sweep;
        m.control := Run;
      else
        m.sweep := now.sweep + 1;
      end;

    -- pass cycle
    case Run:
      Lanes(now, lanesReady);
      FillWriter(now, beatValid);
      Prefetcher(now);
      if m.consumed = GroupCount then
        assert m.readCount = 0 "pass ended with reads outstanding";
        undefine m.walk;
        m.control := Idle;
      elsif abortNow then
        EmptyStages();
        m.control := Abort;
      end;

    -- abort drain
    case Abort:
      FillWriter(now, beatValid);
      if m.readCount = 0 then
        undefine m.walk;
        m.control := Idle;
      end;
    end;
  end;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "lanes stay behind the looked-up count"
  m.consumed <= m.lookedUp;

invariant "a locked slot holds a tile"
  forall q: Quadrant do forall i: Index do
    m.quarter[q].lock[i] > 0 -> Occupied(m, q, i)
  end end;
