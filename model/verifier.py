"""Verifier: histograms, L pairing, module period and size snap."""

from dataclasses import dataclass

from . import geometry
from .records import Candidate

LINES = 32
MAX_CANDIDATES = 8
MAX_LAG = 64
MAX_MULTIPLE = 31
SHORT_LAG = 4
HIST_MAX = 255

SQUARE_SIZES = [10, 12, 14, 16, 18, 20, 22, 24, 26, 32, 36, 40, 44, 48, 52, 64, 72, 80, 88, 96, 104, 120, 132, 144]
RECTANGLE_SIZES = [(8, 18), (18, 8), (8, 32), (32, 8), (12, 26), (26, 12), (12, 36), (36, 12),
                   (16, 36), (36, 16), (16, 48), (48, 16)]
SYMBOL_SIZES = [(size, size) for size in SQUARE_SIZES] + RECTANGLE_SIZES


@dataclass(frozen=True)
class Period:
    """The last multiple that passed and the centroid of its window in sixteenths of a bin."""
    multiple: int
    lag16: int

    @property
    def q4(self):
        return self.lag16 // self.multiple


@dataclass(frozen=True)
class LShape:
    arm_a: int
    arm_b: int
    corner: tuple
    far_a: tuple
    far_b: tuple


def autocorrelation(histogram):
    size = len(histogram)
    return [sum(histogram[n] * histogram[n + lag] for n in range(size - lag)) for lag in range(MAX_LAG + 1)]


def first_largest(correlation, lags):
    best = None
    for lag in lags:
        if best is None or correlation[lag] > correlation[best]:
            best = lag
    return best


def narrow_swing(correlation):
    """The first search's swing, 3/16 of R(0)."""
    return (correlation[0] * 3) >> 4


def wide_swing(correlation):
    """The second search's swing, a quarter of R(0)."""
    return correlation[0] >> 2


def peak_regions(correlation, threshold, swing):
    """Yield p0 of each peak region in lag order: the first largest R of the region.

    A fall, a rise and the end of a region count only where R moves by the swing or more, so that the pixel
    ripple of thin tilted edges around the threshold neither ends a region nor starts one. The lag that ends a
    region is also the fall before the next one.
    """
    valley = best = None
    for lag in range(1, MAX_LAG + 1):
        value = correlation[lag]
        if valley is None and best is None:
            if value < threshold and value <= correlation[0] - swing:
                valley = value
        elif best is None:
            if value >= threshold and value >= valley + swing:
                best = lag
            valley = min(valley, value)
        else:
            if value < threshold and value + swing <= correlation[best]:
                yield best
                valley, best = value, None
            elif value > correlation[best]:
                best = lag
    if best is not None:
        yield best


def first_peak(correlation, threshold, swing):
    """Return p0 of the first peak region, or None."""
    return next(peak_regions(correlation, threshold, swing), None)


def window_half(lag):
    """Half width of the windows around p0 and its multiples: 3/8 of p0 and at least one lag, but no more than
    keeps p0's own window inside lags 1 to 64, so that its centroid is not pulled off a peak near lag 64."""
    return min(max(1, (3 * lag) >> 3), MAX_LAG - lag, lag - 1)


