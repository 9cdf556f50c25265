# Ponza-PBX reference model

from collections import deque
from dataclasses import dataclass

# Widths
TAG_BITS = 16
TAG_MODULUS = 1 << TAG_BITS
TAG_MASK = TAG_MODULUS - 1
TAG_HALF = 1 << (TAG_BITS - 1)
RECORD_BITS = 256
ENTRY_BITS = 192
HEADER_BITS = 32
FLIT_BITS = HEADER_BITS + ENTRY_BITS

# Entry kinds
KIND_RECORD = 0
KIND_WATERMARK = 1
KIND_MAP = 2
KIND_RESERVED = 3

# Flit kinds
FLIT_IDLE = 0
FLIT_ENTRY = 1
FLIT_CREDIT_CONFIG = 2
FLIT_RESERVED = 3

# Sizes
DIES = 4
TILE_SHIFT = 6
MAP_ENTRIES = 256
MAP_BLOCK = 64
BUCKET_DEPTH = 128
LOOPBACK_DEPTH = 128
QUEUE_DEPTH = 64
MAX_CONFIG_CREDITS = 64
MAX_CREDIT_COUNT = 127
MARKER_GAP = 64
OUTPUT_DEPTH = 2

# Clock periods in ticks of 1/18 ns
RING_PERIOD = 18
CORE_PERIOD = 16

# Latencies assumed at transaction level
INGEST_STAGES = 5
CROSSING_READ_CYCLES = 5
CROSSING_FREE_CYCLES = 3
LOOPBACK_READ_CYCLES = 3
LOOPBACK_FREE_CYCLES = 1


@dataclass
class Rules:
    """Protocol constants as specified. Any other value breaks a rule on purpose."""
    watermark_step: int = 32
    watermark_yield: bool = True
    watermark_wait: int = 64
    idle_refresh: int | None = 256
    refresh_without_last_tag: bool = False
    hungry_wait: int = 32
    throttle: bool = True
    throttle_run: int = 7
    credit_interval: int = 4
    credit_overwrite: bool = False
    credit_flushed: bool = True
    reset_after_ready: bool = True
    map_when_quiet: bool = True


OLD_WATERMARK_RULES = dict(watermark_step=1, watermark_yield=False)


# Tag order

def tag_distance(later, earlier):
    return (later - earlier) & TAG_MASK


def tag_later(a, b):
    return 0 < tag_distance(a, b) < TAG_HALF


def tag_at_or_after(a, b):
    return tag_distance(a, b) < TAG_HALF


def tag_add(tag, count):
    return (tag + count) & TAG_MASK


# Primitive records

def make_record(tag, vertices, attributes=0):
    record = tag & TAG_MASK
    for index, (x, y) in enumerate(vertices):
        record |= (x & 0xFFFF) << (32 + 32 * index)
        record |= (y & 0xFFFF) << (48 + 32 * index)
    record |= (attributes & ((1 << 58) - 1)) << 128
    return record


def make_marker(tag):
    return (tag & TAG_MASK) | (1 << 16)


def record_tag(record):
    return record & TAG_MASK


def record_is_marker(record):
    return (record >> 16) & 1 == 1


def record_vertices(record):
    return [((record >> (32 + 32 * index)) & 0xFFFF, (record >> (48 + 32 * index)) & 0xFFFF)
            for index in range(3)]


# Tile ownership

def map_columns(map_entries=MAP_ENTRIES):
    return 32 if map_entries == 512 else 16


def map_rows(map_entries=MAP_ENTRIES):
    return map_entries // map_columns(map_entries)


def tile_range(record, map_entries=MAP_ENTRIES):
    vertices = record_vertices(record)
    xs = [x for x, _ in vertices]
    ys = [y for _, y in vertices]
    last_column = map_columns(map_entries) - 1
    last_row = map_rows(map_entries) - 1
    col_min = min(min(xs) >> TILE_SHIFT, last_column)
    col_max = min(max(xs) >> TILE_SHIFT, last_column)
    row_min = min(min(ys) >> TILE_SHIFT, last_row)
    row_max = min(max(ys) >> TILE_SHIFT, last_row)
    return col_min, col_max, row_min, row_max


