# ============================================================================
# bme_model.py : bit-exact reference model of Urubamba-BME
# ============================================================================

import math
import re
from dataclasses import dataclass, field
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent


def package_constant(name):
    text = (REPOSITORY / "rtl" / "bme_pkg.sv").read_text()
    match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
    if match is None:
        raise ValueError(f"{name} is not defined in rtl/bme_pkg.sv")
    return int(match.group(1))


# ============================================================================
# Sizes and register map
# ============================================================================

LAGS       = package_constant("LAGS")
WINDOW_MIN = package_constant("WINDOW_MIN")
WINDOW_MAX = package_constant("WINDOW_MAX")
RESOURCES  = package_constant("RESOURCES")
SLOTS      = package_constant("SLOTS")
CODEWORDS  = package_constant("CODEWORDS")
LANES      = 4
QUEUE_DEPTH = 4

REG_ID            = 0x0000
REG_CTRL          = 0x0004
REG_WINDOW        = 0x0008
REG_RES_COUNT     = 0x000C
REG_SEED          = 0x0010
REG_DC_SHIFT      = 0x0014
REG_SHIFTS        = 0x0018
REG_BETA          = 0x001C
REG_IQ            = 0x0020
REG_STATUS        = 0x0030
REG_STATE         = 0x0034
REG_OVERRUN_COUNT = 0x0038
CODEBOOK_BASE     = 0x0400
SCORES_BASE       = 0x0800
COV_BASE          = 0x8000

ID_VALUE          = 0x424D4502
COUNT_MAX         = 0xFFFF

RESP_OKAY         = 0b00
RESP_SLVERR       = 0b10

SAMPLE_BITS = 25
SAMPLE_MASK = (1 << SAMPLE_BITS) - 1


# ============================================================================
# Fixed-point helpers
# ============================================================================

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def check_range(value, bits, what):
    if saturate(value, bits) != value:
        raise OverflowError(f"{what} {value} exceeds {bits} signed bits")


# ============================================================================
# Samples and lane words
# ============================================================================

def pack_sample(frame, i, q):
    return (frame << 24) | (unsigned(q, 12) << 12) | unsigned(i, 12)


def unpack_sample(sample):
    return (sample >> 24) & 1, signed(sample, 12), signed(sample >> 12, 12)


def pack_lane_word(rising, falling):
    return (falling << SAMPLE_BITS) | rising


def unpack_lane_word(word):
    return [word & SAMPLE_MASK, (word >> SAMPLE_BITS) & SAMPLE_MASK]


def aligned(samples):
    """Samples from the first frame marker on, as alignment leaves them."""
    for index, sample in enumerate(samples):
        if (sample >> 24) & 1:
            return samples[index:]
    raise ValueError("lane carries no frame marker")


# ============================================================================
# DC removal and IQ correction
# ============================================================================

class DcRemover:

    def __init__(self):
        self.mean = 0

    def step(self, x, shift):
        y = x - (self.mean >> 16)
        self.mean += ((x << 16) - self.mean) >> shift
        check_range(self.mean, 29, "DC mean")
        return y


def iq_correct(i, q, gain, phase):
    return i, saturate(q + ((gain * q + phase * i) >> 11), 13)


# ============================================================================
# Half-band decimation by four
# ============================================================================

H1 = (-1, 0, 9, 16, 9, 0, -1)
H2 = (3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3)


def fir(taps, history):
    return sum(tap * value for tap, value in zip(taps, history))


class HalfBandDecimator:
    """Two cascaded stages on one component, history newest first."""

    def __init__(self):
        self.history1 = [0] * len(H1)
        self.history2 = [0] * len(H2)
        self.input_index = 0
        self.stage1_index = 0

    def step(self, x, marker):
        if marker:
            self.input_index = 0
            self.stage1_index = 0

        self.history1 = [x] + self.history1[:-1]
        odd = self.input_index & 1
        self.input_index += 1
        if not odd:
            return None

        y1 = fir(H1, self.history1) >> 4
        check_range(y1, 15, "stage 1 output")
        self.history2 = [y1] + self.history2[:-1]
        odd = self.stage1_index & 1
        self.stage1_index += 1
        if not odd:
            return None

        return saturate(fir(H2, self.history2) >> 8, 16)


