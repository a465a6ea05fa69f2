#!/usr/bin/env python3
# Sizes of the short-period families under the period rule and under the largest-lag rule

import argparse
import sys
import time
from multiprocessing import Pool
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
sys.path.insert(0, str(Path(__file__).resolve().parent))

from model.config import FrameConfig  # noqa: E402
from model.frame import run_frame  # noqa: E402
from model.verifier import Verifier  # noqa: E402
from tests.cases.short_period_drawing import table_symbols, two_pixel_family, untilted_family  # noqa: E402

from helpers import LargestLagVerifier, corner_candidates  # noqa: E402

FAMILIES = {"untilted": untilted_family, "two_pixel": two_pixel_family, "table": table_symbols}


class RecordingVerifier(Verifier):
    """Keeps its histograms and lines, so that other period rules can size the same frame."""
    last = None

    def candidates(self):
        RecordingVerifier.last = self
        return super().candidates()


def sizes(verifier_class, recorded, symbol):
    """Return the candidates at the symbol's corner as (rows, cols, period_a, period_b, size_valid)."""
    verifier = verifier_class(recorded.config)
    verifier.histograms = recorded.histograms
    verifier.set_lines(recorded.lines)
    found = [candidate for candidate in verifier.candidates() if not candidate.empty]
    corner = symbol.corner
    return [(c.rows, c.cols, c.period_a, c.period_b, c.size_valid) for c in found
            if max(abs(c.corner[0] - corner[0]), abs(c.corner[1] - corner[1])) <= 4]


def right(symbol, found):
    """A symbol is sized right when the sized candidates at its corner are all size x size, and there is one."""
    return {(rows, cols) for rows, cols, _, _, valid in found if valid} == {(symbol.size, symbol.size)}


def judge(symbol):
    """Return (symbol, found under the rule, found under the largest-lag rule) from one run of the frame."""
    run_frame(FrameConfig(pos_shift=symbol.pos_shift), symbol.edges(), verifier_class=RecordingVerifier)
    recorded = RecordingVerifier.last
    return symbol, sizes(Verifier, recorded, symbol), sizes(LargestLagVerifier, recorded, symbol)


def judge_all(symbols, jobs):
    if jobs <= 1:
        return [judge(symbol) for symbol in symbols]
    with Pool(jobs) as pool:
        return pool.map(judge, symbols, chunksize=16)


def describe(symbol):
    return f"{symbol.size}x{symbol.size}, {symbol.module:g} px modules at {symbol.angle:g} degrees, pos_shift {symbol.pos_shift}"


def outcome(found):
    if not found:
        return "no candidate at the corner"
    return ", ".join(f"{rows}x{cols} periods {period_a}/{period_b}" if valid else "no size"
                     for rows, cols, period_a, period_b, valid in found)


def main():
    parser = argparse.ArgumentParser(description="Size the short-period families under both rules")
    parser.add_argument("families", nargs="*", help=f"any of {', '.join(FAMILIES)}; all when none is named")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--wrong", action="store_true", help="list every symbol that the rule sizes wrong")
    arguments = parser.parse_args()
    for name in arguments.families or list(FAMILIES):
        if name not in FAMILIES:
            parser.error(f"no family {name}")
        started = time.time()
        results = judge_all(FAMILIES[name](), arguments.jobs)
        rule = [right(symbol, found) for symbol, found, _ in results]
        largest = [right(symbol, found) for symbol, _, found in results]
        lost = [(symbol, found) for (symbol, found, _), now, before in zip(results, rule, largest) if before and not now]
        gained = [symbol for (symbol, _, _), now, before in zip(results, rule, largest) if now and not before]
        print(f"{name}: {len(results)} symbols in {time.time() - started:.1f} s; sized right by the rule {sum(rule)}, "
              f"by the largest-lag rule {sum(largest)}; lost {len(lost)}, gained {len(gained)}")
        for symbol, found in lost:
            print(f"  lost {describe(symbol)}: {outcome(found)}")
        if arguments.wrong:
            for (symbol, found, _), now in zip(results, rule):
                if not now:
                    print(f"  wrong {describe(symbol)}: {outcome(found)}")


if __name__ == "__main__":
    main()
