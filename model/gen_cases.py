#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases from fixed seeds, with expected outputs from the model."""

import os
import random
import shutil
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import rxfe_model as model  # noqa: E402

ROOT = os.path.dirname(HERE)
CASES = os.path.join(ROOT, "tests", "cases")

CARRIER_COUNTS = (3, 4, 5)
ANTENNAS = 4
SUBCARRIERS = 600
HALF = 300
FRAME = 32
IQ_CYCLES, IQ_SAMPLES = 5875, 768
GRID_CYCLES, GRID_SAMPLES = 1175, 84
GRID_MIN_SPACING = 13
PARTITION_LATENCY = 3
TOP_LATENCY = 6

# carrier c sits on the boundary of the PRB pair that is blanked for it
CARRIER_OFFSETS_HZ = (-3_600_000, -1_800_000, 915_000, 2_355_000, 3_615_000)
CARRIER_PRBS = ((4, 5), (14, 15), (29, 30), (37, 38), (44, 45))
LMS_STEPS = (4, 3, 5, 2, 6)
POWER_WINDOW = 4
SETUP_WORDS = 256
SEGMENT_BASE = 64
SEGMENT_WORDS = 32

# I/Q close codes: drive the sample this many cycles after the previous one
CLOSE_CARRIERS = 8
CLOSE_CARRIERS_PLUS_ONE = 9


def frequency_word(offset_hz):
    return round(offset_hz / 15.36e6 * 2**32) % 2**32


FREQUENCIES = tuple(frequency_word(offset) for offset in CARRIER_OFFSETS_HZ)


def carrier_mask(carriers):
    mask = 0
    for c in range(carriers):
        for prb in CARRIER_PRBS[c]:
            mask |= 1 << prb
    return mask


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def split_sample(word):
    return (signed16(word), signed16(word >> 16))


def join_sample(pair):
    return ((pair[1] & 0xFFFF) << 16) | (pair[0] & 0xFFFF)


class Segment:
    """One stretch of traffic between resets, as the bench drives it."""

    def __init__(self, antennas):
        self.antennas = antennas
        self.iq = []      # (close code, skip slots, [word per antenna])
        self.grid = []    # (first, skip slots, extra cycles, [shift per antenna], [word per antenna])
        self.power_check = False
        self.power_window = POWER_WINDOW
        self.masks = None          # function (carriers) -> mask per leaving symbol, or one mask
        self.committed = None      # function (carriers) -> mask committed before traffic
        self.carrier_plan = None   # function (carriers) -> (enable mask, start frames, stop frames)
        self.restart = None        # function (carriers) -> (carrier, frame, frames before a weight read)
        self.zero_lanes = {}       # antenna -> set of leaving symbols whose lane is zero
        self.params = []

    def add_iq(self, rng, count, close=0, skip=0):
        for _ in range(count):
            words = [rng.getrandbits(32) for _ in range(self.antennas)]
            self.iq.append([close, skip, words])
            close, skip = 0, 0

    def add_grid_junk(self, rng, count):
        for _ in range(count):
            words = [rng.getrandbits(32) for _ in range(self.antennas)]
            self.grid.append([0, 0, 0, [0] * self.antennas, words])

    def add_symbol(self, rng, length=SUBCARRIERS, skip=0, shifts=None, extra=None):
        for position in range(length):
            words = [rng.getrandbits(32) for _ in range(self.antennas)]
            first = 1 if position == 0 else 0
            gap = extra(rng) if extra else 0
            self.grid.append([first, skip if position == 0 else 0, gap,
                              list(shifts) if shifts else [0] * self.antennas, words])


def default_plan(carriers):
    return ((1 << carriers) - 1, [0] * carriers, [None] * carriers)


def check_grid_spacing(segment, name):
    """The grid pins must never see two subcarriers closer than 13 cycles on any antenna."""
    slot, extra = 0, 0
    last = [None] * segment.antennas
    for index, (_, skip, gap, shifts, _) in enumerate(segment.grid):
        slot += skip
        extra += gap
        for antenna in range(segment.antennas):
            cycle = slot * GRID_CYCLES // GRID_SAMPLES + extra + shifts[antenna]
            if last[antenna] is not None and cycle - last[antenna] < GRID_MIN_SPACING:
                raise SystemExit(f"{name}: grid line {index} of antenna {antenna} is "
                                 f"{cycle - last[antenna]} cycles after the previous one")
            last[antenna] = cycle
        slot += 1