def owner_mask(owners, tiles, map_entries=MAP_ENTRIES):
    col_min, col_max, row_min, row_max = tiles
    columns = map_columns(map_entries)
    mask = 0
    for row in range(row_min, row_max + 1):
        base = row * columns
        for column in range(col_min, col_max + 1):
            mask |= 1 << owners[base + column]
        if mask == 0xF:
            break
    return mask


def record_owners(owners, record, map_entries=MAP_ENTRIES):
    tiles = tile_range(record, map_entries)
    return owner_mask(owners, tiles, map_entries), tiles


# Entries

def compact(record, tiles):
    col_min, col_max, row_min, row_max = tiles
    entry = (record & TAG_MASK) | (KIND_RECORD << 16)
    entry |= col_min << 18 | col_max << 23 | row_min << 28 | row_max << 33
    entry |= ((record >> 32) & ((1 << 96) - 1)) << 38
    entry |= ((record >> 128) & ((1 << 58) - 1)) << 134
    return entry


def entry_tag(entry):
    return entry & TAG_MASK


def entry_kind(entry):
    return (entry >> 16) & 3


def entry_tiles(entry):
    return tuple((entry >> shift) & 0x1F for shift in (18, 23, 28, 33))


def make_watermark(tag):
    return (tag & TAG_MASK) | (KIND_WATERMARK << 16)


def make_map_entry(base, fields):
    entry = (KIND_MAP << 16) | ((base & 0x1FF) << 18)
    for index, owner in enumerate(fields):
        entry |= (owner & 3) << (64 + 2 * index)
    return entry


def apply_map_entry(owners, entry):
    base = (entry >> 18) & 0x1FF
    if base % MAP_BLOCK or base >= len(owners):
        return False
    for index in range(MAP_BLOCK):
        owners[base + index] = (entry >> (64 + 2 * index)) & 3
    return True


def map_entries_for(owners):
    return [make_map_entry(base, owners[base:base + MAP_BLOCK])
            for base in range(0, len(owners), MAP_BLOCK)]


# Die numbering

def bucket_die(die_id, bucket):
    return (die_id + 1 + bucket) % DIES


def die_bucket(die_id, die):
    # Gives 3, the loopback, for the die itself
    return (die - die_id - 1) % DIES


# Flits

class Flit:
    __slots__ = ("kind", "dest", "source", "entry", "credit_valid", "credit_to",
                 "credit_from", "credit_count", "hungry_valid", "hungry_die")

    def __init__(self, kind=FLIT_IDLE, dest=0, source=0, entry=0):
        self.kind = kind
        self.dest = dest
        self.source = source
        self.entry = entry
        self.credit_valid = False
        self.credit_to = 0
        self.credit_from = 0
        self.credit_count = 0
        self.hungry_valid = False
        self.hungry_die = 0

    def clear_slot(self):
        self.kind = FLIT_IDLE
        self.dest = 0
        self.source = 0
        self.entry = 0

    def to_bits(self):
        header = self.kind | self.dest << 2 | self.source << 4
        if self.credit_valid:
            header |= 1 << 6 | self.credit_to << 7 | self.credit_from << 9 | self.credit_count << 11
        if self.hungry_valid:
            header |= 1 << 18 | self.hungry_die << 19
        return header | self.entry << HEADER_BITS

    @classmethod
    def from_bits(cls, bits):
        flit = cls(bits & 3, (bits >> 2) & 3, (bits >> 4) & 3, bits >> HEADER_BITS)
        flit.credit_valid = (bits >> 6) & 1 == 1
        flit.credit_to = (bits >> 7) & 3
        flit.credit_from = (bits >> 9) & 3
        flit.credit_count = (bits >> 11) & 0x7F
        flit.hungry_valid = (bits >> 18) & 1 == 1
        flit.hungry_die = (bits >> 19) & 3
        return flit


def make_credit_config(dest, counts):
    entry = 0
    for die, count in enumerate(counts):
        entry |= (count & 0x7F) << (8 * die)
    return Flit(FLIT_CREDIT_CONFIG, dest, 0, entry)


def credit_config_counts(entry, die_id):
    counts = [min((entry >> (8 * die)) & 0x7F, MAX_CONFIG_CREDITS) for die in range(DIES)]
    counts[die_id] = 0
    return counts


