-- ============================================================================
-- pipeline.m : table read-modify-write pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes, timing and switches
-- ----------------------------------------------------------------------------
const
  KEYS        : 4;
  ROWS        : 2;
  SLOTS       : 2;
  KICK_LIMIT  : 2;
  SWEEP_OPS   : true;

  DISTANCE    : 7;
  READ_AT     : 2;
  WRITE_AFTER : 2;

  -- Decisions not yet in the SRAM when the read samples it
  WINDOW      : DISTANCE - READ_AT + WRITE_AFTER;

  -- Weakened variants
  DROP_OLDEST   : false;
  DROP_YOUNGEST : false;
  NO_BUSY       : false;
  NO_KEY_CHECK  : false;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  Key   : 0..KEYS-1;
  Way   : 0..1;
  Row   : 0..ROWS-1;
  Slot  : 0..SLOTS-1;
  Kick  : 0..KICK_LIMIT;
  Phase : 0..3;
  Stage : 0..DISTANCE-1;
  Age   : 0..WINDOW-1;
  Pick  : 0..KEYS;

  Entry : record
    valid : boolean;
    key   : Key;
    count : 0..1;
  end;

  StashEntry : record
    entry : Entry;
    next  : Way;
    kick  : Kick;
    busy  : boolean;
  end;

  OpKind : enum { BUBBLE, REQUEST, MOVER, SWEEP };

  Op : record
    kind  : OpKind;
    key   : Key;
    rows  : array [Way] of Row;
    slot  : Slot;
    way   : Way;
    idle  : boolean;
    read  : array [Way] of Entry;
  end;

  Write : record
    valid : boolean;
    rows  : array [Way] of Row;
    value : array [Way] of Entry;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
-- stage[i] holds the operation issued i + 1 cycles ago, and history[j] the
-- rows written by the decision j + 1 cycles ago
var
  sram        : array [Way] of array [Row] of Entry;
  stash       : array [Slot] of StashEntry;
  stage       : array [Stage] of Op;
  history     : array [Age] of Write;
  phase       : Phase;
  sweep_index : Row;

-- ----------------------------------------------------------------------------
-- Hashes
-- ----------------------------------------------------------------------------
function hash(w : Way; k : Key) : Row;
begin
  if w = 1 & k = 3 then return 1; end;
  return 0;
end;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
procedure empty(var e : Entry);
begin
  undefine e;
  e.valid := false;
end;

procedure bubble(var o : Op);
begin
  undefine o;
  o.kind := BUBBLE;
end;

function holds(e : Entry; k : Key) : boolean;
begin
  return e.valid & e.key = k;
end;

-- Row value that an atomic, in-order engine would see: the youngest of the
-- pending writes, otherwise the SRAM. Between cycles WRITE_AFTER decisions
-- are pending, and one fewer once the write of the cycle has landed.
function current(w : Way; r : Row; pending : 0..WRITE_AFTER) : Entry;
begin
  for j : Age do
    if j < pending then
      if history[j].valid & history[j].rows[w] = r then return history[j].value[w]; end;
    end;
  end;
  return sram[w][r];
end;

-- Row value that the hardware forms: the value read at READ_AT, replaced by
-- the youngest write in the forwarding window
function forwarded(o : Op; w : Way) : Entry;
var first : Age; last : Age;
begin
  first := 0;
  last := WINDOW - 1;
  if DROP_YOUNGEST then first := 1; end;
  if DROP_OLDEST then last := WINDOW - 2; end;
  for j : Age do
    if j >= first & j <= last then
      if history[j].valid & history[j].rows[w] = o.rows[w] then return history[j].value[w]; end;
    end;
  end;
  return o.read[w];
end;

function stash_find(k : Key) : 0..SLOTS;
begin
  for s : Slot do
    if holds(stash[s].entry, k) then return s; end;
  end;
  return SLOTS;
end;

function first_free() : 0..SLOTS;
begin
  for s : Slot do
    if !stash[s].entry.valid then return s; end;
  end;
  return SLOTS;
end;

function anywhere(k : Key) : boolean;
begin
  for w : Way do
    for r : Row do
      if holds(current(w, r, WRITE_AFTER - 1), k) then return true; end;
    end;
  end;
  return stash_find(k) != SLOTS;
end;

