#!/usr/bin/env python3
"""Merge the partitions' layouts into the placeholders of the top's GDS."""

import argparse
import fnmatch
import re
import sys

import klayout.db as kdb


def merge_block(layout, path):
    """Copy a partition's layout into the top's cell of the same name, sharing the kit's cells."""
    block = kdb.Layout()
    block.read(path)
    source = block.top_cell()
    target = layout.cell(source.name)
    if target is None:
        sys.exit(f"merge: the top has no cell {source.name} for {path}")
    if not target.is_empty():
        sys.exit(f"merge: cell {source.name} already holds a layout")
    if layout.dbu != block.dbu:
        sys.exit(f"merge: {path} has a database unit of {block.dbu}, the top {layout.dbu}")

    # Copy the whole tree; cells whose names the top already has arrive renamed with a $N suffix
    known = {cell.name: cell.cell_index() for cell in layout.each_cell()}

    # Make the placeholder a real cell first: it may stand as a ghost cell, which a writer leaves out
    target.ghost_cell = False
    target.copy_tree(source)
    added = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in known.values()]

    # Point the renamed copies of the kit's cells back at the top's own, after checking they are alike
    replaced = {}
    for index in added:
        cell = layout.cell(index)
        name = re.sub(r"\$\d+$", "", cell.name)
        if name == cell.name or name not in known:
            continue
        original = layout.cell(known[name])
        if original.bbox() != cell.bbox() or original.is_empty() != cell.is_empty():
            sys.exit(f"merge: {path} holds a cell {name} unlike the top's")
        replaced[index] = known[name]
    parents = [index for index in added if index not in replaced] + [target.cell_index()]
    for parent in parents:
        moved = [instance for instance in layout.cell(parent).each_inst() if instance.cell_index in replaced]
        for instance in moved:
            instance.cell_index = replaced[instance.cell_index]
    layout.delete_cells(list(replaced))
    print(f"merge: {path} into {source.name}, {len(replaced)} kit cells shared, "
          f"{len(target.called_cells())} cells below it")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's own GDS, partitions as empty cells")
    parser.add_argument("--blocks", nargs="+", required=True, help="the partitions' GDS files")
    parser.add_argument("--allow_empty", nargs="*", default=[], help="patterns of cells that have no layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.top)
    top = layout.top_cell()
    print(f"merge: read {args.top}, top cell {top.name}")

    # Fill each placeholder
    for path in args.blocks:
        merge_block(layout, path)

    # Every cell below the top needs a layout, but for the memories that have none
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() or cell.is_ghost_cell():
            if any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
                continue
            empty.append(cell.name)
    if empty:
        sys.exit(f"merge: no layout for {len(empty)} cells, such as {' '.join(sorted(empty)[:5])}")

    top.write(args.output)
    print(f"merge: wrote {args.output}, {len(top.called_cells())} cells below {top.name}")


if __name__ == "__main__":
    main()