# ============================================================================
# QPSK reference
# ============================================================================

def gold_sequence(seed, length):
    x1 = [1] + [0] * 30
    x2 = [(seed >> bit) & 1 for bit in range(31)]
    while len(x1) < length:
        n = len(x1) - 31
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return [a ^ b for a, b in zip(x1, x2)][:length]


def reference_symbols(seed, window):
    bits = gold_sequence(seed, 2 * window)
    return [(1 - 2 * bits[2 * t], 1 - 2 * bits[2 * t + 1]) for t in range(window)]


# ============================================================================
# Correlation and taps
# ============================================================================

def qpsk_product(yi, yq, ar, ai):
    """y * conj(r) as the select and negate of S = I + Q and D = I - Q."""
    s = yi + yq
    d = yi - yq
    if ar > 0:
        return (s, -d) if ai > 0 else (d, s)
    return (-d, -s) if ai > 0 else (-s, d)


def correlate(dec, reference, lags=LAGS):
    window = len(reference)
    accumulators = [[0, 0] for _ in range(lags)]
    for t, (yi, yq) in enumerate(dec[:window + lags - 1]):
        for lag in range(lags):
            k = t - lag
            if 0 <= k < window:
                re_part, im_part = qpsk_product(yi, yq, *reference[k])
                accumulators[lag][0] += re_part
                accumulators[lag][1] += im_part
    for acc_i, acc_q in accumulators:
        check_range(acc_i, 28, "correlator accumulator")
        check_range(acc_q, 28, "correlator accumulator")
    return [tuple(acc) for acc in accumulators]


def tap_value(accumulator, tap_shift):
    acc_i, acc_q = accumulator
    return saturate(acc_i >> tap_shift, 16), saturate(acc_q >> tap_shift, 16)


def tap_word(tap):
    tap_i, tap_q = tap
    return (unsigned(tap_q, 16) << 16) | unsigned(tap_i, 16)


# ============================================================================
# Chain partition
# ============================================================================

@dataclass
class ChainConfig:
    dc_shift: int = 8
    iq_gain: int = 0
    iq_phase: int = 0
    seed: int = 0
    window: int = 256
    tap_shift: int = 0


@dataclass
class ChainWindow:
    dec: list
    accumulators: list = None
    taps: list = None

    @property
    def complete(self):
        return self.taps is not None


def decimate_windows(samples, config):
    """Decimated (I, Q) samples of an aligned stream, one list per window."""
    dc_i, dc_q = DcRemover(), DcRemover()
    decim_i, decim_q = HalfBandDecimator(), HalfBandDecimator()
    windows = []
    for sample in samples:
        frame, i, q = unpack_sample(sample)
        if frame:
            windows.append([])
        elif not windows:
            raise ValueError("stream does not start with a frame marker")

        i = dc_i.step(i, config.dc_shift)
        q = dc_q.step(q, config.dc_shift)
        i, q = iq_correct(i, q, config.iq_gain, config.iq_phase)

        out_i = decim_i.step(i, frame)
        out_q = decim_q.step(q, frame)
        if out_i is not None:
            windows[-1].append((out_i, out_q))
    return windows


def chain_process(samples, config, lags=LAGS):
    reference = reference_symbols(config.seed, config.window)
    windows = []
    for dec in decimate_windows(samples, config):
        window = ChainWindow(dec)
        if len(dec) >= config.window + lags - 1:
            window.accumulators = correlate(dec, reference, lags)
            window.taps = [tap_value(acc, config.tap_shift) for acc in window.accumulators]
        windows.append(window)
    return windows


# ============================================================================
# Covariance
# ============================================================================

PAIRS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))


def covariance_sums(vectors):
    """Unscaled 44-bit sums of one matrix, vectors of four (I, Q) elements."""
    sums = [0] * 16
    for vector in vectors:
        for k, (xi, xq) in enumerate(vector):
            sums[k] += xi * xi + xq * xq
        for index, (a, b) in enumerate(PAIRS):
            ai, aq = vector[a]
            bi, bq = vector[b]
            sums[4 + 2 * index] += ai * bi + aq * bq
            sums[5 + 2 * index] += aq * bi - ai * bq
        for total in sums:
            check_range(total, 44, "covariance accumulator")
    return sums


