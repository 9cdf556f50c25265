# Ponza-PBX four-die system

from collections import deque

from pbx_ref import (
    CORE_PERIOD, CROSSING_FREE_CYCLES, CROSSING_READ_CYCLES, DIES, FLIT_ENTRY, FLIT_IDLE,
    BUCKET_DEPTH, LOOPBACK_DEPTH, LOOPBACK_FREE_CYCLES, LOOPBACK_READ_CYCLES, MAP_ENTRIES,
    MARKER_GAP, MAX_CONFIG_CREDITS, QUEUE_DEPTH, RING_PERIOD, Flit, Ingest, Merge, Receiver,
    ResetControl, Ring, RingStop, Rules, Sender, Store, entry_tag,
    make_credit_config, make_marker, make_record, map_columns, map_entries_for, map_rows,
    record_is_marker, record_tag, tag_add, tag_distance, tag_later, die_bucket,
)

# Core edges sit one tick after a multiple of 16, so they never meet a ring edge
CORE_PHASE = 1
HANDSHAKE_CYCLES = 4
SOURCE_DEPTH = 128
SOURCE_RATE = 4


class FrontEnd:
    """Hands the global tag sequence to the four primitive links, with markers."""

    def __init__(self, first_tag, marker_gap=MARKER_GAP, depth=SOURCE_DEPTH, rate=SOURCE_RATE):
        self.marker_gap = marker_gap if isinstance(marker_gap, list) else [marker_gap] * DIES
        self.depth = depth
        self.rate = rate
        self.next_tag = first_tag
        self.links = [deque([make_marker(first_tag - 1)]) for _ in range(DIES)]
        self.last = [tag_add(first_tag, -1)] * DIES
        self.remaining = 0
        self.assign = None
        self.pending = None
        self.holdoff = [0] * DIES
        self.issued = 0
        self.budget = 0.0
        self.records = {}

    def add_frame(self, count, assign):
        self.remaining += count
        self.assign = assign

    def done(self):
        return self.remaining == 0 and all(last == self.last[0] for last in self.last)

    def step(self):
        self.budget = min(self.budget + self.rate, self.rate + 1.0)
        while self.budget >= 1.0:
            if self.remaining == 0:
                self.close_frame()
                return
            if self.pending is None:
                tag = self.next_tag
                die, record = self.assign(tag)
                self.pending = (tag, die, make_record(tag, *record))
            tag, die, record = self.pending
            markers = [link for link in range(DIES) if link != die
                       and tag_distance(tag, self.last[link]) >= self.marker_gap[link]]
            if any(len(self.links[link]) >= self.depth for link in markers + [die]):
                return
            for link in markers:
                self.links[link].append(make_marker(tag))
                self.last[link] = tag
            self.links[die].append(record)
            self.records[tag] = record
            self.last[die] = tag
            self.next_tag = tag_add(tag, 1)
            self.pending = None
            self.remaining -= 1
            self.issued += 1
            self.budget -= 1.0

    def close_frame(self):
        # End the frame with a marker on every link that has not seen its last tag
        final = tag_add(self.next_tag, -1)
        for link in range(DIES):
            if self.last[link] != final and len(self.links[link]) < self.depth:
                self.links[link].append(make_marker(final))
                self.last[link] = final

    def offer(self, die):
        if self.holdoff[die]:
            self.holdoff[die] -= 1
            return None
        link = self.links[die]
        return link[0] if link else None

    def take(self, die):
        return self.links[die].popleft()

    def restart(self, die, holdoff):
        # Send a marker before any record after a CORE reset
        link = self.links[die]
        self.holdoff[die] = holdoff
        if link and record_is_marker(link[0]):
            return
        if link:
            link.appendleft(make_marker(record_tag(link[0]) - 1))
        else:
            tag = tag_add(self.next_tag, -1)
            link.append(make_marker(tag))
            self.last[die] = tag


