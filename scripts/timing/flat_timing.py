#!/usr/bin/env python3
# Flat timing across the hierarchy
"""Times the top with every partition's netlist and parasitics in one flat design, per mode and corner.

Each level gives a netlist and a SPEF. With --routed they are the routed views (the final netlist and its extracted
SPEF). With --placed they are made here from each level's placed DEF, with parasitics estimated from the placement
and ideal clocks, which is only a preview. The top's constraints are read for each mode. The script reports setup and
hold WNS and TNS for every mode and corner, and the worst paths that pass a partition's pins. Negative slack fails.

To see the check fail, run scripts/timing/test_flat_timing.py (make flat-timing-test). It times the same views
with the core clock period in the constraints cut to a tenth, written here, and expects a failure.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

NUMBER = r"(-?[0-9.]+(?:e[-+]?\d+)?|INF|-INF)"


def step(message):
    print(f"flat timing: {message}", flush=True)


def fail(message):
    step(f"FAIL, {message}")
    sys.exit(1)


def run(command, log, env):
    begun = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env)
    text = open(log).read()
    if result.returncode != 0:
        print("\n".join(f"    {line}" for line in text.splitlines()[-15:]))
        fail(f"{shlex.join(command[:2])} exited with {result.returncode} ({log})")
    return text, time.time() - begun


def partition_instances(netlist, partitions):
    pattern = re.compile(r"^\s*(" + "|".join(map(re.escape, partitions)) + r")\s+(\\\S+|\w+)\s*\(", re.M)
    return [(match.group(2).lstrip("\\"), match.group(1)) for match in pattern.finditer(open(netlist).read())]


def parse_totals(text, log):
    """Setup and hold WNS and TNS in the session's time unit."""
    block = re.search(r"^flat: begin totals$(.*?)^flat: end totals$", text, re.M | re.S)
    if not block:
        fail(f"no totals in {log}")
    values = {}
    for key, pattern in (("setup_wns", rf"^wns max {NUMBER}$"), ("setup_tns", rf"^tns max {NUMBER}$"),
                         ("setup_worst", rf"^worst slack max {NUMBER}$"),
                         ("hold_worst", rf"^worst slack min {NUMBER}$"), ("hold_tns", rf"^tns min {NUMBER}$")):
        match = re.search(pattern, block.group(1), re.M)
        if not match:
            fail(f"no {key} line in {log}")
        values[key] = float(match.group(1).replace("INF", "inf"))
    return values


def parse_crossing(text, delay, log):
    """Rows of the worst crossing paths as (slack, startpoint, endpoint)."""
    block = re.search(rf"^flat: begin crossing {delay}$(.*?)^flat: end crossing {delay}$", text, re.M | re.S)
    if not block:
        fail(f"no crossing {delay} report in {log}")
    rows = []
    for line in block.group(1).splitlines():
        words = line.split()
        if len(words) < 3 or not re.fullmatch(NUMBER, words[-1]) or words[0] in ("Startpoint", "Endpoint"):
            continue
        end = 2 if words[1].startswith("(") else 1
        rows.append((float(words[-1]), words[0], words[end]))
    return rows


