#!/usr/bin/env python3
"""Reference model of the Warthog-SHP shaper, after the Warthog-SHP interface
document (Shaping, Tunnel and tenant configuration) and specification (Lane,
Calendar, Tenant buckets).  Run as a program, it writes the data files of the
directed testbench runs into tests/cases/.
"""

import argparse
import os
import random
import sys
from dataclasses import dataclass, field

UNIT_CYCLES = 64
TOKENS_PER_BYTE = 64
TOKENS_MAX = (1 << 29) - 1
TOKENS_MIN = -(1 << 29)
SLOT_CYCLES = 128
LANES = 4
ENDPOINTS = 512
CORE_HZ = 1.2e9

LENGTH_MAX = 16383

# calendar
SLOTS = 256
SLOT_UNITS = SLOT_CYCLES // UNIT_CYCLES
LAPS_BITS = 20

# descriptor fields
LENGTH_LSB = 64
TENANT_LSB = 78
TUNNEL_LSB = 88


# rate and burst codes

def rate_code(exponent, mantissa):
    assert 0 <= exponent < 32 and 0 <= mantissa < 256
    return (exponent << 8) | mantissa


def burst_code(exponent, mantissa):
    assert 0 <= exponent < 16 and 0 <= mantissa < 8
    return (exponent << 3) | mantissa


def rate_fields(code):
    return (code >> 8) & 31, code & 255


def burst_bytes(code):
    exponent, mantissa = (code >> 3) & 15, code & 7
    return (8 + mantissa) << (exponent + 4)


def burst_tokens(code):
    return burst_bytes(code) * TOKENS_PER_BYTE


def rate_is_whole(code):
    """True when the rate is a whole number of tokens a unit."""
    exponent, mantissa = rate_fields(code)
    return (((256 + mantissa) << exponent) & 255) == 0


def rate_tokens_per_unit(code):
    """Rate as a fraction (numerator, denominator) of tokens a unit."""
    exponent, mantissa = rate_fields(code)
    return (256 + mantissa) << exponent, 256


def rate_bits_per_second(code):
    numerator, denominator = rate_tokens_per_unit(code)
    bytes_per_cycle = numerator / denominator / TOKENS_PER_BYTE / UNIT_CYCLES
    return bytes_per_cycle * 8 * CORE_HZ


def rate_code_nearest(bits_per_second):
    best = None
    for exponent in range(32):
        for mantissa in range(256):
            code = rate_code(exponent, mantissa)
            error = abs(rate_bits_per_second(code) - bits_per_second)
            if best is None or error < best[0]:
                best = (error, code)
    return best[1]


def refill(elapsed, code):
    """Tokens earned over elapsed units, truncated to whole tokens."""
    numerator, denominator = rate_tokens_per_unit(code)
    return (elapsed * numerator) // denominator


