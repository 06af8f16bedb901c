"""Bit-exact reference model of the Elephantine-RXFE datapath."""

import math

import numpy as np

CARRIERS_MAX = 5
FRAME = 32
SUBCARRIERS = 600
HALF = 300
PRBS = 50

MASK30 = (1 << 30) - 1
MASK32 = (1 << 32) - 1

PROTOTYPE_FIRST_HALF = [
    -14, -36, -43, -23, 30, 93, 122, 65, -82, -250, -310, -158,
    193, 567, 688, 345, -420, -1244, -1548, -817, 1087, 3765, 6380, 7994,
]

NCO_FREQ_RESET = 0
LMS_STEP_RESET = 4


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def round15(value):
    return (value + (1 << 14)) >> 15


def sine_table():
    return [math.floor(32767 * math.sin(2 * math.pi * (a + 0.5) / 1024) + 0.5) for a in range(256)]


def coefficients():
    return PROTOTYPE_FIRST_HALF + PROTOTYPE_FIRST_HALF[::-1]


def setting_at(setting, index, reset):
    """Value of a register at sample or frame `index`: an int, or a dict {index: value} of writes."""
    if not isinstance(setting, dict):
        return setting
    value = reset
    for written, word in sorted(setting.items()):
        if written <= index:
            value = word
    return value


# NCO and mixer

def quarter_wave(table, k):
    quadrant = k >> 8
    a = k & 255
    value = np.where(quadrant & 1, table[255 - a], table[a])
    return np.where(quadrant >= 2, -value, value)


def mix(samples, words):
    """Mixes one carrier's samples (n x 2 array of I, Q) with frequency word words[n] per sample."""
    table = np.array(sine_table(), dtype=np.int64)

    phase = np.zeros(len(samples), dtype=np.int64)
    phase[1:] = np.cumsum(words[:-1]) & MASK32
    k = phase >> 22
    s = quarter_wave(table, k)
    c = quarter_wave(table, (k + 256) & 1023)

    xi = samples[:, 0]
    xq = samples[:, 1]
    yi = (xi * c + xq * s + (1 << 14)) >> 15
    yq = (xq * c - xi * s + (1 << 14)) >> 15
    return yi.tolist(), yq.tolist()


# CIC decimator

def cic(values):
    """One part (I or Q) of a carrier, from its first sample at frame phase 0."""
    i1 = i2 = i3 = i4 = 0
    d1 = d2 = d3 = d4 = 0
    outputs = []
    for n, y in enumerate(values):
        i1, i2, i3, i4 = (i1 + y) & MASK30, (i2 + i1) & MASK30, (i3 + i2) & MASK30, (i4 + i3) & MASK30

        if n % 8 == 7:
            v = i4
            c1 = (v - d1) & MASK30
            c2 = (c1 - d2) & MASK30
            c3 = (c2 - d3) & MASK30
            c4 = (c3 - d4) & MASK30
            d1, d2, d3, d4 = v, c1, c2, c3
            outputs.append(signed(((c4 + (1 << 13)) & MASK30) >> 14, 16))
    return outputs


# Polyphase filterbank

def filterbank(x, f, h):
    """Bands (y0, y1, y3) after frame f, from CIC outputs x[k] = (i, q) numbered from activation."""
    v = []
    for p in range(4):
        re = im = 0
        for q in range(12):
            k = 4 * f + 3 - 4 * q - p
            if k >= 0:
                re += h[4 * q + p] * x[k][0]
                im += h[4 * q + p] * x[k][1]
        v.append((re, im))
    (v0r, v0i), (v1r, v1i), (v2r, v2i), (v3r, v3i) = v

    t0 = (v0r + v1r + v2r + v3r, v0i + v1i + v2i + v3i)
    t1 = (v0r - v1i - v2r + v3i, v0i + v1r - v2i - v3r)
    t3 = (v0r + v1i - v2r - v3i, v0i - v1r - v2i + v3r)
    return tuple((round15(t[0]), round15(t[1])) for t in (t0, t1, t3))


# LMS canceller

def lms(y0, references, weights, step):
    est_re = est_im = 0
    for (wr, wi), (rr, ri) in zip(weights, references):
        est_re += wr * rr - wi * ri
        est_im += wr * ri + wi * rr
    er = sat16(y0[0] - round15(est_re))
    ei = sat16(y0[1] - round15(est_im))

    s = 16 + step
    half = 1 << (s - 1)
    updated = []
    for (wr, wi), (rr, ri) in zip(weights, references):
        gr = er * rr + ei * ri
        gi = ei * rr - er * ri
        updated.append((sat16(wr + ((gr + half) >> s)), sat16(wi + ((gi + half) >> s))))
    return (er, ei), updated


# Antenna partition datapath

