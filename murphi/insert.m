-- ============================================================================
-- insert.m : insert engine moves against lookups, bank cycle by bank cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Size and switches
-- ----------------------------------------------------------------------------

-- Three ways are the fewest in which a cuckoo path can come back to a row
-- and still end on a free one. LOOP_REJECT is 1 in the design.
const
  WAYS        : 3;
  ROWS        : 2;
  KEYS        : 4;
  ACTIONS     : 2;
  MAX_MOVES   : 8;
  LOOP_REJECT : 1;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Way      : 0..WAYS - 1;
  Row      : 0..ROWS - 1;
  Key      : 0..KEYS - 1;
  Action   : 0..ACTIONS - 1;
  Index    : 0..MAX_MOVES;
  Count    : 0..MAX_MOVES + 1;

  Entry : record
    full   : boolean;
    key    : Key;
    action : Action;
  end;

  Write : record
    to_stash : boolean;
    way      : Way;
    row      : Row;
    value    : Entry;
  end;

  Phase   : enum { IDLE, SEARCH, WRITING, FINISH };
  Op      : enum { INSERT, DELETE };
  Outcome : enum { DONE, NOT_FOUND, TABLE_FULL };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  bank  : array [Way] of array [Row] of Entry;
  stash : Entry;

  -- engine
  phase      : Phase;
  op         : Op;
  cmd_key    : Key;
  cmd_action : Action;
  outcome    : Outcome;
  path_len   : Count;                      -- slots on the path so far
  path_way   : array [Index] of Way;
  path_row   : array [Index] of Row;
  path_entry : array [Index] of Entry;     -- entry each slot held when read
  writes     : array [Index] of Write;
  write_count : Count;
  write_next  : Count;

  -- acknowledged contents, for checking only
  acked_present : array [Key] of boolean;
  acked_action  : array [Key] of Action;

-- ----------------------------------------------------------------------------
-- Hash
-- ----------------------------------------------------------------------------

-- Row of each key in each way. Keys 1, 2 and 3 can fill every candidate of
-- key 0, and 0 -> 1 -> 3 -> 2 -> back to way 0 row 0 is a path that returns.
function RowOf(key : Key; way : Way) : Row;
begin
  switch key
    case 0: return 0;
    case 1: if way = 2 then return 1; else return 0; end;
    case 2: if way = 1 then return 1; else return 0; end;
    case 3: if way = 0 then return 1; else return 0; end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Lookup, as the merge sees the four ways and the stash in one bank cycle
-- ----------------------------------------------------------------------------

function HitCount(key : Key) : 0..WAYS + 1;
var count : 0..WAYS + 1;
begin
  count := 0;
  for way : Way do
    if bank[way][RowOf(key, way)].full & bank[way][RowOf(key, way)].key = key then
      count := count + 1;
    end;
  end;
  if stash.full & stash.key = key then
    count := count + 1;
  end;
  return count;
end;

-- Only called with HitCount(key) > 0.
function HitAction(key : Key) : Action;
begin
  for way : Way do
    if bank[way][RowOf(key, way)].full & bank[way][RowOf(key, way)].key = key then
      return bank[way][RowOf(key, way)].action;
    end;
  end;
  return stash.action;
end;

function ActionsAgree(key : Key) : boolean;
var action : Action;
begin
  if HitCount(key) = 0 then
    return true;
  end;
  action := HitAction(key);
  for way : Way do
    if bank[way][RowOf(key, way)].full & bank[way][RowOf(key, way)].key = key
       & bank[way][RowOf(key, way)].action != action then
      return false;
    end;
  end;
  if stash.full & stash.key = key & stash.action != action then
    return false;
  end;
  return true;
end;

function UnderCommand(key : Key) : boolean;
begin
  return phase != IDLE & cmd_key = key;
end;

-- ----------------------------------------------------------------------------
-- Engine helpers
-- ----------------------------------------------------------------------------

procedure ClearEngine();
begin
  undefine op;
  undefine cmd_key;
  undefine cmd_action;
  undefine outcome;
  path_len := 0;
  undefine path_way;
  undefine path_row;
  undefine path_entry;
  undefine writes;
  write_count := 0;
  write_next  := 0;
end;

procedure AddBankWrite(way : Way; row : Row; value : Entry);
begin
  writes[write_count].to_stash := false;
  writes[write_count].way      := way;
  writes[write_count].row      := row;
  writes[write_count].value    := value;
  write_count := write_count + 1;
end;

procedure AddStashWrite(value : Entry);
begin
  writes[write_count].to_stash := true;
  undefine writes[write_count].way;
  undefine writes[write_count].row;
  writes[write_count].value := value;
  write_count := write_count + 1;
end;

function NewEntry(key : Key; action : Action) : Entry;
var entry : Entry;
begin
  entry.full   := true;
  entry.key    := key;
  entry.action := action;
  return entry;
end;

function EmptyEntry() : Entry;
var entry : Entry;
begin
  entry.full := false;
  undefine entry.key;
  undefine entry.action;
  return entry;
end;

function OnPath(way : Way; row : Row) : boolean;
begin
  for index : Index do
    if index < path_len then
      if path_way[index] = way & path_row[index] = row then
        return true;
      end;
    end;
  end;
  return false;
end;

function FreeCandidate(key : Key) : boolean;
begin
  for way : Way do
    if !bank[way][RowOf(key, way)].full then
      return true;
    end;
  end;
  return false;
end;

