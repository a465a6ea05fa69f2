#!/usr/bin/env python3
"""Cells of a level's layout by kind: function, hold buffers, spares, physical cells and macros."""
import argparse
import re
import sys

KINDS = ("function", "hold", "spare", "physical", "macro")


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = float(words[1]) * float(words[3].rstrip(";"))
                elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
    if not sizes:
        raise SystemExit("cell counts: no cell size in the LEF files")
    return sizes


def kind_of(instance, master, macros):
    if master in macros:
        return "macro"
    if re.match(r"(FILLER|TAPCELL|DECAP)", master):
        return "physical"
    if re.match(r"hold\d+$", instance):
        return "hold"
    if instance.startswith("spare_"):
        return "spare"
    return "function"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macro_lef", nargs="*", default=[])
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef + args.macro_lef)
    macros = set(read_sizes(args.macro_lef)) if args.macro_lef else set()
    counts = dict.fromkeys(KINDS, 0)
    areas = dict.fromkeys(KINDS, 0.0)
    in_components = False
    seen = 0
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if not match:
                continue
            instance, master = match.group(1).replace("\\", ""), match.group(2)
            if master not in sizes:
                raise SystemExit(f"cell counts: no size for {master} of {instance}")
            kind = kind_of(instance, master, macros)
            counts[kind] += 1
            areas[kind] += sizes[master]
            seen += 1
    if not seen:
        raise SystemExit(f"cell counts: no component in {args.def_file}")
    cells = counts["function"] + counts["hold"] + counts["spare"]
    print(f"cells: {args.level} {cells} placed cells: {counts['function']} function, {counts['hold']} hold buffers, "
          f"{counts['spare']} spares; {counts['macro']} macros")
    print(f"area: {args.level} function {areas['function']:.1f} um2, hold buffers {areas['hold']:.1f} um2, "
          f"spares {areas['spare']:.1f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
