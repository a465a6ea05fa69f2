#!/usr/bin/env python3
"""Top-level floorplan of the L-shaped die, from the partitions' LEF sizes and the top's cell area."""

import argparse
import json
import math
import re
import sys

# Kit grid
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27

# Margins and shares of the plan
CORE_SPACE = 1.08         # die edge to core, four rows
HALO = 2.16               # rows cut around each partition
CHANNEL_LIMIT = 12.0      # widest channel between partitions
TRACK_SHARE = 0.5         # share of a band's horizontal tracks planned for top nets, against a limit of 0.6
BAND_DENSITY = 0.55       # top cells over the free area of the bands
PIN_TRACKS = 2            # pin pitch on the die edge, in tracks
NORTH_PIN_LAYERS = ("M5", "M7")
CORNER_AVOIDANCE = 2.0    # die corners kept free of pins


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_layer_pitches(tech_lef):
    pitches = {}
    layer = None
    with open(tech_lef) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and words and words[0] == "PITCH":
                pitches[layer] = float(words[1])
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == layer:
                layer = None
    return pitches


def read_block_pins(path, macro):
    """Pin name and the edge it lies on (S, N, W, E) of one block LEF."""
    pins = {}
    inside = False
    pin = None
    width = height = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "SIZE":
                width, height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                use_signal = True
            elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                use_signal = False
            elif pin and words[0] == "RECT" and use_signal and pin not in pins:
                x = (float(words[1]) + float(words[3])) / 2
                y = (float(words[2]) + float(words[4])) / 2
                distance = {"S": y, "N": height - y, "W": x, "E": width - x}
                pins[pin] = min(distance, key=distance.get)
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not pins:
        sys.exit(f"floorplan: no signal pins of {macro} in {path}")
    return pins


def read_netlist(path, sizes, top):
    """Cell area of the top's own cells, and its port names."""
    area = 0.0
    cells = 0
    ports = []
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    declaration = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);")
    in_top = False
    with open(path) as text:
        for line in text:
            if line.lstrip().startswith("module "):
                in_top = line.split()[1].split("(")[0] == top
                continue
            if not in_top:
                continue
            if line.lstrip().startswith("endmodule"):
                in_top = False
                continue
            match = declaration.match(line)
            if match:
                for name in match.group(5).split(","):
                    name = name.strip()
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports.append(f"{name}[{bit}]")
                    else:
                        ports.append(name)
                continue
            match = instance.match(line)
            if match and match.group(1) in sizes:
                width, height = sizes[match.group(1)]
                if height <= 10 * ROW_HEIGHT:
                    area += width * height
                    cells += 1
    if not ports:
        sys.exit(f"floorplan: module {top} not found in {path}")
    return cells, area, ports


