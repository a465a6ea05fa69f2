# Design review cases through the whole model

import math

import pytest

from model import geometry
from model.config import FrameConfig
from model.frame import run_frame
from model.pattern import FinderPattern, LatticePattern, line_edges, raster_order
from model.verifier import (MAX_LAG, Verifier, autocorrelation, find_period, first_peak, narrow_swing,
                            peak_regions, refine_period, wide_swing)

from helpers import (FirstMaximumVerifier, OneModuleVerifier, RasterTracker, UnrefinedVerifier, arm_segments,
                     corner_candidates, diagonal_pattern, square_sizes_at_corner, symbol_frame, threshold_period,
                     twelve_bit_offsets)
from show_ripple import CASES as RIPPLE_CASES, dashed_lines, threshold_walk, two_bin_sums
from test_period import dashed_histogram

SLOPE_ONE_IN_TEN = math.degrees(math.atan(0.1))


def oriented_sizes(result, pattern):
    """Return (size, expected size) for every candidate at the corner, with rows along arm A."""
    column_bin, row_bin = pattern.arm_bins()
    pairs = []
    for candidate in corner_candidates(result, pattern.corner):
        arm_bin = result.segments[candidate.line_a].angle_bin
        along_column = abs(((arm_bin - column_bin + 64) % 128) - 64) <= abs(((arm_bin - row_bin + 64) % 128) - 64)
        expected = (pattern.rows, pattern.cols) if along_column else (pattern.cols, pattern.rows)
        pairs.append(((candidate.rows, candidate.cols), expected))
    return pairs


# R1: module count is twice the arm length over the period
@pytest.mark.parametrize("pattern", [
    FinderPattern(10, 10, 6, 1.0, (1480, 1730)),
    FinderPattern(24, 24, 8, 0.0, (2000, 2200)),
    FinderPattern(24, 24, 4.25, -1.0, (2210, 2405)),
    FinderPattern(64, 64, 2, 10.0, (1805, 2310)),
    FinderPattern(16, 48, 3, -10.0, (2400, 1700)),
], ids=["10x10", "24x24_m8", "24x24_m4.25", "64x64", "16x48"])
def test_r1_known_sizes(pattern):
    pairs = oriented_sizes(symbol_frame(pattern), pattern)
    assert pairs
    for size, expected in pairs:
        assert size == expected


def test_r1_one_module_reading_fails():
    pattern = FinderPattern(24, 24, 8, 0.0, (2000, 2200))
    result = symbol_frame(pattern, verifier_class=OneModuleVerifier)
    assert square_sizes_at_corner(result, pattern) == {(12, 12)}


# R2: tilted and thick arms give full-length segments
@pytest.mark.parametrize("thickness", [1, 2])
@pytest.mark.parametrize("tilt", [1, -1, 10, -10, 30, -30])
def test_r2_full_segments(tilt, thickness):
    pattern = FinderPattern(14, 14, 6, tilt, (2000, 2100), thickness=thickness)
    arms = arm_segments(symbol_frame(pattern), pattern)
    assert set(arms) == {"column", "row"}
    for segment in arms.values():
        assert segment.length >= 14 * 6 - 4


@pytest.mark.parametrize("tilt", [1, 10])
def test_r2_raster_order_tracker_breaks(tilt):
    pattern = FinderPattern(14, 14, 6, tilt, (2000, 2100))
    arms = arm_segments(symbol_frame(pattern, tracker_class=RasterTracker), pattern)
    assert arms["row"].length < 14 * 6 - 4


@pytest.mark.parametrize("tilt", [30, -30])
def test_r2_thin_thirty_degree_sizes(tilt):
    pattern = FinderPattern(14, 14, 6, tilt, (2000, 2100))
    assert square_sizes_at_corner(symbol_frame(pattern), pattern) == {(14, 14)}


# R12: edges at the image corners with the centre far off the image centre
def corner_frame():
    near = raster_order(line_edges((3, 61), (3, 2)), line_edges((3, 61), (62, 61)))
    far = raster_order(line_edges((4093, 4093), (4093, 4034)), line_edges((4093, 4093), (4034, 4093)))
    config = FrameConfig(cx=1000, cy=1200, dist_shift=6, pos_shift=4, gap=8)
    return run_frame(config, raster_order(near, far))


