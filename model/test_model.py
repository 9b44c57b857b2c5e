import pathlib
import random
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import make_cases  # noqa: E402
import psch_model as m  # noqa: E402

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


# GRANT SIZE AND GAP
def test_reciprocal_table():
    assert len(m.RECIPROCAL) == 256
    assert m.RECIPROCAL[0] == 32768
    assert m.RECIPROCAL[255] == 16417
    assert all(value < 1 << 16 for value in m.RECIPROCAL)
    assert all(value * (256 + i) >= 1 << 23 for i, value in enumerate(m.RECIPROCAL))


def test_gap_never_shorter_than_exact():
    generator = random.Random(7)
    for _ in range(20000):
        k = generator.randint(1, 8)
        rc = generator.choice([1, 2, 3, 40, 255, 256, 8191, 8192, 16383, generator.randint(1, 16383)])
        quantum = generator.choice([1, 65536, m.PENDING_MAX, generator.randint(1, m.PENDING_MAX)])
        pending = generator.randint(1, m.PENDING_MAX)
        amount = m.grant_bytes(pending, quantum, rc, k)
        exact = m.exact_gap(amount, rc, k)
        gap = m.gap_slots(amount, rc, k)
        assert amount >= 1
        assert exact <= m.GAP_MAX
        assert m.gap_before_clamp(amount, rc, k) >= exact
        assert 1 <= gap <= m.GAP_MAX
        assert gap >= exact


@pytest.mark.parametrize(
    "rc, k, quantum, amount, before",
    [(16000, 1, 65536, 63875, 512), (8223, 1, 65536, 32827, 513), (1023, 8, 1 << 20, 522753, 512)],
)
def test_review_rates_at_the_cap(rc, k, quantum, amount, before):
    assert m.grant_bytes(m.PENDING_MAX, quantum, rc, k) == amount
    assert m.gap_before_clamp(amount, rc, k) == before
    assert m.gap_slots(amount, rc, k) == 511


def test_small_grants():
    assert m.gap_slots(1, 16000, 8) == 1
    assert m.gap_slots(1, 16000, 1) == 1
    assert m.gap_slots(100, 40, 8) == 3


# RATE UPDATE
def test_rate_events_from_reset():
    registers = dict(m.RESET_VALUES)
    word = m.initial_rate(16000)
    assert m.unpack_rate(m.apply_congestion(word, m.CONGESTED, registers)) == (8002, 16000, 4095, 0)
    assert m.unpack_rate(m.apply_congestion(word, m.INCREASE, registers)) == (16000, 16000, 3840, 0)
    assert m.unpack_rate(m.apply_congestion(word, m.ALPHA_DECAY, registers)) == (16000, 16000, 3840, 0)
    assert m.apply_congestion(word, m.RESERVED, registers) == word
    assert m.unpack_rate(m.apply_rtt(word, 20001, registers)) == (12000, 16000, 4095, 20001)
    assert m.unpack_rate(m.apply_rtt(word, 20000, registers)) == (15000, 16000, 4095, 20000)
    assert m.unpack_rate(m.apply_rtt(word, 0, registers)) == (16000, 16000, 4095, 0)


def test_clamp_order():
    registers = dict(m.RESET_VALUES)
    registers[m.MIN_RATE] = 9000
    registers[m.MAX_RATE] = 8000
    word = m.apply_rtt(m.initial_rate(16000), 5, registers)
    assert m.unpack_rate(word) == (8000, 8000, 4095, 5)


def test_alpha_stays_in_twelve_bits():
    for g in range(1, 9):
        registers = dict(m.RESET_VALUES)
        registers[m.ALPHA_SHIFT] = g
        word = m.pack_rate(16000, 16000, 0, 0)
        for _ in range(5000):
            word = m.apply_congestion(word, m.CONGESTED, registers)
            assert m.unpack_rate(word)[2] <= 4095
        assert m.unpack_rate(word)[2] == 4097 - (1 << g)


def test_register_limits():
    assert m.clamp_register(m.ALPHA_SHIFT, 0) == 1
    assert m.clamp_register(m.SLOT_SHIFT, 12) == 8
    assert m.clamp_register(m.QUANTUM, 0) == 1
    assert m.clamp_register(m.MIN_RATE, 0) == 1
    assert m.clamp_register(m.MAX_RATE, 0) == 0


