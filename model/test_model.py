"""Sanity checks of the reference model."""

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rxfe_model as model  # noqa: E402

SAMPLE_RATE = 15.36e6


def frequency_word(offset_hz):
    return round(offset_hz / SAMPLE_RATE * 2**32) % 2**32


def tone(offset_hz, amplitude, count):
    phase = 2 * np.pi * frequency_word(offset_hz) / 2**32 * np.arange(count)
    return np.stack([np.round(amplitude * np.cos(phase)), np.round(amplitude * np.sin(phase))], axis=1).astype(int)


def magnitude(sample):
    return math.hypot(sample[0], sample[1])


def symbol_stream(symbol, length=model.SUBCARRIERS):
    """Grid words that encode symbol and input position, +1 first."""
    return [((symbol << 16) | position, position == 0) for position in range(length)]


# tables

def test_sine_table_symmetry():
    table = model.sine_table()
    assert len(table) == 256
    assert table[0] == 101 and table[255] == 32767
    assert all(earlier < later for earlier, later in zip(table, table[1:]))

    k = np.arange(1024)
    sine = model.quarter_wave(np.array(table), k)
    assert np.array_equal(sine[(k + 512) & 1023], -sine)
    assert np.array_equal(sine[511 - k[:512]], sine[:512])
    cosine = model.quarter_wave(np.array(table), (k + 256) & 1023)
    assert np.allclose(cosine / 32767, np.cos(2 * np.pi * (k + 0.5) / 1024), atol=2e-5)


def test_coefficients():
    h = model.coefficients()
    assert len(h) == 48
    assert h == h[::-1]
    assert sum(h) == 32768
    assert max(h) == 7994


# CIC

def test_cic_gain():
    for level, expected in ((4000, 1000), (46341, 11585), (-46341, -11585), (-3, -1)):
        outputs = model.cic([level] * 96)
        assert len(outputs) == 12
        assert outputs[0] != expected
        assert outputs[-4:] == [expected] * 4


def test_mixer_range():
    table = np.array(model.sine_table())
    k = np.arange(1024)
    words = np.full(1024, 1 << 22, dtype=np.int64)
    for xi in (-32768, 32767):
        for xq in (-32768, 32767):
            samples = np.array([[xi, xq]] * 1024, dtype=np.int64)
            yi, yq = model.mix(samples, words)
            assert max(map(abs, yi + yq)) <= 46341
    assert model.quarter_wave(table, k).max() == 32767


# filterbank and canceller

def run_tone(offset_hz, carrier_hz=915_000, amplitude=16000, frames=24):
    iq = tone(offset_hz, amplitude, frames * model.FRAME)
    result = model.antenna_dsp(iq.tolist(), 1, [frequency_word(carrier_hz)], [4], [0])
    return result["bands"][0], result["gsm"][0]


def test_tone_at_carrier_reaches_band0_at_dc():
    bands, gsm = run_tone(915_000)
    for (y0, y1, y3), e in list(zip(bands, gsm))[16:]:
        assert abs(y0[0] - 4000) < 40 and abs(y0[1]) < 40
        assert magnitude(y1) < 40 and magnitude(y3) < 40
        assert magnitude((e[0] - y0[0], e[1] - y0[1])) < 40


def test_flanks_catch_480_khz():
    cic_droop = (math.sin(math.pi / 4) / (8 * math.sin(math.pi / 32))) ** 4

    bands, _ = run_tone(915_000 + 480_000)
    for y0, y1, y3 in bands[16:]:
        assert abs(magnitude(y1) - 4000 * cic_droop) < 60
        assert magnitude(y0) < 40 and magnitude(y3) < 40

    bands, _ = run_tone(915_000 - 480_000)
    for y0, y1, y3 in bands[16:]:
        assert abs(magnitude(y3) - 4000 * cic_droop) < 60
        assert magnitude(y0) < 40 and magnitude(y1) < 40


def test_lms_learns_leakage():
    rng = np.random.default_rng(3)
    leakage = [(3000, -2000), (-1000, 500), (1500, 2500), (0, -4000)]
    weights = [(0, 0)] * 4
    history = [(0, 0), (0, 0)]
    for _ in range(3000):
        flanks = [tuple(int(v) for v in rng.integers(-8000, 8000, 2)) for _ in range(2)]
        references = (flanks[0], history[0], flanks[1], history[1])
        y0 = [0, 0]
        for (wr, wi), (rr, ri) in zip(leakage, references):
            y0[0] += wr * rr - wi * ri
            y0[1] += wr * ri + wi * rr
        y0 = (model.round15(y0[0]), model.round15(y0[1]))
        error, weights = model.lms(y0, references, weights, 0)
        history = flanks
    for learned, true in zip(weights, leakage):
        assert abs(learned[0] - true[0]) <= 8 and abs(learned[1] - true[1]) <= 8
    assert magnitude(error) < 8


