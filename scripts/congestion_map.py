#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# congestion_map.py
# Text map of the global router's congested gcells over a level's outline
# ----------------------------------------------------------------------------
"""Usage: congestion_map.py --def FILE --report FILE [--lef FILE..] [--bin UM]

Reads the congestion report that the global route stage writes (one entry a
gcell whose usage reaches its adjusted capacity: type, nets, capacity and
usage, box) and draws, over the DEF's outline and macros, how many such gcells
fall in each square of BIN um. North is up. A digit is that count (+ above 9),
'#' a square whose centre lies in a macro, '.' a free square and a blank one
outside the die. Every line of the report must be read; any other line, a
missing file or an entry without its box fails the run.
"""

import argparse
import re
import sys

from layout_files import Def, Lef, ReadError

ENTRY = re.compile(r"violation type: (Horizontal|Vertical) congestion$")
SOURCES = re.compile(r"\tsrcs:( net:\S+)*$")
COMMENT = re.compile(r"\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")
BOX = re.compile(r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer \S+$")


def read_report(path):
    """Congested gcells as (direction, capacity, usage, x, y) at the box centre."""
    cells = []
    entry = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = ENTRY.match(line)
            if match:
                if entry is not None:
                    raise ReadError(f"{path}:{number}: entry without a box")
                entry = {"direction": match.group(1)}
                continue
            if entry is None:
                raise ReadError(f"{path}:{number}: unread line {line[:60]!r}")
            if SOURCES.match(line):
                continue
            match = COMMENT.match(line)
            if match:
                entry["capacity"], entry["usage"] = int(match.group(1)), int(match.group(2))
                continue
            match = BOX.match(line)
            if match and "capacity" in entry:
                x1, y1, x2, y2 = (float(value) for value in match.groups())
                cells.append((entry["direction"], entry["capacity"], entry["usage"],
                              (x1 + x2) / 2, (y1 + y2) / 2))
                entry = None
                continue
            raise ReadError(f"{path}:{number}: unread line {line[:60]!r}")
    if entry is not None:
        raise ReadError(f"{path}: last entry without a box")
    return cells


def macro_boxes(design, lef):
    boxes = []
    for name, component in design.components.items():
        macro = lef.macros.get(component["master"])
        if macro is None or macro["class"] is None or not macro["class"].startswith("BLOCK"):
            continue
        if component["x"] is None:
            raise ReadError(f"macro {name} is not placed")
        width, height = macro["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((component["x"], component["y"], component["x"] + width, component["y"] + height))
    return boxes


def draw(design, boxes, cells, step):
    x0, y0, x1, y1 = design.die
    columns = int((x1 - x0) / step + 0.999)
    rows = int((y1 - y0) / step + 0.999)
    counts = {}
    for _, _, _, x, y in cells:
        key = (min(int((x - x0) / step), columns - 1), min(int((y - y0) / step), rows - 1))
        counts[key] = counts.get(key, 0) + 1
    lines = []
    for row in reversed(range(rows)):
        characters = []
        for column in range(columns):
            cx = x0 + (column + 0.5) * step
            cy = y0 + (row + 0.5) * step
            count = counts.get((column, row), 0)
            if count:
                characters.append(str(count) if count < 10 else "+")
            elif not design.inside(min(cx, x1), min(cy, y1)):
                characters.append(" ")
            elif any(bx1 <= cx <= bx2 and by1 <= cy <= by2 for bx1, by1, bx2, by2 in boxes):
                characters.append("#")
            else:
                characters.append(".")
        lines.append("".join(characters).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--bin", type=float, default=12.0)
    args = parser.parse_args()
    try:
        cells = read_report(args.report)
        lef = Lef()
        for path in args.lef:
            lef.read(path)
        design = Def(args.def_file)
        boxes = macro_boxes(design, lef)
    except (OSError, ReadError) as error:
        print(f"congestion map: FAIL, {error}")
        return 1
    if args.lef and not boxes:
        print("congestion map: FAIL, no macro of the LEF files is placed in the DEF")
        return 1
    horizontal = sum(1 for cell in cells if cell[0] == "Horizontal")
    print(f"congestion map: {len(cells)} congested gcells in the report ({horizontal} horizontal, "
          f"{len(cells) - horizontal} vertical), {len(boxes)} macros, squares of {args.bin:g} um")
    for line in draw(design, boxes, cells, args.bin):
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
