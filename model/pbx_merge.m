-- Ponza-PBX merge pipeline

-- sizes
const
  SOURCES: 4;
  ENTRIES: 7;
  FIFO_DEPTH: 5;
  PREFETCH_DEPTH: 4;
  OUTPUT_DEPTH: 2;
  STREAK: 4;
  LAST_TAG: 15;
  RECORDS: 9;

type
  source_t: 0 .. SOURCES - 1;
  index_t: 0 .. ENTRIES;
  tag_t: 0 .. LAST_TAG;
  kind_t: enum { ENTRY_RECORD, ENTRY_WATERMARK, ENTRY_MAP };
  slot_t: 0 .. OUTPUT_DEPTH - 1;
  streak_state_t: enum { WAITING, RUNNING, PASSED, VOID };

var
  written: array [source_t] of index_t;
  issued: array [source_t] of index_t;
  consumed: array [source_t] of index_t;
  folded: array [source_t] of index_t;
  in_flight: array [source_t] of boolean;
  fresh: array [source_t] of boolean;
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
-- Source 0 holds the STREAK oldest records. Record 6 stands behind
-- watermark 5 and must follow record 4 in the next cycle once that watermark
-- is folded. Source 1 carries a map configuration entry ahead of its record.
-- Source 3 has a run of two watermarks behind record 10, which waits for
-- records 8 and 9 of sources 1 and 2.
function length(s: source_t): index_t;
begin
  switch s
    case 0: return 7;
    case 1: return 3;
    case 2: return 2;
    else return 4;
  end;
end;

function kind_of(s: source_t; i: index_t): kind_t;
begin
  if i = length(s) - 1 then
    return ENTRY_WATERMARK;
  end;
  switch s
    case 0:
      if i = 4 then
        return ENTRY_WATERMARK;
      end;
    case 1:
      if i = 0 then
        return ENTRY_MAP;
      end;
    case 3:
      if i = 2 then
        return ENTRY_WATERMARK;
      end;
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
      return i = 0 ? 0 : 8;
    case 2:
      return 9;
    else
      return i = 0 ? 7 : i + 9;
  end;
end;

-- count entries that have reached the prefetch
function arrived(s: source_t): index_t;
begin
  return in_flight[s] ? issued[s] - 1 : issued[s];
end;

-- count entries held at the head and in the prefetch
function held(s: source_t): index_t;
begin
  return arrived(s) - consumed[s] - folded[s];
end;

-- find the entry at a place, the head being place 0
function entry_at(s: source_t; place: index_t): index_t;
begin
  if place = 0 then
    return consumed[s];
  end;
  return consumed[s] + folded[s] + place;
end;

-- A record counts as present from the cycle after it arrives, so the entry
-- that arrived last is not present while fresh is set.
function present(s: source_t; i: index_t): boolean;
begin
  return i + (fresh[s] ? 1 : 0) < arrived(s);
end;

-- A watermark folded behind the head keeps the head's tag out of the
-- stored watermark, as mark_ahead does in the RTL.
function mark_ahead(s: source_t): boolean;
begin
  return folded[s] > 0;
end;

function head_is_record(s: source_t): boolean;
begin
  return held(s) >= 1 & kind_of(s, consumed[s]) = ENTRY_RECORD;
end;

-- apply the interface rule to the current heads
function may_leave(s: source_t): boolean;
var
  t: tag_t;
  h: index_t;
begin
  if !head_is_record(s) then
    return false;
  end;
  t := tag_of(s, consumed[s]);
  for j: source_t do
    if j != s then
      h := consumed[j];
      if held(j) >= 1 & kind_of(j, h) = ENTRY_RECORD then
        if tag_of(j, h) <= t then
          return false;
        end;
      elsif held(j) >= 1 & kind_of(j, h) = ENTRY_WATERMARK then
        if tag_of(j, h) < t then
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
  if !compare_valid[s] | !head_is_record(s) then
    return false;
  end;
  for j: source_t do
    if j != s & !older[s][j] then
      return false;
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

-- find the last record or watermark taken from a source
function last_taken(s: source_t): index_t;
var
  i: index_t;
begin
  if folded[s] > 0 then
    return consumed[s] + folded[s];
  end;
  i := consumed[s];
  while i > 0 do
    if kind_of(s, i - 1) != ENTRY_MAP then
      return i - 1;
    end;
    i := i - 1;
  end;
  return ENTRIES;
end;

-- find the first record not yet taken from a source
function first_record(s: source_t): index_t;
var
  i: index_t;
begin
  i := consumed[s];
  while i < length(s) do
    if kind_of(s, i) = ENTRY_RECORD then
      return i;
    end;
    i := i + 1;
  end;
  return ENTRIES;
end;

-- check that a source shows the compare a tag at or after t
function covers(j: source_t; t: tag_t): boolean;
var
  h: index_t;