def ceil_div(a, b):
    return -((-a) // b)


def delay_units(debt, code):
    """Units until the rate has repaid debt tokens: ceil(debt / rate)."""
    numerator, denominator = rate_tokens_per_unit(code)
    return ceil_div(debt * denominator, numerator)


def delay_units_reciprocal(debt, code):
    """Delay as the lane computes it from the reciprocal table of the specification."""
    exponent, mantissa = rate_fields(code)
    reciprocal = ceil_div(1 << 20, 256 + mantissa)
    return ceil_div(debt * reciprocal, 1 << (12 + exponent))


def saturate(tokens):
    return max(TOKENS_MIN, min(TOKENS_MAX, tokens))


# token bucket

@dataclass
class Bucket:
    rate: int
    burst: int
    tokens: int = 0
    stamp: int = 0

    @classmethod
    def configured(cls, rate, burst, unit):
        return cls(rate, burst, burst_tokens(burst), unit)

    def level(self, unit):
        """Tokens at unit, refilled and clamped to the burst."""
        assert unit >= self.stamp
        return min(burst_tokens(self.burst), self.tokens + refill(unit - self.stamp, self.rate))

    def charge(self, unit, length):
        """Charge length bytes at unit; returns the tokens before the charge."""
        before = self.level(unit)
        self.tokens = saturate(before - length * TOKENS_PER_BYTE)
        self.stamp = unit
        return before

    def decide(self, unit, length):
        """One decision: (conforms, delay in units)."""
        before = self.charge(unit, length)
        if before >= length * TOKENS_PER_BYTE:
            return True, 0
        return False, delay_units(-self.tokens, self.rate)

    def refresh(self, unit):
        self.tokens = self.level(unit)
        self.stamp = unit

    def over(self):
        return self.tokens < 0

    def record(self):
        """Bucket record as read through the ring."""
        return ((self.burst << 57) | (self.rate << 44) | ((self.stamp & 0x3FFF) << 30)
                | (self.tokens & ((1 << 30) - 1)))


def record_fields(word):
    tokens = word & ((1 << 30) - 1)
    if tokens >> 29:
        tokens -= 1 << 30
    return {"tokens": tokens, "stamp": (word >> 30) & 0x3FFF,
            "rate": (word >> 44) & 0x1FFF, "burst": (word >> 57) & 0x7F}


# descriptors and addresses

def descriptor(tunnel, tenant, length, handle):
    assert 0 <= tunnel < 2048 and 0 <= tenant < 1024 and 1 <= length <= LENGTH_MAX
    return (tunnel << TUNNEL_LSB) | (tenant << TENANT_LSB) | (length << LENGTH_LSB) | handle


def tunnel_address(tunnel, lanes=LANES):
    return ((tunnel % lanes) << 9) | (tunnel // lanes)


def unit_of(cycle):
    return cycle // UNIT_CYCLES


# transaction-level pipe

@dataclass
class Prediction:
    outcome: str            # conform, defer or unknown
    due_low: int = 0        # earliest cycle at which a deferred descriptor is due
    due_high: int = 0       # latest due cycle for the latest decision
    delay_low: int = 0
    delay_high: int = 0


@dataclass
class PipeModel:
    """Decisions of one pipe, each between skew cycles before and latency cycles
    after its descriptor's arrival, in arrival order for each tunnel.

    Two shadow buckets of a tunnel take every decision at the earliest and at
    the latest unit.  A later decision can only lose tokens to the burst clamp,
    so an outcome is given only where every decision time in the window leads
    to it, and the due times of the two shadows bound the real one.
    """
    skew: int = 16
    latency: int = 64
    early: dict = field(default_factory=dict)
    late: dict = field(default_factory=dict)
    served: int = ENDPOINTS * LANES

    def configure(self, tunnel, rate, burst, cycle):
        unit = unit_of(cycle)
        self.early[tunnel] = Bucket.configured(rate, burst, unit)
        self.late[tunnel] = Bucket.configured(rate, burst, unit)

    def reset(self, cycle):
        for table in (self.early, self.late):
            for bucket in table.values():
                bucket.tokens = burst_tokens(bucket.burst)
                bucket.stamp = unit_of(cycle)

    def arrive(self, tunnel, length, cycle):
        if tunnel >= self.served:
            return Prediction("dropped")
        early, late = self.early[tunnel], self.late[tunnel]
        unit_early = unit_of(max(0, cycle - self.skew))
        unit_late = unit_of(cycle + self.latency)
        need = length * TOKENS_PER_BYTE
        low = min(burst_tokens(late.burst), late.tokens + refill_signed(unit_early - late.stamp, late.rate))
        high = early.level(max(unit_late, early.stamp))
        if low >= need:
            outcome = "conform"
        elif high < need:
            outcome = "defer"
        else:
            outcome = "unknown"
        conform_early, delay_early = early.decide(max(unit_early, early.stamp), length)
        conform_late, delay_late = late.decide(max(unit_late, late.stamp), length)
        prediction = Prediction(outcome)
        if outcome != "conform":
            delay_low = max(1, delay_early)
            prediction.delay_low = delay_low
            prediction.delay_high = delay_late
            prediction.due_low = (early.stamp + delay_low) * UNIT_CYCLES
            prediction.due_high = (late.stamp + max(1, delay_late)) * UNIT_CYCLES
        return prediction

    def reinsert(self, tunnel):
        """A descriptor handed back by the calendar is due: it is released, and its bucket is not touched."""
        assert tunnel < self.served
        return Prediction("release")


def refill_signed(elapsed, code):
    """Refill extended to negative elapsed time, for the virtual token bound."""
    if elapsed >= 0:
        return refill(elapsed, code)
    numerator, denominator = rate_tokens_per_unit(code)
    return -ceil_div(-elapsed * numerator, denominator)


# calendar placement

def target_slot_start(insert_cycle, delay):
    """Start cycle of the slot that an insertion targets."""
    return ceil_div(insert_cycle + delay * UNIT_CYCLES, SLOT_CYCLES) * SLOT_CYCLES


def slot_distance(lag, phase_cycles, delay):
    """Distance in slots from the pointer of an insertion made phase_cycles into a slot, with the pointer lag slots
    behind: the lag plus the delay and the phase, rounded up to whole slots.  Zero is the next slot to extract, which
    also takes every insertion that is already due."""
    due_units = delay + lag * SLOT_UNITS + ceil_div(phase_cycles, UNIT_CYCLES)
    return max(0, ceil_div(due_units, SLOT_UNITS) - 1)


def placement(pointer, distance):
    """Slot and whole laps of an entry placed distance slots from the pointer."""
    laps = distance // SLOTS
    assert laps < (1 << LAPS_BITS)
    return (pointer + distance) % SLOTS, laps


@dataclass
class CalendarModel:
    """Slot lists of the calendar in whole slots.  A take walks the pointer's slot: an entry with laps left goes back
    into the same slot with one lap fewer, and the others are due and leave in walk order.  An insertion's slot is
    computed before it commits, and a take in between may take that slot: an entry with laps then keeps the slot with
    one lap fewer, and one without goes to the next slot to extract."""
    pointer: int = 0
    lists: dict = field(default_factory=dict)
    takes: int = 0

    def compute(self, distance):
        """Slot computation of an entry distance slots from the pointer: its slot, its laps and the takes so far."""
        slot, laps = placement(self.pointer, distance)
        return slot, laps, self.takes

    def commit(self, name, computed):
        """Commit of an entry whose slot was computed earlier, after the takes that the caller made since."""
        slot, laps, takes = computed
        if (slot - self.pointer) % SLOTS >= SLOTS - (self.takes - takes):
            if laps:
                laps -= 1
            else:
                slot = self.pointer
        self.lists.setdefault(slot, []).insert(0, [name, laps])
        return slot, laps

    def insert(self, name, distance):
        return self.commit(name, self.compute(distance))

    def take(self):
        walked = self.lists.pop(self.pointer, [])
        due = [name for name, laps in walked if laps == 0]
        again = [[name, laps - 1] for name, laps in walked if laps > 0]
        if again:
            self.lists[self.pointer] = again[::-1]
        self.pointer = (self.pointer + 1) % SLOTS
        self.takes += 1
        return due

    def held(self):
        return sum(len(entries) for entries in self.lists.values())


def release_bound(due_cycle, delay_cycles, ahead=0, walked_lagging=0, stall_cycles=0, held_takes=0,
                  replaced_ahead=0):
    """Latest release of a deferred descriptor after the interface's shaping bound: two slots and 1/4096 of its
    delay after its due time, however many laps it waits, two cycles for each entry ahead of it in its slot's walk or
    walked while the pointer lags, a cycle for each take held by an insertion into the slot being taken, a cycle for
    each entry going round again that the calendar's arbiter takes while the deferral waits there, and every cycle
    that egress stalls."""
    return (due_cycle + 2 * SLOT_CYCLES + ceil_div(delay_cycles, 4096) + 2 * (ahead + walked_lagging)
            + held_takes + replaced_ahead + stall_cycles)


def release_window(due_low, due_high, delay_high, skew=16, slack=112):
    """Earliest and latest release of a deferred descriptor on a quiet pipe.

    The latest adds the pipe's lag behind the testbench's count, the unit in
    which the decision fell, one slot, the reciprocal table's rounding (up to
    1/2068 of the delay) and the path back through the lane, which releases
    every descriptor that the calendar hands back.
    """
    excess = ceil_div(delay_high * UNIT_CYCLES, 2048)
    return due_low, skew + due_high + UNIT_CYCLES + SLOT_CYCLES + excess + slack


# tenant buckets

@dataclass
class TenantModel:
    buckets: dict = field(default_factory=dict)

    def configure(self, tenant, rate, burst, cycle):
        self.buckets[tenant] = Bucket.configured(rate, burst, unit_of(cycle))

    def charge(self, tenant, length, cycle):
        bucket = self.buckets[tenant]
        was_over = bucket.over()
        bucket.charge(unit_of(cycle), length)
        return bucket.over() != was_over

    def over(self, tenant):
        return self.buckets[tenant].over()


# data files of the directed runs
#
# Each line is one 128-bit word in hex.  A step word:
#   [127:124] kind: 1 descriptor, 3 check bucket, 4 end
#   [123:120] pipe, or 15 for the top
#   [119:104] cycles to wait before the step
#   [103:102] expected outcome: 0 conform, 1 defer, 2 unknown
#   [98:88]   tunnel, [87:78] tenant, [77:64] length
#   [63:0]    bucket check: expected tokens at the unit of the first charge
# A bucket check of the top names the tenant in [87:78].

KIND_DESC = 1
KIND_CHECK = 3
KIND_END = 4
TOP = 15
OUTCOME_CODE = {"conform": 0, "defer": 1, "unknown": 2}


def step_word(kind, pipe=0, wait=0, outcome=0, tunnel=0, tenant=0, length=0, value=0):
    assert 0 <= wait < (1 << 16)
    word = (kind << 124) | (pipe << 120) | (wait << 104) | (outcome << 102)
    word |= (tunnel << 88) | (tenant << 78) | (length << 64)
    return word | (value & ((1 << 64) - 1))


def write_steps(path, title, steps):
    with open(path, "w") as handle:
        handle.write(f"// generated by model/shp_model.py ({title}), do not edit\n")
        for word in steps:
            handle.write(f"{word:032x}\n")


# forwarding run: one lane, endpoints one, two and three decisions apart

FORWARDING_RATE = rate_code(8, 0)          # 256 tokens (4 bytes) a unit
FORWARDING_BURST = burst_code(0, 0)        # 128 bytes
FORWARDING_TENANT = 5


def forwarding_groups():
    """Groups of (tunnel, length) sent back to back into one lane.

    Endpoints 2k and 2k+1 share a word address in the lane's two SRAMs, and
    endpoints 2k and 2k+2 share an SRAM.  Every group has endpoints of its own.
    """
    groups = []
    for lane_index in (0, 3):
        def tunnel(endpoint):
            return endpoint * LANES + lane_index
        base = 0 if lane_index == 0 else 256
        a = tunnel(base + 2)
        groups.append([(a, 36)] * 5)
        a, b = tunnel(base + 16), tunnel(base + 17)
        groups.append([(a, 48), (b, 50)] * 3)
        c, d = tunnel(base + 32), tunnel(base + 34)
        groups.append([(c, 48), (d, 52)] * 3)
        e, f, g = tunnel(base + 48), tunnel(base + 49), tunnel(base + 50)
        groups.append([(e, 50), (f, 48), (g, 28)] * 3)
        h, i = tunnel(base + 64), tunnel(base + 66)
        groups.append([(h, 36), (h, 36), (i, 20), (h, 36), (i, 20), (i, 20), (h, 36)])
    return groups


def forwarding_tunnels():
    tunnels = set()
    for group in forwarding_groups():
        tunnels.update(tunnel for tunnel, _ in group)
    return sorted(tunnels)


def build_forwarding(group_gap=300):
    """Steps of the forwarding run; each group goes to the next pipe."""
    steps = []
    pipes = [PipeModel(skew=16, latency=96) for _ in range(LANES)]
    for pipe in pipes:
        for tunnel in forwarding_tunnels():
            pipe.configure(tunnel, FORWARDING_RATE, FORWARDING_BURST, 0)
    cycle = 0
    for group_index, group in enumerate(forwarding_groups()):
        pipe_index = group_index % LANES
        pipe = pipes[pipe_index]
        charged = {}
        wait = group_gap
        for tunnel, length in group:
            cycle += wait
            prediction = pipe.arrive(tunnel, length, cycle)
            if prediction.outcome == "unknown":
                raise ValueError(f"forwarding group {group_index}: outcome depends on timing")
            charged[tunnel] = charged.get(tunnel, 0) + length
            steps.append(step_word(KIND_DESC, pipe_index, wait, OUTCOME_CODE[prediction.outcome],
                                   tunnel, FORWARDING_TENANT, length))
            wait = 1
        for tunnel in sorted(charged):
            expected = burst_tokens(FORWARDING_BURST) - charged[tunnel] * TOKENS_PER_BYTE
            steps.append(step_word(KIND_CHECK, pipe_index, 40, tunnel=tunnel, value=expected))
            cycle += 40
    steps.append(step_word(KIND_END))
    return steps


# tenants run: tenant 9 charged at gaps of one, two and three cycles

TENANT_GAP_RATE = rate_code(0, 0)          # 1 token a unit
TENANT_GAP_BURST = burst_code(12, 0)       # 524,288 bytes
TENANT_GAP_PATTERN = [9, 17, 9, 17, 17, 9, 17, 17, 17, 9, 9, 25, 9, 33, 25, 9]


def tenant_gap_tenants():
    return sorted(set(TENANT_GAP_PATTERN))


TENANT_GAP_TUNNEL_BASE = 1024


def build_tenant_gaps(seed=3, tunnels=16):
    """Tenants of bank 1 from pipe 0 alone, then from all pipes at once."""
    rng = random.Random(seed)
    steps = []
    charged = {tenant: 0 for tenant in tenant_gap_tenants()}
    position = 0
    for pipes in ([0], [0, 1, 2, 3]):
        wait = 200
        for _ in range(2 * len(TENANT_GAP_PATTERN)):
            for order, pipe in enumerate(pipes):
                tenant = TENANT_GAP_PATTERN[(position + pipe) % len(TENANT_GAP_PATTERN)]
                length = rng.randrange(1000, 2000)
                charged[tenant] += length
                steps.append(step_word(KIND_DESC, pipe, wait if order == 0 else 0,
                                       OUTCOME_CODE["conform"], TENANT_GAP_TUNNEL_BASE + position % tunnels,
                                       tenant, length))
            position += 1
            wait = 1
    wait = 200
    for tenant in tenant_gap_tenants():
        expected = burst_tokens(TENANT_GAP_BURST) - charged[tenant] * TOKENS_PER_BYTE
        steps.append(step_word(KIND_CHECK, TOP, wait, tenant=tenant, value=expected))
        wait = 0
    steps.append(step_word(KIND_END))
    return steps


def generate(directory):
    os.makedirs(directory, exist_ok=True)
    write_steps(os.path.join(directory, "forwarding.hex"), "forwarding run", build_forwarding())
    write_steps(os.path.join(directory, "tenant_gaps.hex"), "tenants run, charge gaps",
                build_tenant_gaps())


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the directed runs' data files")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    args = parser.parse_args(argv)
    generate(os.path.normpath(args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
