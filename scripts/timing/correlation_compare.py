#!/usr/bin/env python3
"""Top timing by the router's estimates against the sign-off's."""
import argparse
import pathlib
import statistics
import sys

ESTIMATES = ("placement", "global_route", "router_extraction", "final_spef", "signoff_spef")
MODES = ("func", "shift")
CHECKS = {"max": ("setup", "output setup", "recovery"), "min": ("hold", "output hold", "removal")}
SIGNOFF_ROWS = ("call", "cell", "cell_arc", "clock", "derived", "diode", "end", "included", "loaded", "macro_pin",
                "nearest", "no_view", "pad", "pin_latency", "port", "reference", "register", "sdc", "sink", "slack",
                "unannotated", "warning", "width", "worst")
ROUTER_KINDS = {"hold": ("func_ff", "shift_ff"), "setup": ("func_ss", "shift_ss"),
                "arrival": ("func_ss", "func_ff", "shift_ss", "shift_ff"),
                "block_arrival": ("func_ss", "func_ff", "shift_ss", "shift_ff")}


def fail(message):
    raise SystemExit(f"correlation compare: {message}")


def read_signoff(folder, mode, corner):
    """Worst setup and hold slack of each endpoint, clk at each sink, in ps, and the period of clk."""
    path = folder / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        fail(f"no sign-off report {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        fail(f"{path} does not finish with its end row")
    report = {"max": {}, "min": {}, "sink": {}, "period": None}
    for number, line in enumerate(lines, 1):
        row = line.split("\t")
        try:
            if row[0] not in SIGNOFF_ROWS or (row[0] == "end" and number != len(lines)):
                raise ValueError
            if row[0] == "slack":
                if len(row) != 7 or row[1] not in CHECKS or row[2] not in CHECKS[row[1]]:
                    raise ValueError
                slacks = report[row[1]]
                slack = float(row[4]) * 1000.0
                slacks[row[5]] = min(slack, slacks.get(row[5], slack))
            elif row[0] == "sink":
                if len(row) != 4:
                    raise ValueError
                if row[1] == "clk":
                    report["sink"][row[2]] = float(row[3]) * 1000.0
            elif row[0] == "clock" and row[1] == "clk":
                report["period"] = float(row[2]) * 1000.0
        except (ValueError, IndexError):
            fail(f"unparsed line {number} in {path}: {line!r}")
    for key in ("max", "min", "sink", "period"):
        if not report[key]:
            fail(f"no {key} rows for clk in {path}")
    return report


def read_router(folder, estimate):
    """Readings of one estimate by kind and scene: slack, or the rising clk midway between early and late, in ps."""
    path = folder / f"{estimate}.tsv"
    if not path.is_file():
        fail(f"no router report {path}")
    readings = {(kind, scene): {} for kind, scenes in ROUTER_KINDS.items() for scene in scenes}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        row = line.split("\t")
        try:
            arrival = len(row) > 1 and row[1].endswith("arrival")
            if len(row) != (6 if arrival else 5) or row[0] != estimate or (row[1], row[2]) not in readings:
                raise ValueError
            values = [float(value) for value in row[4:]]
        except ValueError:
            fail(f"unparsed line {number} in {path}: {line!r}")
        readings[(row[1], row[2])][row[3]] = sum(values) / len(values)
    for (kind, scene), pins in readings.items():
        if not pins:
            fail(f"no {kind} rows in {scene} in {path}")
    return readings


def spread(pairs):
    """Worst optimism, 99th percentile, median, worst pessimism and the worst pin of (difference, pin) pairs."""
    pairs.sort()
    differences = [difference for difference, _ in pairs]
    percentile = differences[min(len(differences) - 1, int(0.99 * len(differences)))]
    return pairs[-1][0], percentile, statistics.median(differences), pairs[0][0], pairs[-1][1]


def print_header(title):
    print(title)
    print(f"{'estimate':<18} {'scene':<9} {'compared':>8} {'unmatched':>9} {'worst optimism':>15} {'99th pct':>9} "
          f"{'median':>8} {'worst pessimism':>16}   worst pin")


def print_row(estimate, scene, pairs, unmatched):
    optimism, percentile, median, pessimism, pin = spread(pairs)
    print(f"{estimate:<18} {scene:<9} {len(pairs):>8} {unmatched:>9} {optimism:>+15.1f} {percentile:>+9.1f} "
          f"{median:>+8.1f} {pessimism:>+16.1f}   {pin}")


def compare_slacks(router, signoff, limit):
    """Router slack less sign-off slack where either is under the limit, and the count that only one side times."""
    pairs = [(slack - signoff[pin], pin) for pin, slack in router.items()
             if pin in signoff and min(slack, signoff[pin]) < limit]
    unmatched = sum(1 for pin, slack in signoff.items() if slack < limit and pin not in router)
    unmatched += sum(1 for pin, slack in router.items() if slack < limit and pin not in signoff)
    return pairs, unmatched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--router", type=pathlib.Path, required=True)
    parser.add_argument("--signoff", type=pathlib.Path, required=True)
    parser.add_argument("--hold_limit", type=float, required=True, help="hold slack in ps under which endpoints are compared")
    parser.add_argument("--setup_share", type=float, required=True,
                        help="share of the clk period under which setup slacks are compared")
    args = parser.parse_args()

    signoff = {(mode, corner): read_signoff(args.signoff, mode, corner) for mode in MODES for corner in ("SS", "FF")}
    router = {estimate: read_router(args.router, estimate) for estimate in ESTIMATES}
    print(f"correlation compare: {args.level}, sign-off run {args.signoff}")

    # Hold at FF
    print_header(f"hold slack at FF, endpoints under {args.hold_limit:g} ps by either, optimism = router - sign-off")
    for estimate in ESTIMATES:
        for mode in MODES:
            scene = f"{mode}_ff"
            pairs, unmatched = compare_slacks(router[estimate][("hold", scene)], signoff[(mode, "FF")]["min"],
                                              args.hold_limit)
            if not pairs:
                fail(f"no common hold endpoint for {estimate} in {scene}")
            print_row(estimate, scene, pairs, unmatched)

    # Setup at SS, under a share of each mode's clk period
    limits = {mode: args.setup_share * signoff[(mode, "SS")]["period"] for mode in MODES}
    print_header("setup slack at SS, endpoints under " + " and ".join(f"{limits[mode]:g} ps in {mode}" for mode in MODES)
                 + " by either, optimism = router - sign-off")
    for estimate in ESTIMATES:
        for mode in MODES:
            scene = f"{mode}_ss"
            pairs, unmatched = compare_slacks(router[estimate][("setup", scene)], signoff[(mode, "SS")]["max"],
                                              limits[mode])
            if not pairs:
                fail(f"no common setup endpoint for {estimate} in {scene}")
            print_row(estimate, scene, pairs, unmatched)

    # Rising clk at the registers, midway between early and late as the sign-off's sink rows give it
    print_header("clk arrival at the register clock pins, midway between early and late, "
                 "optimism = sign-off - router (the router reads the clock early)")
    for estimate in ESTIMATES:
        for mode in MODES:
            for corner in ("SS", "FF"):
                scene = f"{mode}_{corner.lower()}"
                arrivals = router[estimate][("arrival", scene)]
                sinks = signoff[(mode, corner)]["sink"]
                pairs = [(sinks[pin] - arrival, pin) for pin, arrival in arrivals.items() if pin in sinks]
                if not pairs:
                    fail(f"no common clk sink for {estimate} in {scene}")
                print_row(estimate, scene, pairs, len(set(arrivals) ^ set(sinks)))

    # Partitions' clock pins, compared only where the sign-off lists them among the sinks
    blocks = sorted(router[ESTIMATES[0]][("block_arrival", "func_ss")])
    listed = [pin for pin in blocks if any(pin in report["sink"] for report in signoff.values())]
    if not listed:
        print(f"correlation compare: the sign-off's sink rows hold none of the partitions' clock pins "
              f"({', '.join(blocks)}), so they are not compared")
    else:
        print_header("clk arrival at the partitions' clock pins, optimism = sign-off - router")
        for estimate in ESTIMATES:
            for mode in MODES:
                for corner in ("SS", "FF"):
                    scene = f"{mode}_{corner.lower()}"
                    arrivals = router[estimate][("block_arrival", scene)]
                    sinks = signoff[(mode, corner)]["sink"]
                    pairs = [(sinks[pin] - arrivals[pin], pin) for pin in listed if pin in sinks]
                    if not pairs:
                        fail(f"no common partition clock pin for {estimate} in {scene}")
                    print_row(estimate, scene, pairs, len(blocks) - len(pairs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