def input_symbols(grid):
    """The symbols of a grid stream as the reorder frames them: (first line, lines taken)."""
    symbols = []
    current = None
    for index, line in enumerate(grid):
        if line[0]:
            current = [index, 0]
            symbols.append(current)
        if current is not None and current[1] < SUBCARRIERS:
            current[1] += 1
    return symbols


def reorder_structure(grid, symbols, latency):
    """Expected reorder outputs as (line, s index, timing reference, offset) per leaving symbol."""
    leaving = []
    for number, (start, length) in enumerate(symbols):
        entries = []
        for position in range(HALF, length):
            entries.append((start + position, position - HALF, start + position, latency))
        # a symbol cut short is abandoned, so only a whole one reads out its positive half
        if length == SUBCARRIERS:
            last_negative = start + SUBCARRIERS - 1
            for position in range(HALF):
                offset = latency + 2 * (position + 1)
                entries.append((start + position, HALF + position, last_negative, offset))
        if entries:
            leaving.append(entries)
    return leaving


REPORTED = set()


def run_reorder(grid, antenna, symbols, name):
    """One antenna's reorder output by the framing rules, compared with the model's.

    The reorder moves words without arithmetic. Where the model and the specification's framing
    rules differ, the rules are taken and the difference is printed.
    """
    stream = [(line[4][antenna], line[0]) for line in grid]
    result = [(word, bool(first), bool(last)) for word, first, last in model.grid_reorder(stream)]
    expected = []
    for entries in reorder_structure(grid, symbols, 0):
        whole = entries[-1][1] == SUBCARRIERS - 1
        for number, entry in enumerate(entries):
            expected.append((grid[entry[0]][4][antenna], number == 0,
                             whole and number == len(entries) - 1))
    if result != expected and antenna == 0 and name not in REPORTED:
        REPORTED.add(name)
        index = next((i for i, (seen, wanted) in enumerate(zip(result, expected)) if seen != wanted),
                     min(len(result), len(expected)))
        print(f"{name}: the model's reorder differs from the framing rules from output {index} "
              f"({len(result)} outputs against {len(expected)}); the rules are used")
    return expected


def gsm_for_antenna(segment, antenna, carriers, plan):
    enable, starts, stops = plan
    accepted = []
    for close, _, words in segment.iq:
        if close == CLOSE_CARRIERS or (0 < close <= carriers and close < CLOSE_CARRIERS):
            continue
        accepted.append(split_sample(words[antenna]))
    frequencies = list(FREQUENCIES[:carriers])
    steps = list(LMS_STEPS[:carriers])
    result = model.antenna_dsp(accepted, carriers, frequencies, steps, list(starts), list(stops))
    outputs = []
    for carrier in range(carriers):
        samples = result["gsm"][carrier]
        frames = None
        if "frames" in result and result["frames"] is not None:
            frames = result["frames"][carrier]
        if frames is None or len(frames) != len(samples):
            first = starts[carrier] if starts[carrier] is not None else 0
            frames = [first + k for k in range(len(samples))]
        outputs.append((samples, frames))
    weights = [[join_sample(pair) for pair in result["weights"][carrier]] for carrier in range(carriers)]

    # a carrier enabled again starts from zero state, as a fresh activation at that frame
    snapshots = []
    if segment.restart:
        carrier, frame, settled = segment.restart(carriers)
        snapshots.extend(weights[carrier])
        starts = [None] * carriers
        starts[carrier] = frame
        again = model.antenna_dsp(accepted, carriers, frequencies, steps, starts)
        samples, frames = outputs[carrier]
        outputs[carrier] = (samples + again["gsm"][carrier], frames + again["frames"][carrier])
        weights[carrier] = [join_sample(pair) for pair in again["weights"][carrier]]
        early = model.antenna_dsp(accepted[:FRAME * (frame + settled)], carriers, frequencies, steps, starts)
        snapshots.extend(join_sample(pair) for pair in early["weights"][carrier])
    return outputs, weights, snapshots


