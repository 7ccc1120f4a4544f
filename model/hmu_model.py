# ============================================================================
# hmu_model.py : transaction-level model of Murrelet-HMU
# ============================================================================

import random

SLICES = 4
HOSTS = 4
HEADS = 4
SETS = 256
WAYS = 4
FILTER_SLOTS = 12
FOLD_MAX = 255
COUNT_MAX = 1023
DEMAND_MAX = 1023
LIST_PER_HOST = 6
HOST_REGION = 32
GLOBAL_REGION = 64
REPORT_WORDS = 193
QUOTA_RESET = 256
QUOTA_BY_RANK = (448, 256, 192, 128)
EPOCH_CYCLES_RESET = 4096
EPOCH_CYCLES_MIN = 1024
ID_BASE = 0x484D5500

STATUS_DONE = 0
STATUS_RESET = 1
STATUS_ERROR = 2


# ----------------------------------------------------------------------------
# Hash and inverse
# ----------------------------------------------------------------------------

def group(page, i):
    return (page >> (2 * i)) & 3


def tfold(bits):
    b1 = (bits >> 1) & 1
    b0 = bits & 1
    return ((b1 ^ b0) << 1) | b1


def page_hash(page):
    tag = (page >> 10) & 0xFFFFF
    set_index = ((page >> 2) & 0xFF) ^ (tag & 0xFF) ^ ((tag >> 8) & 0xFF) ^ ((tag >> 16) & 0xF)
    slice_index = 0
    for i in range(5):
        slice_index ^= group(page, i)
    for i in range(5, 15):
        slice_index ^= tfold(group(page, i))
    return tag, set_index, slice_index


def page_from(tag, set_index, slice_index):
    high = ((set_index ^ (tag & 0xFF) ^ ((tag >> 8) & 0xFF) ^ ((tag >> 16) & 0xF)) & 0xFF)
    page = (tag << 10) | (high << 2)
    low = slice_index
    for i in range(1, 5):
        low ^= group(page, i)
    for i in range(5, 15):
        low ^= tfold(group(page, i))
    return page | (low & 3)


def record_word(host, page, write=0, offset=0):
    return (host << 46) | (write << 45) | (page << 12) | (offset & 0xFFF)


# ----------------------------------------------------------------------------
# Recent-page filter of one head
# ----------------------------------------------------------------------------

class Filter:
    def __init__(self):
        self.slots = [None] * FILTER_SLOTS
        self.age = [0] * FILTER_SLOTS
        self.clock = 0

    def record(self, host, page, victim_first=False):
        for slot in self.slots:
            if slot is not None and slot[0] == host and slot[1] == page:
                slot[2] += 1
                if slot[2] == FOLD_MAX:
                    slot[2] = 0
                    return [(host, page, FOLD_MAX)]
                return []
        empty = [i for i in range(FILTER_SLOTS) if self.slots[i] is None]
        if empty:
            index = empty[0]
        else:
            index = min(range(FILTER_SLOTS), key=lambda i: self.age[i])
        old = self.slots[index]
        self.slots[index] = [host, page, 0]
        self.age[index] = self.clock
        self.clock += 1
        out = [(host, page, 1)]
        if old is not None and old[2] > 0:
            victim = (old[0], old[1], old[2])
            out = [victim] + out if victim_first else out + [victim]
        return out

    def flush(self, rng=None):
        out = [(s[0], s[1], s[2]) for s in self.slots if s is not None and s[2] > 0]
        if rng is not None:
            rng.shuffle(out)
        self.slots = [None] * FILTER_SLOTS
        self.age = [0] * FILTER_SLOTS
        return out


# ----------------------------------------------------------------------------
# Count slice
# ----------------------------------------------------------------------------

