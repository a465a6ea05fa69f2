#!/usr/bin/env python3
# Dashed-side autocorrelation against the fall threshold

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
sys.path.insert(0, str(Path(__file__).resolve().parent))

from model.pattern import FinderPattern  # noqa: E402
from model.verifier import MAX_LAG, autocorrelation, find_period, signed_bin_difference  # noqa: E402

from helpers import corner_candidates, diagonal_pattern, symbol_frame  # noqa: E402

CASES = {
    "thin_p30": (FinderPattern(14, 14, 6, 30, (2000, 2100)), {}),
    "thin_m30": (FinderPattern(14, 14, 6, -30, (2000, 2100)), {}),
    "diagonal_16": (diagonal_pattern(16), {"solid_frac": 11}),
    "diagonal_24": (diagonal_pattern(24), {"solid_frac": 11}),
}


def two_bin_sums(histogram):
    """Return h[n-1] + h[n], saturated at 255."""
    return [min(histogram[n] + (histogram[n - 1] if n else 0), 255) for n in range(len(histogram))]


def threshold_walk(correlation, fall_frac):
    """Return (threshold, first fall, lags back at or above the threshold after it)."""
    threshold = (correlation[0] * fall_frac) >> 4
    fall = next((lag for lag in range(1, MAX_LAG + 1) if correlation[lag] < threshold), None)
    above = [] if fall is None else [lag for lag in range(fall + 1, MAX_LAG + 1) if correlation[lag] >= threshold]
    return threshold, fall, above


def dashed_lines(result, pattern):
    """Return the lines parallel to a candidate's arm that are not solid, with the candidate's size."""
    lines = []
    for candidate in corner_candidates(result, pattern.corner):
        for arm in (candidate.line_a, candidate.line_b):
            for line, segment in enumerate(result.segments):
                if (line not in (candidate.line_a, candidate.line_b) and segment.present
                        and abs(signed_bin_difference(segment.angle_bin, result.segments[arm].angle_bin)) <= 2
                        and not result.solid[line] and any(result.histograms[line])):
                    lines.append((line, (candidate.rows, candidate.cols)))
    return sorted(set(lines))


def show(name, pattern, settings, fall_frac, smooth, last_lag):
    result = symbol_frame(pattern, fall_frac=fall_frac, **settings)
    expected = round(2 * pattern.module)
    print(f"{name}: {pattern.rows} x {pattern.cols}, {pattern.module} px modules at {pattern.angle} degrees, "
          f"true period {expected} bins, fall_frac {fall_frac}{', two-bin sums' if smooth else ''}")
    lines = dashed_lines(result, pattern)
    if not lines:
        print("  no candidate at the corner")
    for line, size in lines:
        histogram = result.histograms[line]
        if smooth:
            histogram = two_bin_sums(histogram)
        correlation = autocorrelation(histogram)
        threshold, fall, above = threshold_walk(correlation, fall_frac)
        print(f"  line {line}: R(0) {correlation[0]}, threshold {threshold} ({16 * threshold / correlation[0]:.2f}/16), "
              f"first fall at lag {fall}, back at or above at lags {above[:8]}, period {find_period(correlation, fall_frac)}")
        if not smooth:
            print(f"    size of the candidate at the corner: {size}")
        print("    lag    " + " ".join(f"{lag:4d}" for lag in range(last_lag + 1)))
        print("    16R/R0 " + " ".join(f"{16 * correlation[lag] / correlation[0]:4.1f}" for lag in range(last_lag + 1)))
        print("    mark   " + " ".join("   +" if correlation[lag] >= threshold else "   ." for lag in range(last_lag + 1)))


def main():
    parser = argparse.ArgumentParser(description="Print R(l) of the dashed sides of the review cases")
    parser.add_argument("cases", nargs="*", help=f"any of {', '.join(CASES)} (default all)")
    parser.add_argument("--fall-frac", type=int, default=8)
    parser.add_argument("--smooth", action="store_true", help="correlate the two-bin sums instead of the bins")
    parser.add_argument("--last-lag", type=int, default=24)
    arguments = parser.parse_args()
    unknown = [name for name in arguments.cases if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")
    for name in arguments.cases or CASES:
        pattern, settings = CASES[name]
        show(name, pattern, settings, arguments.fall_frac, arguments.smooth, arguments.last_lag)


if __name__ == "__main__":
    main()
