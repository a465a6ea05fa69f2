#!/usr/bin/env python3
# Functional patch of a routed netlist

import argparse
import fnmatch
import gzip
import hashlib
import random
import re
import sys
from collections import Counter, defaultdict

from netlist import Netlist, read_pin_directions

sys.setrecursionlimit(200000)

TIES = {"TIELO": 0, "TIEHI": 1}
CELL_NAME = re.compile(r"^(?P<function>[A-Za-z0-9]+?)(x\d+p?\d*f?)?_ASAP7_75t_(R|L|SL)$")
BIAS = (0.5, 0.5, 0.1, 0.9, 0.02, 0.98, 0.3, 0.7)
GROUP_BITS = 256
WIDTH = GROUP_BITS * len(BIAS)
MASK = (1 << WIDTH) - 1
SCAN_PINS = ("SI", "SE")
SPARE_PREFIX = "spare_"


def function_of(cell):
    match = CELL_NAME.match(cell)
    return match.group("function") if match else cell


def is_boundary(cell):
    """Registers, clock gates and memories: their outputs start cones and their inputs end them."""
    return function_of(cell).startswith(("DFF", "SDF", "ICG")) or not CELL_NAME.match(cell)


def is_clock_pin(pin):
    return pin in ("CLK", "clk") or pin.endswith("_clk")


def read_functions(liberty_files):
    """Output functions of the combinational cells, as Python expressions over their input pins."""
    functions = defaultdict(dict)
    cell = pin = None
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


def random_word(key, seed):
    """Random bits for one cone input, in groups of different densities of ones."""
    generator = random.Random(hashlib.sha256(f"{seed}:{key}".encode()).digest())
    word = 0
    for group, bias in enumerate(BIAS):
        bits = 0
        if bias == 0.5:
            bits = generator.getrandbits(GROUP_BITS)
        else:
            for index in range(GROUP_BITS):
                if generator.random() < bias:
                    bits |= 1 << index
        word |= bits << (group * GROUP_BITS)
    return word


class Simulation:
    """Values of every net over the same random cone inputs: equal words mean equal functions."""

    def __init__(self, netlist, functions, seed, forced=None):
        self.netlist = netlist
        self.functions = functions
        self.seed = seed
        self.forced = forced or {}
        self.values = {}

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net.startswith("1'b"):
            result = MASK if net[3] == "1" else 0
        else:
            driver = self.netlist.driver.get(net)
            if driver is None:
                result = 0
            elif driver[0] == "port":
                result = random_word(f"port:{net}", self.seed)
            else:
                name, pin = driver
                cell = self.netlist.cells[name]
                if name in self.forced:
                    result = self.forced[name]
                elif is_boundary(cell):
                    result = random_word(f"{name}/{pin}", self.seed)
                else:
                    function = self.functions.get(cell, {}).get(pin)
                    if function is None:
                        raise SystemExit(f"eco: no function for {cell}/{pin}")
                    inputs = {p: self.value(n) for p, n in self.netlist.inputs_of(name).items()}
                    result = eval(function, {}, inputs) & MASK
        self.values[net] = result
        return result


