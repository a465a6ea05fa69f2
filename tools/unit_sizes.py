#!/usr/bin/env python3
"""Unit size table from the cell usage report of a synthesis that kept its modules."""

import argparse
import re
import sys
from collections import defaultdict

MODULE = re.compile(r"^=== (\S+) ===$")
CELLS = re.compile(r"^\s+(\d+)\s+([\d.]+) cells$")
REGISTER = re.compile(r"^\s+(\d+)\s+[\d.]+\s+\S*(DFF|SDF)\S*$")


def unit_name(module):
    # Strip the variant marks that synthesis appends to a kept module
    return re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", module)


def read_report(path):
    units = defaultdict(lambda: {"instances": 0, "cells": 0, "area": 0.0, "registers": 0})
    module = None
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            match = MODULE.match(line)
            if match:
                module = unit_name(match.group(1))
                units[module]["instances"] += 1
                continue
            match = CELLS.match(line)
            if match and module:
                units[module]["cells"] += int(match.group(1))
                units[module]["area"] += float(match.group(2))
                continue
            match = REGISTER.match(line)
            if match and module:
                units[module]["registers"] += int(match.group(1))
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--top", required=True)
    parser.add_argument("--total", type=int, required=True, help="cells of the level's own synthesis")
    arguments = parser.parse_args()

    # Read and check the sum against the level's count
    units = read_report(arguments.report)
    if not units:
        sys.exit(f"{arguments.report}: no module found")
    # The top's entry sums the whole level, so its own logic is what the units leave
    if arguments.top not in units:
        sys.exit(f"{arguments.report}: no entry for {arguments.top}")
    level = units.pop(arguments.top)
    below = sum(unit["cells"] for unit in units.values())
    registers_below = sum(unit["registers"] for unit in units.values())
    if below > arguments.total:
        sys.exit(f"the units add up to {below} cells, more than the level's {arguments.total}")
    units[arguments.top + " (own logic)"] = {"instances": 1, "cells": arguments.total - below, "area": 0.0,
                                              "registers": level["registers"] - registers_below}
    total = arguments.total
    print(f"{'unit':32} {'cells':>7} {'share':>6} {'registers':>9}")
    for name, unit in sorted(units.items(), key=lambda item: -item[1]["cells"]):
        if unit["cells"] == 0:
            continue
        share = 100.0 * unit["cells"] / total
        print(f"{name:32} {unit['cells']:7} {share:5.1f}% {unit['registers']:9}")
    print(f"{'total':32} {total:7}")


if __name__ == "__main__":
    main()
