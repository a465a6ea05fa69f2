#!/usr/bin/env python3
"""Write the cases of the period unit's comparison bench from the reference model.

Each case is one autocorrelation R(0..64) with fall_frac and an arm length, and the model's has_period,
period field and module count. The sides come from the lines of centred square symbols with 5 to 10 px
modules at 20, 30, 45 and 60 degrees, from the short-period symbols of tests/cases/short_period_drawing.py
(its table and every fourth symbol of its two families), from a seeded sample of symbols, and from seeded random R arrays
that reach the corners of the rule: plateaus over the threshold, values on it, and sums near 25 bits.
The file is written into the bench's build folder at every run and is not kept.
"""

import argparse
import math
import random
import sys
from multiprocessing import Pool
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY))
sys.path.insert(0, str(REPOSITORY / "tests" / "unit"))

from model.config import FrameConfig  # noqa: E402
from model.frame import run_frame  # noqa: E402
from model.pattern import raster_order  # noqa: E402
from model.verifier import MAX_LAG, SQUARE_SIZES, autocorrelation, find_period, module_count  # noqa: E402

from size_sweep import centred_pattern, pos_shift_for  # noqa: E402
from tests.cases.short_period_drawing import table_symbols, two_pixel_family, untilted_family  # noqa: E402
from swing_sample import sample_symbol  # noqa: E402
from swing_sample import pos_shift_for as sample_pos_shift  # noqa: E402

R_LIMIT = 512 * 255 * 255


def expected(correlation, fall_frac, length):
    period = find_period(correlation, fall_frac)
    if period is None:
        return (fall_frac, length, 0, 0, 0, correlation)
    return (fall_frac, length, 1, period.q4, min(module_count(length, period), 4095), correlation)


def frame_sides(pattern, pos_shift, solid_frac=11, ordered=False):
    config = FrameConfig(solid_frac=solid_frac, pos_shift=pos_shift)
    result = run_frame(config, pattern.edges() if ordered else raster_order(pattern.edges()))
    cases = []
    for line, histogram in enumerate(result.histograms):
        if any(histogram):
            segment = result.segments[line]
            length = segment.length if segment.present else 0
            cases.append(expected(autocorrelation(histogram), config.fall_frac, length))
    return cases


def sweep_job(job):
    size, module, angle = job
    return frame_sides(centred_pattern(size, module, angle), pos_shift_for(size, module))


def short_job(symbol):
    return frame_sides(symbol, symbol.pos_shift, solid_frac=12, ordered=True)


def sample_job(seed):
    pattern = sample_symbol(seed)
    return frame_sides(pattern, sample_pos_shift(pattern))


def random_case(generator, kind):
    scale = generator.choice((20, 100, 1000, R_LIMIT))
    if kind == 0:
        rest = [generator.randrange(scale + 1) for _ in range(MAX_LAG)]
    elif kind == 1:
        rest = [generator.choice((0, scale // 2 - 1, scale // 2, scale // 2 + 1, scale)) for _ in range(MAX_LAG)]
    elif kind == 2:
        period = generator.uniform(2, 40)
        rest = [int(scale * max(0.0, math.cos(2 * math.pi * lag / period)) * generator.uniform(0.6, 1.0))
                for lag in range(1, MAX_LAG + 1)]
    else:
        rest = [scale if generator.random() < 0.5 else generator.randrange(scale // 3 + 1) for _ in range(MAX_LAG)]
    fall_frac = generator.choice((8, 8, 1, 6, 10, 12, 15))
    return expected([scale] + rest, fall_frac, generator.randrange(1024))


def main():
    parser = argparse.ArgumentParser(description="Write the period unit's comparison cases")
    parser.add_argument("out", help="file to write")
    parser.add_argument("--samples", type=int, default=400, help="sample symbols from seed 1000")
    parser.add_argument("--random", type=int, default=4000, help="random R arrays")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    sweep = [(size, module, angle) for module in (5, 6, 7, 8, 9, 10) for angle in (20, 30, 45, 60)
             for size in SQUARE_SIZES]
    with Pool(arguments.jobs) as pool:
        cases = [case for sides in pool.map(sweep_job, sweep) for case in sides]
        print(f"period sides: {len(cases)} sides of {len(sweep)} centred thin symbols")
        before = len(cases)
        short = table_symbols() + (untilted_family() + two_pixel_family())[::4]
        cases += [case for sides in pool.map(short_job, short) for case in sides]
        print(f"period sides: {len(cases) - before} sides of {len(short)} short-period symbols")
        before = len(cases)
        cases += [case for sides in pool.map(sample_job, range(1000, 1000 + arguments.samples)) for case in sides]
        print(f"period sides: {len(cases) - before} sides of {arguments.samples} sample symbols")
    generator = random.Random(7)
    cases += [random_case(generator, index % 4) for index in range(arguments.random)]
    print(f"period sides: {arguments.random} random R arrays, {len(cases)} cases in all")

    with open(arguments.out, "w") as out:
        out.write(f"{len(cases)}\n")
        for fall_frac, length, has_period, period, count, correlation in cases:
            out.write(f"{fall_frac} {length} {has_period} {period} {count} {' '.join(map(str, correlation))}\n")


if __name__ == "__main__":
    main()
