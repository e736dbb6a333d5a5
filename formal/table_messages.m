-- ============================================================================
-- table_messages.m : table operations as messages in issue order
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rule switches
-- ----------------------------------------------------------------------------
const
  KEYS        : 4;
  ROWS        : 2;
  SLOTS       : 1;
  WORKERS     : 2;
  GENS        : 8;
  PINS        : 4;
  MAX_COUNT   : 2;
  UNKNOWN     : MAX_COUNT+1;
  KICK_LIMIT  : 3;
  REQUESTS    : 2;
  DEPTH       : 3;
  CLIENTS     : 1;
  ERRORS      : 0;
  QUOTA_RESET : 2*ROWS+SLOTS+ERRORS+1;

  -- Ages are levels: 0 fresh, 1 past IDLE_LIMIT, 2 past RESP_TIMEOUT, then
  -- one level per further response timeout up to AGE_HOLD, past the hold of
  -- 100 epochs
  AGE_IDLE    : 1;
  AGE_TIMEOUT : 2;
  AGE_HOLD    : AGE_TIMEOUT+3;

  -- Operations taking part
  SWEEP_OPS          : true;
  LINK_OPS           : true;
  CONFIG_OPS         : true;
  HOST_OPS           : true;
  QUOTA_OPS          : false;
  ANY_CLIENT         : false;
  HOST_REPLACE       : false;
  ERROR_BUSY         : false;
  RESET_OPS          : false;
  PIN_RESET          : false;

  -- Specification choices under test
  MASK_BYPASS        : true;
  LATE_RESPONSES     : false;
  CHECK_COVER        : true;
  FIX_GEN_ON_DISABLE : false;
  CHECK_REFUSAL      : true;

  -- Planted faults: 1 stash insert count, 2 mover step count, 3 re-pin of a
  -- busy entry advances the pin epoch instead of holding, 4 lost count
  -- rotated out instead of holding, 5 soft reset clears the insert hold,
  -- 6 dispatch marks ignored, 7 pin reset clears the insert hold
  FAULT              : 0;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  Key      : 0..KEYS-1;
  Way      : 0..1;
  Row      : 0..ROWS-1;
  Slot     : 0..SLOTS-1;
  Worker   : 0..WORKERS-1;
  Choice   : 0..WORKERS;
  Gen      : 0..GENS-1;
  Pin      : 0..PINS-1;
  Count    : 0..UNKNOWN;
  Age      : 0..AGE_HOLD;
  Kick     : 0..KICK_LIMIT;
  Depth    : 0..DEPTH;
  Place    : 0..2*ROWS+SLOTS-1;
  FlightId : scalarset(REQUESTS);
  Client   : 0..CLIENTS-1;
  Quota    : 0..QUOTA_RESET;
  Sessions : 0..2*ROWS+SLOTS+ERRORS;
  Lost     : 0..ERRORS;
  Mask     : array [Worker] of boolean;

  Entry : record
    valid  : boolean;
    key    : Key;
    worker : Worker;
    gen    : Gen;
    pin    : Pin;
    client : Client;
    cur    : Count;
    old    : Count;
    age    : Age;
  end;

  StashEntry : record
    entry : Entry;
    next  : Way;
    kick  : Kick;
    busy  : boolean;
  end;

  OpKind : enum { REQUEST, RESPONSE, MOVER, SWEEP, PORT, CONFIG, HOST_DELETE, HOST_INSERT, QUOTA_WRITE };

  Op : record
    kind    : OpKind;
    key     : Key;
    healthy : Mask;
    slot    : Slot;
    way     : Way;
    row     : Row;
    worker  : Worker;
    gen     : Gen;
    pin     : Pin;
    lost    : boolean;
    late    : boolean;
    level   : boolean;
    place   : Place;
    client  : Client;
    quota   : Quota;
  end;

  -- A request is lost when the engine let its count go. Its age follows the
  -- entries' ages, and at AGE_HOLD it expires, since a later response is
  -- outside the response contract.
  Flight : record
    used   : boolean;
    key    : Key;
    worker : Worker;
    gen    : Gen;
    pin    : Pin;
    lost   : boolean;
    age    : Age;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  table       : array [Way] of array [Row] of Entry;
  stash       : array [Slot] of StashEntry;
  generation  : array [Worker] of Gen;
  enabled     : array [Worker] of boolean;
  link        : array [Worker] of boolean;
  applied     : array [Worker] of boolean;
  healthy     : Mask;
  sweep_index : Row;
  pipe        : array [0..DEPTH-1] of Op;
  pipe_length : Depth;
  flights     : array [FlightId] of Flight;
  down_seen   : array [Worker] of boolean;
  sessions    : array [Client] of Sessions;
  quota       : array [Client] of Quota;
  lost_rows   : array [Client] of Lost;
  insert_hold : Age;

  -- Dispatch mark of each key, AGE_HOLD when none is in force. The engine
  -- shares a mark among keys with equal bits 9:0 of h0, which only holds
  -- more entries, so the model keeps the fewest holds.
  mark        : array [Key] of Age;

