# Shared frame builders and model variants

import math

from model import geometry
from model.config import FrameConfig
from model.frame import run_frame
from model.pattern import FinderPattern, raster_order
from model.tracker import Interval
from model.verifier import (LINES, MAX_LAG, Period, Verifier, autocorrelation, first_largest, first_peak, narrow_swing,
                            refine_period, wide_swing)


def symbol_frame(pattern, **settings):
    """Run one symbol through the model with the centre on the symbol."""
    right, up = pattern.directions()
    width = pattern.cols * pattern.module
    height = pattern.rows * pattern.module
    cx = round(pattern.corner[0] + (width * right[0] + height * up[0]) / 2)
    cy = round(pattern.corner[1] + (width * right[1] + height * up[1]) / 2)
    settings.setdefault("dist_shift", 1)
    settings.setdefault("gap", int(math.ceil(pattern.module)) + 2)
    classes = {name: settings.pop(name) for name in ("tracker_class", "verifier_class") if name in settings}
    config = FrameConfig(cx=cx, cy=cy, **settings)
    return run_frame(config, raster_order(pattern.edges()), **classes)


def corner_candidates(result, corner, radius=4):
    return [candidate for candidate in result.candidates
            if not candidate.empty and max(abs(candidate.corner[0] - corner[0]),
                                           abs(candidate.corner[1] - corner[1])) <= radius]


def sizes_at_corner(result, pattern):
    return {(candidate.rows, candidate.cols) for candidate in corner_candidates(result, pattern.corner)}


def square_sizes_at_corner(result, pattern):
    """Return the sizes found at the corner, with rows and cols sorted (arm order is free)."""
    return {tuple(sorted(size)) for size in sizes_at_corner(result, pattern)}


def arm_segments(result, pattern):
    """Return the longest solid segment near each solid arm's gradient bin."""
    column_bin, row_bin = pattern.arm_bins()
    best = {}
    for line in range(LINES):
        segment = result.segments[line]
        if not result.solid[line]:
            continue
        for arm, arm_bin in (("column", column_bin), ("row", row_bin)):
            if abs(((segment.angle_bin - arm_bin + 64) % geometry.ANGLE_BINS) - 64) <= 4:
                if arm not in best or segment.length > best[arm].length:
                    best[arm] = segment
    return best


def first_maximum_period(correlation):
    """Period rule of the first plan: first local maximum in lags 2 to 63, else 64."""
    for lag in range(2, MAX_LAG):
        if correlation[lag - 1] < correlation[lag] >= correlation[lag + 1]:
            return Period(1, 16 * lag)
    return Period(1, 16 * MAX_LAG)


def threshold_period(correlation, fall_frac):
    """Period with p0 found by the threshold alone: the first largest R of the first region back above it."""
    threshold = (correlation[0] * fall_frac) >> 4
    fall = next((lag for lag in range(1, MAX_LAG + 1) if correlation[lag] < threshold), None)
    start = None if fall is None else next((lag for lag in range(fall + 1, MAX_LAG + 1)
                                            if correlation[lag] >= threshold), None)
    if start is None:
        return None
    end = start
    while end < MAX_LAG and correlation[end + 1] >= threshold:
        end += 1
    return refine_period(correlation, threshold, first_largest(correlation, range(start, end + 1)))


class FirstMaximumVerifier(Verifier):
    def period(self, line):
        if line is None:
            return None
        return first_maximum_period(autocorrelation(self.histograms[line]))


class UnrefinedVerifier(Verifier):
    """Keeps the first peak lag p0 and skips the refinement through multiples."""

    def period(self, line):
        period = super().period(line)
        if period is None:
            return None
        correlation = autocorrelation(self.histograms[line])
        return Period(1, 16 * first_peak(correlation, (correlation[0] * self.config.fall_frac) >> 4,
                                    narrow_swing(correlation)))


class OneModuleVerifier(Verifier):
    """Reads the dashed-side period as one module instead of two."""

    def modules(self, arm, period):
        return (256 * self.lines[arm].length * period.multiple) // period.lag16


class RasterTracker:
    """Tracker of the first plan: a run breaks when successive matches are more than the gap apart."""

    def __init__(self):
        self.current = None
        self.last_t = None
        self.best = None

    def update(self, t, x, y, gap):
        if self.current is not None and abs(t - self.last_t) <= gap:
            interval = self.current
            if t < interval.tmin:
                interval.tmin, interval.start = t, (x, y)
            if t > interval.tmax:
                interval.tmax, interval.end = t, (x, y)
            interval.run = min(interval.run + 1, 1023)
        else:
            self.offer()
            self.current = Interval(t, t, (x, y), (x, y), 1)
        self.last_t = t

    def offer(self):
        if self.current is not None and (self.best is None or self.current.length > self.best.length):
            self.best = self.current

    def finish(self):
        self.offer()
        return self.best


def twelve_bit_offsets(x, y, cx, cy):
    """Offsets wrapped to 12-bit signed values, as in the first plan."""
    def wrap(value):
        return ((value + 2048) & 0xFFF) - 2048
    return wrap(x - cx), wrap(y - cy)


def diagonal_pattern(size):
    return FinderPattern(size, size, 10, 45.0, (2000, 2150))


def largest_lag_refine(correlation, threshold, lag):
    """Refinement that takes the first largest R of c - 1 .. c + 1 at each multiple instead of a centroid."""
    multiple = 1
    while True:
        period_q4 = (16 * lag) // multiple
        centre = (16 * lag + period_q4 + 8) >> 4
        if centre + 1 > MAX_LAG or centre - 1 <= lag:
            break
        best = first_largest(correlation, range(centre - 1, centre + 2))
        if correlation[best] < threshold:
            break
        multiple += 1
        lag = best
    return Period(multiple, 16 * lag)


def largest_lag_period(correlation, fall_frac):
    """The period rule with largest-lag refinement and the wide search's first peak alone."""
    threshold = (correlation[0] * fall_frac) >> 4
    lag = first_peak(correlation, threshold, narrow_swing(correlation))
    if lag is None:
        return None
    period = largest_lag_refine(correlation, threshold, lag)
    if period.multiple > 1 or 2 * lag >= MAX_LAG or correlation[2 * lag + 2] >= threshold:
        return period
    wide_lag = first_peak(correlation, threshold, wide_swing(correlation))
    if wide_lag is None:
        return period
    wide_period = largest_lag_refine(correlation, threshold, wide_lag)
    return wide_period if wide_period.multiple > 1 or wide_lag >= 2 * lag else period


class LargestLagVerifier(Verifier):
    """Reads each peak of R at its first largest lag, as the period rule did before the centroid."""

    def period(self, line):
        if line is None:
            return None
        return largest_lag_period(autocorrelation(self.histograms[line]), self.config.fall_frac)