class Slice:
    def __init__(self, index):
        self.index = index
        self.table = [[[0, 0, 0] for _ in range(WAYS)] for _ in range(SETS)]
        self.occ = [0] * HOSTS
        self.demand = [0] * HOSTS
        self.quota = [QUOTA_RESET] * HOSTS
        self.updates = 0
        self.drop_decay = 0
        self.drop_noway = 0
        self.events = []

    def update(self, host, tag, set_index, n):
        self.updates += 1
        ways = self.table[set_index]
        for w in range(WAYS):
            if ways[w][2] > 0 and ways[w][0] == tag and ways[w][1] == host:
                ways[w][2] = min(ways[w][2] + n, COUNT_MAX)
                self.events.append(("hit", host, tag, set_index, w))
                return
        self.demand[host] = min(self.demand[host] + 1, DEMAND_MAX)
        under = self.occ[host] < self.quota[host]
        empty = [w for w in range(WAYS) if ways[w][2] == 0]
        if under and empty:
            w = empty[0]
            ways[w] = [tag, host, n]
            self.occ[host] += 1
            self.events.append(("alloc", host, tag, set_index, w))
            return
        if not under:
            pool = [w for w in range(WAYS) if ways[w][2] > 0 and ways[w][1] == host]
            rule = "own"
        else:
            pool = [w for w in range(WAYS) if self.occ[ways[w][1]] >= self.quota[ways[w][1]]]
            rule = "over"
            if not pool:
                pool = list(range(WAYS))
                rule = "fallback"
        if not pool:
            self.drop_noway += 1
            self.events.append(("noway", host, tag, set_index, None))
            return
        w = min(pool, key=lambda i: (ways[i][2], i))
        if ways[w][2] <= n:
            self.occ[ways[w][1]] -= 1
            self.occ[host] += 1
            ways[w] = [tag, host, n]
            self.events.append(("replace-" + rule, host, tag, set_index, w))
        else:
            ways[w][2] -= n
            self.drop_decay += 1
            self.events.append(("decay-" + rule, host, tag, set_index, w))

    def sweep(self):
        offered = [[] for _ in range(HOSTS)]
        for set_index in range(SETS):
            for w in range(WAYS):
                tag, host, count = self.table[set_index][w]
                if count > 0:
                    offered[host].append((count, host, tag, set_index))
                    count >>= 1
                    self.table[set_index][w][2] = count
                    if count == 0:
                        self.occ[host] -= 1
        lists = []
        for host in range(HOSTS):
            ranked = sorted(offered[host], key=lambda e: -e[0])
            lists.append(ranked[:LIST_PER_HOST])
        stream = []
        for host in range(HOSTS):
            for position, entry in enumerate(lists[host]):
                stream.append((-entry[0], host, position, entry))
        stream.sort()
        entries = [(e[3][1], e[3][2], e[3][3], e[3][0]) for e in stream]
        demand = list(self.demand)
        self.demand = [0] * HOSTS
        return entries, demand


# ----------------------------------------------------------------------------
# Whole unit
# ----------------------------------------------------------------------------

