#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# loop_report.py
# Tile loop and interface slack tables from flat timing
# ----------------------------------------------------------------------------

import argparse
import re
import sys

TILES = 12
LOOPS = ("accumulator", "best_select")
INTERFACES = ("valid", "operand", "result", "stall")
TIMED = ("valid", "operand", "result")

ANNOTATION = re.compile(r"^annotation: \d+ drivers without parasitics, none of them loaded$")
FLAT = re.compile(r"^flat (?P<corner>\S+): setup (?P<setup>-?\d+\.\d) ps, hold (?P<hold>-?\d+\.\d) ps, "
                  r"tns -?\d+\.\d ps$")
WORST = re.compile(r"^worst (?P<kind>setup|hold) path (?P<corner>\S+): (?P<slack>-?\d+\.\d) ps, "
                   r"(?P<start>\S+) \((?P<start_tile>\S+)\) -> (?P<end>\S+) \((?P<end_tile>\S+)\)$")
VERDICT = re.compile(r"^flat (?P<corner>\S+): (?P<verdict>PASS|FAIL)(, .+)?$")
LOOP_HEADER = re.compile(r"^tile\s+loop\s+setup \(ps\)\s+hold \(ps\)\s+flops\s+setup path$")
LOOP_ROW = re.compile(r"^(?P<tile>u_tile_\S+)\s+(?P<loop>\S+)\s+(?P<setup>-?\d+\.\d)\s+(?P<hold>-?\d+\.\d)\s+"
                      r"(?P<flops>\d+)\s+(?P<start>\S+) -> (?P<end>\S+)$")
INTERFACE_HEADER = re.compile(r"^tile\s+interface\s+setup \(ps\)\s+pins\s+setup path$")
INTERFACE_ROW = re.compile(r"^(?P<tile>u_tile_\S+)\s+(?P<interface>\S+)\s+(?P<setup>-?\d+\.\d)\s+(?P<pins>\d+)\s+"
                           r"(?P<start>\S+) -> (?P<end>\S+)$")
NO_STALL = re.compile(r"^(?P<tile>u_tile_\S+)\s+stall\s+none\s+(?P<pins>\d+)\s+no path to (?P<registers>\d+) "
                      r"accumulator data pins or (?P<gates>\d+) gate enables$")