-- ----------------------------------------------------------------------------
-- Hashes
-- ----------------------------------------------------------------------------
-- Every key shares row 0 of way 0. Keys 0 to 2 also share row 0 of way 1 and
-- key 3 alone uses row 1, so three keys fill both rows and the stash slot and
-- the fourth insert either fails or is resolved by the mover through row 1.
function hash(w : Way; k : Key) : Row;
begin
  if w = 1 & k = 3 then return 1; end;
  return 0;
end;

-- Worker w sits on port w, so a port event concerns exactly one worker
function port_of(w : Worker) : Worker;
begin
  return w;
end;

-- The last CLIENTS-1 keys come from ports 1 up, and every other key from
-- port 0, so the keys of port 0 share rows with each other and with another
-- port. With ANY_CLIENT a request may come from any port.
function client_of(k : Key) : Client;
begin
  if k + CLIENTS <= KEYS then return 0; end;
  return k + CLIENTS - KEYS;
end;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
procedure clear_entry(var e : Entry);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_slot(s : Slot);
var keep : boolean;
begin
  keep := stash[s].busy;
  undefine stash[s];
  stash[s].entry.valid := false;
  stash[s].busy := keep;
end;

function place_entry(p : Place) : Entry;
begin
  if p < ROWS then return table[0][p]; end;
  if p < 2*ROWS then return table[1][p-ROWS]; end;
  return stash[p-2*ROWS].entry;
end;

function present(k : Key) : boolean;
var e : Entry;
begin
  for p : Place do
    e := place_entry(p);
    if e.valid & e.key = k then return true; end;
  end;
  return false;
end;

function legal(p : Place; k : Key) : boolean;
begin
  if p < ROWS then return hash(0, k) = p; end;
  if p < 2*ROWS then return hash(1, k) = p - ROWS; end;
  return true;
end;

-- Labels run 1 to PINS-1, and 0 marks a held entry or a dispatch that no
-- count holds
function next_pin(p : Pin) : Pin;
begin
  if p = PINS-1 then return 1; end;
  return p + 1;
end;

function prev_pin(p : Pin) : Pin;
begin
  if p = 1 then return PINS-1; end;
  return p - 1;
end;

function idle(e : Entry) : boolean;
begin
  return e.pin != 0 & e.cur = 0 & e.old = 0;
end;

function flights_in_use() : 0..REQUESTS;
var n : 0..REQUESTS;
begin
  n := 0;
  for f : FlightId do
    if flights[f].used then n := n + 1; end;
  end;
  return n;
end;

function requests_in_pipe() : Depth;
var n : Depth;
begin
  n := 0;
  for i : 0..DEPTH-1 do
    if i < pipe_length then
      if pipe[i].kind = REQUEST then n := n + 1; end;
    end;
  end;
  return n;
end;

-- Requests of key k with label l whose responses will be counted
function owed(k : Key; l : Pin) : 0..REQUESTS+DEPTH;
var n : 0..REQUESTS+DEPTH;
begin
  n := 0;
  for f : FlightId do
    if flights[f].used then
      if flights[f].key = k & flights[f].pin = l & !flights[f].lost
         & flights[f].gen = generation[flights[f].worker] then
        n := n + 1;
      end;
    end;
  end;
  for i : 0..DEPTH-1 do
    if i < pipe_length then
      if pipe[i].kind = RESPONSE then
        if pipe[i].key = k & pipe[i].pin = l & !pipe[i].lost
           & pipe[i].gen = generation[pipe[i].worker] then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

-- Let go every request of key k, or only those of label l when only is set
procedure let_go(k : Key; only : boolean; l : Pin);
begin
  for f : FlightId do
    if flights[f].used then
      if flights[f].key = k & (!only | flights[f].pin = l) then flights[f].lost := true; end;
    end;
  end;
  for i : 0..DEPTH-1 do
    if i < pipe_length then
      if pipe[i].kind = RESPONSE then
        if pipe[i].key = k & (!only | pipe[i].pin = l) then pipe[i].lost := true; end;
      end;
    end;
  end;
end;

procedure mark_lost(k : Key);
begin
  let_go(k, false, 0);
end;

procedure push(o : Op);
begin
  pipe[pipe_length] := o;
  pipe_length := pipe_length + 1;
end;

