#!/usr/bin/env python3
# Sizes of centred square symbols through the whole model

import argparse
import math
import sys
from multiprocessing import Pool
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
sys.path.insert(0, str(Path(__file__).resolve().parent))

from model.config import FrameConfig  # noqa: E402
from model.frame import run_frame  # noqa: E402
from model.pattern import FinderPattern, raster_order  # noqa: E402
from model.verifier import SQUARE_SIZES, Verifier  # noqa: E402

from helpers import corner_candidates  # noqa: E402
from swing_sample import SwingVerifier  # noqa: E402

CENTRE = 2048


def centred_pattern(size, module, angle):
    """Return a square symbol whose middle lies on the reset centre."""
    phi = math.radians(angle)
    right = (math.cos(phi), -math.sin(phi))
    up = (-math.sin(phi), -math.cos(phi))
    side = size * module
    corner = (CENTRE - side * (right[0] + up[0]) / 2, CENTRE - side * (right[1] + up[1]) / 2)
    return FinderPattern(size, size, module, angle, corner)


def pos_shift_for(size, module):
    """Return the smallest position shift whose 512 bins hold the symbol's sides with some margin."""
    shift = 0
    while size * module * 0.75 + 4 >= (256 << shift):
        shift += 1
    return shift


def judge(job):
    """Return (job, right, sizes): right when a candidate at the corner has the size and none has another."""
    size, module, angle, settings, swing = job
    pattern = centred_pattern(size, module, angle)
    config = FrameConfig(pos_shift=pos_shift_for(size, module), **settings)
    verifier_class = Verifier
    if swing is not None:
        SwingVerifier.numerator = swing
        verifier_class = SwingVerifier
    result = run_frame(config, raster_order(pattern.edges()), verifier_class=verifier_class)
    corner = (round(pattern.corner[0]), round(pattern.corner[1]))
    sizes = [(candidate.rows, candidate.cols, candidate.period_a, candidate.period_b)
             for candidate in corner_candidates(result, corner) if candidate.size_valid]
    right = bool(sizes) and all((rows, cols) == (size, size) for rows, cols, _, _ in sizes)
    return job, right, sizes


def main():
    parser = argparse.ArgumentParser(description="Size centred square symbols of every legal size")
    parser.add_argument("--modules", default="2,3,5,6,7,8", help="module sizes in pixels")
    parser.add_argument("--angles", default="0", help="tilts in degrees")
    parser.add_argument("--solid-frac", type=int, default=12)
    parser.add_argument("--floor", type=int, default=16)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--misses", action="store_true", help="list every symbol that is not sized right")
    parser.add_argument("--swing", type=int,
                        help="a single search with this swing in sixteenths of R(0) instead of the period rule")
    arguments = parser.parse_args()
    settings = {"solid_frac": arguments.solid_frac, "floor": arguments.floor}
    modules = [float(value) for value in arguments.modules.split(",")]
    angles = [float(value) for value in arguments.angles.split(",")]
    jobs = [(size, module, angle, settings, arguments.swing)
            for module in modules for angle in angles for size in SQUARE_SIZES]
    print(f"sizing {len(jobs)} symbols: modules {arguments.modules} px, tilts {arguments.angles}, "
          f"solid_frac {arguments.solid_frac}, floor {arguments.floor}, centre ({CENTRE}, {CENTRE}), swing "
          f"{'of the period rule' if arguments.swing is None else f'{arguments.swing}/16 R(0) in one search'}")
    with Pool(arguments.jobs) as pool:
        results = pool.map(judge, jobs)
    total = 0
    for module in modules:
        right = sum(1 for (_, job_module, _, _, _), ok, _ in results if ok and job_module == module)
        count = sum(1 for (_, job_module, _, _, _), _, _ in results if job_module == module)
        total += right
        print(f"  {module:g} px modules: {right} of {count} sized right")
    print(f"sized right: {total} of {len(results)}")
    if arguments.misses:
        for (size, module, angle, _, _), ok, sizes in results:
            if not ok:
                print(f"  miss {size}x{size}, {module:g} px at {angle:g} degrees: {sizes or 'no size'}")


if __name__ == "__main__":
    main()
