#!/usr/bin/env python3
"""Write the manifest of a hand-off folder."""

import argparse
import hashlib
import os
import subprocess
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def revision():
    try:
        result = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        return "not read, no git work tree"
    return result.stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--hierarchy", required=True, help="frozen or eco")
    parser.add_argument("--entry", nargs=3, action="append", required=True, metavar=("FILE", "SOURCE", "STEP"),
                        help="a file of the folder, the build file it comes from, and the step that made it")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Refuse a missing or empty view, since the chip team would receive it as given
    rows = []
    missing = []
    for name, source, step in args.entry:
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            missing.append(name)
            continue
        rows.append((name, os.path.getsize(path), digest(path), source, step))
        print(f"manifest: {name} {rows[-1][1]} bytes")
    if missing:
        sys.exit(f"manifest: FAIL, missing or empty: {' '.join(missing)}")

    # Write one line a file
    width = max(len(row[0]) for row in rows)
    with open(args.output, "w") as stream:
        stream.write(f"Eggplant-FPD hand-off views, {args.hierarchy} hierarchy\n")
        stream.write(f"Repository revision: {revision()}\n")
        stream.write("Written by scripts/handoff_manifest.py from make handoff.\n\n")
        for name, size, sha, source, step in rows:
            stream.write(f"{name:<{width}}  {size:>11}  sha256 {sha}\n{'':<{width}}  from {source} ({step})\n")
    print(f"manifest: {len(rows)} files listed in {args.output}")


if __name__ == "__main__":
    main()