procedure pop();
begin
  for i : 0..DEPTH-2 do
    pipe[i] := pipe[i+1];
  end;
  undefine pipe[DEPTH-1];
  pipe_length := pipe_length - 1;
end;

procedure rebuild_masks();
begin
  for w : Worker do
    healthy[w] := enabled[w] & applied[port_of(w)];
  end;
end;

-- Session counts of the engine, changed only where a decision writes or
-- removes a valid entry
procedure count_add(c : Client);
begin
  if sessions[c] = 2*ROWS+SLOTS+ERRORS then
    error "session count out of range";
  end;
  sessions[c] := sessions[c] + 1;
end;

procedure count_sub(c : Client);
begin
  if sessions[c] = 0 then
    error "session count out of range";
  end;
  sessions[c] := sessions[c] - 1;
end;

function entries_of(c : Client) : Sessions;
var n : Sessions; e : Entry;
begin
  n := 0;
  for p : Place do
    e := place_entry(p);
    if e.valid then
      if e.client = c then n := n + 1; end;
    end;
  end;
  return n;
end;

function lost_total() : 0..CLIENTS*ERRORS;
var n : 0..CLIENTS*ERRORS;
begin
  n := 0;
  for c : Client do n := n + lost_rows[c]; end;
  return n;
end;

-- Outcome of a dispatch: the request is sent to worker x with its tag
procedure dispatch(k : Key; x : Worker; pin : Pin);
var placed : boolean;
begin
  if down_seen[port_of(x)] then
    error "request dispatched to a worker after its port-down event was decided";
  end;
  placed := false;
  for f : FlightId do
    if !placed & !flights[f].used then
      flights[f].used := true;
      flights[f].key := k;
      flights[f].worker := x;
      flights[f].gen := generation[x];
      flights[f].pin := pin;
      flights[f].lost := false;
      flights[f].age := 0;
      placed := true;
    end;
  end;
  assert placed "flight table overflow";
end;

-- A hold lets every request of the session go
procedure hold(var e : Entry);
begin
  mark_lost(e.key);
  e.pin := 0;
  e.cur := 0;
  e.old := 0;
  e.age := 0;
end;

procedure count_request(var e : Entry; x : Worker);
begin
  if e.pin = 0 then
    dispatch(e.key, x, 0);
  elsif e.cur = MAX_COUNT then
    hold(e);
    dispatch(e.key, x, 0);
  else
    if idle(e) then e.age := 0; end;
    e.cur := e.cur + 1;
    dispatch(e.key, x, e.pin);
  end;
end;

procedure pin_to(var e : Entry; x : Worker);
begin
  e.worker := x;
  e.gen := generation[x];
  e.cur := 1;
  e.age := 0;
  dispatch(e.key, x, e.pin);
end;

procedure new_entry(var e : Entry; k : Key; x : Worker; c : Client);
begin
  e.valid := true;
  e.key := k;
  e.worker := x;
  e.gen := generation[x];
  e.client := c;
  e.old := 0;
  e.age := 0;
  if insert_hold < AGE_HOLD | (mark[k] < AGE_HOLD & FAULT != 6) then
    e.pin := 0;
    e.cur := 0;
  else
    e.pin := 1;
    e.cur := 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Request decision
-- ----------------------------------------------------------------------------
-- Locations: 0 way 0, 1 way 1, 2 stash, 3 miss
function find(k : Key) : 0..3;
begin
  if table[0][hash(0, k)].valid & table[0][hash(0, k)].key = k then return 0; end;
  if table[1][hash(1, k)].valid & table[1][hash(1, k)].key = k then return 1; end;
  for s : Slot do
    if stash[s].entry.valid & stash[s].entry.key = k then return 2; end;
  end;
  return 3;
end;

function find_slot(k : Key) : Slot;
begin
  for s : Slot do
    if stash[s].entry.valid & stash[s].entry.key = k then return s; end;
  end;
  error "stash slot not found";
  return 0;
end;

function hit_entry(k : Key) : Entry;
var where : 0..3;
begin
  where := find(k);
  if where = 0 then return table[0][hash(0, k)]; end;
  if where = 1 then return table[1][hash(1, k)]; end;
  return stash[find_slot(k)].entry;
end;

-- Whether draw result x (WORKERS for none) and threshold flag full are a
-- legal nondeterministic choice for the request at the head of the pipe
function choice_valid(o : Op; x : Choice; full : boolean) : boolean;
var e : Entry; any : boolean; p : Worker;
begin
  if find(o.key) = 3 then
    if full then return false; end;
    any := exists w : Worker do o.healthy[w] end;
    if x = WORKERS then return !any; end;
    return o.healthy[x];
  end;
  e := hit_entry(o.key);
  p := e.worker;
  if !o.healthy[p] | e.gen != generation[p] then
    if full then return false; end;
    any := exists w : Worker do o.healthy[w] end;
    if x = WORKERS then return !any; end;
    return o.healthy[x];
  end;
  if !full then return x = WORKERS; end;
  any := exists w : Worker do o.healthy[w] & w != p end;
  if x = WORKERS then return !any; end;
  return o.healthy[x] & x != p;
