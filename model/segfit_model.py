from dataclasses import dataclass, field, replace
from fractions import Fraction
from functools import lru_cache
from itertools import product
from math import gcd, isqrt

ORBIT = 3564
NUM_ENGINES = 4
STORE_DEPTH = 8
OPEN_CROSSINGS = 8

DISTANCES = {
    0: (17, 21, 25, 30),
    1: (19, 23, 28, 33),
    2: (24, 29, 35, 41),
    3: (24, 29, 35, 41),
}


def dist(a, b):
    return ((a - b + 5346) % ORBIT) - 1782


def wire(layer, cell):
    return 1024 * cell + 512 * (layer % 2)


def round_half_away(value):
    value = Fraction(value)
    magnitude = int(abs(value) + Fraction(1, 2))
    return -magnitude if value < 0 else magnitude


def clamp(value, low, high):
    return max(low, min(high, value))


def twos(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# registers

REGISTERS = {
    "ID": (0x0000, 0xFFFF, 0x5EF1, "ro"),
    "CONFIG": (0x0001, 0xFFFF, 0x0104, "ro"),
    "INTIME_WINDOW": (0x0002, 0x03FF, 512, "rw"),
    "INTIME_DELAY": (0x0003, 0x007F, 18, "rw"),
    "LATE_DELAY": (0x0004, 0x007F, 36, "rw"),
    "CLOSE_DELAY": (0x0005, 0x007F, 44, "rw"),
    "MATCH_WINDOW": (0x0006, 0xFFFF, 1024, "rw"),
    "WHEEL": (0x0007, 0x0003, 0, "rw"),
    "TIME_LIMIT": (0x0008, 0x0000, 0, "reserved"),
    "OVERFLOW_FLAGS": (0x0009, 0x0000, 0, "reserved"),
    "RANGE_DROPS": (0x0018, 0xFFFF, 0, "ro"),
    "EARLY_CLOSES": (0x0019, 0xFFFF, 0, "ro"),
    "LATE_SEGMENTS": (0x001A, 0xFFFF, 0, "ro"),
    "RECORDS": (0x001B, 0xFFFF, 0, "ro"),
    "BX_NOW": (0x001C, 0x0FFF, 0, "ro"),
}
for _station in range(4):
    REGISTERS[f"LATE_DROPS{_station}"] = (0x0010 + _station, 0xFFFF, 0, "ro")
    REGISTERS[f"HIT_DROPS{_station}"] = (0x0014 + _station, 0xFFFF, 0, "ro")

COUNTERS = [f"LATE_DROPS{s}" for s in range(4)] + [f"HIT_DROPS{s}" for s in range(4)] + [
    "RANGE_DROPS", "EARLY_CLOSES", "LATE_SEGMENTS", "RECORDS"]


def pedestal_address(station, entry):
    return 0x1000 + 1024 * station + entry


def pedestal_entry(superlayer, layer, cell):
    return (superlayer << 8) | (layer << 6) | cell


@dataclass
class Config:
    intime_window: int = 512
    intime_delay: int = 18
    late_delay: int = 36
    close_delay: int = 44
    match_window: int = 1024
    wheel: int = 0

    FIELDS = {
        "INTIME_WINDOW": "intime_window",
        "INTIME_DELAY": "intime_delay",
        "LATE_DELAY": "late_delay",
        "CLOSE_DELAY": "close_delay",
        "MATCH_WINDOW": "match_window",
        "WHEEL": "wheel",
    }

    def write(self, name, value):
        mask = REGISTERS[name][1]
        return replace(self, **{self.FIELDS[name]: value & mask})


# hits

@dataclass(frozen=True)
class Hit:
    superlayer: int
    layer: int
    cell: int
    bx: int
    tdc: int

    def word(self):
        return (self.superlayer << 30) | (self.layer << 28) | (self.cell << 22) | (self.bx << 10) | self.tdc

    @staticmethod
    def decode(word):
        return Hit((word >> 30) & 3, (word >> 28) & 3, (word >> 22) & 63, (word >> 10) & 0xFFF, word & 0x3FF)

    def entry(self):
        return pedestal_entry(self.superlayer, self.layer, self.cell)


# fit engine

def present_layers(mask):
    return [layer for layer in range(4) if mask >> layer & 1]


def laterality_signs(mask, code):
    return {layer: 1 if code >> k & 1 else -1 for k, layer in enumerate(present_layers(mask))}


def same_side(mask, code):
    return code in (0, (1 << len(present_layers(mask))) - 1)


@lru_cache(maxsize=None)
def coefficients(mask, code):
    layers = present_layers(mask)
    signs = laterality_signs(mask, code)
    rows = [(1, layer - layers[0], signs[layer]) for layer in layers]
    normal = [[sum(row[i] * row[j] for row in rows) for j in range(3)] for i in range(3)]
    inverse = invert3(normal)
    if inverse is None:
        return None
    return tuple(tuple(round_half_away(4096 * inverse[i][j]) for j in range(3)) for i in range(3))


def invert3(matrix):
    (a, b, c), (d, e, f), (g, h, i) = matrix
    det = a * (e * i - f * h) - b * (d * i - f * g) + c * (d * h - e * g)
    if det == 0:
        return None
    adjugate = [
        [e * i - f * h, c * h - b * i, b * f - c * e],
        [f * g - d * i, a * i - c * g, c * d - a * f],
        [d * h - e * g, b * g - a * h, a * e - b * d],
    ]
    return [[Fraction(value, det) for value in row] for row in adjugate]


@lru_cache(maxsize=None)
def null_vector(code):
    s = [1 if code >> layer & 1 else -1 for layer in range(4)]
    a = s[1] - 2 * s[2] + s[3]
    b = -(s[0] - 2 * s[1] + s[2])
    vector = [a, -2 * a + b, a - 2 * b, b]
    divisor = 0
    for element in vector:
        divisor = gcd(divisor, abs(element))
    if divisor == 0:
        return None
    vector = [element // divisor for element in vector]
    if next(element for element in vector if element) < 0:
        vector = [-element for element in vector]
    return tuple(vector)


@lru_cache(maxsize=None)
def residual_gain(code):
    # round(256 / |v|) from the square: the largest k with (2k - 1)^2 <= 4 * 65536 / |v|^2
    norm2 = sum(element * element for element in null_vector(code))
    root = isqrt(4 * 65536 // norm2)
    return (root + 1) // 2


@dataclass(frozen=True)
class Candidate:
    bx: int
    station: int
    sl: int
    mask: int
    cells: tuple
    times: tuple

    def nhits(self):
        return bin(self.mask).count("1")


@dataclass(frozen=True)
class Segment:
    bx: int
    station: int
    sl: int
    nhits: int
    code: int
    ref: int
    pos: int
    slope: int
    offset: int
    chi2: int

    def height(self):
        return 64 * self.station + 32 * self.sl + self.ref

    def rank(self):
        return (0 if self.nhits == 4 else 1, self.chi2, abs(self.slope), self.sl, self.pos, self.code)


@dataclass(frozen=True)
class Try:
    code: int
    x0: int
    slope: int
    offset: int
    chi2: int
    valid: bool
    error: int = 0
    residual: int = 0


def fit_try(candidate, code):
    layers = present_layers(candidate.mask)
    ref = layers[0]
    matrix = coefficients(candidate.mask, code)
    if same_side(candidate.mask, code) or matrix is None:
        return None
    signs = laterality_signs(candidate.mask, code)
    ys = {}
    for layer in layers:
        x = wire(layer, candidate.cells[layer]) - wire(ref, candidate.cells[ref])
        ys[layer] = x + signs[layer] * candidate.times[layer]
    sums = (
        sum(ys.values()),
        sum((layer - ref) * ys[layer] for layer in layers),
        sum(signs[layer] * ys[layer] for layer in layers),
    )
    x0, slope, offset = (sum(c * s for c, s in zip(row, sums)) >> 12 for row in matrix)
    chi2 = 0
    error = 0
    residual = 0
    if len(layers) == 4:
        residual = sum(v * ys[layer] for v, layer in zip(null_vector(code), layers))
        error = (residual * residual_gain(code)) >> 8
        chi2 = min(error * error, 65535)
    valid = all(-16 <= candidate.times[layer] - offset <= 528 for layer in layers)
    return Try(code, x0, slope, offset, chi2, valid, error, residual)


def fit_candidate(candidate):
    layers = present_layers(candidate.mask)
    ref = layers[0]
    best = None
    for code in range(1 << len(layers)):
        attempt = fit_try(candidate, code)
        if attempt is None or not attempt.valid:
            continue
        if best is None or (attempt.chi2, abs(attempt.slope)) < (best.chi2, abs(best.slope)):
            best = attempt
    if best is None:
        return None
    return Segment(candidate.bx, candidate.station, candidate.sl, len(layers), best.code, ref,
                   wire(ref, candidate.cells[ref]) + best.x0, best.slope, best.offset, best.chi2)


# candidate builder

@dataclass
class Entry:
    index: int
    bx: int
    layer: int
    cell: int
    time: int
    late: bool
    passed: bool = False
    leaving: bool = False


def group_valid(entries):
    for first in entries:
        for second in entries:
            if first.layer < second.layer:
                span = abs(wire(second.layer, second.cell) - wire(first.layer, first.cell))
                if span > 512 * (second.layer - first.layer):
                    return False
    return True


def enumerate_pass(entries, late_pass):
    lists = [[entry for entry in entries if entry.layer == layer] for layer in range(4)]
    groups = []
    tuples = 0
    if all(lists):
        for group in product(*lists):
            tuples += 1
            if late_pass and not any(entry.late for entry in group):
                continue
            if group_valid(group):
                groups.append((tuples, group))
    for missing in range(4):
        others = [layer for layer in range(4) if layer != missing]
        if not all(lists[layer] for layer in others):
            continue
        for group in product(*(lists[layer] for layer in others)):
            tuples += 1
            if late_pass and not any(entry.late for entry in group):
                continue
            if not group_valid(group):
                continue
            if any(group_valid(group + (extra,)) for extra in lists[missing]):
                continue
            groups.append((tuples, group))
    return groups, tuples


def make_candidate(bx, station, sl, group):
    cells = [0, 0, 0, 0]
    times = [0, 0, 0, 0]
    mask = 0
    for entry in group:
        mask |= 1 << entry.layer
        cells[entry.layer] = entry.cell
        times[entry.layer] = entry.time
    return Candidate(bx, station, sl, mask, tuple(cells), tuple(times))


# correlator

def regression(stations, wheel):
    lambdas = [DISTANCES[wheel][station] for station in stations]
    count = len(stations)
    mean = Fraction(sum(lambdas), count)
    spread = sum((value - mean) ** 2 for value in lambdas)
    a = [(value - mean) / spread for value in lambdas]
    b = [Fraction(1, count) - mean * slope for slope in a]
    return [round_half_away(32768 * value) for value in a], [round_half_away(4096 * value) for value in b]


@dataclass(frozen=True)
class Record:
    bx: int
    mask: int
    four_hit: int
    invbeta: int
    t0: int
    position: int
    slope: int

    def word(self):
        return ((self.bx << 52) | (self.mask << 48) | (self.four_hit << 44) | (self.invbeta << 34)
                | (twos(self.t0, 10) << 24) | (self.position << 12) | twos(self.slope, 12))

    @staticmethod
    def decode(word):
        return Record((word >> 52) & 0xFFF, (word >> 48) & 15, (word >> 44) & 15, (word >> 34) & 0x3FF,
                      signed(word >> 24, 10), (word >> 12) & 0xFFF, signed(word, 12))


def build_record(bx, slots, config):
    stations = sorted(slots)
    reference = slots[stations[0]]
    kept = [stations[0]]
    for station in stations[1:]:
        segment = slots[station]
        predicted = reference.pos + reference.slope * (segment.height() - reference.height())
        if abs(segment.pos - predicted) <= config.match_window:
            kept.append(station)
    mask = sum(1 << station for station in kept)
    four_hit = sum(1 << station for station in kept if slots[station].nhits == 4)
    if len(kept) >= 2:
        a, b = regression(kept, config.wheel)
        offsets = [slots[station].offset for station in kept]
        invbeta = clamp(128 + (sum(x * t for x, t in zip(a, offsets)) >> 8), 0, 1023)
        t0 = clamp(sum(x * t for x, t in zip(b, offsets)) >> 12, -512, 511)
    else:
        invbeta = 0
        t0 = clamp(reference.offset, -512, 511)
    return Record(bx, mask, four_hit, invbeta, t0, clamp(reference.pos >> 5, 0, 4095),
                  clamp(reference.slope, -2048, 2047))


def record_view(segment):
    return (segment.slope, segment.offset, segment.ref, segment.pos, segment.nhits, segment.sl)


# event-level simulation
#
# The timing below only places events roughly; stimulus is kept at least two crossings clear of every
# threshold that timing could move, and gen_cases.py checks that the outcome is the same under the early,
# nominal and late settings. Backpressure from a full store is taken after the time base has judged the hit,
# and a freeze stops the correlator's input at once.

BASE_BEHIND = 40
AGREEMENT = 32
LATEST_SEND = 127
RANGE_AHEAD = AGREEMENT + LATEST_SEND
HOLD_AHEAD = 1024
MAX_LAG = 65535
REACH_BEHIND = 1782
UNLOADED_HOLD = 64
IDLE_CYCLES = 64
LINK_BACK = UNLOADED_HOLD // 2
WHOLE_REACH = ORBIT - RANGE_AHEAD - 1
PAIRS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))
RUN_LENGTH = 4
RUN_STATIONS = 2
BUFFER_DEPTH = 512
QUEUE_DEPTH = 4
FORGET_AGE = 1024

TRK_READY, TRK_TOGGLE, TRK_RANDOM, TRK_LOW = range(4)


def full_run(stations):
    return len(stations) >= RUN_LENGTH and len(set(stations)) >= RUN_STATIONS


@dataclass(frozen=True)
class Timing:
    present: int = 2
    intime_latency: int = 4
    late_latency: int = 8
    buffer_interval: int = 4
    parity: int = 0
    load_advance: int = 0
    pass_delay: int = 2
    fit_extra: int = 0
    close_interval: int = 1


NOMINAL = Timing()
EARLY = Timing(present=1, intime_latency=2, late_latency=4, buffer_interval=1, parity=1, load_advance=1,
               pass_delay=0, fit_extra=0, close_interval=1)
LATE = Timing(present=3, intime_latency=8, late_latency=16, buffer_interval=4, parity=0, load_advance=0,
              pass_delay=12, fit_extra=24, close_interval=16)
VARIANTS = {"nominal": NOMINAL, "early": EARLY, "late": LATE}


@dataclass
class Stimulus:
    hits: list                      # (offer_cycle, station, word)
    pedestals: dict                 # (station, entry) -> value
    config: Config = field(default_factory=Config)
    changes: list = field(default_factory=list)   # (cycle, register name, value)
    trk: list = field(default_factory=list)       # (cycle, mode, parameter)
    gaps: list = field(default_factory=list)      # (cycle, station, idle cycles after each transfer)


@dataclass
class Result:
    records: list
    counters: dict
    hazards: list
    bx_trace: list
    close_cycles: list
    candidates: int = 0
    last_cycle: int = 0
    max_open: int = 0
    max_store: int = 0
    stalls: int = 0
    live_trace: list = field(default_factory=list)
    lag_trace: list = field(default_factory=list)
    frozen_cycles: int = 0
    holds: int = 0
    pulls: int = 0
    max_lag: int = 0
    max_buffer: int = 0


class Simulation:
    def __init__(self, stimulus, timing):
        self.stimulus = stimulus
        self.timing = timing
        self.config = stimulus.config
        self.counters = {name: 0 for name in COUNTERS}
        self.hazards = []
        self.bx_now = None
        self.bx_live = None
        self.lag = 0
        self.out_of_range_run = []
        self.ahead_run = []
        self.base = [0] * 4
        self.reach = [0] * 4
        self.unloaded_waits = [0] * 4
        self.lone = None
        self.idle_cycles = [0] * 4
        self.bx_trace = []
        self.live_trace = []
        self.lag_trace = []
        self.ports = [[] for _ in range(4)]
        self.gap = [0] * 4
        self.resume = [0] * 4
        self.stores = {(station, sl): [] for station in range(4) for sl in range(2)}
        self.insertions = {}
        self.waiting = [[] for _ in range(4)]
        self.stalls = 0
        self.buffers = [[] for _ in range(4)]
        self.last_read = [-1000] * 4
        self.builder_free = [0] * 4
        self.leaving = []
        self.engine_free = [0] * NUM_ENGINES
        self.dispatch_free = 0
        self.dispatch_waits = []
        self.arrivals = {}
        self.inflight = {}
        self.active_pass = {}
        self.open = {}
        self.last_closed = None
        self.records = []
        self.queue = []
        self.output = None
        self.trk_mode = (TRK_READY, 0, 0)
        self.close_cycles = []
        self.last_close = -1000
        self.candidates = 0
        self.max_open = 0
        self.max_store = 0
        self.frozen_cycles = 0
        self.holds = 0
        self.pulls = 0
        self.max_lag = 0
        self.max_buffer = 0

    def hazard(self, cycle, text):
        self.hazards.append(f"cycle {cycle}: {text}")

    def age(self, bx, cycle=None):
        now = self.bx_now if cycle is None else self.bx_trace[cycle]
        return dist(now, bx)

    # time base and ingest

    def load(self, bx, lone=None):
        self.bx_live = bx
        self.bx_now = bx
        self.lag = 0
        self.lone = lone
        self.out_of_range_run = []
        self.ahead_run = []
        self.base = [(bx - BASE_BEHIND) % ORBIT] * 4
        self.reach = [BASE_BEHIND] * 4
        self.unloaded_waits = [0] * 4

    # the part a hit lies in, its crossings past bx_now (none when out of range) and its distance past the base
    def place(self, station, bx):
        past_base = (bx - self.base[station]) % ORBIT
        if past_base > self.reach[station] + RANGE_AHEAD:
            return "out", None, past_base
        return "window", self.lag - self.reach[station] + past_base, past_base

    # a slow sender keeps valid low for its gap after each transfer
    def heads(self, cycle):
        return [(station, port[0][1]) for station, port in enumerate(self.ports)
                if port and port[0][0] <= cycle and self.resume[station] <= cycle]

    def note_transfers(self, cycle, before):
        for station, port in enumerate(self.ports):
            if len(port) < before[station]:
                self.resume[station] = cycle + 1 + self.gap[station]

    def present(self, cycle):
        heads = self.heads(cycle)
        presented = {station for station, _ in heads}
        for station in range(4):
            self.idle_cycles[station] = 0 if station in presented else self.idle_cycles[station] + 1
        if self.bx_live is None:
            return self.present_unloaded(cycle, heads), 0

        loaded = False
        complete = []
        moves = {}
        lone = self.lone
        for station, word in heads:
            hit = Hit.decode(word)
            part, ahead, past_base = self.place(station, hit.bx)
            if (lone is not None and not loaded and self.lag < HOLD_AHEAD + 1 - RANGE_AHEAD
                    and AGREEMENT < dist(self.bx_now, hit.bx) <= HOLD_AHEAD):
                # the one link's load lies ahead of this hit, so the counters reload at it, and it is taken
                taken = True
                self.load(hit.bx)
                loaded = True
                complete = []
            elif part == "out":
                self.counters["RANGE_DROPS"] += 1
                self.ahead_run = []
                self.out_of_range_run.append(station)
                if full_run(self.out_of_range_run):
                    self.load(hit.bx)
                    loaded = True
                taken = False
            elif ahead > HOLD_AHEAD:
                self.holds += 1
                continue
            else:
                taken = True
                self.out_of_range_run = []
                if station != lone:
                    self.lone = None
                if ahead > self.lag:
                    self.ahead_run.append((hit.bx, station))
                    stations = [other for _, other in self.ahead_run]
                    if full_run(stations) or (lone is not None and len(stations) >= RUN_LENGTH):
                        complete = list(self.ahead_run)
                else:
                    self.ahead_run = []
                if not loaded and past_base > BASE_BEHIND:
                    moves[station] = (hit.bx, ahead > self.lag)
            self.ports[station].pop(0)
            if taken:
                self.ingest(cycle, station, hit)

        if not loaded:
            self.move_bases(moves)

        # a run that was complete at any point of the cycle pulls, even if a later hit ended it
        pull = 0
        if complete:
            oldest = min(dist(bx, self.bx_live) for bx, _ in complete)
            if oldest > 0 and self.lag + oldest <= MAX_LAG:
                pull = oldest
                self.pulls += 1
            self.ahead_run = []
        return loaded, pull

    # Unloaded, every presented hit is held, and the first agreeing pair of two stations loads. A hit counts its
    # cycles from its present cycle, where the RTL counts them from its arrival at the head of the skid buffer. In
    # its 64th held cycle a hit loads the counters by itself when the next hit of its link, already offered,
    # agrees with it, LINK_BACK crossings before the earlier of the two, the crossings that the hit has waited.
    # Until a hit of another station is taken, that link's own ahead run then pulls bx_live forward. A hit still
    # unloaded in its 65th cycle is dropped, and joins no pair.
    def present_unloaded(self, cycle, heads):
        crossings = {station: Hit.decode(word).bx for station, word in heads}
        for station in crossings:
            self.unloaded_waits[station] += 1
        due = [station for station in sorted(crossings) if self.unloaded_waits[station] > UNLOADED_HOLD]
        loaded = False
        for first, second in PAIRS:
            if first in crossings and second in crossings and first not in due and second not in due:
                gap = dist(crossings[first], crossings[second])
                if abs(gap) <= AGREEMENT:
                    self.load(crossings[first] if gap <= 0 else crossings[second])
                    loaded = True
                    break
        for station in sorted(crossings):
            port = self.ports[station]
            if loaded or self.unloaded_waits[station] != UNLOADED_HOLD or len(port) < 2 or port[1][0] > cycle:
                continue
            following = Hit.decode(port[1][1]).bx
            gap = dist(crossings[station], following)
            if abs(gap) <= AGREEMENT:
                self.load(((crossings[station] if gap <= 0 else following) - LINK_BACK) % ORBIT, lone=station)
                loaded = True
        for station in due:
            self.counters["RANGE_DROPS"] += 1
            self.ports[station].pop(0)
            self.unloaded_waits[station] = 0
        return loaded

    # Bases after the judgements of a cycle without a load or a reload. A station idle for IDLE_CYCLES cycles in a
    # row, with no hit whose present cycle has come, which the RTL sees as an empty skid buffer and an idle port,
    # has its base moved to bx_live only when its window would otherwise take in the whole orbit. Short of that
    # every hit of the link is placed from its last taken hit, which keeps hits that a slow sender still holds.
    def move_bases(self, moves):
        for station in range(4):
            if self.idle_cycles[station] >= IDLE_CYCLES and self.reach[station] >= WHOLE_REACH - 1:
                self.base[station] = (self.bx_live - BASE_BEHIND) % ORBIT
                self.reach[station] = BASE_BEHIND
            elif station in moves:
                bx, ahead = moves[station]
                if ahead:
                    self.base[station] = (self.bx_live - BASE_BEHIND) % ORBIT
                    self.reach[station] = BASE_BEHIND
                else:
                    self.reach[station] -= (bx - BASE_BEHIND - self.base[station]) % ORBIT
                    self.base[station] = (bx - BASE_BEHIND) % ORBIT

    def ingest(self, cycle, station, hit):
        if hit.superlayer in (1, 3):
            return
        pedestal = self.stimulus.pedestals.get((station, hit.entry()))
        if pedestal is None:
            self.hazard(cycle, f"station {station} entry {hit.entry():#05x} has no pedestal")
            pedestal = 0
        time = hit.tdc - pedestal
        sl = hit.superlayer >> 1
        if time < -16:
            self.counters[f"HIT_DROPS{station}"] += 1
        elif time <= self.config.intime_window:
            self.schedule(cycle + self.timing.intime_latency, station, sl, hit, time, False)
        elif len(self.buffers[station]) >= BUFFER_DEPTH:
            self.counters[f"LATE_DROPS{station}"] += 1
        else:
            self.buffers[station].append((cycle + self.timing.late_latency - 2, sl, hit, time))
            self.max_buffer = max(self.max_buffer, len(self.buffers[station]))

    def schedule(self, cycle, station, sl, hit, time, from_buffer):
        self.insertions.setdefault(cycle, []).append((station, sl, hit, time, from_buffer))

    # The builder reads its buffer in every cycle in which no in-time hit reaches it, and at least once in
    # buffer_interval cycles otherwise, but never while one of its hits waits for room in a store.
    def read_buffers(self, cycle):
        busy = {item[0] for item in self.insertions.get(cycle, []) if not item[4]}
        for station, buffer in enumerate(self.buffers):
            if not buffer or buffer[0][0] > cycle or self.waiting[station]:
                continue
            if station in busy and cycle - self.last_read[station] < self.timing.buffer_interval:
                continue
            _, sl, hit, time = buffer.pop(0)
            self.last_read[station] = cycle
            self.schedule(cycle + 2, station, sl, hit, time, True)

    # a hit that finds its store full waits, and so does every later hit of its station
    def insert(self, cycle):
        for item in self.insertions.pop(cycle, []):
            self.waiting[item[0]].append(item)
        for station, queue in enumerate(self.waiting):
            while queue:
                _, sl, hit, time, from_buffer = queue[0]
                age = self.age(hit.bx)
                if age >= self.config.late_delay:
                    self.counters[f"HIT_DROPS{station}"] += 1
                    queue.pop(0)
                    continue
                store = self.stores[(station, sl)]
                if len(store) >= STORE_DEPTH:
                    self.stalls += 1
                    break
                queue.pop(0)
                used = {entry.index for entry in store}
                slot = min(index for index in range(STORE_DEPTH) if index not in used)
                store.append(Entry(slot, hit.bx, hit.layer, hit.cell, time,
                                   from_buffer or age >= self.config.intime_delay))
                store.sort(key=lambda entry: entry.index)
                self.max_store = max(self.max_store, len(store))

    # builder passes

    def due_pass(self, station, cycle):
        seen = self.bx_trace[max(0, cycle - self.timing.pass_delay)]
        if seen is None:
            return None
        best = None
        for sl in range(2):
            store = self.stores[(station, sl)]
            for bx in {entry.bx for entry in store if not entry.leaving}:
                entries = [entry for entry in store if entry.bx == bx and not entry.leaving]
                age = dist(seen, bx)
                if age >= self.config.intime_delay and any(not e.late and not e.passed for e in entries):
                    key = (-age, sl, 0)
                elif age >= self.config.late_delay:
                    key = (-age, sl, 1)
                else:
                    continue
                if best is None or key < best[0]:
                    best = (key, sl, bx, key[2] == 1)
        return best

    def run_pass(self, station, cycle):
        due = self.due_pass(station, cycle)
        if due is None:
            return
        _, sl, bx, late_pass = due
        store = self.stores[(station, sl)]
        entries = [entry for entry in store if entry.bx == bx and not entry.leaving]
        if not late_pass:
            entries = [entry for entry in entries if not entry.late]
        groups, tuples = enumerate_pass(entries, late_pass)
        finish = cycle + max(1, tuples)
        for number, group in groups:
            candidate = make_candidate(bx, station, sl, group)
            ready = max(cycle + number, self.dispatch_free)
            engine = min(range(NUM_ENGINES), key=lambda index: (max(ready, self.engine_free[index]), index))
            start = max(ready, self.engine_free[engine])
            tries = 1 << candidate.nhits()
            self.engine_free[engine] = start + tries
            self.dispatch_free = start + 1
            self.dispatch_waits.append((cycle + number, start + 1))
            arrival = start + tries + 8 + self.timing.fit_extra
            finish = max(finish, start + 1)
            self.candidates += 1
            self.inflight[bx] = self.inflight.get(bx, 0) + 1
            self.arrivals.setdefault(arrival, []).append((bx, fit_candidate(candidate)))
        if late_pass:
            leave = entries
        else:
            leave = [entry for number, group in groups if len(group) == 4 for entry in group]
            for entry in entries:
                entry.passed = True
        for entry in leave:
            entry.leaving = True
        self.leaving.append((finish, station, sl, leave))
        self.active_pass[station] = (finish, bx)
        self.builder_free[station] = finish

    def retire(self, cycle):
        remaining = []
        for finish, station, sl, leave in self.leaving:
            if finish <= cycle:
                store = self.stores[(station, sl)]
                ids = {id(entry) for entry in leave}
                store[:] = [entry for entry in store if id(entry) not in ids]
            else:
                remaining.append((finish, station, sl, leave))
        self.leaving = remaining
        for station, (finish, _) in list(self.active_pass.items()):
            if finish <= cycle:
                del self.active_pass[station]

    # correlator

    def receive(self, cycle):
        for bx, segment in self.arrivals.pop(cycle, []):
            self.inflight[bx] -= 1
            if self.inflight[bx] == 0:
                del self.inflight[bx]
            if segment is None:
                continue
            if self.last_closed is not None and self.age(bx) >= self.age(self.last_closed):
                self.counters["LATE_SEGMENTS"] += 1
                continue
            if bx not in self.open:
                if len(self.open) >= OPEN_CROSSINGS:
                    oldest = max(self.open, key=self.age)
                    if self.age(bx) > self.age(oldest):
                        self.counters["LATE_SEGMENTS"] += 1
                        continue
                    self.counters["EARLY_CLOSES"] += 1
                    self.close(cycle, oldest)
                self.open[bx] = {}
                self.max_open = max(self.max_open, len(self.open))
            slots = self.open[bx]
            held = slots.get(segment.station)
            if held is None or segment.rank() < held.rank():
                slots[segment.station] = segment
            elif segment.rank() == held.rank() and record_view(segment) != record_view(held):
                self.hazard(cycle, f"crossing {bx} station {segment.station}: equal rank, different segments")

    def busy_crossings(self):
        busy = set(self.inflight)
        for store in self.stores.values():
            busy.update(entry.bx for entry in store)
        busy.update(bx for _, bx in self.active_pass.values())
        for items in [*self.insertions.values(), *self.waiting]:
            busy.update(hit.bx for _, _, hit, _, _ in items)
        for buffer in self.buffers:
            busy.update(hit.bx for _, _, hit, _ in buffer)
        return busy

    def close_due(self, cycle):
        if not self.open or cycle < self.last_close + self.timing.close_interval:
            return
        if len(self.queue) >= QUEUE_DEPTH:
            return
        oldest = max(self.open, key=self.age)
        age = self.age(oldest)
        if age < self.config.close_delay:
            return
        if any(self.age(bx) >= age for bx in self.busy_crossings()):
            return
        self.close(cycle, oldest)

    def close(self, cycle, bx):
        slots = self.open.pop(bx)
        self.last_closed = bx
        record = build_record(bx, slots, self.config)
        self.records.append(record)
        self.queue.append(record)
        self.close_cycles.append(cycle)
        self.last_close = cycle
        self.counters["RECORDS"] += 1

    # output queue and track finder

    def trk_ready(self, cycle):
        mode, start, parameter = self.trk_mode
        if mode == TRK_LOW:
            return cycle >= start + parameter
        if mode in (TRK_TOGGLE, TRK_RANDOM):
            return cycle % 2 == 0
        return True

    def output_step(self, cycle):
        if self.output is not None and self.trk_ready(cycle):
            self.output = None
        if self.output is None and self.queue:
            self.output = self.queue.pop(0)

    # counters

    def dispatcher_waits(self, cycle):
        self.dispatch_waits = [(begin, end) for begin, end in self.dispatch_waits if end > cycle]
        return any(begin <= cycle for begin, _ in self.dispatch_waits)

    def advance(self, cycle, frozen, loaded, pull):
        if loaded and not self.timing.load_advance:
            return
        step = (cycle + self.timing.parity) % 2 == 0
        live = pull if pull else int(step)
        now = 0
        if not frozen:
            if step:
                now = 1
            elif self.lag > 0 and not self.dispatcher_waits(cycle) and not any(self.buffers) \
                    and not any(self.age(bx) >= self.config.close_delay for bx in self.open):
                now = 1
        if loaded:
            live = now = int(step)
        self.bx_live = (self.bx_live + live) % ORBIT
        self.bx_now = (self.bx_now + now) % ORBIT
        self.lag = self.lag + live - now
        if self.lag < 0:
            self.hazard(cycle, "bx_now passes bx_live")
            self.bx_now = self.bx_live
            self.lag = 0
        self.max_lag = max(self.max_lag, self.lag)
        self.grow_reach(live)

    # A base more than 1,782 crossings behind bx_now follows it. Past the top of lag, lag and every reach of an
    # orbit or more lose one orbit: bx_now and those bases are taken an orbit later, which leaves every crossing
    # number and every hit's distance past bx_now as it was.
    def grow_reach(self, live):
        wrap = self.lag > MAX_LAG
        if wrap:
            self.lag -= ORBIT
        for station in range(4):
            grown = self.reach[station] + live
            if wrap and grown >= ORBIT + BASE_BEHIND:
                grown -= ORBIT
            reach = min(grown, self.lag + REACH_BEHIND)
            self.base[station] = (self.base[station] + self.reach[station] + live - reach) % ORBIT
            self.reach[station] = reach

    # main loop

    def run(self):
        for offer, station, word in sorted(self.stimulus.hits):
            self.ports[station].append((offer + self.timing.present, word))
        changes = {}
        for cycle, name, value in self.stimulus.changes:
            changes.setdefault(cycle, []).append((name, value))
        trk = {}
        for cycle, mode, parameter in self.stimulus.trk:
            trk[cycle] = (mode, cycle, parameter)
        gaps = {}
        for cycle, station, cycles in self.stimulus.gaps:
            gaps.setdefault(cycle, []).append((station, cycles))
        last_event = max([0, *changes, *trk, *gaps,
                          *(offer + self.timing.present for offer, _, _ in self.stimulus.hits)])
        cycle = 0
        while True:
            for name, value in changes.get(cycle, []):
                self.config = self.config.write(name, value)
            if cycle in trk:
                self.trk_mode = trk[cycle]
            for station, cycles in gaps.get(cycle, []):
                self.gap[station] = cycles
            self.bx_trace.append(self.bx_now)
            self.live_trace.append(self.bx_live)
            self.lag_trace.append(self.lag)
            self.output_step(cycle)
            frozen = len(self.queue) >= QUEUE_DEPTH
            self.frozen_cycles += frozen
            waiting = [len(port) for port in self.ports]
            loaded, pull = self.present(cycle)
            self.note_transfers(cycle, waiting)
            if self.bx_now is not None:
                if self.last_closed is not None and not 0 <= self.age(self.last_closed) < FORGET_AGE:
                    self.last_closed = None
                self.retire(cycle)
                self.read_buffers(cycle)
                self.insert(cycle)
                for station in range(4):
                    if self.builder_free[station] <= cycle:
                        self.run_pass(station, cycle)
                if frozen:
                    if cycle in self.arrivals:
                        self.arrivals.setdefault(cycle + 1, []).extend(self.arrivals.pop(cycle))
                else:
                    self.receive(cycle)
                    self.close_due(cycle)
                self.advance(cycle, frozen, loaded, pull)
            cycle += 1
            idle = not (self.open or self.insertions or self.arrivals or self.leaving or self.inflight
                        or any(self.stores.values()) or any(self.waiting) or any(self.ports)
                        or any(self.buffers) or self.queue or self.output is not None or self.lag)
            if cycle > last_event and idle:
                break
            # bx_now catches up one crossing in two cycles, so the bound allows two cycles per crossing of lag
            if cycle > last_event + 40000 + 2 * self.max_lag:
                self.hazard(cycle, "simulation does not drain")
                break
        self.bx_trace.append(self.bx_now)
        self.live_trace.append(self.bx_live)
        self.lag_trace.append(self.lag)
        return Result(self.records, self.counters, self.hazards, self.bx_trace, self.close_cycles,
                      self.candidates, cycle, self.max_open, self.max_store, self.stalls, self.live_trace,
                      self.lag_trace, self.frozen_cycles, self.holds, self.pulls, self.max_lag, self.max_buffer)


def simulate(stimulus, timing=NOMINAL):
    return Simulation(stimulus, timing).run()
