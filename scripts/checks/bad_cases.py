#!/usr/bin/env python3
"""Runs each check on a small bad input made here, and expects it to fail."""

import argparse
import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
CELL_LEF = os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_R_1x_220121a.lef")


def block_lef(pins_north, pins_south):
    """A 10 x 10 um block with signal pins on its north and south edges."""
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', "MACRO blk", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
             "  SIZE 10.000 BY 10.000 ;"]
    for edge, names in (("N", pins_north), ("S", pins_south)):
        for index, name in enumerate(names):
            x = 0.5 + 0.096 * index
            y0, y1 = (9.6, 10.0) if edge == "N" else (0.0, 0.4)
            lines += [f"  PIN {name}", "    DIRECTION INOUT ;", "    USE SIGNAL ;", "    PORT", "      LAYER M5 ;",
                      f"        RECT {x - 0.012:.3f} {y0:.3f} {x + 0.012:.3f} {y1:.3f} ;", "    END", f"  END {name}"]
    lines += ["  OBS", "    LAYER M1 ;", "      RECT 0 0 10 10 ;", "  END", "END blk", "END LIBRARY", ""]
    return "\n".join(lines)


def design(name, die, rows, components, pins, nets):
    """A DEF in nanometre units from lists of statements."""
    text = [f"VERSION 5.8 ;", f"DESIGN {name} ;", "UNITS DISTANCE MICRONS 1000 ;",
            "DIEAREA " + " ".join(f"( {x} {y} )" for x, y in die) + " ;"]
    text += rows
    text += [f"COMPONENTS {len(components)} ;"] + [f"    - {c} ;" for c in components] + ["END COMPONENTS"]
    text += [f"PINS {len(pins)} ;"] + [f"    - {p} ;" for p in pins] + ["END PINS"]
    text += [f"NETS {len(nets)} ;"] + [f"    - {n} ;" for n in nets] + ["END NETS", "END DESIGN", ""]
    return "\n".join(text)


def pin(name, net, direction, layer, x, y):
    return (f"{name} + NET {net} + DIRECTION {direction} + USE SIGNAL + PORT + LAYER {layer} ( -12 -42 ) ( 12 42 ) "
            f"+ PLACED ( {x} {y} ) N")


