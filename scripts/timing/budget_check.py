#!/usr/bin/env python3
# Partition budget check

import argparse
import math
import os
import re
import shlex
import subprocess
import sys
import time

NUMBER = r"(-?[0-9.]+(?:e[-+]?\d+)?|INF|-INF)"
TOTALS = (("setup", rf"^worst slack max {NUMBER}$"), ("hold", rf"^worst slack min {NUMBER}$"),
          ("setup_tns", rf"^tns max {NUMBER}$"), ("hold_tns", rf"^tns min {NUMBER}$"),
          ("setup_violators", r"^violators max (\d+)$"), ("hold_violators", r"^violators min (\d+)$"))

# Words that a resolved file must not hold outside its comments. A '$' may stand only in a braced name
# of an object query, such as [get_pins {u_bank.count$_DFF_P_/CLK}], where synthesis puts it into
# register names and Tcl substitutes nothing.
FORBIDDEN = (("source", r"\bsource\b"), ("proc", r"\bproc\b"), ("env(", r"env\("), ("/opt/", r"/opt/"),
             ("SIGNOFF", r"SIGNOFF"))
QUERY = r"\[get_\w+ \{[^{}]*\}\]"


def step(message):
    print(f"budget check: {message}", flush=True)


def number(text):
    return float(text.replace("INF", "inf"))


def forbidden_words(path):
    """Each forbidden word of a resolved file with its line number."""
    found = []
    with open(path) as stream:
        for count, line in enumerate(stream, 1):
            if line.lstrip().startswith("#"):
                continue
            for word, pattern in FORBIDDEN:
                if re.search(pattern, line):
                    found.append(f"line {count}: {word}")
            if "$" in re.sub(QUERY, "", line):
                found.append(f"line {count}: $")
    return found


def run_session(command, env, log):
    """Run one timing session and return its log, or None with the reason."""
    begun = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env)
    text = open(log).read()
    if result.returncode != 0:
        return None, f"session exited with {result.returncode} ({log})", time.time() - begun
    errors = [line for line in text.splitlines()
              if "[ERROR" in line or re.search(r"WARNING STA-\d+\] .* not found", line)]
    if errors:
        return None, f"{errors[0].strip()} ({log})", time.time() - begun
    return text, None, time.time() - begun


def parse_totals(text, log):
    block = re.search(r"^budget: begin totals$(.*?)^budget: end totals$", text, re.M | re.S)
    if not block:
        return None, f"no totals in {log}"
    values = {}
    for key, pattern in TOTALS:
        match = re.search(pattern, block.group(1), re.M)
        if not match:
            return None, f"no {key} line in {log}"
        values[key] = number(match.group(1))
    return values, None


def parse_slacks(path, text, log):
    """{(kind, name): (setup, hold)} from the session's slack file."""
    match = re.search(r"^budget: (\d+) endpoints and (\d+) ports written", text, re.M)
    if not match or not os.path.isfile(path):
        return None, f"no slack file written ({log})"
    slacks = {}
    with open(path) as stream:
        for count, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] not in ("endpoint", "port") \
                    or not all(re.fullmatch(NUMBER, value) for value in fields[2:]):
                return None, f"line {count} of {path} not parsed: {line.strip()}"
            slacks[(fields[0], fields[1])] = (number(fields[2]), number(fields[3]))
    if len(slacks) != int(match.group(1)) + int(match.group(2)):
        return None, f"{path} holds {len(slacks)} rows, the session wrote {int(match.group(1)) + int(match.group(2))}"
    return slacks, None


def difference(first, second):
    if first == second:
        return 0.0
    if math.isinf(first) or math.isinf(second):
        return math.inf
    return abs(first - second)


def compare(own, resolved):
    """The largest difference and where it is, over the totals and every endpoint and port."""
    worst = (0.0, "")
    for key, _ in TOTALS:
        gap = difference(own["totals"][key], resolved["totals"][key])
        if gap > worst[0]:
            worst = (gap, f"{key} {own['totals'][key]:.4f} against {resolved['totals'][key]:.4f}")
    names = set(own["slacks"]) ^ set(resolved["slacks"])
    if names:
        kind, name = sorted(names)[0]
        return (math.inf, f"{len(names)} endpoints or ports timed in one session only, such as {kind} {name}")
    for (kind, name), (setup, hold) in own["slacks"].items():
        other = resolved["slacks"][(kind, name)]
        for check, mine, theirs in (("setup", setup, other[0]), ("hold", hold, other[1])):
            gap = difference(mine, theirs)
            if gap > worst[0]:
                worst = (gap, f"{check} at {kind} {name} {mine:.4f} against {theirs:.4f}")
    return worst