-- ----------------------------------------------------------------------------
-- Decision
-- ----------------------------------------------------------------------------
procedure decide(o : Op; var out : Write);
var row : array [Way] of Entry; s : 0..SLOTS; e : Entry; w : Way;
begin
  undefine out;
  out.valid := false;
  if o.kind = BUBBLE then return; end;

  -- Forwarded rows against the atomic view
  for v : Way do
    row[v] := forwarded(o, v);
    if row[v] != current(v, o.rows[v], WRITE_AFTER - 1) then
      error "decision used a stale row";
    end;
  end;

  switch o.kind
  case REQUEST:
    if holds(row[0], o.key) then
      row[0].count := 1;
    elsif holds(row[1], o.key) then
      row[1].count := 1;
    else
      s := stash_find(o.key);
      if s != SLOTS then
        stash[s].entry.count := 1;
      else
        if anywhere(o.key) then error "lookup missed a live entry"; end;
        undefine e;
        e.valid := true;
        e.key := o.key;
        e.count := 1;
        if !row[0].valid then
          row[0] := e;
        elsif !row[1].valid then
          row[1] := e;
        else
          s := first_free();
          if s != SLOTS then
            stash[s].entry := row[0];
            stash[s].next := 1;
            stash[s].kick := 0;
            row[0] := e;
          end;
        end;
      end;
    end;

  case MOVER:
    if !NO_BUSY then
      if !stash[o.slot].busy then error "mover decision for a slot that is not busy"; end;
      stash[o.slot].busy := false;
    end;
    if stash[o.slot].entry.valid & (NO_KEY_CHECK | stash[o.slot].entry.key = o.key) then
      w := o.way;
      e := stash[o.slot].entry;
      if !row[w].valid then
        row[w] := e;
        empty(stash[o.slot].entry);
        undefine stash[o.slot].next;
        undefine stash[o.slot].kick;
      else
        stash[o.slot].entry := row[w];
        stash[o.slot].next := 1 - w;
        if stash[o.slot].kick < KICK_LIMIT then
          stash[o.slot].kick := stash[o.slot].kick + 1;
        end;
        row[w] := e;
      end;
    end;

  -- A request sets the count and an idle sweep first clears it, then evicts
  case SWEEP:
    if o.idle then
      for v : Way do
        if row[v].valid then
          if row[v].count = 1 then row[v].count := 0; else empty(row[v]); end;
        end;
      end;
      s := o.rows[0] % SLOTS;
      if stash[s].entry.valid then
        if stash[s].entry.count = 1 then
          stash[s].entry.count := 0;
        else
          empty(stash[s].entry);
          undefine stash[s].next;
          undefine stash[s].kick;
        end;
      end;
    end;
    if o.rows[0] = ROWS - 1 then
      for t : Slot do
        if stash[t].entry.valid then stash[t].kick := 0; end;
      end;
    end;

  else
    error "operation kind not expected at the decision";
  end;

  -- Both rows are written back
  out.valid := true;
  for v : Way do
    out.rows[v] := o.rows[v];
    out.value[v] := row[v];
  end;
end;

-- ----------------------------------------------------------------------------
-- Issue
-- ----------------------------------------------------------------------------
function mover_slot() : 0..SLOTS;
begin
  for s : Slot do
    if stash[s].entry.valid & stash[s].kick < KICK_LIMIT & (NO_BUSY | !stash[s].busy) then
      return s;
    end;
  end;
  return SLOTS;
end;

procedure issue(pick : Pick; idle : boolean; var o : Op);
var s : 0..SLOTS;
begin
  bubble(o);
  if phase = 0 then
    if pick = 0 then return; end;
    o.kind := REQUEST;
    o.key := pick - 1;
    o.rows[0] := hash(0, o.key);
    o.rows[1] := hash(1, o.key);
  elsif phase = 2 then
    if !SWEEP_OPS then return; end;
    o.kind := SWEEP;
    o.idle := idle;
    o.rows[0] := sweep_index;
    o.rows[1] := sweep_index;
  else
    s := mover_slot();
    if s = SLOTS then return; end;
    o.kind := MOVER;
    o.slot := s;
    o.key := stash[s].entry.key;
    o.way := stash[s].next;
    o.rows[0] := hash(0, o.key);
    o.rows[1] := hash(1, o.key);
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------
startstate "initialization pass done"
begin
  for w : Way do
    for r : Row do
      empty(sram[w][r]);
    end;
  end;
  for s : Slot do
    undefine stash[s];
    stash[s].entry.valid := false;
    stash[s].busy := false;
  end;
  for i : Stage do
    bubble(stage[i]);
  end;
  for j : Age do
    undefine history[j];
    history[j].valid := false;
  end;
  phase := 0;
  sweep_index := 0;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------
ruleset pick : Pick; idle : boolean do
  rule "clock"
    (phase = 0 | pick = 0) & ((SWEEP_OPS & phase = 2) | !idle)
  ==>
  var fresh : Op; out : Write; landing : Write;
  begin
    -- Issue sees the state at the start of the cycle
    issue(pick, idle, fresh);
    if fresh.kind = SWEEP then sweep_index := (sweep_index + 1) % ROWS; end;

    -- SRAM read, then the write that lands in the same cycle
    if stage[READ_AT - 1].kind != BUBBLE then
      for w : Way do
        stage[READ_AT - 1].read[w] := sram[w][stage[READ_AT - 1].rows[w]];
      end;
    end;
    landing := history[WRITE_AFTER - 1];
    if landing.valid then
      for w : Way do
        sram[w][landing.rows[w]] := landing.value[w];
      end;
    end;

    -- Decision of the operation issued DISTANCE cycles ago
    decide(stage[DISTANCE - 1], out);

    -- Busy mark of the new mover step
    if fresh.kind = MOVER & !NO_BUSY then stash[fresh.slot].busy := true; end;

    -- Advance
    for j := WINDOW - 1 to 1 by -1 do
      history[j] := history[j - 1];
    end;
    history[0] := out;
    for i := DISTANCE - 1 to 1 by -1 do
      stage[i] := stage[i - 1];
    end;
    stage[0] := fresh;
    phase := (phase + 1) % 4;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
function no_duplicate() : boolean;
var n : 0..2*ROWS+SLOTS;
begin
  for k : Key do
    n := 0;
    for w : Way do
      for r : Row do
        if holds(current(w, r, WRITE_AFTER), k) then n := n + 1; end;
      end;
    end;
    for s : Slot do
      if holds(stash[s].entry, k) then n := n + 1; end;
    end;
    if n > 1 then return false; end;
  end;
  return true;
end;

function all_legal() : boolean;
var e : Entry;
begin
  for w : Way do
    for r : Row do
      e := current(w, r, WRITE_AFTER);
      if e.valid then
        if hash(w, e.key) != r then return false; end;
      end;
    end;
  end;
  return true;
end;

invariant "no duplicate key"
  no_duplicate();

invariant "every entry in one of its own rows"
  all_legal();

liveness "mover can come to rest"
  mover_slot() = SLOTS &
  !exists i : Stage do stage[i].kind = MOVER end;