# COUNTERS
def test_count_saturates():
    assert m.next_count(0xFFFFFFFE, 1) == 0xFFFFFFFF
    assert m.next_count(0xFFFFFFFE, 2) == 0xFFFFFFFF
    assert m.next_count(0xFFFFFFFC, 4) == 0xFFFFFFFF
    assert m.next_count(0xFFFFFFFB, 4) == 0xFFFFFFFF
    assert m.next_count(0xFFFFFFFA, 4) == 0xFFFFFFFE
    assert m.next_count(0xFFFFFFFF, 0) == 0xFFFFFFFF
    assert m.next_count(0xFFFFFFFF, 4) == 0xFFFFFFFF


def test_count_write_and_reset():
    assert m.next_count(5, 3, written=100) == 100
    assert m.next_count(0xFFFFFFFF, 4, written=0) == 0
    assert m.next_count(0, 4, written=0xFFFFFFFF) == 0xFFFFFFFF
    assert m.next_count(0, 0, written=0x1_2345_6789) == 0x2345_6789
    assert m.next_count(0xFFFFFFFF, 1, reset=True) == 0
    assert m.next_count(5, 1, written=7, reset=True) == 0


# Events that reach their lanes together, so four lanes apply in one cycle.
class TogetherTiming(m.Timing):
    event_latency = (3, 3)


def four_events(block, start, write_cycle=None, value=0):
    for flow in range(4):
        block.accept_event(start, flow, "cn", m.ALPHA_DECAY)
    for t in range(start, start + 12):
        if t == write_cycle:
            block.write_register(m.EVENT_COUNT, value)
        block.step(t)
    return block.read_register(m.EVENT_COUNT)


def test_four_events_in_one_edge():
    block = m.Block(TogetherTiming(1))
    block.write_register(m.EVENT_COUNT, 0xFFFFFFF0)
    block.step(0)
    for flow in range(4):
        block.accept_event(1, flow, "cn", m.ALPHA_DECAY)
    seen = []
    for t in range(1, 10):
        block.step(t)
        seen.append(block.read_register(m.EVENT_COUNT))
    assert seen == [0xFFFFFFF0] * 4 + [0xFFFFFFF4] * 5
    block.write_register(m.EVENT_COUNT, 0xFFFFFFFC)
    assert four_events(block, 10) == 0xFFFFFFFF


# The lanes apply at start + 3, so that increment belongs to cycle start + 4.
def test_write_drops_the_increment_of_its_cycle():
    start = 20
    assert four_events(m.Block(TogetherTiming(1)), start, start + 3, 100) == 104
    assert four_events(m.Block(TogetherTiming(1)), start, start + 4, 100) == 100
    assert four_events(m.Block(TogetherTiming(1)), start, start + 5, 100) == 100


def test_reset_over_write_and_saturation():
    block = m.Block(m.Timing(1))
    block.write_register(m.GRANT_COUNT, 0xFFFFFFFF)
    block.step(0)
    block.counted[m.GRANT_COUNT] = 1
    block.write_register(m.WAIT_COUNT, 9)
    block.count_edge(reset=True)
    assert [block.read_register(address) for address in m.COUNTERS] == [0, 0, 0]
    block.count_edge()
    assert block.read_register(m.GRANT_COUNT) == 0


def test_counter_reads_keep_the_count():
    block = m.Block(m.Timing(1))
    block.write_register(m.WAIT_COUNT, 0xABCD)
    block.step(0)
    assert block.read_register(m.WAIT_COUNT) == 0xABCD
    assert block.read_register(m.WAIT_COUNT) == 0xABCD


# FAULTS THAT THE CASES MUST CATCH
class AdvanceFromAdvanceOnly(m.Block):
    def advance_allowed(self, t):
        width = 1 << self.k
        return not self.buckets[self.now % m.SLOTS] and not self.popped and t - self.last_advance >= width


class AdvanceWhileGrantWaits(m.Block):
    def advance_allowed(self, t):
        width = 1 << self.k
        if self.buckets[self.now % m.SLOTS] or t - self.last_advance < width:
            return False
        return self.last_transfer is None or t - self.last_transfer >= width


class GapUnclamped(m.Block):
    def gap(self, amount, rc):
        return m.gap_before_clamp(amount, rc, self.k)


class ReinsertionOverwritten(m.Block):
    previous = None

    def reinsert(self, t, flow, gap):
        slot = (self.now + gap) % m.SLOTS
        bucket = self.buckets[slot]
        if self.previous and self.previous[0] >= t - 3 and self.previous[1] == slot and self.previous[2] in bucket:
            bucket.remove(self.previous[2])
        bucket.append(flow)
        self.previous = (t, slot, flow)