def main():
    parser = argparse.ArgumentParser(description="Time each partition with its own constraints and with "
                                     "the resolved budgets, and compare the slacks.")
    parser.add_argument("--partition", nargs=5, action="append", required=True,
                        metavar=("NAME", "FOLDER", "SDC", "MACRO_LEFS", "MACRO_LIBS"),
                        help="a partition, the folder of its final stage, its own constraints and its memories' views")
    parser.add_argument("--lefs", nargs="+", required=True, help="technology and cell LEFs")
    parser.add_argument("--libs", nargs=2, action="append", required=True, metavar=("CORNER", "LIBERTY_LIST"),
                        help="a corner and its cell Liberty files, separated by spaces")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--partitions", nargs="+", help="check only these of the partitions given")
    parser.add_argument("--corners", nargs="+", help="check only these of the corners given")
    parser.add_argument("--resolved", required=True,
                        help="path of a resolved file, with {partition}, {mode} and {corner} in it")
    parser.add_argument("--tool", required=True, help="the timing command that runs a Tcl script")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tolerance", type=float, default=0.01, help="largest difference in ps")
    parser.add_argument("--build", required=True)
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.build, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "budget_check.tcl")
    corners = {corner: libraries.split() for corner, libraries in args.libs
               if not args.corners or corner in args.corners}
    partitions = [entry for entry in args.partition if not args.partitions or entry[0] in args.partitions]
    if not corners or not partitions:
        step("FAIL, no partition or no corner left to check")
        sys.exit(1)

    # Leave nothing of the flow's session settings to the resolved sessions
    base = {key: value for key, value in os.environ.items() if key not in ("SIGNOFF_MODE", "TIMING_VIEW")}

    rows = []
    failures = []
    for name, folder, own_sdc, macro_lefs, macro_libs in partitions:
        odb = os.path.join(folder, "6_final.odb")
        spef = os.path.join(folder, "6_final.spef")
        for mode in args.modes:
            for corner, libraries in corners.items():
                label = f"{name} {mode} {corner}"
                resolved_sdc = args.resolved.format(partition=name, mode=mode, corner=corner)
                missing = [path for path in (odb, spef, own_sdc, resolved_sdc) + tuple(libraries)
                           + tuple(macro_libs.split()) + tuple(macro_lefs.split()) if not os.path.isfile(path)]
                if missing:
                    failures.append(f"{label}: missing {' '.join(missing)}")
                    rows.append((name, mode, corner, None, None, "missing file"))
                    step(f"{label}: FAIL, missing {' '.join(missing)}")
                    continue
                words = forbidden_words(resolved_sdc)
                if words:
                    failures.append(f"{label}: {resolved_sdc} holds {', '.join(words[:5])}")
                    rows.append((name, mode, corner, None, None, "not resolved"))
                    step(f"{label}: FAIL, {resolved_sdc} holds {len(words)} forbidden words: {', '.join(words[:5])}")
                    continue

                # Time the partition once with each set of constraints
                results = {}
                for kind, sdc in (("own", own_sdc), ("resolved", resolved_sdc)):
                    stem = os.path.join(args.build, f"{name}_{mode}_{corner}_{kind}")
                    env = dict(base, BUDGET_THREADS=str(args.threads), BUDGET_LEFS=" ".join(args.lefs + macro_lefs.split()),
                               BUDGET_LIBS=" ".join(libraries + macro_libs.split()), BUDGET_ODB=odb, BUDGET_SPEF=spef,
                               BUDGET_SDC=sdc, BUDGET_SLACKS=f"{stem}.tsv")
                    if kind == "own":
                        env["BUDGET_OWN_MODE"] = mode
                    text, problem, seconds = run_session(shlex.split(args.tool) + [script], env, f"{stem}.log")
                    totals = slacks = None
                    if not problem:
                        totals, problem = parse_totals(text, f"{stem}.log")
                    if not problem:
                        slacks, problem = parse_slacks(f"{stem}.tsv", text, f"{stem}.log")
                    if problem:
                        break
                    results[kind] = {"totals": totals, "slacks": slacks}
                    step(f"{label}, {kind} constraints: setup {totals['setup']:.4f}, hold {totals['hold']:.4f} ps, "
                         f"{len(slacks)} endpoints and ports ({seconds:.0f} s)")
                if problem:
                    failures.append(f"{label}: {problem}")
                    rows.append((name, mode, corner, None, None, "session failed"))
                    step(f"{label}: FAIL, {problem}")
                    continue

                # Compare the totals and every endpoint and port
                gap, where = compare(results["own"], results["resolved"])
                verdict = "pass" if gap <= args.tolerance else "FAIL"
                rows.append((name, mode, corner, results, gap, verdict))
                step(f"{label}: {verdict}, largest difference {gap:.4f} ps" + (f", {where}" if gap > 0 else ""))
                if verdict != "pass":
                    failures.append(f"{label}: {where}")

    # Print the table and keep it beside the logs
    head = (f"{'partition':10} {'mode':5} {'corner':6} {'setup own':>10} {'resolved':>10} {'hold own':>9} "
            f"{'resolved':>9} {'TNS own':>8} {'resolved':>9} {'viol.':>7} {'compared':>9} {'diff':>7}  result")
    lines = [head]
    for name, mode, corner, results, gap, verdict in rows:
        if results is None:
            lines.append(f"{name:10} {mode:5} {corner:6} {'':>98}  {verdict}")
            continue
        own, resolved = results["own"]["totals"], results["resolved"]["totals"]
        violators = f"{own['setup_violators'] + own['hold_violators']:.0f}/" \
            f"{resolved['setup_violators'] + resolved['hold_violators']:.0f}"
        lines.append(f"{name:10} {mode:5} {corner:6} {own['setup']:10.4f} {resolved['setup']:10.4f} "
                     f"{own['hold']:9.4f} {resolved['hold']:9.4f} {own['setup_tns'] + own['hold_tns']:8.4f} "
                     f"{resolved['setup_tns'] + resolved['hold_tns']:9.4f} {violators:>7} "
                     f"{len(results['own']['slacks']):9d} {gap:7.4f}  {verdict}")
    table = "\n".join(lines)
    print()
    print(table)
    print()
    with open(os.path.join(args.build, "table.txt"), "w") as stream:
        stream.write(f"Resolved budgets {args.resolved} against the partitions' own constraints, in ps\n{table}\n")
    if failures:
        for failure in failures:
            step(f"FAIL, {failure}")
        step(f"FAIL, {len(failures)} of {len(rows)} partition, mode and corner pairs ({time.time() - started:.0f} s)")
        sys.exit(1)
    step(f"PASS, {len(rows)} partition, mode and corner pairs within {args.tolerance} ps ({time.time() - started:.0f} s)")


if __name__ == "__main__":
    main()