# Merge emission rule

def record_may_leave(tag, source, record_heads, watermarks):
    for other, head in enumerate(record_heads):
        if other == source:
            continue
        if head is not None:
            if not tag_later(head, tag):
                return False
        else:
            mark = watermarks[other]
            if mark is None or not tag_at_or_after(mark, tag):
                return False
    return True


def merge_pick(record_heads, watermarks):
    for source, tag in enumerate(record_heads):
        if tag is not None and record_may_leave(tag, source, record_heads, watermarks):
            return source
    return None


# Two-clock store at transaction level

class Store:
    """FIFO whose writes reach the reader, and reads reach the writer, after a delay."""

    def __init__(self, depth, read_lag, free_lag):
        self.depth = depth
        self.read_lag = read_lag
        self.free_lag = free_lag
        self.entries = deque()
        self.pending_reads = deque()
        self.freed = deque()
        self.flushed_credit = 0
        self.stopped = False
        self.written = 0

    def push(self, entry, now, creditable=True):
        self.entries.append((entry, now + self.read_lag, creditable))
        self.written += 1

    def head(self, now):
        if self.stopped or not self.entries:
            return None
        entry, visible, _ = self.entries[0]
        return entry if visible <= now else None

    def pop(self, now):
        entry, _, creditable = self.entries.popleft()
        self.pending_reads.append(now + self.free_lag)
        if creditable:
            self.freed.append(now + self.free_lag)
        return entry

    def used(self, now):
        pending = self.pending_reads
        while pending and pending[0] <= now:
            pending.popleft()
        return len(self.entries) + len(pending)

    def free(self, now):
        return 0 if self.stopped else self.depth - self.used(now)

    def empty(self, now):
        return not self.stopped and self.used(now) == 0

    def take_freed(self, now):
        count = self.flushed_credit
        self.flushed_credit = 0
        freed = self.freed
        while freed and freed[0] <= now:
            freed.popleft()
            count += 1
        return count

    def flush(self, credit):
        if credit:
            self.flushed_credit += sum(1 for _, _, creditable in self.entries if creditable)
        self.entries.clear()
        self.pending_reads.clear()


# Ingest

class BucketWriter:
    def __init__(self, rules):
        self.rules = rules
        self.reset()

    def reset(self):
        self.last_written = [None] * DIES
        self.last_accepted = None
        self.idle_count = 0

    def watermark_due(self, bucket, tag):
        last = self.last_written[bucket]
        if last is None:
            return True
        distance = tag_distance(tag, last)
        return self.rules.watermark_step <= distance < TAG_HALF

    def record(self, entry, buckets, empty):
        tag = entry_tag(entry)
        writes = []
        for bucket in range(DIES):
            if bucket in buckets:
                writes.append((bucket, entry))
            elif empty[bucket] and self.watermark_due(bucket, tag):
                writes.append((bucket, make_watermark(tag)))
        for bucket, _ in writes:
            self.last_written[bucket] = tag
        self.last_accepted = tag
        return writes

    def marker(self, tag):
        self.last_written = [tag] * DIES
        self.last_accepted = tag
        return [(bucket, make_watermark(tag)) for bucket in range(DIES)]

    def idle(self, accepted, empty):
        limit = self.rules.idle_refresh
        if accepted or limit is None:
            self.idle_count = 0
            return []
        self.idle_count += 1
        if self.idle_count < limit:
            return []
        self.idle_count = 0
        tag = self.last_accepted
        if tag is None:
            if not self.rules.refresh_without_last_tag:
                return []
            tag = 0
        writes = [(bucket, make_watermark(tag)) for bucket in range(DIES) if empty[bucket]]
        for bucket, _ in writes:
            self.last_written[bucket] = tag
        return writes