class Hmu:
    # A seed draws every order that the specification leaves free (updates
    # of several heads at one slice, victim against new record, flush order).
    # Without one, heads take turns and a victim follows its new record.
    def __init__(self, seed=None):
        self.rng = random.Random(seed) if seed is not None else None
        self.victim_first = bool(seed is not None and seed % 2 == 1)
        self.reset_clk()
        self.scratch = [0] * 8

    def reset_clk(self):
        self.filters = [Filter() for _ in range(HEADS)]
        self.slices = [Slice(s) for s in range(SLICES)]
        self.records = [0] * HEADS
        self.head_updates = [0] * HEADS
        self.epoch = 0
        self.dropped = 0
        self.epoch_cycles = EPOCH_CYCLES_RESET
        self.quota_ctrl = 0
        self.quota_fixed = [QUOTA_RESET] * HOSTS
        self.quota = [QUOTA_RESET] * HOSTS
        self.pending = [[] for _ in range(HEADS)]
        self.reading = None
        self.unsent = None
        self.delivered = []
        self.epoch_ends = 0
        self.drop_total = 0

    def reset_ring(self):
        self.scratch = [0] * 8

    # records of one quiet segment, per head in send order
    def push(self, head, host, page):
        self.pending[head].append((host, page))

    def apply(self):
        streams = []
        for head in range(HEADS):
            out = []
            for host, page in self.pending[head]:
                self.records[head] += 1
                for upd in self.filters[head].record(host, page, self.victim_first):
                    out.append(upd)
            self.head_updates[head] += len(out)
            streams.append(out)
            self.pending[head] = []
        self._deliver(streams)

    def _deliver(self, streams):
        per_slice = [[[] for _ in range(HEADS)] for _ in range(SLICES)]
        for head in range(HEADS):
            for host, page, n in streams[head]:
                tag, set_index, slice_index = page_hash(page)
                per_slice[slice_index][head].append((host, tag, set_index, n))
        for s in range(SLICES):
            queues = per_slice[s]
            pointer = [0] * HEADS
            turn = 0
            while True:
                ready = [h for h in range(HEADS) if pointer[h] < len(queues[h])]
                if not ready:
                    break
                if self.rng is None:
                    while turn not in ready:
                        turn = (turn + 1) % HEADS
                    head = turn
                    turn = (turn + 1) % HEADS
                else:
                    head = self.rng.choice(ready)
                host, tag, set_index, n = queues[head][pointer[head]]
                pointer[head] += 1
                self.slices[s].update(host, tag, set_index, n)

    # epoch end: flush, sweep, merge, report, quotas
    def end_epoch(self):
        self.apply()
        streams = []
        for head in range(HEADS):
            out = self.filters[head].flush(self.rng)
            self.head_updates[head] += len(out)
            streams.append(out)
        self._deliver(streams)
        lists = []
        demand = [0] * HOSTS
        for s in range(SLICES):
            entries, slice_demand = self.slices[s].sweep()
            lists.append(entries)
            for h in range(HOSTS):
                demand[h] += slice_demand[h]
        merged = []
        for s in range(SLICES):
            for position, (host, tag, set_index, key) in enumerate(lists[s]):
                merged.append((-key, s, position, host, page_from(tag, set_index, s), key))
        merged.sort()
        regions = [[] for _ in range(HOSTS)]
        glob = []
        for _, s, _, host, page, key in merged:
            word = (host << 62) | (page << 32) | key
            if len(regions[host]) < HOST_REGION:
                regions[host].append(word)
            if len(glob) < GLOBAL_REGION:
                glob.append(word)
        epoch = self.epoch
        self.epoch = (self.epoch + 1) & 0xFFFF
        self.epoch_ends += 1
        if self.reading is not None and self.unsent is not None:
            self.dropped = min(self.dropped + 1, 255)
            self.drop_total += 1
        header = (epoch << 48) | (self.dropped << 40) | (len(glob) << 32)
        for h in range(HOSTS):
            header |= len(regions[h]) << (8 * h)
        words = [header]
        for h in range(HOSTS):
            words += regions[h] + [0] * (HOST_REGION - len(regions[h]))
        words += glob + [0] * (GLOBAL_REGION - len(glob))
        if self.reading is None:
            self.reading = words
        else:
            self.unsent = words
        if self.quota_ctrl & 1:
            self.quota = list(self.quota_fixed)
        else:
            order = sorted(range(HOSTS), key=lambda h: (-demand[h], h))
            for rank, h in enumerate(order):
                self.quota[h] = QUOTA_BY_RANK[rank]
        for s in range(SLICES):
            self.slices[s].quota = list(self.quota)
        self.last_demand = demand
        return words

    # migration engine takes every report that is ready
    def drain_reports(self):
        while self.reading is not None:
            self.delivered.append(self.reading)
            self.reading = self.unsent
            self.unsent = None

    # ring registers
    def read_reg(self, node, addr):
        if addr == 0x00:
            return STATUS_DONE, ID_BASE + node
        if addr == 0x10:
            return STATUS_DONE, self.scratch[node]
        if node == 0:
            values = {0x01: self.epoch_cycles, 0x02: self.epoch_count(), 0x03: self.drop_count(),
                      0x04: self.quota_ctrl}
            for h in range(HOSTS):
                values[0x05 + h] = self.quota_fixed[h]
                values[0x09 + h] = self.quota[h]
        elif node == 1:
            values = {}
            for h in range(HEADS):
                values[0x01 + h] = self.records[h] & 0xFFFFFFFF
                values[0x05 + h] = self.head_updates[h] & 0xFFFFFFFF
        elif 4 <= node <= 7:
            sl = self.slices[node - 4]
            values = {0x05: sl.updates, 0x06: sl.drop_decay, 0x07: sl.drop_noway}
            for h in range(HOSTS):
                values[0x01 + h] = sl.occ[h]
        else:
            return None, None
        if addr not in values:
            return STATUS_ERROR, 0
        return STATUS_DONE, values[addr] & 0xFFFFFFFF

    # a write answers with the value that the register then holds
    def write_reg(self, node, addr, data):
        if addr == 0x10 and node in (0, 1, 4, 5, 6, 7):
            self.scratch[node] = data
            return STATUS_DONE, data
        if node == 0 and addr == 0x01:
            value = data & 0xFFFFF
            self.epoch_cycles = max(value, EPOCH_CYCLES_MIN)
            return STATUS_DONE, self.epoch_cycles
        if node == 0 and addr == 0x04:
            self.quota_ctrl = data & 1
            return STATUS_DONE, self.quota_ctrl
        if node == 0 and 0x05 <= addr <= 0x08:
            self.quota_fixed[addr - 0x05] = data & 0x7FF
            return STATUS_DONE, self.quota_fixed[addr - 0x05]
        return STATUS_ERROR, None

    def epoch_count(self):
        return self.epoch_ends & 0xFFFFFFFF

    def drop_count(self):
        return self.drop_total & 0xFFFFFFFF
