-- Deliberate fault: a throttled die never leaves a free slot empty. Expected failure: bounded injection wait

-- sizes
const
  DIES: 3;
  TAGS: 3;
  ITEMS: 3;
  BUCKET_DEPTH: 2;
  QUEUE_SPACE: 2;
  CREDIT_MAX: 6;
  WATERMARK_GAP: 2;
  HUNGRY_WAIT: 2;
  THROTTLE_RUN: 2;
  CREDIT_GAP: 2;
  WAIT_BOUND: 7;

type
  die_t: 0 .. DIES - 1;
  tag_t: 0 .. TAGS;
  record_t: 1 .. TAGS;
  item_t: 0 .. ITEMS;
  count_t: 0 .. QUEUE_SPACE;
  credit_t: 0 .. CREDIT_MAX;
  kind_t: enum { ENTRY_RECORD, ENTRY_WATERMARK, ENTRY_MAP };
  entry_t: record
    kind: kind_t;
    tag: tag_t;
  end;
  bucket_t: record
    count: 0 .. BUCKET_DEPTH;
    item: array [0 .. BUCKET_DEPTH - 1] of entry_t;
  end;
  queue_t: record
    count: count_t;
    item: array [0 .. QUEUE_SPACE - 1] of entry_t;
  end;
  flit_kind_t: enum { FLIT_IDLE, FLIT_ENTRY, FLIT_CONFIG };
  flit_t: record
    kind: flit_kind_t;
    dest: die_t;
    source: die_t;
    entry: entry_t;
    credit_valid: boolean;
    credit_to: die_t;
    credit_from: die_t;
    credit_count: 1 .. CREDIT_MAX;
    hungry_valid: boolean;
    hungry_die: die_t;
  end;
  scenario_t: enum { ORDER, CORE_RESET, RING_RESET, TRAFFIC };

var
  scenario: scenario_t;
  short: boolean;
  space: count_t;
  bucket_space: 1 .. BUCKET_DEPTH;
  credits_configured: credit_t;

  -- ring
  slot: array [die_t] of flit_t;
  credit: array [die_t] of array [die_t] of credit_t;
  configured: array [die_t] of boolean;
  owed: array [die_t] of array [die_t] of credit_t;
  credit_pause: array [die_t] of 0 .. CREDIT_GAP - 1;
  credit_turn: array [die_t] of die_t;
  owed_waited: array [die_t] of 0 .. WAIT_BOUND;
  waited: array [die_t] of 0 .. WAIT_BOUND;
  hungry: array [die_t] of boolean;
  run: array [die_t] of 0 .. THROTTLE_RUN;

  -- bucket[die][destination] with the loopback at [die][die], queue[die][source]
  bucket: array [die_t] of array [die_t] of bucket_t;
  queue: array [die_t] of array [die_t] of queue_t;

  -- ingest
  position: array [die_t] of item_t;
  marker_first: array [die_t] of boolean;
  last_tag: array [die_t] of tag_t;
  last_written: array [die_t] of array [die_t] of tag_t;
  refresh_due: array [die_t] of array [die_t] of boolean;
  stalled: array [die_t] of boolean;
  in_reset: array [die_t] of boolean;
  map_written: array [die_t] of boolean;

  -- merge and binner
  mark: array [die_t] of array [die_t] of tag_t;
  last_out: array [die_t] of tag_t;
  delivered: array [record_t] of array [die_t] of boolean;
  lost: array [record_t] of array [die_t] of boolean;

  -- environment
  config_due: array [die_t] of boolean;
  map_due: array [die_t] of boolean;
  core_resets: 0 .. 1;
  ring_resets: 0 .. 1;
  stalls: 0 .. 1;
  finished: boolean;

