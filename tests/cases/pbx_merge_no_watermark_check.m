-- Deliberate fault: the merge lets a record pass a source with no record at its head without the stored watermark check. Expected failure: selected record may leave

-- sizes
const
  SOURCES: 4;
  ENTRIES: 5;
  FIFO_DEPTH: 5;
  PREFETCH_DEPTH: 4;
  OUTPUT_DEPTH: 2;
  STREAK: 4;
  LAST_TAG: 15;
  RECORDS: 10;

type
  source_t: 0 .. SOURCES - 1;
  index_t: 0 .. ENTRIES;
  tag_t: 0 .. LAST_TAG;
  kind_t: enum { ENTRY_RECORD, ENTRY_WATERMARK, ENTRY_MAP };
  slot_t: 0 .. OUTPUT_DEPTH - 1;
  streak_state_t: enum { WAITING, RUNNING, PASSED, VOID };

var
  preload: boolean;
  written: array [source_t] of index_t;
  issued: array [source_t] of index_t;
  consumed: array [source_t] of index_t;
  in_flight: array [source_t] of boolean;
  mark_valid: array [source_t] of boolean;
  mark: array [source_t] of tag_t;
  compare_valid: array [source_t] of boolean;
  older: array [source_t] of array [source_t] of boolean;
  out_count: 0 .. OUTPUT_DEPTH;
  out_tag: array [slot_t] of tag_t;
  last_out: tag_t;
  delivered: 0 .. RECORDS;
  streak: streak_state_t;
  finished: boolean;

-- source sequences
-- Source 0 holds the STREAK oldest records. Source 1 carries a map
-- configuration entry between a watermark and its first record.
function length(s: source_t): index_t;
begin
  switch s
    case 0: return 5;
    case 1: return 5;
    case 2: return 4;
    else return 3;
  end;
end;

function kind_of(s: source_t; i: index_t): kind_t;
begin
  if i = length(s) - 1 then
    return ENTRY_WATERMARK;
  end;
  if s = 1 & i = 0 then
    return ENTRY_WATERMARK;
  end;
  if s = 1 & i = 1 then
    return ENTRY_MAP;
  end;
  if s = 2 & i = 1 then
    return ENTRY_WATERMARK;
  end;
  return ENTRY_RECORD;
end;

function tag_of(s: source_t; i: index_t): tag_t;
begin
  if i = length(s) - 1 then
    return LAST_TAG;
  end;
  switch s
    case 0:
      return i + 1;
    case 1:
      switch i
        case 0: return 2;
        case 1: return 0;
        case 2: return 5;
        else return 9;
      end;
    case 2:
      switch i
        case 0: return 6;
        case 1: return 8;
        else return 11;
      end;
    else
      switch i
        case 0: return 7;
        else return 10;
      end;
  end;
end;

-- count entries held in the prefetch
function held(s: source_t): index_t;
begin
  if in_flight[s] then
    return issued[s] - consumed[s] - 1;
  end;
  return issued[s] - consumed[s];
end;

function head_is_record(s: source_t): boolean;
begin
  return held(s) >= 1 & kind_of(s, consumed[s]) = ENTRY_RECORD;
end;

-- apply the interface rule to the current heads
function may_leave(s: source_t): boolean;
var
  t: tag_t;
begin
  if !head_is_record(s) then
    return false;
  end;
  t := tag_of(s, consumed[s]);
  for j: source_t do
    if j != s then
      if head_is_record(j) then
        if tag_of(j, consumed[j]) <= t then
          return false;
        end;
      else
        if !mark_valid[j] then
          return false;
        end;
        if mark[j] < t then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- count records popped so far
function records_taken(): 0 .. RECORDS;
var
  n: 0 .. RECORDS;
begin
  n := 0;
  for s: source_t do
    for i: index_t do
      if i < consumed[s] & kind_of(s, i) = ENTRY_RECORD then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- check that every other source already shows a later record or watermark
function others_cover(): boolean;
var
  t: tag_t;
begin
  t := tag_of(0, STREAK - 1);
  for j: source_t do
    if j != 0 then
      if head_is_record(j) then
        if tag_of(j, consumed[j]) <= t then
          return false;
        end;
      elsif !mark_valid[j] then
        return false;
      elsif mark[j] < t then
        return false;
      end;
    end;
  end;
  return true;
end;

-- check the registered compare against every other source
function selected(s: source_t): boolean;
begin
  if !head_is_record(s) | !compare_valid[s] then
    return false;
  end;
  for j: source_t do
    if j != s & !older[s][j] then
      return false;
    end;
  end;
  return true;
end;

procedure clear_compare(s: source_t);
begin
  compare_valid[s] := false;
  for j: source_t do
    undefine older[s][j];
  end;
end;

-- set the initial state, with every FIFO empty or already written
procedure start(full: boolean);
begin
  preload := full;
  for s: source_t do
    written[s] := full ? length(s) : 0;
    issued[s] := 0;
    consumed[s] := 0;
    in_flight[s] := false;
    mark_valid[s] := false;
    undefine mark[s];
    clear_compare(s);
  end;
  out_count := 0;
  undefine out_tag;
  last_out := 0;
  delivered := 0;
  streak := WAITING;
  finished := false;
end;

startstate "entries written at any time"
begin
  start(false);
end;

startstate "entries written before the first cycle"
begin
  start(true);
end;

-- run one core_clk cycle
ruleset bin_ready: boolean; writes: 0 .. 15 do
rule "cycle"
  !preload | writes = 0
