#!/usr/bin/env python3
"""Top-level nets in each channel and band against its tracks."""

import argparse
import math
import sys

from channel_widths import channels
from layout_files import CheckError, blocks, component_box, fail_to_run, read_def, read_lefs, transform

# Nets with more pins than this (clock, reset, scan enable) become trees later: each is counted in its whole box
TREE_PINS = 48


def die_intervals(polygon, x):
    """Inside stretches of a rectilinear die along the vertical line at x."""
    crossings = []
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if y1 == y2 and min(x1, x2) <= x < max(x1, x2):
            crossings.append(y1)
    crossings.sort()
    return list(zip(crossings[0::2], crossings[1::2]))


def subtract(intervals, low, high, name):
    """Cut an obstacle's stretch out of labelled free intervals."""
    result = []
    for start, end, below, above in intervals:
        if high <= start or low >= end:
            result.append((start, end, below, above))
            continue
        if low > start:
            result.append((start, low, below, name))
        if high < end:
            result.append((high, end, name, above))
    return result


def spanning_tree(points):
    """Edges of a rectilinear minimum spanning tree (Prim)."""
    best = {index: (abs(points[index][0] - points[0][0]) + abs(points[index][1] - points[0][1]), 0)
            for index in range(1, len(points))}
    edges = []
    while best:
        index = min(best, key=lambda key: best[key][0])
        edges.append((points[best[index][1]], points[index]))
        del best[index]
        for other in best:
            distance = abs(points[other][0] - points[index][0]) + abs(points[other][1] - points[index][1])
            if distance < best[other][0]:
                best[other] = (distance, index)
    return edges


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed top level")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and partition LEFs")
    parser.add_argument("--limit", type=float, default=60.0, help="largest share of tracks in percent")
    parser.add_argument("--horizontal", nargs="+", default=["M4", "M6"],
                        help="layers counted for east-west nets; M2 is left to the cells")
    parser.add_argument("--vertical", nargs="+", default=["M3", "M5"],
                        help="layers counted for north-south nets in channels between tiles")
    parser.add_argument("--step", type=float, default=1.0, help="column width in um")
    parser.add_argument("--all_nets", action="store_true",
                        help="count nets between the top's own cells too, not only those at partitions and ports")
    args = parser.parse_args()

    print(f"channel nets: {args.def_file}, tracks on {' '.join(args.horizontal)} east-west and "
          f"{' '.join(args.vertical)} north-south, against {args.limit:.0f}%")
    try:
        macros, layers, _ = read_lefs(args.lef)
        design = read_def(args.def_file)
        boxes = blocks(design, macros)
        for group in (args.horizontal, args.vertical):
            for layer in group:
                if layer not in layers or not layers[layer]["pitch"]:
                    raise CheckError(f"no pitch for layer {layer}")
        vertical_per_um = sum(1 / layers[layer]["pitch"] for layer in args.vertical)
    except CheckError as error:
        fail_to_run(error)
    if not boxes:
        fail_to_run("no partition placed")
    unplaced = [name for name, entry in design["components"].items() if entry["x"] is None]
    if unplaced:
        fail_to_run(f"{len(unplaced)} cells are not placed, such as {unplaced[0]}")

    # Join partitions across east-west channels into rows, which east-west nets cannot cross
    found = channels(boxes)
    group = {name: name for name in boxes}

    def root(name):
        while group[name] != name:
            name = group[name]
        return name

    for first, second, direction, _, _ in found:
        if direction == "east-west":
            group[root(second)] = root(first)
    members = {}
    for name in boxes:
        members.setdefault(root(name), []).append(name)
    label = {name: (sorted(members[root(name)])[0] + "-" + sorted(members[root(name)])[-1]
                    if len(members[root(name)]) > 1 else name) for name in boxes}
    obstacles = [(box, label[name]) for name, box in boxes.items()]
    vertical_channels = []
    for first, second, direction, width, box in found:
        if direction == "east-west":
            obstacles.append((box, label[first]))
            vertical_channels.append((f"channel {first}/{second}", box, width))

    # Cut each column of the die into free stretches named by what bounds them
    xs = [x for x, _ in design["die"]]
    left, right = min(xs), max(xs)
    columns = int(math.ceil((right - left) / args.step))
    free = []
    for column in range(columns):
        x = left + (column + 0.5) * args.step
        intervals = [(low, high, "die", "die") for low, high in die_intervals(design["die"], x)]
        for box, name in obstacles:
            if box[0] <= x < box[2]:
                intervals = subtract(intervals, box[1], box[3], name)
        free.append(intervals)

    def region(below, above):
        if below != "die" and above != "die":
            return f"channel {below}/{above}"
        if below == "die" and above == "die":
            return "open column"
        return f"band south of {above}" if below == "die" else f"band north of {below}"

    # Locate every pin of every signal net
    def point(instance, pin):
        if instance == "PIN":
            port = design["pins"].get(pin)
            if port is None or port["x"] is None:
                raise CheckError(f"port {pin} is not placed")
            return port["x"], port["y"]
        entry = design["components"].get(instance)
        if entry is None:
            raise CheckError(f"net pin on unknown instance {instance}")
        master = macros.get(entry["master"])
        if master is None:
            raise CheckError(f"no LEF for master {entry['master']}")
        if instance in boxes:
            shapes = master["pins"].get(pin, {}).get("shapes")
            if not shapes:
                raise CheckError(f"no shape for pin {pin} of {entry['master']}")
            _, rect = shapes[0]
            x, y = transform(entry["orient"], master["size"][0], master["size"][1],
                             (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
            x, y = entry["x"] + x, entry["y"] + y

            # Step off the block's edge, where the wire comes from
            box = boxes[instance]
            distance = {(-1, 0): x - box[0], (1, 0): box[2] - x, (0, -1): y - box[1], (0, 1): box[3] - y}
            dx, dy = min(distance, key=distance.get)
            return x + dx * args.step, y + dy * args.step
        box = component_box(entry, macros)
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

    usage = {}
    channel_usage = {name: set() for name, _, _ in vertical_channels}
    trees = []
    blocked = []
    counted = 0
    supply = {name for name, port in design["pins"].items() if port["use"] in ("POWER", "GROUND")}
    try:
        for net, connections in design["nets"].items():
            if net in supply or len(connections) < 2:
                continue
            if not args.all_nets and not any(instance == "PIN" or instance in boxes for instance, _ in connections):
                continue
            points = sorted({point(instance, pin) for instance, pin in connections})
            if len(points) < 2:
                continue
            counted += 1
            if len(points) > TREE_PINS:
                trees.append(net)
                low_x, high_x = min(p[0] for p in points), max(p[0] for p in points)
                low_y, high_y = min(p[1] for p in points), max(p[1] for p in points)
                for column in range(int((low_x - left) / args.step), int((high_x - left) / args.step) + 1):
                    for start, end, below, above in free[min(column, columns - 1)]:
                        if start <= high_y and end >= low_y:
                            usage.setdefault(region(below, above), {}).setdefault(column, set()).add(net)
                continue
            for first, second in spanning_tree(points):
                (x1, y1), (x2, y2) = sorted((first, second))
                first_column = min(int((x1 - left) / args.step), columns - 1)
                last_column = min(int((x2 - left) / args.step), columns - 1)

                # Find the heights free over the whole east-west run and take the one nearest both pins
                feasible = [(start, end) for start, end, _, _ in free[first_column]]
                for column in range(first_column + 1, last_column + 1):
                    feasible = [(max(a, c), min(b, d)) for a, b in feasible for c, d, _, _ in free[column]
                                if max(a, c) <= min(b, d)]
                if not feasible:
                    blocked.append(net)
                    continue
                low_y, high_y = min(y1, y2), max(y1, y2)

                def cost(interval):
                    y = min(max((low_y + high_y) / 2, interval[0]), interval[1])
                    return abs(y - y1) + abs(y - y2), y

                _, height = min(cost(interval) for interval in feasible)
                for column in range(first_column, last_column + 1):
                    for start, end, below, above in free[column]:
                        if start <= height <= end:
                            usage.setdefault(region(below, above), {}).setdefault(column, set()).add(net)
                            break

                # Count the north-south legs that run inside a channel between tiles
                for x, y in ((x1, y1), (x2, y2)):
                    for name, box, _ in vertical_channels:
                        if box[0] <= x <= box[2] and min(y, height) < box[3] and max(y, height) > box[1]:
                            channel_usage[name].add(net)
    except CheckError as error:
        fail_to_run(error)
    print(f"channel nets: {counted} signal nets {'in all' if args.all_nets else 'at partitions or ports'}, "
          f"{len(trees)} counted in their whole box "
          f"({', '.join(sorted(trees)[:6])}{' ...' if len(trees) > 6 else ''})")

    # Take the supply straps off the tracks they cover
    straps = {}
    for layer, width, x1, y1, x2, y2 in design["supply_wires"]:
        if layer in args.horizontal and y1 == y2:
            for column in range(max(0, int((min(x1, x2) - left) / args.step)),
                                min(columns, int((max(x1, x2) - left) / args.step) + 1)):
                straps.setdefault(column, []).append((layer, y1 - width / 2, y1 + width / 2))

    def capacity(column, start, end):
        total = 0.0
        for layer in args.horizontal:
            covered = sum(max(0.0, min(high, end) - max(low, start))
                          for strap_layer, low, high in straps.get(column, []) if strap_layer == layer)
            total += (end - start - covered) / layers[layer]["pitch"]
        return total

    # Report the worst column of each channel and band
    failed = False
    print(f"{'region':48} {'nets':>6} {'tracks':>7} {'share':>7}  at x")
    for name in sorted(usage):
        worst = None
        for column, nets in usage[name].items():
            x = left + (column + 0.5) * args.step
            for start, end, below, above in free[column]:
                if region(below, above) == name:
                    tracks = capacity(column, start, end)
                    share = 100 * len(nets) / tracks
                    if worst is None or share > worst[0]:
                        worst = (share, len(nets), tracks, x)
                    break
        share, nets, tracks, x = worst
        verdict = "" if share < args.limit else "  over"
        failed |= share >= args.limit
        print(f"{name:48} {nets:6d} {tracks:7.0f} {share:6.1f}%  {x:.1f}{verdict}")
    for name, box, width in vertical_channels:
        tracks = width * vertical_per_um
        share = 100 * len(channel_usage[name]) / tracks
        verdict = "" if share < args.limit else "  over"
        failed |= share >= args.limit
        print(f"{name + ' (north-south)':48} {len(channel_usage[name]):6d} {tracks:7.0f} {share:6.1f}%{verdict}")
    if blocked:
        print(f"channel nets: {len(set(blocked))} nets have no free height for an east-west run, "
              f"such as {blocked[0]}")
        failed = True

    if failed:
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
