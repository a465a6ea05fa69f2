#!/usr/bin/env python3
# Supply bump feed points
#
# Writes the [power] sources of the top's sign-off configuration from the M9 straps of the top's
# grid (a DEF of the power-grid stage or later). Bumps stand 43.2 um apart for each rail, the rails
# interleaved along each row, and none over the notch. Each bump is a pad of 16 um, which feeds every
# strap of its rail under it at five points.

import argparse
import re
import sys

PITCH = 43.2
FIRST_X = 8.28
FIRST_Y = 21.6
PAD = 16.0
POINTS = (-7.2, -3.6, 0.0, 3.6, 7.2)
NETS = ("VDD", "VSS")


def read_straps(def_path):
    """M9 strap centre lines per supply net, with their extent along y, in um."""
    units = None
    die = None
    straps = {net: [] for net in NETS}
    net = None
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("DIEAREA"):
                die = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", line)]
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1) if match.group(1) in NETS else None
            if net is None:
                continue
            match = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
            if match:
                width = int(match.group(1))
                x = int(match.group(2))
                y1 = int(match.group(3))
                y2 = int(match.group(5)) if match.group(5) != "*" else y1
                x2 = match.group(4)
                if x2 != "*" and int(x2) != x:
                    raise SystemExit(f"{def_path}: M9 strap of {net} is not vertical: {line.strip()}")
                straps[net].append((x / units, min(y1, y2) / units, max(y1, y2) / units, width / units))
    if units is None or die is None:
        raise SystemExit(f"{def_path}: no UNITS or DIEAREA")
    for name in NETS:
        if not straps[name]:
            raise SystemExit(f"{def_path}: no M9 straps on {name}")
    return straps, [(x / units, y / units) for x, y in die]


def inside(die, x, y):
    """Point in the die's polygon, by ray crossing."""
    crossings = 0
    for (x1, y1), (x2, y2) in zip(die, die[1:] + die[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


def bump_points(net, straps, die):
    """Feed points of every bump of one rail."""
    offset = 0.0 if net == "VDD" else PITCH / 2
    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    points = []
    bumps = 0
    row = 0
    while FIRST_Y + row * PITCH + PAD / 2 < height:
        centre_y = FIRST_Y + row * PITCH
        column = 0
        while FIRST_X + offset + column * PITCH + PAD / 2 < width:
            centre_x = FIRST_X + offset + column * PITCH
            column += 1
            corners = [(centre_x + dx, centre_y + dy) for dx in (-PAD / 2, PAD / 2) for dy in (-PAD / 2, PAD / 2)]
            if not all(inside(die, x, y) for x, y in corners):
                continue
            under = [s for s in straps if abs(s[0] - centre_x) + s[3] / 2 <= PAD / 2]
            fed = [(x, centre_y + dy) for x, low, high, _ in under for dy in POINTS if low <= centre_y + dy <= high]
            if not fed:
                raise SystemExit(f"bump of {net} at ({centre_x:.2f}, {centre_y:.2f}) has no strap under it")
            points.extend(fed)
            bumps += 1
        row += 1
    return bumps, points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("--config", help="sign-off configuration whose sources block is replaced")
    args = parser.parse_args()

    straps, die = read_straps(args.def_path)
    lines = ["# Sources written by scripts/power_sources.py from the top's grid; do not edit by hand"]
    for net in NETS:
        bumps, points = bump_points(net, straps[net], die)
        print(f"power_sources: {net} {bumps} bumps, {len(points)} feed points", file=sys.stderr)
        lines.append(f"sources.{net} = [")
        for start in range(0, len(points), 5):
            chunk = ", ".join(f'["M9", {x:.3f}, {y:.1f}]' for x, y in points[start:start + 5])
            lines.append(f"  {chunk},")
        lines.append("]")
    block = "\n".join(lines) + "\n"

    if not args.config:
        sys.stdout.write(block)
        return
    with open(args.config) as handle:
        text = handle.read()
    pattern = re.compile(r"(\[power\]\n)(?:#[^\n]*\n)?sources\.VDD = \[.*?\n\]\nsources\.VSS = \[.*?\n\]\n", re.S)
    if not pattern.search(text):
        raise SystemExit(f"{args.config}: no [power] sources block to replace")
    with open(args.config, "w") as handle:
        handle.write(pattern.sub(lambda match: match.group(1) + block, text, count=1))


if __name__ == "__main__":
    main()
