#!/usr/bin/env python3
# Budget check on bad inputs

import argparse
import os
import re
import subprocess
import sys

PARTITION, MODE, CORNER = "vote_tile", "func", "ff"


def step(message):
    print(f"budget check test: {message}", flush=True)


def write_case(folder, name, text):
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, name)
    with open(path, "w") as stream:
        stream.write(text)
    return path


def main():
    parser = argparse.ArgumentParser(description="Run the budget check on spoiled copies of the resolved budgets "
                                     "and expect each run to fail for its own reason.")
    parser.add_argument("--resolved", required=True, help="the folder of the good resolved files")
    parser.add_argument("--build", required=True)
    parser.add_argument("check", nargs=argparse.REMAINDER, help="-- and the budget check's other arguments")
    args = parser.parse_args()
    forwarded = args.check[1:] if args.check[:1] == ["--"] else args.check
    name = f"{PARTITION}_{MODE}_{CORNER}.sdc"
    good = open(os.path.join(args.resolved, name)).read()

    # Raise the minimum input delay of rst_n by 5 ps, which moves no total: only its own hold paths gain
    pattern = r"^(set_input_delay )20\.0000( -clock .* -min .*\[get_ports \{rst_n\}\])$"
    changed, count = re.subn(pattern, r"\g<1>25.0000\g<2>", good, flags=re.M)
    if count != 1:
        step(f"FAIL, found {count} minimum input delays of 20 ps on rst_n in {name}")
        sys.exit(1)
    cases = [("min_delay", "hold at", changed)]

    # Leave the file out, give it a line that reads the environment, and one that names no port
    cases.append(("missing", "missing", None))
    cases.append(("variable", "forbidden words",
                  good + 'if {$::env(SIGNOFF_MODE) eq "shift"} {\n  set_case_analysis 1 [get_ports scan_en]\n}\n'))
    cases.append(("unknown_port", "not found", good + "set_load -pin_load 10.0000 [get_ports {scan_done}]\n"))

    # Run the check on each case and expect it to fail for that case's reason
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "budget_check.py")
    missed = []
    for case, reason, text in cases:
        folder = os.path.join(args.build, case)
        os.makedirs(folder, exist_ok=True)
        path = os.path.join(folder, name)
        if os.path.exists(path):
            os.remove(path)
        if text is not None:
            write_case(folder, name, text)
        step(f"{case}: {path}" + (" left out" if text is None else ""))
        command = [sys.executable, script, *forwarded, "--partitions", PARTITION, "--modes", MODE,
                   "--corners", CORNER, "--resolved", os.path.join(folder, "{partition}_{mode}_{corner}.sdc"),
                   "--build", os.path.join(folder, "sessions")]
        result = subprocess.run(command, capture_output=True, text=True)
        for line in (result.stdout + result.stderr).splitlines():
            print(f"    {line}")
        named = any("FAIL" in line and reason in line for line in result.stdout.splitlines())
        step(f"{case}: exit {result.returncode}, '{reason}' reported: {'yes' if named else 'no'}")
        if result.returncode != 1 or not named:
            missed.append(case)
    if missed:
        step(f"FAIL, the check did not fail as expected on {', '.join(missed)}")
        sys.exit(1)
    step(f"PASS, the check failed on all {len(cases)} bad inputs, each for its reason")


if __name__ == "__main__":
    main()
