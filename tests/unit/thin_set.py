#!/usr/bin/env python3
# Sizes of the thin symbol set through the whole model

import argparse
import sys
import time
from multiprocessing import Pool
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
sys.path.insert(0, str(Path(__file__).resolve().parent))

from model.config import FrameConfig  # noqa: E402
from model.frame import run_frame  # noqa: E402
from tests.cases.thin_drawing import SET_MODULES, ThinSymbol, thin_set  # noqa: E402

from helpers import corner_candidates  # noqa: E402

CONFIG = FrameConfig(solid_frac=11)


def thin_frame(symbol):
    """Run the symbol through the model, with the same records in pass one and pass two."""
    return run_frame(CONFIG, symbol.edges())


def judge(symbol):
    """Return (symbol, right, found) where found lists (rows, cols, period_a, period_b, size_valid) at the corner.

    The symbol is sized right when a candidate within 4 px of its corner pixel has a size of size x size and
    no candidate there has another size.
    """
    found = [(candidate.rows, candidate.cols, candidate.period_a, candidate.period_b, candidate.size_valid)
             for candidate in corner_candidates(thin_frame(symbol), symbol.corner)]
    sizes = {(rows, cols) for rows, cols, _, _, valid in found if valid}
    return symbol, sizes == {(symbol.size, symbol.size)}, found


def describe(symbol):
    return f"{symbol.size}x{symbol.size}, {symbol.module} px modules at {symbol.angle:g} degrees"


def outcome(found):
    """Return what the model gives at the corner, in words."""
    if not found:
        return "no candidate at the corner"
    return ", ".join(f"{rows}x{cols} periods {period_a}/{period_b}" if valid else "no size"
                     for rows, cols, period_a, period_b, valid in found)


def main():
    parser = argparse.ArgumentParser(description="Size the thin symbol set at solid_frac 11")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    symbols = thin_set()
    print(f"sizing {len(symbols)} thin symbols: modules {min(SET_MODULES)} to {max(SET_MODULES)} px, "
          f"sides under 336 px, solid_frac {CONFIG.solid_frac}, every other register at reset")
    started = time.time()
    results = []
    with Pool(arguments.jobs) as pool:
        for result in pool.imap(judge, symbols, chunksize=4):
            results.append(result)
            if len(results) % 50 == 0 or len(results) == len(symbols):
                print(f"  {len(results)} of {len(symbols)} symbols done in {time.time() - started:.1f} s")

    # Report the module groups, then every wrong symbol
    for module in SET_MODULES:
        group = [right for symbol, right, _ in results if symbol.module == module]
        print(f"  {module} px modules: {sum(group)} of {len(group)} sized right")
    wrong = [(symbol, found) for symbol, right, found in results if not right]
    print(f"sized right: {len(results) - len(wrong)} of {len(results)}")
    for symbol, found in wrong:
        print(f"  wrong {describe(symbol)}: {outcome(found)}")


if __name__ == "__main__":
    main()