class Die:
    def __init__(self, die_id, rules, map_entries):
        self.die_id = die_id
        self.rules = rules
        self.buckets = [Store(BUCKET_DEPTH, CROSSING_READ_CYCLES * RING_PERIOD,
                              CROSSING_FREE_CYCLES * CORE_PERIOD) for _ in range(DIES - 1)]
        self.queues = [Store(QUEUE_DEPTH, CROSSING_READ_CYCLES * CORE_PERIOD,
                             CROSSING_FREE_CYCLES * RING_PERIOD) for _ in range(DIES - 1)]
        self.loopback = Store(LOOPBACK_DEPTH, LOOPBACK_READ_CYCLES * CORE_PERIOD,
                              LOOPBACK_FREE_CYCLES * CORE_PERIOD)
        self.write_stores = self.buckets + [self.loopback]
        self.ingest = Ingest(die_id, rules, map_entries)
        self.merge = Merge(self.queues + [self.loopback], self.ingest.write_map)
        self.sender = Sender(die_id, self.buckets, rules)
        self.receiver = Receiver(die_id, self.queues, rules)
        self.stop = RingStop(die_id, self.sender, self.receiver)
        self.control = ResetControl(rules)
        self.ring_sync = [False, False]
        self.stores_stopped = False
        self.resume_at = None
        self.bin_ready = None
        self.accepted_records = 0
        self.accepted_markers = 0
        self.binned = []
        self.last_bin_tag = None
        self.order_errors = []
        self.resets = 0
        self.in_reset = False
        self.awaiting_marker = False
        self.early_watermarks = []

    def stores_empty(self, now):
        return all(store.used(now) == 0 for store in self.buckets + self.queues + [self.loopback])


