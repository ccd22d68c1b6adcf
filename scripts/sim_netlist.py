#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sim_netlist.py
# Netlist copy and file list for gate-level simulation
# ----------------------------------------------------------------------------
"""Usage: sim_netlist.py --netlist FILE --out DIR [--source FILE..] [--register-delay NS]

The kit ships behavioural models of its RVT cells only. The LVT and SLVT
cells have the same functions and pins, so a run-time copy of the netlist
names each cell by its RVT twin. DIR/files.f then lists the kit's models
where they stand, the copy and the given sources.

Every model has zero delay, so a register behind a clock gate sees its edge
a few evaluation steps after one on the free clock, and a chain that crosses
between them loses bits. In the copy, each flip-flop's output therefore
reaches its net a small delay after the edge, as in silicon.
"""

import argparse
import glob
import os
import re
import sys

FLAVOUR = re.compile(r"\b(\w+_ASAP7_75t_)(?:L|SL)\b")
FLOP = re.compile(r"^(\s*(?:SDF|DFF)\w+_ASAP7_75t_\w+\s+\S+\s*\()(.*?)(\);)", re.M | re.S)
OUTPUT = re.compile(r"(\.QN?\()\s*(\\\S+ |[A-Za-z_][\w$]*(?:\[\d+\])?)\s*(\))")


def delay_registers(text, delay):
    """Route each flop's output through a delayed assignment."""
    assigns = []

    def output(match):
        net = match.group(2)
        bare = net[1:].rstrip() if net.startswith("\\") else net
        early = f"\\{bare}__q "
        assigns.append(f"  assign #{delay} {net} = {early};")
        return f"{match.group(1)}{early}{match.group(3)}"

    def flop(match):
        return match.group(1) + OUTPUT.sub(output, match.group(2)) + match.group(3)

    text = FLOP.sub(flop, text)
    end = text.rindex("endmodule")
    return text[:end] + "\n".join(assigns) + "\n" + text[end:], len(assigns)


def model_files():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise OSError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    model_dir = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    files = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*_RVT_TT_*.v")))
    groups = {re.search(r"asap7sc7p5t_(\w+?)_RVT", os.path.basename(path)).group(1) for path in files}
    missing = {"AO", "INVBUF", "OA", "SEQ", "SIMPLE"} - groups
    if missing:
        raise OSError(f"no cell models for {', '.join(sorted(missing))} in {model_dir}")
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", action="append", default=[])
    parser.add_argument("--register-delay", type=float, default=0.01)
    arguments = parser.parse_args()
    try:
        models = model_files()
        with open(arguments.netlist) as handle:
            text = handle.read()
    except OSError as error:
        print(f"sim_netlist: FAIL, {error}")
        return 1
    copy, renamed = FLAVOUR.subn(r"\1R", text)
    copy, delayed = delay_registers(copy, arguments.register_delay)
    if delayed == 0:
        print(f"sim_netlist: FAIL, no flip-flop output found in {arguments.netlist}")
        return 1
    copy = "`timescale 1ns / 1ps\n" + copy
    os.makedirs(arguments.out, exist_ok=True)
    netlist = os.path.join(arguments.out, "netlist.v")
    with open(netlist, "w") as handle:
        handle.write(copy)
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        for path in models + arguments.source + [netlist]:
            handle.write(os.path.abspath(path) + "\n")
    print(f"sim_netlist: {renamed} cells named by their RVT twin and {delayed} register outputs "
          f"delayed by {arguments.register_delay} ns in {netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
