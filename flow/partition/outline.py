#!/usr/bin/env python3
"""Partition core outline: the one fixed at RTL freeze, checked against the synthesized area.

With --core the outline is the given one, and the synthesized area only gives the starting
utilization. Without it, the outline follows from the utilization target and the aspect, as it did
before the freeze."""

import argparse
import math
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27

# Flip-flops are swapped for their scan twins after the floorplan, so size the core for the twins
SCAN_TWIN = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")


def scan_twin(name):
    match = SCAN_TWIN.match(name)
    if match:
        return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
    return name


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def count_cells(netlist, sizes):
    counts = {}
    instance = re.compile(r"^\s*(\S+)\s+\\?\S+\s*\($")
    with open(netlist) as text:
        for line in text:
            match = instance.match(line)
            if match and match.group(1) in sizes:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--aspect", type=float, required=True, help="height over width")
    parser.add_argument("--column", type=int, default=0,
                        help="macros stacked in the tallest column")
    parser.add_argument("--pin_strip", type=float, default=0.0,
                        help="height left below a macro column for pin wiring (um)")
    parser.add_argument("--core_space", type=float, default=1.08)
    parser.add_argument("--core", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="core fixed at RTL freeze (um): a whole number of sites and of row pairs")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    counts = count_cells(args.netlist, sizes)
    macros = {name: count for name, count in counts.items() if sizes[name][1] > 10 * ROW_HEIGHT}
    cells = {name: count for name, count in counts.items() if name not in macros}
    if not macros:
        sys.exit("outline: no macro found in the netlist")

    # Sum the areas, each flip-flop at its scan twin's size
    cell_area = 0.0
    for name, count in cells.items():
        width, height = sizes.get(scan_twin(name), sizes[name])
        cell_area += width * height * count
    macro_area = sum(sizes[name][0] * sizes[name][1] * count for name, count in macros.items())
    core_area = (cell_area + macro_area) / args.utilization

    tallest = max(sizes[name][1] for name in macros)
    if args.core:
        # Take the frozen core, which must hold the macro column
        sites = round(args.core[0] / SITE_WIDTH)
        rows = round(args.core[1] / ROW_HEIGHT)
        if abs(sites * SITE_WIDTH - args.core[0]) > 1e-6 or abs(rows * ROW_HEIGHT - args.core[1]) > 1e-6 \
                or rows % 2:
            sys.exit(f"outline: core {args.core[0]} x {args.core[1]} um is not a whole number "
                     f"of {SITE_WIDTH} um sites and of row pairs")
        if rows * ROW_HEIGHT < args.column * tallest + args.pin_strip:
            sys.exit("outline: the frozen core is lower than the macro column")
        if cell_area + macro_area > sites * SITE_WIDTH * rows * ROW_HEIGHT:
            sys.exit("outline: the synthesized area does not fit in the frozen core")
    else:
        # Take the height from the aspect, but never below the macro column
        height = math.sqrt(core_area * args.aspect)
        height = max(height, args.column * tallest + args.pin_strip)
        rows = 2 * math.ceil(height / ROW_HEIGHT / 2)
        sites = math.ceil(core_area / (rows * ROW_HEIGHT) / SITE_WIDTH)
    height = rows * ROW_HEIGHT
    width = sites * SITE_WIDTH

    print(f"outline: {sum(cells.values())} cells of {cell_area:.1f} um2, "
          f"{sum(macros.values())} macros of {macro_area:.1f} um2")
    print(f"outline: core {width:.3f} x {height:.3f} um{' (fixed at RTL freeze)' if args.core else ''}, "
          f"utilization {100 * (cell_area + macro_area) / (width * height):.1f}% "
          f"(target {100 * args.utilization:.0f}%)")
    with open(args.output, "w") as out:
        out.write(f"# Core outline, {'fixed at RTL freeze' if args.core else f'at {100 * args.utilization:.0f}% utilization'}\n")
        out.write(f"set core_sites {sites}\n")
        out.write(f"set core_rows {rows}\n")
        out.write(f"set core_space {args.core_space}\n")
        out.write(f"set cell_area {cell_area:.3f}\n")
        out.write(f"set macro_area {macro_area:.3f}\n")


if __name__ == "__main__":
    main()
