import math
import sys
from collections import Counter
from pathlib import Path

from .casefiles import LANE_FILES, read_case, read_hex
from .fringe_tracker import (LOOP_WORDS, WORDS_PER_DUMP, BaselineResult, Config, FrameResult,
                             cordic, exponent_of, expected_position, loop_update, magnitude,
                             peak_trial, run, saturate, unwrap)

checks = []


def check(function):
    checks.append(function)
    return function


def expect(name, got, wanted):
    if got != wanted:
        raise AssertionError(f"{name}: got {got!r}, expected {wanted!r}")


# CORDIC

@check
def cordic_hand_values():
    # Magnitude-1 vectors keep y at -1 or +1 after the first step, so every
    # later angle is subtracted or added whole: 8192 - 9990 and 8192 + 9990.
    expect("cordic(0, 0)", cordic(0, 0), 0)
    expect("cordic(1, 0)", cordic(1, 0), -1798)
    expect("cordic(0, 1)", cordic(0, 1), 0x4706)
    expect("cordic(-1, 0)", cordic(-1, 0), 0x8000 - 1798)


@check
def cordic_large_vectors():
    expect("cordic(2^33, 0)", cordic(1 << 33, 0), 0)
    expect("cordic(0, 2^33)", cordic(0, 1 << 33), 0x4000)
    expect("cordic(-2^33, 0)", cordic(-(1 << 33), 0), -0x8000)
    expect("cordic(2^33, 2^33)", cordic(1 << 33, 1 << 33), 0x2000 - 2)
    expect("cordic(-2^34, -2^34)", cordic(-(1 << 34), -(1 << 34)), -0x6000 - 2)


@check
def cordic_against_atan2():
    worst = 0
    for step in range(1024):
        angle = 2 * math.pi * step / 1024
        phase = cordic(round((1 << 30) * math.cos(angle)), round((1 << 30) * math.sin(angle)))
        error = (phase - step * 64 + 0x8000) % 0x10000 - 0x8000
        worst = max(worst, abs(error))
    if worst > 2:
        raise AssertionError(f"CORDIC error {worst} LSB against atan2, limit 2")


# BLOCK EXPONENT AND SATURATION

@check
def block_exponent_edges():
    cases = {0: 0, 32767: 0, 32768: 1, -32768: 0, -32769: 1, 65535: 1, 65536: 2,
             -65536: 1, -65537: 2, (1 << 21) - 1: 6, -(1 << 21): 6, -1: 0}
    for value, wanted in cases.items():
        expect(f"exponent of {value}", exponent_of(magnitude(value)), wanted)
    expect("exponent of OR", exponent_of(magnitude(-32768) | magnitude(16384)), 0)


@check
def saturation():
    expect("sat16(40000)", saturate(40000, 16), 32767)
    expect("sat16(-40000)", saturate(-40000, 16), -32768)
    expect("sat24(2^23)", saturate(1 << 23, 24), (1 << 23) - 1)
    expect("sat24(-2^23 - 1)", saturate(-(1 << 23) - 1, 24), -(1 << 23))
    expect("sat32(2^31 - 1)", saturate((1 << 31) - 1, 32), (1 << 31) - 1)
    expect("sat32(-2^32)", saturate(-(1 << 32), 32), -(1 << 31))


# ESTIMATOR

@check
def peak_ties():
    expect("equal powers", peak_trial([7] * 32), 16)
    powers = [0] * 32
    powers[10] = powers[22] = 5
    expect("tie 10 and 22", peak_trial(powers), 10)
    powers[13] = powers[21] = 5
    expect("tie 10, 13, 21, 22", peak_trial(powers), 13)
    powers = [0] * 32
    powers[0] = powers[31] = 9
    expect("tie 0 and 31", peak_trial(powers), 31)
    powers[16] = 9
    expect("tie with trial 16", peak_trial(powers), 16)


@check
def unwrap_hand_values():
    config = Config(trial_step=400, wavelength=1000, wavelength_recip=16777)
    expect("j 19, quarter turn", unwrap(19, 0x4000, config), (1200, 250, 1, 1250))
    expect("j 13, minus quarter turn", unwrap(13, -0x4000, config), (-1200, -250, -1, -1250))
    expect("phase 1 rounds down", unwrap(16, 1, config), (0, 0, 0, 0))
    expect("phase -1 rounds down", unwrap(16, -1, config), (0, -1, 0, -1))
    expect("half turn", unwrap(16, -0x8000, config), (0, -500, 0, -500))
    mismatched = Config(trial_step=60000, wavelength=60000, wavelength_recip=(1 << 24) - 1)
    expect("inconsistent reciprocal saturates", unwrap(31, 0, mismatched)[3], (1 << 23) - 1)


# LOOP UPDATE

def baseline(b, value, nofringe=False):
    return BaselineResult(b, [], 16, 0, (0, 0), 0, 0, 0, 0, value, nofringe, value)