-- workload
-- Die 0 sends records 1 (for dies 1 and 2) and 2 (for dies 0 and 2) and a
-- marker 3, die 1 sends record 3 (for dies 0 and 2), and die 2 is the idle
-- source with one marker. A marker covers every tag up to its own, and a
-- record covers the tags below it on its own link, so a link need not carry
-- a marker for every tag. Record 2 is the one whose watermark toward die 1
-- the gap rule holds back. The reset scenarios leave record 2 out.
function items(d: die_t): item_t;
begin
  if d != 0 then
    return 1;
  end;
  return short ? 2 : 3;
end;

function item_tag(d: die_t; i: item_t): tag_t;
begin
  if i = 0 then
    return 0;
  end;
  if d != 0 | i = items(0) then
    return 3;
  end;
  return i;
end;

function item_is_record(d: die_t; i: item_t): boolean;
begin
  return d = 1 | (d = 0 & i < items(0));
end;

function sent(t: record_t): boolean;
begin
  return t != 2 | !short;
end;

function source_of(t: record_t): die_t;
begin
  return t = 3 ? 1 : 0;
end;

function owns(t: record_t; o: die_t): boolean;
begin
  return t = 1 ? o != 0 : o != 1;
end;

function upstream(d: die_t): die_t;
begin
  return (d + DIES - 1) % DIES;
end;

-- store helpers
procedure bucket_push(var b: bucket_t; kind: kind_t; tag: tag_t);
begin
  assert "bucket written while full" b.count < bucket_space;
  b.item[b.count].kind := kind;
  b.item[b.count].tag := tag;
  b.count := b.count + 1;
end;

procedure bucket_pop(var b: bucket_t);
begin
  for i: 0 .. BUCKET_DEPTH - 1 do
    if i + 1 < b.count then
      b.item[i] := b.item[i + 1];
    end;
  end;
  b.count := b.count - 1;
  undefine b.item[b.count];
end;