def centroid(correlation, threshold, low, high):
    """Return the centroid of R - thr + 1 over the lags of low..high with R >= thr, rounded to sixteenths, or None."""
    weight = moment = 0
    for lag in range(low, high + 1):
        if correlation[lag] >= threshold:
            excess = correlation[lag] - threshold + 1
            weight += excess
            moment += (lag - low) * excess
    if weight == 0:
        return None
    return 16 * low + (((32 * moment) // weight + 1) >> 1)


def refine_short(correlation, threshold, lag):
    """Return the Period of a short p0 = lag (SHORT_LAG or less) refined through its multiples at their largest R.

    At a period of 2 to 4 bins a peak of R is one or two lags wide, so a centroid over three lags takes in the
    valley or the next multiple's peak. Each multiple is read at the first largest R of c - 1 .. c + 1 instead,
    and stands only if the period stays at 2 bins or more, the shortest lag of the search: a shorter one is the
    comb of one-pixel hits along a thin tilted edge, not a module pitch.
    """
    multiple = 1
    while multiple < MAX_MULTIPLE:
        period_q4 = (16 * lag) // multiple
        centre = (16 * lag + period_q4 + 8) >> 4
        if centre + 1 > MAX_LAG or centre - 1 <= lag:
            break
        best = first_largest(correlation, range(centre - 1, centre + 2))
        if correlation[best] < threshold or best < 2 * (multiple + 1):
            break
        multiple += 1
        lag = best
    return Period(multiple, 16 * lag)


def refine_period(correlation, threshold, lag):
    """Return the Period refined through the multiples of p0 = lag.

    A short p0 is refined by refine_short. Otherwise the peak of R at a multiple is measured as the centroid of
    its window and not as its largest lag, since the hits of a thin tilted edge sample R on a comb that splits
    every peak and can put its largest R a bin off.
    """
    if lag <= SHORT_LAG:
        return refine_short(correlation, threshold, lag)
    half = window_half(lag)
    lag16 = centroid(correlation, threshold, lag - half, lag + half)
    multiple = 1
    while multiple < MAX_MULTIPLE:
        period_q4 = lag16 // multiple
        centre = (lag16 + period_q4 + 8) >> 4
        if centre + half > MAX_LAG:
            break

        # Stop when the next window would not lie past the current lag, since the loop never ends otherwise
        if centre <= (lag16 + 8) >> 4:
            break

        # Stop past the end of the side, where no R in the window reaches the threshold, and on a window whose
        # centroid lies within half a period of the last, which is the same peak and not its multiple
        found = centroid(correlation, threshold, centre - half, centre + half)
        if found is None or 2 * (found - lag16) <= period_q4:
            break
        multiple += 1
        lag16 = found
    return Period(multiple, lag16)


def find_period(correlation, fall_frac):
    """Return the refined Period of a dashed side, or None.

    The first search uses the narrow swing. When its p0 lies under lag 32 and has no multiple (M = 1), and R
    also stays under the threshold at 2 p0 + 2, just past the first window, p0 may be the ripple of a thin
    tilted edge, and the wide swing, which steps over that ripple, searches again. The wide search's first peak
    replaces p0 when a multiple confirms it (M >= 2) or when it lies at twice p0 or beyond. When it does not and
    R(1) reaches the wide swing, as it does where dark modules hold many hits and not where a short period's
    modules hold one or two, the later peaks of the wide search are tried in turn and the first with a
    multiple replaces p0. Otherwise p0 stands.
    """
    threshold = (correlation[0] * fall_frac) >> 4
    lag = first_peak(correlation, threshold, narrow_swing(correlation))
    if lag is None:
        return None
    period = refine_period(correlation, threshold, lag)
    if period.multiple > 1 or 2 * lag >= MAX_LAG or correlation[2 * lag + 2] >= threshold:
        return period
    swing = wide_swing(correlation)
    for index, wide_lag in enumerate(peak_regions(correlation, threshold, swing)):
        wide_period = refine_period(correlation, threshold, wide_lag)
        if wide_period.multiple > 1 or (index == 0 and wide_lag >= 2 * lag):
            return wide_period
        if correlation[1] <= 2 * narrow_swing(correlation):
            break
    return period


def module_count(length, period):
    """Return the Q.4 module count along an arm of length tmax - tmin, which covers length + 1 bins."""
    return (512 * (length + 1) * period.multiple) // period.lag16


def snap_size(modules_a, modules_b):
    best = None
    best_error = None
    for rows, cols in SYMBOL_SIZES:
        error = abs(16 * rows - modules_a) + abs(16 * cols - modules_b)
        if best_error is None or error < best_error:
            best, best_error = (rows, cols), error
    return best


def signed_bin_difference(first, second):
    return ((first - second + 64) % geometry.ANGLE_BINS) - 64


class Verifier:
    def __init__(self, config):
        self.config = config
        self.histograms = [[0] * geometry.POS_BINS for _ in range(LINES)]
        self.lines = []

    # Histograms
    def add_position(self, line, position_bin):
        histogram = self.histograms[line]
        histogram[position_bin] = min(histogram[position_bin] + 1, HIST_MAX)

    def set_lines(self, segments):
        self.lines = list(segments)

    # Pairing
    def solid(self, line):
        segment = self.lines[line]
        return (segment.present and segment.has_run
                and segment.run * 16 >= segment.length * self.config.solid_frac)

    def perpendicular(self, first, second):
        delta = (self.lines[first].angle_bin - self.lines[second].angle_bin) % geometry.ANGLE_BINS
        return abs(delta - 64) <= self.config.angle_tol

    def corner(self, first, second):
        """Return (corner, far end of first, far end of second) or None."""
        a = self.lines[first]
        b = self.lines[second]
        radius = self.config.corner_radius
        for point_a, other_a in ((a.start, a.end), (a.end, a.start)):
            for point_b, other_b in ((b.start, b.end), (b.end, b.start)):
                if max(abs(point_a[0] - point_b[0]), abs(point_a[1] - point_b[1])) <= radius:
                    return point_a, other_a, other_b
        return None

    def l_shapes(self):
        solid = [self.solid(line) for line in range(LINES)]
        shapes = []
        for first in range(LINES):
            for second in range(first + 1, LINES):
                if not (solid[first] and solid[second] and self.perpendicular(first, second)):
                    continue
                corner = self.corner(first, second)
                if corner is None:
                    continue
                shapes.append(LShape(first, second, *corner))
                if len(shapes) == MAX_CANDIDATES:
                    return shapes
        return shapes

    def dashed_side(self, arm, other_arm, far_point):
        """Return the first present line parallel to arm that passes far_point, or None."""
        config = self.config
        arm_bin = self.lines[arm].angle_bin
        for line, segment in enumerate(self.lines):
            if line in (arm, other_arm) or not segment.present:
                continue
            if abs(signed_bin_difference(segment.angle_bin, arm_bin)) > config.angle_tol:
                continue
            d = geometry.distance_bin(far_point[0], far_point[1], segment.angle_bin,
                                      config.cx, config.cy, config.dist_shift)
            if geometry.distance_valid(d) and abs(d - segment.d) <= 1:
                return line
        return None

    # Period and size
    def period(self, line):
        if line is None:
            return None
        return find_period(autocorrelation(self.histograms[line]), self.config.fall_frac)

    def modules(self, arm, period):
        return module_count(self.lines[arm].length, period)

    def candidates(self):
        shapes = self.l_shapes()
        if not shapes:
            return [Candidate(empty=True, last=True)]
        records = []
        for index, shape in enumerate(shapes):
            period_a = self.period(self.dashed_side(shape.arm_a, shape.arm_b, shape.far_b))
            period_b = self.period(self.dashed_side(shape.arm_b, shape.arm_a, shape.far_a))
            size_valid = period_a is not None and period_b is not None
            rows = cols = modules_a = modules_b = 0
            if size_valid:
                modules_a = self.modules(shape.arm_a, period_a)
                modules_b = self.modules(shape.arm_b, period_b)
                rows, cols = snap_size(modules_a, modules_b)
            records.append(Candidate(
                corner=shape.corner, far_a=shape.far_a, far_b=shape.far_b,
                line_a=shape.arm_a, line_b=shape.arm_b, rows=rows, cols=cols,
                period_a=period_a.q4 if period_a else 0, period_b=period_b.q4 if period_b else 0,
                size_valid=size_valid, index=index, last=index == len(shapes) - 1,
                modules_a=modules_a, modules_b=modules_b))
        return records
