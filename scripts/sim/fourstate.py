#!/usr/bin/env python3
# Four-state control output check
"""Runs the RTL top with the testbench in four states and fails where a control output is unknown after reset.

The control signals are the top's outputs edge_ready, cand_valid and reg_ack, and every valid, ready, ctl_ and sts_
port of each partition instance, read at the instance's ports. A signal is checked on every falling edge of its clock
from the release of its reset to the end of the run. The run must also end with the testbench's BENCH PASS.

To see the check fail, run scripts/sim/test_fourstate.py (make fourstate-test). It writes a module that forces one
partition port to X after reset, adds it to a run with --also, and expects this script to fail and name the port.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import time

CONTROL = re.compile(r"(valid|ready|_ack)$|^(ctl|sts)_")
PORT = re.compile(r"^\s*(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)", re.M)


def module_ports(path, module):
    """Ports of a module as (direction, name) in declaration order."""
    text = open(path).read()
    start = re.search(rf"\bmodule\s+{module}\b", text)
    if not start:
        sys.exit(f"fourstate: FAIL, no module {module} in {path}")
    header = text[start.end():text.index(");", start.end())]
    return [(match.group(1), match.group(3)) for match in PORT.finditer(header)]


def find_module(files, module):
    for path in files:
        if re.search(rf"^\s*module\s+{module}\b", open(path).read(), re.M):
            return path
    sys.exit(f"fourstate: FAIL, no source file holds module {module}")


def control_signals(design):
    """Hierarchical names below the design's top, each with the clock that samples it and its reset."""
    files = design["files"]
    top = design["top"]
    top_path = find_module(files, top)
    signals = []
    for direction, name in module_ports(top_path, top):
        if direction == "output" and CONTROL.search(name):
            domain = ("reg_clk", "reg_rst_n") if name.startswith("reg_") else ("clk", "rst_n")
            signals.append((name, *domain))
    text = open(top_path).read()
    partitions = [macro["name"] for macro in design.get("macros", []) if not macro.get("model")]
    for partition in partitions:
        ports = module_ports(find_module(files, partition), partition)
        pattern = rf"^\s*{partition}\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\("
        instances = re.findall(pattern, text, re.M)
        if not instances:
            sys.exit(f"fourstate: FAIL, the top instantiates no {partition}")
        for instance in instances:
            for _, name in ports:
                if CONTROL.search(name):
                    signals.append((f"{instance}.{name}", "clk", "rst_n"))
    return signals