begin
  h := consumed[j];
  if held(j) >= 1 & present(j, h) then
    if kind_of(j, h) = ENTRY_RECORD then
      return tag_of(j, h) > t;
    end;
    if kind_of(j, h) = ENTRY_WATERMARK then
      return tag_of(j, h) >= t;
    end;
  end;
  return mark_valid[j] & mark[j] >= t;
end;

-- check that the oldest record is present and shown to be the oldest, and
-- that the output buffer has room
function oldest_due(): boolean;
var
  found: boolean;
  s: source_t;
  t: tag_t;
  i: index_t;
begin
  if out_count = OUTPUT_DEPTH then
    return false;
  end;
  found := false;
  for j: source_t do
    i := first_record(j);
    if i < ENTRIES then
      if !found | tag_of(j, i) < t then
        found := true;
        s := j;
        t := tag_of(j, i);
      end;
    end;
  end;
  if !found then
    return false;
  end;
  if !present(s, first_record(s)) then
    return false;
  end;
  for j: source_t do
    if j != s & !covers(j, t) then
      return false;
    end;
  end;
  return true;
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

-- check that the writes land, each in a store with room after this cycle's read
function writable(writes: 0 .. 15): boolean;
var
  waiting: index_t;
begin
  for s: source_t do
    if ((writes >> s) & 1) = 1 then
      if written[s] = length(s) then
        return false;
      end;
      waiting := written[s] - issued[s];
      if waiting > 0 & held(s) + (in_flight[s] ? 1 : 0) < PREFETCH_DEPTH then
        waiting := waiting - 1;
      end;
      if waiting >= FIFO_DEPTH then
        return false;
      end;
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
  for s: source_t do
    written[s] := full ? length(s) : 0;
    issued[s] := 0;
    consumed[s] := 0;
    folded[s] := 0;
    in_flight[s] := false;
    fresh[s] := false;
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
-- Only writes that land are enumerated, because any other write changes
-- nothing.
ruleset bin_ready: boolean; writes: 0 .. 15 do
rule "cycle"
  writable(writes)
==>
var
  count: array [source_t] of index_t;
  read: array [source_t] of boolean;
  taken: array [source_t] of index_t;
  fold_place: array [source_t] of index_t;
  fold_count: array [source_t] of index_t;
  known: array [source_t] of boolean;
  next_kind: array [source_t] of kind_t;
  next_tag: array [source_t] of tag_t;
  next_mark_valid: array [source_t] of boolean;
  next_mark: array [source_t] of tag_t;
  shown_valid: array [source_t] of boolean;
  shown_tag: array [source_t] of tag_t;
  emit: boolean;
  winner: source_t;
  transfer: boolean;
  h: index_t;
