#!/usr/bin/env python3
"""Check that the top's signal wires cross a partition only north to south on M7."""

import argparse
import re
import sys

CROSSING_LAYER = "M7"
PIN_TOLERANCE = 0.1       # microns past a pin's inner edge that its access wire and via may reach


def read_lef(paths):
    """Size of each block and how deep its signal pins reach in from its edges, in microns."""
    blocks = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, size, depth, pin, supply = words[1], None, 0.0, None, False
                elif not macro:
                    continue
                elif words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin, supply = words[1], False
                elif words[0] == "OBS":
                    pin = None
                elif pin and words[0] == "USE":
                    supply = words[1] in ("POWER", "GROUND")
                elif pin and not supply and words[0] == "RECT" and size:
                    left, bottom, right, top = (float(value) for value in words[1:5])
                    depth = max(depth, min(right, top, size[0] - left, size[1] - bottom))
                elif words[:2] == ["END", macro]:
                    blocks[macro] = {"size": size, "pin_depth": depth + PIN_TOLERANCE}
                    macro = None
    if not blocks:
        sys.exit("crossings: no block in the LEF files")
    return blocks


def tokens(path):
    with open(path) as text:
        for line in text:
            yield from line.replace(";", " ; ").split()


def read_def(path, blocks):
    """Block boxes, and each regular wire's segments and vias as (net, layer, x1, y1, x2, y2)."""
    stream = tokens(path)
    units = None
    boxes = []
    segments = []
    section = None
    for word in stream:
        if word == "UNITS":
            next(stream)
            next(stream)
            units = float(next(stream))
        elif word in ("COMPONENTS", "NETS") and section is None:
            section = word
        elif word == "END" and section:
            if next(stream) != section:
                continue
            section = None
        elif section == "COMPONENTS" and word == "-":
            statement = []
            for item in stream:
                if item == ";":
                    break
                statement.append(item)
            name, master = statement[0], statement[1]
            if master not in blocks:
                continue
            at = [index for index, item in enumerate(statement) if item in ("PLACED", "FIXED")]
            if not at:
                sys.exit(f"crossings: block {name} is not placed")
            x, y = float(statement[at[0] + 2]) / units, float(statement[at[0] + 3]) / units
            orient = statement[at[0] + 5]
            width, height = blocks[master]["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            margin = blocks[master]["pin_depth"]
            boxes.append((name, (x + margin, y + margin, x + width - margin, y + height - margin)))
        elif section == "NETS" and word == "-":
            statement = []
            for item in stream:
                if item == ";":
                    break
                statement.append(item)
            segments.extend(net_wires(statement, units))
    if units is None:
        sys.exit(f"crossings: no UNITS in {path}")
    return boxes, segments


def net_wires(statement, units):
    """Wire segments of one net statement, vias as zero-length segments on the via's name."""
    name = statement[0]
    wires = []
    layer = None
    last = None
    index = 1
    while index < len(statement):
        item = statement[index]
        if item in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = statement[index + 1]
            last = None
            index += 2
            continue
        if item == "(" and layer:
            end = statement.index(")", index)
            values = statement[index + 1:end]
            x = last[0] if values[0] == "*" else float(values[0]) / units
            y = last[1] if values[1] == "*" else float(values[1]) / units
            if last is not None and (x, y) != last:
                wires.append((name, layer, last[0], last[1], x, y))
            last = (x, y)
            index = end + 1
            continue
        if item == "RECT" and layer and last:
            end = statement.index(")", index)
            left, bottom, right, top = (float(value) / units for value in statement[index + 2:end])
            wires.append((name, layer, last[0] + left, last[1] + bottom, last[0] + right, last[1] + top))
            index = end + 1
            continue
        if item == "+":
            layer = None if statement[index + 1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD") else layer
            index += 1
            continue
        if layer and last and re.match(r"^[A-Za-z]", item) and item not in ("MASK", "TAPER", "TAPERRULE", "STYLE",
                                                                           "VIRTUAL", "N", "S", "E", "W", "FN",
                                                                           "FS", "FE", "FW"):
            wires.append((name, "via:" + item, last[0], last[1], last[0], last[1]))
        index += 1
    return wires


def overlaps(segment, box):
    left, bottom, right, top = box
    x_low, x_high = sorted((segment[2], segment[4]))
    y_low, y_high = sorted((segment[3], segment[5]))
    return x_low < right and x_high > left and y_low < top and y_high > bottom


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--lef", nargs="+", required=True, help="the partitions' LEF abstracts")
    parser.add_argument("--add_bad_wire", action="store_true",
                        help="add an east-west M7 wire across the first partition, which must fail")
    args = parser.parse_args()

    blocks = read_lef(args.lef)
    boxes, segments = read_def(args.def_file, blocks)
    if not boxes:
        sys.exit("crossings: no partition placed in the DEF")
    if not segments:
        sys.exit("crossings: the DEF has no routed signal wire")
    if args.add_bad_wire:
        name, (left, bottom, right, top) = boxes[0]
        segments.append(("bad_wire", CROSSING_LAYER, left - 1, (bottom + top) / 2, right + 1, (bottom + top) / 2))
    print(f"crossings: {len(segments)} wire segments and vias, {len(boxes)} partitions")

    # Judge every shape that reaches inside a partition beyond its pins
    faults = []
    crossing_nets = {}
    for name, box in boxes:
        for segment in segments:
            if not overlaps(segment, box):
                continue
            net, layer, x1, y1, x2, y2 = segment
            vertical = abs(x1 - x2) < 1e-6
            if layer == CROSSING_LAYER and vertical:
                crossing_nets.setdefault(name, set()).add(net)
                continue
            kind = "via" if layer.startswith("via:") else ("east-west" if not vertical else "north-south")
            faults.append(f"{name}: net {net} {kind} on {layer.removeprefix('via:')} "
                          f"from ({x1:.3f}, {y1:.3f}) to ({x2:.3f}, {y2:.3f})")

    for name, box in boxes:
        print(f"crossings: {name}: {len(crossing_nets.get(name, ()))} nets cross north to south on {CROSSING_LAYER}")
    for fault in faults[:50]:
        print(f"crossings: FAIL {fault}")
    if faults:
        print(f"crossings: FAIL, {len(faults)} shapes of top nets lie over a partition off the north-south {CROSSING_LAYER} tracks")
        sys.exit(1)
    print(f"crossings: PASS, top nets cross partitions only north to south on {CROSSING_LAYER}")


if __name__ == "__main__":
    main()