procedure queue_pop(var q: queue_t);
begin
  for i: 0 .. QUEUE_SPACE - 1 do
    if i + 1 < q.count then
      q.item[i] := q.item[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.item[q.count];
end;

-- read the head of merge source s at die d
function head_count(d: die_t; s: die_t): count_t;
begin
  if s = d then
    return bucket[d][d].count;
  end;
  return queue[d][s].count;
end;

function head_kind(d: die_t; s: die_t): kind_t;
begin
  if s = d then
    return bucket[d][d].item[0].kind;
  end;
  return queue[d][s].item[0].kind;
end;

function head_tag(d: die_t; s: die_t): tag_t;
begin
  if s = d then
    return bucket[d][d].item[0].tag;
  end;
  return queue[d][s].item[0].tag;
end;

-- check that source j lets a record with tag t leave
function covers(d: die_t; j: die_t; t: tag_t): boolean;
begin
  if head_count(d, j) > 0 then
    if head_kind(d, j) = ENTRY_RECORD then
      return head_tag(d, j) > t;
    end;
  end;
  if isundefined(mark[d][j]) then
    return false;
  end;
  return mark[d][j] >= t;
end;

procedure pop_source(d: die_t; s: die_t);
begin
  if s = d then
    bucket_pop(bucket[d][d]);
  else
    queue_pop(queue[d][s]);
    owed[d][s] := owed[d][s] + 1;
  end;
end;

-- flush stores on a reset
procedure flush_bucket(d: die_t; b: die_t);
begin
  for i: 0 .. BUCKET_DEPTH - 1 do
    if i < bucket[d][b].count then
      if bucket[d][b].item[i].kind = ENTRY_RECORD then
        lost[bucket[d][b].item[i].tag][b] := true;
      end;
    end;
  end;
  bucket[d][b].count := 0;
  undefine bucket[d][b].item;
end;

procedure flush_queue(d: die_t; s: die_t; credited: boolean);
begin
  for i: 0 .. QUEUE_SPACE - 1 do
    if i < queue[d][s].count then
      if queue[d][s].item[i].kind = ENTRY_RECORD then
        lost[queue[d][s].item[i].tag][d] := true;
      end;
      if credited & queue[d][s].item[i].kind != ENTRY_MAP then
        cover "queued entry credited back by a CORE reset" true;
        owed[d][s] := owed[d][s] + 1;
      end;
    end;
  end;
  queue[d][s].count := 0;
  undefine queue[d][s].item;
end;

procedure clear_flit(var f: flit_t);
begin
  f.kind := FLIT_IDLE;
  undefine f.dest;
  undefine f.source;
  undefine f.entry;
end;

-- After a reset only the buckets toward the dies that lost stored
-- watermarks can need a repeated watermark.
procedure arm_refresh(target: die_t; all: boolean);
begin
  for d: die_t do
    for b: die_t do
      if all ? b != d : b = target then
        refresh_due[d][b] := !isundefined(last_tag[d]);
      end;
    end;
  end;
end;

-- set the initial state of a scenario
procedure start(s: scenario_t);
begin
  scenario := s;
  short := s = CORE_RESET | s = RING_RESET;
  bucket_space := short ? 1 : BUCKET_DEPTH;
  space := 2;
  credits_configured := 2;
  core_resets := 0;
  ring_resets := 0;
  stalls := 0;
  finished := false;
  for d: die_t do
    clear_flit(slot[d]);
    slot[d].credit_valid := false;
    undefine slot[d].credit_to;
    undefine slot[d].credit_from;
    undefine slot[d].credit_count;
    slot[d].hungry_valid := false;
    undefine slot[d].hungry_die;
    configured[d] := false;
    credit_pause[d] := 0;
    credit_turn[d] := d;
    owed_waited[d] := 0;
    waited[d] := 0;
    hungry[d] := false;
    run[d] := 0;
    position[d] := 0;
    marker_first[d] := false;
    undefine last_tag[d];
    stalled[d] := false;
    in_reset[d] := false;
    map_written[d] := false;
    last_out[d] := 0;
    config_due[d] := true;
    map_due[d] := true;
    for x: die_t do
      credit[d][x] := 0;
      owed[d][x] := 0;
      bucket[d][x].count := 0;
      undefine bucket[d][x].item;
      queue[d][x].count := 0;
      undefine queue[d][x].item;
      undefine last_written[d][x];
      refresh_due[d][x] := false;
      undefine mark[d][x];
    end;
  end;
  for t: record_t do
    for o: die_t do
      delivered[t][o] := false;
      lost[t][o] := false;
    end;
  end;
end;

startstate "records in draw order"
begin
  start(ORDER);
end;

startstate "CORE reset of one die and a stalled link"
begin
  start(CORE_RESET);
  core_resets := 1;
  stalls := 1;
end;

startstate "ring reset"
begin
  start(RING_RESET);
  ring_resets := 1;
end;

-- Every die has a watermark for each other die at all times, the merges
-- consume on arrival and the credits cover the ring latency, so the ring
-- saturates and only hungry and throttle let a die in.
startstate "saturated ring"
begin
  start(TRAFFIC);
  space := 0;
  credits_configured := CREDIT_MAX;
  for d: die_t do
    position[d] := items(d);
    map_written[d] := true;
    map_due[d] := false;
  end;
end;

-- merge at every die
-- The merge runs to completion after every step. It consumes the watermark
-- and map entries at the heads and lets records leave, oldest first, until
-- no head record may leave.
procedure consume_heads(d: die_t);
begin
  for s: die_t do
    while head_count(d, s) > 0 & head_kind(d, s) != ENTRY_RECORD do
      if head_kind(d, s) = ENTRY_MAP then
        assert "map entry only from a queue" s != d;
        map_written[d] := true;
        queue_pop(queue[d][s]);
      else
        mark[d][s] := head_tag(d, s);
        pop_source(d, s);
      end;
    end;
  end;
end;

procedure merge(d: die_t);
var
  t: tag_t;
  leaves: boolean;
  winner: die_t;
begin
  leaves := !in_reset[d];
  while leaves do
    consume_heads(d);
    leaves := false;
    undefine winner;
    for s: die_t do
      if head_count(d, s) > 0 then
        if head_kind(d, s) = ENTRY_RECORD & forall j: die_t do j = s | covers(d, j, head_tag(d, s)) end then
          assert "one record may leave" !leaves;
          leaves := true;
          winner := s;
        end;
      end;
    end;
    if leaves then
      t := head_tag(d, winner);
      assert "record reaches an owner" owns(t, d);
      assert "record comes from its source die" source_of(t) = winner;
      assert "record delivered once" !delivered[t][d];
      assert "record was not flushed" !lost[t][d];
      assert "draw order at the binner" t > last_out[d];
      delivered[t][d] := true;
      last_out[d] := t;
      mark[d][winner] := t;
      pop_source(d, winner);
    end;
  end;
end;

procedure merge_all();
begin
  for d: die_t do
    merge(d);
  end;
end;

-- send configuration from an agent just upstream of each die
ruleset d: die_t do
  rule "send credit configuration"
    config_due[d] & slot[upstream(d)].kind = FLIT_IDLE
  ==>
  begin
    finished := false;
    slot[upstream(d)].kind := FLIT_CONFIG;
    slot[upstream(d)].dest := d;
    config_due[d] := false;
  end;

  rule "send map configuration"
    map_due[d] & slot[upstream(d)].kind = FLIT_IDLE
  ==>
  begin
    finished := false;
    slot[upstream(d)].kind := FLIT_ENTRY;
    slot[upstream(d)].dest := d;
    slot[upstream(d)].source := upstream(d);
    slot[upstream(d)].entry.kind := ENTRY_MAP;
    slot[upstream(d)].entry.tag := 0;
    map_due[d] := false;
  end;
end;

-- accept from the primitive link and write the buckets
ruleset d: die_t do
  rule "accept record or marker"
    !in_reset[d] & !stalled[d]
    & (marker_first[d] | position[d] < items(d))
    & (forall x: die_t do map_written[x] end)
    & (forall b: die_t do bucket[d][b].count < bucket_space end)
  ==>
  var
    t: tag_t;
    is_record: boolean;
    written: boolean;
  begin
    finished := false;
    is_record := false;
    if marker_first[d] then
      cover "marker first after a CORE reset" true;
    else
      position[d] := position[d] + 1;
      is_record := item_is_record(d, position[d]);
    end;
    t := item_tag(d, position[d]);
    marker_first[d] := false;
    for b: die_t do
      written := true;
      if !is_record then
        bucket_push(bucket[d][b], ENTRY_WATERMARK, t);
      elsif owns(t, b) then
        bucket_push(bucket[d][b], ENTRY_RECORD, t);
      elsif bucket[d][b].count = 0 & (isundefined(last_written[d][b]) | t >= last_written[d][b] + WATERMARK_GAP) then
        bucket_push(bucket[d][b], ENTRY_WATERMARK, t);
      else
        written := false;
        cover "watermark held back by the gap rule" true;
      end;
      if written then
        last_written[d][b] := t;
      end;
      refresh_due[d][b] := !written;
    end;
    last_tag[d] := t;
    merge_all();
  end;

  -- Fire the refresh only where it writes a tag that the bucket has not
  -- carried since the last reset, because a repeated watermark changes no
  -- stored watermark and would keep the state space from closing.
  rule "idle refresh"
    !in_reset[d] & !isundefined(last_tag[d])
    & (exists b: die_t do refresh_due[d][b] & bucket[d][b].count = 0 end)
  ==>
  begin
    finished := false;
    cover "idle refresh" true;
    for b: die_t do
      if refresh_due[d][b] & bucket[d][b].count = 0 then
        bucket_push(bucket[d][b], ENTRY_WATERMARK, last_tag[d]);
        last_written[d][b] := last_tag[d];
        refresh_due[d][b] := false;
      end;
    end;
    merge_all();
  end;

  -- Stall only die 0. A stall of die 1 or 2 leaves their coverage at 0 and
  -- asks for no record, and it removes behaviour, so it checks nothing new.
  rule "stall primitive link"
    stalls > 0 & d = 0 & !stalled[d] & !marker_first[d] & !in_reset[d]
  ==>
  begin
    finished := false;
    stalled[d] := true;
    stalls := 0;
  end;

  rule "assert CORE reset"
    core_resets > 0 & !stalled[d] & (forall x: die_t do map_written[x] end)
  ==>
  begin
    finished := false;
    core_resets := 0;
    in_reset[d] := true;
    for x: die_t do
      flush_bucket(d, x);
      if x != d then
        flush_queue(d, x, true);
      end;
      undefine mark[d][x];
      undefine last_written[d][x];
    end;
    undefine last_tag[d];
    marker_first[d] := true;
  end;

  -- Arm the refresh toward this die on release, because watermarks sent
  -- to it while it was in reset were dropped.
  rule "release CORE reset"
    in_reset[d]
  ==>
  begin
    finished := false;
    in_reset[d] := false;
    arm_refresh(d, false);
    merge_all();
  end;
end;

-- reset the ring at all dies
rule "ring reset"
  ring_resets > 0
==>
begin
  finished := false;
  ring_resets := 0;
  for d: die_t do
    if slot[d].kind = FLIT_ENTRY & slot[d].entry.kind = ENTRY_RECORD then
      cover "record on the ring cleared by the ring reset" true;
      lost[slot[d].entry.tag][slot[d].dest] := true;
    end;
    clear_flit(slot[d]);
    slot[d].credit_valid := false;
    undefine slot[d].credit_to;
    undefine slot[d].credit_from;
    undefine slot[d].credit_count;
    slot[d].hungry_valid := false;
    undefine slot[d].hungry_die;
    configured[d] := false;
    config_due[d] := true;
    map_due[d] := !map_written[d];
    credit_pause[d] := 0;
    owed_waited[d] := 0;
    waited[d] := 0;
    hungry[d] := false;
    run[d] := 0;
    for x: die_t do
      credit[d][x] := 0;
      owed[d][x] := 0;
      if x != d then
        flush_bucket(d, x);
        flush_queue(d, x, false);
        undefine mark[d][x];
      end;
    end;
  end;
  arm_refresh(0, true);
end;

-- check that bucket b of die d may be served this cycle
function bucket_ready(d: die_t; b: die_t): boolean;
var
  f: flit_t;
begin
  if scenario != TRAFFIC & bucket[d][b].count = 0 then
    return false;
  end;
  if credit[d][b] > 0 then
    return true;
  end;
  f := slot[upstream(d)];
  if !f.credit_valid then
    return false;
  end;
  return f.credit_to = d & f.credit_from = b;
end;

-- find cycles that change nothing, with an idle ring and no work
function ring_quiet(): boolean;
begin
  for d: die_t do
    if slot[d].kind != FLIT_IDLE | slot[d].credit_valid | slot[d].hungry_valid then
      return false;
    end;
    if credit_pause[d] > 0 | waited[d] > 0 | owed_waited[d] > 0 | run[d] > 0 | hungry[d] then
      return false;
    end;
    for x: die_t do
      if owed[d][x] > 0 then
        return false;
      end;
      if x != d & credit[d][x] > 0 & (scenario = TRAFFIC | bucket[d][x].count > 0) then
        return false;
      end;
    end;
  end;
  return true;
end;

function both_ready(d: die_t): boolean;
begin
  return bucket_ready(d, (d + 1) % DIES) & bucket_ready(d, (d + 2) % DIES);
end;

-- run one ring_clk cycle at every ring stop
ruleset preference: 0 .. 7 do
rule "ring cycle"
  !ring_quiet()
  & forall d: die_t do ((preference >> d) & 1) = 0 | both_ready(d) end
==>
var
  incoming: array [die_t] of flit_t;
  f: flit_t;
  throttled: boolean;
  ready: boolean;
  injected: boolean;
  b: die_t;
  x: die_t;
  found: boolean;
begin
  finished := false;
  for d: die_t do
    incoming[d] := slot[upstream(d)];
  end;

  for d: die_t do
    f := incoming[d];

    -- clear or read the hungry field at R1
    throttled := false;
    if f.hungry_valid then
      if f.hungry_die = d then
        f.hungry_valid := false;
        undefine f.hungry_die;
      else
        throttled := true;
      end;
    end;

    -- take a credit field at R1
    if f.credit_valid then
      if f.credit_to = d then
        assert "credit for a die that returns it" f.credit_from != d;
        assert "credit counter within queue space" credit[d][f.credit_from] + f.credit_count <= credits_configured;
        credit[d][f.credit_from] := credit[d][f.credit_from] + f.credit_count;
        f.credit_valid := false;
        undefine f.credit_to;
        undefine f.credit_from;
        undefine f.credit_count;
      end;
    end;

    -- take an entry or configuration flit off at R1
    if f.kind = FLIT_ENTRY then
      if f.dest = d then
        assert "entry flit from its own die" f.source != d;
        if scenario = TRAFFIC then
          owed[d][f.source] := owed[d][f.source] + 1;
        elsif in_reset[d] then
          cover "entry flit dropped during a CORE reset" true;
          if f.entry.kind = ENTRY_RECORD then
            lost[f.entry.tag][d] := true;
          end;
          if f.entry.kind != ENTRY_MAP then
            owed[d][f.source] := owed[d][f.source] + 1;
          end;
        else
          assert "entry flit for a full queue" queue[d][f.source].count < space;
          queue[d][f.source].item[queue[d][f.source].count] := f.entry;
          queue[d][f.source].count := queue[d][f.source].count + 1;
        end;
        clear_flit(f);
      end;
    elsif f.kind = FLIT_CONFIG then
      if f.dest = d then
        assert "credit configuration once after reset" !configured[d];
        for y: die_t do
          if y != d then
            credit[d][y] := credits_configured;
          end;
        end;
        configured[d] := true;
        cover "credit configuration after the ring reset" ring_resets = 0 & scenario = RING_RESET;
        clear_flit(f);
      end;
    end;

    -- inject into a free slot at R2
    ready := false;
    for y: die_t do
      if y != d & credit[d][y] > 0 & (scenario = TRAFFIC | bucket[d][y].count > 0) then
        ready := true;
      end;
    end;
    injected := false;
    if f.kind = FLIT_IDLE then
      if false then
        cover "throttled die leaves a free slot empty" true;
        run[d] := 0;
      elsif ready then
        -- bit d of the preference picks the nearer or the farther bucket first
        b := ((preference >> d) & 1) = 0 ? (d + 1) % DIES : (d + 2) % DIES;
        if credit[d][b] = 0 | (scenario != TRAFFIC & bucket[d][b].count = 0) then
          b := ((preference >> d) & 1) = 0 ? (d + 2) % DIES : (d + 1) % DIES;
        end;
        f.kind := FLIT_ENTRY;
        f.dest := b;
        f.source := d;
        if scenario = TRAFFIC then
          f.entry.kind := ENTRY_WATERMARK;
          f.entry.tag := 0;
        else
          f.entry := bucket[d][b].item[0];
          bucket_pop(bucket[d][b]);
        end;
        credit[d][b] := credit[d][b] - 1;
        if scenario = TRAFFIC & run[d] < THROTTLE_RUN then
          run[d] := run[d] + 1;
        end;
        injected := true;
      else
        run[d] := 0;
      end;
    end;

    -- count the injection wait, timed in the saturated ring only
    if scenario = TRAFFIC then
      if injected then
        waited[d] := 0;
        hungry[d] := false;
      elsif ready then
        assert "bounded injection wait" waited[d] + 1 < WAIT_BOUND;
        waited[d] := waited[d] + 1;
        if waited[d] >= HUNGRY_WAIT then
          cover "die becomes hungry" true;
          hungry[d] := true;
        end;
      else
        waited[d] := 0;
        hungry[d] := false;
      end;
      if hungry[d] & !f.hungry_valid then
        f.hungry_valid := true;
        f.hungry_die := d;
      end;
    end;

    -- fill one free credit field every CREDIT_GAP cycles, sources in turn
    if credit_pause[d] > 0 then
      credit_pause[d] := credit_pause[d] - 1;
    elsif !f.credit_valid then
      found := false;
      x := credit_turn[d];
      for k: 1 .. DIES do
        if !found & owed[d][(credit_turn[d] + k) % DIES] > 0 then
          found := true;
          x := (credit_turn[d] + k) % DIES;
        end;
      end;
      if found then
        f.credit_valid := true;
        f.credit_to := x;
        f.credit_from := d;
        f.credit_count := owed[d][x];
        owed[d][x] := 0;
        if scenario = TRAFFIC then
          credit_turn[d] := x;
          credit_pause[d] := CREDIT_GAP - 1;
          owed_waited[d] := 0;
        end;
      end;
    end;
    if scenario = TRAFFIC then
      if exists y: die_t do owed[d][y] > 0 end then
        assert "bounded credit return" owed_waited[d] + 1 < WAIT_BOUND;
        owed_waited[d] := owed_waited[d] + 1;
      else
        owed_waited[d] := 0;
      end;
    end;

    slot[d] := f;
  end;
  merge_all();
end;
end;

-- count credits in flight toward sender s from receiver d
function credit_fields(s: die_t; d: die_t): credit_t;
var
  n: credit_t;
begin
  n := 0;
  for i: die_t do
    if slot[i].credit_valid then
      if slot[i].credit_to = s & slot[i].credit_from = d then
        n := n + slot[i].credit_count;
      end;
    end;
  end;
  return n;
end;

-- count entry flits in flight from s to d that hold a credit
function flits_in_flight(s: die_t; d: die_t): credit_t;
var
  n: credit_t;
begin
  n := 0;
  for i: die_t do
    if slot[i].kind = FLIT_ENTRY then
      if slot[i].source = s & slot[i].dest = d & slot[i].entry.kind != ENTRY_MAP then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function queued(d: die_t; s: die_t): count_t;
var
  n: count_t;
begin
  n := 0;
  for i: 0 .. QUEUE_SPACE - 1 do
    if i < queue[d][s].count then
      if queue[d][s].item[i].kind != ENTRY_MAP then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- check that every record is delivered or flushed by a reset, save those
-- past a stalled link, and that every credit is home
function done(): boolean;
var
  covered: tag_t;
begin
  -- keep the saturated ring, which never runs out of work, out of it
  if scenario = TRAFFIC then
    return false;
  end;
  covered := TAGS;
  for d: die_t do
    if item_tag(d, position[d]) < covered then
      covered := item_tag(d, position[d]);
    end;
    if in_reset[d] | config_due[d] | slot[d].kind != FLIT_IDLE | slot[d].credit_valid then
      return false;
    end;
    for x: die_t do
      if owed[d][x] > 0 then
        return false;
      end;
    end;
  end;
  for t: record_t do
    for o: die_t do
      if t <= covered & sent(t) & owns(t, o) & !delivered[t][o] & !lost[t][o] then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Keep a finished run changing, so the deadlock check flags only states
-- that stop short of the work. Every other rule clears the flag, which keeps
-- the flag from doubling the state space.
rule "work done"
  done()
==>
begin
  finished := !finished;
end;

-- checks
cover "every record delivered in draw order"
  scenario = ORDER & forall t: record_t do forall o: die_t do owns(t, o) -> delivered[t][o] end end;

cover "record delivered past a stalled link"
  stalled[0] & delivered[1][1] & delivered[1][2];

cover "primitive link held by a full bucket"
  exists d: die_t do position[d] < items(d) & exists b: die_t do bucket[d][b].count = bucket_space end end;

ruleset s: die_t; d: die_t do
  invariant "credits match queue space"
    s = d
    | credit[s][d] + flits_in_flight(s, d) + queued(d, s) + owed[d][s] + credit_fields(s, d)
      = (configured[s] ? credits_configured : 0);
end;
