"""Bit-accurate reference model of fringe_tracker.

Run from the project root:

    python3 -m model.selftest                   hand-computed values
    python3 -m model.selftest tests/cases/*/    also recompute every case
    python3 tests/cases/make_cases.py           regenerate the cases

From Python:

    from model import read_case, run
    case = read_case("tests/cases/short")
    result = run(case.config, case.phasor, case.loop, case.stream, lanes=4)
    result.frames[0].corrections, result.overruns, result.loop

``run`` takes the stream as (tuser, tdata) pairs. Unless a cycle is given for
every word, the words are timed as the testbench sends a case: one word a
cycle, GAP idle cycles after every DUMPS_PER_FRAME x 960 words that follow the
synchronization word. ``m_axis_tready`` is taken as always high, so every
accepted frame leaves one packet. The model raises ``InvariantError`` when a
width that the specification guarantees is exceeded.
"""

from .casefiles import Case, read_case, write_case
from .fringe_tracker import (BASELINES, Config, FringeTracker, InvariantError, Result,
                             cordic, exponent_of, magnitude, peak_trial, run, saturate,
                             stream_cycles, unwrap)