class PatchedNetlist:
    """Cells and connections after the edits, read like a netlist."""

    def __init__(self, directions, inputs, outputs):
        self.directions = directions
        self.inputs = inputs
        self.outputs = outputs
        self.cells = {}
        self.pins = {}

    def connect(self):
        self.driver = {port: ("port", port) for port in self.inputs}
        self.loads = defaultdict(list)
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if self.direction(name, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def direction(self, name, pin):
        return self.directions.get(self.cells[name], {}).get(pin, "input")

    def inputs_of(self, name):
        return {pin: net for pin, net in self.pins[name].items() if self.direction(name, pin) != "output"}

    def outputs_of(self, name):
        return {pin: net for pin, net in self.pins[name].items() if self.direction(name, pin) == "output"}


def read_locations(def_file):
    """Placed origin of every component of a DEF."""
    locations = {}
    inside = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    locations[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return locations


def read_units(def_file):
    """Database units per micron of a DEF."""
    with open(def_file) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
            if line.startswith("COMPONENTS"):
                break
    raise SystemExit(f"eco: {def_file} gives no units")


def endpoints(netlist, inserted_ports):
    """Functional inputs of registers, clock gates and memories, and the output ports but those of scan."""
    found = {}
    for name, cell in netlist.cells.items():
        if not is_boundary(cell):
            continue
        for pin, net in netlist.inputs_of(name).items():
            if is_clock_pin(pin) or pin in SCAN_PINS:
                continue
            found[(name, pin)] = net
    for port in netlist.outputs:
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in inserted_ports):
            found[("port", port)] = port
    return found


def module_of(name):
    return name.split(".")[0]


class Patch:
    """Edits that make the routed netlist compute the resynthesized one."""

    def __init__(self, routed, synthesized, functions, seed, scan_flop, forced, donors):
        self.routed = routed
        self.synthesized = synthesized
        self.scan_flop = scan_flop
        self.forced = forced
        self.donors = donors
        self.donated = []
        self.passed = 0
        self.old = Simulation(routed, functions, seed, forced)
        self.new = Simulation(synthesized, functions, seed)
        self.commands = []
        self.added_cells = []
        self.added_nets = []
        self.removed_cells = set()
        self.made = {}
        self.reconnected = set()
        self.current = {}
        self.tied = []
        self.index = None
        self.locations = {}
        self.anchor = (0, 0)
        self.new_cells = {}
        self.new_drivers = {}
        self.leaf_loads = defaultdict(int)
        self.unloaded = {name for name, cell in routed.cells.items() if not is_boundary(cell)
                         and routed.outputs_of(name)
                         and not any(routed.loads.get(net) for net in routed.outputs_of(name).values())}

    # Nets of the routed netlist by their value
    def build_index(self):
        self.index = defaultdict(list)
        for net in sorted(self.routed.driver):
            value = self.old.value(net)
            if value not in (0, MASK):
                self.index[value].append(net)

    # Of the nets with a value, the one whose driver stands nearest the cone's register, buffers last
    def nearest(self, value):
        anchor_x, anchor_y = self.anchor

        def distance(net):
            driver = self.routed.driver.get(net) or self.new_drivers.get(net, ("port", net))
            x, y = self.locations.get(driver[0], (anchor_x + 10 ** 7, anchor_y))
            return (abs(x - anchor_x) + abs(y - anchor_y), self._buffered(net), net)

        return min(self.index[value], key=distance)

    def _buffered(self, net):
        driver = self.routed.driver.get(net, ("new", net))
        if driver[0] in ("port", "new"):
            return 1
        return 1 if function_of(self.routed.cells[driver[0]]) in ("BUF", "HB1", "HB2", "HB3", "HB4") else 0

    # Find or build a net of the routed netlist with the value of a net of the new netlist
    def materialize(self, net):
        if net in self.made:
            return self.made[net]
        if net.startswith("1'b"):
            result = self._tie(int(net[3]))
        else:
            value = self.new.value(net)
            driver = self.synthesized.driver.get(net)
            if value in self.index:
                result = self.nearest(value)
            elif driver is None or driver[0] == "port":
                raise SystemExit(f"eco: no net of the routed layout carries {net}")
            elif is_boundary(self.synthesized.cells[driver[0]]):
                raise SystemExit(f"eco: register output {driver[0]}/{driver[1]} is not in the routed layout")
            elif (~value & MASK) in self.index:
                result = self._new_net(f"eco_net_inv{net}")
                cell = self._new_cell(f"eco_inv{net}", "INVx1_ASAP7_75t_R")
                self.connect(cell, "A", self.nearest(~value & MASK))
                self.connect(cell, "Y", result)
            else:
                name, pin = driver
                cell = self._new_cell(f"eco{name}", self.synthesized.cells[name])
                for input_pin, input_net in sorted(self.synthesized.inputs_of(name).items()):
                    self.connect(cell, input_pin, self.materialize(input_net))
                for output_pin, output_net in sorted(self.synthesized.outputs_of(name).items()):
                    made = self._new_net(f"eco_net{output_net}")
                    self.connect(cell, output_pin, made)
                    if output_net != net:
                        self.made[output_net] = made
                        self.index[self.new.value(output_net)].append(made)
                    else:
                        result = made
            if result not in self.index[value]:
                self.index[value].append(result)
        self.made[net] = result
        return result

    def connect(self, name, pin, net):
        self.commands.append(("connect", name, pin, net))
        if name in self.new_cells and self.routed.directions.get(self.new_cells[name], {}).get(pin) == "output":
            self.new_drivers[net] = (name, pin)
        self.current[(name, pin)] = net

    def net_on(self, name, pin):
        return self.current.get((name, pin), self.routed.pins.get(name, {}).get(pin))

    def _tie(self, level):
        """A tie of the level, which the layout script places beside each pin it feeds."""
        return f"<tie{level}>"

    def _new_cell(self, name, cell):
        name = re.sub(r"[^A-Za-z0-9_]", "_", name)
        self.commands.append(("cell", name, cell))
        self.added_cells.append((name, cell))
        self.new_cells[name] = cell
        self.locations[name] = self.anchor
        return name

    def _new_net(self, name):
        name = re.sub(r"[^A-Za-z0-9_]", "_", name)
        self.commands.append(("net", name))
        self.added_nets.append(name)
        return name

    # Registers of the new netlist that the routed one lacks, each placed ahead of a sibling in its chain
    def add_register(self, name):
        sibling = self._sibling(name)
        cell = self._new_cell_named(name, self.scan_flop)
        self.connect(cell, "CLK", self._clock_leaf(sibling))
        self.connect(cell, "SE", self.net_on(sibling, "SE"))
        self.connect(cell, "SI", self.net_on(sibling, "SI"))
        output = self._new_net(f"eco_net_q_{name}")
        self.connect(cell, "QN", output)
        self.connect(sibling, "SI", output)
        self.index[self.new.value(self.synthesized.pins[name]["QN"])] = [output]
        self.locations[cell] = self.locations.get(sibling, (0, 0))
        return cell

    # Spread new registers over the clock leaves near their sibling, one a leaf where there are
    # enough, so that no leaf's slew grows past its limit
    def _clock_leaf(self, sibling):
        x, y = self.locations.get(sibling, (0, 0))
        nearby = []
        for other, cell in self.routed.cells.items():
            if function_of(cell).startswith("SDF") and other not in self.removed_cells and other in self.locations:
                other_x, other_y = self.locations[other]
                nearby.append((abs(other_x - x) + abs(other_y - y), other))
        nearby.sort()
        leaves = {}
        for distance, other in nearby[:400]:
            leaves.setdefault(self.net_on(other, "CLK"), distance)
        leaf = min(leaves, key=lambda net: (self.leaf_loads[net], leaves[net]))
        self.leaf_loads[leaf] += 1
        return leaf

    def _new_cell_named(self, name, cell):
        self.new_cells[name] = cell
        self.commands.append(("cell", name, cell))
        self.added_cells.append((name, cell))
        return name

    def _sibling(self, name):
        """The routed register whose name shares the longest start with this one."""
        best = None
        best_length = -1
        for other, cell in self.routed.cells.items():
            if not function_of(cell).startswith("SDF") or other in self.removed_cells:
                continue
            length = len(_common_start(name, other))
            if length > best_length:
                best, best_length = other, length
        return best

    # Registers of the routed netlist that the new one lacks: their chain closes over them
    def remove_register(self, name):
        scan_in = self.net_on(name, "SI")
        for load_name, load_pin in self._scan_loads(self.routed.pins[name]["QN"]):
            self.connect(load_name, load_pin, scan_in)
        self.removed_cells.add(name)

    def _scan_loads(self, net, seen=None):
        seen = seen or set()
        found = []
        for load_name, load_pin in self.routed.loads.get(net, []):
            if load_name == "port" or load_name in seen:
                continue
            function = function_of(self.routed.cells[load_name])
            if load_pin == "SI":
                found.append((load_name, load_pin))
            elif function in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                seen.add(load_name)
                found.extend(self._scan_loads(self.routed.pins[load_name]["Y"], seen))
        return found

    # Connections with the edits so far applied
    def connectivity(self):
        pin_net = {}
        masters = {}
        for name, pins in self.routed.pins.items():
            masters[name] = self.routed.cells[name]
            for pin, net in pins.items():
                pin_net[(name, pin)] = net
        for command in self.commands:
            if command[0] == "cell":
                masters[command[1]] = command[2]
            elif command[0] == "connect":
                pin_net[(command[1], command[2])] = command[3]
        loads = defaultdict(set)
        for (name, pin), net in pin_net.items():
            if self.routed.directions.get(masters[name], {}).get(pin, "input") != "output":
                loads[net].add((name, pin))
        return pin_net, loads

    # Remove every gate whose outputs no longer reach a load
    def sweep(self):
        pin_net, loads = self.connectivity()
        ports = set(self.routed.outputs)

        def live(net):
            return net in ports or any(load[0] not in self.removed_cells for load in loads.get(net, ()))

        work = [net for name in self.routed.cells if name not in self.removed_cells
                and name not in self.unloaded for pin, net in self.routed.outputs_of(name).items()]
        while work:
            net = work.pop()
            driver = self.routed.driver.get(net)
            if driver is None or driver[0] == "port" or driver[0] in self.removed_cells:
                continue
            name = driver[0]
            if is_boundary(self.routed.cells[name]) or name in self.unloaded:
                continue
            if any(live(pin_net[(name, pin)]) for pin in self.routed.outputs_of(name)):
                continue
            self.removed_cells.add(name)
            work.extend(pin_net[(name, pin)] for pin in self.routed.inputs_of(name))

    # Tie what the removed registers fed, and replace gates that became constant by ties
    def simplify(self):
        touched = set()
        work = [self.routed.pins[name]["QN"] for name in self.forced]
        if not self.forced:
            work = []
        while work:
            net = work.pop()
            for name, pin in self.routed.loads.get(net, []):
                if name == "port" or name in touched or is_boundary(self.routed.cells[name]):
                    continue
                touched.add(name)
                work.extend(self.routed.outputs_of(name).values())
        while True:
            self.sweep()
            pin_net, loads = self.connectivity()
            edits = []
            removed_now = set()
            for name in self.forced:
                for load in sorted(loads.get(self.routed.pins[name]["QN"], ())):
                    if load[0] not in self.removed_cells and load[1] != "SI":
                        edits.append((load, 1))
            for name, donor in self.donors.items():
                for load in sorted(loads.get(self.routed.pins[name]["QN"], ())):
                    if load[0] not in self.removed_cells and load[1] != "SI":
                        edits.append((load, self.net_on(donor, "QN")))
                        self.donated.append((load[0], load[1], donor))
            for name in sorted(touched - self.removed_cells):
                if function_of(self.routed.cells[name]) in TIES:
                    continue

                # Wait for the next round where a neighbour of this gate goes in this one
                drivers = [self.routed.driver.get(pin_net[(name, pin)]) for pin in self.routed.inputs_of(name)]
                if any(driver and driver[0] in removed_now for driver in drivers):
                    continue
                outputs = self.routed.outputs_of(name)
                if any(load[0] in removed_now for pin in outputs for load in loads.get(pin_net[(name, pin)], ())):
                    continue
                passed = self._passed_input(name, pin_net) if len(outputs) == 1 else None
                values = [self.old.value(net) for net in outputs.values()]
                if passed is None and not all(value in (0, MASK) for value in values):
                    continue
                for pin, net in outputs.items():
                    for load in sorted(loads.get(pin_net[(name, pin)], ())):
                        if load[0] in self.removed_cells or load[0] in removed_now:
                            continue
                        if passed:
                            edits.append((load, passed))
                        else:
                            edits.append((load, 1 if self.old.value(net) == MASK else 0))
                removed_now.add(name)
                self.passed += 1 if passed else 0
            if not edits and not removed_now:
                break
            for (name, pin), target in edits:
                if target in (0, 1):
                    self.connect(name, pin, self._tie(target))
                    self.tied.append((name, pin, target))
                else:
                    self.connect(name, pin, target)
            self.removed_cells |= removed_now

    # Share a tie between the tied pins of nearby kept gates, in groups of a bounded size and
    # reach, so that the repair sees no tie worth buffering
    def tie_groups(self, reach, fanout):
        pin_net, loads = self.connectivity()
        groups = []
        for level in (0, 1):
            left = sorted((self.locations[name], name, pin) for (name, pin), net in pin_net.items()
                          if net == self._tie(level) and name not in self.removed_cells)
            while left:
                (seed_x, seed_y), name, pin = left.pop(0)
                near = sorted((abs(x - seed_x) + abs(y - seed_y), (x, y), other, other_pin)
                              for (x, y), other, other_pin in left)
                members = [(name, pin)] + [(other, other_pin) for distance, place, other, other_pin in near
                                           if distance <= reach][:fanout - 1]
                left = [entry for entry in left if (entry[1], entry[2]) not in members]
                groups.append((f"eco_tie{level}_{len(groups)}", level, members))
        return groups

    # A gate that, with its tied inputs, passes one input unchanged is replaced by a wire
    def _passed_input(self, name, pin_net):
        output = self.old.value(next(iter(self.routed.outputs_of(name).values())))
        for pin in self.routed.inputs_of(name):
            net = pin_net[(name, pin)]
            if not net.startswith("<tie") and self.old.value(self.routed.pins[name][pin]) == output:
                return net
        return None

    # The patched netlist, as a netlist of its own
    def patched(self):
        pin_net, loads = self.connectivity()
        result = PatchedNetlist(self.routed.directions, self.routed.inputs, self.routed.outputs)
        masters = dict(self.routed.cells)
        masters.update(self.new_cells)
        for (name, pin), net in pin_net.items():
            if name in self.removed_cells:
                continue
            result.cells[name] = masters[name]
            if net.startswith("<tie"):
                net = f"1'b{net[4]}"
            result.pins.setdefault(name, {})[pin] = net
        result.connect()
        return result

    # Removed registers must feed nothing that stays
    def check_removed(self, registers):
        pin_net, loads = self.connectivity()
        problems = []
        for name in registers:
            for load in loads.get(self.routed.pins[name]["QN"], ()):
                if load[0] not in self.removed_cells:
                    problems.append(f"{name} -> {load[0]}/{load[1]}")
        return problems


def _common_start(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return first[:length]


def tcl_name(name):
    return "{" + name + "}"


def write_tcl(patch, ties, path):
    with open(path, "w") as handle:
        handle.write("# Functional patch, generated by flow/eco/functional_patch.py\n")
        for command in patch.commands:
            if command[0] == "cell":
                handle.write(f"eco_add_cell {tcl_name(command[1])} {command[2]}\n")
            elif command[0] == "net":
                handle.write(f"eco_add_net {tcl_name(command[1])}\n")
            elif command[0] == "connect" and not command[3].startswith("<tie"):
                handle.write(f"eco_connect {tcl_name(command[1])} {command[2]} {tcl_name(command[3])}\n")

        # Ties last, on the pins that end tied, since a later edit can take a tied pin elsewhere
        for tie_name, level, members in ties:
            handle.write(f"eco_add_tie {tcl_name(tie_name)} {level}\n")
            for name, pin in members:
                handle.write(f"eco_connect {tcl_name(name)} {pin} {tcl_name(tie_name + '_net')}\n")
        for name in sorted(patch.removed_cells):
            handle.write(f"eco_remove_cell {tcl_name(name)}\n")


def main():
    parser = argparse.ArgumentParser(description="Patch a routed netlist to compute a resynthesized one")
    parser.add_argument("--routed", required=True)
    parser.add_argument("--synthesized", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the places of the cells")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan_flop", default="SDFHx1_ASAP7_75t_R")
    parser.add_argument("--inserted_ports", nargs="*", default=["scan_out*"],
                        help="outputs that the layout adds, left out of the comparison")
    parser.add_argument("--tie_reach", type=float, default=3.0, help="largest distance from a tie's first pin, in um")
    parser.add_argument("--tie_fanout", type=int, default=6, help="most pins on one tie")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--placed_cells", type=int, help="cells of the routed layout, for the changed share")
    arguments = parser.parse_args()

    # Read both netlists
    directions = read_pin_directions(arguments.lef)
    functions = read_functions(arguments.liberty)
    print("eco: reading the routed and the resynthesized netlist", flush=True)
    routed = Netlist(arguments.routed, directions)
    synthesized = Netlist(arguments.synthesized, directions)
    # Registers that differ only in the mark of their reset keep their routed names
    # Spare flops stand in the routed netlist alone, and stay as they are
    routed_registers = {name for name, cell in routed.cells.items()
                        if function_of(cell).startswith(("DFF", "SDF")) and not name.startswith(SPARE_PREFIX)}
    new_registers = {name for name, cell in synthesized.cells.items() if function_of(cell).startswith(("DFF", "SDF"))}
    routed_by_base = defaultdict(list)
    for name in routed_registers - new_registers:
        routed_by_base[name.split("$")[0]].append(name)
    for name in sorted(new_registers - routed_registers):
        matches = routed_by_base.get(name.split("$")[0], [])
        if len(matches) == 1:
            synthesized.rename(name, matches[0])
            new_registers.discard(name)
            new_registers.add(matches[0])

    # Registers that the new netlist lacks hold zero in the comparison: they are removed and what they fed is tied
    removed_registers = sorted(routed_registers - new_registers)
    added_registers = sorted(new_registers - routed_registers)
    # Removed valid flags hold zero in the comparison, and what they fed is tied or swept. The data
    # registers behind them stay free: where no changed endpoint reads them their loads are don't-cares,
    # and move to the nearest kept register, which needs no tie.
    forced = {name: MASK for name in removed_registers if "valid" in name}
    kept_registers = sorted(routed_registers - set(removed_registers))
    donors = {}
    for name in removed_registers:
        if name not in forced:
            donors[name] = max(kept_registers, key=lambda other: (len(_common_start(name, other)), other))
    patch = Patch(routed, synthesized, functions, arguments.seed, arguments.scan_flop, forced, donors)

    # Compare every endpoint over the same random inputs
    print(f"eco: simulating {WIDTH} random cycles on both netlists", flush=True)
    old_ends = endpoints(routed, arguments.inserted_ports)
    new_ends = endpoints(synthesized, arguments.inserted_ports)
    changed = sorted(key for key, net in new_ends.items()
                     if key in old_ends and patch.new.value(net) != patch.old.value(old_ends[key]))
    if any(key[0] == "port" for key in changed):
        raise SystemExit(f"eco: output ports change: {[key for key in changed if key[0] == 'port']}")
    print(f"eco: {len(changed)} endpoints change, {len(added_registers)} registers are added, "
          f"{len(removed_registers)} removed", flush=True)

    # Build the new cones, reusing the nearest routed net of the same function
    patch.locations = read_locations(arguments.def_file)
    patch.build_index()
    for name in removed_registers:
        patch.remove_register(name)
    for name in added_registers:
        patch.add_register(name)
    for name in added_registers:
        patch.anchor = patch.locations[name]
        for pin, net in synthesized.inputs_of(name).items():
            if not is_clock_pin(pin):
                patch.connect(name, pin, patch.materialize(net))
    for name, pin in changed:
        patch.anchor = patch.locations[name]
        patch.connect(name, pin, patch.materialize(synthesized.pins[name][pin]))
    patch.simplify()

    # Check that no removed register still feeds live logic, that every kept input has a driver,
    # and that the patched netlist computes the new one over fresh random inputs
    problems = patch.check_removed(removed_registers)
    if problems:
        raise SystemExit("eco: removed registers still feed kept logic: " + ", ".join(problems[:20]))
    result = patch.patched()
    undriven = sorted(f"{name}/{pin}" for name in result.cells for pin, net in result.inputs_of(name).items()
                      if not net.startswith("1'b") and net not in result.driver)
    if undriven:
        raise SystemExit(f"eco: {len(undriven)} inputs lose their driver: " + ", ".join(undriven[:20]))
    print(f"eco: checking the patched netlist over {WIDTH} fresh random cycles", flush=True)
    check_new = Simulation(synthesized, functions, arguments.seed + 1)
    check_patched = Simulation(result, functions, arguments.seed + 1)
    patched_ends = endpoints(result, arguments.inserted_ports)
    differ = sorted(f"{name}/{pin}" for (name, pin), net in new_ends.items()
                    if (name, pin) not in patched_ends
                    or check_new.value(net) != check_patched.value(patched_ends[(name, pin)]))
    if differ:
        raise SystemExit(f"eco: {len(differ)} endpoints of the patched netlist differ: " + ", ".join(differ[:20]))
    removed_cells = patch.removed_cells
    ties = patch.tie_groups(arguments.tie_reach * read_units(arguments.def_file), arguments.tie_fanout)
    tied_pins = sum(len(members) for _, _, members in ties)
    write_tcl(patch, ties, arguments.tcl)

    # Report
    added = len(patch.added_cells) + len(ties)
    lines = [
        f"endpoints changed: {len(changed)}",
        f"registers added: {len(added_registers)}",
        f"registers removed: {len(removed_registers)}",
        f"cells added: {added}",
        f"cells removed: {len(removed_cells)}",
        f"cells changed: {added + len(removed_cells)}",
        f"pins tied: {tied_pins} of kept gates, on {len(ties)} ties",
        f"pins moved to a kept register: {len(patch.donated)}",
        f"gates replaced by a wire: {patch.passed}",
    ]
    if arguments.placed_cells:
        share = 100.0 * (added + len(removed_cells)) / arguments.placed_cells
        lines.append(f"share of the {arguments.placed_cells} placed cells: {share:.2f}%")
    by_module = Counter(module_of(name) for name, pin in changed)
    lines.append("endpoints changed by module: " + ", ".join(f"{m} {c}" for m, c in by_module.most_common()))
    added_types = Counter(function_of(cell) for _, cell in patch.added_cells)
    added_types.update("TIEHI" if level else "TIELO" for _, level, _ in ties)
    lines.append("added cells by type: " + ", ".join(f"{c} {n}" for c, n in added_types.most_common()))
    lines.append("removed cells by type: " + ", ".join(f"{c} {n}" for c, n in
                                                      Counter(function_of(routed.cells[name]) for name in removed_cells).most_common()))
    lines.append("registers added: " + " ".join(added_registers))
    lines.append("registers removed: " + " ".join(removed_registers))
    lines.append("endpoints changed: " + " ".join(f"{name}/{pin}" for name, pin in changed))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[:9]:
        print(f"eco: {line}")


if __name__ == "__main__":
    main()