def covariance(vectors, shift):
    return [saturate(total >> shift, 24) for total in covariance_sums(vectors)]


def sample_vectors(windows, lane_mask, length):
    """R_x vectors: decimated samples t = 0..length-1, zero for disabled lanes."""
    return [[windows[k].dec[t] if lane_mask >> k & 1 else (0, 0) for k in range(LANES)]
            for t in range(length)]


def tap_vectors(windows, lane_mask, lags=LAGS):
    return [[windows[k].taps[lag] if lane_mask >> k & 1 else (0, 0) for k in range(LANES)]
            for lag in range(lags)]


def pack_matrix(values):
    """Three 128-bit SRAM words of a matrix, value v in bits [24v+23:24v]."""
    vector = 0
    for index, value in enumerate(values):
        vector |= unsigned(value, 24) << (24 * index)
    return [(vector >> (128 * k)) & ((1 << 128) - 1) for k in range(3)]


def unpack_matrix(words):
    vector = 0
    for k, word in enumerate(words):
        vector |= word << (128 * k)
    return [signed(vector >> (24 * index), 24) for index in range(16)]


def entry_address(slot, resource):
    return (slot << 6) | resource


def cov_ram_words(rs, rx):
    """Entry contents of u_cov_ram0..5 (R_s in 0..2, R_x in 3..5)."""
    return pack_matrix(rs) + pack_matrix(rx)


def cov_window_words(entry, rs, rx):
    """Register-window view of an entry: (byte address, 32-bit data) per value."""
    return [(COV_BASE + 128 * entry + 4 * v, unsigned(value, 32))
            for v, value in enumerate(list(rs) + list(rx))]


# ============================================================================
# Scoring
# ============================================================================

def round_half_away(x):
    magnitude = math.floor(abs(x) + 0.5)
    return magnitude if x >= 0 else -magnitude


COSINE_TABLE = tuple(round_half_away(511 * math.cos(2 * math.pi * k / 256)) for k in range(65))


def cosine(d):
    quadrant, r = (d >> 6) & 3, d & 63
    if quadrant == 0:
        return COSINE_TABLE[r]
    if quadrant == 1:
        return -COSINE_TABLE[64 - r]
    if quadrant == 2:
        return -COSINE_TABLE[r]
    return COSINE_TABLE[64 - r]


def sine(d):
    return cosine((d - 64) & 255)


def codeword_phases(word):
    return [(word >> (8 * k)) & 255 for k in range(LANES)]


def beam_power(matrix, word):
    """T(R): 512 times w^H R w for the codeword's phase weights w."""
    phases = codeword_phases(word)
    total = 512 * sum(matrix[0:4])
    for index, (a, b) in enumerate(PAIRS):
        d = (phases[b] - phases[a]) & 255
        total += 2 * (matrix[4 + 2 * index] * cosine(d) - matrix[5 + 2 * index] * sine(d))
    return total


def score_entry(rs, rx, word, beta):
    """Score of one codeword and whether any of its three sat32 clipped."""
    signal = beam_power(rs, word) >> 6
    sample = beam_power(rx, word) >> 6
    a = saturate(signal, 32)
    b = saturate(sample, 32)
    difference = a - ((beta * b) >> 6)
    score = saturate(difference, 32)
    return score, (a != signal) or (b != sample) or (score != difference)


def best_four(scores):
    """Running best four in codeword order, a tie never displacing a holder."""
    best = []
    for codeword, score in enumerate(scores):
        rank = len(best)
        while rank > 0 and score > scores[best[rank - 1]]:
            rank -= 1
        if rank < 4:
            best.insert(rank, codeword)
            del best[4:]
    return best


@dataclass
class ScorePass:
    scores: list
    best: list
    saturated: bool


def score_pass(rs, rx, codebook, beta):
    results = [score_entry(rs, rx, word, beta) for word in codebook]
    scores = [score for score, _ in results]
    return ScorePass(scores, best_four(scores), any(flag for _, flag in results))


# ============================================================================
# Report beats
# ============================================================================

def report_beat(score, codeword, rank, resource, slot, lane_mask, sequence, overrun, saturated):
    return (unsigned(score, 32)
            | codeword << 32
            | rank << 40
            | resource << 42
            | slot << 48
            | lane_mask << 50
            | unsigned(sequence, 8) << 54
            | int(overrun) << 62
            | int(saturated) << 63)


