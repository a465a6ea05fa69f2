#!/usr/bin/env python3
"""Placed design and flow settings against the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys

from layout_files import PHYSICAL_ONLY, CheckError, blocks, component_box, fail_to_run, read_def, read_lefs
from utilization import measure

TARGETS = {
    "vote_tile": {
        "utilization": 54.0,
        "sides": {"S": ["ring_*", "dist_*", "cfg_*", "ctl_*", "sts_*", "tile_id*", "clk", "rst_n", "scan_*"],
                  "N": ["pos_*", "seg_*"]},
        "chains": {"clk": 2},
        "top_layer": 6,
    },
    "verifier": {
        "utilization": 52.0,
        "sides": {"S": ["pos_*", "seg_*"], "E": ["res_*", "cfg_*", "ctl_*", "sts_*"]},
        "chains": {"clk": 2},
        "top_layer": 6,
    },
    "eggplant_fpd": {
        "utilization": None,
        "sides": {"W": ["edge_*", "clk", "rst_n", "scan_*"], "N": ["cand_*"], "S": ["reg_*"]},
        "chains": {"clk": 1, "reg_clk": 1},
        "top_layer": 7,
    },
}
ORIENTATIONS = {"N": "R0", "FN": "MY"}
SYNCHRONIZER_FIRST = re.compile(r"sync[^./\\]*[./\\]+stage1", re.I)
PASS_CELLS = re.compile(r"^(BUF|INV|HB|CKINVDC)")
CLOCK_INPUTS = ("CLK", "A")


class Report:
    def __init__(self):
        self.failed = False

    def item(self, name, good, text):
        print(f"{'ok  ' if good else 'FAIL'} {name}: {text}")
        self.failed |= not good


def flow_settings(paths):
    """Routing layers and row halos that the flow's scripts set, with their variables resolved."""
    text = ""
    for path in paths:
        try:
            with open(path) as handle:
                text += handle.read() + "\n"
        except OSError as error:
            raise CheckError(f"{path}: {error.strerror}")
    variables = dict(re.findall(r"^\s*set\s+(\w+)\s+([\d.]+)\s*$", text, re.M))

    def value(word):
        word = word.strip("{}")
        if word.startswith("$"):
            if word[1:] not in variables:
                raise CheckError(f"variable {word} of the flow is not set in the given files")
            word = variables[word[1:]]
        return float(word)

    layers = re.findall(r"set_routing_layers\b[^\n]*?-signal\s+M(\d+)-M(\d+)", text)
    halos = [value(word) for word in re.findall(r"-halo_width_[xy]\s+(\S+)", text)]
    return [int(high) for _, high in layers], halos


def edge_of(design, x, y):
    """Side of the die polygon nearest a point: N, S, E, W, or notch for an inner edge."""
    xs = [px for px, _ in design["die"]]
    ys = [py for _, py in design["die"]]
    best = None
    points = design["die"]
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if y1 == y2:
            distance = abs(y - y1) + max(0.0, min(x1, x2) - x, x - max(x1, x2))
            side = "N" if y1 == max(ys) else "S" if y1 == min(ys) else "notch"
        else:
            distance = abs(x - x1) + max(0.0, min(y1, y2) - y, y - max(y1, y2))
            side = "E" if x1 == max(xs) else "W" if x1 == min(xs) else "notch"
        if best is None or distance < best[0]:
            best = (distance, side)
    return best[1]