@check
def loop_update_hand_values():
    loop = [0] * LOOP_WORDS
    loop[16 * 1 + 0] = 0xABCD4000          # P[1][0] = 1.0, upper half ignored
    loop[0x61] = 0x4000                    # Kp[1] = 0.5
    loop[0x69] = 3277                      # Kr[1] = 0.1
    loop[0x71] = 50 << 8
    loop[0x79] = 1 << 8
    loop[0x72] = 0x7FFFFF00
    loop[0x7A] = 0x00001000
    loop[0x75] = (-0x7FFFF000) & 0xFFFFFFFF
    loop[0x7D] = (-0x2000) & 0xFFFFFFFF
    baselines = [baseline(b, 0) for b in range(15)]
    baselines[0] = baseline(0, 100)
    baselines[5] = baseline(5, 0, True)    # telescopes 1, 2
    baselines[11] = baseline(11, 0, True)  # telescopes 2, 5
    frame = FrameResult(0, 0, 0, 0, baselines, [], [], [], [], [], 0, [])
    hits = Counter()
    loop_update(frame, baselines, loop, hits)

    # pp[1] = 13056, z[1] = 100, innovation 12544
    expect("predicted", frame.predicted[:3], [0, 13056, 0x7FFFFFFF])
    expect("predicted telescope 5", frame.predicted[5], -(1 << 31))
    expect("projected", frame.projected[1], 100)
    expect("position", frame.position[1], 13056 + 6272)
    expect("rate", frame.rate[1], 256 + 1254)
    expect("correction", frame.corrections[1], -75)
    expect("prediction for baseline 5", baselines[5].value, (0x7FFFFFFF >> 8) - 51)
    expect("prediction for baseline 11", baselines[11].value, -(1 << 23))
    expect("value word 11", loop[0x8B], 0x01800000)
    expect("value word 0", loop[0x80], 100)
    expect("nofringe", frame.nofringe, (1 << 5) | (1 << 11))
    expect("state word", loop[0x71], 19328)
    expect("saturation count", hits["predicted baseline saturated"], 1)


# STREAM, ORDER AND OVERRUN

def dump_words(order, errors=()):
    words = []
    for p in range(WORDS_PER_DUMP):
        b, k = expected_position(order, p)
        dump_end = int(p == WORDS_PER_DUMP - 1)
        if p in errors:
            b, k, dump_end = errors[p]
        words.append(((dump_end << 10) | (b << 6) | k, 0x00010001))
    return words


def accepted(result):
    return [frame.frame for frame in result.frames]


@check
def overrun_rule():
    loop = [0] * LOOP_WORDS
    phasor = [0] * 2048
    config = Config(dumps_per_frame=7, frames=5, gap=955)
    stream = [((1 << 10) | (14 << 6) | 63, 0)]
    for _ in range(config.frames * config.dumps_per_frame):
        stream += dump_words(0)
    four = run(config, phasor, loop, stream, lanes=4)
    two = run(config, phasor, loop, stream, lanes=2)
    expect("accepted at four lanes", accepted(four), [0, 2, 4])
    expect("overruns at four lanes", four.overruns, 2)
    expect("accepted at two lanes", accepted(two), [0, 3])
    expect("overruns at two lanes", two.overruns, 3)

    config = Config(dumps_per_frame=8, frames=3, gap=0)
    stream = stream[:1] + dump_words(0) * 24
    expect("back to back at four lanes", accepted(run(config, phasor, loop, stream, 4)), [0, 1, 2])


@check
def order_errors_and_resync():
    loop = [0] * LOOP_WORDS
    phasor = [0] * 2048
    config = Config(order=1, dumps_per_frame=1, frames=6)
    stream = [(0, 0), ((1 << 10) | (14 << 6) | 63, 0)]
    stream += dump_words(1)
    stream += dump_words(1, {500: (500 % 15, 500 // 15, 1)})   # early dump_end
    stream += dump_words(1)
    stream += dump_words(1, {959: (14, 63, 0)})                 # missing dump_end
    stream += dump_words(1)
    stream += dump_words(1, {0: (1, 0, 0)})
    cycles = [20 * i for i in range(len(stream))]
    result = run(config, phasor, loop, stream, lanes=4, cycles=cycles)
    expect("accepted", accepted(result), [0, 1])
    expect("order errors", result.order_errors, 4)


# CASES

def compare_case(folder):
    case = read_case(folder)
    for lanes, name in LANE_FILES.items():
        wanted = read_hex(Path(folder) / name)
        got = run(case.config, case.phasor, case.loop, case.stream, lanes).expected_words()
        if len(got) != len(wanted):
            raise AssertionError(f"{folder}/{name}: {len(wanted)} words, model gives {len(got)}")
        for index, (a, b) in enumerate(zip(got, wanted)):
            if a != b:
                raise AssertionError(f"{folder}/{name}: word {index} is {b:08x}, model gives {a:08x}")


def main(arguments):
    tests = [(function.__name__, function) for function in checks]
    tests += [(f"case {folder}", lambda folder=folder: compare_case(folder)) for folder in arguments]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
        else:
            print(f"ok   {name}")
    print(f"selftest: {len(tests)} checks, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