class RequestIntoCurrentSlot(m.Block):
    def request_slot(self, flow):
        slot = super().request_slot(flow)
        return self.now if slot == self.now + 1 else slot


class OverflowSaturates(m.Block):
    def add_bytes(self, flow, amount):
        self.pending[flow] = min(self.pending[flow] + amount, m.PENDING_MAX)
        return True


class SlotChangeAtOnce(m.Block):
    def change_allowed(self):
        return True


class AheadWithoutWrap(m.Block):
    def request_slot(self, flow):
        if 1 <= self.paced[flow] - self.now <= m.GAP_MAX:
            return self.paced[flow]
        return self.now + 1


class AheadSigned(m.Block):
    def request_slot(self, flow):
        if 1 <= (self.paced[flow] - self.now) & m.SLOT_MASK < 1 << 21:
            return self.paced[flow]
        return self.now + 1


# Pops every two cycles and events that reach the lane at once, as in the pipelines of the specification.
class NominalTiming(m.Timing):
    event_latency = (1, 3)
    request_latency = (3, 6)
    write_latency = (8, 12)
    pop_spacing = (2, 2)


# Release 1.1's counters ignore writes and wrap.
class CountersReadOnly(m.Block):
    def write_register(self, address, data):
        if address not in m.COUNTERS:
            super().write_register(address, data)

    def count_edge(self, reset=False):
        for address in m.COUNTERS:
            self.counts[address] = (self.counts[address] + self.increments[address]) & m.COUNT_MAX
            self.increments[address] = self.counted[address]
            self.counted[address] = 0


class CountersWrap(m.Block):
    def count_edge(self, reset=False):
        for address in m.COUNTERS:
            written = self.counter_writes.get(address)
            count = self.counts[address] + self.increments[address]
            self.counts[address] = written if written is not None else count & m.COUNT_MAX
            self.increments[address] = self.counted[address]
            self.counted[address] = 0
        self.counter_writes = {}


class EventLostInHold(m.Block):
    def event_waits(self, flow):
        if flow in self.hold:
            self.lane_queues[flow % m.LANES].popleft()
            return True
        return False


FAULTS = [
    (AdvanceFromAdvanceOnly, make_cases.r1_crowded_slot, NominalTiming),
    (AdvanceWhileGrantWaits, make_cases.r2_backpressure),
    (GapUnclamped, make_cases.r3_gap_cap),
    (ReinsertionOverwritten, make_cases.r4_same_slot),
    (RequestIntoCurrentSlot, make_cases.s2_idle_requests),
    (OverflowSaturates, make_cases.s3_pending_room),
    (SlotChangeAtOnce, make_cases.s4_slot_change),
    (AheadWithoutWrap, make_cases.s6_wrap),
    (AheadSigned, make_cases.s6_wrap),
    (CountersReadOnly, make_cases.register_reset),
    (CountersReadOnly, make_cases.counter_load),
    (CountersWrap, make_cases.counter_saturation),
]


@pytest.mark.parametrize("fault", FAULTS, ids=lambda fault: f"{fault[0].__name__}-{fault[1].__name__}")
def test_fault_is_caught(fault):
    block, make = fault[:2]
    timing = fault[2] if len(fault) > 2 else m.Timing
    case = make()
    make_cases.settle(case, 2)
    make_cases.Runner(case, 3, m.Block, timing).run()
    for seed in range(3):
        with pytest.raises(make_cases.CaseError):
            make_cases.Runner(case, 7919 * seed + 5, block, timing).run()


# CASE FILES
def test_case_files_are_current():
    files, _ = make_cases.build(4)
    for name, text in files.items():
        assert (CASES / name).read_text() == text, name
    assert sorted(path.name for path in CASES.glob("*.mem")) == sorted(files)


# The testbench cannot aim at the hold, so the case meets it only when the event reaches the lane before the
# reinsertion is written.
def test_event_in_hold_can_be_caught():
    case = make_cases.s1_rate_cut()
    make_cases.settle(case, 2)
    caught = 0
    for seed in range(12):
        try:
            make_cases.Runner(case, seed, EventLostInHold, NominalTiming).run()
        except make_cases.CaseError:
            caught += 1
    assert caught > 0
