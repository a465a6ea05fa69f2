#!/usr/bin/env python3
# Flat timing check on a bad input
"""Runs the flat timing check with the core clock period cut to a tenth, and expects it to fail on negative slack.

The constraints are copied into the build folder with the functional core clock at 100 ps. Every other argument
is passed to scripts/timing/flat_timing.py as given, so the same views are timed.
"""

import argparse
import os
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--build", default="build/checks2/flat_timing_test")
    args, rest = parser.parse_known_args()
    os.makedirs(args.build, exist_ok=True)

    # Write the constraints with the fast clock
    text = open(args.sdc).read()
    fast, count = re.subn(r"(create_clock -name clk -period )1000\b", r"\g<1>100", text)
    if count != 1:
        print(f"flat timing test: FAIL, found {count} functional core clocks of 1000 ps in {args.sdc}")
        sys.exit(1)
    bad_sdc = os.path.join(args.build, os.path.basename(args.sdc))
    with open(bad_sdc, "w") as handle:
        handle.write(fast)
    print(f"flat timing test: core clock period cut from 1000 to 100 ps in {bad_sdc}")

    # Run the check on it and expect a failure on negative slack
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.py")
    command = [sys.executable, script, *rest, "--sdc", bad_sdc, "--build", args.build]
    result = subprocess.run(command, capture_output=True, text=True)
    for line in (result.stdout + result.stderr).splitlines():
        print(f"    {line}")
    named = "FAIL, negative slack" in result.stdout
    print(f"flat timing test: exit {result.returncode}, negative slack reported: {'yes' if named else 'no'}")
    if result.returncode != 0 and named:
        print("flat timing test: PASS, the check failed on the bad input")
        return
    print("flat timing test: FAIL, the check did not fail on the bad input as expected")
    sys.exit(1)


if __name__ == "__main__":
    main()
