# Thin tilted symbols drawn one hit a major-axis step

import pytest

from tests.cases.thin_drawing import PERIOD_TOLERANCE, RIPPLE_SYMBOLS, SPLIT_PEAK_SYMBOLS, ThinSymbol, thin_set

from helpers import corner_candidates
from thin_set import describe, judge, outcome, thin_frame

# Symbols of the set that the model sizes wrong, with the reason
LISTED_MISSES = {
    (10, 5, 45): "its dashed sides hold 16 hits each, so no accumulator cell passes the floor of 16, and with "
                 "no dashed line there is no period",
}


def symbol_id(key):
    size, module, angle = key
    return f"{size}x{size}_m{module}_{angle}deg"


def sizes_at_corner(symbol):
    return {(rows, cols) for rows, cols, _, _, valid in judge(symbol)[2] if valid}


def test_drawing_of_the_example():
    symbol = ThinSymbol(22, 8, 45)
    assert symbol.start == pytest.approx((2048, 1923.549), abs=1e-3)
    assert symbol.corner == (2048, 1924)

    # Build the records from the drawn runs of each side
    expected = [(2048 + k, 1924 + k, 96) for k in range(125)] + [(2048 - k, 1924 + k, 32) for k in range(125)]
    for first, last in ((0, 5), (12, 16), (23, 28), (34, 39), (46, 50), (57, 62), (68, 73), (80, 84), (91, 96),
                        (102, 107), (114, 118)):
        for k in range(first, last + 1):
            expected += [(1924 + k, 2048 + k, 96), (2172 - k, 2048 + k, 32)]
    edges = symbol.edges()
    assert sorted(edges) == sorted(expected)

    # Check raster order with the corner's two records kept
    assert edges == sorted(edges, key=lambda edge: (edge[1], edge[0]))
    assert [edge for edge in edges if edge[:2] == (2048, 1924)] == [(2048, 1924, 96), (2048, 1924, 32)]


def test_drawing_set_has_308_symbols():
    symbols = thin_set()
    assert len(symbols) == 308
    assert all(symbol.side < 336 for symbol in symbols)


@pytest.mark.parametrize("size, module, angle", SPLIT_PEAK_SYMBOLS, ids=[symbol_id(key) for key in SPLIT_PEAK_SYMBOLS])
def test_split_peak_symbol_sizes(size, module, angle):
    symbol = ThinSymbol(size, module, angle)
    candidates = corner_candidates(thin_frame(symbol), symbol.corner)
    print(f"{describe(symbol)}: " + ", ".join(f"{c.rows}x{c.cols} periods {c.period_a}/{c.period_b}"
                                              for c in candidates))
    assert candidates
    for candidate in candidates:
        assert candidate.size_valid
        assert (candidate.rows, candidate.cols) == (size, size)
        for period in (candidate.period_a, candidate.period_b):
            assert abs(period - 32 * module) <= PERIOD_TOLERANCE


def test_thin_set_misses_only_the_listed_symbols():
    symbols = thin_set()
    wrong = {}
    for index, symbol in enumerate(symbols):
        _, right, found = judge(symbol)
        if not right:
            wrong[(symbol.size, symbol.module, symbol.angle)] = found
            print(f"  wrong {describe(symbol)}: {outcome(found)}")
        if (index + 1) % 100 == 0:
            print(f"  {index + 1} of {len(symbols)} symbols sized")
    print(f"sized right: {len(symbols) - len(wrong)} of {len(symbols)}")
    assert set(wrong) == set(LISTED_MISSES)


@pytest.mark.parametrize("key", RIPPLE_SYMBOLS, ids=[symbol_id(key) for key in RIPPLE_SYMBOLS])
def test_ripple_symbol_sizes(key):
    # R(1) lies above twice the narrow swing, so the wide search goes on to its next peak, lag 11 or 22, whose
    # multiple confirms it
    size, module, angle = key
    assert sizes_at_corner(ThinSymbol(size, module, angle)) == {(size, size)}


@pytest.mark.parametrize("key", [
    pytest.param(key, marks=pytest.mark.xfail(strict=True, reason=f"listed miss: {reason}"), id=symbol_id(key))
    for key, reason in LISTED_MISSES.items()
])
def test_listed_miss_sizes(key):
    size, module, angle = key
    assert sizes_at_corner(ThinSymbol(size, module, angle)) == {(size, size)}