OUTLINE = re.compile(r"^[a-z][a-z0-9_]*$")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_report(path):
    """Corner, verdict, worst paths, tiles, loop rows and interface rows of a flat timing report"""
    loops = {}
    worst_paths = {}
    interfaces = {}
    corner = None
    verdict = None
    annotation = False
    table = None
    with open(path) as report:
        for number, text in enumerate(report, 1):
            text = text.rstrip("\n")
            where = f"{path}:{number}"

            # Lines outside the tables
            if ANNOTATION.match(text):
                annotation = True
                table = None
                continue
            match = FLAT.match(text)
            if match:
                corner = match["corner"]
                table = None
                continue
            match = WORST.match(text)
            if match:
                if match["kind"] in worst_paths:
                    raise ValueError(f"{where}: second worst {match['kind']} path line")
                worst_paths[match["kind"]] = match.groupdict()
                table = None
                continue
            match = VERDICT.match(text)
            if match:
                if verdict is not None:
                    raise ValueError(f"{where}: second verdict line")
                verdict = match["verdict"]
                table = None
                continue
            if INTERFACE_HEADER.match(text):
                table = "interface"
                continue
            if LOOP_HEADER.match(text):
                table = "loop"
                continue

            # Loop table
            if table == "loop":
                match = LOOP_ROW.match(text)
                if not match:
                    raise ValueError(f"{where}: unparsed line in the loop table: {text!r}")
                key = (match["tile"], match["loop"])
                if match["loop"] not in LOOPS:
                    raise ValueError(f"{where}: unknown loop {match['loop']}")
                if key in loops:
                    raise ValueError(f"{where}: second row for {key[0]} {key[1]}")
                loops[key] = match.groupdict()
                continue

            # Interface table, where a stall row without a path reads none
            if table == "interface":
                match = NO_STALL.match(text)
                if match:
                    row = dict(match.groupdict(), interface="stall")
                else:
                    match = INTERFACE_ROW.match(text)
                    if not match:
                        raise ValueError(f"{where}: unparsed line in the interface table: {text!r}")
                    row = match.groupdict()
                    if row["interface"] not in TIMED:
                        if row["interface"] == "stall":
                            raise ValueError(f"{where}: {row['tile']} has a path from its inputs to its "
                                             f"accumulators, {row['start']} -> {row['end']}")
                        raise ValueError(f"{where}: unknown interface {row['interface']}")
                key = (row["tile"], row["interface"])
                if key in interfaces:
                    raise ValueError(f"{where}: second row for {key[0]} {key[1]}")
                interfaces[key] = row
                continue

            raise ValueError(f"{where}: unparsed line: {text!r}")

    if not annotation:
        raise ValueError(f"{path}: no annotation line")
    if corner is None:
        raise ValueError(f"{path}: no line with the whole design's slack")
    if verdict is None:
        raise ValueError(f"{path}: no verdict line")
    for kind in ("setup", "hold"):
        if kind not in worst_paths:
            raise ValueError(f"{path}: no line with the worst {kind} path")
        if worst_paths[kind]["corner"] != corner:
            raise ValueError(f"{path}: the worst {kind} path is at {worst_paths[kind]['corner']}, not {corner}")

    tiles = sorted({tile for tile, _ in loops}, key=natural)
    if len(tiles) != TILES:
        raise ValueError(f"{path}: {len(tiles)} tiles in the loop table, not {TILES}")
    for tile in tiles:
        for loop in LOOPS:
            if (tile, loop) not in loops:
                raise ValueError(f"{path}: no {loop} row for {tile}")

    if not interfaces:
        raise ValueError(f"{path}: no interface table")
    others = sorted({tile for tile, _ in interfaces} - set(tiles), key=natural)
    if others:
        raise ValueError(f"{path}: {', '.join(others)} in the interface table but not in the loop table")
    for tile in tiles:
        for interface in INTERFACES:
            if (tile, interface) not in interfaces:
                raise ValueError(f"{path}: no {interface} row for {tile}")

    # Every instance is the same tile, so it must have the same pins.
    for interface in INTERFACES:
        counts = {interfaces[(tile, interface)]["pins"] for tile in tiles}
        if len(counts) != 1:
            raise ValueError(f"{path}: the {interface} rows count {', '.join(sorted(counts))} pins")
    for field in ("registers", "gates"):
        counts = {interfaces[(tile, "stall")][field] for tile in tiles}
        if len(counts) != 1:
            raise ValueError(f"{path}: the stall rows count {', '.join(sorted(counts))} {field}")
    return corner, verdict, worst_paths, tiles, loops, interfaces


def table(columns, lines):
    widths = [max(len(column), *(len(line[index]) for line in lines)) for index, column in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)
    out = ["   " + rule, "   " + "  ".join(column.ljust(width) for column, width in zip(columns, widths)).rstrip(),
           "   " + rule]
    for line in lines:
        out.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    out.append("   " + rule)
    return out


def worst(rows, tiles, kind):
    tile = min(tiles, key=lambda name: float(rows[(name, kind)]["setup"]))
    return float(rows[(tile, kind)]["setup"]), tile