end;

-- A pin moves only when no request of the session is in flight, whether an
-- entry dispatched it or not, except requests let go, requests to a worker
-- of an older generation, and unlabelled requests past the response timeout
procedure pin_check(e : Entry);
begin
  for f : FlightId do
    if flights[f].used then
      if flights[f].key = e.key & !flights[f].lost
         & flights[f].gen = generation[flights[f].worker]
         & (flights[f].pin != 0 | flights[f].age < AGE_TIMEOUT) then
        error "pin moved while a request was in flight";
      end;
    end;
  end;
  for i : 0..DEPTH-1 do
    if i < pipe_length then
      if pipe[i].kind = RESPONSE then
        if pipe[i].key = e.key & !pipe[i].lost
           & pipe[i].gen = generation[pipe[i].worker] & (pipe[i].pin != 0 | !pipe[i].late) then
          error "pin moved while a request was in flight";
        end;
      end;
    end;
  end;
end;

procedure hit_update(var e : Entry; o : Op; x : Choice; full : boolean);
var p : Worker;
begin
  p := e.worker;
  if !o.healthy[p] | e.gen != generation[p] then
    if x != WORKERS then
      if idle(e) then
        pin_to(e, x);
      elsif FAULT = 3 & e.pin != 0 then
        e.pin := next_pin(e.pin);
        e.old := 0;
        pin_to(e, x);
      else
        if e.pin != 0 then hold(e); end;
        e.worker := x;
        e.gen := generation[x];
        dispatch(o.key, x, 0);
      end;
    end;
  elsif full & x != WORKERS then
    if idle(e) then
      pin_check(e);
      pin_to(e, x);
    else
      count_request(e, x);
    end;
  else
    count_request(e, p);
  end;
end;

procedure decide_request(o : Op; x : Choice; full : boolean);
var where : 0..3; s : Slot; free : boolean; fresh : Entry; displaced : Entry;
begin
  where := find(o.key);
  if where = 3 then
    if present(o.key) then
      error "lookup missed a live entry";
    end;
    if x = WORKERS then return; end;

    -- Quota refusal, dispatched as an insert failure
    if sessions[o.client] >= quota[o.client] then
      if CHECK_REFUSAL & entries_of(o.client) < quota[o.client] then
        error "new session refused below its quota";
      end;
      dispatch(o.key, x, 0);
      mark[o.key] := 0;
      return;
    end;

    undefine fresh;
    new_entry(fresh, o.key, x, o.client);
    if !table[0][hash(0, o.key)].valid then
      table[0][hash(0, o.key)] := fresh;
      count_add(o.client);
    elsif !table[1][hash(1, o.key)].valid then
      table[1][hash(1, o.key)] := fresh;
      count_add(o.client);
    else
      free := false;
      for t : Slot do
        if !free & !stash[t].entry.valid then
          free := true;
          s := t;
        end;
      end;
      if free then
        displaced := table[0][hash(0, o.key)];
        table[0][hash(0, o.key)] := fresh;
        count_sub(displaced.client);
        count_add(o.client);
        stash[s].entry := displaced;
        stash[s].next := 1;
        stash[s].kick := 0;
        if FAULT != 1 then count_add(displaced.client); end;
      else
        dispatch(o.key, x, 0);
        mark[o.key] := 0;
        return;
      end;
    end;
    dispatch(o.key, x, fresh.pin);
  elsif where = 0 then
    hit_update(table[0][hash(0, o.key)], o, x, full);
  elsif where = 1 then
    hit_update(table[1][hash(1, o.key)], o, x, full);
  else
    hit_update(stash[find_slot(o.key)].entry, o, x, full);
  end;
end;

-- ----------------------------------------------------------------------------
-- Other decisions
-- ----------------------------------------------------------------------------
procedure respond(var e : Entry; o : Op);
begin
  if e.pin = 0 | o.pin = 0 then return; end;
  if o.pin = e.pin then
    if e.cur = 0 & !o.lost then error "count would go below zero"; end;
    if e.cur > 0 then e.cur := e.cur - 1; end;
  elsif o.pin = prev_pin(e.pin) then
    if e.old = 0 & !o.lost then error "count would go below zero"; end;
    if e.old > 0 & e.old < UNKNOWN then e.old := e.old - 1; end;
  else
    return;
  end;
  if e.cur = 0 & e.old = 0 then e.age := 0; end;
