#!/usr/bin/env python3
"""Invert the gate that drives an output port, in place: an inverter becomes a buffer and back."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", required=True)
    parser.add_argument("netlist")
    options = parser.parse_args()
    with open(options.netlist) as handle:
        text = handle.read()

    # Find the instance whose Y pin drives the port
    instance = re.compile(r"^(\s*)((?:INV|BUF)x\w+?)_ASAP7_75t_(R|L|SL)(\s+\S+\s*\([^;]*?\.Y\(" +
                          re.escape(options.port) + r"\)[^;]*;)", re.M | re.S)
    match = instance.search(text)
    if not match:
        print(f"invert gate: no inverter or buffer drives {options.port}", file=sys.stderr)
        return 1
    replacement = "BUFx2" if match.group(2).startswith("INV") else "INVx2"
    flavour = match.group(3)
    text = text[:match.start()] + match.group(1) + f"{replacement}_ASAP7_75t_{flavour}" + match.group(4) + \
        text[match.end():]
    with open(options.netlist, "w") as handle:
        handle.write(text)
    name = match.group(4).split("(")[0].strip()
    print(f"invert gate: {name} driving {options.port} is now {replacement}_ASAP7_75t_{flavour}, "
          f"was {match.group(2)}_ASAP7_75t_{flavour}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
