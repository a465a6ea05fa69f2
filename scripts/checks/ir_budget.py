#!/usr/bin/env python3
"""Static IR drop of each level against its share, and of the levels stacked against the rail's budget."""

import argparse
import json
import sys
import tomllib

RAIL_BUDGET_PCT = 3.0


def read_figure(path):
    """Worst static drop of one level's sign-off report, in percent of the supply."""
    with open(path) as handle:
        report = json.load(handle)
    value = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        raise SystemExit(f"ir budget: {path} has no ir_drop_pct figure")
    return float(value)


def read_share(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    share = limits.get("ir_drop_pct")
    if share is None:
        for table in limits.values():
            if isinstance(table, dict) and "ir_drop_pct" in table:
                share = table["ir_drop_pct"]
    if not isinstance(share, (int, float)):
        raise SystemExit(f"ir budget: {path} sets no ir_drop_pct")
    return float(share)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", nargs=2, metavar=("REPORT", "LIMITS"), required=True,
                        help="the top's sign-off report.json and limits file")
    parser.add_argument("--partition", nargs=3, action="append", metavar=("NAME", "REPORT", "LIMITS"), required=True,
                        help="a partition's name, sign-off report.json and limits file")
    args = parser.parse_args()

    failed = False
    top_drop = read_figure(args.top[0])
    top_share = read_share(args.top[1])
    print(f"ir budget: top {top_drop:.3f}% against its share of {top_share:.1f}%")
    if top_drop > top_share:
        print("ir budget: FAIL top over its share")
        failed = True

    # A partition's own drop adds to the top's at its supply pins
    for name, report, limits in args.partition:
        drop = read_figure(report)
        share = read_share(limits)
        stacked = top_drop + drop
        print(f"ir budget: {name} {drop:.3f}% against its share of {share:.1f}%, "
              f"{stacked:.3f}% with the top's against {RAIL_BUDGET_PCT:.1f}%")
        if drop > share:
            print(f"ir budget: FAIL {name} over its share")
            failed = True
        if stacked > RAIL_BUDGET_PCT:
            print(f"ir budget: FAIL {name} and the top over the rail's budget")
            failed = True
    if top_share + max(read_share(limits) for _, _, limits in args.partition) > RAIL_BUDGET_PCT:
        print("ir budget: FAIL the shares add up to more than the rail's budget")
        failed = True

    print("ir budget: FAIL" if failed else "ir budget: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
