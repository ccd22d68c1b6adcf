#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_count.py
# Cells of a placed or routed level by kind, with their area, and the power
# analysis's instance power by the same kinds
# ----------------------------------------------------------------------------
"""Count the cells of a level's DEF by kind.

Kinds follow the stage that made each cell:

  registers       flip-flops and latches of the synthesized netlist
  logic           the other cells of the synthesized netlist
  clock tree      buffers of the clock trees and the SRAMs' clock buffers
  clock gates     integrated clock gates
  hold repair     buffers of hold repair
  setup repair    buffers and remapped gates of setup repair
  electrical      buffers that repair slew, capacitance, fanout and length
  port buffers    the buffer at each port
  taps            well taps
  fill            filler and decap cells (area only; no function)
  macros          hardened blocks and SRAMs

A cell's area is its master's SIZE in the LEF files given. The script stops
with a message, and exit status 1, on a DEF without components, a master
that no LEF sizes, or an instance name that no rule places.

With --power, the power analysis's instance table (instance, cell,
internal, switching, leakage and total power in watts) is summed by the same
kinds; --macro-mw adds a fixed power to each instance of a macro, as the
power analysis does, and --expect-mw compares the sum with the analysis's
total (within 0.1%); --max bounds the cells of a kind.
"""

import argparse
import re
import sys
from collections import OrderedDict

KINDS = ["registers", "logic", "clock tree", "clock gates", "hold repair",
         "setup repair", "electrical", "port buffers", "taps", "fill", "macros"]

# Instance names that the layout stages give their cells: prefix, then a
# number, with no hierarchy.
STAGE_PREFIXES = [
    (r"clkbuf_", "clock tree"),
    (r"clkload", "clock tree"),
    (r"sram_clkbuf_", "clock tree"),
    (r"hold", "hold repair"),
    (r"rebuffer", "setup repair"),
    (r"remap", "setup repair"),
    (r"split", "setup repair"),
    (r"gate_clone", "setup repair"),
    (r"clone", "setup repair"),
    (r"load_slew", "electrical"),
    (r"max_length", "electrical"),
    (r"max_cap", "electrical"),
    (r"fanout", "electrical"),
    (r"wire", "electrical"),
    (r"input", "port buffers"),
    (r"output", "port buffers"),
    (r"TAP_", "taps"),
    (r"PHY_", "taps"),
    (r"FILLER_", "fill"),
    (r"DECAP_", "fill"),
]

REGISTER_MASTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")


class CountError(Exception):
    pass


def read_lef_sizes(paths):
    """Master name -> (width, height, is_block) from LEF MACRO sections."""
    sizes = {}
    for path in paths:
        name = None
        block = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    block = False
                elif name and words[0] == "CLASS":
                    block = len(words) > 1 and words[1].rstrip(";") == "BLOCK"
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    sizes[name] = (float(words[1]), float(words[3]), block)
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    if name in sizes:
                        width, height, _ = sizes[name]
                        sizes[name] = (width, height, block)
                    name = None
    return sizes


def read_def_components(path):
    """[(instance, master)] of the DEF's COMPONENTS section."""
    components = []
    inside = False
    declared = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                declared = int(words[1])
                continue
            if inside and words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                inside = False
                break
            if inside and words[0] == "-":
                if len(words) < 3:
                    raise CountError(f"{path}: component line without a master: {line.strip()}")
                components.append((words[1].replace("\\", ""), words[2]))
    if declared is None:
        raise CountError(f"{path}: no COMPONENTS section")
    if inside:
        raise CountError(f"{path}: COMPONENTS section does not end")
    if len(components) != declared:
        raise CountError(f"{path}: COMPONENTS declares {declared} cells, lists {len(components)}")
    if not components:
        raise CountError(f"{path}: no components")
    return components


def kind_of(instance, master, is_block):
    """The kind of one cell, or an error for a name that no rule places."""
    if is_block:
        return "macros"
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith("ICG"):
        return "clock gates"
    leaf = instance.split("/")[-1]
    if not re.search(r"[.\[$]", leaf) and re.search(r"[0-9]", leaf):
        for prefix, kind in STAGE_PREFIXES:
            if leaf.startswith(prefix):
                return kind
    # Synthesized cells: an internal number (_123_), or a name from the RTL,
    # which holds a hierarchy dot, a bit index or a register suffix.
    if re.fullmatch(r"_[0-9]+_", leaf) or re.search(r"[.\[$]", leaf) or leaf.startswith(("u_", "g_")):
        return "registers" if REGISTER_MASTER.match(master) else "logic"
    raise CountError(f"no rule places the instance {instance} ({master})")