end;

procedure decide_response(o : Op);
var where : 0..3;
begin
  if o.gen != generation[o.worker] then return; end;
  where := find(o.key);
  if where = 3 then
    if present(o.key) then error "lookup missed a live entry"; end;
  elsif where = 0 then
    respond(table[0][hash(0, o.key)], o);
  elsif where = 1 then
    respond(table[1][hash(1, o.key)], o);
  else
    respond(stash[find_slot(o.key)].entry, o);
  end;
end;

procedure decide_mover(o : Op);
var e : Entry; r : Row;
begin
  if !stash[o.slot].busy then
    error "mover decision for a stash slot that is not busy";
  end;
  stash[o.slot].busy := false;
  if !stash[o.slot].entry.valid then return; end;
  if stash[o.slot].entry.key != o.key then return; end;
  e := stash[o.slot].entry;
  r := hash(o.way, o.key);
  if !table[o.way][r].valid then
    table[o.way][r] := e;
    clear_slot(o.slot);
  else
    if FAULT = 2 then count_sub(table[o.way][r].client); end;
    stash[o.slot].entry := table[o.way][r];
    stash[o.slot].next := 1 - o.way;
    if stash[o.slot].kick < KICK_LIMIT then
      stash[o.slot].kick := stash[o.slot].kick + 1;
    end;
    table[o.way][r] := e;
  end;
end;

procedure sweep_entry(var e : Entry);
begin
  if !e.valid then return; end;
  if e.pin = 0 then
    if e.age >= AGE_HOLD then
      e.pin := 1;
      e.cur := 0;
      e.old := UNKNOWN;
      e.age := 0;
    end;
  elsif idle(e) then
    if e.age >= AGE_IDLE then
      count_sub(e.client);
      clear_entry(e);
    end;
  elsif e.age >= AGE_TIMEOUT then
    if e.old != 0 & e.old != UNKNOWN & FAULT != 4 then
      hold(e);
    else
      if e.old != 0 & e.old != UNKNOWN then let_go(e.key, true, prev_pin(e.pin)); end;
      e.old := e.cur;
      e.cur := 0;
      e.pin := next_pin(e.pin);
      e.age := 0;
    end;
  end;
end;

procedure decide_sweep(o : Op);
var s : Slot; keep : boolean;
begin
  sweep_entry(table[0][o.row]);
  sweep_entry(table[1][o.row]);
  s := o.row % SLOTS;
  if stash[s].entry.valid then
    sweep_entry(stash[s].entry);
    if !stash[s].entry.valid then clear_slot(s); end;
  end;
  if o.row = ROWS-1 then
    for t : Slot do
      if stash[t].entry.valid then stash[t].kick := 0; end;
    end;
  end;
end;

procedure decide_port(o : Op);
begin
  if o.level then
    down_seen[o.worker] := false;
  else
    down_seen[o.worker] := true;
    for w : Worker do
      if port_of(w) = o.worker then
        generation[w] := (generation[w] + 1) % GENS;
      end;
    end;
  end;
end;

procedure decide_config(o : Op);
begin
  if FIX_GEN_ON_DISABLE & enabled[o.worker] & !o.level then
    generation[o.worker] := (generation[o.worker] + 1) % GENS;
  end;
  enabled[o.worker] := o.level;
end;

-- The host writes or deletes a session only when none of its responses is
-- due, so the requests it lets go never answer in time
procedure host_let_go(k : Key);
begin
  mark_lost(k);
  for f : FlightId do
    if flights[f].used then
      if flights[f].key = k then flights[f].age := AGE_TIMEOUT; end;
    end;
  end;
end;

procedure host_delete(o : Op);
var e : Entry;
begin
  e := place_entry(o.place);
  if !e.valid then return; end;
  host_let_go(e.key);
  count_sub(e.client);
  if o.place < ROWS then
    clear_entry(table[0][o.place]);
  elsif o.place < 2*ROWS then
    clear_entry(table[1][o.place-ROWS]);
  else
    clear_slot(o.place-2*ROWS);
  end;
end;