class System:
    def __init__(self, rules=None, first_tag=0, map_entries=MAP_ENTRIES, marker_gap=MARKER_GAP,
                 source_depth=SOURCE_DEPTH, source_rate=SOURCE_RATE, log=None):
        self.rules = rules or Rules()
        self.map_entries = map_entries
        self.dies = [Die(die, self.rules, map_entries) for die in range(DIES)]
        self.ring = Ring([die.stop for die in self.dies])
        self.ring.insert = self.insert_config
        self.front = FrontEnd(first_tag, marker_gap, source_depth, source_rate)
        self.front_active = False
        self.config_flits = deque()
        self.reset_pins = [[] for _ in range(DIES)]
        self.restart_holdoff = [0] * DIES
        self.ring_cycle = 0
        self.core_cycle = 0
        self.now = 0
        self.expected = {}
        self.delivered = {}
        self.log = log or (lambda text: None)

    # Configuration agent on the link into die 0

    def insert_config(self, link, flit):
        if link != DIES - 1 or not self.config_flits or flit.kind != FLIT_IDLE:
            return
        config = self.config_flits.popleft()
        flit.kind = config.kind
        flit.dest = config.dest
        flit.source = config.source
        flit.entry = config.entry

    def configure(self, credits, owners, limit=2000):
        # Set credits and the first map before any record
        for die in range(DIES):
            self.config_flits.append(make_credit_config(die, [credits] * DIES))
        self.queue_map(owners)
        self.run_until(self.quiet, limit, "configuration")

    def queue_map(self, owners):
        for die in range(DIES):
            source = (die + DIES - 1) % DIES
            for entry in map_entries_for(owners):
                self.config_flits.append(Flit(FLIT_ENTRY, die, source, entry))

    def write_map(self, owners, limit=20000):
        if self.rules.map_when_quiet:
            self.run_until(self.quiet, limit, "quiet before map")
        self.queue_map(owners)
        if self.rules.map_when_quiet:
            self.run_until(self.quiet, limit, "map written")

    def start(self, count, assign):
        self.front.add_frame(count, assign)
        self.front_active = True

    # Resets

    def core_reset(self, die, start_cycle, length_cycles, holdoff=0):
        start = start_cycle * RING_PERIOD + RING_PERIOD // 2
        self.reset_pins[die].append((start, start + length_cycles * RING_PERIOD))
        self.restart_holdoff[die] = holdoff

    def pin_asserted(self, die):
        return any(start <= self.now < end for start, end in self.reset_pins[die])

    def update_stores(self, die):
        # Stop both sides of every two-clock store from the first request until both have gone
        request = die.control.core_request or die.ring_sync[1]
        if request:
            die.resume_at = None
            if not die.stores_stopped:
                die.stores_stopped = True
                for store in die.buckets:
                    store.flush(False)
                    store.stopped = True
                for store in die.queues:
                    store.flush(self.rules.credit_flushed)
                    store.stopped = True
        elif die.stores_stopped:
            if die.resume_at is None:
                die.resume_at = self.now + HANDSHAKE_CYCLES * RING_PERIOD
            elif self.now >= die.resume_at:
                die.stores_stopped = False
                for store in die.buckets + die.queues:
                    store.stopped = False

    # Clock edges

    def ring_edge(self):
        for die in self.dies:
            die.ring_sync = [self.pin_asserted(die.die_id), die.ring_sync[0]]
            self.update_stores(die)
        self.ring.step(self.now)
        self.ring_cycle += 1

    def core_edge(self):
        now = self.now
        cycle = self.core_cycle
        if self.front_active:
            self.front.step()
        for die in self.dies:
            self.core_die(die, now, cycle)
        self.core_cycle += 1

    def core_die(self, die, now, cycle):
        control = die.control
        item = None
        if control.prim_ready:
            item = self.front.offer(die.die_id)
            if item is not None:
                self.front.take(die.die_id)
        elif self.front.holdoff[die.die_id]:
            self.front.holdoff[die.die_id] -= 1

        if control.core_reset:
            # Reset the CORE logic of this die
            if not die.in_reset:
                die.in_reset = True
                die.resets += 1
                self.front.restart(die.die_id, self.restart_holdoff[die.die_id])
            die.ingest.reset()
            die.merge.reset()
            die.loopback.flush(False)
            die.last_bin_tag = None
            die.awaiting_marker = True
        else:
            die.in_reset = False
            if item is not None:
                die.awaiting_marker = False
                die.ingest.accept(item, cycle)
                if record_is_marker(item):
                    die.accepted_markers += 1
                else:
                    die.accepted_records += 1
            empty = [store.empty(now) for store in die.write_stores]
            writes, written = die.ingest.step(cycle, item is not None, empty)
            for bucket, entry in writes:
                if die.awaiting_marker:
                    die.early_watermarks.append((cycle, bucket, entry_tag(entry)))
                store = die.write_stores[bucket]
                if not store.stopped:
                    store.push(entry, now)
            if written is not None:
                self.expected[written[0]] = written[1]
            ready = die.bin_ready(cycle) if die.bin_ready else True
            entry = die.merge.step(now, ready)
            if entry is not None:
                self.bin(die, entry, cycle)

        room = all(not store.stopped for store in die.write_stores) and \
            min(store.free(now) for store in die.write_stores) > die.ingest.in_flight()
        self.update_stores(die)
        control.step(self.pin_asserted(die.die_id), False, room)

    def bin(self, die, entry, cycle):
        tag = entry_tag(entry)
        if die.last_bin_tag is not None and not tag_later(tag, die.last_bin_tag):
            die.order_errors.append((cycle, die.last_bin_tag, tag))
        die.last_bin_tag = tag
        die.binned.append((cycle, tag))
        self.delivered[tag] = self.delivered.get(tag, 0) | 1 << die.die_id

    # Running

    def step(self):
        ring_time = self.ring_cycle * RING_PERIOD
        core_time = self.core_cycle * CORE_PERIOD + CORE_PHASE
        if ring_time < core_time:
            self.now = ring_time
            self.ring_edge()
        else:
            self.now = core_time
            self.core_edge()

    def run(self, ring_cycles, every=None, label=""):
        end = self.ring_cycle + ring_cycles
        mark = self.ring_cycle
        while self.ring_cycle < end:
            self.step()
            if every and self.ring_cycle - mark >= every:
                mark = self.ring_cycle
                self.log(f"  {label} ring cycle {self.ring_cycle}, records binned "
                         f"{[len(die.binned) for die in self.dies]}")

    def run_until(self, condition, limit, label=""):
        end = self.ring_cycle + limit
        while self.ring_cycle < end:
            for _ in range(64):
                self.step()
            if condition():
                return True
        self.log(f"  {label}: not reached within {limit} ring cycles")
        return False

    def quiet(self):
        now = self.now
        if self.front_active and not (self.front.done() and not any(self.front.links)):
            return False
        for die in self.dies:
            if die.ingest.in_flight() or die.merge.output or not die.stores_empty(now):
                return False
            if die.stores_stopped or any(die.receiver.owed):
                return False
            if any(queue.freed or queue.flushed_credit for queue in die.queues):
                return False
        return not self.config_flits and not self.ring.busy()

    # Figures

    def snapshot(self):
        return dict(
            ring_cycles=self.ring_cycle,
            core_cycles=self.core_cycle,
            links=[list(counts) for counts in self.ring.link_counts],
            accepted=[die.accepted_records for die in self.dies],
            binned=[len(die.binned) for die in self.dies],
            arrived=[[list(kinds) for kinds in die.receiver.arrived] for die in self.dies],
            sent=[[list(kinds) for kinds in die.sender.sent] for die in self.dies],
        )

    def measure(self, ring_cycles, every=None, label=""):
        """Run and return the counts of that window."""
        before = self.snapshot()
        self.run(ring_cycles, every, label)
        return difference(before, self.snapshot())

    def credit_counts(self):
        return [list(die.sender.credits) for die in self.dies]

    def order_errors(self):
        return [error for die in self.dies for error in die.order_errors]

    def ring_errors(self):
        return [self.ring.error(die) for die in range(DIES)]


