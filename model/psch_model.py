import collections
import random
from fractions import Fraction

# SIZES
FLOWS = 1024
LANES = 4
SLOTS = 512
SLOT_MASK = (1 << 22) - 1
PENDING_MAX = (1 << 22) - 1
GAP_MAX = 511
HOLD_ENTRIES = 8
GRANT_QUEUE_ENTRIES = 4
ADVANCE_LIMIT = 511
COUNT_MAX = 0xFFFFFFFF

# REGISTER ADDRESSES
ID = 0x00
STATUS = 0x01
SLOT_SHIFT = 0x02
QUANTUM = 0x03
MIN_RATE = 0x04
MAX_RATE = 0x05
AI_STEP = 0x06
ALPHA_SHIFT = 0x07
RTT_HIGH = 0x08
MD_SHIFT = 0x09
GRAD_SHIFT = 0x0A
EVENT_COUNT = 0x10
GRANT_COUNT = 0x11
WAIT_COUNT = 0x12
NOW = 0x13
MBIST_RESULT = 0x14
WINDOW_FLOW = 0x18
WINDOW_RATE_LOW = 0x19
WINDOW_RATE_HIGH = 0x1A
WINDOW_FLOW_WORD = 0x1B

ID_VALUE = 0x50534348

RESET_VALUES = {
    SLOT_SHIFT: 4,
    QUANTUM: 16384,
    MIN_RATE: 40,
    MAX_RATE: 16000,
    AI_STEP: 40,
    ALPHA_SHIFT: 4,
    RTT_HIGH: 20000,
    MD_SHIFT: 2,
    GRAD_SHIFT: 4,
}

FIELD_MASKS = {
    SLOT_SHIFT: 0xF,
    QUANTUM: 0x3FFFFF,
    MIN_RATE: 0x3FFF,
    MAX_RATE: 0x3FFF,
    AI_STEP: 0x3FFF,
    ALPHA_SHIFT: 0xF,
    RTT_HIGH: 0xFFFFFF,
    MD_SHIFT: 0xF,
    GRAD_SHIFT: 0xF,
}

SHIFT_REGISTERS = (SLOT_SHIFT, ALPHA_SHIFT, MD_SHIFT, GRAD_SHIFT)
COUNTERS = (EVENT_COUNT, GRANT_COUNT, WAIT_COUNT)

# CONGESTION NOTIFICATION TYPES
CONGESTED = 0
INCREASE = 1
ALPHA_DECAY = 2
RESERVED = 3


# RATE WORD
def pack_rate(rc, rt, alpha, last):
    return rc | (rt << 14) | (alpha << 28) | (last << 40)


def unpack_rate(word):
    rc = word & 0x3FFF
    rt = (word >> 14) & 0x3FFF
    alpha = (word >> 28) & 0xFFF
    last = (word >> 40) & 0xFFFFFF
    return rc, rt, alpha, last


def initial_rate(max_rate):
    return pack_rate(max_rate, max_rate, 4095, 0)


# RATE UPDATE
def clamp_rate(value, min_rate, max_rate):
    if value < min_rate:
        value = min_rate
    if value > max_rate:
        value = max_rate
    return value


def apply_congestion(word, kind, registers):
    rc, rt, alpha, last = unpack_rate(word)
    g = registers[ALPHA_SHIFT]
    ai = registers[AI_STEP]
    max_rate = registers[MAX_RATE]

    if kind == RESERVED:
        return word

    if kind == CONGESTED:
        rt = rc
        rc = rc - ((rc * alpha) >> 13)
        alpha = alpha + ((4096 - alpha) >> g)
    elif kind == INCREASE:
        alpha = alpha - (alpha >> g)
        rt = min(rt + ai, max_rate)
        rc = (rc + rt) >> 1
    else:
        alpha = alpha - (alpha >> g)

    rc = clamp_rate(rc, registers[MIN_RATE], max_rate)
    rt = clamp_rate(rt, registers[MIN_RATE], max_rate)
    return pack_rate(rc, rt, alpha, last)