def corners_found(result):
    return {corner for corner in ((3, 61), (4093, 4093)) if corner_candidates(result, corner)}


def test_r12_corner_edges():
    result = corner_frame()
    assert corners_found(result) == {(3, 61), (4093, 4093)}
    far = corner_candidates(result, (4093, 4093))[0]
    assert result.segments[far.line_a].d > 128 + (3000 >> 6) - 2


def test_r12_twelve_bit_offsets_fail(monkeypatch):
    monkeypatch.setattr(geometry, "offsets", twelve_bit_offsets)
    assert (4093, 4093) not in corners_found(corner_frame())


# Second review: slope 1 in 10 with gap 4
def test_slope_one_in_ten_gives_full_segment():
    pattern = FinderPattern(20, 20, 4, SLOPE_ONE_IN_TEN, (1900, 2000))
    result = symbol_frame(pattern, gap=4)
    arms = arm_segments(result, pattern)
    assert arms["row"].length >= 80 - 2
    assert square_sizes_at_corner(result, pattern) == {(20, 20)}


def test_slope_one_in_ten_breaks_raster_tracker():
    pattern = FinderPattern(20, 20, 4, SLOPE_ONE_IN_TEN, (1900, 2000))
    arms = arm_segments(symbol_frame(pattern, gap=4, tracker_class=RasterTracker), pattern)
    assert arms["row"].length < 20


# Second review: 4.25-pixel modules snap to 24
def test_fractional_module_snaps_to_24():
    pattern = FinderPattern(24, 24, 4.25, -1.0, (2210, 2405))
    assert square_sizes_at_corner(symbol_frame(pattern), pattern) == {(24, 24)}


def test_fractional_module_without_refinement_fails():
    pattern = FinderPattern(24, 24, 4.25, -1.0, (2210, 2405))
    sizes = square_sizes_at_corner(symbol_frame(pattern, verifier_class=UnrefinedVerifier), pattern)
    assert sizes and (24, 24) not in sizes


# Second review: 45 degrees with 10-bin modules
@pytest.mark.parametrize("size", [16, 24])
def test_diagonal_at_reset_fall_fraction(size):
    pattern = diagonal_pattern(size)
    assert square_sizes_at_corner(symbol_frame(pattern, solid_frac=11), pattern) == {(size, size)}


def test_diagonal_thin_arms_are_not_solid_at_reset():
    pattern = diagonal_pattern(24)
    assert not any(symbol_frame(pattern).solid)


def test_diagonal_with_fall_fraction_ten():
    pattern = diagonal_pattern(24)
    result = symbol_frame(pattern, solid_frac=11, fall_frac=10)
    assert square_sizes_at_corner(result, pattern) == {(24, 24)}

    # Check every period against the drawn 320 sixteenths to within 2%
    periods = [period for candidate in result.candidates for period in (candidate.period_a, candidate.period_b)]
    assert periods and all(abs(period - 320) <= 0.02 * 320 for period in periods)


def test_diagonal_first_maximum_rule_fails():
    pattern = diagonal_pattern(24)
    result = symbol_frame(pattern, solid_frac=11, fall_frac=10, verifier_class=FirstMaximumVerifier)
    sizes = square_sizes_at_corner(result, pattern)
    assert sizes and (24, 24) not in sizes


# Second review: where the ripple passes the fall threshold
def ripple_walks(name, fall_frac=8):
    pattern, settings = RIPPLE_CASES[name]
    result = symbol_frame(pattern, fall_frac=fall_frac, **settings)
    lines = dashed_lines(result, pattern)
    assert lines, f"{name}: no dashed side next to a candidate"
    walks = {line: threshold_walk(autocorrelation(result.histograms[line]), fall_frac) for line, _ in lines}
    for line, (threshold, fall, above) in walks.items():
        print(f"{name} line {line}: threshold {threshold}, first fall at lag {fall}, back above at {above[:6]}")
    return walks


def test_thin_thirty_degree_ripple_crosses_back_at_lag_two():
    walks = ripple_walks("thin_m30")
    assert all(fall == 1 and above[0] == 2 for _, fall, above in walks.values())


