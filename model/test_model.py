# ============================================================================
# test_model.py : unit tests of the reference model
# ============================================================================

import cmath
import math
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import bme_model as model  # noqa: E402

CASES_DIR = model.REPOSITORY / "tests" / "cases"


# ============================================================================
# Front end
# ============================================================================

def test_sample_and_word_packing():
    sample = model.pack_sample(1, -2048, 2047)
    assert sample == 0x17FF800
    assert model.unpack_sample(sample) == (1, -2048, 2047)
    assert model.unpack_lane_word(model.pack_lane_word(0x0000123, 0x1ABCDEF)) == [0x0000123, 0x1ABCDEF]


def test_dc_removal_uses_old_mean_and_converges():
    remover = model.DcRemover()
    assert remover.step(1000, 4) == 1000
    assert remover.step(1000, 4) == 1000 - ((1000 << 16) >> 4 >> 16)
    outputs = [remover.step(1000, 4) for _ in range(400)]
    assert abs(outputs[-1]) <= 1

    remover = model.DcRemover()
    outputs = [remover.step(-700, 0) for _ in range(3)]
    assert outputs == [-700, 0, 0]


def test_iq_correction():
    assert model.iq_correct(1000, -500, 1024, -512) == (1000, -1000)
    assert model.iq_correct(100, 4095, 2047, 0) == (100, 4095)
    assert model.iq_correct(0, -4096, 2047, 0) == (0, -4096)


# ============================================================================
# Decimation
# ============================================================================

def run_decimator(values, markers=(0,)):
    decimator = model.HalfBandDecimator()
    outputs = []
    for n, value in enumerate(values):
        out = decimator.step(value, n in markers)
        if out is not None:
            outputs.append((n, out))
    return outputs


def test_decimator_dc_gain_is_four():
    outputs = run_decimator([1000] * 200)
    assert all(value == 4000 for _, value in outputs[10:])
    outputs = run_decimator([-4096] * 200)
    assert all(value == -16384 for _, value in outputs[10:])


@pytest.mark.parametrize("frequency", [0.23, 0.25, 0.27, 0.48, 0.5])
def test_decimator_rejects_aliasing_bands(frequency):
    def output_rms(f):
        values = [round(1500 * math.cos(2 * math.pi * f * n + 0.3)) for n in range(2400)]
        tail = [value for _, value in run_decimator(values)[100:]]
        return math.sqrt(sum(value * value for value in tail) / len(tail))

    passband = output_rms(0.02)
    assert abs(passband - 4 * 1500 / math.sqrt(2)) < 0.01 * passband
    assert output_rms(frequency) < passband * 10 ** (-50 / 20)


def test_decimator_phase_restarts_at_marker_with_continuous_history():
    outputs = run_decimator([700] * 120, markers=(0, 51))
    positions = [n for n, _ in outputs]
    assert positions[:12] == [4 * j + 3 for j in range(12)]
    assert positions[12:] == [51 + 4 * j + 3 for j in range(len(positions) - 12)]
    assert all(value == 2800 for n, value in outputs if n > 40)


# ============================================================================
# Reference and correlation
# ============================================================================

