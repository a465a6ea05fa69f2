#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts."""

import argparse
import fnmatch
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--allow_empty", nargs="*", default=[],
                        help="patterns of cells that have no layout, left empty")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the DEF with every cell as an empty placeholder, so that no LEF abstract lands in the GDS
    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 2
    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds: read {args.def_file}, top cell {top.name}")

    # Fill the placeholders from the kit's layouts
    for path in args.gds:
        layout.read(path)
        print(f"gds: merged {path}")

    # Every cell that the top uses needs a layout, but for the memories that have none
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() or cell.is_ghost_cell():
            if any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
                print(f"gds: {cell.name} has no layout and stays empty")
                continue
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds: no layout for {len(empty)} cells, such as {' '.join(sorted(empty)[:5])}")

    # Write the top and what it uses, without a time stamp, so that the same DEF gives the same file
    options = kdb.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.cell(top.cell_index()).write(args.output, options)
    print(f"gds: wrote {args.output}")


if __name__ == "__main__":
    main()
