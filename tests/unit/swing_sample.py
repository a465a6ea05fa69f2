#!/usr/bin/env python3
# Sizes of a seeded sample of centred symbols under the period rule and under a single search with one swing

import argparse
import math
import random
import sys
from collections import Counter
from multiprocessing import Pool
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
sys.path.insert(0, str(Path(__file__).resolve().parent))

from model.config import FrameConfig  # noqa: E402
from model.frame import run_frame  # noqa: E402
from model.pattern import FinderPattern, raster_order  # noqa: E402
from model.verifier import SYMBOL_SIZES, Verifier, autocorrelation, first_peak, refine_period  # noqa: E402

from helpers import LargestLagVerifier, corner_candidates  # noqa: E402

CENTRE = 2048
LARGEST_SIDE = 1900


class SwingVerifier(Verifier):
    """One search with a swing of (R(0) * numerator) >> 4 in place of the rule's two searches."""
    numerator = 3

    def period(self, line):
        if line is None:
            return None
        correlation = autocorrelation(self.histograms[line])
        threshold = (correlation[0] * self.config.fall_frac) >> 4
        lag = first_peak(correlation, threshold, (correlation[0] * self.numerator) >> 4)
        return None if lag is None else refine_period(correlation, threshold, lag)


def sample_symbol(seed):
    """One symbol of any legal size, 1.5 to 10 px modules, untilted (up to 4 degrees off an axis) or tilted,
    its middle within a pixel of the centre, with a hit every pixel along each edge and a quarter of them doubled."""
    generator = random.Random(seed)
    rows, cols = generator.choice(SYMBOL_SIZES)
    module = round(generator.uniform(1.5, 10), 2)
    if generator.random() < 0.3:
        angle = generator.choice((0, 90, 180, 270)) + generator.uniform(-4, 4)
    else:
        angle = generator.uniform(0, 360)
    thickness = 2 if generator.random() < 0.25 else 1
    phi = math.radians(angle)
    right = (math.cos(phi), -math.sin(phi))
    up = (-math.sin(phi), -math.cos(phi))
    width, height = cols * module, rows * module
    corner = (CENTRE - (width * right[0] + height * up[0]) / 2 + generator.random(),
              CENTRE - (width * right[1] + height * up[1]) / 2 + generator.random())
    return FinderPattern(rows, cols, module, angle, corner, thickness)


def pos_shift_for(pattern):
    """The smallest position shift whose 512 bins hold the symbol's longer side with some margin."""
    side = max(pattern.rows, pattern.cols) * pattern.module
    shift = 0
    while side * 0.75 + 4 >= (256 << shift):
        shift += 1
    return shift


def sized(pattern, edges, verifier_class):
    config = FrameConfig(solid_frac=11, pos_shift=pos_shift_for(pattern))
    result = run_frame(config, edges, verifier_class=verifier_class)
    corner = (round(pattern.corner[0]), round(pattern.corner[1]))
    sizes = {(c.rows, c.cols) for c in corner_candidates(result, corner) if c.size_valid}
    return bool(sizes) and sizes <= {(pattern.rows, pattern.cols), (pattern.cols, pattern.rows)}


def judge(job):
    seed, numerator = job
    pattern = sample_symbol(seed)
    if max(pattern.rows, pattern.cols) * pattern.module > LARGEST_SIDE:
        return seed, None
    edges = raster_order(pattern.edges())
    if numerator is None:
        return seed, (sized(pattern, edges, LargestLagVerifier), sized(pattern, edges, Verifier))
    SwingVerifier.numerator = numerator
    return seed, (sized(pattern, edges, SwingVerifier), sized(pattern, edges, Verifier))


def main():
    parser = argparse.ArgumentParser(description="Compare the period rule with a single search on a seeded sample")
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--first-seed", type=int, default=1000)
    parser.add_argument("--other", type=int, default=3, help="the single search's swing in sixteenths of R(0)")
    parser.add_argument("--largest-lag", action="store_true",
                        help="compare with the rule that reads each peak at its first largest lag, not the single search")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    if arguments.largest_lag:
        arguments.other = None
    jobs = [(seed, arguments.other) for seed in range(arguments.first_seed, arguments.first_seed + arguments.count)]
    with Pool(arguments.jobs) as pool:
        results = pool.map(judge, jobs, chunksize=8)
    tally = Counter()
    changed = []
    for seed, outcome in results:
        if outcome is None:
            tally["larger than the bins"] += 1
            continue
        other, quarter = outcome
        tally[(other, quarter)] += 1
        if other != quarter:
            changed.append((seed, quarter))
    other = ("the rule read at each peak's largest lag" if arguments.largest_lag
             else f"one search with a swing of {arguments.other}/16 R(0)")
    print(f"{arguments.count} symbols from seed {arguments.first_seed}, the period rule against {other}; "
          f"{tally['larger than the bins']} skipped as larger than {LARGEST_SIDE} px")
    print(f"  sized right by both: {tally[(True, True)]}, by neither: {tally[(False, False)]}")
    print(f"  gained (right only under the rule): {tally[(False, True)]}, lost (right only under the other): "
          f"{tally[(True, False)]}")
    for seed, quarter in changed:
        pattern = sample_symbol(seed)
        print(f"  {'gained' if quarter else 'lost  '} seed {seed}: {pattern.rows}x{pattern.cols}, "
              f"{pattern.module:g} px modules at {pattern.angle:.1f} degrees, thickness {pattern.thickness}")


if __name__ == "__main__":
    main()