def up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile_lef", required=True)
    parser.add_argument("--verifier_lef", required=True)
    parser.add_argument("--tech_lef", required=True)
    parser.add_argument("--cell_lefs", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="eggplant_fpd")
    parser.add_argument("--tcl", required=True, help="geometry for the floorplan stage")
    parser.add_argument("--json", required=True, help="geometry for the checks and the run record")
    args = parser.parse_args()

    # Read the views
    sizes = read_lef_sizes(args.cell_lefs + [args.tile_lef, args.verifier_lef])
    tile_width, tile_height = sizes["vote_tile"]
    verifier_width, verifier_height = sizes["verifier"]
    pitches = read_layer_pitches(args.tech_lef)
    tracks_per_um = 1 / pitches["M4"] + 1 / pitches["M6"]

    # Keep the blocks' pins on the top's tracks: x on the sites and the M5 pitch for the pins on north and
    # south edges, and the verifier's y on the M4 and M6 pitches for the pins on its east edge
    def common_grid(*steps):
        return math.lcm(*(round(step * 1000) for step in steps)) / 1000

    block_x_grid = common_grid(SITE_WIDTH, pitches["M5"])
    verifier_y_grid = common_grid(pitches["M4"], pitches["M6"])
    tile_pins = read_block_pins(args.tile_lef, "vote_tile")
    cells, cell_area, ports = read_netlist(args.netlist, sizes, args.top)
    print(f"floorplan: vote_tile {tile_width:.3f} x {tile_height:.3f} um, "
          f"verifier {verifier_width:.3f} x {verifier_height:.3f} um")
    print(f"floorplan: top {cells} cells of {cell_area:.1f} um2, {len(ports)} ports")

    # Size the south band for the nets under a tile boundary (both ring links and the tile's bus) or for the cells
    ring_pins = sum(1 for name in tile_pins if name.startswith("ring_"))
    south_pins = sum(1 for name, edge in tile_pins.items() if edge == "S" and not name.startswith("ring_"))
    north_pins = sum(1 for edge in tile_pins.values() if edge == "N")
    core_width_estimate = 4 * tile_width + 3 * CHANNEL_LIMIT
    south_for_nets = (ring_pins + south_pins) / (TRACK_SHARE * tracks_per_um) + HALO
    south_for_cells = cell_area / BAND_DENSITY / core_width_estimate + HALO
    south_band = up(max(south_for_nets, south_for_cells), ROW_HEIGHT)
    print(f"floorplan: south band {south_band:.2f} um (nets {south_for_nets:.2f}, cells {south_for_cells:.2f}): "
          f"{ring_pins} ring and {south_pins} other pins of a tile's south edge")

    # Size the band along the notch for the streams of tiles 2 and 3, which run west to the verifier
    notch_band = up(2 * north_pins / (TRACK_SHARE * tracks_per_um) + HALO, ROW_HEIGHT)
    print(f"floorplan: notch band {notch_band:.2f} um: {north_pins} stream pins on each tile's north edge")

    # Widen the tile channels until the north-west quarter holds the verifier and the candidate pins
    candidates = sum(1 for name in ports if name.startswith("cand_"))
    slots_per_um = sum(1 / (PIN_TRACKS * pitches[layer]) for layer in NORTH_PIN_LAYERS)
    arm = candidates / slots_per_um + HALO + CORNER_AVOIDANCE
    core_left = up(CORE_SPACE, block_x_grid)
    half_width_needed = core_left + verifier_width + arm + CORE_SPACE
    channel = max(2 * HALO, (2 * half_width_needed - core_left - CORE_SPACE - 4 * tile_width) / 3)
    pitch = up(tile_width + channel, block_x_grid)
    channel = pitch - tile_width
    conflicts = []
    if channel > CHANNEL_LIMIT:
        conflicts.append(f"tile channels of {channel:.2f} um are needed for the verifier and the candidate pins "
                         f"in the north-west quarter, against {CHANNEL_LIMIT} um")

    # Lay out the tile row and the die width
    tile_x = [core_left + k * pitch for k in range(4)]
    core_right = up(tile_x[3] + tile_width, SITE_WIDTH)
    half_width = up((core_right + CORE_SPACE) / 2, SITE_WIDTH)
    width = 2 * half_width
    tile_y = up(CORE_SPACE + south_band, ROW_HEIGHT)
    tile_top = tile_y + tile_height

    # The notch is the north-east quarter, so the tile row and the notch band fix the half height
    half_height = up(tile_top + notch_band + CORE_SPACE, ROW_HEIGHT)

    # Put the verifier over tiles 0 and 1, across the widest channel the limit allows
    verifier_x = core_left
    verifier_y = down(tile_top + CHANNEL_LIMIT, verifier_y_grid)
    verifier_top = verifier_y + verifier_height
    height = 2 * half_height
    if verifier_top + CORE_SPACE > height:
        conflicts.append(f"the verifier's top at {verifier_top:.2f} um lies above the die's "
                         f"{height:.2f} um, so the die grows and the notch band with it")
        half_height = up((verifier_top + CORE_SPACE) / 2, ROW_HEIGHT)
        height = 2 * half_height
    north_strip = height - CORE_SPACE - verifier_top
    if north_strip > HALO + 1e-6:
        conflicts.append(f"a strip of {north_strip:.2f} um by {verifier_width:.2f} um above the verifier is "
                         f"left to the top's cells: the quarter is {half_height:.2f} um tall against "
                         f"{verifier_height:.2f} um of verifier and {verifier_y - tile_top:.2f} um of channel")
    verifier_right = verifier_x + verifier_width
    arm_width = half_width - CORE_SPACE - verifier_right
    if arm_width < arm - 1e-6:
        conflicts.append(f"the notch band beside the verifier is {arm_width:.2f} um wide against {arm:.2f} um")

    # Outline the die and the core
    die = [(0, 0), (width, 0), (width, half_height), (half_width, half_height), (half_width, height), (0, height)]
    core = [(CORE_SPACE, CORE_SPACE), (width - CORE_SPACE, CORE_SPACE),
            (width - CORE_SPACE, half_height - CORE_SPACE), (half_width - CORE_SPACE, half_height - CORE_SPACE),
            (half_width - CORE_SPACE, height - CORE_SPACE), (CORE_SPACE, height - CORE_SPACE)]
    die_area = width * height - half_width * (height - half_height)

    # List the channels between partitions
    channels = []
    for k in range(3):
        channels.append({"name": f"tile{k}_tile{k + 1}", "box": [tile_x[k] + tile_width, tile_y, tile_x[k + 1], tile_top]})
    channels.append({"name": "tiles_verifier", "box": [verifier_x, tile_top, verifier_right, verifier_y]})

    # Give each port group its edge, the candidates the north end of the notch band
    west_ports = ["edge_*", "clk", "rst_n", "scan_*"]
    regions = {
        "west": [west_ports, f"left:{CORE_SPACE:.3f}-{tile_y:.3f}"],
        "north": [["cand_*"], f"top:{verifier_right + HALO:.3f}-{half_width - CORE_SPACE:.3f}"],
        "south": [["reg_*"], f"bottom:{CORE_SPACE:.3f}-{width - CORE_SPACE:.3f}"],
    }

    geometry = {
        "die": die, "core": core, "width": width, "height": height,
        "notch": [half_width, half_height, width, height], "die_area_um2": die_area,
        "tile_origins": [[f"u_tile{k}", tile_x[k], tile_y] for k in range(4)],
        "verifier_origin": ["u_verifier", verifier_x, verifier_y],
        "tile_size": [tile_width, tile_height], "verifier_size": [verifier_width, verifier_height],
        "tile_channel": channel, "verifier_channel": verifier_y - tile_top,
        "south_band_height": tile_y - CORE_SPACE, "notch_band_height": half_height - CORE_SPACE - tile_top,
        "notch_arm_width": arm_width, "north_strip_height": north_strip,
        "channels": channels, "halo": HALO, "pin_regions": regions,
        "top_cells": cells, "top_cell_area_um2": cell_area, "conflicts": conflicts,
    }
    with open(args.json, "w") as out:
        json.dump(geometry, out, indent=1)

    def points(polygon):
        return " ".join(f"{x:.3f} {y:.3f}" for x, y in polygon)

    with open(args.tcl, "w") as out:
        out.write("# Top floorplan geometry, written by flow/top/floorplan.py\n")
        out.write(f"set die_polygon {{{points(die)}}}\n")
        out.write(f"set core_polygon {{{points(core)}}}\n")
        out.write(f"set notch_box {{{half_width:.3f} {half_height:.3f} {width:.3f} {height:.3f}}}\n")
        out.write("set tile_origins {" + " ".join(f"{{{x:.3f} {tile_y:.3f}}}" for x in tile_x) + "}\n")
        out.write(f"set verifier_origin {{{verifier_x:.3f} {verifier_y:.3f}}}\n")
        out.write("set tile_channel_boxes {" + " ".join("{" + " ".join(f"{v:.3f}" for v in c["box"]) + "}"
                                                       for c in channels if c["name"] != "tiles_verifier") + "}\n")
        out.write(f"set halo {HALO}\n")
        for side, (patterns, region) in regions.items():
            out.write(f"set {side}_ports {{{' '.join(patterns)}}}\n")
            out.write(f"set {side}_region {region}\n")

    # Report the numbers
    print(f"floorplan: bounding box {width:.3f} x {height:.3f} um, notch x {half_width:.3f}-{width:.3f} "
          f"y {half_height:.3f}-{height:.3f}, die area {die_area:.0f} um2")
    for k in range(4):
        print(f"floorplan: u_tile{k} at ({tile_x[k]:.3f}, {tile_y:.3f})")
    print(f"floorplan: u_verifier at ({verifier_x:.3f}, {verifier_y:.3f})")
    print(f"floorplan: tile channels {channel:.3f} um, verifier channel {verifier_y - tile_top:.3f} um, "
          f"notch band arm {arm_width:.3f} um wide")
    for conflict in conflicts:
        print(f"floorplan: CONFLICT: {conflict}")


if __name__ == "__main__":
    main()