class Ingest:
    def __init__(self, die_id, rules, map_entries=MAP_ENTRIES, stages=INGEST_STAGES):
        self.die_id = die_id
        self.map_entries = map_entries
        self.owners = [0] * map_entries
        self.stages = stages
        self.writer = BucketWriter(rules)
        self.pipeline = deque()

    def reset(self):
        self.pipeline.clear()
        self.writer.reset()

    def write_map(self, entry):
        return apply_map_entry(self.owners, entry)

    def accept(self, record, cycle):
        self.pipeline.append((cycle + self.stages, record))

    def in_flight(self):
        return len(self.pipeline)

    def step(self, cycle, accepted, empty):
        """Return the bucket writes of this cycle and the (tag, owner mask) of a record written."""
        writes = []
        written = None
        if self.pipeline and self.pipeline[0][0] <= cycle:
            _, record = self.pipeline.popleft()
            tag = record_tag(record)
            if record_is_marker(record):
                writes = self.writer.marker(tag)
            else:
                mask, tiles = record_owners(self.owners, record, self.map_entries)
                buckets = {die_bucket(self.die_id, die) for die in range(DIES) if mask >> die & 1}
                writes = self.writer.record(compact(record, tiles), buckets, empty)
                written = (tag, mask)
        writes += self.writer.idle(accepted, empty)
        return writes, written


# Merge

class Merge:
    def __init__(self, sources, map_write):
        self.sources = sources
        self.map_write = map_write
        self.watermarks = [None] * DIES
        self.output = deque()

    def reset(self):
        self.watermarks = [None] * DIES
        self.output.clear()

    def remote_reset(self):
        for source in range(DIES - 1):
            self.watermarks[source] = None

    def step(self, now, bin_ready):
        """Advance one core cycle and return the entry that leaves on bin_data, if any."""
        room = len(self.output) < OUTPUT_DEPTH
        sent = None
        if bin_ready and self.output:
            sent = self.output.popleft()

        # Consume non-record heads
        record_heads = [None] * DIES
        marks = []
        for source, store in enumerate(self.sources):
            entry = store.head(now)
            if entry is None:
                continue
            kind = entry_kind(entry)
            if kind == KIND_RECORD:
                record_heads[source] = entry_tag(entry)
                continue
            store.pop(now)
            if kind == KIND_WATERMARK:
                marks.append((source, entry_tag(entry)))
            elif kind == KIND_MAP:
                self.map_write(entry)

        # Pick the oldest record
        if room:
            source = merge_pick(record_heads, self.watermarks)
            if source is not None:
                entry = self.sources[source].pop(now)
                self.output.append(entry)
                self.watermarks[source] = entry_tag(entry)

        # Apply watermarks consumed this cycle from the next cycle on, as registers would
        for source, tag in marks:
            self.watermarks[source] = tag
        return sent


# Reset controller, core side, one call per core_clk edge

class ResetControl:
    def __init__(self, rules):
        self.rules = rules
        self.core_sync = [False, False]
        self.ring_sync = [False, False]
        self.reset_register = False
        self.prim_ready = False

    @property
    def core_request(self):
        return self.core_sync[1]

    @property
    def ring_request(self):
        return self.ring_sync[1]

    @property
    def core_block(self):
        return self.core_sync[1] or self.ring_sync[1]

    @property
    def core_reset(self):
        if self.rules.reset_after_ready:
            return self.reset_register
        return self.core_sync[1]

    def step(self, core_sampled, ring_sampled, room):
        next_ready = not self.core_block and not self.core_reset and room
        self.reset_register = self.core_sync[1]
        self.core_sync = [core_sampled, self.core_sync[0]]
        self.ring_sync = [ring_sampled, self.ring_sync[0]]
        self.prim_ready = next_ready


# Ring side