def worst_path(text, delay, log):
    """Slack, startpoint and endpoint of the worst path among those reported for each group."""
    block = re.search(rf"^flat: begin worst {delay}$(.*?)^flat: end worst {delay}$", text, re.M | re.S)
    if not block:
        fail(f"no worst {delay} paths in {log}")
    paths = []
    for chunk in re.split(r"^(?=Startpoint: )", block.group(1), flags=re.M):
        start = re.search(r"^Startpoint: (\S+)", chunk, re.M)
        end = re.search(r"^Endpoint: (\S+)", chunk, re.M)
        slack = re.search(rf"^\s*{NUMBER}\s+slack \(", chunk, re.M)
        if start and end and slack:
            paths.append((float(slack.group(1)), start.group(1), end.group(1)))
    return min(paths) if paths else None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top", required=True)
    parser.add_argument("--routed", nargs=3, action="append", default=[], metavar=("LEVEL", "NETLIST", "SPEF"),
                        help="a level's routed netlist and extracted SPEF ({corner} in its path stands for the corner)")
    parser.add_argument("--placed", nargs=2, action="append", default=[], metavar=("LEVEL", "DEF"),
                        help="a level's placed DEF, from which a netlist and estimated SPEF are written")
    parser.add_argument("--lefs", nargs="*", default=[], help="LEFs for reading placed DEFs")
    parser.add_argument("--block_lefs", nargs="*", default=[], help="the partitions' abstracts, for the top's DEF")
    parser.add_argument("--block_libs", nargs="*", default=[], help="the partitions' views, for the top's estimate")
    parser.add_argument("--rc", help="layer and wire values for the estimate")
    parser.add_argument("--libs", nargs=2, action="append", required=True, metavar=("CORNER", "LIBERTY_LIST"),
                        help="a corner and its Liberty files, separated by spaces")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--sdc", required=True,
                        help="the top's constraints ({mode} and {corner} in the path stand for the mode and corner)")
    parser.add_argument("--tool", default="sta -no_init -exit", help="the timing command that runs a Tcl script")
    parser.add_argument("--views_tool", default="openroad -exit -no_init", help="the command for placed views")
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--unannotated", type=int, default=500,
                        help="most drivers without parasitics, such as open outputs and tie cells")
    parser.add_argument("--build", required=True)
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.build, exist_ok=True)
    here = os.path.dirname(os.path.abspath(__file__))
    corners = {corner: libraries.split() for corner, libraries in args.libs}
    routed_files = [entry[1] for entry in args.routed] + \
        [entry[2].replace("{corner}", corner) for entry in args.routed for corner in corners]
    constraints = [args.sdc.replace("{mode}", mode).replace("{corner}", corner)
                   for mode in args.modes for corner in corners]
    for path in routed_files + [entry[1] for entry in args.placed] + \
            [library for libraries in corners.values() for library in libraries] + constraints:
        if not os.path.exists(path):
            fail(f"missing input {path}")
    if bool(args.routed) == bool(args.placed):
        fail("give either the routed views or the placed DEFs of every level")
    if args.placed and not (args.rc and os.path.exists(args.rc)):
        fail("the estimate needs the layer and wire values (--rc)")

    # Write the placed views, with estimated parasitics, where the routed views are not used
    views = {level: (netlist, spef) for level, netlist, spef in args.routed}
    for level, def_path in args.placed:
        netlist = os.path.join(args.build, f"{level}_placed.v")
        spef = os.path.join(args.build, f"{level}_estimated.spef")
        lefs = args.lefs + (args.block_lefs if level == args.top else [])
        libraries = corners["ss"] + (args.block_libs if level == args.top else [])
        env = dict(os.environ, FLAT_LEFS=" ".join(lefs), FLAT_LIBS=" ".join(libraries), FLAT_DEF=def_path,
                   FLAT_RC=args.rc or "", FLAT_SPEF=spef, FLAT_NETLIST=netlist)
        _, seconds = run(shlex.split(args.views_tool) + [os.path.join(here, "placed_views.tcl")],
                         os.path.join(args.build, f"{level}_placed.log"), env)
        step(f"{level}: placed netlist and estimated parasitics from {def_path} ({seconds:.0f} s)")
        views[level] = (netlist, spef)
    kind = "routed netlists with extracted parasitics" if args.routed else \
        "placed netlists with parasitics estimated from placement, ideal clocks"
    step(f"views: {kind}")
    if args.top not in views:
        fail(f"no views of the top {args.top}")

    # Find the partition instances of the top and give each its level's parasitics
    partitions = [level for level in views if level != args.top]
    instances = partition_instances(views[args.top][0], partitions)
    if len(set(master for _, master in instances)) != len(partitions):
        fail(f"the top instantiates {sorted(set(master for _, master in instances))}, not every one of {partitions}")
    spefs = [".", views[args.top][1]]
    for instance, master in instances:
        spefs += [instance, views[master][1]]
    for level, (netlist, spef) in views.items():
        step(f"{level}: {netlist} and {spef}")
    step(f"{len(instances)} partition instances: {', '.join(f'{name} ({master})' for name, master in instances)}")
    netlists = [views[level][0] for level in partitions] + [views[args.top][0]]

    # Time every mode at every corner, each in a session of its own
    results = []
    for mode in args.modes:
        for corner, libraries in corners.items():
            log = os.path.join(args.build, f"{mode}_{corner}.log")
            env = dict(os.environ, FLAT_LIBS=" ".join(libraries), FLAT_NETLISTS=" ".join(netlists),
                       FLAT_TOP=args.top, FLAT_SPEFS=" ".join(spefs).replace("{corner}", corner),
                       FLAT_MODE=mode, FLAT_SDC=args.sdc.replace("{mode}", mode).replace("{corner}", corner),
                       FLAT_PROPAGATED="1" if args.routed else "0", FLAT_PATHS=str(args.paths),
                       FLAT_INSTANCES=" ".join(name for name, _ in instances), FLAT_THREADS=str(args.threads))
            text, seconds = run(shlex.split(args.tool) + [os.path.join(here, "flat_timing.tcl")], log, env)
            totals = parse_totals(text, log)
            unannotated = re.search(r"^Found (\d+) unannotated drivers\.\n((?: \S+\n)*)", text, re.M)
            if not unannotated and "flat: begin annotation\nflat: end annotation" not in text:
                fail(f"no parasitic annotation report in {log}")
            if unannotated:
                # A spare cell's output is open by design and drives no net, so it is counted apart
                drivers = unannotated.group(2).split()
                if len(drivers) != int(unannotated.group(1)):
                    fail(f"{unannotated.group(1)} unannotated drivers in {log}, but {len(drivers)} listed")
                spares = sum(1 for pin in drivers if "/" in pin and pin.split("/")[-2].startswith("spare_"))
                others = len(drivers) - spares
                if others > args.unannotated:
                    fail(f"{others} drivers besides {spares} spare outputs have no parasitics in {log}, "
                         f"over {args.unannotated}")
                step(f"{mode} {corner}: {spares} open spare outputs and {others} other drivers without parasitics")
            crossing = {delay: parse_crossing(text, delay, log) for delay in ("max", "min")}
            worst = {delay: worst_path(text, delay, log) for delay in ("max", "min")}
            results.append((mode, corner, totals, crossing, worst))
            step(f"{mode} {corner}: setup WNS {totals['setup_worst']:.1f} TNS {totals['setup_tns']:.1f}, "
                 f"hold WNS {totals['hold_worst']:.1f} TNS {totals['hold_tns']:.1f} ps ({seconds:.0f} s)")

    # Print the table and the worst crossing paths
    print()
    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>10} {'hold TNS':>10}   (ps)")
    for mode, corner, totals, _, _ in results:
        print(f"{mode:6} {corner:6} {totals['setup_worst']:10.1f} {totals['setup_tns']:11.1f} "
              f"{totals['hold_worst']:10.1f} {totals['hold_tns']:10.1f}")
    print()
    for mode, corner, _, crossing, worst in results:
        for delay, check in (("max", "setup"), ("min", "hold")):
            if worst[delay]:
                slack, start, end = worst[delay]
                print(f"{mode} {corner} {check}: worst path {slack:.1f} ps, {start} -> {end}")
            print(f"{mode} {corner} {check}: worst paths through a partition's pins")
            for slack, start, end in crossing[delay][:args.paths]:
                print(f"    {slack:8.1f}  {start} -> {end}")
            if not crossing[delay]:
                print("    none constrained")
    print()

    # Verdict
    negative = [f"{mode} {corner} {check} {totals[key]:.1f}" for mode, corner, totals, _, _ in results
                for check, key in (("setup", "setup_worst"), ("hold", "hold_worst")) if totals[key] < 0]
    missing = [f"{mode} {corner} {delay}" for mode, corner, _, crossing, _ in results for delay in crossing
               if not crossing[delay]]
    step(f"{len(results)} sessions in {time.time() - started:.0f} s on {kind}")
    if missing:
        fail(f"no crossing paths reported in {', '.join(missing)}")
    if negative:
        fail(f"negative slack in {', '.join(negative)}")
    step("PASS")


if __name__ == "__main__":
    main()