-- The engine writes what it is given. A host that writes a key which is
-- present elsewhere creates a duplicate, so the model skips such a write and
-- the host must delete the old entry first. Requests of a key that the host
-- writes or overwrites are let go, as they are by a delete.
procedure host_insert(o : Op);
var e : Entry;
begin
  e := place_entry(o.place);
  if e.valid then
    if !HOST_REPLACE then return; end;
    if e.key != o.key & present(o.key) then return; end;
    host_let_go(e.key);
    count_sub(e.client);
  else
    if present(o.key) then return; end;
  end;
  host_let_go(o.key);
  undefine e;
  e.valid := true;
  e.key := o.key;
  e.worker := o.worker;
  e.gen := generation[o.worker];
  e.pin := 1;
  e.client := o.client;
  e.cur := 0;
  e.old := 0;
  e.age := 0;
  count_add(o.client);
  if o.place < ROWS then
    table[0][o.place] := e;
  elsif o.place < 2*ROWS then
    table[1][o.place-ROWS] := e;
  else
    stash[o.place-2*ROWS].entry := e;
    stash[o.place-2*ROWS].next := 0;
    stash[o.place-2*ROWS].kick := 0;
  end;
end;

-- Lowering a quota below the count evicts nothing
procedure quota_write(o : Op);
begin
  quota[o.client] := o.quota;
end;

-- ----------------------------------------------------------------------------
-- Property helpers
-- ----------------------------------------------------------------------------
function no_duplicate() : boolean;
var a : Entry; b : Entry;
begin
  for p : Place do
    for q : Place do
      a := place_entry(p);
      b := place_entry(q);
      if p < q & a.valid & b.valid then
        if a.key = b.key then return false; end;
      end;
    end;
  end;
  return true;
end;

function all_legal() : boolean;
var e : Entry;
begin
  for p : Place do
    e := place_entry(p);
    if e.valid then
      if !legal(p, e.key) then return false; end;
    end;
  end;
  return true;
end;

function all_covered() : boolean;
var e : Entry;
begin
  for p : Place do
    e := place_entry(p);
    if e.valid & e.pin != 0 then
      if e.cur < owed(e.key, e.pin) then return false; end;
      if e.old != UNKNOWN & e.old < owed(e.key, prev_pin(e.pin)) then return false; end;
    end;
  end;
  return true;
end;

function held_clear() : boolean;
var e : Entry;
begin
  for p : Place do
    e := place_entry(p);
    if e.valid & e.pin = 0 then
      if e.cur != 0 | e.old != 0 then return false; end;
    end;
  end;
  return true;
end;

-- Every labelled request of a counting entry, not let go, is in one of its
-- two counts
function all_labelled() : boolean;
var e : Entry;
begin
  for p : Place do
    e := place_entry(p);
    if e.valid & e.pin != 0 then
      for f : FlightId do
        if flights[f].used then
          if flights[f].key = e.key & flights[f].pin != 0 & !flights[f].lost
             & flights[f].gen = generation[flights[f].worker]
             & flights[f].pin != e.pin & flights[f].pin != prev_pin(e.pin) then
            return false;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------
startstate "engine running, table empty"
begin
  for w : Way do
    for r : Row do
      clear_entry(table[w][r]);
    end;
  end;
  for s : Slot do
    undefine stash[s];
    stash[s].entry.valid := false;
    stash[s].busy := false;
  end;
  for w : Worker do
    generation[w] := 0;
    enabled[w] := true;
    link[w] := true;
    applied[w] := true;
    healthy[w] := true;
    down_seen[w] := false;
  end;
  for c : Client do
    sessions[c] := 0;
    quota[c] := QUOTA_RESET;
    lost_rows[c] := 0;
  end;
  insert_hold := AGE_HOLD;
  for k : Key do mark[k] := AGE_HOLD; end;
  sweep_index := 0;
  undefine pipe;
  pipe_length := 0;
  for f : FlightId do
    undefine flights[f];
    flights[f].used := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Issue
-- ----------------------------------------------------------------------------
ruleset k : Key; c : Client do
  rule "issue request"
    pipe_length < DEPTH & flights_in_use() + requests_in_pipe() < REQUESTS &
    (ANY_CLIENT | c = client_of(k))
  ==>
  var o : Op;
  begin
    undefine o;
    o.kind := REQUEST;
    o.key := k;
    o.client := c;
    o.healthy := healthy;
    push(o);
  end;
end;

ruleset f : FlightId do
  rule "worker responds"
    pipe_length < DEPTH & flights[f].used & (LATE_RESPONSES | flights[f].age < AGE_TIMEOUT)
  ==>
  var o : Op;
  begin
    undefine o;
    o.kind := RESPONSE;
    o.key := flights[f].key;
    o.worker := flights[f].worker;
    o.gen := flights[f].gen;
    o.pin := flights[f].pin;
    o.lost := flights[f].lost;
    o.late := flights[f].age >= AGE_TIMEOUT;
    push(o);
    undefine flights[f];
    flights[f].used := false;
  end;

  rule "request dropped at a port that is down"
    flights[f].used & !link[port_of(flights[f].worker)]
  ==>
  begin
    undefine flights[f];
    flights[f].used := false;
  end;