def decode_beat(beat):
    return {
        "score":     signed(beat, 32),
        "codeword":  (beat >> 32) & 0xFF,
        "rank":      (beat >> 40) & 0x3,
        "resource":  (beat >> 42) & 0x3F,
        "slot":      (beat >> 48) & 0x3,
        "lane_mask": (beat >> 50) & 0xF,
        "sequence":  (beat >> 54) & 0xFF,
        "overrun":   (beat >> 62) & 1,
        "saturated": (beat >> 63) & 1,
    }


def report_beats(result, slot, resource, lane_mask, sequence, overrun):
    return [report_beat(result.scores[codeword], codeword, rank, resource, slot, lane_mask,
                        sequence, overrun, result.saturated)
            for rank, codeword in enumerate(result.best)]


# ============================================================================
# Registers
# ============================================================================

@dataclass
class Registers:
    enable: int = 0
    lane_mask: int = 0
    window: int = 256
    res_count: int = 64
    seed: int = 0
    dc_shift: int = 8
    tap_shift: int = 0
    rx_shift: int = 0
    rs_shift: int = 0
    beta: int = 0
    iq_gain: list = field(default_factory=lambda: [0] * LANES)
    iq_phase: list = field(default_factory=lambda: [0] * LANES)

    def write(self, address, data):
        if address == REG_CTRL:
            self.enable = data & 1
            self.lane_mask = (data >> 4) & 0xF
        elif address == REG_WINDOW:
            self.window = min(max(data & 0xFFF, WINDOW_MIN), WINDOW_MAX)
        elif address == REG_RES_COUNT:
            self.res_count = min(max(data & 0x7F, 1), RESOURCES)
        elif address == REG_SEED:
            self.seed = data & 0x7FFFFFFF
        elif address == REG_DC_SHIFT:
            self.dc_shift = data & 0xF
        elif address == REG_SHIFTS:
            self.tap_shift = data & 0xF
            self.rx_shift = (data >> 8) & 0x1F
            self.rs_shift = (data >> 16) & 0x1F
        elif address == REG_BETA:
            self.beta = data & 0xFF
        elif REG_IQ <= address < REG_IQ + 4 * LANES and address % 4 == 0:
            lane = (address - REG_IQ) // 4
            self.iq_gain[lane] = signed(data, 12)
            self.iq_phase[lane] = signed(data >> 16, 12)
        else:
            raise ValueError(f"register write to 0x{address:04X} is not modelled")

    def chain_config(self, lane):
        return ChainConfig(self.dc_shift, self.iq_gain[lane], self.iq_phase[lane],
                           self.seed, self.window, self.tap_shift)


def write_response(address, strobe):
    """AXI response to a write of a byte address with the given strobes."""
    word = address & 0xFFFC
    if word in (REG_ID, REG_STATE) or REG_OVERRUN_COUNT < word < CODEBOOK_BASE:
        return RESP_SLVERR
    if word < CODEBOOK_BASE:
        return RESP_OKAY
    if word < SCORES_BASE:
        return RESP_OKAY if strobe == 0xF else RESP_SLVERR
    return RESP_SLVERR


class OverrunCounter:
    """OVERRUN_COUNT: stored resources lost before scoring, cleared by a write."""

    def __init__(self):
        self.value = 0

    def cycle(self, lost=False, strobe=None):
        """One core cycle, with a loss and a register write (its strobes) in it.

        A write with any strobe clears the count whatever its data, and a loss
        in the same cycle is still counted.
        """
        if strobe:
            self.value = int(lost)
        elif lost:
            self.value = min(self.value + 1, COUNT_MAX)
        return self.value


# ============================================================================
# Sequencing and score queue
# ============================================================================

class Sequencer:
    """Slot and resource numbering of top_seq."""

    def __init__(self):
        self.slot = SLOTS - 1
        self.resource = 0
        self.armed = False
        self.extra = False

    def strobe(self, aligned_run=True):
        self.slot = (self.slot + 1) % SLOTS
        self.resource = 0
        if aligned_run:
            self.armed = True

    def realign(self):
        self.armed = False

    def window_start(self, res_count):
        if not self.armed:
            return None
        if self.resource >= res_count:
            self.extra = True
            return None
        started = (self.slot, self.resource)
        self.resource += 1
        return started


