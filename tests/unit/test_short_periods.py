# Clean symbols with short periods, drawn one hit a pixel of length

import pytest

from tests.cases.short_period_drawing import TABLE, ShortSymbol, two_pixel_family, untilted_family

from short_periods import describe, judge, judge_all, outcome, right

FAMILY_JOBS = 4


def symbol_id(key):
    size, module, angle, pos_shift = key
    return f"{size}x{size}_m{module:g}_{angle}deg_ps{pos_shift}"


def test_drawing_of_the_example():
    symbol = ShortSymbol(18, 4.5, 90, 2)
    assert symbol.start == pytest.approx((2088.5, 2007.5))
    assert symbol.corner == (2089, 2008)
    expected = [(2089, 2008 + k, 0) for k in range(81)] + [(2089 - k, 2008, 64) for k in range(81)]
    for first in range(0, 81, 9):
        for k in range(first, first + 5):
            expected += [(2008, 2008 + k, 0), (2089 - k, 2089, 64)]
    edges = symbol.edges()
    assert sorted(edges) == sorted(expected)
    assert edges == sorted(edges, key=lambda edge: (edge[1], edge[0]))


def test_families_have_their_sizes():
    assert len(untilted_family()) == 1056
    assert len(two_pixel_family()) == 2160


@pytest.mark.parametrize("key", [key for key, _, _, _ in TABLE], ids=[symbol_id(key) for key, _, _, _ in TABLE])
def test_table_symbol_sizes(key):
    symbol = ShortSymbol(*key)
    _, found, _ = judge(symbol)
    print(f"{describe(symbol)}: {outcome(found)}")
    assert right(symbol, found)

    # Each sized candidate's periods lie within an eighth of a bin of the drawing's
    for _, _, period_a, period_b, valid in found:
        if valid:
            assert abs(period_a - symbol.true_period16) <= 2
            assert abs(period_b - symbol.true_period16) <= 2


@pytest.mark.parametrize("family", [untilted_family, two_pixel_family], ids=["untilted", "two_pixel"])
def test_family_keeps_every_largest_lag_size(family):
    results = judge_all(family(), FAMILY_JOBS)
    lost = []
    for symbol, found, largest in results:
        if right(symbol, largest) and not right(symbol, found):
            lost.append(symbol)
            print(f"  lost {describe(symbol)}: {outcome(found)}")
    sized = sum(right(symbol, found) for symbol, found, _ in results)
    print(f"sized right: {sized} of {len(results)}, lost against the largest-lag rule: {len(lost)}")
    assert not lost