def test_diagonal_ripple_crosses_back_at_lag_three():
    for name in ("diagonal_16", "diagonal_24"):
        walks = ripple_walks(name)
        assert all(fall <= 2 and 3 in above for _, fall, above in walks.values())


@pytest.mark.xfail(strict=True, reason="listed miss: a thin diagonal arm holds 0.71 edges per position bin, "
                                       "below the reset solid_frac of 12")
def test_diagonal_sizes_at_reset():
    pattern = diagonal_pattern(24)
    assert square_sizes_at_corner(symbol_frame(pattern), pattern) == {(24, 24)}


# Second review: a lower fall fraction trades these sizes for others
class BinVerifier(Verifier):
    """Finds p0 by the threshold alone, without the swing, as the fall fractions were tried."""

    def period(self, line):
        if line is None:
            return None
        return threshold_period(autocorrelation(self.histograms[line]), self.config.fall_frac)


@pytest.mark.parametrize("fall_frac, pattern", [
    (5, FinderPattern(10, 10, 11, 45, (2000, 2100))),
    (6, FinderPattern(24, 24, 10, 40, (2000, 2100))),
    (7, FinderPattern(14, 14, 6, 40, (2000, 2100))),
], ids=["5_45deg_m11", "6_40deg_m10", "7_40deg_m6"])
def test_lower_fall_fraction_loses_a_thin_symbol(fall_frac, pattern):
    expected = {(pattern.rows, pattern.cols)}
    assert square_sizes_at_corner(symbol_frame(pattern, solid_frac=11, verifier_class=BinVerifier), pattern) == expected
    lowered = symbol_frame(pattern, solid_frac=11, fall_frac=fall_frac, verifier_class=BinVerifier)
    assert square_sizes_at_corner(lowered, pattern) != expected


# Second review: two-bin sums before the correlation
class TwoBinVerifier(Verifier):
    """Correlates h[n-1] + h[n] instead of h[n] at one-pixel position bins."""

    def period(self, line):
        if line is None:
            return None
        histogram = self.histograms[line]
        if self.config.pos_shift == 0:
            histogram = two_bin_sums(histogram)
        return find_period(autocorrelation(histogram), self.config.fall_frac)


@pytest.mark.parametrize("name", list(RIPPLE_CASES))
def test_two_bin_sums_size_thin_sides(name):
    pattern, settings = RIPPLE_CASES[name]
    result = symbol_frame(pattern, verifier_class=TwoBinVerifier, **settings)
    assert square_sizes_at_corner(result, pattern) == {(pattern.rows, pattern.cols)}


@pytest.mark.parametrize("period", [2, 3])
def test_two_bin_sums_lose_the_shortest_periods(period):
    histogram = dashed_histogram(period)
    assert find_period(autocorrelation(histogram), 8).q4 == 16 * period
    assert find_period(autocorrelation(two_bin_sums(histogram)), 8) is None


# Module period of small symbols: dashed sides shorter than lag 64 at the reset configuration
@pytest.mark.parametrize("size", [18, 20, 22, 24])
def test_short_dashed_sides_at_reset(size):
    pattern = FinderPattern(size, size, 2, 0.0, (2048 - size, 2048 + size))
    result = run_frame(FrameConfig(), raster_order(pattern.edges()))
    candidates = corner_candidates(result, pattern.corner)
    assert candidates
    for candidate in candidates:
        assert candidate.size_valid
        assert (candidate.rows, candidate.cols) == (size, size)
        assert all(abs(period - 64) <= 2 for period in (candidate.period_a, candidate.period_b))


# Module period of thin symbols at 45 degrees: 10-pixel modules, middle on the reset centre
def thin_diagonal_10x10():
    pattern = FinderPattern(10, 10, 10, 225.0, (2048, 2048 - 50 * math.sqrt(2)))
    return pattern, run_frame(FrameConfig(solid_frac=11), raster_order(pattern.edges()))