def register_gold(seed, length):
    """Gold sequence from two 31-bit shift registers, bit i holding x(n+i)."""
    x1, x2 = 1, seed
    bits = []
    for _ in range(length):
        bits.append((x1 ^ x2) & 1)
        x1 = (x1 >> 1) | ((((x1 >> 3) ^ x1) & 1) << 30)
        x2 = (x2 >> 1) | ((((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1) << 30)
    return bits


def test_gold_sequence_first_bits():
    ones = lambda bits: [n for n, bit in enumerate(bits) if bit]
    assert ones(model.gold_sequence(0, 64)) == [0, 31, 59, 62]
    assert ones(model.gold_sequence(1, 64)) == [60, 61]
    rng = random.Random(5)
    for seed in [0x7FFFFFFF, 0x1A2B3C4] + [rng.getrandbits(31) for _ in range(8)]:
        assert model.gold_sequence(seed, 600) == register_gold(seed, 600)


def test_qpsk_product_is_multiplication_by_conjugate():
    for yi, yq in [(1234, -567), (-32768, 32767), (5, 5)]:
        for ar in (1, -1):
            for ai in (1, -1):
                product = complex(yi, yq) * complex(ar, -ai)
                assert model.qpsk_product(yi, yq, ar, ai) == (product.real, product.imag)


def test_correlation_peak_at_reference_lag():
    config = model.ChainConfig(dc_shift=8, seed=0x2345, window=128, tap_shift=4)
    reference = model.reference_symbols(config.seed, config.window)
    lag = 9
    delay = 4 * lag - 11
    samples = []
    for n in range(4 * (config.window + model.LAGS + 8)):
        t = (n - delay) // 4
        ar, ai = reference[t] if 0 <= t < config.window else (0, 0)
        samples.append(model.pack_sample(int(n == 0), 500 * ar, 500 * ai))

    window = model.chain_process(samples, config)[0]
    powers = [i * i + q * q for i, q in window.taps]
    peak = max(range(model.LAGS), key=powers.__getitem__)
    assert peak == lag
    assert powers[peak] > 4 * max(p for lag_index, p in enumerate(powers) if lag_index != peak)


def test_tap_scaling_saturates():
    assert model.tap_value(((1 << 27) - 1, -(1 << 27)), 4) == (32767, -32768)
    assert model.tap_value((-17, 17), 2) == (-5, 4)


# ============================================================================
# Covariance
# ============================================================================

def test_covariance_matches_complex_outer_product():
    rng = random.Random(11)
    vectors = [[(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(4)]
               for _ in range(50)]
    values = model.covariance(vectors, 0)
    sums = model.covariance_sums(vectors)
    x = [[complex(i, q) for i, q in vector] for vector in vectors]
    for k in range(4):
        assert sums[k] == sum(abs(v[k]) ** 2 for v in x)
    for index, (a, b) in enumerate(model.PAIRS):
        r = sum(v[a] * v[b].conjugate() for v in x)
        assert (sums[4 + 2 * index], sums[5 + 2 * index]) == (r.real, r.imag)
    assert values[0] == (1 << 23) - 1
    assert model.covariance(vectors, 8) == [model.saturate(s >> 8, 24) for s in sums]


def test_matrix_packing_layout():
    values = [-(v + 1) if v % 3 else v * 0x10101 for v in range(16)]
    words = model.pack_matrix(values)
    vector = words[0] | words[1] << 128 | words[2] << 256
    for v, value in enumerate(values):
        assert (vector >> (24 * v)) & 0xFFFFFF == value & 0xFFFFFF
    assert model.unpack_matrix(words) == values
    addresses = [address for address, _ in model.cov_window_words(0x47, values, values)]
    assert addresses[0] == 0x8000 + 128 * 0x47 and addresses[31] == 0x8000 + 128 * 0x47 + 124


# ============================================================================
# Scoring
# ============================================================================

def test_cosine_table():
    assert model.COSINE_TABLE[0] == 511 and model.COSINE_TABLE[64] == 0
    assert model.COSINE_TABLE[32] == 361
    for k in range(65):
        exact = 511 * math.cos(2 * math.pi * k / 256)
        assert abs(exact - model.COSINE_TABLE[k]) < 0.5
        assert abs(abs(exact - math.floor(exact)) - 0.5) > 1e-6
    for d in range(256):
        assert abs(model.cosine(d) - 511 * math.cos(2 * math.pi * d / 256)) < 0.5
        assert abs(model.sine(d) - 511 * math.sin(2 * math.pi * d / 256)) < 0.5


def plane_wave_matrix(word, shift):
    rng = random.Random(3)
    phases = model.codeword_phases(word)
    vectors = []
    for _ in range(64):
        common = rng.uniform(0, 2 * math.pi)
        element = [cmath.rect(9000, common + 2 * math.pi * p / 256) for p in phases]
        vectors.append([(round(z.real), round(z.imag)) for z in element])
    matrix = model.covariance(vectors, shift)
    assert max(map(abs, matrix)) < (1 << 23) - 1
    return matrix


def test_scorer_picks_steering_codeword():
    rng = random.Random(7)
    codebook = [sum(((2 * beam * k) & 255) << (8 * k) for k in range(4)) for beam in range(128)]
    codebook += [rng.getrandbits(32) for _ in range(128)]
    for target in (37, 90, 200):
        rs = plane_wave_matrix(codebook[target], 12)
        rx = [0] * 16
        scored = model.score_pass(rs, rx, codebook, 0)
        assert scored.best[0] == target
        assert not scored.saturated


def test_beta_subtracts_sample_covariance():
    rs = plane_wave_matrix(0x00000000, 12)
    word = 0x0C080400
    a = model.beam_power(rs, word) >> 6
    assert model.score_entry(rs, rs, word, 64) == (0, False)
    assert model.score_entry(rs, rs, word, 16) == (a - (a >> 2), False)


def test_best_four_ties_go_to_lower_index():
    assert model.best_four([5, 9, 9, 1, 9, 9, 7]) == [1, 2, 4, 5]
    assert model.best_four([3, 3, 3, 3, 3, 4]) == [5, 0, 1, 2]
    rng = random.Random(2)
    for _ in range(200):
        scores = [rng.randrange(-3, 4) for _ in range(256)]
        expected = sorted(range(256), key=lambda c: (-scores[c], c))[:4]
        assert model.best_four(scores) == expected


def test_score_saturates_to_32_bits():
    low = [-(1 << 23)] * 4 + [-(1 << 23), 0] * 6
    high = [(1 << 23) - 1] * 4 + [(1 << 23) - 1, 0] * 6
    assert model.score_entry(low, high, 0, 255) == (-(1 << 31), True)
    assert model.score_entry(high, low, 0, 255) == ((1 << 31) - 1, True)
    assert model.score_entry(high, low, 0, 0)[1] is False


# ============================================================================
# Report and sequencing
# ============================================================================

def test_report_beat_fields():
    beat = model.report_beat(-1, 0xAB, 3, 0x2A, 2, 0x5, 0x1FF, True, False)
    assert beat == 0x7FD6ABABFFFFFFFF
    fields = model.decode_beat(beat)
    assert (fields["score"], fields["sequence"], fields["overrun"]) == (-1, 0xFF, 1)


def test_sequencer_numbering():
    sequencer = model.Sequencer()
    assert sequencer.window_start(64) is None
    sequencer.strobe()
    assert [sequencer.window_start(2) for _ in range(3)] == [(0, 0), (0, 1), None]
    assert sequencer.extra
    sequencer.strobe()
    assert sequencer.window_start(2) == (1, 0)
    sequencer.realign()
    assert sequencer.window_start(2) is None
    sequencer.strobe(aligned_run=False)
    assert sequencer.window_start(2) is None and sequencer.slot == 2


def test_score_queue_overrun_rules():
    queue = model.ScoreQueue()
    assert [queue.store((0, r, 15)) for r in range(4)] == [False] * 4
    assert queue.store((0, 4, 15)) is True
    assert [entry[1] for entry in queue.entries] == [1, 2, 3, 4]
    assert queue.store((0, 2, 7)) is True
    assert queue.entries == [(0, 1, 15), (0, 3, 15), (0, 4, 15), (0, 2, 7)]
    assert queue.take() == (0, 1, 15)
    assert queue.store((1, 2, 15)) is False


def test_registers_clamp_and_fields():
    registers = model.Registers()
    registers.write(model.REG_WINDOW, 0xFFF)
    registers.write(model.REG_RES_COUNT, 0)
    registers.write(model.REG_SHIFTS, 0x1F0A0B)
    registers.write(model.REG_IQ + 8, 0xF0010800)
    assert (registers.window, registers.res_count) == (model.WINDOW_MAX, 1)
    registers.write(model.REG_WINDOW, 3)
    registers.write(model.REG_RES_COUNT, 0x7F)
    assert (registers.window, registers.res_count) == (model.WINDOW_MIN, model.RESOURCES)
    assert (registers.tap_shift, registers.rx_shift, registers.rs_shift) == (11, 10, 31)
    assert (registers.iq_gain[2], registers.iq_phase[2]) == (-2048, 1)


def test_id_reads_version_two():
    assert model.ID_VALUE.to_bytes(4, "big")[:3] == b"BME"
    assert model.ID_VALUE & 0xFF == 2


def test_write_responses():
    okay, slverr = model.RESP_OKAY, model.RESP_SLVERR
    for address in (model.REG_ID, model.REG_STATE, 0x003C, 0x0100, 0x03FC, 0x0C00, 0x7FFC,
                    model.SCORES_BASE + 8, model.COV_BASE + 4, 0xFFFC):
        assert model.write_response(address, 0xF) == slverr, hex(address)
    for strobe in (0x0, 0x1, 0x4, 0xF):
        assert model.write_response(model.REG_OVERRUN_COUNT, strobe) == okay
        assert model.write_response(model.REG_SEED, strobe) == okay
    assert model.write_response(model.REG_OVERRUN_COUNT + 3, 0x2) == okay
    assert model.write_response(model.REG_STATUS, 0xF) == okay
    assert model.write_response(model.CODEBOOK_BASE + 20, 0xF) == okay
    for strobe in (0x0, 0x7, 0x8):
        assert model.write_response(model.CODEBOOK_BASE + 20, strobe) == slverr


def test_overrun_count_clear():
    counter = model.OverrunCounter()
    assert [counter.cycle(lost=True) for _ in range(3)] == [1, 2, 3]
    assert counter.cycle(strobe=0x0) == 3
    assert counter.cycle(lost=True, strobe=0x0) == 4
    assert counter.cycle(strobe=0x4) == 0
    assert counter.cycle() == 0
    assert counter.cycle(lost=True) == 1
    assert counter.cycle(lost=True, strobe=0x1) == 1
    assert counter.cycle(lost=True, strobe=0xF) == 1
    assert counter.cycle(strobe=0x8) == 0


def test_overrun_count_holds_at_maximum_until_cleared():
    counter = model.OverrunCounter()
    counter.value = model.COUNT_MAX - 1
    assert [counter.cycle(lost=True) for _ in range(3)] == [model.COUNT_MAX] * 3
    assert counter.cycle(strobe=0x0) == model.COUNT_MAX
    assert counter.cycle(lost=True, strobe=0x2) == 1
    counter.value = model.COUNT_MAX
    assert counter.cycle(strobe=0x1) == 0
    assert counter.cycle(lost=True) == 1


# ============================================================================
# Generated cases
# ============================================================================

@pytest.mark.parametrize("name", ["workload", "iq", "skew", "short", "phase", "settings"])
def test_generated_case_matches_model(name):
    folder = CASES_DIR / name
    if not (folder / "report.hex").exists():
        pytest.fail(f"case {name} has not been generated")
    result = model.run_case(model.load_case(folder))
    assert result.report == model.read_hex(folder / "report.hex")
    assert [a << 32 | d for a, d in result.cov_words()] == model.read_hex(folder / "cov.hex")
    assert [model.unsigned(s, 32) for s in result.scores] == model.read_hex(folder / "scores.hex")


@pytest.mark.parametrize("name, writes", [("shifts", [(model.REG_SHIFTS, 0x000C0E01)]),
                                          ("window", [(model.REG_WINDOW, 96)])])
def test_settings_variant_matches_model(name, writes):
    folder = CASES_DIR / "settings"
    case = model.load_case(folder)
    case.regs = case.regs[:-1] + writes + case.regs[-1:]
    assert model.run_case(case).report == model.read_hex(folder / f"report_{name}.hex")