==>
var
  read: array [source_t] of boolean;
  pop: array [source_t] of boolean;
  known: array [source_t] of boolean;
  next_record: array [source_t] of boolean;
  next_tag: array [source_t] of tag_t;
  next_mark_valid: array [source_t] of boolean;
  next_mark: array [source_t] of tag_t;
  emit: boolean;
  winner: source_t;
  transfer: boolean;
  t: tag_t;
  h: index_t;
begin
  -- issue reads from registered counts alone
  for s: source_t do
    read[s] := held(s) + (in_flight[s] ? 1 : 0) < PREFETCH_DEPTH & written[s] - issued[s] > 0;
  end;

  -- pick the record that leaves
  emit := false;
  undefine winner;
  for s: source_t do
    if may_leave(s) & !selected(s) then
      cover "record waits for its compare" true;
    end;
    if selected(s) then
      assert "one record selected per cycle" !emit;
      assert "selected record may leave" may_leave(s);
      emit := true;
      winner := s;
    end;
  end;
  if out_count = OUTPUT_DEPTH then
    emit := false;
  end;

  -- pop every non-record head and the record that leaves
  for s: source_t do
    pop[s] := held(s) >= 1 & kind_of(s, consumed[s]) != ENTRY_RECORD;
  end;
  if emit then
    if exists s: source_t do pop[s] end then
      cover "watermark or map entry consumed beside a leaving record" true;
    end;
    pop[winner] := true;
  end;

  -- update the stored watermarks
  for s: source_t do
    next_mark_valid[s] := mark_valid[s];
    if mark_valid[s] then
      next_mark[s] := mark[s];
    else
      undefine next_mark[s];
    end;
    if pop[s] & kind_of(s, consumed[s]) != ENTRY_MAP then
      next_mark_valid[s] := true;
      next_mark[s] := tag_of(s, consumed[s]);
    end;
  end;

  -- find the next heads from the kept head or the registered next entry
  -- The merge does not see the FIFO read data, so a head that arrives from
  -- it gets its compare one cycle after it reaches the head register.
  for s: source_t do
    h := held(s);
    if pop[s] then
      known[s] := h >= 2;
    else
      known[s] := h >= 1;
    end;
    undefine next_tag[s];
    next_record[s] := false;
    if known[s] then
      if pop[s] then
        next_record[s] := kind_of(s, consumed[s] + 1) = ENTRY_RECORD;
        next_tag[s] := tag_of(s, consumed[s] + 1);
      else
        next_record[s] := kind_of(s, consumed[s]) = ENTRY_RECORD;
        next_tag[s] := tag_of(s, consumed[s]);
      end;
    end;
  end;

  -- register the pairwise compare for the next cycle
  -- A source whose next head is not known counts as having no record, which
  -- is safe because its stored watermark bounds every record it can hold.
  for s: source_t do
    clear_compare(s);
    if known[s] & next_record[s] then
      compare_valid[s] := true;
      for j: source_t do
        if j != s then
          if known[j] & next_record[j] then
            older[s][j] := next_tag[s] < next_tag[j];
          else
            older[s][j] := true;
          end;
        end;
      end;
    end;
  end;

  -- move the output buffer and the binner link
  transfer := out_count > 0 & bin_ready;
  if transfer then
    assert "draw order at the binner" out_tag[0] > last_out;
    last_out := out_tag[0];
    delivered := delivered + 1;
    if out_count = 2 then
      out_tag[0] := out_tag[1];
      undefine out_tag[1];
    else
      undefine out_tag[0];
    end;
    out_count := out_count - 1;
  end;
  if emit then
    t := tag_of(winner, consumed[winner]);
    out_tag[out_count] := t;
    out_count := out_count + 1;
  end;

  -- follow the streak of the oldest records of source 0
  if streak = RUNNING then
    assert "oldest records leave in consecutive cycles" emit & winner = 0;
    if consumed[0] = STREAK - 1 then
      streak := PASSED;
    elsif !bin_ready then
      streak := VOID;
    end;
  end;
  if streak = WAITING & emit & winner = 0 then
    if written[0] >= STREAK & bin_ready & others_cover() then
      streak := RUNNING;
    else
      streak := VOID;
    end;
  end;

  -- update the registers and the FIFO writes
  for s: source_t do
    mark_valid[s] := next_mark_valid[s];
    if next_mark_valid[s] then
      mark[s] := next_mark[s];
    else
      undefine mark[s];
    end;
    if pop[s] then
      consumed[s] := consumed[s] + 1;
    end;
    if read[s] then
      issued[s] := issued[s] + 1;
    end;
    in_flight[s] := read[s];
    if ((writes >> s) & 1) = 1 & written[s] < length(s) & written[s] - issued[s] < FIFO_DEPTH then
      written[s] := written[s] + 1;
    end;
  end;
end;
end;

-- checks
invariant "prefetch never overfills"
  forall s: source_t do held(s) + (in_flight[s] ? 1 : 0) <= PREFETCH_DEPTH end;

invariant "output buffer within depth"
  out_count <= OUTPUT_DEPTH;

invariant "no record lost or repeated"
  delivered + out_count = records_taken();

cover "oldest records leave in consecutive cycles"
  streak = PASSED;

cover "output buffer full"
  out_count = OUTPUT_DEPTH;

cover "every record delivered"
  delivered = RECORDS;

-- Keep the finished state changing, so the deadlock check flags only states
-- that stop short of the last record.
rule "every record delivered"
  delivered = RECORDS
==>
begin
  finished := !finished;
end;
