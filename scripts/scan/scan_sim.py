#!/usr/bin/env python3
# Scan shift simulation
"""Shifts a random pattern through every scan chain of a level in a gate-level simulation.

The chains are traced in the level's DEF (scripts/scan/chains.tcl), which gives each chain's flops and inverting
stages. At the top, a chain that enters a partition at scan_in[N] continues there and leaves it at scan_out[N], and
the partitions' own netlists are simulated with the top, so every top chain is shifted end to end. The netlists are
simulated in four states, from unknown flops, with cell models made from the Liberty views, the clock gate model
from tb/cells and the memory models from tb/macros, with scan_en high and both clocks running together. A chain
passes when each bit shows at its scan_out exactly its flop count of cycles after it entered, inverted when the
chain inverts an odd number of times, and no later output bit is unknown. Every scan flop must lie on exactly one
chain.

To see the check fail, run scripts/scan/test_scan_sim.py (make scan-sim-test). It writes small DEFs with a cut chain,
a flop whose scan enable is tied low and a flop whose clock is tied low, and expects this script to fail on each,
and to pass on the same design without the fault.
"""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time

WINDOW = 256
CLOCKS = ("clk", "reg_clk")
RESETS = ("rst_n", "reg_rst_n")


def step(message):
    print(f"scan sim: {message}", flush=True)


def run(command, log, cwd=None, env=None):
    """Run a command with its output in a log, and fail the check if it fails."""
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, env=env)
    if result.returncode != 0:
        tail = open(log).read().splitlines()[-15:]
        print("\n".join(f"    {line}" for line in tail))
        step(f"FAIL, {shlex.join(command[:3])} ... exited with {result.returncode} ({log})")
        sys.exit(1)


def trace(name, def_path, lefs, tool, build):
    """Trace one level's chains and write its netlist. Returns the parsed report."""
    netlist = os.path.join(build, f"{name}.v")
    report = os.path.join(build, f"{name}.chains")
    env = dict(os.environ, SCAN_LEFS=" ".join(lefs), SCAN_DEF=def_path, SCAN_NETLIST=netlist, SCAN_REPORT=report)
    step(f"tracing {name} in {def_path}")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "chains.tcl")
    run(shlex.split(tool) + [script], os.path.join(build, f"{name}_trace.log"), env=env)
    return parse_report(report, netlist)


def parse_report(path, netlist):
    result = {"netlist": netlist, "chains": {}, "broken": {}, "ports": [], "masters": {}}
    for line in open(path):
        words = line.split(None, 1)
        if not words:
            continue
        key, rest = words[0], words[1].strip() if len(words) > 1 else ""
        if key == "design":
            result["design"] = rest
        elif key in ("scan_flops", "spare_flops", "chained"):
            result[key] = int(rest)
        elif key == "port":
            name, direction = rest.rsplit(" ", 1)
            result["ports"].append((name, direction))
        elif key == "master":
            name, signals = rest.split()
            result["masters"][name] = int(signals)
        elif key == "chain":
            match = re.match(r"(\S+) (\S+) (\d+) (\d+) \{(.*)\}$", rest)
            if not match:
                step(f"FAIL, unparsed line in {path}: {line.strip()}")
                sys.exit(1)
            through = [tuple(item.split(":")) for item in match.group(5).split()]
            result["chains"][match.group(1)] = {"output": match.group(2), "flops": int(match.group(3)),
                                               "inversions": int(match.group(4)), "through": through}
        elif key == "broken":
            name, reason = rest.split(" ", 1)
            result["broken"][name] = reason.strip("{}")
        else:
            step(f"FAIL, unparsed line in {path}: {line.strip()}")
            sys.exit(1)
    for key in ("design", "scan_flops", "spare_flops", "chained"):
        if key not in result:
            step(f"FAIL, {path} has no {key} line")
            sys.exit(1)
    return result


