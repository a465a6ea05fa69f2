#!/usr/bin/env python3
"""Share of SLVT cells in a netlist."""

import argparse
import re
import sys

from layout_files import PHYSICAL_ONLY, CheckError, fail_to_run, read_netlist_cells

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    print(f"SLVT share: {args.netlist} against {args.limit:.1f}%")
    try:
        counts = read_netlist_cells(args.netlist)
    except CheckError as error:
        fail_to_run(error)

    # Count standard cells by flavour, leaving out taps, fillers, memories and partitions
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
    cells = sum(flavours.values())
    if not cells:
        fail_to_run("no standard cell in the netlist")
    share = 100 * flavours["SL"] / cells
    print(f"SLVT share: {cells} standard cells: RVT {flavours['R']}, LVT {flavours['L']}, "
          f"SLVT {flavours['SL']}, SRAM flavour {flavours['SRAM']}")
    print(f"SLVT share: left out {physical} taps and fillers and {sum(others.values())} other instances "
          f"({', '.join(sorted(others)) or 'none'})")
    print(f"SLVT share: {share:.2f}%")

    if share > args.limit:
        print(f"FAIL: SLVT share {share:.2f}% is above {args.limit:.1f}%")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
