#!/usr/bin/env python3
"""Frozen cells that an ECO removed or moved, as the [frozen] table's except list."""
import argparse
import re
import sys


def read_components(path):
    cells = {}
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if match:
                name, master, x, y, orient = match.groups()
                cells[name] = (master, int(x), int(y), orient)
    if not cells:
        raise SystemExit(f"frozen except: no placed component in {path}")
    return cells


def pattern(name):
    return name.replace("\\[", "*").replace("\\]", "*").replace("[", "*").replace("]", "*")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="the frozen layout's DEF")
    parser.add_argument("--eco", required=True, help="the ECO layout's DEF")
    args = parser.parse_args()

    frozen = read_components(args.frozen)
    eco = read_components(args.eco)
    removed = sorted(name for name in frozen if name not in eco and not frozen[name][0].startswith("FILLER"))
    moved = sorted(name for name in frozen if name in eco and not frozen[name][0].startswith("FILLER")
                   and frozen[name][1:] != eco[name][1:])
    print(f"# frozen except: {len(removed)} removed, {len(moved)} moved", file=sys.stderr)
    for title, names in (("Removed", removed), ("Moved", moved)):
        print(f"  # {title}")
        line = " "
        for name in names:
            item = f' "{pattern(name)}",'
            if len(line) + len(item) > 110:
                print(line)
                line = " "
            line += item
        if line.strip():
            print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
