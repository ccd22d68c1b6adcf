#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# strip_ports.py
# Output ports taken off a flat netlist for equivalence
# ----------------------------------------------------------------------------
"""Usage: strip_ports.py NETLIST OUT PORT..

Each named output port of the top module becomes an internal wire of the same
width, so the checker compares the remaining ports only.
"""

import re
import sys


def strip(text, ports):
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, found = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if not found:
            sys.exit(f"strip_ports: no output port {port}")
        header = re.compile(r"(module\s+\w+\s*\()(.*?)(\);)", re.S)
        match = header.search(text)
        names = [name.strip() for name in match.group(2).split(",")]
        if port not in names:
            sys.exit(f"strip_ports: {port} is not in the port list")
        names.remove(port)
        text = text[:match.start(2)] + ",\n    ".join(names) + text[match.end(2):]
    return text


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, ports))


if __name__ == "__main__":
    main()