def bit_index(name):
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def expected_chains(level, partitions, instances):
    """Expected flops and inversions of each level chain, with the partitions' chains joined in.
    Returns ({input: (output, flops, inversions, path)}, problems)."""
    problems = []
    expected = {}
    for name, reason in sorted(level["broken"].items()):
        problems.append(f"{level['design']} chain {name} is broken: {reason}")
    for name, chain in sorted(level["chains"].items(), key=lambda item: bit_index(item[0])[1] or 0):
        flops, inversions, path = chain["flops"], chain["inversions"], []
        for instance, pin_in, pin_out in chain["through"]:
            master = instances.get(instance)
            if master not in partitions:
                problems.append(f"chain {name} passes {instance}, whose netlist was not given")
                continue
            inner = partitions[master]["chains"].get(pin_in)
            if inner is None:
                problems.append(f"chain {name} enters {instance}.{pin_in}, which starts no good chain in {master}")
                continue
            if inner["output"] != pin_out:
                problems.append(f"{master} chain {pin_in} ends at {inner['output']}, not {pin_out}")
            flops += inner["flops"]
            inversions += inner["inversions"]
            path.append(f"{instance} {pin_in}")
        if bit_index(chain["output"])[1] != bit_index(name)[1]:
            problems.append(f"{level['design']} chain {name} ends at {chain['output']}")
        expected[name] = (chain["output"], flops, inversions, path)
    return expected, problems


def coverage_problems(report):
    """Scan flops of one netlist left off every chain."""
    left = report["scan_flops"] - report["chained"]
    if left:
        return [f"{report['design']}: {left} of {report['scan_flops']} scan flops are on no chain"]
    return []


def top_instances(netlist, masters):
    """Instance name to master for instances of the given masters in a netlist."""
    found = {}
    pattern = re.compile(r"^\s*(" + "|".join(map(re.escape, masters)) + r")\s+(\\\S+|\w+)\s*\(", re.M)
    for match in pattern.finditer(open(netlist).read()):
        found[match.group(2).lstrip("\\")] = match.group(1)
    return found