end;

rule "issue mover step"
  pipe_length < DEPTH &
  exists s : Slot do
    stash[s].entry.valid & stash[s].kick < KICK_LIMIT & !stash[s].busy
  end
==>
var o : Op; found : boolean;
begin
  undefine o;
  found := false;
  for s : Slot do
    if !found & stash[s].entry.valid & stash[s].kick < KICK_LIMIT & !stash[s].busy then
      found := true;
      o.kind := MOVER;
      o.slot := s;
      o.key := stash[s].entry.key;
      o.way := stash[s].next;
      stash[s].busy := true;
    end;
  end;
  push(o);
end;

-- The pipe holds steps of consecutive indices, never two of one row
rule "issue sweeper step"
  SWEEP_OPS & pipe_length < DEPTH &
  !exists i : 0..DEPTH-1 do i < pipe_length & pipe[i].kind = SWEEP & pipe[i].row = sweep_index end
==>
var o : Op;
begin
  undefine o;
  o.kind := SWEEP;
  o.row := sweep_index;
  push(o);
  sweep_index := (sweep_index + 1) % ROWS;
end;

ruleset p : Worker do
  rule "link changes"
    LINK_OPS
  ==>
  begin
    link[p] := !link[p];
  end;

  rule "issue port event"
    pipe_length < DEPTH & link[p] != applied[p] &
    !exists q : Worker do q < p & link[q] != applied[q] end
  ==>
  var o : Op;
  begin
    undefine o;
    o.kind := PORT;
    o.worker := p;
    o.level := link[p];
    applied[p] := link[p];
    if MASK_BYPASS then rebuild_masks(); end;
    push(o);
  end;
end;

rule "rebuild masks"
  exists w : Worker do healthy[w] != (enabled[w] & applied[port_of(w)]) end
==>
begin
  rebuild_masks();
end;

ruleset w : Worker do
  rule "issue worker enable or disable"
    CONFIG_OPS & pipe_length < DEPTH
  ==>
  var o : Op;
  begin
    undefine o;
    o.kind := CONFIG;
    o.worker := w;
    o.level := !enabled[w];
    push(o);
  end;
end;

ruleset p : Place do
  rule "issue host delete"
    HOST_OPS & pipe_length < DEPTH
  ==>
  var o : Op;
  begin
    undefine o;
    o.kind := HOST_DELETE;
    o.place := p;
    push(o);
  end;

  ruleset k : Key; w : Worker; c : Client do
    rule "issue host insert"
      HOST_OPS & pipe_length < DEPTH & legal(p, k)
    ==>
    var o : Op;
    begin
      undefine o;
      o.kind := HOST_INSERT;
      o.place := p;
      o.key := k;
      o.worker := w;
      o.client := c;
      push(o);
    end;
  end;
end;

ruleset c : Client; q : Quota do
  rule "issue quota write"
    QUOTA_OPS & pipe_length < DEPTH & c = 0 & q != quota[c]
  ==>
  var o : Op;
  begin
    undefine o;
    o.kind := QUOTA_WRITE;
    o.client := c;
    o.quota := q;
    push(o);
  end;
end;

-- A double error makes a row uncorrectable. Every operation reads it as
-- empty and writes it back invalid, so the entry is gone at once while its
-- client stays counted. The stash has no check code.
ruleset w : Way; r : Row do
  rule "double error in a row"
    lost_total() < ERRORS & table[w][r].valid & (ERROR_BUSY | idle(table[w][r]))
  ==>
  begin
    lost_rows[table[w][r].client] := lost_rows[table[w][r].client] + 1;
    clear_entry(table[w][r]);
    insert_hold := 0;
  end;
end;

-- An engine domain reset loses every entry and operation in the pipe, while
-- the requests at the workers stay in flight and are not let go. A soft
-- reset advances the generations, so after eight of them they are equal
-- again, and the model keeps them. A pin reset (PIN_RESET) clears the
-- generations. Both load the insert hold, and the initialization pass
-- clears every dispatch mark. Every applied port level goes down, and port
-- events bring them up again.
ruleset clear_gens : boolean do
  rule "engine domain reset"
    RESET_OPS & (PIN_RESET | !clear_gens)
  ==>
  begin
    for w : Way do
      for r : Row do
        clear_entry(table[w][r]);
      end;
    end;
    for s : Slot do
      undefine stash[s];
      stash[s].entry.valid := false;
      stash[s].busy := false;
    end;
    if clear_gens then
      for w : Worker do generation[w] := 0; end;
    end;
    for w : Worker do
      applied[w] := false;
      down_seen[w] := true;
    end;
    rebuild_masks();
    for c : Client do
      sessions[c] := 0;
      lost_rows[c] := 0;
    end;
    if FAULT = 5 | (FAULT = 7 & clear_gens) then
      insert_hold := AGE_HOLD;
    else
      insert_hold := 0;
    end;
    for k : Key do mark[k] := AGE_HOLD; end;
    sweep_index := 0;
    undefine pipe;
    pipe_length := 0;
  end;