class Writer:
    """Collects the lines of one scenario for one carrier count."""

    def __init__(self):
        self.setup = [0] * SETUP_WORDS
        self.gsm = []
        self.beats = []
        self.final = {}


def hexline(value, digits):
    return f"{value:0{digits}x}"


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + ("\n" if lines else ""))


def iq_lines(segments, antennas):
    lines = []
    for segment in segments:
        for close, skip, words in segment.iq:
            value = (close << 12) | skip
            for antenna in reversed(range(antennas)):
                value = (value << 32) | words[antenna]
            lines.append(hexline(value, 4 + 8 * antennas))
    return lines


def grid_lines(segments, antennas):
    lines = []
    for segment in segments:
        for first, skip, gap, shifts, words in segment.grid:
            value = (first << 4) | gap
            value = (value << 12) | skip
            for antenna in reversed(range(antennas)):
                value = (value << 4) | shifts[antenna]
            for antenna in reversed(range(antennas)):
                value = (value << 32) | words[antenna]
            lines.append(hexline(value, 5 + antennas + 8 * antennas))
    return lines


def build(name, segments, antennas, params, carriers):
    """Expected outputs and setup words of one scenario for one carrier count."""
    latency = TOP_LATENCY if antennas == ANTENNAS else PARTITION_LATENCY
    out = Writer()
    setup = out.setup
    setup[0] = carriers
    setup[1] = len(segments)
    for index, value in enumerate(params):
        setup[8 + index] = value
    iq_base, grid_base = 0, 0
    for number, segment in enumerate(segments):
        base = SEGMENT_BASE + SEGMENT_WORDS * number
        plan = segment.carrier_plan(carriers) if segment.carrier_plan else default_plan(carriers)
        committed = segment.committed(carriers) if segment.committed else carrier_mask(carriers)
        setup[base + 0] = iq_base
        setup[base + 1] = len(segment.iq)
        setup[base + 2] = grid_base
        setup[base + 3] = len(segment.grid)
        setup[base + 4] = len(out.gsm)
        setup[base + 6] = len(out.beats)
        setup[base + 8] = plan[0]
        setup[base + 9] = committed & 0xFFFFFFFF
        setup[base + 10] = committed >> 32
        setup[base + 11] = segment.power_window
        for carrier in range(5):
            setup[base + 12 + carrier] = FREQUENCIES[carrier]
            setup[base + 17 + carrier] = LMS_STEPS[carrier]
        setup[base + 22] = 1 if segment.power_check else 0
        for index, value in enumerate(segment.params):
            setup[base + 23 + index] = value

        # GSM samples, weights and power
        for antenna in range(antennas):
            if not segment.iq:
                break
            outputs, weights, snapshots = gsm_for_antenna(segment, antenna, carriers, plan)
            if snapshots and antenna == 0:
                if not any(snapshots[:4]):
                    raise SystemExit(f"{name} (C={carriers}): the weights are still zero when the carrier stops")
                for index, value in enumerate(snapshots):
                    setup[base + 23 + len(segment.params) + index] = value
            for carrier, (samples, frames) in enumerate(outputs):
                for pair, frame in zip(samples, frames):
                    value = (number << 56) | (antenna << 52) | (carrier << 48) | ((frame & 0xFFFF) << 32)
                    out.gsm.append(hexline(value | join_sample(pair), 15))
                power = model.power(samples, segment.power_window)
                words = list(weights[carrier]) + [power or 0, 1 if power is not None else 0, len(samples), 0]
                out.final[(number, antenna, carrier)] = words

        # grid beats
        if not segment.grid:
            setup[base + 5] = len(out.gsm) - setup[base + 4]
            iq_base += len(segment.iq)
            continue
        symbols = input_symbols(segment.grid)
        structure = reorder_structure(segment.grid, symbols, latency)
        reorders = [run_reorder(segment.grid, antenna, symbols, name) for antenna in range(antennas)]
        if antennas == 1:
            for entries in structure:
                whole = entries[-1][1] == SUBCARRIERS - 1
                for index, (line, _, reference, offset) in enumerate(entries):
                    word = segment.grid[line][4][0]
                    flags = (2 if index == 0 else 0) | (1 if whole and index == len(entries) - 1 else 0)
                    timed = 1 if reference >= 0 else 0
                    value = (number << 76) | (timed << 72) | ((grid_base + reference if timed else 0) << 48)
                    value |= (offset << 36) | (flags << 32) | word
                    out.beats.append(hexline(value, 20))
        else:
            masks = segment.masks(carriers) if segment.masks else committed
            if isinstance(masks, int):
                masks = [masks] * len(structure)
            lanes = []
            for antenna in range(antennas):
                zeroed = segment.zero_lanes.get(antenna, set())
                lane, position = [], 0
                for symbol, entries in enumerate(structure):
                    for entry in entries:
                        word, first, last = reorders[antenna][position]
                        lane.append((0 if symbol in zeroed else word, first, last))
                        position += 1
                lanes.append(lane)
            beats = model.lte_interleave(lanes, masks)
            expected = []
            for symbol, entries in enumerate(structure):
                kept = [entry for entry in entries if not (masks[symbol] >> (entry[1] // 12)) & 1]
                whole = entries[-1][1] == SUBCARRIERS - 1
                for index, entry in enumerate(kept):
                    expected.append((entry, index == 0, whole and index == len(kept) - 1))
            if len(beats) != len(expected):
                raise SystemExit(f"{name} (C={carriers}): model interleave gives {len(beats)} beats, "
                                 f"the blanking rules {len(expected)}")
            for index, ((data, user, last), (entry, first_kept, last_kept)) in enumerate(zip(beats, expected)):
                if bool(user) != first_kept or bool(last) != last_kept:
                    raise SystemExit(f"{name} (C={carriers}): beat {index} TUSER/TLAST differ from the rules")
                line, _, reference, offset = entry
                timed = 1 if reference >= 0 else 0
                flags = (2 if user else 0) | (1 if last else 0)
                value = (number << 172) | (timed << 168) | ((grid_base + reference if timed else 0) << 144)
                value |= (offset << 132) | (flags << 128) | data
                out.beats.append(hexline(value, 44))

        setup[base + 5] = len(out.gsm) - setup[base + 4]
        setup[base + 7] = len(out.beats) - setup[base + 6]
        iq_base += len(segment.iq)
        grid_base += len(segment.grid)

    setup[2] = iq_base
    setup[3] = grid_base
    setup[4] = len(out.gsm)
    setup[5] = len(out.beats)
    return out


def write_scenario(bench, name, segments, params=()):
    antennas = segments[0].antennas
    folder = os.path.join(CASES, bench, name)
    os.makedirs(folder, exist_ok=True)
    for number, segment in enumerate(segments):
        check_grid_spacing(segment, f"{bench}/{name} segment {number}")
    write_lines(os.path.join(folder, "iq.hex"), iq_lines(segments, antennas))
    write_lines(os.path.join(folder, "grid.hex"), grid_lines(segments, antennas))
    for carriers in CARRIER_COUNTS:
        out = build(f"{bench}/{name}", segments, antennas, params, carriers)
        sub = os.path.join(folder, f"c{carriers}")
        os.makedirs(sub, exist_ok=True)
        write_lines(os.path.join(sub, "setup.hex"), [hexline(word, 8) for word in out.setup])
        write_lines(os.path.join(sub, "gsm.hex"), out.gsm)
        write_lines(os.path.join(sub, "beats.hex"), out.beats)
        final = []
        for number in range(len(segments)):
            for antenna in range(ANTENNAS):
                for carrier in range(8):
                    words = out.final.get((number, antenna, carrier), [0] * 8)
                    final.extend(hexline(word & 0xFFFFFFFF, 8) for word in words)
        write_lines(os.path.join(sub, "final.hex"), final)


# Scenarios. Parameters P0 and up are read by the bench at setup words 8 and up.

def traffic(rng, antennas, iq_count, symbols, junk=0):
    segment = Segment(antennas)
    segment.add_iq(rng, iq_count)
    segment.add_grid_junk(rng, junk)
    for _ in range(symbols):
        segment.add_symbol(rng)
    return segment


def workload(antennas, seed):
    rng = random.Random(seed)
    segment = traffic(rng, antennas, 11 * IQ_SAMPLES, 8)
    segment.power_check = True
    # warm-up periods, window periods
    return [segment], [2, 8]


def core_reset(antennas, seed):
    rng = random.Random(seed)
    before = traffic(rng, antennas, 1024, 1)
    after = traffic(rng, antennas, 1024, 1, junk=200)
    after.power_check = True
    # reset at grid line, reset length, junk I/Q samples in the clear
    return [before, after], [400, 48, 5]


def single_traffic(antennas, seed, iq_count=2048, symbols=2, params=()):
    rng = random.Random(seed)
    segment = traffic(rng, antennas, iq_count, symbols)
    return [segment], list(params)


def all_resets(antennas, seed):
    rng = random.Random(seed)
    before = traffic(rng, antennas, 2048, 2)
    after = traffic(rng, antennas, 1024, 1, junk=150)
    return [before, after], []


def bist(antennas, seed):
    rng = random.Random(seed)
    before = traffic(rng, antennas, 1024, 1)
    after = traffic(rng, antennas, 1024, 1, junk=100)
    # BIST start near grid line, junk I/Q samples sent in hold
    return [before, after], [400, 6]


def backpressure(antennas, seed):
    rng = random.Random(seed)
    segment = traffic(rng, antennas, 6144, 3)
    # end of random ready, end of the long stall, end of random ready after it (I/Q samples)
    return [segment], [2000, 2300, 4000]


def misalign(antennas, seed):
    rng = random.Random(seed)
    segment = Segment(antennas)
    segment.add_iq(rng, 1024)
    shifted = [0] * antennas
    shifted[2] = 1
    segment.add_symbol(rng)
    segment.add_symbol(rng, shifts=shifted)
    segment.add_symbol(rng)
    segment.zero_lanes = {2: {1}}
    # line of the clear check, line of the set check and W1C
    return [segment], [700, 1300]


def midtraffic_plan(carriers):
    enable = (1 << (carriers - 1)) - 1
    starts = [0] * (carriers - 1) + [(810 + FRAME - 1) // FRAME]
    stops = [(2410 + FRAME - 1) // FRAME] + [None] * (carriers - 1)
    return (enable, starts, stops)


MASK_SHADOW = 0x2_5A5A_0F0F_3C3C
MASK_SECOND = 0x3_0000_0000_0001 | (1 << 20)
MASK_ALL = (1 << 50) - 1


def midtraffic(antennas, seed):
    rng = random.Random(seed)
    segment = Segment(antennas)
    segment.add_iq(rng, 810)
    segment.add_iq(rng, 1600, skip=20)
    segment.add_iq(rng, 1590, skip=20)
    segment.add_grid_junk(rng, 50)
    segment.add_symbol(rng)
    segment.add_symbol(rng)
    segment.add_symbol(rng, skip=300)
    segment.add_symbol(rng)
    segment.carrier_plan = midtraffic_plan
    segment.masks = lambda carriers: [carrier_mask(carriers), carrier_mask(carriers), MASK_SECOND, MASK_ALL]
    segment.params = [MASK_SHADOW & 0xFFFFFFFF, MASK_SHADOW >> 32, MASK_SECOND & 0xFFFFFFFF, MASK_SECOND >> 32]
    # carrier enable sample, carrier disable sample, lines of: shadow write, double commit, all-blanked commit
    return [segment], [810, 2410, 50 + 450, 50 + 1050, 50 + 1650]


def latency(antennas, seed):
    rng = random.Random(seed)
    segment = Segment(antennas)
    segment.add_symbol(rng, extra=lambda r: r.choice((0, 0, 1, 2, 5, 15)))
    segment.add_symbol(rng, skip=30, extra=lambda r: r.choice((0, 1, 3, 9)))
    segment.committed = lambda carriers: 0
    return [segment], []


def antenna_cfg(seed):
    rng = random.Random(seed)
    segment = Segment(1)
    segment.add_iq(rng, 64)
    segment.carrier_plan = lambda carriers: (1, [0] + [None] * (carriers - 1), [1] + [None] * (carriers - 1))
    return [segment], []


def antenna_carrier(seed):
    rng = random.Random(seed)
    segment = Segment(1)
    segment.add_iq(rng, 810)
    segment.add_iq(rng, 1600, skip=20)
    segment.add_iq(rng, 1590, skip=20)
    segment.carrier_plan = midtraffic_plan
    return [segment], [810, 2410]


def antenna_errors(seed):
    rng = random.Random(seed)
    segment = Segment(1)
    segment.add_iq(rng, 4500)
    segment.add_iq(rng, 1, close=CLOSE_CARRIERS_PLUS_ONE)
    segment.add_iq(rng, 99, skip=1)
    segment.add_iq(rng, 1, close=CLOSE_CARRIERS)
    segment.add_iq(rng, 99, skip=1)
    segment.add_iq(rng, 1, close=2)
    segment.add_iq(rng, 1443, skip=1)

    # after a reset, bursts at the closest spacing that is taken and at the stated minimum
    burst = Segment(1)
    burst.add_iq(rng, 192)
    for spacing, count, gap in ((CLOSE_CARRIERS_PLUS_ONE, 3 * FRAME + 8, 76), (CLOSE_CARRIERS_PLUS_ONE, 60, 68),
                                (7, 2 * FRAME + 8, 200)):
        for _ in range(count):
            burst.add_iq(rng, 1, close=spacing)
        burst.add_iq(rng, gap)
    # ready phases as in backpressure, then the overrun samples
    return [segment, burst], [2000, 2300, 4000, 4500, 4600, 4700]


REENABLE_CARRIER = 1


def reenable_plan(carriers):
    enable = ((1 << carriers) - 1) & ~(1 << REENABLE_CARRIER)
    starts = [0] * carriers
    stops = [None] * carriers
    starts[REENABLE_CARRIER] = (810 + FRAME - 1) // FRAME
    stops[REENABLE_CARRIER] = (2120 + FRAME - 1) // FRAME
    return (enable, starts, stops)


def antenna_reenable(seed):
    rng = random.Random(seed)
    segment = Segment(1)
    segment.add_iq(rng, 810)
    segment.add_iq(rng, 1310, skip=27)
    segment.add_iq(rng, 780, skip=27)
    segment.add_iq(rng, 396, skip=27)
    segment.add_iq(rng, 504, skip=60)
    segment.carrier_plan = reenable_plan
    segment.restart = lambda carriers: (REENABLE_CARRIER, (2900 + FRAME - 1) // FRAME, 12)
    # I/Q samples before the enable, the disable, the second enable and the weight read, then the carrier
    return [segment], [810, 2120, 2900, 3296, REENABLE_CARRIER]


def antenna_framing(seed):
    rng = random.Random(seed)
    segment = Segment(1)
    segment.add_symbol(rng)
    segment.add_symbol(rng, length=150)
    segment.add_symbol(rng, length=450)
    segment.add_symbol(rng, length=605)
    segment.add_symbol(rng)
    segment.add_symbol(rng, skip=400)
    return [segment], [600, 600 + 150, 600 + 150 + 450, 600 + 150 + 450 + 605]


def main():
    global CASES
    if len(sys.argv) > 1:
        CASES = os.path.abspath(sys.argv[1])
    if os.path.isdir(CASES):
        shutil.rmtree(CASES)
    top = {
        "workload": workload(ANTENNAS, 101),
        "reset_core": core_reset(ANTENNAS, 102),
        "reset_apb": single_traffic(ANTENNAS, 103, params=[300, 500]),
        "reset_tap": single_traffic(ANTENNAS, 104, params=[300]),
        "reset_all": all_resets(ANTENNAS, 105),
        "bist": bist(ANTENNAS, 106),
        "backpressure": backpressure(ANTENNAS, 107),
        "misalign": misalign(ANTENNAS, 108),
        "midtraffic": midtraffic(ANTENNAS, 109),
        "latency": latency(ANTENNAS, 110),
    }
    antenna = {
        "workload": workload(1, 201),
        "reset": core_reset(1, 202),
        "cfg": antenna_cfg(203),
        "carrier": antenna_carrier(204),
        "errors": antenna_errors(205),
        "framing": antenna_framing(206),
        "bist": bist(1, 207),
        "reenable": antenna_reenable(208),
    }
    for name, (segments, params) in top.items():
        write_scenario("top", name, segments, params)
    for name, (segments, params) in antenna.items():
        write_scenario("antenna", name, segments, params)


if __name__ == "__main__":
    main()
