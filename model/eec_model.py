# INLAY-EEC reference model

import math
import random
from collections import namedtuple

NUM_PATTERNS = 4
TILES = 8
NEW_SAMPLES = 14
BLOCK_SAMPLES = 22
WORD_SAMPLES = TILES * NEW_SAMPLES
EPOCH_WORDS = 16
LATENCY = 16

LEVELS = (-48, -16, 16, 48)

# Event table: taps, R1, parity (1 is odd)
PATTERNS = (
    ((+1,), 0, 1),
    ((+1, +1), 1, 0),
    ((+1, -1), -1, 0),
    ((+1, +1, +1), 2, 1),
    ((+1, -1, +1), -2, 1),
    ((+1, +1, +1, +1), 3, 0),
    ((+1, +1, -1), 0, 1),
    ((+1, -1, +1, -1), -3, 0),
)

RESET_C = 0
RESET_T = (-32, 0, 32)
RESET_STEP_C = 0x10
RESET_STEP_T = 0x10
COUNTER_MAX = 0xFFFFFFFF

CoefficientSet = namedtuple("CoefficientSet", "C T Th cL Qfull Qtrunc")
Candidate = namedtuple("Candidate", "p sign s S M eligible")
BlockResult = namedtuple(
    "BlockResult",
    "decisions parity_fail flipped even_flip votes winner tentative w e f candidates",
)
Word = namedtuple("Word", "index edge samples fec results cset")


def rnd7(x):
    return (x + 64) >> 7


def sat8(x):
    return max(-128, min(127, x))


def clip16(x):
    return max(-32768, min(32767, x))


def sgn(x):
    return (x > 0) - (x < 0)


def L(d):
    return LEVELS[d]


def gray(d):
    return d ^ (d >> 1)


def check_num_patterns(num_patterns):
    if not 4 <= num_patterns <= 8:
        raise ValueError(f"NUM_PATTERNS must lie in 4..8, got {num_patterns}")


def check_signed8(name, value):
    if not -128 <= value <= 127:
        raise ValueError(f"{name} must lie in -128..127, got {value}")


# Coefficient set

def derive_set(C, T0, T1, T2, num_patterns=NUM_PATTERNS):
    check_num_patterns(num_patterns)
    for name, value in (("C", C), ("T0", T0), ("T1", T1), ("T2", T2)):
        check_signed8(name, value)
    T = (T0, T1, T2)

    cL = tuple(rnd7(C * L(k)) for k in range(4))
    Th = tuple(tuple(T[j] - cL[k] for j in range(3)) for k in range(4))

    Qfull = []
    Qtrunc = []
    for taps, R1, _ in PATTERNS[:num_patterns]:
        n = len(taps)
        E = n * (16384 + C * C) - 256 * C * R1
        Qfull.append((E + 256) >> 9)
        Qtrunc.append((E - C * C + 256) >> 9)

    return CoefficientSet(C, T, Th, cL, tuple(Qfull), tuple(Qtrunc))


def field(value, width, signed):
    low = -(1 << (width - 1)) if signed else 0
    high = (1 << (width - 1)) - 1 if signed else (1 << width) - 1
    if not low <= value <= high:
        raise ValueError(f"{value} does not fit {width} bits")
    return value & ((1 << width) - 1)


def coef_ports(cset):
    """Tile coef_* port values for one coefficient set."""
    coef_slice = 0
    for j in range(3):
        coef_slice |= field(cset.T[j], 8, True) << (8 * j)

    coef_thresh = 0
    for k in range(4):
        for j in range(3):
            coef_thresh |= field(cset.Th[k][j], 9, True) << (9 * (3 * k + j))

    coef_level = 0
    for k in range(4):
        coef_level |= field(cset.cL[k], 8, True) << (8 * k)

    coef_energy = 0
    for p in range(len(cset.Qfull)):
        coef_energy |= field(cset.Qfull[p], 10, False) << (20 * p)
        coef_energy |= field(cset.Qtrunc[p], 10, False) << (20 * p + 10)

    return {
        "coef_c": field(cset.C, 8, True),
        "coef_slice": coef_slice,
        "coef_thresh": coef_thresh,
        "coef_level": coef_level,
        "coef_energy": coef_energy,
    }


# Blocks

def form_blocks(word_samples, prev_samples):
    """Split a word into the eight 22-sample blocks. prev_samples is the last
    accepted word, or None after a reset."""
    if len(word_samples) != WORD_SAMPLES:
        raise ValueError("a word has 112 samples")
    if prev_samples is None:
        context = [0] * 8
    else:
        context = list(prev_samples[WORD_SAMPLES - 8:])
    stream = context + list(word_samples)
    return [stream[NEW_SAMPLES * k:NEW_SAMPLES * k + BLOCK_SAMPLES] for k in range(TILES)]


# Tile function

