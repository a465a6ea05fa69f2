#!/usr/bin/env python3
"""RTL file lists of the design JSON files"""

import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PACKAGE = "rtl/common/fpd_coeff_pkg.sv"
BENCH = ["tb/eggplant_fpd_tb.sv"]


def sources(folder):
    files = sorted(path.relative_to(ROOT).as_posix() for path in (ROOT / "rtl" / folder).glob("*.sv"))
    return [name for name in files if name != PACKAGE]


def update(name, files, bench_files=None):
    path = ROOT / name
    design = json.loads(path.read_text())
    design["files"] = files
    if bench_files is not None:
        design["bench"]["files"] = bench_files
    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"{name}: {len(files)} RTL files" + ("" if bench_files is None else f", {len(bench_files)} bench files"))


def main():
    common = [PACKAGE] + sources("common")
    tile = sources("vote_tile")
    verifier = sources("verifier")
    top = sources("top")
    for folder, listed in (("vote_tile", tile), ("verifier", verifier), ("top", top)):
        if not listed:
            print(f"rtl/{folder} holds no source yet", file=sys.stderr)

    # Keep the order: package, common wrappers, partitions, top
    update("design.json", common + tile + verifier + top)
    # A partition's bench also needs the model of the memory that only the rest of the design holds
    update("designs/vote_tile.json", common + tile, verifier + top + ["tb/macros/fakeram_256x64.sv"] + BENCH)
    update("designs/verifier.json", common + verifier, tile + top + ["tb/macros/fakeregfile_128x64.sv"] + BENCH)


if __name__ == "__main__":
    main()