end;

-- Ages move by whole epochs, far longer than the pipe, so time passes only
-- while it is empty. Every age moves one level at once, so an entry, a
-- request, a dispatch mark and the insert hold keep their order in time.
function age_limit(e : Entry) : Age;
begin
  if e.pin = 0 then return AGE_HOLD; end;
  return AGE_TIMEOUT;
end;

function time_moves() : boolean;
var e : Entry;
begin
  for p : Place do
    e := place_entry(p);
    if e.valid & e.age < age_limit(e) then return true; end;
  end;
  for f : FlightId do
    if flights[f].used then return true; end;
  end;
  for k : Key do
    if mark[k] < AGE_HOLD then return true; end;
  end;
  return insert_hold < AGE_HOLD;
end;

rule "time passes"
  SWEEP_OPS & pipe_length = 0 & time_moves()
==>
begin
  for w : Way do
    for r : Row do
      if table[w][r].valid & table[w][r].age < age_limit(table[w][r]) then
        table[w][r].age := table[w][r].age + 1;
      end;
    end;
  end;
  for s : Slot do
    if stash[s].entry.valid & stash[s].entry.age < age_limit(stash[s].entry) then
      stash[s].entry.age := stash[s].entry.age + 1;
    end;
  end;
  for f : FlightId do
    if flights[f].used then
      if flights[f].age + 1 >= AGE_HOLD then
        undefine flights[f];
        flights[f].used := false;
      else
        flights[f].age := flights[f].age + 1;
      end;
    end;
  end;
  for k : Key do
    if mark[k] < AGE_HOLD then mark[k] := mark[k] + 1; end;
  end;
  if insert_hold < AGE_HOLD then insert_hold := insert_hold + 1; end;
end;

-- ----------------------------------------------------------------------------
-- Decide
-- ----------------------------------------------------------------------------
ruleset x : Choice; full : boolean do
  rule "decide request"
    pipe_length > 0 & pipe[0].kind = REQUEST & choice_valid(pipe[0], x, full)
  ==>
  var o : Op;
  begin
    o := pipe[0];
    pop();
    decide_request(o, x, full);
  end;
end;

rule "decide other operation"
  pipe_length > 0 & pipe[0].kind != REQUEST
==>
var o : Op;
begin
  o := pipe[0];
  pop();
  switch o.kind
  case RESPONSE:    decide_response(o);
  case MOVER:       decide_mover(o);
  case SWEEP:       decide_sweep(o);
  case PORT:        decide_port(o);
  case CONFIG:      decide_config(o);
  case HOST_DELETE: host_delete(o);
  case HOST_INSERT: host_insert(o);
  case QUOTA_WRITE: quota_write(o);
  else error "operation kind not expected at the decision";
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "no duplicate key"
  no_duplicate();

invariant "every entry in one of its own rows"
  all_legal();

invariant "count covers the requests it is owed"
  !CHECK_COVER | all_covered();

invariant "every labelled request in a count"
  !CHECK_COVER | all_labelled();

invariant "held entry counts nothing"
  held_clear();

invariant "session count equals entries and lost rows of its client"
  forall c : Client do sessions[c] = entries_of(c) + lost_rows[c] end;

invariant "kick count within the limit"
  forall s : Slot do stash[s].entry.valid -> stash[s].kick <= KICK_LIMIT end;

-- Quota runs must reach each of these. Fewer than three keys never fill
-- both rows of a key, so they never reach the stash.
cover "port 0 session in the stash"
  !QUOTA_OPS | KEYS < 3 | (stash[0].entry.valid & stash[0].entry.client = 0);

cover "port 0 above a lowered quota"
  !QUOTA_OPS | sessions[0] > quota[0];

cover "new session dispatched with pin epoch 0"
  !QUOTA_OPS | exists f : FlightId do flights[f].used & flights[f].pin = 0 end;

cover "port 0 at its quota with a lost row"
  !QUOTA_OPS | ERRORS = 0 | (lost_rows[0] > 0 & sessions[0] >= quota[0]);

-- The mover alone comes to rest, so it cannot livelock
liveness "mover can come to rest"
  pipe_length = 0 &
  !exists s : Slot do
    stash[s].entry.valid & stash[s].kick < KICK_LIMIT & !stash[s].busy
  end;