def difference(before, after):
    if isinstance(before, dict):
        return {key: difference(before[key], after[key]) for key in before}
    if isinstance(before, list):
        return [difference(first, second) for first, second in zip(before, after)]
    return after - before


# Workloads

def uniform_map(owner, map_entries=MAP_ENTRIES):
    return [owner] * map_entries


def quadrant_map(map_entries=MAP_ENTRIES):
    columns = map_columns(map_entries)
    rows = map_rows(map_entries)
    return [(row >= rows // 2) * 2 + (column >= columns // 2)
            for row in range(rows) for column in range(columns)]


def random_map(rng, map_entries=MAP_ENTRIES):
    return [rng.randrange(DIES) for _ in range(map_entries)]


def triangle(rng, left, top, right, bottom, size):
    x = rng.randrange(left, right - size)
    y = rng.randrange(top, bottom - size)
    return [(x + rng.randrange(size), y + rng.randrange(size)) for _ in range(3)]


def screen_size(map_entries=MAP_ENTRIES):
    return map_columns(map_entries) * 64, map_rows(map_entries) * 64


def single_die_workload(rng, die, size=48, map_entries=MAP_ENTRIES):
    width, height = screen_size(map_entries)

    def assign(tag):
        return die, (triangle(rng, 0, 0, width, height, size), rng.getrandbits(58))
    return assign


def local_workload(rng, size=48, map_entries=MAP_ENTRIES):
    # Die d draws inside quadrant d of quadrant_map
    width, height = screen_size(map_entries)

    def assign(tag):
        die = tag % DIES
        left = (die & 1) * width // 2
        top = (die >> 1) * height // 2
        return die, (triangle(rng, left, top, left + width // 2, top + height // 2, size),
                     rng.getrandbits(58))
    return assign


def random_workload(rng, size=96, map_entries=MAP_ENTRIES):
    width, height = screen_size(map_entries)

    def assign(tag):
        return rng.randrange(DIES), (triangle(rng, 0, 0, width, height, size), rng.getrandbits(58))
    return assign


class RingOnly:
    """The four ring stops alone, with buckets fed and queues drained by the caller."""

    def __init__(self, rules=None, credits=MAX_CONFIG_CREDITS):
        self.rules = rules or Rules()
        self.buckets = [[Store(BUCKET_DEPTH, CROSSING_READ_CYCLES * RING_PERIOD, 0)
                         for _ in range(DIES - 1)] for _ in range(DIES)]
        self.queues = [[Store(QUEUE_DEPTH, 0, CROSSING_FREE_CYCLES * RING_PERIOD)
                        for _ in range(DIES - 1)] for _ in range(DIES)]
        self.senders = [Sender(die, self.buckets[die], self.rules) for die in range(DIES)]
        self.receivers = [Receiver(die, self.queues[die], self.rules) for die in range(DIES)]
        self.ring = Ring([RingStop(die, self.senders[die], self.receivers[die])
                          for die in range(DIES)])
        for die, sender in enumerate(self.senders):
            sender.credits = [0 if other == die else credits for other in range(DIES)]
        self.cycle = 0
        self.sequence = 0

    def feed(self, source, dest, level):
        # Keep a bucket filled with records
        store = self.buckets[source][die_bucket(source, dest)]
        now = self.cycle * RING_PERIOD
        while len(store.entries) < level:
            store.push(self.sequence & 0xFFFF, now)
            self.sequence += 1

    def drain(self, die, limit):
        now = self.cycle * RING_PERIOD
        count = 0
        for queue in self.queues[die]:
            while count < limit and queue.head(now) is not None:
                queue.pop(now)
                count += 1
        return count

    def step(self):
        self.ring.step(self.cycle * RING_PERIOD)
        self.cycle += 1

    def settled(self):
        now = self.cycle * RING_PERIOD
        stores = [store for die in range(DIES) for store in self.buckets[die] + self.queues[die]]
        return (all(store.used(now) == 0 for store in stores) and not self.ring.busy()
                and not any(any(receiver.owed) for receiver in self.receivers)
                and not any(queue.freed for die in range(DIES) for queue in self.queues[die]))