def apply_rtt(word, sample, registers):
    rc, rt, alpha, last = unpack_rate(word)

    if sample > registers[RTT_HIGH]:
        rc = rc - (rc >> registers[MD_SHIFT])
    elif sample > last:
        rc = rc - (rc >> registers[GRAD_SHIFT])
    else:
        rc = rc + registers[AI_STEP]
    last = sample

    rc = clamp_rate(rc, registers[MIN_RATE], registers[MAX_RATE])
    rt = clamp_rate(rt, registers[MIN_RATE], registers[MAX_RATE])
    return pack_rate(rc, rt, alpha, last)


# GRANT SIZE AND GAP
RECIPROCAL = [((1 << 23) + 256 + i - 1) // (256 + i) for i in range(256)]


def grant_cap(rc, k):
    return (511 * rc << k) >> 8


def grant_bytes(pending, quantum, rc, k):
    return min(pending, quantum, grant_cap(rc, k))


def gap_before_clamp(amount, rc, k):
    p = rc.bit_length() - 1
    n = rc << (13 - p)
    i = (n >> 5) & 0xFF
    shift = 7 + k + p
    product = amount * RECIPROCAL[i]
    return (product + (1 << shift) - 1) >> shift


def gap_slots(amount, rc, k):
    return min(gap_before_clamp(amount, rc, k), GAP_MAX)


def exact_gap(amount, rc, k):
    return Fraction(amount << 8, rc << k)


# REGISTER FILE
def clamp_register(address, data):
    value = data & FIELD_MASKS[address]
    if address in SHIFT_REGISTERS:
        value = min(max(value, 1), 8)
    if address in (QUANTUM, MIN_RATE) and value == 0:
        value = 1
    return value


def flow_word(link, amount):
    return link | (amount << 10)


# COUNTERS
# The value after one core clock edge. A write replaces the count and drops the increment of its own cycle, and the
# core reset clears the counter over both a write and saturation.
def next_count(count, increment, written=None, reset=False):
    if reset:
        return 0
    if written is not None:
        return written & COUNT_MAX
    return min(count + increment, COUNT_MAX)


# BLOCK AT THE PORTS
#
# A transaction-level model of the block with every latency that the interface note leaves free drawn from its
# allowed range. Runs with different seeds must give the same grants, register values and rate words for a case
# whose outcome the interface fixes.
class Timing:
    event_latency = (3, 20)
    request_latency = (3, 20)
    grant_latency = (1, 8)
    write_latency = (2, 12)
    register_length = (16, 90)
    pop_spacing = (2, 4)

    def __init__(self, seed):
        self.random = random.Random(seed)

    def latency(self, low, high):
        return self.random.randint(low, high)

    def chance(self, probability):
        return self.random.random() < probability


Grant = collections.namedtuple("Grant", "flow amount gap width")


class Block:
    def __init__(self, timing):
        self.timing = timing
        self.registers = dict(RESET_VALUES)
        self.rates = [initial_rate(RESET_VALUES[MAX_RATE])] * FLOWS
        self.pending = [0] * FLOWS
        self.queued = [False] * FLOWS
        self.paced = [0] * FLOWS
        self.queued_count = 0
        self.buckets = [collections.deque() for _ in range(SLOTS)]

        # wheel
        self.now = timing.latency(0, 24)
        self.k = RESET_VALUES[SLOT_SHIFT]
        self.slot_change = None
        self.now_change = None
        self.advances_since_grant = ADVANCE_LIMIT
        self.last_advance = -timing.latency(0, 16)
        self.last_transfer = None
        self.next_pop = 0
        self.hold = set()
        self.popped = collections.deque()
        self.writes = collections.deque()
        self.last_valid = -1
        self.last_write = -1
        self.grant_ready = True

        # intake
        self.lane_depth = timing.latency(2, 4)
        self.lane_queues = [collections.deque() for _ in range(LANES)]
        self.lane_free = [0] * LANES
        self.request_depth = timing.latency(2, 8)
        self.requests = collections.deque()
        self.list_free = 0

        # registers
        self.window_flow = 0
        self.window_high_staged = 0
        self.window_high_kept = 0

        # The increment counted in a cycle is added at the edge that ends the next cycle.
        self.counts = dict.fromkeys(COUNTERS, 0)
        self.increments = dict.fromkeys(COUNTERS, 0)
        self.counted = dict.fromkeys(COUNTERS, 0)
        self.counter_writes = {}

        self.transfers = []

    # PORTS
    def event_ready(self, flow):
        return len(self.lane_queues[flow % LANES]) < self.lane_depth

    def accept_event(self, t, flow, kind, value):
        ready = t + self.timing.latency(*self.timing.event_latency)
        self.lane_queues[flow % LANES].append([ready, flow, kind, value])

    def txr_ready(self):
        if self.slot_change is not None or self.now_change is not None:
            return False
        return len(self.requests) < self.request_depth

    def accept_request(self, t, flow, amount):
        if amount == 0:
            return
        ready = t + self.timing.latency(*self.timing.request_latency)
        self.requests.append([ready, flow, amount, False])

    # REGISTER ACCESS
    def write_register(self, address, data):
        if address in FIELD_MASKS:
            value = clamp_register(address, data)
            if address == SLOT_SHIFT:
                if value != self.k or self.slot_change is not None:
                    self.slot_change = value
            self.registers[address] = value
        elif address == NOW:
            self.now_change = data & SLOT_MASK
        elif address == WINDOW_FLOW:
            self.window_flow = data & 0x3FF
        elif address == WINDOW_RATE_HIGH:
            self.window_high_staged = data
        elif address == WINDOW_RATE_LOW:
            self.rates[self.window_flow] = (self.window_high_staged << 32) | data
        elif address in COUNTERS:
            self.counter_writes[address] = data & COUNT_MAX

    def read_register(self, address):
        if address == ID:
            return ID_VALUE
        if address == STATUS:
            pending = self.slot_change is not None or self.now_change is not None
            return int(pending) << 1
        if address in FIELD_MASKS:
            return self.registers[address]
        if address in COUNTERS:
            return self.counts[address]
        if address == NOW:
            return self.now
        if address == WINDOW_FLOW:
            return self.window_flow
        if address == WINDOW_RATE_LOW:
            word = self.rates[self.window_flow]
            self.window_high_kept = word >> 32
            return word & 0xFFFFFFFF
        if address == WINDOW_RATE_HIGH:
            return self.window_high_kept
        if address == WINDOW_FLOW_WORD:
            return self.window_flow_word(self.window_flow)
        return 0

    # A queued flow's link is known only when another flow follows it in its slot.
    def window_flow_word(self, flow):
        if not self.queued[flow]:
            return flow_word(flow, self.paced[flow])
        if flow in self.hold:
            return None
        for bucket in self.buckets:
            if flow in bucket:
                members = list(bucket)
                position = members.index(flow)
                if position + 1 == len(members):
                    return None
                return flow_word(members[position + 1], self.pending[flow])
        return None

    # CYCLE
    def step(self, t):
        self.transfer(t)
        self.write_back(t)
        self.run_lanes(t)
        self.run_requests(t)
        self.advance(t)
        self.pop(t)
        self.apply_changes(t)
        self.count_edge()

    def transfer(self, t):
        if not self.popped or not self.grant_ready:
            return
        valid, grant = self.popped[0]
        if valid > t:
            return
        self.popped.popleft()
        self.last_transfer = t
        self.advances_since_grant = 0
        self.counted[GRANT_COUNT] += 1
        self.transfers.append((t, grant))

    def write_back(self, t):
        while self.writes and self.writes[0][0] <= t:
            _, flow, gap = self.writes.popleft()
            if self.pending[flow] > 0:
                self.reinsert(t, flow, gap)
            else:
                self.queued[flow] = False
                self.queued_count -= 1
                self.paced[flow] = (self.now + gap) & SLOT_MASK
            self.hold.discard(flow)

    def reinsert(self, t, flow, gap):
        self.buckets[(self.now + gap) % SLOTS].append(flow)

    def event_waits(self, flow):
        return flow in self.hold

    def run_lanes(self, t):
        for lane in range(LANES):
            queue = self.lane_queues[lane]
            if not queue or self.lane_free[lane] > t:
                continue
            ready, flow, kind, value = queue[0]
            if ready > t or self.event_waits(flow):
                continue
            queue.popleft()
            if kind == "cn":
                self.rates[flow] = apply_congestion(self.rates[flow], value, self.registers)
            else:
                self.rates[flow] = apply_rtt(self.rates[flow], value, self.registers)
            self.counted[EVENT_COUNT] += 1
            self.lane_free[lane] = t + 2

    def run_requests(self, t):
        if not self.requests or self.list_free > t:
            return
        request = self.requests[0]
        ready, flow, amount, waited = request
        if ready > t or flow in self.hold:
            return
        current = self.buckets[self.now % SLOTS]
        if current and current[0] == flow:
            return

        if self.queued[flow]:
            if not self.add_bytes(flow, amount):
                if not waited:
                    self.counted[WAIT_COUNT] += 1
                    request[3] = True
                return
        else:
            self.buckets[self.request_slot(flow) % SLOTS].append(flow)
            self.queued[flow] = True
            self.queued_count += 1
            self.pending[flow] = amount

        self.requests.popleft()
        self.list_free = t + 2

    def add_bytes(self, flow, amount):
        if self.pending[flow] + amount > PENDING_MAX:
            return False
        self.pending[flow] += amount
        return True

    def request_slot(self, flow):
        distance = (self.paced[flow] - self.now) & SLOT_MASK
        if 1 <= distance <= GAP_MAX:
            return self.paced[flow]
        return self.now + 1

    def advance_allowed(self, t):
        width = 1 << self.k
        if self.buckets[self.now % SLOTS] or self.popped:
            return False
        if t - self.last_advance < width:
            return False
        if self.last_transfer is not None and t - self.last_transfer < width:
            return False
        return True

    def advance(self, t):
        if not self.advance_allowed(t) or not self.timing.chance(0.7):
            return
        self.now = (self.now + 1) & SLOT_MASK
        self.last_advance = t
        self.advances_since_grant = min(self.advances_since_grant + 1, ADVANCE_LIMIT)
        self.next_pop = max(self.next_pop, t + self.timing.latency(1, 3))

    def pop(self, t):
        current = self.buckets[self.now % SLOTS]
        if not current or t < self.next_pop:
            return
        if len(self.popped) >= GRANT_QUEUE_ENTRIES or len(self.hold) >= HOLD_ENTRIES:
            return

        flow = current.popleft()
        rc = self.rates[flow] & 0x3FFF
        amount = grant_bytes(self.pending[flow], self.registers[QUANTUM], rc, self.k)
        gap = self.gap(amount, rc)
        self.pending[flow] -= amount
        self.hold.add(flow)

        valid = max(t + self.timing.latency(*self.timing.grant_latency), self.last_valid + 1)
        write = max(t + self.timing.latency(*self.timing.write_latency), self.last_write + 1)
        self.last_valid = valid
        self.last_write = write
        self.popped.append((valid, Grant(flow, amount, gap, 1 << self.k)))
        self.writes.append((write, flow, gap))
        self.next_pop = t + self.timing.latency(*self.timing.pop_spacing)

    # Up to four lanes apply an event in one cycle, so EVENT_COUNT can add four at one edge.
    def count_edge(self, reset=False):
        for address in COUNTERS:
            written = self.counter_writes.get(address)
            self.counts[address] = next_count(self.counts[address], self.increments[address], written, reset)
            self.increments[address] = 0 if reset else self.counted[address]
            self.counted[address] = 0
        self.counter_writes = {}

    def change_allowed(self):
        if self.queued_count or self.requests or self.hold or self.popped:
            return False
        return self.advances_since_grant >= ADVANCE_LIMIT

    def gap(self, amount, rc):
        return gap_slots(amount, rc, self.k)

    def apply_changes(self, t):
        if self.slot_change is None and self.now_change is None:
            return
        if not self.change_allowed():
            return
        if self.slot_change is not None:
            self.k = self.slot_change
        if self.now_change is not None:
            self.now = self.now_change
            self.last_advance = t
        self.slot_change = None
        self.now_change = None
