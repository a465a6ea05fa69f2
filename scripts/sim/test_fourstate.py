#!/usr/bin/env python3
# Four-state check on a bad input
"""Runs the four-state check with one partition port forced to X after reset, and expects it to fail.

The forcing module is written here into the build folder. The check must exit non-zero and name the port.
"""

import argparse
import os
import subprocess
import sys

INJECTOR = """// Unknown tile status after reset
module unknown_status;
  initial begin
    @(posedge fourstate_tb.bench.rst_n);
    #200;
    force fourstate_tb.bench.dut.{signal} = 1'bx;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--build", default="build/checks2/fourstate_test")
    parser.add_argument("--signal", default="u_tile2.sts_scan_done")
    args = parser.parse_args()

    # Write the module that forces the port
    os.makedirs(args.build, exist_ok=True)
    injector = os.path.join(args.build, "unknown_status.sv")
    with open(injector, "w") as handle:
        handle.write(INJECTOR.format(signal=args.signal))
    print(f"fourstate test: {args.signal} forced to X 200 ns after the core reset is released")

    # Run the check on it and expect a failure that names the port
    command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "fourstate.py"),
               "--simulate", args.simulate, "--build", args.build, "--runs", "registers",
               "--also", injector, "unknown_status"]
    result = subprocess.run(command, capture_output=True, text=True)
    for line in result.stdout.splitlines() + result.stderr.splitlines():
        print(f"    {line}")
    named = f"fourstate: unknown {args.signal} " in result.stdout
    print(f"fourstate test: exit {result.returncode}, port named: {'yes' if named else 'no'}")
    if result.returncode != 0 and named:
        print("fourstate test: PASS, the check failed on the bad input")
        return
    print("fourstate test: FAIL, the check did not fail on the bad input as expected")
    sys.exit(1)


if __name__ == "__main__":
    main()