def tile_block(y, cset):
    if len(y) != BLOCK_SAMPLES:
        raise ValueError("a block has 22 samples")
    C = cset.C
    num_patterns = len(cset.Qfull)

    # Whitening
    w = [None] * 22
    for p in range(1, 22):
        w[p] = sat8(y[p] - rnd7(C * y[p - 1]))

    # Slicing and DFE
    d = [0] * 22
    d[0] = (y[0] >= cset.T[0]) + (y[0] >= cset.T[1]) + (y[0] >= cset.T[2])
    for p in range(1, 22):
        Th = cset.Th[d[p - 1]]
        d[p] = (w[p] >= Th[0]) + (w[p] >= Th[1]) + (w[p] >= Th[2])

    # Error
    e = [None] * 22
    for p in range(1, 22):
        e[p] = w[p] - L(d[p]) + cset.cL[d[p - 1]]

    # Matched filter
    f = [None] * 22
    for p in range(8, 21):
        f[p] = e[p] - rnd7(C * e[p + 1])
    f[21] = e[21]

    # Parity
    P = 0
    for p in range(8, 22):
        P ^= d[p] & 1

    # Score candidates in order of start position, then k
    candidates = []
    winner = None
    for s in range(8, 22):
        for k in range(2 * num_patterns):
            p = k >> 1
            sign = -1 if k & 1 else +1
            taps, _, parity = PATTERNS[p]
            end = s + len(taps) - 1
            if end > 21:
                continue

            S = sum(tap * f[s + j] for j, tap in enumerate(taps))
            Q = cset.Qtrunc[p] if end == 21 else cset.Qfull[p]
            M = 2 * sign * S - Q

            stays_level = all(0 <= d[s + j] + sign * tap <= 3 for j, tap in enumerate(taps))
            eligible = parity == P and stays_level
            candidate = Candidate(p, sign, s, S, M, eligible)
            candidates.append(candidate)

            if eligible and (winner is None or M > winner.M):
                winner = candidate

    # Flip the winner
    decisions = d[8:22]
    flipped = winner is not None and (P == 1 or winner.M > 0)
    if flipped:
        taps = PATTERNS[winner.p][0]
        for j, tap in enumerate(taps):
            decisions[winner.s + j - 8] += winner.sign * tap

    # Votes from the tentative decisions
    Vc = sum(sgn(e[p]) * sgn(e[p - 1]) for p in range(8, 22))
    offsets = [cset.T[j] - RESET_T[j] for j in range(3)]
    Vt = [sum(sgn(e[p] - offsets[j]) for p in range(8, 22) if d[p] in (j, j + 1)) for j in range(3)]

    return BlockResult(
        decisions=decisions,
        parity_fail=P == 1,
        flipped=flipped,
        even_flip=P == 0 and flipped,
        votes=(Vc, Vt[0], Vt[1], Vt[2]),
        winner=winner,
        tentative=d,
        w=w,
        e=e,
        f=f,
        candidates=candidates,
    )


# Port packing

def pack_samples(samples, width):
    value = 0
    for i, sample in enumerate(samples):
        value |= (sample & ((1 << width) - 1)) << (width * i)
    return value


# Port-level model

