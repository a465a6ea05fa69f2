#!/usr/bin/env python3
"""Widths of the channels between partitions at the top."""

import argparse
import sys

from layout_files import CheckError, blocks, fail_to_run, read_def, read_lefs


def channels(boxes):
    """Gaps between pairs of blocks that face each other with nothing between them."""
    found = []
    names = sorted(boxes)
    for first in names:
        for second in names:
            a, b = boxes[first], boxes[second]
            for axis in (0, 1):
                other = 1 - axis
                low = max(a[other], b[other])
                high = min(a[other + 2], b[other + 2])
                if high <= low or b[axis] < a[axis + 2]:
                    continue
                gap = (a[axis + 2], b[axis])
                between = [gap[0], low, gap[1], high] if axis == 0 else [low, gap[0], high, gap[1]]
                blocked = any(
                    name not in (first, second)
                    and box[0] < between[2] and box[2] > between[0] and box[1] < between[3] and box[3] > between[1]
                    for name, box in boxes.items())
                if not blocked:
                    found.append((first, second, "east-west" if axis == 0 else "north-south", gap[1] - gap[0], between))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the partitions")
    parser.add_argument("--limit", type=float, default=12.0, help="widest channel in um")
    args = parser.parse_args()

    print(f"channel widths: {args.def_file} against {args.limit:.1f} um")
    try:
        macros, _, _ = read_lefs(args.lef)
        boxes = blocks(read_def(args.def_file), macros)
    except CheckError as error:
        fail_to_run(error)
    if len(boxes) < 2:
        fail_to_run(f"{len(boxes)} partition(s) placed, so there is no channel to measure")

    # Reject overlaps, then measure every facing pair
    failed = False
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                print(f"channel widths: {first} overlaps {second}")
                failed = True
    found = channels(boxes)
    if not found:
        fail_to_run("no two partitions face each other")
    for first, second, direction, width, box in found:
        verdict = "ok" if width <= args.limit + 1e-6 else "too wide"
        print(f"channel widths: {first} to {second} ({direction}) {width:.3f} um over "
              f"x {box[0]:.3f}-{box[2]:.3f} y {box[1]:.3f}-{box[3]:.3f}: {verdict}")
        failed |= width > args.limit + 1e-6

    if failed:
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
