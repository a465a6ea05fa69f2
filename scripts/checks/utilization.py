#!/usr/bin/env python3
"""Partition utilization against its starting target."""

import argparse
import sys

from layout_files import PHYSICAL_ONLY, CheckError, blocks, fail_to_run, read_def, read_lefs


def measure(design, macros, sites):
    """Starting utilization (netlist cells and memories) and placed utilization (all cells) in percent."""
    memories = blocks(design, macros)

    # Take the core as the box of the rows and the memories
    if not design["rows"]:
        raise CheckError("no rows in the DEF")
    boxes = list(memories.values())
    for row in design["rows"]:
        if row["site"] not in sites:
            raise CheckError(f"no LEF size for site {row['site']}")
        site_width, site_height = sites[row["site"]]
        boxes.append((row["x"], row["y"], row["x"] + row["count"] * site_width, row["y"] + site_height))
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    outline = f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um"

    # Take a die that is no rectangle whole, since its core is no box
    if len(design["die"]) > 4:
        points = design["die"]
        core_area = abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))) / 2
        outline = f"die polygon of {len(points)} corners"

    # Sum the netlist's logic, the cells that repair added, taps and memories
    logic = repair = taps = spares = 0.0
    for name, entry in design["components"].items():
        if name in memories:
            continue
        master = macros.get(entry["master"])
        if master is None or master["size"] is None:
            raise CheckError(f"no LEF size for {entry['master']}")
        area = master["size"][0] * master["size"][1]
        if PHYSICAL_ONLY.match(entry["master"]):
            taps += area
        elif name.startswith("spare_"):
            spares += area
        elif entry["source"] == "TIMING":
            repair += area
        else:
            logic += area
    memory = sum((box[2] - box[0]) * (box[3] - box[1]) for box in memories.values())
    print(f"utilization: {outline} = {core_area:.1f} um2")
    print(f"utilization: netlist cells {logic:.1f} um2, repair cells {repair:.1f} um2, spare cells {spares:.1f} um2, "
          f"{len(memories)} blocks {memory:.1f} um2, taps {taps:.1f} um2")
    starting = 100 * (logic + memory) / core_area
    placed = 100 * (logic + repair + spares + memory + taps) / core_area
    print(f"utilization: starting {starting:.2f}% (netlist cells and blocks), "
          f"placed {placed:.2f}% (all cells, taps included)")
    return starting, placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and memory LEFs")
    parser.add_argument("--target", type=float, required=True, help="starting utilization in percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="allowed distance from the target in points")
    args = parser.parse_args()

    print(f"utilization: {args.def_file} against {args.target:.1f}% +- {args.tolerance:.1f}")
    try:
        macros, _, sites = read_lefs(args.lef)
        starting, _ = measure(read_def(args.def_file), macros, sites)
    except CheckError as error:
        fail_to_run(error)

    if abs(starting - args.target) > args.tolerance:
        print(f"FAIL: starting utilization {starting:.2f}% is more than {args.tolerance:.1f} points "
              f"from {args.target:.1f}%")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