def test_thin_diagonal_10x10_sizes():
    pattern, result = thin_diagonal_10x10()
    corner = (round(pattern.corner[0]), round(pattern.corner[1]))
    candidates = corner_candidates(result, corner)
    assert candidates
    assert {(candidate.rows, candidate.cols, candidate.size_valid) for candidate in candidates} == {(10, 10, True)}


@pytest.mark.xfail(strict=True, reason="listed miss: the thin diagonal's hits lie 1.41 bins apart, and in the "
                                       "second multiple's window, lags 32 to 46, only R(41) reaches the threshold, "
                                       "so the period reads 328 for 320")
def test_thin_diagonal_10x10_period_is_twenty_bins():
    pattern, result = thin_diagonal_10x10()
    corner = (round(pattern.corner[0]), round(pattern.corner[1]))
    assert {(candidate.period_a, candidate.period_b) for candidate in corner_candidates(result, corner)} == {(320, 320)}


# Thin symbols at 45 degrees, second case: the 10 x 10 symbol with 10-pixel modules at every quarter-pixel
# placement of its corner in the four diagonal orientations, drawn on the lattice through each side's start
QUARTERS = (0.0, 0.25, 0.5, 0.75)
DIAGONALS = (45, 135, 225, 315)


def centred_thin(angle, dx, dy, pattern_class=LatticePattern, size=10, module=10):
    right, up = FinderPattern(size, size, module, angle, (0, 0)).directions()
    side = size * module
    corner = (2048 - side * (right[0] + up[0]) / 2 + dx, 2048 - side * (right[1] + up[1]) / 2 + dy)
    return pattern_class(size, size, module, angle, corner)


def thin_sizes(pattern):
    edges = pattern.edges() if isinstance(pattern, LatticePattern) else raster_order(pattern.edges())
    result = run_frame(FrameConfig(solid_frac=11), edges)
    corner = (round(pattern.corner[0]), round(pattern.corner[1]))
    return {(candidate.rows, candidate.cols, candidate.size_valid) for candidate in corner_candidates(result, corner)}


def test_thin_lattice_review_case_as_given():
    """The review's records: both arms from (2048, 1977), dark modules from (1977, 2048) and (2119, 2048)."""
    pattern = centred_thin(225, 0.0, 0.0)
    expected = []
    for k in range(71):
        expected += [(2048 + k, 1977 + k, 96), (2048 - k, 1977 + k, 32)]
    for starts, step, g in ((((1977, 2048), (1992, 2063), (2006, 2077), (2020, 2091), (2034, 2105)), 1, 96),
                            (((2119, 2048), (2104, 2063), (2090, 2077), (2076, 2091), (2062, 2105)), -1, 32)):
        for index, (x0, y0) in enumerate(starts):
            expected += [(x0 + step * k, y0 + k, g) for k in range(8 if index == 0 else 7)]
    assert len(pattern.edges()) == 214
    assert sorted(pattern.edges()) == sorted(expected)
    result = run_frame(FrameConfig(solid_frac=11), pattern.edges())
    candidates = corner_candidates(result, (2048, 1977))
    assert [(c.corner, c.rows, c.cols, c.size_valid) for c in candidates] == [((2048, 1977), 10, 10, True)]
    assert all(abs(period - 320) <= 16 for c in candidates for period in (c.period_a, c.period_b))


@pytest.mark.parametrize("angle", DIAGONALS)
def test_thin_lattice_sizes_at_every_quarter_pixel(angle):
    wrong = {}
    for dx in QUARTERS:
        for dy in QUARTERS:
            sizes = thin_sizes(centred_thin(angle, dx, dy))
            if sizes != {(10, 10, True)}:
                wrong[(dx, dy)] = sizes
    assert not wrong


@pytest.mark.parametrize("angle", DIAGONALS)
def test_thin_drawing_sizes_at_every_eighth_pixel(angle):
    """The model's own drawing of the same symbol, one pixel per step at the floor of each point."""
    wrong = {}
    for i in range(8):
        for j in range(8):
            sizes = thin_sizes(centred_thin(angle, i / 8, j / 8, FinderPattern))
            if sizes != {(10, 10, True)}:
                wrong[(i / 8, j / 8)] = sizes
    assert not wrong


