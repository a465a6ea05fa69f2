#!/usr/bin/env python3
# Expected results of the period unit's bench from the reference model

import argparse
import re
import sys
from dataclasses import dataclass
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY))
sys.path.insert(0, str(Path(__file__).resolve().parent))

from model.config import FrameConfig  # noqa: E402
from model.verifier import MAX_LAG, Verifier, autocorrelation, find_period, module_count  # noqa: E402
from model.frame import run_frame  # noqa: E402
from tests.cases.short_period_drawing import ShortSymbol  # noqa: E402
from tests.cases.thin_drawing import SPLIT_PEAK_SYMBOLS, ThinSymbol  # noqa: E402

from helpers import corner_candidates  # noqa: E402
from thin_set import thin_frame  # noqa: E402

BENCH = REPOSITORY / "tb" / "unit" / "verifier" / "verifier_period_tb.sv"
LAG_BITS = 25
PERIOD_BITS = 11
COUNT_BITS = 12
DIGITS_PER_LINE = 90

# Dashed side of each thin symbol on the bench: the arm (a or b) of the first candidate at the corner whose
# largest R lies furthest from the drawing's period
THIN_SIDES = {(22, 8, 45): "a", (16, 8, 45): "a", (22, 9, 45): "a", (36, 9, 45): "a", (20, 6, 45): "b",
              (52, 6, 45): "a", (20, 6, 30): "a", (22, 10, 30): "a", (18, 10, 60): "a", (22, 10, 60): "a"}

# Dashed side of each short-period symbol on the bench, (size, module, angle, pos_shift): a multiple counted
# once too often by a three-lag centroid, a p0 read off by its centroid, and a true p0 of 4 bins that the wide
# search's later peaks replaced
SHORT_SIDES = {(18, 4.5, 90, 2): "a", (20, 2, 37, 0): "a", (44, 2, 70, 0): "a"}


@dataclass
class BenchCase:
    name: str
    fall_frac: int
    length: int
    correlation: list
    first: int = 0
    digits: str = ""


def correlate(histogram):
    return autocorrelation(histogram + [0] * (512 - len(histogram)))


def digit_histogram(digits, first):
    histogram = [0] * 512
    for index, digit in enumerate(digits):
        histogram[first + index] = int(digit)
    return histogram