def trace_chains(design, macros, block_names):
    """Follow each scan_in port through scan flops to a scan_out port."""
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net

    def direction(instance, pin):
        master = macros[design["components"][instance]["master"]]
        return master["pins"].get(pin, {}).get("direction")

    def outputs(instance):
        master = macros[design["components"][instance]["master"]]
        return [pin for pin, data in master["pins"].items()
                if data["direction"] == "OUTPUT" and (instance, pin) in pin_net]

    def next_stage(net, depth=0):
        """Scan flops or ports reached from a net, through buffers and inverters only."""
        found = []
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("port", pin))
                continue
            master = design["components"][instance]["master"]
            if pin == "SI" and master.startswith("SDF"):
                found.append(("flop", instance))
            elif instance in block_names and pin.startswith("scan_in"):
                found.append(("block", instance))
            elif PASS_CELLS.match(master) and direction(instance, pin) == "INPUT" and depth < 24:
                for output in outputs(instance):
                    found += next_stage(pin_net[(instance, output)], depth + 1)
        return found

    def clock_root(instance):
        net = pin_net.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            drivers = [(i, p) for i, p in design["nets"][net]
                       if i == "PIN" or direction(i, p) == "OUTPUT"]
            if not drivers:
                return None
            source, pin = drivers[0]
            if source == "PIN":
                return pin
            inputs = [p for p in CLOCK_INPUTS if (source, p) in pin_net]
            if not inputs:
                return None
            net = pin_net[(source, inputs[0])]
        return None

    chains = []
    passing = []
    for port in sorted(design["pins"]):
        if not port.startswith("scan_in"):
            continue
        net = design["pins"][port]["net"]
        stages = next_stage(net) if net else []
        if any(kind == "block" for kind, _ in stages):
            passing.append((port, [name for kind, name in stages if kind == "block"]))
            continue
        members = []
        end = None
        seen = set()
        while stages:
            flops = [name for kind, name in stages if kind == "flop"]
            ports = [name for kind, name in stages if kind == "port"]
            if ports:
                end = ports[0]
                break
            if len(flops) != 1 or flops[0] in seen:
                break
            flop = flops[0]
            seen.add(flop)
            members.append(flop)
            following = [pin_net[(flop, pin)] for pin in outputs(flop)]
            stages = [stage for net in following for stage in next_stage(net)]
        if members:
            chains.append({"in": port, "out": end, "flops": members,
                           "clocks": {clock_root(flop) for flop in members}})
    # An unused spare flop (spare_*, its output open) stays off the chains until a fix takes it into use
    scan_flops = []
    spare_flops = []
    for name, entry in design["components"].items():
        if entry["master"].startswith("SDF"):
            unused_spare = name.startswith("spare_") and not outputs(name)
            (spare_flops if unused_spare else scan_flops).append(name)
    return chains, passing, scan_flops, spare_flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and block LEFs")
    parser.add_argument("--flow", nargs="+", required=True, help="the level's flow scripts and settings")
    parser.add_argument("--halo", type=float, default=2.0, help="least keep-out around a block in um")
    parser.add_argument("--tolerance", type=float, default=1.0, help="utilization tolerance in points")
    parser.add_argument("--skip_chains", action="store_true", help="leave out the scan chain part")
    args = parser.parse_args()
    targets = TARGETS[args.level]

    print(f"floorplan targets: {args.level} from {args.def_file}")
    try:
        macros, _, sites = read_lefs(args.lef)
        design = read_def(args.def_file)
        block_boxes = blocks(design, macros)
        layers, halos = flow_settings(args.flow)
    except CheckError as error:
        fail_to_run(error)
    report = Report()

    # Utilization
    try:
        starting, _ = measure(design, macros, sites)
    except CheckError as error:
        fail_to_run(error)
    if targets["utilization"] is None:
        print(f"info utilization: {starting:.2f}% starting, no target at this level")
    else:
        report.item("utilization", abs(starting - targets["utilization"]) <= args.tolerance,
                    f"{starting:.2f}% starting against {targets['utilization']:.1f}% +- {args.tolerance:.1f}")

    # Keep-outs: the flow's row halo, and no cell inside it
    if not halos:
        report.item("keep-out setting", False, "no -halo_width_x or -halo_width_y in the flow")
    else:
        report.item("keep-out setting", min(halos) >= args.halo,
                    f"row halos {', '.join(f'{h:g}' for h in sorted(set(halos)))} um against {args.halo:g} um")
    intruders = []
    for name, entry in design["components"].items():
        if name in block_boxes or entry["x"] is None or PHYSICAL_ONLY.match(entry["master"]):
            continue
        box = component_box(entry, macros)
        for block, outline in block_boxes.items():
            if (box[0] < outline[2] + args.halo and box[2] > outline[0] - args.halo
                    and box[1] < outline[3] + args.halo and box[3] > outline[1] - args.halo):
                intruders.append((name, block))
                break
    report.item("keep-outs", not intruders and bool(block_boxes),
                f"{len(block_boxes)} blocks, {len(intruders)} cells within {args.halo:g} um of one"
                + (f", such as {intruders[0][0]} at {intruders[0][1]}" if intruders else ""))

    # Pin sides by prefix
    for side, patterns in targets["sides"].items():
        names = [name for name in design["pins"] if design["pins"][name]["use"] not in ("POWER", "GROUND")
                 and any(fnmatch.fnmatchcase(name.split("[")[0], pattern) for pattern in patterns)]
        unplaced = [name for name in names if design["pins"][name]["x"] is None]
        wrong = [name for name in names if name not in unplaced
                 and edge_of(design, design["pins"][name]["x"], design["pins"][name]["y"]) != side]
        report.item(f"pins {side}", bool(names) and not unplaced and not wrong,
                    f"{len(names)} ports of {' '.join(patterns)}, {len(unplaced)} unplaced, {len(wrong)} on another side"
                    + (f", such as {(wrong + unplaced)[0]}" if wrong or unplaced else ""))

    # Block orientation
    turned = [f"{name} {design['components'][name]['orient']}" for name in block_boxes
              if design["components"][name]["orient"] not in ORIENTATIONS]
    report.item("block orientation", bool(block_boxes) and not turned,
                f"{len(block_boxes)} blocks in "
                f"{', '.join(sorted({ORIENTATIONS.get(design['components'][n]['orient'], design['components'][n]['orient']) for n in block_boxes}))}"
                + (f"; not R0 or MY: {', '.join(turned)}" if turned else ""))

    # Routing layers: the flow's setting, the ports and any wiring
    top = targets["top_layer"]
    report.item("routing layer setting", bool(layers) and max(layers) == top,
                f"set_routing_layers tops {', '.join(f'M{layer}' for layer in layers) or 'not found'} against M{top}")
    pin_layers = {int(pin["layer"][1:]) for pin in design["pins"].values()
                  if pin["layer"] and pin["layer"].startswith("M") and pin["use"] not in ("POWER", "GROUND")}
    wire_layers = {int(layer[1:]) for layer in design["wire_layers"]}
    high = sorted(layer for layer in pin_layers | wire_layers if layer > top)
    report.item("routing layers used", not high,
                f"ports on {', '.join(f'M{layer}' for layer in sorted(pin_layers)) or 'no layer'}, "
                f"signal wires on {', '.join(f'M{layer}' for layer in sorted(wire_layers)) or 'none yet'}")

    # Scan chains
    if args.skip_chains:
        print("SKIPPED: chains not stitched")
    else:
        try:
            chains, passing, scan_flops, spare_flops = trace_chains(design, macros, set(block_boxes))
        except (CheckError, KeyError) as error:
            fail_to_run(f"scan trace: {error}")
        for port, names in passing:
            print(f"info scan: {port} passes to {', '.join(names)}")
        print(f"info scan: {len(spare_flops)} unused spare flops left off the chains")
        if not chains:
            report.item("scan chains", False, f"no chain found from a scan_in port ({len(scan_flops)} scan flops)")
        else:
            for chain in chains:
                clocks = sorted(str(clock) for clock in chain["clocks"])
                last = chain["flops"][-1]
                faults = []
                if chain["out"] is None:
                    faults.append("reaches no scan_out port")
                if len(chain["clocks"]) != 1 or None in chain["clocks"]:
                    faults.append("not in one clock domain")
                if SYNCHRONIZER_FIRST.search(last.replace("\\", "")):
                    faults.append("ends on a synchronizer's first stage")
                report.item(f"scan chain {chain['in']}", not faults,
                            f"{len(chain['flops'])} flops to {chain['out'] or 'nowhere'}, clocks {', '.join(clocks)}, "
                            f"last flop {last}" + (f": {', '.join(faults)}" if faults else ""))
            for clock, count in targets["chains"].items():
                found = sum(1 for chain in chains if chain["clocks"] == {clock} and chain["out"])
                report.item(f"scan chains on {clock}", found == count, f"{found} against {count}")
            chained = {flop for chain in chains for flop in chain["flops"]}
            loose = [flop for flop in scan_flops if flop not in chained]
            report.item("scan flops in chains", not loose,
                        f"{len(chained)} of {len(scan_flops)}" + (f", such as {loose[0]} outside" if loose else ""))

    if report.failed:
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