# The review's two dashed sides, one hit a bin: the pixel ripple rises 7/36 of R(0) over the valley at lag 3
# on one, and dips 6/36 of R(0) under lag 17 inside the true peak on the other
REVIEW_SIDES = {
    "dip_in_peak": [208, 209, 211, 212, 213, 215, 216, 218, 229, 230, 232, 233, 235, 236, 237, 249, 250, 252,
                    253, 254, 256, 257, 269, 270, 271, 273, 274, 276, 277, 288, 290, 291, 293, 294, 295, 297],
    "rise_at_lag_3": [218, 219, 221, 222, 224, 225, 226, 238, 239, 240, 242, 243, 245, 246, 257, 259, 260, 262,
                      263, 265, 266, 277, 279, 280, 281, 283, 284, 286, 297, 298, 300, 301, 303, 304, 306, 307],
}


@pytest.mark.parametrize("name", list(REVIEW_SIDES))
def test_review_sides_find_the_true_period(name):
    histogram = [0] * 512
    for position_bin in REVIEW_SIDES[name]:
        histogram[position_bin] += 1
    correlation = autocorrelation(histogram)
    assert len(correlation) == MAX_LAG + 1 and correlation[0] == 36
    period = find_period(correlation, 8)
    assert period is not None and abs(period.q4 - 320) <= 16


# The look at 2 p0 + 2 before the second search
class NoLookVerifier(Verifier):
    """The period rule without the look at R(2 p0 + 2): the second search follows every first p0 under lag 32
    that has no multiple."""

    def period(self, line):
        if line is None:
            return None
        correlation = autocorrelation(self.histograms[line])
        threshold = (correlation[0] * self.config.fall_frac) >> 4
        lag = first_peak(correlation, threshold, narrow_swing(correlation))
        if lag is None:
            return None
        period = refine_period(correlation, threshold, lag)
        if period.multiple > 1 or 2 * lag >= MAX_LAG:
            return period
        swing = wide_swing(correlation)
        for index, wide_lag in enumerate(peak_regions(correlation, threshold, swing)):
            wide_period = refine_period(correlation, threshold, wide_lag)
            if wide_period.multiple > 1 or (index == 0 and wide_lag >= 2 * lag):
                return wide_period
            if correlation[1] < swing:
                break
        return period


def centred_on_half_pixel(size, module, angle):
    """Return a thin square symbol whose middle lies at (2048.5, 2048.5)."""
    right, up = FinderPattern(size, size, module, angle, (0, 0)).directions()
    side = size * module
    return FinderPattern(size, size, module, angle, (2048.5 - side * (right[0] + up[0]) / 2,
                                                     2048.5 - side * (right[1] + up[1]) / 2))


def thin_22x22():
    return centred_on_half_pixel(22, 1.95, 61.0)


def sizes_with(pattern, verifier_class=Verifier):
    corner = (round(pattern.corner[0]), round(pattern.corner[1]))
    result = run_frame(FrameConfig(solid_frac=11), raster_order(pattern.edges()), verifier_class=verifier_class)
    return {(c.rows, c.cols) for c in corner_candidates(result, corner) if c.size_valid}


def test_thin_22x22_sizes_through_the_look():
    # On one dashed side p0 = 3 is short, for a period of 3.9 bins: its next window, 5..7, holds no R at the
    # threshold, and R reaches it at 2 p0 + 2 = 8, so p0 stands. Without the look the wide search replaces it.
    pattern = thin_22x22()
    assert sizes_with(pattern) == {(22, 22)}
    assert sizes_with(pattern, NoLookVerifier) == {(18, 8)}


def test_look_past_the_window_keeps_a_short_period():
    # On one dashed side the first p0 of 3 bins lies a bin short of the period of 4 bins, its window holds no
    # multiple and R reaches the threshold at 2 p0 + 2 = 8, so p0 stands. Without the look the wide search's
    # peak at lag 8, twice p0, replaces it and reads two periods. The 3 bins kept give 20 x 20 on a tie of the
    # snap with 22 x 22 and 24 x 24.
    pattern = centred_on_half_pixel(20, 2.0, 29.0)
    assert sizes_with(pattern) == {(20, 20)}
    assert sizes_with(pattern, NoLookVerifier) == {(8, 18)}