def bench_cases():
    """Return the bench's cases in its order, with R built as the bench builds it."""
    cases = []
    correlation = [0] * (MAX_LAG + 1)

    def add(name, fall_frac, length, values=None):
        cases.append(BenchCase(name, fall_frac, length, list(values if values is not None else correlation)))

    correlation[0] = 2000
    correlation[1:] = [1000 if lag % 8 == 0 else 100 for lag in range(1, MAX_LAG + 1)]
    add("period 8", 8, 100)

    histogram = [0] * 512
    k = 0
    while 13 * k + 1 < 1024:
        histogram[(13 * k + 1) // 2] = 5 + k % 3
        k += 1
    add("period 6.5", 9, 300, correlate(histogram))

    # R(0) stays at 2000 over the next three cases, as on the bench
    correlation[1:] = [1500] * MAX_LAG
    add("no fall", 8, 50)
    correlation[1:] = [1000 - 10 * lag for lag in range(1, MAX_LAG + 1)]
    add("no rise", 8, 50)
    correlation[1:] = [1500 if lag == MAX_LAG else 100 for lag in range(1, MAX_LAG + 1)]
    add("region at 64", 8, 1023)

    correlation[:] = [100, 10, 60, 40] + [60] * (MAX_LAG - 3)
    add("flat from lag 4", 8, 100)

    histogram = [0] * 512
    for n in range(3, 512, 11):
        histogram[n] = 255
        if n + 1 < 512:
            histogram[n + 1] = 200
    add("saturated", 12, 1023, correlate(histogram))

    correlation[:] = [1000, 100, 600, 600] + [100] * (MAX_LAG - 3)
    add("tie in region", 8, 77)

    histogram = [8 if 40 <= n < 80 and (n - 40) % 4 < 2 else 0 for n in range(512)]
    add("short side", 8, 38, correlate(histogram))

    correlation[:] = [100, 10, 60, 10, 55, 10, 49] + [0] * (MAX_LAG - 6)
    add("window below", 8, 100)

    for name, digits, first in (
            ("thin diagonal",
             "1101110110000000000011101101100000000001011011101000000000010111011010000000000110110111", 207),
            ("thin lattice, dip in the peak",
             "110111011010000000000110110111000000000001101110110000000000011101101100000000001011011101", 208),
            ("thin lattice, rise at lag 3",
             "110110111000000000001110110110000000000101101101100000000001011101101000000000011011011011", 218)):
        add(name, 8, 99, correlate(digit_histogram(digits, first)))

    # R(0) stays at 100 over the second search's five cases
    correlation[:] = [100] + [40] * MAX_LAG
    correlation[1:4] = [30, 52, 30]
    add("wide search finds none", 8, 99)
    correlation[1:] = [20] * MAX_LAG
    correlation[9:13] = [40, 60, 40, 70]
    add("wide peak short of 2 p0", 8, 99)
    correlation[1:] = [30] * MAX_LAG
    correlation[1:4] = [40, 45, 60]
    correlation[40] = 80
    add("wide peak past 2 p0", 8, 99)
    correlation[8] = 55
    add("R just past the window", 8, 99)
    correlation[1:] = [38 if lag < 19 else 30 for lag in range(1, MAX_LAG + 1)]
    correlation[19], correlation[20], correlation[35] = 40, 60, 70
    add("wide peak past lag 32, short of 2 p0", 8, 99)

    # R(0) = 160, so twice the narrow swing is 60: p0 = 3 has no multiple, and the later peak at lag 12 with its
    # multiple at 24 is tried only when R(1) lies above 60
    correlation[:] = [160] + [20] * MAX_LAG
    correlation[1], correlation[3], correlation[12], correlation[24] = 60, 100, 120, 110
    add("later peak, R(1) at twice the narrow swing", 8, 99)
    correlation[1] = 61
    add("later peak, R(1) above twice the narrow swing", 8, 99)

    histogram = [(1 if n % 3 == 0 else 2 if n % 3 == 1 else 0) if 100 <= n < 400 else 0 for n in range(512)]
    add("period 3", 8, 100, correlate(histogram))
    histogram = [1 if 100 <= n < 400 and n % 2 == 0 else 0 for n in range(512)]
    add("period 2", 8, 100, correlate(histogram))

    cases += thin_cases()
    cases += short_cases()
    return cases


def thin_name(key):
    size, module, angle = key
    return f"thin {size}x{size} m{module} {angle}deg"


def thin_cases():
    """Return one dashed side of each thin symbol, its histogram taken from the model's frame."""
    cases = []
    for key in SPLIT_PEAK_SYMBOLS:
        symbol = ThinSymbol(*key)
        result = thin_frame(symbol)
        candidate = corner_candidates(result, symbol.corner)[0]
        verifier = Verifier(FrameConfig(solid_frac=11))
        verifier.set_lines(result.segments)
        if THIN_SIDES[key] == "a":
            arm, line = candidate.line_a, verifier.dashed_side(candidate.line_a, candidate.line_b, candidate.far_b)
        else:
            arm, line = candidate.line_b, verifier.dashed_side(candidate.line_b, candidate.line_a, candidate.far_a)
        histogram = result.histograms[line]
        if max(histogram) > 9:
            raise ValueError(f"{thin_name(key)}: a count of {max(histogram)} does not fit one digit")
        used = [index for index, count in enumerate(histogram) if count]
        digits = "".join(str(count) for count in histogram[used[0]:used[-1] + 1])
        cases.append(BenchCase(thin_name(key), FrameConfig().fall_frac, result.segments[arm].length,
                               correlate(digit_histogram(digits, used[0])), used[0], digits))
    return cases


def short_name(key):
    size, module, angle, pos_shift = key
    return f"short {size}x{size} m{module:g} {angle}deg ps{pos_shift}"


def short_cases():
    """Return one dashed side of each short-period symbol, its histogram taken from the model's frame."""
    cases = []
    for key, arm_name in SHORT_SIDES.items():
        symbol = ShortSymbol(*key)
        config = FrameConfig(pos_shift=symbol.pos_shift)
        result = run_frame(config, symbol.edges())
        candidate = corner_candidates(result, symbol.corner)[0]
        verifier = Verifier(config)
        verifier.set_lines(result.segments)
        if arm_name == "a":
            arm, line = candidate.line_a, verifier.dashed_side(candidate.line_a, candidate.line_b, candidate.far_b)
        else:
            arm, line = candidate.line_b, verifier.dashed_side(candidate.line_b, candidate.line_a, candidate.far_a)
        histogram = result.histograms[line]
        if max(histogram) > 9:
            raise ValueError(f"{short_name(key)}: a count of {max(histogram)} does not fit one digit")
        used = [index for index, count in enumerate(histogram) if count]
        digits = "".join(str(count) for count in histogram[used[0]:used[-1] + 1])
        cases.append(BenchCase(short_name(key), config.fall_frac, result.segments[arm].length,
                               correlate(digit_histogram(digits, used[0])), used[0], digits))
    return cases


def expected(case):
    """Return (has_period, q4, module count, period) as the bench expects them."""
    if any(value >= 1 << LAG_BITS for value in case.correlation):
        raise ValueError(f"{case.name}: R does not fit the bench's {LAG_BITS}-bit lag value")
    period = find_period(case.correlation, case.fall_frac)
    if period is None:
        return 0, 0, 0, None
    count = module_count(case.length, period)
    if period.q4 >= 1 << PERIOD_BITS or count >= 1 << COUNT_BITS:
        raise ValueError(f"{case.name}: q4 {period.q4} or count {count} does not fit the period unit's outputs")
    return 1, period.q4, count, period


def check_line(case):
    has_period, q4, count, _ = expected(case)
    return f'check_period("{case.name}", {case.fall_frac}, {case.length}, 1\'b{has_period}, {q4}, {count});'


def thin_block(case):
    """Return the bench lines that correlate a thin side's histogram and check it."""
    pieces = [case.digits[start:start + DIGITS_PER_LINE] for start in range(0, len(case.digits), DIGITS_PER_LINE)]
    lines = [f'    counts = "{pieces[0]}";'] + [f'    counts = {{counts, "{piece}"}};' for piece in pieces[1:]]
    lines += [f"    correlate_digits(counts, {case.first});", f"    {check_line(case)}"]
    return "\n".join(lines)


def bench_checks(text):
    """Return {name: (fall_frac, length, has_period, q4, count)} from the bench's check_period calls."""
    checks = {}
    pattern = re.compile(r'check_period\("([^"]+)",\s*(\d+),\s*(\d+),\s*1\'b([01]),\s*(\d+),\s*(\d+)\);')
    for line in text.splitlines():
        if "check_period(" in line and "task" not in line:
            match = pattern.search(line)
            if not match:
                raise ValueError(f"unparsed bench line: {line.strip()}")
            name = match.group(1)
            if name in checks:
                raise ValueError(f"bench checks {name} twice")
            checks[name] = tuple(int(group) for group in match.groups()[1:])
    return checks


def bench_histograms(text):
    """Return {name: (digits, first)} for the thin sides that the bench correlates from digit strings."""
    found = {}
    pattern = re.compile(r'counts = "([0-9]*)";((?:\s*counts = \{counts, "[0-9]*"\};)*)\s*'
                         r'correlate_digits\(counts, (\d+)\);\s*check_period\("([^"]+)"')
    for match in pattern.finditer(text):
        digits = match.group(1) + "".join(re.findall(r'"([0-9]*)"', match.group(2)))
        found[match.group(4)] = (digits, int(match.group(3)))
    return found


def compare(text, cases):
    """Return the differences between the bench and the model, one line each."""
    differences = []
    checks = bench_checks(text)
    histograms = bench_histograms(text)
    for case in cases:
        has_period, q4, count, _ = expected(case)
        want = (case.fall_frac, case.length, has_period, q4, count)
        if case.name not in checks:
            differences.append(f"{case.name}: not on the bench")
            continue
        if checks[case.name] != want:
            differences.append(f"{case.name}: bench {checks[case.name]}, model {want}")
        if case.digits and histograms.get(case.name) != (case.digits, case.first):
            differences.append(f"{case.name}: the bench's histogram differs from the model's")
    for name in sorted(set(checks) - {case.name for case in cases}):
        differences.append(f"{name}: on the bench but not here")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Print the period unit's bench results from the reference model")
    parser.add_argument("--check", action="store_true", help="compare the bench's expected values with the model")
    parser.add_argument("--bench", type=Path, default=BENCH)
    arguments = parser.parse_args()
    cases = bench_cases()
    print(f"{len(cases)} period cases from the reference model")
    for case in cases:
        has_period, q4, count, period = expected(case)
        detail = "no period" if period is None else f"M {period.multiple}, L16 {period.lag16}"
        print(f"  {case.name}: {detail}")
        print(f"    {check_line(case)}")
    print("thin sides as bench lines:")
    for case in cases:
        if case.digits:
            print(thin_block(case))
    if arguments.check:
        differences = compare(arguments.bench.read_text(), cases)
        for difference in differences:
            print(f"  DIFF {difference}")
        print(f"bench {arguments.bench.name}: {len(differences)} differences from the model")
        sys.exit(1 if differences else 0)


if __name__ == "__main__":
    main()
