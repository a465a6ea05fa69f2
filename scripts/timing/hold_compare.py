#!/usr/bin/env python3
"""Hold slack of the same endpoints at FF: the router's estimates against the sign-off's."""
import argparse
import csv
import pathlib
import statistics
import sys

ESTIMATES = ("placement", "global_route", "extracted")
SCENES = {"func_ff": "func", "shift_ff": "shift"}


def read_router(folder, estimate):
    path = folder / f"{estimate}.tsv"
    slacks = {}
    with open(path) as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if len(row) != 4 or row[0] != estimate or row[1] not in SCENES:
                raise SystemExit(f"hold compare: unparsed line in {path}: {row}")
            slacks[(SCENES[row[1]], row[2])] = float(row[3])
    if not slacks:
        raise SystemExit(f"hold compare: no endpoint in {path}")
    return slacks


def read_signoff(folder):
    slacks = {}
    for mode in SCENES.values():
        path = folder / "timing" / mode / "FF" / "sta.tsv"
        if not path.exists():
            raise SystemExit(f"hold compare: no sign-off report {path}")
        with open(path) as handle:
            rows = list(csv.reader(handle, delimiter="\t", quoting=csv.QUOTE_NONE))
        if not rows or rows[-1] != ["end"]:
            raise SystemExit(f"hold compare: {path} does not finish with its end row")
        for row in rows:
            if row and row[0] == "slack" and row[1] == "min":
                try:
                    slacks[(mode, row[5])] = float(row[4]) * 1000.0
                except (ValueError, IndexError):
                    raise SystemExit(f"hold compare: unparsed line in {path}: {row}")
        if not any(key[0] == mode for key in slacks):
            raise SystemExit(f"hold compare: no hold slack in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--router", type=pathlib.Path, required=True)
    parser.add_argument("--signoff", type=pathlib.Path, required=True)
    parser.add_argument("--limit", type=float, required=True, help="slack in ps under which endpoints are compared")
    args = parser.parse_args()

    signoff = read_signoff(args.signoff)
    print(f"hold compare: {args.level}, {len(signoff)} sign-off endpoints at FF")
    print(f"{'estimate':<13} {'mode':<6} {'endpoints':>9} {'worst optimism':>15} {'99th pct':>9} "
          f"{'median':>8} {'worst pessimism':>16}   worst endpoint")
    for estimate in ESTIMATES:
        router = read_router(args.router, estimate)
        for mode in SCENES.values():
            pairs = []
            for (pin_mode, pin), slack in router.items():
                if pin_mode != mode or (mode, pin) not in signoff:
                    continue
                reference = signoff[(mode, pin)]
                if min(slack, reference) < args.limit:
                    pairs.append((slack - reference, pin))
            if not pairs:
                raise SystemExit(f"hold compare: no common endpoint for {estimate} in {mode}")
            pairs.sort()
            differences = [difference for difference, _ in pairs]
            percentile = differences[min(len(differences) - 1, int(0.99 * len(differences)))]
            print(f"{estimate:<13} {mode:<6} {len(pairs):>9} {pairs[-1][0]:>+15.1f} {percentile:>+9.1f} "
                  f"{statistics.median(differences):>+8.1f} {pairs[0][0]:>+16.1f}   {pairs[-1][1]}")

    # The earlier estimates against the router's own extraction, which the routed repair reads
    extracted = read_router(args.router, "extracted")
    print(f"hold compare: {args.level}, the router's estimates against its own extraction")
    for estimate in ESTIMATES[:2]:
        router = read_router(args.router, estimate)
        for mode in SCENES.values():
            pairs = sorted((slack - extracted[key], key[1]) for key, slack in router.items()
                           if key[0] == mode and key in extracted and min(slack, extracted[key]) < args.limit)
            if not pairs:
                raise SystemExit(f"hold compare: no common endpoint for {estimate} and extracted in {mode}")
            differences = [difference for difference, _ in pairs]
            percentile = differences[min(len(differences) - 1, int(0.99 * len(differences)))]
            print(f"{estimate:<13} {mode:<6} {len(pairs):>9} {pairs[-1][0]:>+15.1f} {percentile:>+9.1f} "
                  f"{statistics.median(differences):>+8.1f} {pairs[0][0]:>+16.1f}   {pairs[-1][1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