begin
  -- issue reads from registered counts alone
  for s: source_t do
    count[s] := held(s);
    read[s] := count[s] + (in_flight[s] ? 1 : 0) < PREFETCH_DEPTH & written[s] - issued[s] > 0;
  end;

  -- pick the record that leaves
  emit := false;
  undefine winner;
  for s: source_t do
    if !emit & selected(s) then
      emit := true;
      winner := s;
    end;
  end;
  if out_count = OUTPUT_DEPTH then
    emit := false;
  end;

  -- take the heads, a watermark head with a watermark directly behind it
  for s: source_t do
    taken[s] := 0;
    if count[s] >= 1 then
      switch kind_of(s, consumed[s])
        case ENTRY_WATERMARK:
          taken[s] := 1;
          if count[s] >= 2 then
            if kind_of(s, entry_at(s, 1)) = ENTRY_WATERMARK then
              cover "two watermarks taken at a head" true;
              taken[s] := 2;
            end;
          end;
        case ENTRY_MAP:
          taken[s] := 1;
        else
          if emit then
            if winner = s then
              taken[s] := 1;
            end;
          end;
      end;
    end;
  end;
  if emit then
    if exists s: source_t do s != winner & taken[s] > 0 end then
      cover "watermark or map entry consumed beside a leaving record" true;
    end;
  end;

  -- fold watermarks behind a record head into the stored watermark
  -- Skip takes them from behind a record that waits, stack from behind a
  -- record that moves up. Either takes a run of two.
  for s: source_t do
    fold_place[s] := 0;
    fold_count[s] := 0;
    if count[s] > taken[s] + 1 then
      if taken[s] = 0 then
        if kind_of(s, consumed[s]) = ENTRY_RECORD then
          fold_place[s] := 1;
        end;
      elsif kind_of(s, entry_at(s, taken[s])) = ENTRY_RECORD then
        fold_place[s] := taken[s] + 1;
      end;
    end;
    if fold_place[s] > 0 then
      if kind_of(s, entry_at(s, fold_place[s])) = ENTRY_WATERMARK then
        fold_count[s] := 1;
        if count[s] > fold_place[s] + 1 then
          if kind_of(s, entry_at(s, fold_place[s] + 1)) = ENTRY_WATERMARK then
            cover "two watermarks folded together" true;
            fold_count[s] := 2;
          end;
        end;
        if taken[s] = 0 then
          cover "watermark folded behind a waiting record" true;
        else
          cover "watermark folded behind a record that moves up" true;
        end;
      end;
    end;
  end;

  -- update the stored watermarks
  -- The last folded tag wins, and a record with a folded watermark behind it
  -- leaves without writing its own tag.
  for s: source_t do
    next_mark_valid[s] := mark_valid[s];
    if mark_valid[s] then
      next_mark[s] := mark[s];
    else
      undefine next_mark[s];
    end;
    if fold_count[s] > 0 then
      next_mark_valid[s] := true;
      next_mark[s] := tag_of(s, entry_at(s, fold_place[s] + fold_count[s] - 1));
    elsif taken[s] > 0 then
      switch kind_of(s, consumed[s])
        case ENTRY_WATERMARK:
          next_mark_valid[s] := true;
          next_mark[s] := tag_of(s, entry_at(s, taken[s] - 1));
        case ENTRY_RECORD:
          if !mark_ahead(s) then
            next_mark_valid[s] := true;
            next_mark[s] := tag_of(s, consumed[s]);
          end;
      end;
    end;
  end;

  -- find the next heads from the kept head or the registered next entry
  -- The merge does not see the FIFO read data, so a head that arrives from
  -- it gets its compare one cycle after it reaches the head register.
  for s: source_t do
    known[s] := count[s] > taken[s];
    undefine next_kind[s];
    undefine next_tag[s];
    if known[s] then
      h := entry_at(s, taken[s]);
      next_kind[s] := kind_of(s, h);
      next_tag[s] := tag_of(s, h);
    end;
  end;

  -- find the watermark each source shows without a record at its next head
  -- A watermark that moves up to a head counts as stored already.
  for s: source_t do
    shown_valid[s] := next_mark_valid[s];
    if next_mark_valid[s] then
      shown_tag[s] := next_mark[s];
    else
      undefine shown_tag[s];
    end;
    if known[s] then
      if next_kind[s] = ENTRY_WATERMARK then
        shown_valid[s] := true;
        shown_tag[s] := next_tag[s];
      end;
    end;
  end;

  -- register the pairwise compare for the next cycle
  -- A source whose next head is not known counts as having no record, which
  -- is safe because its stored watermark bounds every record it can hold.
  for s: source_t do
    clear_compare(s);
    if known[s] then
      if next_kind[s] = ENTRY_RECORD then
        compare_valid[s] := true;
        for j: source_t do
          if j != s then
            if known[j] & next_kind[j] = ENTRY_RECORD then
              older[s][j] := next_tag[s] < next_tag[j];
            else
              older[s][j] := shown_valid[j] ? shown_tag[j] >= next_tag[s] : false;
            end;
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
    out_tag[out_count] := tag_of(winner, consumed[winner]);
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
  if streak = WAITING & emit then
    if winner = 0 then
      if written[0] >= STREAK & bin_ready & others_cover() then
        streak := RUNNING;
      else
        streak := VOID;
      end;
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
    if taken[s] > 0 then
      consumed[s] := entry_at(s, taken[s]);
      folded[s] := fold_count[s];
    else
      folded[s] := folded[s] + fold_count[s];
    end;
    fresh[s] := in_flight[s];
    if read[s] then
      issued[s] := issued[s] + 1;
    end;
    in_flight[s] := read[s];
    if ((writes >> s) & 1) = 1 then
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

invariant "one record selected per cycle"
  forall s: source_t do
    forall j: source_t do
      s >= j | !selected(s) | !selected(j)
    end
  end;

invariant "selected record may leave"
  forall s: source_t do !selected(s) | may_leave(s) end;

invariant "oldest present record leaves while the output buffer has room"
  !oldest_due() | exists s: source_t do selected(s) end;

invariant "no record lost or repeated"
  delivered + out_count = records_taken();

invariant "only watermarks behind a record head are folded"
  forall s: source_t do
    folded[s] = 0 |
    (head_is_record(s) &
     forall i: index_t do
       i <= consumed[s] | i > consumed[s] + folded[s] | kind_of(s, i) = ENTRY_WATERMARK
     end)
  end;

invariant "stored watermark is the last tag taken"
  forall s: source_t do
    last_taken(s) = ENTRIES
      ? !mark_valid[s]
      : mark_valid[s] & mark[s] = tag_of(s, last_taken(s))
  end;

cover "record waits for its compare"
  exists s: source_t do may_leave(s) & !selected(s) end;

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