def write_wrapper(path, bench_top, dut, signals, also):
    """Testbench wrapper with the monitor of the control signals."""
    lines = ["// Four-state run of the testbench", "", "module fourstate_tb;", "",
             f"  {bench_top} bench ();"]
    lines += [f"  {module} {module}_instance ();" for module in also]
    lines += ["", "  int samples = 0;", "  int unknowns = 0;", "  int unknown_at_start = 0;", "  bit clk_armed = 1'b0;",
              "  bit reg_clk_armed = 1'b0;", "",
              "  // Report an unknown sample, the first few in full",
              "  task automatic unknown(input string name, input string value);",
              "    unknowns++;",
              "    if (unknowns <= 10) begin",
              '      $display("fourstate: unknown %s = %s at %0.3f ns", name, value, $realtime);',
              "    end",
              "  endtask", ""]

    # Count the unknown signals before the first clock edge, which shows that the run has four states
    lines += ["  // Count the signals still unknown before the first clock edge", "  initial begin", "    #0.1;"]
    for name, _, _ in signals:
        lines.append(f"    unknown_at_start += int'($isunknown(bench.{dut}.{name}));")
    lines += ['    $display("fourstate: %0d of %0d control signals unknown before the first clock edge",',
              f"             unknown_at_start, {len(signals)});", "  end", ""]

    for clock, reset in (("clk", "rst_n"), ("reg_clk", "reg_rst_n")):
        members = [name for name, signal_clock, _ in signals if signal_clock == clock]
        if not members:
            continue
        lines += [f"  // Check the {clock} signals from the release of {reset} on",
                  f"  always @(posedge bench.{reset}) begin", f"    {clock}_armed = 1'b1;", "  end", "",
                  f"  always @(negedge bench.{clock}) begin", f"    if ({clock}_armed) begin"]
        for name in members:
            lines += [f"      samples++;",
                      f"      if ($isunknown(bench.{dut}.{name})) begin",
                      f'        unknown("{name}", $sformatf("%b", bench.{dut}.{name}));',
                      "      end"]
        lines += ["    end", "  end", ""]

    lines += ["  final begin",
              '    $display("fourstate: %0d samples, %0d unknown", samples, unknowns);',
              "  end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def judge(log_text):
    """Problems found in one run's output, and its figures."""
    problems = []
    summary = re.search(r"^fourstate: (\d+) samples, (\d+) unknown$", log_text, re.M)
    start = re.search(r"^fourstate: (\d+) of (\d+) control signals unknown before", log_text, re.M)
    if not summary or not start:
        problems.append("the monitor did not report")
        return problems, None
    samples, unknowns = int(summary.group(1)), int(summary.group(2))
    if int(start.group(1)) == 0:
        problems.append("no control signal was unknown before the first clock edge, so the run was not four-state")
    if samples == 0:
        problems.append("no sample was checked")
    if unknowns:
        problems.append(f"{unknowns} unknown samples")
    if "BENCH FAIL" in log_text or not re.search(r"^BENCH PASS$", log_text, re.M):
        problems.append("the testbench did not pass")
    return problems, (samples, unknowns, int(start.group(1)))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--simulate", required=True, help="command that runs FILE_LIST TOP THREADS [+PLUSARG ...]")
    parser.add_argument("--runs", nargs="+", default=["frames", "registers", "reset_core", "reset_reg"],
                        help="testbench tests, each run alone")
    parser.add_argument("--build", default="build/checks2/fourstate")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--also", nargs=2, action="append", default=[], metavar=("FILE", "MODULE"),
                        help="add a module from FILE to the run, instantiated in the wrapper")
    parser.add_argument("--time_limit", type=float, default=60.0, help="seconds for all runs together")
    args = parser.parse_args()

    design = json.load(open(args.design))
    bench = design["bench"]
    os.makedirs(args.build, exist_ok=True)

    # Find the control signals and the testbench's instance of the top
    signals = control_signals(design)
    bench_text = "".join(open(path).read() for path in bench["files"])
    dut = re.search(rf"^\s*{design['top']}\s+(\w+)\s*\(", bench_text, re.M)
    if not dut:
        sys.exit(f"fourstate: FAIL, the testbench instantiates no {design['top']}")
    print(f"fourstate: {len(signals)} control signals below {bench['top']}.{dut.group(1)}")

    # Write the wrapper and the file list
    wrapper = os.path.join(args.build, "fourstate_tb.sv")
    write_wrapper(wrapper, bench["top"], dut.group(1), signals, [module for _, module in args.also])
    models = [model for macro in design.get("macros", []) for model in macro.get("model", [])]
    cells = sorted(os.path.join("tb/cells", name) for name in os.listdir("tb/cells") if name.endswith(".sv"))
    sources = cells + models + design["files"] + bench["files"] + [path for path, _ in args.also] + [wrapper]
    missing = [path for path in sources if not os.path.exists(path)]
    if missing:
        sys.exit(f"fourstate: FAIL, missing sources {missing}")
    file_list = os.path.join(args.build, "sources.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(sources) + "\n")

    # Run each test and judge its output
    period = design["clocks"][0]["period_ns"]
    failed = 0
    started = time.time()
    for run in args.runs:
        log = os.path.join(args.build, f"{run}.log")
        command = args.simulate.split() + [file_list, "fourstate_tb", str(args.threads),
                                           f"+test={run}", f"+period_ns={period}"]
        print(f"fourstate: run {run}")
        begun = time.time()
        try:
            result = subprocess.run(command, capture_output=True, text=True,
                                    timeout=max(1.0, args.time_limit - (begun - started)))
            output = result.stdout + result.stderr
            status = result.returncode
        except subprocess.TimeoutExpired as expired:
            output = expired.stdout or ""
            if isinstance(output, bytes):
                output = output.decode(errors="replace")
            status = "time-out"
        with open(log, "w") as handle:
            handle.write(output)
        problems, figures = judge(output)
        if status != 0:
            problems.insert(0, f"the simulator exited with {status}")
        for line in output.splitlines():
            if line.startswith("fourstate: unknown"):
                print(f"    {line}")
        if figures:
            print(f"fourstate: run {run}: {figures[0]} samples, {figures[1]} unknown, "
                  f"{figures[2]} unknown before the first edge, {time.time() - begun:.1f} s")
        if problems:
            failed += 1
            print(f"fourstate: run {run} FAIL: {'; '.join(problems)} ({log})")

    print(f"fourstate: {len(args.runs)} runs in {time.time() - started:.1f} s")
    if failed:
        print(f"fourstate: FAIL, {failed} of {len(args.runs)} runs")
        sys.exit(1)
    print("fourstate: PASS")


if __name__ == "__main__":
    main()