class Sender:
    def __init__(self, die_id, buckets, rules):
        self.die_id = die_id
        self.buckets = buckets
        self.rules = rules
        self.destinations = [bucket_die(die_id, bucket) for bucket in range(DIES - 1)]
        self.credits = [0] * DIES
        self.pointer = DIES - 2
        self.head_wait = [0] * (DIES - 1)
        self.wait = 0
        self.hungry = False
        self.run = 0
        self.credit_add = [0] * DIES
        self.credit_config = None
        self.sent = [[0] * 4 for _ in range(DIES)]
        self.watermark_waits = [[] for _ in range(DIES - 1)]
        self.hungry_cycles = 0

    def ring_reset(self):
        self.credits = [0] * DIES
        self.head_wait = [0] * (DIES - 1)
        self.wait = 0
        self.hungry = False
        self.run = 0
        self.credit_add = [0] * DIES
        self.credit_config = None

    def choose(self, now):
        rules = self.rules
        servable = []
        record_ready = False
        for bucket, store in enumerate(self.buckets):
            head = store.head(now)
            if head is None:
                self.head_wait[bucket] = 0
                continue
            watermark = entry_kind(head) == KIND_WATERMARK
            self.head_wait[bucket] = self.head_wait[bucket] + 1 if watermark else 0
            if self.credits[self.destinations[bucket]] == 0:
                continue
            servable.append((bucket, watermark))
            if not watermark:
                record_ready = True
        # Hold a watermark back while a record can use the slot, for at most 64 cycles
        eligible = [bucket for bucket, watermark in servable
                    if not watermark or not rules.watermark_yield or not record_ready
                    or self.head_wait[bucket] > rules.watermark_wait]
        return eligible

    def step(self, now, slot_free, throttled):
        """Return the flit to inject into a free slot, or None."""
        rules = self.rules
        eligible = self.choose(now)
        flit = None
        if slot_free:
            hold = rules.throttle and throttled and self.run >= rules.throttle_run
            if eligible and not hold:
                for offset in range(1, DIES):
                    bucket = (self.pointer + offset) % (DIES - 1)
                    if bucket in eligible:
                        break
                self.pointer = bucket
                entry = self.buckets[bucket].pop(now)
                kind = entry_kind(entry)
                if kind == KIND_WATERMARK:
                    self.watermark_waits[bucket].append(self.head_wait[bucket])
                self.head_wait[bucket] = 0
                dest = self.destinations[bucket]
                self.credits[dest] -= 1
                self.sent[dest][kind] += 1
                flit = Flit(FLIT_ENTRY, dest, self.die_id, entry)
                self.run = min(self.run + 1, rules.throttle_run)
                self.wait = 0
                self.hungry = False
            else:
                self.run = 0
        if flit is None and eligible:
            self.wait += 1
            if self.wait >= rules.hungry_wait:
                self.hungry = True
        if self.hungry:
            self.hungry_cycles += 1
        return flit

    def commit(self):
        # Let a credit configuration win over this cycle's spend and returned credits
        if self.credit_config is not None:
            self.credits = self.credit_config
            self.credit_config = None
        else:
            for die in range(DIES):
                self.credits[die] += self.credit_add[die]
        self.credit_add = [0] * DIES


class Receiver:
    def __init__(self, die_id, queues, rules):
        self.die_id = die_id
        self.queues = queues
        self.rules = rules
        self.sources = [bucket_die(die_id, queue) for queue in range(DIES - 1)]
        self.owed = [0] * (DIES - 1)
        self.pointer = DIES - 2
        self.last_fill = -rules.credit_interval
        self.error = False
        self.arrived = [[0] * 4 for _ in range(DIES)]
        self.dropped = 0
        self.overflows = 0
        self.fills = 0
        self.overwrites = 0
        self.min_fill_gap = None

    def ring_reset(self):
        self.owed = [0] * (DIES - 1)
        self.error = False

    def arrive(self, flit, now):
        queue_index = die_bucket(self.die_id, flit.source)
        queue = self.queues[queue_index]
        kind = entry_kind(flit.entry)
        creditable = kind in (KIND_RECORD, KIND_WATERMARK)
        if queue.stopped:
            self.dropped += 1
            if creditable and self.rules.credit_flushed:
                self.owed[queue_index] += 1
            return
        if queue.free(now) == 0:
            self.overflows += 1
            self.error = True
            return
        queue.push(flit.entry, now, creditable)
        self.arrived[flit.source][kind] += 1

    def fill(self, flit, cycle, now):
        for index, queue in enumerate(self.queues):
            if queue.freed or queue.flushed_credit:
                self.owed[index] += queue.take_freed(now)
        rules = self.rules
        if cycle - self.last_fill < rules.credit_interval:
            return
        if flit.credit_valid and not rules.credit_overwrite:
            return
        for offset in range(1, DIES):
            index = (self.pointer + offset) % (DIES - 1)
            if self.owed[index] > 0:
                break
        else:
            return
        count = min(self.owed[index], MAX_CREDIT_COUNT)
        self.owed[index] -= count
        self.pointer = index
        if flit.credit_valid:
            self.overwrites += 1
        flit.credit_valid = True
        flit.credit_to = self.sources[index]
        flit.credit_from = self.die_id
        flit.credit_count = count
        gap = cycle - self.last_fill
        if self.fills and (self.min_fill_gap is None or gap < self.min_fill_gap):
            self.min_fill_gap = gap
        self.fills += 1
        self.last_fill = cycle