class EecTop:
    """eec_top at its ports, one step() per rising edge of clk."""

    def __init__(self, num_patterns=NUM_PATTERNS):
        check_num_patterns(num_patterns)
        self.num_patterns = num_patterns
        self.reset_set = derive_set(RESET_C, *RESET_T, num_patterns)
        self.edge = -1

        # Start as if rst_n had been low, so no word is in flight
        self.rst_stage1 = 0
        self.rst_stage2 = 0
        self.pipeline = [None] * (LATENCY + 1)
        self.output_word = None
        self.reset_clk_domain()

    def reset_clk_domain(self):
        self.word_index = 0
        self.context = None
        self.acc_c = RESET_C << 8
        self.acc_t = [t << 8 for t in RESET_T]
        self.freeze_c = False
        self.freeze_t = False
        self.step_c = RESET_STEP_C
        self.step_t = RESET_STEP_T
        self.slots = [self.reset_set, self.reset_set]
        self.vote_sums = [0, 0, 0, 0]
        self.counts = [0, 0, 0, 0]

    def set_for_word(self, index):
        epoch = index // EPOCH_WORDS
        if epoch < 2:
            return self.reset_set
        return self.slots[(epoch - 2) % 2]

    def epoch_step(self, epoch):
        Vc, Vt0, Vt1, Vt2 = self.vote_sums
        if not self.freeze_c:
            self.acc_c = clip16(self.acc_c + self.step_c * sgn(Vc))
        if not self.freeze_t:
            for j, votes in enumerate((Vt0, Vt1, Vt2)):
                self.acc_t[j] = clip16(self.acc_t[j] + self.step_t * sgn(votes))

        C = self.acc_c >> 8
        T = [acc >> 8 for acc in self.acc_t]
        self.slots[epoch % 2] = derive_set(C, *T, self.num_patterns)
        self.vote_sums = [0, 0, 0, 0]

    def accept(self, samples):
        if samples is None or len(samples) != WORD_SAMPLES:
            raise ValueError("a valid word needs 112 samples")
        for sample in samples:
            if not -64 <= sample <= 63:
                raise ValueError(f"soft value {sample} outside -64..63")

        index = self.word_index
        cset = self.set_for_word(index)
        blocks = form_blocks(samples, self.context)
        results = [tile_block(block, cset) for block in blocks]

        # Sum the votes of the epoch
        for result in results:
            for j in range(4):
                self.vote_sums[j] += result.votes[j]
        if index % EPOCH_WORDS == EPOCH_WORDS - 1:
            self.epoch_step(index // EPOCH_WORDS)

        self.context = list(samples)
        self.word_index += 1

        fec = []
        for result in results:
            fec += [gray(d) for d in result.decisions]
        return Word(index, self.edge, list(samples), fec, results, cset)

    def count(self, word):
        increments = (
            len(word.results),
            sum(result.flipped for result in word.results),
            sum(result.parity_fail for result in word.results),
            sum(result.even_flip for result in word.results),
        )
        for j in range(4):
            self.counts[j] = min(COUNTER_MAX, self.counts[j] + increments[j])

    def step(self, rst_n, eq_valid, eq_data_samples=None):
        """Apply one rising edge of clk with the inputs sampled there and
        return (fec_valid, fec samples or None) as seen after it."""
        self.edge += 1
        control_reset = self.rst_stage1 == 0
        pipeline_reset = self.rst_stage2 == 0

        # Accept the word at the input register
        accepted = None
        if eq_valid and not pipeline_reset:
            accepted = self.accept(eq_data_samples)

        # Advance the valid pipeline
        if pipeline_reset:
            self.pipeline = [None] * (LATENCY + 1)
        else:
            self.pipeline = [accepted] + self.pipeline[:LATENCY]
        self.output_word = self.pipeline[LATENCY]

        # Count or clear, reset wins and drops this edge's increments
        if control_reset:
            self.reset_clk_domain()
        elif self.output_word is not None:
            self.count(self.output_word)

        # Register rst_n twice
        self.rst_stage2 = self.rst_stage1
        self.rst_stage1 = 1 if rst_n else 0

        if self.output_word is None:
            return False, None
        return True, list(self.output_word.fec)

    # Register file, applied between edges while no words are being summed

    def write_ctrl(self, freeze_c, freeze_t, step_c, step_t):
        for name, value in (("step_c", step_c), ("step_t", step_t)):
            if not 0 <= value <= 255:
                raise ValueError(f"{name} must lie in 0..255, got {value}")
        self.freeze_c = bool(freeze_c)
        self.freeze_t = bool(freeze_t)
        self.step_c = step_c
        self.step_t = step_t

    def read_ctrl(self):
        return self.freeze_c, self.freeze_t, self.step_c, self.step_t

    def write_coef_c(self, C):
        check_signed8("C", C)
        self.acc_c = C << 8

    def write_coef_t(self, T0, T1, T2):
        for j, value in enumerate((T0, T1, T2)):
            check_signed8(f"T{j}", value)
            self.acc_t[j] = value << 8

    def read_coef_c(self):
        return self.acc_c >> 8

    def read_coef_t(self):
        return tuple(acc >> 8 for acc in self.acc_t)

    def perf_clear(self):
        self.counts = [0, 0, 0, 0]

    def counters(self):
        """Blocks, flipped events, parity failures, flips with parity passing."""
        return tuple(self.counts)


# Traffic source

class NoisyLink:
    """PAM4 symbols with even parity in each group of 14, plus AR(1) noise.

    Only random.Random.random() is used, because its sequence is the one part
    of the module that Python keeps the same across versions."""

    def __init__(self, seed, a, sigma):
        self.random = random.Random(seed)
        self.a = a
        self.sigma = sigma
        self.noise = 0.0

    def gaussian(self):
        u1 = self.random.random()
        u2 = self.random.random()
        return math.sqrt(-2.0 * math.log(1.0 - u1)) * math.cos(2.0 * math.pi * u2)

    def symbols(self, count=WORD_SAMPLES):
        if count % NEW_SAMPLES:
            raise ValueError("symbols come in whole parity groups")
        symbols = []
        for _ in range(count // NEW_SAMPLES):
            group = [int(self.random.random() * 4) for _ in range(NEW_SAMPLES)]

            # Set the last low bit for even parity
            parity = 0
            for x in group:
                parity ^= x & 1
            group[-1] ^= parity
            symbols += group
        return symbols

    def samples(self, symbols):
        y = []
        for x in symbols:
            self.noise = self.a * self.noise + self.sigma * self.gaussian()
            y.append(max(-64, min(63, math.floor(L(x) + self.noise + 0.5))))
        return y

    def word(self):
        symbols = self.symbols()
        return symbols, self.samples(symbols)


def inject_event(y, start, taps, amplitude=32):
    """Add amplitude x tap to the soft values from start on, in place."""
    for j, tap in enumerate(taps):
        y[start + j] = max(-64, min(63, y[start + j] + amplitude * tap))
    return y
