# ============================================================
# cdec_model.py  Reference model of the channel decoder
# ============================================================

import heapq
import math
import random
import re
from collections import defaultdict, deque
from dataclasses import dataclass, field
from pathlib import Path


class ModelError(Exception):
    pass


# ============================================================
# Coding schemes
# ============================================================

@dataclass(frozen=True)
class Scheme:
    name: str
    code: int
    data_bits: int
    crc_bits: int
    tail_bits: int
    coded_bits: int
    mother: int
    transmitted: int
    steps: int
    burst_values: int
    blocks: int

    @property
    def is_mcs(self):
        return self.code >= 4

    @property
    def bypass(self):
        return self.code == 3

    @property
    def puncturings(self):
        return {4: 2, 5: 2, 8: 2, 9: 2, 6: 3, 7: 3, 10: 3, 11: 3, 12: 3}.get(self.code, 1)

    @property
    def beats(self):
        return -(-self.burst_values // 8)

    @property
    def paired(self):
        # MCS-8 and MCS-9 put each RLC block in two bursts of its own
        return self.code in (11, 12)

    def completes(self, index):
        # bursts whose last beat completes RLC blocks
        return index == 3 or (self.paired and index == 1)


SCHEMES = [Scheme(*row) for row in (
    ("CS-1",   0, 184, 40, 4, 228,  456,  456, 115, 114, 1),
    ("CS-2",   1, 274, 16, 4, 294,  588,  456, 148, 114, 1),
    ("CS-3",   2, 318, 16, 4, 338,  676,  456, 170, 114, 1),
    ("CS-4",   3, 440, 16, 0, 456,  456,  456, 228, 114, 1),
    ("MCS-1",  4, 178, 12, 6, 196,  588,  372,  98,  93, 1),
    ("MCS-2",  5, 226, 12, 6, 244,  732,  372, 122,  93, 1),
    ("MCS-3",  6, 298, 12, 6, 316,  948,  372, 158,  93, 1),
    ("MCS-4",  7, 354, 12, 6, 372, 1116,  372, 186,  93, 1),
    ("MCS-5",  8, 450, 12, 6, 468, 1404, 1248, 234, 312, 1),
    ("MCS-6",  9, 594, 12, 6, 612, 1836, 1248, 306, 312, 1),
    ("MCS-7", 10, 450, 12, 6, 468, 1404,  612, 234, 306, 2),
    ("MCS-8", 11, 546, 12, 6, 564, 1692,  612, 282, 306, 2),
    ("MCS-9", 12, 594, 12, 6, 612, 1836,  612, 306, 306, 2),
)]

SCHEME_BY_NAME = {scheme.name: scheme for scheme in SCHEMES}

SEGMENT_WORDS = 96
WARMUP_WORDS  = 24
QUEUE_ENTRIES = 8
IR_SLOT_VALUES = 1840


def scheme(name_or_code):
    if isinstance(name_or_code, str):
        return SCHEME_BY_NAME[name_or_code]
    return SCHEMES[name_or_code]


def states_per_cycle(package=None):
    package = package or Path(__file__).resolve().parents[1] / "rtl" / "cdec_pkg.sv"
    found = re.search(r"localparam\s+int\s+STATES_PER_CYCLE\s*=\s*(\d+)\s*;", Path(package).read_text())
    if not found:
        raise ModelError(f"STATES_PER_CYCLE not found in {package}")
    return int(found.group(1))


# ============================================================
# CRC
# ============================================================

CRC_GENERATORS = {
    40: (1 << 26) | (1 << 23) | (1 << 17) | (1 << 3) | 1,
    16: (1 << 12) | (1 << 5) | 1,
    12: (1 << 11) | (1 << 10) | (1 << 8) | (1 << 5) | (1 << 4) | 1,
}


def crc_parity(data, length):
    generator = CRC_GENERATORS[length]
    mask = (1 << length) - 1
    register = 0
    for bit in data:
        feedback = bit ^ (register >> (length - 1) & 1)
        register = (register << 1 & mask) ^ (generator if feedback else 0)
    return [1 - (register >> (length - 1 - j) & 1) for j in range(length)]


def crc_parity_division(data, length):
    generator = CRC_GENERATORS[length] | 1 << length
    dividend = 0
    for bit in data:
        dividend = dividend << 1 | bit
    dividend <<= length
    for power in range(len(data) + length - 1, length - 1, -1):
        if dividend >> power & 1:
            dividend ^= generator << (power - length)
    return [1 - (dividend >> (length - 1 - j) & 1) for j in range(length)]


# ============================================================
# Encoder
# ============================================================

MCS_GENERATORS = ((0, 2, 3, 5, 6), (0, 1, 2, 3, 6), (0, 1, 4, 6))
CS_GENERATORS  = ((0, 3, 4), (0, 1, 3, 4))


def input_bits(code_scheme, data):
    if len(data) != code_scheme.data_bits:
        raise ModelError(f"{code_scheme.name} takes {code_scheme.data_bits} data bits")
    return list(data) + crc_parity(data, code_scheme.crc_bits) + [0] * code_scheme.tail_bits


def mother_codeword(code_scheme, bits):
    if code_scheme.bypass:
        return list(bits)
    generators = MCS_GENERATORS if code_scheme.is_mcs else CS_GENERATORS
    codeword = []
    for t in range(len(bits)):
        for taps in generators:
            value = 0
            for delay in taps:
                if t >= delay:
                    value ^= bits[t - delay]
            codeword.append(value)
    return codeword


def applied_puncturing(code_scheme, requested):
    if not code_scheme.is_mcs or requested >= code_scheme.puncturings:
        return 0
    return requested


def transmitted_positions(code_scheme, puncturing):
    mother = code_scheme.mother
    sent = code_scheme.transmitted
    applied = applied_puncturing(code_scheme, puncturing)
    offset = applied * mother // code_scheme.puncturings if code_scheme.is_mcs else 0
    return [j for j in range(mother) if (j * sent + offset) % mother >= mother - sent]


def burst_position(code_scheme, rlc, k):
    if code_scheme.paired:
        return 2 * rlc + k % 2, k // 2
    return k % 4, rlc * code_scheme.transmitted // 4 + k // 4


def quantize(bits, amplitude=3.0, sigma=0.0, rng=None):
    values = []
    for bit in bits:
        level = amplitude * (1 - 2 * bit)
        if sigma:
            level += rng.gauss(0.0, sigma)
        values.append(max(-4, min(3, math.floor(level + 0.5))))
    return values


def interleave(code_scheme, transmissions):
    # transmissions holds the transmitted soft values of each RLC block, k order
    bursts = [[0] * code_scheme.burst_values for _ in range(4)]
    for rlc, values in enumerate(transmissions):
        for k, value in enumerate(values):
            burst, position = burst_position(code_scheme, rlc, k)
            bursts[burst][position] = value
    return bursts


def beat_words(values, beats, fill=None, first=True, last=True):
    padded = list(values) + list(fill or [])
    padded += [0] * (beats * 8 - len(padded))
    words = []
    for n in range(beats):
        word = 0
        for i, value in enumerate(padded[8 * n:8 * n + 8]):
            word |= (value & 7) << (3 * i)
        if first and n == 0:
            word |= 1 << 24
        if last and n == beats - 1:
            word |= 1 << 25
        words.append(word)
    return words


def beat_values(word):
    values = []
    for i in range(8):
        value = word >> (3 * i) & 7
        values.append(value - 8 if value & 4 else value)
    return values


# ============================================================
# Viterbi decoder
# ============================================================

def _coded_bits(generators, state, inputs):
    x0, x1 = inputs & 1, inputs >> 1 & 1
    bits = []
    for t, current in ((0, x0), (1, x1)):
        history = [current]
        if t == 0:
            history += [state >> (6 - i) & 1 for i in range(1, 7)]
        else:
            history += [x0] + [state >> (7 - i) & 1 for i in range(2, 7)]
        for taps in generators:
            value = 0
            for delay in taps:
                value ^= history[delay]
            bits.append(value)
    return bits


def _trellis(generators):
    # branches[successor] = ((predecessor, coded pattern), ...) for p = 0 to 3
    branches = []
    for successor in range(64):
        inputs = (successor >> 4 & 1) | (successor >> 5 & 1) << 1
        row = []
        for p in range(4):
            predecessor = (successor & 15) << 2 | p
            pattern = 0
            for i, bit in enumerate(_coded_bits(generators, predecessor, inputs)):
                pattern |= bit << i
            row.append((predecessor, pattern))
        branches.append(tuple(row))
    return branches


TRELLIS = {"mcs": _trellis(MCS_GENERATORS), "cs": _trellis(CS_GENERATORS)}


def branch_metrics(values):
    # metric of every coded pattern against the step's values
    metrics = [0]
    for value in values:
        cost_zero = -value if value < 0 else 0
        cost_one = value if value > 0 else 0
        metrics = [m + cost_zero for m in metrics] + [m + cost_one for m in metrics]
    return metrics


def survivor(candidates, modulo=False):
    # lowest p whose candidate is not greater than any other
    if not modulo:
        return candidates.index(min(candidates))
    return next(p for p in range(4)
                if not any(1 <= (candidates[p] - other) % 1024 <= 511 for other in candidates))


def best_state(metrics, modulo=False):
    # lowest state whose metric is not greater than any other
    if not modulo:
        return metrics.index(min(metrics))
    return next(s for s in range(64)
                if not any(1 <= (metrics[s] - other) % 1024 <= 511 for other in metrics))


def acs_decisions(code, step_values, modulo=False, best=None):
    branches = TRELLIS[code]
    metrics = [0] + [256] * 63
    decisions = []
    for values in step_values:
        branch = branch_metrics(values)
        new_metrics = [0] * 64
        choice = [0] * 64
        for successor, row in enumerate(branches):
            candidates = [metrics[predecessor] + branch[pattern] for predecessor, pattern in row]
            if modulo:
                candidates = [candidate % 1024 for candidate in candidates]
            p = survivor(candidates, modulo)
            new_metrics[successor] = candidates[p]
            choice[successor] = p
        metrics = new_metrics
        decisions.append(choice)
        if best is not None:
            best.append(best_state(metrics, modulo))
    return decisions


def traceback(decisions, segment=SEGMENT_WORDS, warmup=WARMUP_WORDS, best=None):
    # a warm-up starts in the best state of its first word, the last segment in state 0
    steps = len(decisions)
    segments = (steps - warmup) // segment if steps >= segment + warmup else 0
    bits = []
    for i in range(segments + 1):
        state = 0
        if i < segments and best is not None:
            state = best[(i + 1) * segment + warmup - 1]
        if i < segments:
            for word in range((i + 1) * segment + warmup - 1, (i + 1) * segment - 1, -1):
                state = (state & 15) << 2 | decisions[word][state]
        top = (i + 1) * segment - 1 if i < segments else steps - 1
        pairs = []
        for word in range(top, i * segment - 1, -1):
            pairs.append((state >> 4 & 1, state >> 5 & 1))
            state = (state & 15) << 2 | decisions[word][state]
        for pair in reversed(pairs):
            bits.extend(pair)
    return bits


def step_values(code_scheme, values):
    if code_scheme.bypass:
        return [values[2 * s:2 * s + 2] for s in range(code_scheme.steps)]
    width = 6 if code_scheme.is_mcs else 4
    padded = list(values) + [0] * (width * code_scheme.steps - len(values))
    return [padded[width * s:width * s + width] for s in range(code_scheme.steps)]


_DECODE_CACHE = {}


def viterbi(code_scheme, values, segment=SEGMENT_WORDS, warmup=WARMUP_WORDS, modulo=False):
    key = (code_scheme.code, tuple(values), segment, warmup, modulo)
    if key in _DECODE_CACHE:
        return _DECODE_CACHE[key]
    if code_scheme.bypass:
        bits = [1 if value < 0 else 0 for value in values]
    else:
        code = "mcs" if code_scheme.is_mcs else "cs"
        best = []
        decisions = acs_decisions(code, step_values(code_scheme, values), modulo, best)
        bits = traceback(decisions, segment, warmup, best)
    _DECODE_CACHE[key] = bits
    return bits


def check_bits(code_scheme, bits):
    data = bits[:code_scheme.data_bits]
    parity = bits[code_scheme.data_bits:code_scheme.data_bits + code_scheme.crc_bits]
    return data, crc_parity(data, code_scheme.crc_bits) == parity


# ============================================================
# Depuncturing
# ============================================================

def mother_values(code_scheme, bursts, rlc, puncturing):
    values = [0] * code_scheme.mother
    for k, j in enumerate(transmitted_positions(code_scheme, puncturing)):
        burst, position = burst_position(code_scheme, rlc, k)
        values[j] = bursts[burst][position]
    return values


def saturate(value):
    return max(-8, min(7, value))


# ============================================================
# Output words and registers
# ============================================================

REG_ID          = 0x00
REG_CONFIG      = 0x01
REG_CTX         = 0x10
REG_IR_FLAGS    = 0x20
REG_BLOCKS      = 0x30
REG_CRC_FAILS   = 0x31
REG_RADIO_DROPS = 0x32
REG_BURST_DROPS = 0x33

ID_VALUE = 0x43444543


def config_value(states):
    return states | SEGMENT_WORDS << 8 | WARMUP_WORDS << 16


def header_word(cs, ctx, carrier, rlc=0, puncturing=0, slot=0, ir_used=0, combine=0, data_bits=0):
    return (cs | ctx << 4 | carrier << 8 | rlc << 9 | puncturing << 10 | slot << 12
            | ir_used << 14 | combine << 15 | data_bits << 16)


def data_words(data):
    words = []
    for n in range(0, len(data), 32):
        word = 0
        for i, bit in enumerate(data[n:n + 32]):
            word |= bit << i
        words.append(word)
    return words


def status_word(passed=0, dropped=0, length_error=0, empty_combine=0):
    return passed | dropped << 1 | length_error << 2 | empty_combine << 3


# ============================================================
# Stimulus records
# ============================================================

@dataclass
class Burst:
    carrier: int
    start: int
    ctx: int
    index: int
    cs: int
    rlc: int
    timeslot: int
    beats: list
    note: str = ""


@dataclass
class RegisterWrite:
    start: int
    address: int
    data: int
    note: str = ""


@dataclass
class RegisterRead:
    start: int
    address: int
    mask: int = 0xFFFFFFFF
    note: str = ""
    expected: int = 0


@dataclass
class CoreReset:
    start: int
    length: int


@dataclass
class RegisterReset:
    start: int
    length: int


@dataclass
class OutputHold:
    start: int
    length: int


# ============================================================
# Timing profile of the estimate
# ============================================================

# The model orders events by an estimate of the block's timing. A case is
# accepted only if its output and its register reads come out the same under
# every profile, so that they do not depend on the exact pipeline depths.
@dataclass(frozen=True)
class Profile:
    name: str
    decode_scale: float = 1.0
    register_perform: int = 6
    register_access: int = 24
    flush: int = 10
    beat_gap: float = 0.0
    seed: int = 1
    held_blocks: int = 4


NOMINAL = Profile("nominal")
PROFILES = (
    NOMINAL,
    Profile("fast", decode_scale=0.75, register_perform=4, register_access=18, flush=4, held_blocks=6),
    Profile("slow", decode_scale=1.6, register_perform=12, register_access=40, flush=24, held_blocks=2),
)


# ============================================================
# Block model
# ============================================================

# Moments of a deciding beat
FIRST_TAKEN = 0
LAST_TAKEN  = 1
FIRST_SHOWN = 2

@dataclass
class Record:
    last: int
    cs: int
    broken: bool
    carrier: int = 0
    length_error: bool = False
    rlc: int = 0
    bursts: list = field(default_factory=lambda: [None] * 4)
    first_queued: bool = False


@dataclass
class OpenBurst:
    ctx: int
    index: int
    cs: int
    rlc: int
    timeslot: int
    discarded: bool
    beats: int = 0
    values: list = field(default_factory=list)
    record: object = None


@dataclass
class Entry:
    dropped: bool
    length_error: bool
    cs: int
    ctx: int
    carrier: int
    rlc: int
    bursts: list
    queued: int
    available: int
    timeslot: int
    uncontended: bool = False
    blocks: list = field(default_factory=list)
    part: object = None
    decided: tuple = (0, 0, FIRST_TAKEN)

    def rlc_blocks(self):
        # RLC blocks decoded for the entry; a dropped one gives one output block
        if self.dropped:
            return [0]
        if self.part is not None:
            return [self.part]
        return list(range(SCHEMES[self.cs].blocks))

    def bursts_held(self):
        if self.part is None:
            return range(4)
        return range(2 * self.part, 2 * self.part + 2)


@dataclass
class Block:
    words: list
    entry: Entry
    rlc: int
    passed: bool = False
    done: int = -1
    data: list = field(default_factory=list)
    ir_slot: object = None


class Chip:
    def __init__(self, profile=NOMINAL, states=None):
        self.profile = profile
        self.states = states or states_per_cycle()
        self.gap_rng = random.Random(profile.seed)

        # register state
        self.ctx_enable = [0] * 16
        self.ctx_carrier = [0] * 16
        self.ctx_ir = [0] * 16
        self.ir_holding = [0] * 4
        self.counters = {REG_BLOCKS: 0, REG_CRC_FAILS: 0, REG_RADIO_DROPS: 0, REG_BURST_DROPS: 0}
        self.uncertain = defaultdict(int)
        self.changes = defaultdict(list)
        self.uses = defaultdict(list)

        # writers and scheduler
        self.records = {}
        self.open_bursts = [None, None]
        self.owned = set()
        self.queue = deque()
        self.reserved = [0, 0]
        self.ir_memory = [[None] * IR_SLOT_VALUES for _ in range(4)]

        # decoder estimate
        self.jobs = deque()
        self.ir_busy = [False] * 4
        self.depuncture_free = 0
        self.traceback_free = 0
        self.output_free = 0
        self.events = []
        self.event_count = 0
        self.core_reset_until = -1
        self.register_blocked_until = 0
        self.hold_until = -1

        self.stream = []
        self.queue_times = []
        self.first_beats = []

        # carrier, number of the burst on its carrier, and the beat's moment
        self.deciding = (0, 0, FIRST_TAKEN)

    # --------------------------------------------------------
    # Registers
    # --------------------------------------------------------
    def register_value(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CONFIG:
            return config_value(self.states)
        if REG_CTX <= address < REG_CTX + 16:
            ctx = address - REG_CTX
            return self.ctx_enable[ctx] | self.ctx_carrier[ctx] << 1 | self.ctx_ir[ctx] << 2
        if address == REG_IR_FLAGS:
            return sum(flag << slot for slot, flag in enumerate(self.ir_holding))
        return self.counters.get(address, 0)

    def register_write(self, address, data, t):
        before = self.register_value(address)
        if REG_CTX <= address < REG_CTX + 16:
            ctx = address - REG_CTX
            self.ctx_enable[ctx] = data & 1
            self.ctx_carrier[ctx] = data >> 1 & 1
            self.ctx_ir[ctx] = data >> 2 & 1
            self.uncertain[address] = 0
        elif address == REG_IR_FLAGS:
            for slot in range(4):
                if data >> slot & 1:
                    self.ir_holding[slot] = 0
            self.uncertain[address] &= ~data
        elif address in self.counters:
            self.counters[address] = 0
            self.uncertain[address] = 0
        self._changed(address, before, t, "write")

    def _changed(self, address, before, t, cause="decoder"):
        if self.register_value(address) != before or cause == "write":
            self.changes[address].append((t, before ^ self.register_value(address), cause))

    def _count(self, address, t):
        before = self.register_value(address)
        self.counters[address] = (self.counters[address] + 1) & 0xFFFF
        self._changed(address, before, t)

    def _set_flag(self, slot, value, t):
        before = self.register_value(REG_IR_FLAGS)
        self.ir_holding[slot] = value
        self._changed(REG_IR_FLAGS, before, t)

    # --------------------------------------------------------
    # Burst writers
    # --------------------------------------------------------
    def _classify(self, carrier, burst, t):
        ctx = burst.ctx
        for bit in (1, 2):
            if self.uncertain[REG_CTX + ctx] & bit:
                raise ModelError(f"burst of context {ctx} at cycle {t} meets an undetermined context entry")
        discarded = (burst.cs > 12 or not self.ctx_enable[ctx] or self.ctx_carrier[ctx] != carrier)
        record = self.records.get(ctx)
        follows = (record is not None and burst.index == record.last + 1 and burst.cs == record.cs)
        completes = burst.cs <= 12 and SCHEMES[burst.cs].completes(burst.index)
        adds = 0 if discarded else int(record is not None and not follows) + int(completes)
        return discarded, follows, adds

    def _slot(self, carrier, ctx, index):
        return ("landing", (ctx + 3) % 4, carrier) if index == 3 else ("ring", ctx, index)

    def can_take_first(self, carrier, burst, t):
        discarded, _, adds = self._classify(carrier, burst, t)
        if discarded:
            return True
        if self._slot(carrier, burst.ctx, burst.index) in self.owned:
            return False
        return len(self.queue) + sum(self.reserved) + adds <= QUEUE_ENTRIES

    def show_first(self, carrier, t, number=0):
        # The writer closes a burst cut by a first beat as soon as that beat
        # is shown, before the beat waits for its slot or queue room.
        current = self.open_bursts[carrier]
        if current:
            self.deciding = (carrier, number, FIRST_SHOWN)
            self._end_burst(carrier, current, t, cut=True)

    def beat(self, carrier, word, burst, t, number=0):
        first = word >> 24 & 1
        last = word >> 25 & 1
        if first:
            self.show_first(carrier, t, number)
        current = self.open_bursts[carrier]
        self.deciding = (carrier, number, FIRST_TAKEN)
        if first:
            current = self._open_burst(carrier, burst, t)
        elif current is None:
            return
        current.beats += 1
        current.values.extend(beat_values(word))
        if last:
            self.deciding = (carrier, number, LAST_TAKEN)
            self._end_burst(carrier, current, t, cut=False)

    def _open_burst(self, carrier, burst, t):
        discarded, follows, _ = self._classify(carrier, burst, t)
        opened = OpenBurst(burst.ctx, burst.index, burst.cs, burst.rlc, burst.timeslot, discarded)
        self.open_bursts[carrier] = opened
        self.uses[REG_CTX + burst.ctx].append(t)
        self.first_beats.append(t)
        if discarded:
            self._count(REG_BURST_DROPS, t)
            return opened
        record = self.records.get(burst.ctx)
        if not follows:
            if record is not None:
                # The dropped radio block keeps the carrier that opened it,
                # which differs once its context has moved to the other one.
                self._enqueue(carrier, burst.ctx, record, t, burst.timeslot, dropped=True, reported=record.carrier)
            record = Record(last=burst.index, cs=burst.cs, broken=burst.index != 0, carrier=carrier)
            self.records[burst.ctx] = record
        record.last = burst.index
        opened.record = record
        if SCHEMES[burst.cs].completes(burst.index):
            self.reserved[carrier] += 1
        return opened

    def _end_burst(self, carrier, burst, t, cut):
        self.open_bursts[carrier] = None
        if burst.discarded:
            return
        code_scheme = SCHEMES[burst.cs]
        completes = code_scheme.completes(burst.index)
        if completes:
            self.reserved[carrier] -= 1
        record = self.records.get(burst.ctx)
        if record is not burst.record:
            # A burst of the other carrier has dropped this burst's radio
            # block meanwhile, so its last beat leaves the new one alone.
            return
        record.bursts[burst.index] = burst.values[:code_scheme.burst_values]
        if cut or burst.beats != code_scheme.beats:
            record.broken = True
            record.length_error = True
        if not completes:
            return
        record.rlc = burst.rlc
        if burst.index == 1:
            if not record.broken:
                record.first_queued = True
                self._enqueue(carrier, burst.ctx, record, t, burst.timeslot, dropped=False, part=0)
            return
        del self.records[burst.ctx]
        part = 1 if code_scheme.paired else None
        self._enqueue(carrier, burst.ctx, record, t, burst.timeslot, dropped=record.broken, part=part)

    def _enqueue(self, carrier, ctx, record, t, timeslot, dropped, reported=None, part=None):
        idle = (not self.queue and not self.jobs and self.depuncture_free <= t and self.output_free <= t)
        reported = carrier if reported is None else reported
        entry = Entry(dropped=dropped, length_error=dropped and record.length_error,
                      cs=record.cs, ctx=ctx, carrier=reported, rlc=record.rlc,
                      bursts=None if dropped else list(record.bursts), queued=t,
                      available=t + self.profile.flush, timeslot=timeslot, uncontended=idle,
                      part=None if dropped else part, decided=self.deciding)
        self.queue.append(entry)
        self.stream.append(entry)
        self.queue_times.append((t, carrier))
        # A dropped radio block owns no slot.
        if not dropped:
            for index in entry.bursts_held():
                self.owned.add(self._slot(carrier, ctx, index))

    # --------------------------------------------------------
    # Depuncture, Viterbi and check units
    # --------------------------------------------------------
    def _schedule(self, t, kind, *arguments):
        heapq.heappush(self.events, (t, self.event_count, kind, arguments))
        self.event_count += 1

    def _job_uses_ir(self, entry, rlc):
        code_scheme = SCHEMES[entry.cs]
        if entry.dropped or not code_scheme.is_mcs:
            return None
        if self.uncertain[REG_CTX + entry.ctx] & 4:
            raise ModelError(f"block of context {entry.ctx} meets an undetermined IR enable")
        if not self.ctx_ir[entry.ctx]:
            return None
        return entry.rlc >> (5 * rlc + 2) & 3

    def decoder_cycle(self, t):
        if t < self.depuncture_free:
            return
        if t < self.hold_until and self._blocks_inside(t) >= self.profile.held_blocks:
            return
        if not self.jobs and self.queue and self.queue[0].available <= t:
            entry = self.queue.popleft()
            self.jobs.extend((entry, rlc) for rlc in entry.rlc_blocks())
        if not self.jobs:
            return
        entry, rlc = self.jobs[0]
        slot = self._job_uses_ir(entry, rlc)
        if slot is not None and self.ir_busy[slot]:
            return
        self.jobs.popleft()
        self.uses[REG_CTX + entry.ctx].append(t)
        block = self.decode(entry, rlc, t)
        self._time_block(block, t, last=not self.jobs or self.jobs[0][0] is not entry)

    def decode(self, entry, rlc, t):
        code_scheme = SCHEMES[entry.cs]
        if entry.dropped:
            words = [header_word(entry.cs, entry.ctx, entry.carrier),
                     status_word(dropped=1, length_error=int(entry.length_error))]
            block = Block(words, entry, 0)
            entry.blocks.append(block)
            return block

        descriptor = entry.rlc >> (5 * rlc) & 31
        puncturing = applied_puncturing(code_scheme, descriptor & 3)
        slot = self._job_uses_ir(entry, rlc)
        ir_used = slot is not None
        combine = descriptor >> 4 & 1 if ir_used else 0
        values = mother_values(code_scheme, entry.bursts, rlc, puncturing)
        empty_combine = 0
        if ir_used:
            holding = self.ir_holding[slot]
            empty_combine = int(combine and not holding)
            values = self._ir_update(slot, values, combine and holding, entry)
            self._set_flag(slot, 1, t)
            self.ir_busy[slot] = True

        data, passed = check_bits(code_scheme, viterbi(code_scheme, values))
        words = [header_word(entry.cs, entry.ctx, entry.carrier, rlc, puncturing, slot or 0,
                             int(ir_used), combine, code_scheme.data_bits)]
        words += data_words(data)
        words.append(status_word(passed=int(passed), empty_combine=empty_combine))
        block = Block(words, entry, rlc, passed=passed, data=data, ir_slot=slot)
        entry.blocks.append(block)
        return block

    def _ir_update(self, slot, values, combine, entry):
        memory = self.ir_memory[slot]
        combined = []
        for j, value in enumerate(values):
            if combine:
                if memory[j] is None:
                    raise ModelError(f"context {entry.ctx} combines IR slot {slot} position {j}, never written")
                value = saturate(value + memory[j])
            memory[j] = value
            combined.append(value)
        return combined

    def _time_block(self, block, t, last):
        scale = self.profile.decode_scale
        entry = block.entry
        if entry.dropped:
            self.depuncture_free = t + 2
            block.done = max(self.output_free + 2, t + math.ceil(6 * scale))
            self.output_free = block.done
            self._schedule(block.done, "done", block)
            return

        code_scheme = SCHEMES[entry.cs]
        steps = code_scheme.steps
        per_step = 1 if code_scheme.bypass else 64 // self.states
        acs = math.ceil(max(steps * per_step, code_scheme.transmitted // 4) * scale)
        reach = SEGMENT_WORDS + WARMUP_WORDS
        segments = (steps - WARMUP_WORDS) // SEGMENT_WORDS if steps >= reach else 0
        lead = acs * min(steps, reach) // steps
        last_segment = steps - segments * SEGMENT_WORDS
        traceback_start = max(self.traceback_free, t + lead)
        traceback_end = max(traceback_start + math.ceil((steps + segments * WARMUP_WORDS) * scale),
                            t + acs + math.ceil(last_segment * scale))
        if code_scheme.bypass:
            traceback_end = t + acs + 4
        self.depuncture_free = t + acs
        self.traceback_free = traceback_end
        block.done = max(traceback_end + math.ceil(30 * scale), self.output_free + len(block.words))
        self.output_free = block.done
        if block.ir_slot is not None:
            self._schedule(traceback_end + 8, "result", block)
        self._schedule(block.done, "done", block)
        if last:
            self._schedule(t + acs, "release", entry)

    def event_cycle(self, t):
        while self.events and self.events[0][0] <= t:
            _, _, kind, (item,) = heapq.heappop(self.events)
            if kind == "release":
                for index in item.bursts_held():
                    self.owned.discard(self._slot(item.carrier, item.ctx, index))
            elif kind == "result":
                self.ir_busy[item.ir_slot] = False
                if item.passed:
                    self._set_flag(item.ir_slot, 0, t)
            elif item.entry.dropped:
                self._count(REG_RADIO_DROPS, t)
            else:
                self._count(REG_BLOCKS, t)
                if not item.passed:
                    self._count(REG_CRC_FAILS, t)

    def busy(self):
        return bool(self.queue or self.jobs or self.events)

    # --------------------------------------------------------
    # Output held by dec_ready
    # --------------------------------------------------------
    def _blocks_inside(self, t):
        return sum(1 for when, _, kind, _ in self.events if kind == "done" and when > t)

    def output_hold(self, t, length):
        # Blocks due during the hold leave after it, in order, and the
        # units behind the queue take in only a few more meanwhile.
        self.hold_until = max(self.hold_until, t + length)
        free = self.hold_until
        events = []
        for when, count, kind, arguments in sorted(self.events):
            if kind == "done" and when > t:
                block = arguments[0]
                block.done = max(when, free + len(block.words))
                free = block.done
                when = block.done
            events.append((when, count, kind, arguments))
        heapq.heapify(events)
        self.events = events
        self.output_free = max(self.output_free, free)

    # --------------------------------------------------------
    # Resets
    # --------------------------------------------------------
    def core_reset(self, t, length):
        # Blocks queued before the reset are listed whether or not they
        # survive it, so they are decoded here for the expected stream.
        for _, _, kind, (block,) in sorted(self.events):
            if kind == "result" and block.passed:
                self.ir_holding[block.ir_slot] = 0
        while self.queue or self.jobs:
            if not self.jobs:
                entry = self.queue.popleft()
                self.jobs.extend((entry, rlc) for rlc in entry.rlc_blocks())
            entry, rlc = self.jobs.popleft()
            block = self.decode(entry, rlc, t)
            if block.ir_slot is not None and block.passed:
                self.ir_holding[block.ir_slot] = 0
        self.stream.append("reset")

        for address in [REG_CTX + ctx for ctx in range(16)] + [REG_IR_FLAGS] + list(self.counters):
            before = self.register_value(address)
            if REG_CTX <= address < REG_CTX + 16:
                ctx = address - REG_CTX
                self.ctx_enable[ctx] = self.ctx_carrier[ctx] = self.ctx_ir[ctx] = 0
            elif address == REG_IR_FLAGS:
                self.ir_holding = [0] * 4
            else:
                self.counters[address] = 0
            self.uncertain[address] = 0
            self._changed(address, before, t, "reset")

        # Blocks cut by the reset may have written any part of an IR slot.
        self.ir_memory = [[None] * IR_SLOT_VALUES for _ in range(4)]
        self.records = {}
        self.open_bursts = [None, None]
        self.owned = set()
        self.reserved = [0, 0]
        self.ir_busy = [False] * 4
        self.events = []
        self.core_reset_until = t + length + 4
        self.depuncture_free = self.traceback_free = self.output_free = self.core_reset_until

    def in_core_reset(self, t):
        return t < self.core_reset_until

    # --------------------------------------------------------
    # Run of a stimulus
    # --------------------------------------------------------
    def run(self, records, limit=400000):
        ports = {0: deque(), 1: deque(), "reg": deque()}
        resets = []
        holds = []
        numbers = {}
        for record in records:
            if isinstance(record, Burst):
                numbers[id(record)] = len(ports[record.carrier])
                ports[record.carrier].append(record)
            elif isinstance(record, (RegisterWrite, RegisterRead)):
                ports["reg"].append(record)
            elif isinstance(record, OutputHold):
                holds.append(record)
            else:
                resets.append(record)
        resets.sort(key=lambda reset: reset.start)
        holds.sort(key=lambda hold: hold.start)
        self.reads = []
        self.writes = []
        self.reset_times = []
        current = {0: None, 1: None}
        beat_index = {0: 0, 1: 0}
        next_beat = {0: 0, 1: 0}
        access = None

        t = 0
        while True:
            while holds and holds[0].start <= t:
                hold = holds.pop(0)
                self.output_hold(t, hold.length)
            self.event_cycle(t)

            # resets
            while resets and resets[0].start <= t:
                reset = resets.pop(0)
                if isinstance(reset, CoreReset):
                    self.reset_times.append((t, t + reset.length + 4))
                    self.core_reset(t, reset.length)
                    if access:
                        # An access across a core reset is performed again after it.
                        if access["performed"] and isinstance(access["record"], RegisterRead):
                            access["pre"] = self.reads.pop()[1]
                        access["cut"] = "core"
                        access["performed"] = False
                        access["perform"] = self.core_reset_until + self.profile.register_perform
                        access["done"] = access["perform"] + self.profile.register_access
                else:
                    self.register_blocked_until = t + 2 * reset.length + 12
                    if access:
                        self._cut_access(access, t)
                        access = None

            # writers, carrier 0 first
            for carrier in (0, 1):
                if self.in_core_reset(t):
                    continue
                if current[carrier] is None:
                    if ports[carrier] and ports[carrier][0].start <= t:
                        current[carrier] = ports[carrier].popleft()
                        beat_index[carrier] = 0
                        next_beat[carrier] = t
                    else:
                        continue
                if t < next_beat[carrier]:
                    continue
                burst = current[carrier]
                word = burst.beats[beat_index[carrier]]
                if word >> 24 & 1:
                    self.show_first(carrier, t, numbers[id(burst)])
                    if not self.can_take_first(carrier, burst, t):
                        continue
                self.beat(carrier, word, burst, t, numbers[id(burst)])
                beat_index[carrier] += 1
                next_beat[carrier] = t + 1
                while self.profile.beat_gap and self.gap_rng.random() < self.profile.beat_gap:
                    next_beat[carrier] += 1
                if beat_index[carrier] == len(burst.beats):
                    current[carrier] = None

            # register port
            if access is None and ports["reg"] and ports["reg"][0].start <= t and t >= self.register_blocked_until:
                record = ports["reg"].popleft()
                access = {"record": record, "begin": t, "perform": t + self.profile.register_perform,
                          "done": t + self.profile.register_access, "performed": False, "cut": None, "pre": None}
            if access:
                if not access["performed"] and t >= access["perform"]:
                    if self.in_core_reset(t):
                        access["perform"] = self.core_reset_until + self.profile.register_perform
                        access["done"] = max(access["done"], access["perform"] + self.profile.register_access)
                    else:
                        self._perform(access, t)
                if access["performed"] and t >= access["done"]:
                    access = None

            self.decoder_cycle(t)

            idle = not (ports[0] or ports[1] or ports["reg"] or current[0] or current[1] or access or resets
                        or holds or t < self.hold_until)
            if idle and not self.busy():
                self.end = t
                return self
            t += 1
            if t > limit:
                raise ModelError("stimulus does not finish")

    def _perform(self, access, t):
        record = access["record"]
        access["performed"] = True
        access["before"] = self.register_value(record.address)
        if isinstance(record, RegisterWrite):
            self.register_write(record.address, record.data, t)
            self.writes.append((record, t))
            if access["cut"]:
                self.uncertain[record.address] |= access["before"] ^ self.register_value(record.address)
            return
        value = access["before"]
        mask = record.mask & ~self.uncertain[record.address] & 0xFFFFFFFF
        if access["pre"] is not None:
            mask &= ~(access["pre"] ^ value)
        self.reads.append((record, value, mask, t))

    def _cut_access(self, access, t):
        # The register side abandons the access, and whether the core caught
        # it is left open, so its effect is undetermined from here on.
        record = access["record"]
        if isinstance(record, RegisterWrite):
            if not access["performed"]:
                access["cut"] = "register"
                self._perform(access, t)
            self.uncertain[record.address] |= access["before"] ^ self.register_value(record.address)
            return
        if access["performed"]:
            self.reads.pop()
        self.reads.append((record, self.register_value(record.address), 0, t))