-- Writes from the free end backwards: the last entry on the path is copied
-- to the free slot first, and the new key goes into the first slot last.
procedure PlanPathWrites(free_way : Way; free_row : Row);
var index : Index;
begin
  AddBankWrite(free_way, free_row, path_entry[path_len - 1]);
  index := path_len - 1;
  while index > 0 do
    AddBankWrite(path_way[index], path_row[index], path_entry[index - 1]);
    index := index - 1;
  end;
  AddBankWrite(path_way[0], path_row[0], NewEntry(cmd_key, cmd_action));
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "cleared table"
begin
  for way : Way do
    for row : Row do
      bank[way][row] := EmptyEntry();
    end;
  end;
  stash := EmptyEntry();
  phase := IDLE;
  ClearEngine();
  for key : Key do
    acked_present[key] := false;
    undefine acked_action[key];
  end;
end;

-- ----------------------------------------------------------------------------
-- Commands
-- ----------------------------------------------------------------------------

-- A present key is updated where it is, in one write.
ruleset key : Key; action : Action do
  rule "insert command"
    phase = IDLE
  ==>
  begin
    op         := INSERT;
    cmd_key    := key;
    cmd_action := action;
    outcome    := DONE;
    phase      := SEARCH;
    for way : Way do
      if bank[way][RowOf(key, way)].full & bank[way][RowOf(key, way)].key = key then
        AddBankWrite(way, RowOf(key, way), NewEntry(key, action));
        phase := WRITING;
      end;
    end;
    if stash.full & stash.key = key then
      AddStashWrite(NewEntry(key, action));
      phase := WRITING;
    end;
  end;
end;

ruleset key : Key do
  rule "delete command"
    phase = IDLE
  ==>
  begin
    op      := DELETE;
    cmd_key := key;
    undefine cmd_action;
    outcome := NOT_FOUND;
    phase   := FINISH;
    for way : Way do
      if bank[way][RowOf(key, way)].full & bank[way][RowOf(key, way)].key = key then
        AddBankWrite(way, RowOf(key, way), EmptyEntry());
        outcome := DONE;
        phase   := WRITING;
      end;
    end;
    if stash.full & stash.key = key then
      AddStashWrite(EmptyEntry());
      outcome := DONE;
      phase   := WRITING;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Path search
-- ----------------------------------------------------------------------------

-- Only the engine writes the table, so the rows it has read stay valid until
-- it writes them. Its reads are taken as the search steps below, in any order
-- a search might use.
ruleset way : Way do
  rule "place in a free candidate"
    phase = SEARCH & path_len = 0 & !bank[way][RowOf(cmd_key, way)].full
  ==>
  begin
    AddBankWrite(way, RowOf(cmd_key, way), NewEntry(cmd_key, cmd_action));
    phase := WRITING;
  end;

  rule "path starts"
    phase = SEARCH & path_len = 0 & !FreeCandidate(cmd_key)
  ==>
  begin
    path_way[0]   := way;
    path_row[0]   := RowOf(cmd_key, way);
    path_entry[0] := bank[way][RowOf(cmd_key, way)];
    path_len      := 1;
  end;

  rule "path steps on"
    phase = SEARCH & path_len > 0
    & way != path_way[path_len - 1]
    & !(LOOP_REJECT = 1 & OnPath(way, RowOf(path_entry[path_len - 1].key, way)))
    & (path_len < MAX_MOVES | !bank[way][RowOf(path_entry[path_len - 1].key, way)].full)
  ==>
  var row : Row;
  begin
    row := RowOf(path_entry[path_len - 1].key, way);
    if bank[way][row].full then
      path_way[path_len]   := way;
      path_row[path_len]   := row;
      path_entry[path_len] := bank[way][row];
      path_len := path_len + 1;
    else
      PlanPathWrites(way, row);
      phase := WRITING;
    end;
  end;
end;

-- A search that ends without a path, at any point, stashes the key.
rule "no path found"
  phase = SEARCH & (path_len > 0 | !FreeCandidate(cmd_key))
==>
begin
  if stash.full then
    outcome := TABLE_FULL;
    phase   := FINISH;
  else
    AddStashWrite(NewEntry(cmd_key, cmd_action));
    phase := WRITING;
  end;
end;

-- ----------------------------------------------------------------------------
-- Writes, one a bank cycle
-- ----------------------------------------------------------------------------

rule "bank cycle write"
  phase = WRITING
==>
begin
  if writes[write_next].to_stash then
    stash := writes[write_next].value;
  else
    bank[writes[write_next].way][writes[write_next].row] := writes[write_next].value;
  end;
  write_next := write_next + 1;
  if write_next = write_count then
    phase := FINISH;
  end;
end;

rule "command acknowledged"
  phase = FINISH
==>
begin
  if outcome = DONE then
    if op = INSERT then
      acked_present[cmd_key] := true;
      acked_action[cmd_key]  := cmd_action;
    else
      acked_present[cmd_key] := false;
      undefine acked_action[cmd_key];
    end;
  end;
  phase := IDLE;
  ClearEngine();
end;

-- ----------------------------------------------------------------------------
-- Lookups of every key in every bank cycle
-- ----------------------------------------------------------------------------

invariant "ownership: a key not under command is found exactly when acknowledged present"
  forall key : Key do
    UnderCommand(key) | (HitCount(key) > 0) = acked_present[key]
  end;

invariant "data: a hit returns the acknowledged action or the running command's"
  forall key : Key do
    HitCount(key) = 0
    | (acked_present[key] & HitAction(key) = acked_action[key])
    | (UnderCommand(key) & op = INSERT & HitAction(key) = cmd_action)
  end;

invariant "no lookup sees two actions for one key"
  forall key : Key do
    ActionsAgree(key)
  end;

invariant "order: a key under insert is missing only while it was absent"
  forall key : Key do
    !(UnderCommand(key) & op = INSERT & HitCount(key) = 0 & acked_present[key])
  end;

invariant "at rest every key is held once at most"
  phase != IDLE | forall key : Key do HitCount(key) <= 1 end;

liveness "engine returns to idle"
  phase = IDLE;