def test_full_scale_noise_stays_in_range():
    rng = np.random.default_rng(5)
    iq = rng.integers(-32768, 32768, size=(3000, 2))
    words = [frequency_word(offset) for offset in (-3_600_000, -1_800_000, 915_000, 2_355_000, 3_615_000)]
    result = model.antenna_dsp(iq.tolist(), 5, words, [4, 3, 5, 2, 6], [0] * 5)
    for c in range(5):
        assert result["frames"][c] == list(range(3000 // 32))
        for bands in result["bands"][c]:
            for part in (value for band in bands for value in band):
                assert -32768 <= part <= 32767


def test_activation_restarts_carrier_state():
    rng = np.random.default_rng(7)
    iq = rng.integers(-20000, 20000, size=(40 * 32, 2)).tolist()
    word = frequency_word(2_355_000)

    late = model.antenna_dsp(iq, 2, [word, word], [4, 4], [None, 5], [None, 30])
    early = model.antenna_dsp(iq[5 * 32:], 1, [word], [4], [0])

    assert late["gsm"][0] == [] and late["weights"][0] == [(0, 0)] * 4
    assert late["frames"][1] == list(range(5, 30))
    assert late["gsm"][1] == early["gsm"][0][:25]


def test_register_writes():
    rng = np.random.default_rng(9)
    iq = rng.integers(-20000, 20000, size=(20 * 32, 2)).tolist()
    word = frequency_word(915_000)

    plain = model.antenna_dsp(iq, 1, [word], [4], [0])
    written = model.antenna_dsp(iq, 1, [{0: word, 100: word}], [{10: 4}], [0])
    assert written["gsm"] == plain["gsm"]

    retuned = model.antenna_dsp(iq, 1, [{0: word, 300: 0}], [4], [0])
    assert retuned["gsm"][0][:9] == plain["gsm"][0][:9]
    assert retuned["gsm"][0][10:] != plain["gsm"][0][10:]


# grid reorder

def test_reorder_full_symbol():
    junk = [(0xDEAD0000 | n, False) for n in range(5)]
    output = model.grid_reorder(junk + symbol_stream(1) + symbol_stream(2))

    assert len(output) == 1200
    expected = list(range(300, 600)) + list(range(300))
    for symbol in (1, 2):
        leaving = output[600 * (symbol - 1):600 * symbol]
        assert [data & 0xFFFF for data, _, _ in leaving] == expected
        assert all(data >> 16 == symbol for data, _, _ in leaving)
        assert [first for _, first, _ in leaving] == [True] + [False] * 599
        assert [last for _, _, last in leaving] == [False] * 599 + [True]


def test_reorder_framing():
    # cut in the negative half: what passed stays, the rest is abandoned
    output = model.grid_reorder(symbol_stream(1, 400) + symbol_stream(2, 10))
    assert [data & 0xFFFF for data, _, _ in output] == list(range(300, 400))
    assert output[0][1] and not any(last for _, _, last in output)

    # positive half incomplete: nothing leaves
    assert model.grid_reorder(symbol_stream(1, 299) + symbol_stream(2, 10)) == []

    # cut right after the positive half: nothing leaves
    assert model.grid_reorder(symbol_stream(1, 300) + symbol_stream(2, 10)) == []

    # too long: discarded up to the next grid_first
    stream = symbol_stream(1) + [(0xBAD, False)] * 3 + symbol_stream(2)
    output = model.grid_reorder(stream)
    assert len(output) == 1200 and all(data != 0xBAD for data, _, _ in output)

    # a burst that ends in a symbol's negative half
    output = model.grid_reorder(symbol_stream(1, 450))
    assert len(output) == 150 and output[0][1] and not output[-1][2]


# LTE interleave

def lanes_for(stream):
    lanes = []
    for a in range(4):
        lanes.append(model.grid_reorder([(data | (a << 28), first) for data, first in stream]))
    return lanes


def test_interleave_blanking_and_framing():
    lanes = lanes_for(symbol_stream(1) + symbol_stream(2) + symbol_stream(3))
    blanked = (1 << 0) | (1 << 20) | (1 << 49)
    beats = model.lte_interleave(lanes, [blanked, 0, (1 << 50) - 1])

    assert len(beats) == 600 - 36 + 600
    first_symbol = beats[:564]
    subcarriers = [(data & 0xFFFF) for data, _, _ in first_symbol]
    assert subcarriers == [s + 300 if s < 300 else s - 300
                           for s in range(600) if s // 12 not in (0, 20, 49)]
    assert [user for _, user, _ in first_symbol] == [True] + [False] * 563
    assert [last for _, _, last in first_symbol] == [False] * 563 + [True]

    data = beats[0][0]
    for a in range(4):
        assert (data >> (32 * a)) & 0xFFFFFFFF == lanes[a][12][0]
    assert beats[564][1] and beats[-1][2]


def test_interleave_truncated_symbol():
    lanes = lanes_for(symbol_stream(1, 400) + symbol_stream(2))
    beats = model.lte_interleave(lanes, 1 << 49)
    assert len(beats) == 100 + 588
    assert beats[0][1] and not any(last for _, _, last in beats[:100])
    assert beats[100][1] and beats[-1][2]


# GSM power

def test_power_of_constant():
    assert model.power([(3, 4)] * 5, 2) == 25
    assert model.power([(3, 4)] * 3, 2) is None
    assert model.power([(-32768, -32768)], 0) == 1 << 31
    assert model.power([(0xFFFF, 0)] * 2 + [(2, 0)] * 2, 1) == 4