class ScoreQueue:
    """Stored entries waiting for a scoring pass, as (slot, resource, lane mask)."""

    def __init__(self, depth=QUEUE_DEPTH):
        self.depth = depth
        self.entries = []

    def store(self, entry):
        """Append a stored entry, returning whether a waiting one was lost."""
        lost = False
        for waiting in self.entries:
            if waiting[:2] == entry[:2]:
                self.entries.remove(waiting)
                lost = True
                break
        if not lost and len(self.entries) == self.depth:
            self.entries.pop(0)
            lost = True
        self.entries.append(entry)
        return lost

    def take(self):
        return self.entries.pop(0) if self.entries else None


# ============================================================================
# Test case
# ============================================================================

@dataclass
class Case:
    lanes: list
    regs: list
    codebook: list
    strobes: list


@dataclass
class CaseResult:
    registers: Registers
    chains: list
    stored: list = field(default_factory=list)
    cov: dict = field(default_factory=dict)
    passes: list = field(default_factory=list)
    report: list = field(default_factory=list)
    overrun_count: int = 0
    extra: bool = False

    @property
    def scores(self):
        return self.passes[-1].scores if self.passes else None

    def cov_words(self):
        words = []
        for entry in sorted(self.cov):
            words += cov_window_words(entry, *self.cov[entry])
        return words


def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def load_case(folder):
    folder = Path(folder)
    regs = [(word >> 32, word & 0xFFFFFFFF) for word in read_hex(folder / "regs.hex")]
    return Case(lanes=[read_hex(folder / f"lane{k}.hex") for k in range(LANES)],
                regs=regs,
                codebook=read_hex(folder / "codebook.hex"),
                strobes=read_hex(folder / "strobes.hex"))


def check_markers(chains, lane_mask):
    counts = {len(chains[k]) for k in range(LANES) if lane_mask >> k & 1}
    if len(counts) != 1:
        raise ValueError("enabled lanes carry different numbers of frame markers")
    return counts.pop()


def run_case(case):
    """Expected outputs of a case, every stored entry scored before the next store."""
    registers = Registers()
    for address, data in case.regs:
        registers.write(address, data)
    if not registers.enable or not registers.lane_mask:
        raise ValueError("case never enables the engine")
    mask = registers.lane_mask

    # chains
    chains = [chain_process(aligned(case.lanes[k]), registers.chain_config(k))
              if mask >> k & 1 else None for k in range(LANES)]
    window_count = check_markers(chains, mask)
    enabled = [k for k in range(LANES) if mask >> k & 1]
    result = CaseResult(registers, chains)
    zero_window = ChainWindow([(0, 0)] * registers.window, taps=[(0, 0)] * LAGS)

    sequencer = Sequencer()
    queue = ScoreQueue()
    overruns = OverrunCounter()
    sequence = 0
    overrun_pending = False
    for w in range(window_count):

        # slot strobes before this window's first decimated sample
        for _ in range(case.strobes.count(w)):
            sequencer.strobe()
        started = sequencer.window_start(registers.res_count)
        if started is None:
            continue
        windows = [chains[k][w] if k in enabled else zero_window for k in range(LANES)]
        if not all(window.complete for window in windows):
            continue

        # covariance entry
        slot, resource = started
        rx = covariance(sample_vectors(windows, mask, registers.window), registers.rx_shift)
        rs = covariance(tap_vectors(windows, mask), registers.rs_shift)
        entry = entry_address(slot, resource)
        result.cov[entry] = (rs, rx)
        result.stored.append((w, slot, resource))
        if queue.store((slot, resource, mask)):
            overrun_pending = True
            result.overrun_count = overruns.cycle(lost=True)

        # scoring passes
        while (waiting := queue.take()) is not None:
            slot, resource, lane_mask = waiting
            rs, rx = result.cov[entry_address(slot, resource)]
            scored = score_pass(rs, rx, case.codebook, registers.beta)
            result.passes.append(scored)
            result.report += report_beats(scored, slot, resource, lane_mask, sequence,
                                          overrun_pending)
            sequence += 1
            overrun_pending = False

    result.extra = sequencer.extra
    return result