def antenna_dsp(iq, carriers, freq, step, start_frame, stop_frame=None):
    """GSM outputs of one antenna from its accepted I/Q samples, sample 0 being frame phase 0 of frame 0.

    freq[c] and step[c] are ints, or dicts of register writes: {sample index: NCO_FREQ} takes
    effect from that accepted sample, {frame index: LMS_STEP} from the update of that frame.
    """
    samples = np.asarray(iq, dtype=np.int64).reshape(-1, 2)
    samples = ((samples + 32768) & 0xFFFF) - 32768
    frames_in = len(samples) // FRAME
    if stop_frame is None:
        stop_frame = [None] * carriers
    h = coefficients()

    result = {"gsm": [], "frames": [], "weights": [], "bands": []}
    for c in range(carriers):
        gsm, frames, bands = [], [], []
        weights = [(0, 0)] * 4

        first = start_frame[c]
        end = frames_in if stop_frame[c] is None else min(stop_frame[c], frames_in)
        if first is not None and end > first:
            # mixer and CIC
            begin = FRAME * first
            count = FRAME * (end - first)
            words = np.array([setting_at(freq[c], begin + n, NCO_FREQ_RESET) for n in range(count)],
                             dtype=np.int64)
            yi, yq = mix(samples[begin:begin + count], words)
            x = list(zip(cic(yi), cic(yq)))

            # filterbank and canceller
            previous_y1 = previous_y3 = (0, 0)
            for f in range(end - first):
                y0, y1, y3 = filterbank(x, f, h)
                references = (y1, previous_y1, y3, previous_y3)
                e, weights = lms(y0, references, weights, setting_at(step[c], first + f, LMS_STEP_RESET))
                previous_y1, previous_y3 = y1, y3

                gsm.append(e)
                frames.append(first + f)
                bands.append((y0, y1, y3))

        result["gsm"].append(gsm)
        result["frames"].append(frames)
        result["weights"].append(weights)
        result["bands"].append(bands)
    return result


# Grid reorder

def grid_reorder(grid):
    """Output (data, out_first, out_last) of one partition for grid samples (data, first) after a core reset."""
    output = []
    count = None
    positive = []

    def readout():
        output.extend((data, False, index == HALF - 1) for index, data in enumerate(positive))

    for data, first in grid:
        data &= MASK32

        # a symbol cut short is abandoned
        if first:
            count = 0
            positive = []
        elif count == SUBCARRIERS:
            count = None
        if count is None:
            continue

        if count < HALF:
            positive.append(data)
        else:
            output.append((data, count == HALF, False))
        count += 1
        if count == SUBCARRIERS:
            readout()
    return output


# LTE interleave

def leaving_symbols(reference):
    """Splits antenna 0's reorder output into symbols and gives each entry its subcarrier index s."""
    groups = []
    group = None
    for index, (_, first, last) in enumerate(reference):
        if first or group is None:
            group = {"first": bool(first), "entries": [], "closed": False}
            groups.append(group)
        group["entries"].append(index)
        if last:
            group["closed"] = True
            group = None

    for group in groups:
        size = len(group["entries"])
        if group["closed"]:
            negatives = size - HALF
            group["indices"] = list(range(negatives)) + list(range(HALF, SUBCARRIERS))
        else:
            group["indices"] = list(range(size))
    return groups


def lte_interleave(antennas, masks):
    """LTE beats (tdata, tuser, tlast) from four aligned reorder outputs.

    masks is one PRB mask for every symbol, or a list with one mask per symbol that starts with
    grid_out_first on antenna 0, in order.
    """
    reference = antennas[0]
    beats = []
    mask = 0
    loaded = 0
    for group in leaving_symbols(reference):
        # mask load
        if group["first"]:
            if isinstance(masks, int):
                mask = masks
            elif loaded < len(masks):
                mask = masks[loaded]
            else:
                raise ValueError(f"no PRB mask for symbol {loaded}")
            mask &= (1 << PRBS) - 1
            loaded += 1

        unblanked = [b for b in range(PRBS) if not (mask >> b) & 1]
        final = 12 * unblanked[-1] + 11 if unblanked else None

        # beats that leave
        leaving = [(index, s) for index, s in zip(group["entries"], group["indices"])
                   if not (mask >> (s // 12)) & 1]
        for number, (index, s) in enumerate(leaving):
            data = 0
            for a, lane in enumerate(antennas):
                if index < len(lane):
                    data |= (lane[index][0] & MASK32) << (32 * a)
            tuser = number == 0
            tlast = s == final
            beats.append((data, tuser, tlast))
    return beats


# GSM power

def power(samples, window_log2):
    """POWER register after the delivered samples of one antenna and carrier, or None if no window ended."""
    size = 1 << window_log2
    register = None
    total = 0
    taken = 0
    for i, q in samples:
        i = signed(i, 16)
        q = signed(q, 16)
        total += i * i + q * q
        taken += 1
        if taken == size:
            register = total >> window_log2
            total = 0
            taken = 0
    return register
