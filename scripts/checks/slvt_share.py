#!/usr/bin/env python3
"""Share of SLVT cells in a netlist."""

import argparse
import re
import sys

from layout_files import PHYSICAL_ONLY, CheckError, fail_to_run, read_netlist_cells

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def count_flavours(path):
    """Standard cells of one netlist by flavour, and the instances left out."""
    try:
        counts = read_netlist_cells(path)
    except CheckError as error:
        fail_to_run(error)
    flavours = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    others = {}
    physical = 0
    for master, count in counts.items():
        match = FLAVOUR.search(master)
        if match and PHYSICAL_ONLY.match(master):
            physical += count
        elif match:
            flavours[match.group(1)] += count
        else:
            others[master] = count
    return flavours, physical, others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, nargs="+",
                        help="netlists, each PATH or PATH*COPIES where a level stands several times in the chip")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    total = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    failed = []
    for entry in args.netlist:
        path, _, copies = entry.partition("*")
        copies = int(copies) if copies else 1
        print(f"SLVT share: {path} against {args.limit:.1f}%")
        flavours, physical, others = count_flavours(path)
        cells = sum(flavours.values())
        if not cells:
            fail_to_run(f"{path}: no standard cell in the netlist")
        share = 100 * flavours["SL"] / cells
        print(f"SLVT share: {cells} standard cells: RVT {flavours['R']}, LVT {flavours['L']}, "
              f"SLVT {flavours['SL']}, SRAM flavour {flavours['SRAM']}")
        print(f"SLVT share: left out {physical} taps and fillers and {sum(others.values())} other instances "
              f"({', '.join(sorted(others)) or 'none'})")
        print(f"SLVT share: {share:.2f}%")
        if share > args.limit:
            failed.append(f"{path} {share:.2f}%")
        for flavour, count in flavours.items():
            total[flavour] += copies * count

    # Whole chip, each level as often as it stands in it
    if len(args.netlist) > 1:
        cells = sum(total.values())
        share = 100 * total["SL"] / cells
        print(f"SLVT share: all {len(args.netlist)} netlists with their copies, {cells} standard cells, "
              f"SLVT {total['SL']}, {share:.2f}%")
        if share > args.limit:
            failed.append(f"all netlists {share:.2f}%")

    if failed:
        print(f"FAIL: SLVT share above {args.limit:.1f}%: {', '.join(failed)}")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