class RingStop:
    def __init__(self, die_id, sender, receiver):
        self.die_id = die_id
        self.sender = sender
        self.receiver = receiver
        self.r1 = Flit()
        self.r2 = Flit()
        self.r3 = Flit()
        self.throttled = False
        self.throttled_cycles = 0
        self.error = False

    def ring_reset(self):
        self.r1 = Flit()
        self.r2 = Flit()
        self.r3 = Flit()
        self.error = False
        self.sender.ring_reset()
        self.receiver.ring_reset()

    def stage1(self, flit, now):
        die = self.die_id
        if flit.kind != FLIT_IDLE and flit.dest == die:
            if flit.kind == FLIT_ENTRY and flit.source != die:
                self.receiver.arrive(flit, now)
            elif flit.kind == FLIT_CREDIT_CONFIG:
                self.sender.credit_config = credit_config_counts(flit.entry, die)
            else:
                self.error = True
            flit.clear_slot()
        if flit.credit_valid and flit.credit_to == die:
            self.sender.credit_add[flit.credit_from] += flit.credit_count
            flit.credit_valid = False
        self.throttled = False
        if flit.hungry_valid:
            if flit.hungry_die == die:
                flit.hungry_valid = False
            else:
                self.throttled = True
                self.throttled_cycles += 1
        return flit

    def stage2(self, flit, cycle, now):
        sender = self.sender
        injected = sender.step(now, flit.kind == FLIT_IDLE, self.throttled)
        if injected is not None:
            flit.kind = FLIT_ENTRY
            flit.dest = injected.dest
            flit.source = injected.source
            flit.entry = injected.entry
        self.receiver.fill(flit, cycle, now)
        if sender.hungry and not flit.hungry_valid:
            flit.hungry_valid = True
            flit.hungry_die = self.die_id
        sender.commit()
        return flit


LINK_IDLE = 0
LINK_RECORD = 1
LINK_WATERMARK = 2
LINK_MAP = 3
LINK_OTHER = 4


class Ring:
    """Four ring stops. Link i runs from die i to die i + 1."""

    def __init__(self, stops):
        self.stops = stops
        self.link_counts = [[0] * 5 for _ in range(DIES)]
        self.insert = None
        self.cycle = 0

    def ring_reset(self):
        for stop in self.stops:
            stop.ring_reset()

    def error(self, die):
        return self.stops[die].error or self.stops[die].receiver.error

    def step(self, now):
        stops = self.stops
        outputs = [stop.r3 for stop in stops]

        # Count flits on each link
        for link, flit in enumerate(outputs):
            if flit.kind == FLIT_ENTRY:
                kind = entry_kind(flit.entry)
                self.link_counts[link][LINK_RECORD + kind if kind < KIND_RESERVED else LINK_OTHER] += 1
            elif flit.kind == FLIT_IDLE:
                self.link_counts[link][LINK_IDLE] += 1
            else:
                self.link_counts[link][LINK_OTHER] += 1

        # Advance every stop
        for stop in stops:
            r2 = stop.stage1(stop.r1, now)
            stop.r3 = stop.stage2(stop.r2, self.cycle, now)
            stop.r2 = r2
        for die, stop in enumerate(stops):
            flit = outputs[die - 1]
            if self.insert is not None:
                self.insert(die - 1 if die else DIES - 1, flit)
            stop.r1 = flit
        self.cycle += 1

    def busy(self):
        """True while an entry, configuration or credit is still on its way."""
        for stop in self.stops:
            if any(stop.sender.credit_add) or stop.sender.credit_config is not None:
                return True
            for flit in (stop.r1, stop.r2, stop.r3):
                if flit.kind != FLIT_IDLE or flit.credit_valid:
                    return True
        return False