def count(def_path, lef_paths):
    sizes = read_lef_sizes(lef_paths)
    table = OrderedDict((kind, [0, 0.0]) for kind in KINDS)
    for instance, master in read_def_components(def_path):
        if master not in sizes:
            raise CountError(f"no LEF gives the size of {master} (instance {instance})")
        width, height, block = sizes[master]
        kind = kind_of(instance, master, block)
        table[kind][0] += 1
        table[kind][1] += width * height
    return table


def read_power(path, macro_mw):
    """Power by kind from the power analysis's instance table, in mW."""
    table = OrderedDict((kind, 0.0) for kind in KINDS)
    with open(path) as tsv:
        header = tsv.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            raise CountError(f"{path}: unexpected header {header}")
        for number, line in enumerate(tsv, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise CountError(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
            instance, master = fields[0], fields[1]
            try:
                total = float(fields[-1]) * 1e3
            except ValueError:
                raise CountError(f"{path}:{number}: total power '{fields[-1]}' is no number")
            block = master in macro_mw
            kind = kind_of(instance, master, block)
            table[kind] += total + macro_mw.get(master, 0.0)
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF with cell sizes; repeat")
    parser.add_argument("--power", help="instance table of the power analysis")
    parser.add_argument("--macro-mw", action="append", default=[],
                        help="MASTER=MW added to each instance of a macro; repeat")
    parser.add_argument("--expect-mw", type=float, help="the power analysis's total, in mW")
    parser.add_argument("--label", default="", help="name printed above the table")
    parser.add_argument("--max", action="append", default=[], metavar="KIND=N",
                        help="fail when a kind holds more than N cells; repeat")
    args = parser.parse_args()
    try:
        if not args.lef:
            raise CountError("no LEF file given")
        table = count(args.def_file, args.lef)
        macro_mw = {}
        for item in args.macro_mw:
            name, _, value = item.partition("=")
            try:
                macro_mw[name] = float(value)
            except ValueError:
                raise CountError(f"--macro-mw {item}: no number after '='")
        power = read_power(args.power, macro_mw) if args.power else None
        bounds = {}
        for item in args.max:
            kind, _, value = item.partition("=")
            if kind not in KINDS or not value.isdigit():
                raise CountError(f"--max {item}: give a kind of {KINDS} and a whole number")
            bounds[kind] = int(value)
    except (CountError, OSError) as error:
        print(f"cell_count: {error}", file=sys.stderr)
        return 1

    if args.label:
        print(args.label)
    header = f"{'kind':<14} {'cells':>8} {'area (um2)':>12}"
    if power:
        header += f" {'power (mW)':>11}"
    print(header)
    cells = 0
    area = 0.0
    for kind, (number, kind_area) in table.items():
        line = f"{kind:<14} {number:>8} {kind_area:>12.1f}"
        if power:
            line += f" {power[kind]:>11.3f}"
        print(line)
        if kind != "fill":
            cells += number
            area += kind_area
    total = f"{'total':<14} {cells:>8} {area:>12.1f}"
    if power:
        total += f" {sum(power.values()):>11.3f}"
    print(total + "   (fill left out of the cell and area totals)")
    status = 0
    for kind, bound in bounds.items():
        if table[kind][0] > bound:
            print(f"cell_count: {table[kind][0]} {kind} cells, over the bound of {bound}", file=sys.stderr)
            status = 1
        else:
            print(f"{kind}: {table[kind][0]} cells, within the bound of {bound}")
    if power and args.expect_mw is not None:
        summed = sum(power.values())
        if abs(summed - args.expect_mw) > 1e-3 * args.expect_mw:
            print(f"cell_count: the table sums to {summed:.3f} mW, the analysis reports {args.expect_mw:.3f} mW",
                  file=sys.stderr)
            return 1
    return status


if __name__ == "__main__":
    sys.exit(main())