def main():
    parser = argparse.ArgumentParser(description="Tile loop and interface slack tables from flat timing")
    parser.add_argument("report", help="flat timing report of one corner")
    parser.add_argument("--run", required=True, help="commit or name of the run that made the report")
    parser.add_argument("--outline", required=True, help="outline of the top that the report times (released, ...)")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        if not OUTLINE.match(args.outline):
            raise ValueError(f"outline {args.outline!r} is no plain lower-case name")
        corner, verdict, worst_paths, tiles, loops, interfaces = read_report(args.report)
    except (OSError, ValueError) as error:
        print(f"loop report: FAIL, {error}", file=sys.stderr)
        return 1

    run = args.run
    outline = args.outline
    title = "Tile Loop and Interface Timing"
    lines = [
        "=" * len(title), title, "=" * len(title), "",
        f".. Generated by scripts/loop_report.py from the flat timing report of run {run}, {outline} outline.", "",
        f"The figures below come from flat timing at {corner} of the routed top in its {outline} outline, with",
        f"every tile's own netlist and parasitics (run {run}).", "",
    ]
    for kind in ("setup", "hold"):
        path = worst_paths[kind]
        lines.append(f"The whole design's worst {kind} path reads {float(path['slack']):+.1f} ps, from "
                     f"``{path['start']}`` ({path['start_tile']}) to ``{path['end']}`` ({path['end_tile']}).")
    lines += [
        "",
        "1. Loops",
        "========", "",
        f"The table below gives, for each tile instance, the worst setup slack at {corner} of its accumulator",
        "add-and-clear loop and of its best-select compare-and-select loop, with the start and end points of each",
        "worst path. The accumulator loop runs from its registers back to their data pins, and the best-select loop",
        "from the best registers through the compare to the enable of their own clock gate. Every instance is the",
        "same routed tile with the same parasitics, and a loop's launch and capture share the clock path inside the",
        "tile, so equal figures are expected.",
        "",
        ".. table:: Loop setup slack by tile instance", "",
    ]
    columns = ["Instance", "Accumulator (ps)", "Start point", "End point",
               "Best select (ps)", "Start point", "End point"]
    body = []
    for tile in tiles:
        line = [tile]
        for loop in LOOPS:
            row = loops[(tile, loop)]
            line += [f"{float(row['setup']):+.1f}", f"``{row['start']}``", f"``{row['end']}``"]
        body.append(line)
    lines += table(columns, body)
    accumulator, _ = worst(loops, tiles, "accumulator")
    best_select, _ = worst(loops, tiles, "best_select")
    lines += ["", f"The worst accumulator loop reads {accumulator:+.1f} ps and the worst best-select loop "
              f"{best_select:+.1f} ps.", ""]

    first = tiles[0]
    pins = {interface: int(interfaces[(first, interface)]["pins"]) for interface in INTERFACES}
    registers = int(interfaces[(first, "stall")]["registers"])
    gates = int(interfaces[(first, "stall")]["gates"])
    lines += [
        "2. Interfaces",
        "=============", "",
        "The paths that cross a tile's boundary differ by instance, because the top's wires to each tile differ.",
        f"The table below gives, for each tile instance, the worst setup slack at {corner} of the paths through its",
        f"``op_valid`` pin (valid), through its other {pins['operand']} operand and predictor input pins (operand bus)",
        f"and through its {pins['result']} result output pins (result return), with the start and end points of each",
        "worst path.", "",
        ".. table:: Interface setup slack by tile instance", "",
    ]
    columns = ["Instance", "Valid (ps)", "Start point", "End point", "Operand bus (ps)", "Start point", "End point",
               "Result return (ps)", "Start point", "End point"]
    body = []
    for tile in tiles:
        line = [tile]
        for interface in TIMED:
            row = interfaces[(tile, interface)]
            line += [f"{float(row['setup']):+.1f}", f"``{row['start']}``", f"``{row['end']}``"]
        body.append(line)
    lines += table(columns, body)
    figures = {interface: worst(interfaces, tiles, interface) for interface in TIMED}
    lines += [
        "",
        f"The worst valid path reads {figures['valid'][0]:+.1f} ps ({figures['valid'][1]}), the worst operand bus "
        f"path {figures['operand'][0]:+.1f} ps ({figures['operand'][1]}) and the worst result return "
        f"{figures['result'][0]:+.1f} ps ({figures['result'][1]}).",
        "",
        "The top has no stall into the tiles (Skip Predictor Specification, section 10.2). The valid travels with the",
        "operands, and the accumulators' clock gates take the valid of their own stage inside the tile. The flat",
        f"timing searched, in each instance, for a path through any of the tile's {pins['stall']} input pins other than",
        f"``clk`` to the data pins of its {registers} accumulator registers or to the enables of their {gates} clock",
        "gates, and found none in any of the twelve.",
        "",
        f"The flat timing verdict at {corner} is {verdict}.", "",
    ]

    with open(args.output, "w") as output:
        output.write("\n".join(lines))
    print(f"loop report: {len(tiles)} tiles of the {outline} outline at {corner}, accumulator {accumulator:+.1f} ps, "
          f"best select {best_select:+.1f} ps, valid {figures['valid'][0]:+.1f} ps, operand bus "
          f"{figures['operand'][0]:+.1f} ps, result return {figures['result'][0]:+.1f} ps, no stall path, "
          f"written to {args.output}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
