#!/usr/bin/env python3
# Scan shift check on bad inputs
"""Runs the scan shift check on a small design written here, once as it should be and once with each fault.

The design has two chains: three flops with a buffer, and two flops with an inverter and a clock inverter, which
the repairs may also put on a scan path, and one unused spare flop
off both. The faults are a cut chain, a flop whose scan enable is tied low, a flop whose clock is tied low and a
spare flop whose output is in use. The check must pass on the good design and fail on each fault, with the
message given below.
"""

import argparse
import os
import subprocess
import sys

FLOP = "SDFHx1_ASAP7_75t_R"
CASES = {
    "good": (None, 0, "scan sim: PASS"),
    "cut": ("f4 SI", 1, "is broken"),
    "enable": ("f1 SE", 1, "does not shift as traced"),
    "clock": ("f3 CLK", 1, "does not shift as traced"),
    "spare": ("spare_g_0 QN", 1, "scan flops are on no chain"),
}


def write_def(path, fault):
    """DEF of the small design, with the pin named by fault moved to a tied-low net."""
    components = [(f"f{index}", FLOP) for index in range(5)] + [
        ("b0", "BUFx2_ASAP7_75t_R"), ("i0", "INVx1_ASAP7_75t_R"), ("c0", "CKINVDCx8_ASAP7_75t_R"),
        ("t0", "TIELOx1_ASAP7_75t_R"),
        ("spare_g_0", FLOP)]
    nets = {
        "clk": ["PIN clk"] + [f"f{index} CLK" for index in range(5)] + ["spare_g_0 CLK"],
        "scan_en": ["PIN scan_en"] + [f"f{index} SE" for index in range(5)],
        "d": ["PIN d"] + [f"f{index} D" for index in range(5)],
        "scan_in[0]": ["PIN scan_in[0]", "f0 SI"],
        "n0": ["f0 QN", "f1 SI"],
        "n1": ["f1 QN", "b0 A"],
        "n2": ["b0 Y", "f2 SI"],
        "scan_out[0]": ["f2 QN", "PIN scan_out[0]"],
        "scan_in[1]": ["PIN scan_in[1]", "f3 SI"],
        "n3": ["f3 QN", "i0 A"],
        "n4": ["i0 Y", "c0 A"],
        "n5": ["c0 Y", "f4 SI"],
        "scan_out[1]": ["f4 QN", "PIN scan_out[1]"],
        "low": ["t0 L", "spare_g_0 D", "spare_g_0 SI", "spare_g_0 SE"],
    }
    if fault:
        for members in nets.values():
            if fault in members:
                members.remove(fault)
        nets["low"].append(fault)
    pins = [("clk", "INPUT"), ("scan_en", "INPUT"), ("d", "INPUT"), ("scan_in[0]", "INPUT"),
            ("scan_in[1]", "INPUT"), ("scan_out[0]", "OUTPUT"), ("scan_out[1]", "OUTPUT")]
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN scan_case ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 20000 20000 ) ;",
             f"COMPONENTS {len(components)} ;"]
    lines += [f"    - {name} {master} + PLACED ( {2000 + 1000 * index} 2160 ) N ;"
              for index, (name, master) in enumerate(components)]
    lines += ["END COMPONENTS", f"PINS {len(pins)} ;"]
    lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL ;" for name, direction in pins]
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    for name, members in nets.items():
        lines.append(f"    - {name} " + " ".join(f"( {member} )" for member in members) + " + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--trace_tool", default="openroad -exit -no_init")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--build", default="build/checks2/scan_test")
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_sim.py")

    # Run the check on each case and compare its exit and message with the expected ones
    wrong = []
    for case, (fault, expected_exit, message) in CASES.items():
        folder = os.path.join(args.build, case)
        os.makedirs(folder, exist_ok=True)
        def_path = os.path.join(folder, "scan_case.def")
        write_def(def_path, fault)
        print(f"scan test: case {case}" + (f", {fault} tied low" if fault else ""), flush=True)
        command = [sys.executable, script, "--level", "scan_case", def_path, "--lefs", *args.lefs,
                   "--liberty", *args.liberty, "--models", *args.models, "--simulate", args.simulate,
                   "--trace_tool", args.trace_tool, "--threads", "1", "--build", folder]
        result = subprocess.run(command, capture_output=True, text=True)
        for line in (result.stdout + result.stderr).splitlines():
            print(f"    {line}")
        good = result.returncode == expected_exit and message in result.stdout
        print(f"scan test: case {case}: exit {result.returncode}, expected {expected_exit} with '{message}': "
              f"{'as expected' if good else 'NOT AS EXPECTED'}")
        if not good:
            wrong.append(case)

    if wrong:
        print(f"scan test: FAIL, {', '.join(wrong)} not as expected")
        sys.exit(1)
    print(f"scan test: PASS, the check passed the good case and failed {len(CASES) - 1} bad ones")


if __name__ == "__main__":
    main()
