#!/usr/bin/env python3
"""Netlist copy without the named output ports."""

import argparse
import re
import sys


def remove_ports(text, module, ports):
    header = re.search(r"^module\s+" + re.escape(module) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        raise SystemExit(f"remove ports: no module {module}")
    body_end = text.index("endmodule", header.end())
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"remove ports: {module} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    body = text[header.end():body_end]

    # Turn each removed output into a wire, so that its driver stays and drives nothing
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            raise SystemExit(f"remove ports: {port} is not declared once as an output of {module}")
        print(f"remove ports: {module}.{port} is now an inner wire")

    header_text = f"module {module} (" + ",\n    ".join(kept) + ");"
    return text[:header.start()] + header_text + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--module", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("input")
    parser.add_argument("output")
    options = parser.parse_args()
    with open(options.input) as handle:
        text = handle.read()
    text = remove_ports(text, options.module, options.port)
    with open(options.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
