# Module period from the dashed-side histogram

import pytest

from model.verifier import Period, autocorrelation, find_period, module_count, snap_size

from period_bench_values import BENCH, bench_cases, compare

SAMPLES = 8


def dashed_histogram(period, first=40, periods=None, weight=1, profile=(1,)):
    """Histogram of a dashed side: dark for the first half of every period, sampled 8 times a bin."""
    periods = periods or max(4, 320 // period)
    histogram = [0] * 512
    for sample in range(period * periods * SAMPLES):
        position = (sample + 0.5) / SAMPLES
        if position % period < period / 2:
            histogram[first + int(position)] += weight
    spread = [0] * 512
    half = len(profile) // 2
    for index, value in enumerate(histogram):
        for offset, factor in enumerate(profile):
            target = index + offset - half
            if value and 0 <= target < 512:
                spread[target] += value * factor
    return [min(value, 255) for value in spread]


@pytest.mark.parametrize("period", [2, 3, 8, 64])
def test_period_found(period):
    found = find_period(autocorrelation(dashed_histogram(period)), 8)
    assert found is not None
    assert found.q4 == 16 * period


def test_spread_edge_profile():
    histogram = dashed_histogram(8, profile=(1, 2, 3, 2, 1))
    correlation = autocorrelation(histogram)
    assert correlation[1] > correlation[0] // 2
    assert find_period(correlation, 8).q4 == 128


def test_fractional_period_refined_through_multiples():
    found = find_period(autocorrelation(dashed_histogram(17, periods=14)), 8)
    assert found.multiple == 3
    assert found.q4 == 16 * 17


def test_no_period_for_solid_or_empty():
    assert find_period(autocorrelation([0] * 512), 8) is None
    solid = [0] * 100 + [3] * 60 + [0] * 352
    assert find_period(autocorrelation(solid), 8) is None


def test_short_multiple_under_two_bins_does_not_stand():
    # p0 = 2 is short and taken as it is. The next window, 3..5, has its first largest R at lag 3, p0's own
    # shoulder, which would make a period of 1.5 bins, under the 2-bin floor
    correlation = [100, 10, 90, 60, 0] + [0] * 60
    assert find_period(correlation, 8) == Period(1, 32)


def test_short_refinement_reads_the_first_largest_lag():
    # R holds the threshold over lags 2 to 4. p0 = 2 is short, and the next window, 3..5, takes lag 3, its first
    # largest R, which lies under the 2-bin floor, though lag 4 also reaches the threshold
    correlation = [100, 10, 60, 55, 50, 0] + [0] * 59
    assert find_period(correlation, 8) == Period(1, 32)


def test_short_refinement_ends_at_the_floor_on_a_flat_correlation():
    # R holds the threshold from lag 4 on. p0 = 2 is short: lag 4 stands at M = 2, and the next window's first
    # largest R, lag 5, would make a period of 5/3 bins, under the 2-bin floor
    correlation = [100, 10, 60, 40] + [60] * 61
    assert find_period(correlation, 8) == Period(2, 64)


def test_refinement_ends_at_multiple_31():
    # One hit every 2 bins over 300 bins: the multiples of p0 = 2 pass up to M = 31 at lag 62
    histogram = [1 if 100 <= n < 400 and n % 2 == 0 else 0 for n in range(512)]
    assert find_period(autocorrelation(histogram), 8) == Period(31, 992)


def test_refinement_stops_past_the_end_of_a_short_side():
    # Ten periods of 4 bins, the dashed side of a 20 x 20 symbol with 2-bin modules: R at lag 20 is at the
    # threshold and R at lag 24 under it
    found = find_period(autocorrelation(dashed_histogram(4, periods=10)), 8)
    assert found == Period(5, 320)
    assert found.q4 == 64
    assert found.lag16 < 16 * 40


def test_refinement_keeps_multiples_above_the_threshold():
    correlation = [100, 10, 60, 10, 55, 10, 49] + [0] * 58
    assert find_period(correlation, 8) == Period(2, 64)


def test_module_count_counts_both_end_bins():
    # An arm over bins 0 to 39 has tmax - tmin = 39 and holds 20 modules of 2 bins
    assert module_count(39, Period(1, 64)) == 16 * 20
    assert snap_size(module_count(38, Period(1, 64)), module_count(38, Period(1, 64))) == (20, 20)


def test_module_count_is_two_per_period():
    assert module_count(191, Period(4, 1024)) == 16 * 24
    assert snap_size(16 * 24, 16 * 24) == (24, 24)


def test_snap_table_order_and_ties():
    assert snap_size(16 * 17, 16 * 17) == (16, 16)
    assert snap_size(16 * 16, 16 * 48) == (16, 48)
    assert snap_size(16 * 48, 16 * 16) == (48, 16)
    assert snap_size(16 * 8, 16 * 18) == (8, 18)


def test_check_fails_on_a_wrong_period():
    found = find_period(autocorrelation(dashed_histogram(8)), 8)
    assert found.q4 != 16 * 3


def test_period_bench_expects_the_model():
    differences = compare(BENCH.read_text(), bench_cases())
    for difference in differences:
        print(difference)
    assert not differences


def test_period_bench_check_finds_a_wrong_value():
    text = BENCH.read_text()
    assert 'check_period("thin diagonal", 8, 99, 1\'b1, 328, 156);' in text
    wrong = text.replace('check_period("thin diagonal", 8, 99, 1\'b1, 328, 156);',
                         'check_period("thin diagonal", 8, 99, 1\'b1, 320, 160);')
    assert compare(wrong, bench_cases()) == ["thin diagonal: bench (8, 99, 1, 320, 160), model (8, 99, 1, 328, 156)"]
