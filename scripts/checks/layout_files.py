# LEF, DEF and netlist readers for the checks

import re
import sys

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)")


class CheckError(Exception):
    """A check that cannot run: a missing file, section or an unparsed line."""


def fail_to_run(message):
    print(f"FAIL: cannot run: {message}")
    sys.exit(2)


def statements(text):
    """Split LEF or DEF text into statements at semicolons, comments removed."""
    text = re.sub(r"#[^\n]*", "", text)
    return [part.split() for part in text.split(";")]


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")


def read_lefs(paths):
    """Macros with size, class and pin shapes, routing layers with direction and pitch, and site sizes."""
    macros = {}
    layers = {}
    sites = {}
    for path in paths:
        macro = pin = layer = site = None
        shape_layer = None
        for line in read_text(path).splitlines():
            words = line.split("#")[0].split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = {"name": words[1], "size": None, "class": None, "pins": {}}
                macros[words[1]] = macro
                layer = site = None
            elif key == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif site is not None and key == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif site is not None and key == "END":
                site = None
            elif key == "LAYER" and macro is None and len(words) == 2:
                layer = {"name": words[1], "direction": None, "pitch": None, "type": None}
                layers[words[1]] = layer
            elif layer is not None and macro is None:
                if key == "TYPE":
                    layer["type"] = words[1]
                elif key == "DIRECTION":
                    layer["direction"] = words[1]
                elif key == "PITCH":
                    layer["pitch"] = float(words[1])
                elif key == "END" and len(words) > 1 and words[1] == layer["name"]:
                    layer = None
            elif macro is not None:
                if key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif key == "PIN":
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                    macro["pins"][words[1]] = pin
                elif pin is not None and key == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and key == "USE":
                    pin["use"] = words[1]
                elif pin is not None and key == "LAYER":
                    shape_layer = words[1]
                elif pin is not None and key == "RECT":
                    values = [float(value) for value in words[1:5]]
                    pin["shapes"].append((shape_layer, values))
                elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
                    pin = None
                elif key == "END" and len(words) > 1 and words[1] == macro["name"]:
                    macro = None
    return macros, layers, sites


def transform(orient, width, height, x, y):
    """Place a point of a master in its instance's frame (DEF orientations)."""
    table = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }
    if orient not in table:
        raise CheckError(f"unknown orientation {orient}")
    return table[orient]


def read_def(path):
    """Die polygon, rows, components, ports and nets of a DEF, in microns."""
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise CheckError(f"{path}: no UNITS line")
    scale = float(units.group(1))
    design = {"path": path, "components": {}, "pins": {}, "nets": {}, "rows": [], "wire_layers": set(),
              "die": None, "name": None, "supply_wires": []}
    name = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    design["name"] = name.group(1) if name else None
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not die:
        raise CheckError(f"{path}: no DIEAREA")
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    design["die"] = points

    for row in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
        design["rows"].append({"site": row.group(2), "x": int(row.group(3)) / scale, "y": int(row.group(4)) / scale,
                               "count": int(row.group(6)) * int(row.group(7)),
                               "step": int(row.group(8) or 0) / scale})

    def section(keyword):
        match = re.search(rf"^\s*{keyword}\s+\d+\s*;(.*?)^\s*END\s+{keyword}", text, re.M | re.S)
        return match.group(1) if match else None

    components = section("COMPONENTS")
    if components is None:
        raise CheckError(f"{path}: no COMPONENTS section")
    for words in statements(components):
        if not words:
            continue
        if words[0] != "-":
            raise CheckError(f"{path}: unparsed component statement {' '.join(words[:4])}")
        entry = {"master": words[2], "status": "UNPLACED", "x": None, "y": None, "orient": None, "source": None}
        for index, word in enumerate(words):
            if word == "SOURCE":
                entry["source"] = words[index + 1]
            elif word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["status"] = word
                entry["x"] = int(words[index + 2]) / scale
                entry["y"] = int(words[index + 3]) / scale
                entry["orient"] = words[index + 5]
        design["components"][words[1]] = entry

    pins = section("PINS")
    if pins is None:
        raise CheckError(f"{path}: no PINS section")
    for words in statements(pins):
        if not words:
            continue
        if words[0] != "-":
            raise CheckError(f"{path}: unparsed pin statement {' '.join(words[:4])}")
        entry = {"net": None, "direction": None, "use": "SIGNAL", "layer": None, "x": None, "y": None,
                 "status": "UNPLACED", "rect": None}
        for index, word in enumerate(words):
            if word == "NET":
                entry["net"] = words[index + 1]
            elif word == "DIRECTION":
                entry["direction"] = words[index + 1]
            elif word == "USE":
                entry["use"] = words[index + 1]
            elif word == "LAYER" and entry["layer"] is None:
                entry["layer"] = words[index + 1]
                entry["rect"] = [int(words[index + k]) / scale for k in (3, 4, 7, 8)]
            elif word in ("PLACED", "FIXED", "COVER") and entry["x"] is None:
                entry["status"] = word
                entry["x"] = int(words[index + 2]) / scale
                entry["y"] = int(words[index + 3]) / scale
        design["pins"][words[1]] = entry

    special = section("SPECIALNETS") or ""
    for wire in re.finditer(r"(?:ROUTED|NEW|FIXED)\s+(M\d+)\s+(\d+)(?:\s+\+\s+SHAPE\s+\S+)?"
                            r"\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+\S+)?\s*\)\s+\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", special):
        layer, width, x1, y1, x2, y2 = wire.groups()
        x1, y1 = int(x1) / scale, int(y1) / scale
        x2 = x1 if x2 == "*" else int(x2) / scale
        y2 = y1 if y2 == "*" else int(y2) / scale
        design["supply_wires"].append((layer, int(width) / scale, x1, y1, x2, y2))

    nets = section("NETS")
    if nets is None:
        raise CheckError(f"{path}: no NETS section")
    for words in statements(nets):
        if not words:
            continue
        if words[0] != "-":
            raise CheckError(f"{path}: unparsed net statement {' '.join(words[:4])}")
        connections = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and position + 1 < len(words):
                if re.match(r"^M\d+$", words[position + 1]):
                    design["wire_layers"].add(words[position + 1])
        design["nets"][words[1]] = connections
    return design


def die_box(design):
    xs = [x for x, _ in design["die"]]
    ys = [y for _, y in design["die"]]
    return min(xs), min(ys), max(xs), max(ys)


def component_box(entry, macros):
    master = macros.get(entry["master"])
    if master is None or master["size"] is None:
        raise CheckError(f"no LEF size for master {entry['master']}")
    width, height = master["size"]
    if entry["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return entry["x"], entry["y"], entry["x"] + width, entry["y"] + height


def blocks(design, macros):
    """Placed block instances (memories in a partition, partitions at the top) with their boxes."""
    found = {}
    for name, entry in design["components"].items():
        master = macros.get(entry["master"])
        if master and master["class"] == "BLOCK":
            if entry["x"] is None:
                raise CheckError(f"block {name} is not placed")
            found[name] = component_box(entry, macros)
    return found


def read_netlist_cells(path):
    """Instance count per master of a structural Verilog netlist, the first module that holds instances."""
    counts = {}
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}
    for line in read_text(path).splitlines():
        match = instance.match(line)
        if match and match.group(1) not in keywords:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if not counts:
        raise CheckError(f"{path}: no instances found")
    return counts