def write(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def run(title, command, expect):
    print(f"bad cases: {title}")
    result = subprocess.run([sys.executable] + command, capture_output=True, text=True, cwd=HERE)
    for line in result.stdout.splitlines():
        print(f"    {line}")
    good = result.returncode == expect
    print(f"bad cases: exit {result.returncode}, expected {expect}: {'as expected' if good else 'NOT AS EXPECTED'}")
    return good


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="where the bad inputs are written")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    folder = os.path.abspath(args.folder)
    results = []

    # Make a block with streams on its north edge, control on its south edge
    streams = [f"pos_data[{i}]" for i in range(60)]
    lef = write(folder, "blk.lef", block_lef(streams, ["clk", "scan_in[0]", "scan_out[0]"]))
    lefs = [TECH_LEF, CELL_LEF, lef]

    # Utilization: one block in an 18 x 18 um core is 31%, against 54%
    rows = [f"ROW ROW_{i} asap7sc7p5t 1080 {1080 + 270 * i} {'N' if i % 2 == 0 else 'FS'} DO 333 BY 1 STEP 54 0 ;"
            for i in range(67)]
    sparse = write(folder, "sparse.def", design("sparse", [(0, 0), (20000, 20000)], rows,
                                                ["u_block blk + FIXED ( 5000 5000 ) N"], [], []))
    results.append(run("utilization of a sparse core",
                       ["utilization.py", "--def", sparse, "--lef"] + lefs + ["--target", "54"], 1))

    # Channel widths: two blocks 15 um apart
    wide = write(folder, "wide.def", design("wide", [(0, 0), (40000, 20000)], [],
                                            ["u_west blk + FIXED ( 2000 5000 ) N", "u_east blk + FIXED ( 27000 5000 ) N"],
                                            [], []))
    results.append(run("channel widths with a 15 um gap", ["channel_widths.py", "--def", wide, "--lef", lef], 1))

    # SLVT share: three SLVT cells in four
    netlist = write(folder, "slvt.v", "\n".join([
        "module slvt (a, y);", "  input a;", "  output y;", "  wire n1, n2, n3;",
        "  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));", "  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));",
        "  INVx1_ASAP7_75t_SL u3 (.A(n2), .Y(n3));", "  INVx1_ASAP7_75t_R u4 (.A(n3), .Y(y));", "endmodule", ""]))
    results.append(run("SLVT share of 75%", ["slvt_share.py", "--netlist", netlist], 1))

    # Channel nets: 60 nets from a block's north edge east along a 2 um channel to ports on the die's east edge
    pins = [pin(f"out[{i}]", f"n{i}", "OUTPUT", "M4", 59958, 10200 + 24 * i) for i in range(60)]
    nets = [f"n{i} ( u_lower pos_data[{i}] ) ( PIN out[{i}] )" for i in range(60)]
    crowded = write(folder, "crowded.def", design("crowded", [(0, 0), (60000, 22000)], [],
                                                  ["u_lower blk + FIXED ( 0 0 ) N", "u_lower2 blk + FIXED ( 10000 0 ) N",
                                                   "u_upper blk + FIXED ( 0 12000 ) N",
                                                   "u_upper2 blk + FIXED ( 10000 12000 ) N"], pins, nets))
    results.append(run("channel nets in a 2 um channel",
                       ["channel_nets.py", "--def", crowded, "--lef"] + lefs, 1))

    # Floorplan targets: a turned block, a port on the wrong side and a chain that ends on a synchronizer
    flow = write(folder, "flow.tcl", "set_routing_layers -signal M2-M6 -clock M4-M6\n"
                                     "tapcell -distance 25 -halo_width_x 2 -halo_width_y 2\n")
    components = ["u_block blk + FIXED ( 5000 5000 ) W",
                  "u_sync.stage1 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N",
                  "u_other SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N"]
    ports = [pin("clk", "clk", "INPUT", "M5", 3000, 42), pin("other_clk", "other_clk", "INPUT", "M5", 4000, 42),
             pin("scan_in[0]", "si", "INPUT", "M5", 5000, 42), pin("scan_out[0]", "so", "OUTPUT", "M5", 6000, 42),
             pin("pos_data[0]", "pd", "OUTPUT", "M5", 7000, 42)]
    chain_nets = ["clk ( PIN clk ) ( u_other CLK )", "other_clk ( PIN other_clk ) ( u_sync.stage1 CLK )",
                  "si ( PIN scan_in[0] ) ( u_other SI )", "mid ( u_other QN ) ( u_sync.stage1 SI )",
                  "so ( u_sync.stage1 QN ) ( PIN scan_out[0] )", "pd ( PIN pos_data[0] ) ( u_block pos_data[0] )"]
    targets = write(folder, "targets.def", design("vote_tile", [(0, 0), (20000, 20000)], rows, components,
                                                  ports, chain_nets))
    command = ["floorplan_targets.py", "--level", "vote_tile", "--def", targets, "--lef"] + lefs + ["--flow", flow]
    results.append(run("floorplan targets on a turned block, a misplaced port and a bad chain", command, 1))

    # Floorplan targets: no chain at all, asked for and skipped
    unstitched = write(folder, "unstitched.def", design("vote_tile", [(0, 0), (20000, 20000)], rows,
                                                        components[1:], ports[:1], chain_nets[:1]))
    command = ["floorplan_targets.py", "--level", "vote_tile", "--def", unstitched, "--lef"] + lefs + ["--flow", flow]
    results.append(run("floorplan targets with no chain stitched", command, 1))
    results.append(run("floorplan targets with no chain stitched, chains skipped", command + ["--skip_chains"], 1))

    # IR budget: a top over its share, and a report with no drop figure
    top_limits = write(folder, "top.limits.toml", "[limits]\nir_drop_pct = 1.0\n")
    block_limits = write(folder, "block.limits.toml", "[limits]\nir_drop_pct = 2.0\n")
    high = write(folder, "top_report.json", json.dumps({"figures": {"ir_drop_pct": 1.4}}))
    low = write(folder, "block_report.json", json.dumps({"figures": {"ir_drop_pct": 0.3}}))
    blank = write(folder, "blank_report.json", json.dumps({"figures": {}}))
    results.append(run("IR budget with the top at 1.4%",
                       ["ir_budget.py", "--top", high, top_limits, "--partition", "blk", low, block_limits], 1))
    results.append(run("IR budget with no drop figure",
                       ["ir_budget.py", "--top", low, top_limits, "--partition", "blk", blank, block_limits], 1))

    # A check that cannot read its input fails too
    results.append(run("channel widths on a missing file",
                       ["channel_widths.py", "--def", os.path.join(folder, "missing.def"), "--lef", lef], 2))

    print(f"bad cases: {sum(results)} of {len(results)} ended as expected")
    if not all(results):
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
