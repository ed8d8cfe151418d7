#!/usr/bin/env python3
import argparse
import math
import random
import sys
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import BASELINES, Case, Config, read_case, run, write_case  # noqa: E402
from model.fringe_tracker import (CHANNELS, LOOP_WORDS, TELESCOPES, WORDS_PER_DUMP,  # noqa: E402
                                  expected_position, power, signed)

SYNC_WORD = ((1 << 10) | (14 << 6) | 63, 0)
WAVELENGTH = 1000
TRIAL_STEP = 400
BANDWIDTH = 0.25
PHASOR_AMPLITUDE = 2047


# SCENE

def wavenumbers():
    centre = 1 / WAVELENGTH
    return [centre * (1 + BANDWIDTH * (k - 31.5) / CHANNELS) for k in range(CHANNELS)]


def phasor_table(upper=None):
    sigma = wavenumbers()
    table = [0] * 2048
    for j in range(32):
        for k in range(CHANNELS):
            angle = -2 * math.pi * (j - 16) * TRIAL_STEP * sigma[k]
            w_i = round(PHASOR_AMPLITUDE * math.cos(angle))
            w_q = round(PHASOR_AMPLITUDE * math.sin(angle))
            word = ((w_q & 0xFFF) << 12) | (w_i & 0xFFF)
            if upper is not None:
                word |= upper.randrange(256) << 24
            table[(j // 8) * 512 + k * 8 + j % 8] = word
    return table


def clip16(value):
    return max(-32768, min(32767, round(value)))


def fringe(rng, opd, amplitude, noise):
    sigma = wavenumbers()
    row = []
    for k in range(CHANNELS):
        angle = 2 * math.pi * opd * sigma[k]
        row.append((clip16(amplitude * math.cos(angle) + rng.gauss(0, noise)),
                    clip16(amplitude * math.sin(angle) + rng.gauss(0, noise))))
    return row


def baseline_opds(telescopes):
    return [telescopes[second] - telescopes[first] for first, second in BASELINES]


def dump_words(order, dump):
    words = []
    for p in range(WORDS_PER_DUMP):
        b, k = expected_position(order, p)
        value_i, value_q = dump[b][k]
        tuser = (int(p == WORDS_PER_DUMP - 1) << 10) | (b << 6) | k
        words.append((tuser, ((value_q & 0xFFFF) << 16) | (value_i & 0xFFFF)))
    return words


class Drift:
    def __init__(self, rng, start, rate, walk):
        self.rng = rng
        self.position = list(start)
        self.rate = list(rate)
        self.walk = walk

    def step(self):
        current = list(self.position)
        for t in range(TELESCOPES):
            self.position[t] += self.rate[t] + self.rng.gauss(0, self.walk)
        return current


def scene_frames(rng, config, drift, amplitude, noise, jitter=8.0):
    frames = []
    truth = []
    for _ in range(config.frames):
        telescopes = drift.step()
        truth.append(baseline_opds(telescopes))
        dumps = []
        for _ in range(config.dumps_per_frame):
            shaken = [x + rng.gauss(0, jitter) for x in telescopes]
            opds = baseline_opds(shaken)
            dumps.append([fringe(rng, opds[b], amplitude[b], noise) for b in range(15)])
        frames.append(dumps)
    return frames, truth


def stream_of(order, frames):
    stream = [SYNC_WORD]
    for dumps in frames:
        for dump in dumps:
            stream += dump_words(order, dump)
    return stream


# LOOP TABLE

def projection_matrix(weights):
    # Weighted least squares with zero-mean telescopes. Adding a multiple of
    # the all-ones matrix makes the normal matrix invertible without moving
    # the solution, because every column of A^T W sums to zero.
    design = [[0] * TELESCOPES for _ in BASELINES]
    for b, (first, second) in enumerate(BASELINES):
        design[b][first] = -1
        design[b][second] = 1
    weight = [Fraction(w).limit_denominator(1000) for w in weights]
    normal = [[sum(weight[b] * design[b][r] * design[b][c] for b in range(15)) + 1
               for c in range(TELESCOPES)] for r in range(TELESCOPES)]
    inverse = invert(normal)
    right = [[weight[b] * design[b][r] for b in range(15)] for r in range(TELESCOPES)]
    return [[sum(inverse[t][r] * right[r][b] for r in range(TELESCOPES)) for b in range(15)]
            for t in range(TELESCOPES)]


def invert(matrix):
    size = len(matrix)
    work = [list(row) + [Fraction(int(r == c)) for c in range(size)] for r, row in enumerate(matrix)]
    for column in range(size):
        pivot = next(r for r in range(column, size) if work[r][column] != 0)
        work[column], work[pivot] = work[pivot], work[column]
        scale = work[column][column]
        work[column] = [value / scale for value in work[column]]
        for r in range(size):
            if r != column and work[r][column] != 0:
                factor = work[r][column]
                work[r] = [a - factor * b for a, b in zip(work[r], work[column])]
    return [row[size:] for row in work]


def fixed(value, fraction_bits):
    return round(value * (1 << fraction_bits))


def loop_table(matrix, gain_p, gain_r, position, rate, junk=None):
    table = [0] * LOOP_WORDS
    if junk is not None:
        table = [junk.getrandbits(32) for _ in range(LOOP_WORDS)]
    for t in range(TELESCOPES):
        for b in range(15):
            upper = table[16 * t + b] & 0xFFFF0000 if junk is not None else 0
            table[16 * t + b] = upper | (fixed(matrix[t][b], 14) & 0xFFFF)
        table[0x60 + t] = gain_p[t] & 0xFFFF
        table[0x68 + t] = gain_r[t] & 0xFFFF
        table[0x70 + t] = position[t] & 0xFFFFFFFF
        table[0x78 + t] = rate[t] & 0xFFFFFFFF
    return table


def recip(wavelength):
    return min(round((1 << 24) / wavelength), (1 << 24) - 1)


def base_config(**values):
    values.setdefault("trial_step", TRIAL_STEP)
    values.setdefault("wavelength", WAVELENGTH)
    values.setdefault("wavelength_recip", recip(WAVELENGTH))
    return Config(**values)


# THRESHOLDS

def every_frame(case):
    # Space the words so far apart that no frame can overrun.
    cycles = [100 * i for i in range(len(case.stream))]
    return run(case.config, case.phasor, case.loop, case.stream, 4, cycles)


def scaled_powers(result):
    return [[b.peak_power << (2 * frame.exponent) for b in frame.baselines] for frame in result.frames]


def threshold_between(case, weak):
    powers = scaled_powers(every_frame(case))
    low = max(row[b] for row in powers for b in weak)
    high = min(row[b] for row in powers for b in range(15) if b not in weak)
    if high < 16 * low:
        raise SystemExit(f"{case.name}: weak baselines {low} too close to strong {high}")
    return math.isqrt(low * high)


# CASES

def realistic(name, seed, order, dumps, frames, gap, weak, start, rate, weights=None,
              bright=None, from_rest=False):
    rng = random.Random(seed)
    config = base_config(order=order, dumps_per_frame=dumps, frames=frames, gap=gap)
    amplitude = [rng.uniform(6000, 11000) for _ in range(15)]
    amplitude[weak] = 150.0
    if bright is not None:
        amplitude[bright] = 30000.0
    drift = Drift(rng, start, rate, 12.0)
    data, truth = scene_frames(rng, config, drift, amplitude, 1200.0)
    if weights is None:
        weights = [1.0] * 15
    matrix = projection_matrix(weights)
    gain_p = [fixed(0.5 + rng.uniform(-0.03, 0.03), 15) for _ in range(TELESCOPES)]
    gain_r = [fixed(0.1 + rng.uniform(-0.01, 0.01), 15) for _ in range(TELESCOPES)]
    mean = sum(start) / TELESCOPES
    position = [fixed(x - mean + rng.uniform(-60, 60), 8) for x in start]
    rates = [fixed(r, 8) for r in rate]
    if from_rest:
        position = rates = [0] * TELESCOPES
    case = Case(name, config, phasor_table(), loop_table(matrix, gain_p, gain_r, position, rates),
                stream_of(order, data))
    case.config.fringe_threshold = threshold_between(case, [weak])
    return case, truth


def workload_baseline():
    case, truth = realistic("workload_baseline", 1, 0, 16, 3, 0, weak=11,
                            start=[0, 450, -700, 1200, 1900, -300],
                            rate=[40, -25, 60, -10, -50, 30], bright=3, from_rest=True)
    return case, truth, ("Baseline-major order, 16 dumps a frame, three frames back to back, "
                         "the shortest frame at two lanes. "
                         "Baseline 11 is weak and has no fringe, baseline 3 is bright enough "
                         "to clip some inputs and sets a block exponent of 3.")


def workload_l4():
    case, truth = realistic("workload_l4", 8, 0, 8, 3, 0, weak=9,
                            start=[100, -600, 850, -250, -4350, 500],
                            rate=[-35, 20, 50, -45, 15, -5], bright=12, from_rest=True)
    return case, truth, ("Baseline-major order, eight dumps a frame, three frames back to back, "
                         "the shortest frame at four lanes. At two lanes the second frame is an "
                         "overrun. Baseline 9 is weak and has no fringe, baseline 12 is bright "
                         "enough to clip a few inputs and sets a block exponent of 3, and "
                         "baselines 3 and 10 peak at trials 5 and 3, inside lane 0 at four lanes.")


def workload_channel():
    weights = [1.0] * 15
    weights[7] = 0.05
    case, truth = realistic("workload_channel", 2, 1, 16, 3, 0, weak=7,
                            start=[-900, 300, 1100, -200, 600, 1500],
                            rate=[-30, 45, -20, 35, 10, -55], weights=weights)
    return case, truth, ("Channel-major order, 16 dumps a frame, three frames back to back. "
                         "Baseline 7 is weak and weighted down in the projection, and the "
                         "loop starts from a nonzero state.")


def overrun():
    case, truth = realistic("overrun", 3, 0, 7, 5, 955, weak=12,
                            start=[200, -350, 800, 1300, -600, 100],
                            rate=[20, 15, -35, 25, -10, 40])
    return case, truth, ("Seven dumps a frame and 955 idle cycles after each frame, so frames "
                         "are 7,675 cycles apart. At four lanes every second frame is an "
                         "overrun, at two lanes two frames of every three.")


def order_error():
    rng = random.Random(5)
    config = base_config(order=0, dumps_per_frame=2, frames=8, gap=15360 - 2 * WORDS_PER_DUMP)
    amplitude = [rng.uniform(6000, 11000) for _ in range(15)]
    amplitude[8] = 150.0
    drift = Drift(rng, [100, 900, -500, 400, -1000, 1300], [25, -30, 15, 0, 35, -20], 12.0)
    data, truth = scene_frames(rng, config, drift, amplitude, 1200.0)
    stream = stream_of(0, data)
    frame_words = 2 * WORDS_PER_DUMP

    def patch(frame, dump, p, baseline=None, channel=None, dump_end=None):
        index = 1 + frame * frame_words + dump * WORDS_PER_DUMP + p
        tuser, tdata = stream[index]
        old_end, old_baseline, old_channel = tuser >> 10, (tuser >> 6) & 15, tuser & 63
        tuser = ((old_end if dump_end is None else dump_end) << 10) \
            | ((old_baseline if baseline is None else baseline) << 6) \
            | (old_channel if channel is None else channel)
        stream[index] = (tuser, tdata)

    patch(1, 1, 300, channel=(300 % 64 + 1) % 64)
    patch(3, 1, 500, dump_end=1)
    patch(5, 0, 959, dump_end=0)
    patch(6, 0, 0, baseline=1)
    matrix = projection_matrix([1.0] * 15)
    case = Case("order_error", config, phasor_table(),
                loop_table(matrix, [fixed(0.5, 15)] * 6, [fixed(0.1, 15)] * 6, [0] * 6, [0] * 6),
                stream)
    case.config.fringe_threshold = threshold_between(case, [8])
    return case, truth, (
        "Two dumps a frame with order errors: frame 1 has a wrong channel in its second dump, "
        "frame 3 an early dump_end in its second dump, frame 5 no dump_end on its first dump, "
        "and frame 6 a wrong baseline on its first word. The dump after that error starts a "
        "frame that ends with the first dump of frame 7, and the second dump of frame 7 is "
        "left as an unfinished frame. Frames are 15,360 cycles apart, so none overruns.")


def fringe_edge():
    rng = random.Random(6)
    edge, steady, zero, weak = 6, 9, 5, 12
    config = base_config(order=1, dumps_per_frame=4, frames=4, gap=15360 - 4 * WORDS_PER_DUMP)
    drift = Drift(rng, [0, 600, -400, 100, 900, -800], [15, -10, 20, 5, -15, 10], 8.0)
    amplitude = [rng.uniform(3500, 5000) for _ in range(15)]
    steady_rows = [fringe(rng, 500.0, 800.0, 300.0) for _ in range(config.dumps_per_frame)]

    # Edge sums per frame: (channel, component, sum) with component 0 for I
    targets = [
        [(20, 0, 32767), (21, 1, -32768)],
        [(20, 0, 32768)],
        [(21, 1, -65537)],
        [(20, 0, -32769), (22, 0, 65535)],
    ]
    designed_exponent = [0, 1, 2, 1]

    frames = []
    truth = []
    for f in range(config.frames):
        telescopes = drift.step()
        opds = baseline_opds(telescopes)
        opds[steady] = 500.0
        opds[zero] = None
        opds[weak] = None
        truth.append(opds)
        dumps = []
        for d in range(config.dumps_per_frame):
            rows = []
            for b in range(15):
                if b == zero:
                    rows.append([(0, 0)] * CHANNELS)
                elif b == weak:
                    rows.append([(clip16(rng.gauss(0, 300)), clip16(rng.gauss(0, 300)))
                                 for _ in range(CHANNELS)])
                elif b == steady:
                    rows.append(list(steady_rows[d]))
                else:
                    rows.append(fringe(rng, opds[b] + rng.gauss(0, 8), amplitude[b], 400.0))
            for channel, component, total in targets[f]:
                share = total // 4 + (1 if d < total % 4 else 0)
                pair = list(rows[edge][channel])
                pair[component] = share
                rows[edge][channel] = tuple(pair)
            dumps.append(rows)
        frames.append(dumps)

    # The -2.0 coefficient drives z[4] into saturation from the saturated
    # prediction of baseline 12.
    matrix = projection_matrix([1.0] * 15)
    matrix[4][weak] = -2
    gain_p = [0x4000, 0x3000, 0x5000, 0x2000, -0x8000, 0x7FFF]
    gain_r = [0x0CCD, 0x0800, 0x1000, 0x7FFF, -0x8000, 0x0400]
    position = [fixed(-100, 8), fixed(500, 8), fixed(-450, 8), fixed(60, 8), -0x7FFFF000, 0x7FFFFF00]
    rate = [fixed(2.5, 8), fixed(-1, 8), 0, fixed(4, 8), -0x2000, 0x1000]
    junk = random.Random(61)
    case = Case("fringe_edge", config, phasor_table(upper=junk),
                loop_table(matrix, gain_p, gain_r, position, rate, junk=junk),
                stream_of(1, frames))

    # The threshold equals the steady baseline's smallest scaled power, so
    # that frame sits exactly on the boundary and still has a fringe.
    result = every_frame(case)
    exponents = [frame.exponent for frame in result.frames]
    if exponents != designed_exponent:
        raise SystemExit(f"fringe_edge: exponents {exponents}, designed {designed_exponent}")
    steady_power = [frame.baselines[steady].peak_power for frame in result.frames]
    threshold = min(p << (2 * e) for p, e in zip(steady_power, exponents))
    for p, e in zip(steady_power, exponents):
        if e and not (p << e) < threshold:
            raise SystemExit("fringe_edge: a 2^e scale would not flip the steady baseline")
    for row in scaled_powers(result):
        for b in range(15):
            if (row[b] < threshold) != (b in (zero, weak)):
                raise SystemExit(f"fringe_edge: baseline {b} on the wrong side of the threshold")
    case.config.fringe_threshold = threshold
    return case, truth, (
        "Four dumps a frame in channel-major order, frames 15,360 cycles apart. Baseline 6 "
        "carries designed sums that set block exponents 0, 1, 2 and 1 (32,767 and -32,768, "
        "then 32,768, then -65,537, then -32,769 and 65,535). Baseline 9 repeats the same "
        "data every frame and its smallest P[j*] x 4^e is the threshold itself. Baseline 5 "
        "is all zero and baseline 12 noise, so both enter as predictions. Telescopes 4 and "
        "5 start at the ends of the state range, and P[4][12] is -2.0, so the prediction, "
        "projection, innovation, position and correction saturate. Phasor bits 31:24, matrix bits 31:16 "
        "and the unused loop words hold random data that the block must ignore.")


def offset_start():
    case, truth = realistic("offset_start", 7, 0, 4, 3, 15360 - 4 * WORDS_PER_DUMP, weak=0,
                            start=[300, -500, 900, -1100, 200, 600],
                            rate=[15, -20, 35, -5, 25, -45])
    start = [210000, 235000, 190000, 250000, 220000, 205000]
    for t in range(TELESCOPES):
        case.loop[0x70 + t] = fixed(start[t], 8) & 0xFFFFFFFF
    return case, truth, ("Baseline-major order, four dumps a frame, frames 15,360 cycles apart. "
                         "The loop starts about 200,000 OPD units away from the scene on every "
                         "telescope, so every correction is negative. Baseline 0 is weak and "
                         "enters as the prediction of telescopes 0 and 1, which move with their "
                         "rates from frame to frame.")


def find_tie(table):
    values = [-32768, -32767, 32767, -16384, 16384, -24576, 24576, 0]
    for k in range(CHANNELS):
        for value_i in values:
            for value_q in values:
                powers = []
                for j in range(32):
                    word = table[(j // 8) * 512 + k * 8 + j % 8]
                    w_i, w_q = signed(word, 12), signed(word >> 12, 12)
                    powers.append(power(value_i * w_i - value_q * w_q, value_i * w_q + value_q * w_i))
                best = max(powers)
                winners = [j for j in range(32) if powers[j] == best]
                distances = sorted(abs(j - 16) for j in winners)
                if 16 not in winners and len(winners) > 1 and distances[0] == distances[1]:
                    return k, value_i, value_q, winners
    raise SystemExit("short: no channel gives a tie at equal distance from trial 16")


def short():
    rng = random.Random(4)
    zero, tie = 10, 2
    config = base_config(order=0, dumps_per_frame=1, frames=17, gap=0, fringe_threshold=0)
    table = phasor_table()
    channel, value_i, value_q, winners = find_tie(table)
    amplitude = [rng.uniform(9000, 14000) for _ in range(15)]
    drift = Drift(rng, [300, -200, 700, 1000, -500, 0], [10, -15, 5, 20, -10, 0], 10.0)
    data, truth = scene_frames(rng, config, drift, amplitude, 1500.0)
    for dumps, opds in zip(data, truth):
        for rows in dumps:
            rows[zero] = [(0, 0)] * CHANNELS
            rows[tie] = [(0, 0)] * CHANNELS
            rows[tie][channel] = (value_i, value_q)
        opds[zero] = None
        opds[tie] = None
    matrix = projection_matrix([1.0] * 15)
    case = Case("short", config, table,
                loop_table(matrix, [fixed(0.5, 15)] * 6, [fixed(0.1, 15)] * 6, [0] * 6, [0] * 6),
                stream_of(0, data))
    return case, truth, (
        f"One dump a frame, 17 frames back to back, so at four lanes only every eighth "
        f"frame is accepted. FRINGE_THRESHOLD is 0, so every baseline has a fringe. "
        f"Baseline 10 is all zero and must give j* = 16 and phase 0. Baseline 2 has one "
        f"nonzero word, ({value_i}, {value_q}) at channel {channel}, whose powers tie at "
        f"trials {', '.join(map(str, winners))}.")


CASES = {
    "workload_baseline": workload_baseline,
    "workload_l4": workload_l4,
    "workload_channel": workload_channel,
    "fringe_edge": fringe_edge,
    "overrun": overrun,
    "short": short,
    "order_error": order_error,
    "offset_start": offset_start,
}


# NOTES AND SUMMARY

def frame_table(frame, truth, config):
    frame_words = config.dumps_per_frame * WORDS_PER_DUMP
    nominal = (frame.end_word - 1) // frame_words
    lines = [f"frame {frame.frame} (ends stream frame {nominal}, cycle {frame.end_cycle}), "
             f"exponent {frame.exponent}, NOFRINGE {frame.nofringe:04x}",
             "  b  tel  true OPD  j*   P[j*]        P x 4^e      phase   group  fine      "
             "fringe  value"]
    for b, result in enumerate(frame.baselines):
        opd = truth[nominal][b]
        opd_text = "-" if opd is None else f"{opd:.0f}"
        first, second = BASELINES[b]
        lines.append(f"  {b:<2} {first},{second}  {opd_text:>8}  {result.peak:<3}  {result.peak_power:<11}  "
                     f"{result.peak_power << (2 * frame.exponent):<11}  {result.phase:>6}  "
                     f"{result.group_delay:>6}  {result.fine:>8}  {'no' if result.nofringe else 'yes':<6}  "
                     f"{result.value}")
    lines.append("  corrections " + " ".join(str(c) for c in frame.corrections))
    return lines


def notes(case, truth, purpose, results):
    config = case.config
    lines = [case.name, "", purpose, "",
             f"ORDER {config.order}, DUMPS_PER_FRAME {config.dumps_per_frame}, "
             f"TRIAL_STEP {config.trial_step}, WAVELENGTH {config.wavelength}, "
             f"WAVELENGTH_RECIP {config.wavelength_recip}, FRINGE_THRESHOLD {config.fringe_threshold}, "
             f"FRAMES {config.frames}, GAP {config.gap}", ""]
    for lanes, result in results.items():
        lines.append(f"{lanes} lanes: {len(result.frames)} frames accepted, {result.overruns} overruns, "
                     f"{result.order_errors} order errors")
        lines.append("")
        for frame in result.frames:
            lines += frame_table(frame, truth, config)
            lines.append("")
    return "\n".join(lines)


def summary(case, results, folder):
    size = sum(path.stat().st_size for path in folder.iterdir())
    parts = []
    for lanes, result in results.items():
        accepted = ",".join(str(frame.frame) for frame in result.frames)
        exponents = ",".join(str(frame.exponent) for frame in result.frames)
        parts.append(f"l{lanes} frames [{accepted}] exponents [{exponents}] overruns {result.overruns}")
    print(f"{case.name:<18} {len(case.stream):>6} words {size / 1e3:7.0f} kB  " + "  ".join(parts))
    hits = results[4].hits + results[2].hits
    print(" " * 19 + ", ".join(f"{name} {count}" for name, count in sorted(hits.items())))
    return size


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent)
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    unknown = set(arguments.names) - set(CASES)
    if unknown:
        parser.error(f"unknown case {', '.join(sorted(unknown))}")
    total = 0
    for name in arguments.names or CASES:
        case, truth, purpose = CASES[name]()
        results = {lanes: run(case.config, case.phasor, case.loop, case.stream, lanes) for lanes in (4, 2)}
        folder = arguments.out / name
        write_case(folder, case, results)
        (folder / "notes.txt").write_text(notes(case, truth, purpose, results) + "\n")
        reread = read_case(folder)
        if reread.stream != case.stream or reread.config != case.config:
            raise SystemExit(f"{name}: files do not read back")
        total += summary(case, results, folder)
    print(f"total {total / 1e6:.2f} MB")


if __name__ == "__main__":
    main()