def write_testbench(path, level, cycles, stimulus, response):
    """Testbench that drives the scan inputs from a file and writes the scan outputs each cycle."""
    buses = {}
    for name, direction in level["ports"]:
        base, index = bit_index(name)
        entry = buses.setdefault(base, {"direction": direction, "high": -1})
        if index is not None:
            entry["high"] = max(entry["high"], index)
    scan_in_width = buses["scan_in"]["high"] + 1
    scan_out_width = buses["scan_out"]["high"] + 1
    lines = ["// Scan shift testbench", "", "module scan_tb;", "", "  logic clock = 1'b0;",
             f"  logic [{scan_in_width - 1}:0] stimulus [0:{cycles - 1}];", "  int response;", ""]
    connections = []
    for base, entry in sorted(buses.items()):
        width = f"[{entry['high']}:0] " if entry["high"] >= 0 else ""
        if entry["direction"] == "INPUT":
            if base in CLOCKS:
                value = "clock"
            elif base in RESETS or base == "scan_en":
                value = "1'b1"
            elif base == "scan_in":
                value = None
            else:
                value = "'0"
            if value is None:
                lines.append(f"  logic {width}{base} = '0;")
            else:
                lines.append(f"  wire {width}{base} = {value};")
        else:
            lines.append(f"  wire {width}{base};")
        connections.append(f"    .{base}({base})")
    lines += ["", f"  {level['design']} dut (", ",\n".join(connections), "  );", "",
              "  // Apply one bit a chain before each rising edge, and record the outputs as they stand",
              "  initial begin",
              f'    $readmemh("{stimulus}", stimulus);',
              f'    response = $fopen("{response}", "w");',
              f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
              "      #5;",
              '      $fwrite(response, "%b\\n", scan_out);',
              "      scan_in = stimulus[cycle];",
              "      #5;",
              "      clock = 1'b1;",
              "      #5;",
              "      clock = 1'b0;",
              "    end",
              "    $fclose(response);",
              "    $finish;",
              "  end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return scan_in_width, scan_out_width


def cell_models(libraries, build):
    """Behavioural cell models made from the Liberty views."""
    models = os.path.join(build, "cells.v")
    script = ("read_liberty -ignore_miss_func -ignore_miss_dir " + " ".join(libraries) +
              f"; write_verilog -noattr {models}")
    step(f"cell models from {len(libraries)} Liberty files")
    run(["yosys", "-q", "-p", script], os.path.join(build, "cells.log"))
    return models


def measured_lag(inputs, outputs):
    """Lags and polarities at which the last window of the output repeats the input."""
    window = outputs[-WINDOW:]
    found = []
    for inverted in (False, True):
        source = "".join("1" if (bit == "1") != inverted else "0" for bit in inputs)
        start = source.find(window)
        while start >= 0:
            found.append((len(outputs) - WINDOW - start, inverted))
            start = source.find(window, start + 1)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", nargs=2, required=True, metavar=("NAME", "DEF"), help="the level to shift")
    parser.add_argument("--partition", nargs=2, action="append", default=[], metavar=("NAME", "DEF"),
                        help="a partition whose netlist is simulated inside the level")
    parser.add_argument("--lefs", nargs="+", required=True, help="technology, cell and memory LEFs")
    parser.add_argument("--block_lefs", nargs="*", default=[], help="the partitions' abstracts, read for the level")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty views for the models")
    parser.add_argument("--models", nargs="*", default=[], help="Verilog models of clock gates and memories")
    parser.add_argument("--trace_tool", default="openroad -exit -no_init -threads 4")
    parser.add_argument("--simulate", required=True, help="command that runs FILE_LIST TOP THREADS")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--build", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.build, exist_ok=True)
    for path in [args.level[1]] + [item[1] for item in args.partition] + args.lefs + args.block_lefs + args.models:
        if not os.path.exists(path):
            step(f"FAIL, missing input {path}")
            sys.exit(1)

    # Trace the chains of the level and of each partition
    level_name, level_def = args.level
    level = trace(level_name, level_def, args.lefs + args.block_lefs, args.trace_tool, args.build)
    partitions = {name: trace(name, path, args.lefs, args.trace_tool, args.build) for name, path in args.partition}
    problems = []
    for report in [level] + list(partitions.values()):
        problems += coverage_problems(report)
        step(f"{report['design']}: {report['chained']} of {report['scan_flops']} scan flops on a chain, "
             f"{report['spare_flops']} unused spare flops apart")
        for name, chain in report["chains"].items():
            if report is not level:
                step(f"{report['design']} chain {name} to {chain['output']}: {chain['flops']} flops, "
                     f"{chain['inversions']} inverting stages")
    instances = top_instances(level["netlist"], list(partitions)) if partitions else {}
    expected, chain_problems = expected_chains(level, partitions, instances)
    problems += chain_problems
    scan_inputs = sorted(bit_index(name)[1] for name, direction in level["ports"]
                         if bit_index(name)[0] == "scan_in" and bit_index(name)[1] is not None)
    if not scan_inputs:
        step(f"FAIL, {level['design']} has no indexed scan_in port")
        sys.exit(1)
    for index in scan_inputs:
        name = f"scan_in[{index}]"
        if name in expected:
            output, flops, inversions, path = expected[name]
            via = f" through {', '.join(path)}" if path else ""
            step(f"{level['design']} chain {index} to {output}{via}: {flops} flops, {inversions} inverting stages")

    # Check that every memory, clock gate and cell has a model, and stub the cells that have no signal pins
    models = cell_models(args.liberty, args.build)
    defined = set(re.findall(r"^\s*module\s+(\w+)", "".join(open(path).read() for path in [models] + args.models),
                             re.M))
    defined |= set(partitions)
    stubs = []
    for report in [level] + list(partitions.values()):
        for master, signals in report["masters"].items():
            if master in defined or master in stubs:
                continue
            if signals:
                problems.append(f"no model for {master}, which has {signals} signal pins")
            else:
                stubs.append(master)
    stub_file = os.path.join(args.build, "stubs.v")
    with open(stub_file, "w") as handle:
        handle.write("".join(f"module {master} ();\nendmodule\n" for master in sorted(stubs)))

    # Write the pattern, one random bit a chain and cycle
    longest = max([flops for _, flops, _, _ in expected.values()] + [0])
    cycles = longest + 2 * WINDOW
    generator = random.Random(args.seed)
    stimulus = os.path.join(args.build, "stimulus.hex")
    response = os.path.join(args.build, "response.hex")
    width = max(scan_inputs) + 1
    words = [generator.getrandbits(width) for _ in range(cycles)]
    with open(stimulus, "w") as handle:
        handle.write("".join(f"{word:x}\n" for word in words))
    testbench = os.path.join(args.build, "scan_tb.sv")
    write_testbench(testbench, level, cycles, os.path.abspath(stimulus), os.path.abspath(response))

    # Run the simulation
    sources = [models, stub_file] + args.models + [report["netlist"] for report in partitions.values()]
    sources += [level["netlist"], testbench]
    file_list = os.path.join(args.build, "sources.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in sources) + "\n")
    step(f"simulating {level['design']} with {len(partitions)} partition netlists for {cycles} cycles")
    begun = time.time()
    if os.path.exists(response):
        os.remove(response)
    run(shlex.split(args.simulate) + [file_list, "scan_tb", str(args.threads)], os.path.join(args.build, "run.log"))
    step(f"simulated in {time.time() - begun:.0f} s")

    # Compare each chain's output with its input, delayed by its length
    rows = [line.strip() for line in open(response)] if os.path.exists(response) else []
    if len(rows) != cycles:
        step(f"FAIL, the simulation wrote {len(rows)} of {cycles} cycles")
        sys.exit(1)
    out_width = len(rows[0]) if rows else 0
    for index in scan_inputs:
        name = f"scan_in[{index}]"
        inputs = "".join(str((word >> index) & 1) for word in words)
        if index >= out_width or any(len(row) != out_width for row in rows):
            problems.append(f"chain {index}: the simulation wrote rows of {out_width} bits")
            continue
        outputs = "".join(row[out_width - 1 - index].lower() for row in rows)
        found = measured_lag(inputs, outputs)
        seen = ", ".join(f"{lag} cycles{' inverted' if inverted else ''}" for lag, inverted in found) or "never"
        if name not in expected:
            problems.append(f"chain {index}: no traced chain; the pattern comes out {seen}")
            step(f"chain {index}: not traced, the pattern comes out {seen}: FAIL")
            continue
        output, flops, inversions, path = expected[name]
        want = (flops, inversions % 2 == 1)
        # Count the cycles whose output differs from the delayed input
        errors = sum(1 for cycle in range(flops, cycles)
                     if outputs[cycle] != str(int((inputs[cycle - flops] == "1") != want[1])))
        good = found == [want] and errors == 0
        step(f"chain {index}: expected after {flops} cycles{' inverted' if want[1] else ''}, comes out {seen}, "
             f"{errors} of {cycles - flops} bits wrong: {'PASS' if good else 'FAIL'}")
        if not good:
            problems.append(f"chain {index} does not shift as traced")

    # Verdict
    step(f"{len(scan_inputs)} chains, {sum(e[1] for e in expected.values())} flops on them, longest {longest}, "
         f"{time.time() - started:.0f} s")
    if problems:
        for problem in problems:
            step(f"  {problem}")
        step(f"FAIL, {len(problems)} problems found")
        sys.exit(1)
    step("PASS")


if __name__ == "__main__":
    main()
