#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bump_sites.py
# Supply bump sites of an L outline from its mesh
# ----------------------------------------------------------------------------
"""Usage: bump_sites.py --def FILE [--out FILE] [--compare TOML] [options]

Each rail's site origin is taken from its own straps: x is the centre of the
first M9 strap of the rail at or beyond --start um from the die's west edge,
y the centre of the first M8 strap at or beyond the same distance from its
south edge, both moved by --offset. Sites stand every --pitch um from there
in both directions. A site feeds the M9 strap under its centre at --feeds
points --feed-step um apart along the strap, and is kept when every feed
point lies inside the L. Every kept feed point must lie on an M9 strap of its
rail and every kept site centre on an M8 strap of its rail, or the run fails.

The sites are written as the [power] table of the sign-off configuration.
With --compare, the table must equal the one in the given file, value for
value and line for line. Exit 1 on any failure, an unreadable DEF included.
"""

import argparse
import os
import sys
import tomllib

RAILS = ("VDD", "VSS")
PER_LINE = 4


class BumpError(Exception):
    pass


# ---------------------------------------------------------------------------
# DEF reading
# ---------------------------------------------------------------------------

class Tokens:
    """Whitespace tokens of a file, read line by line, with one token of look-ahead."""

    def __init__(self, handle):
        self.lines = iter(handle)
        self.pending = []
        self.line_number = 0

    def peek(self):
        while not self.pending:
            line = next(self.lines, None)
            if line is None:
                return None
            self.line_number += 1
            words = line.split()
            comment = next((index for index, word in enumerate(words) if word.startswith("#")), len(words))
            self.pending = words[:comment][::-1]
        return self.pending[-1]

    def take(self):
        token = self.peek()
        if token is None:
            raise BumpError(f"the DEF ends inside a statement (line {self.line_number})")
        return self.pending.pop()

    def statement(self):
        words = []
        while True:
            token = self.take()
            if token == ";":
                return words
            words.append(token)


def integer(token, tokens):
    try:
        return int(token)
    except ValueError:
        raise BumpError(f"a number was expected, not {token!r} (line {tokens.line_number})")


def read_point(tokens, previous):
    """A routing point ( x y [ext] ), where * repeats the previous coordinate."""
    values = []
    while (token := tokens.take()) != ")":
        values.append(token)
    if len(values) not in (2, 3):
        raise BumpError(f"unreadable routing point ( {' '.join(values)} ) (line {tokens.line_number})")
    point = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise BumpError(f"a routing point repeats a coordinate with no point before it (line {tokens.line_number})")
            point.append(previous[axis])
        else:
            point.append(integer(value, tokens))
    return tuple(point)


def read_wire(tokens, net, layer_names, shapes):
    """One routed wire: layer, width, options and routing points. Special wires
    end flush at their end points, so no extension is added."""
    layer = tokens.take()
    width = integer(tokens.take(), tokens)
    points = []
    while True:
        token = tokens.peek()
        if token in (None, ";", "NEW"):
            break
        if token == "+":
            tokens.take()
            keyword = tokens.peek()
            if keyword in ("SHAPE", "STYLE", "MASK"):
                tokens.take()
                tokens.take()
                continue
            tokens.pending.append("+")
            break
        tokens.take()
        if token == "(":
            points.append(read_point(tokens, points[-1] if points else None))
        elif token == "MASK":
            tokens.take()
    if layer not in layer_names or width == 0:
        return
    half = width // 2
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        if x1 == x2 and y1 != y2:
            shapes.append((net, layer, "vertical", x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
        elif y1 == y2 and x1 != x2:
            shapes.append((net, layer, "horizontal", min(x1, x2), y1 - half, max(x1, x2), y1 + half))
        elif x1 != x2:
            raise BumpError(f"{net} has a diagonal wire on {layer} (line {tokens.line_number})")


def read_special_nets(tokens, layer_names):
    shapes = []
    net = None
    while True:
        token = tokens.take()
        if token == "END":
            if tokens.take() != "SPECIALNETS":
                raise BumpError(f"unexpected END in SPECIALNETS (line {tokens.line_number})")
            return shapes
        if token == "-":
            net = tokens.take()
        elif token == ";":
            net = None
        elif token in ("ROUTED", "FIXED", "COVER", "NEW"):
            if net is None:
                raise BumpError(f"wiring outside a net (line {tokens.line_number})")
            read_wire(tokens, net, layer_names, shapes)
        elif token == "SHIELD":
            tokens.take()
            read_wire(tokens, net, layer_names, shapes)
        elif token == "RECT":
            layer = tokens.take()
            box = []
            for _ in range(2):
                if tokens.take() != "(":
                    raise BumpError(f"unreadable RECT of {net} (line {tokens.line_number})")
                box.append(read_point(tokens, box[-1] if box else None))
            if layer in layer_names:
                (x1, y1), (x2, y2) = box
                shapes.append((net, layer, "rect", min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))


def read_def(path, layer_names):
    design = {"path": path, "name": None, "units": None, "outline": None, "shapes": None}
    try:
        handle = open(path)
    except OSError as error:
        raise BumpError(f"cannot read {path}: {error}")

    with handle:
        tokens = Tokens(handle)
        while (token := tokens.peek()) is not None:
            tokens.take()
            if token == "DESIGN" and design["name"] is None:
                design["name"] = tokens.statement()[0]
            elif token == "UNITS":
                words = tokens.statement()
                if words[:2] != ["DISTANCE", "MICRONS"] or len(words) != 3:
                    raise BumpError(f"unreadable UNITS statement (line {tokens.line_number})")
                design["units"] = integer(words[2], tokens)
            elif token == "DIEAREA":
                words = tokens.statement()
                if len(words) % 4 or any(words[i] != "(" or words[i + 3] != ")" for i in range(0, len(words), 4)):
                    raise BumpError(f"unreadable DIEAREA (line {tokens.line_number})")
                design["outline"] = [(integer(words[i + 1], tokens), integer(words[i + 2], tokens))
                                     for i in range(0, len(words), 4)]
            elif token == "SPECIALNETS":
                tokens.statement()
                design["shapes"] = read_special_nets(tokens, layer_names)
                break
            elif token == "END" and tokens.peek() == "DESIGN":
                break
            elif token in ("PROPERTYDEFINITIONS", "COMPONENTS", "PINS", "NETS"):
                skip_section(tokens, token)

    for key, what in (("units", "UNITS"), ("outline", "DIEAREA"), ("shapes", "SPECIALNETS section")):
        if design[key] is None:
            raise BumpError(f"{path}: no {what}")
    return design


def skip_section(tokens, name):
    while True:
        token = tokens.take()
        if token == "END" and tokens.peek() == name:
            tokens.take()
            return


# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

def l_outline(points):
    """Bounding box and notch of an L die: six corners, edges along the axes."""
    if len(points) == 2:
        raise BumpError("the die area is a rectangle, not an L")
    if len(points) != 6:
        raise BumpError(f"the die area has {len(points)} corners, an L has 6")
    edges = list(zip(points, points[1:] + points[:1]))
    if any((a[0] != b[0]) == (a[1] != b[1]) for a, b in edges):
        raise BumpError("the die area has an edge off the axes or of zero length")
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(xs) != 3 or len(ys) != 3:
        raise BumpError("the die area is no L")
    box = (xs[0], ys[0], xs[2], ys[2])
    corners = {(x, y) for x in (xs[0], xs[2]) for y in (ys[0], ys[2])}
    missing = corners - set(points)
    inner = [point for point in points if point[0] == xs[1] and point[1] == ys[1]]
    if len(missing) != 1 or len(inner) != 1:
        raise BumpError("the die area is no L")
    (corner_x, corner_y), (inner_x, inner_y) = missing.pop(), inner[0]
    notch = (min(corner_x, inner_x), min(corner_y, inner_y), max(corner_x, inner_x), max(corner_y, inner_y))
    side = ("north" if corner_y == box[3] else "south") + ("east" if corner_x == box[2] else "west")
    return box, notch, side


def inside_l(x, y, box, notch):
    """Strictly inside the box and outside the closed notch."""
    if not (box[0] < x < box[2] and box[1] < y < box[3]):
        return False
    return not (notch[0] <= x <= notch[2] and notch[1] <= y <= notch[3])


# ---------------------------------------------------------------------------
# Sites
# ---------------------------------------------------------------------------

def first_centre(shapes, rail, layer, direction, start):
    if direction == "vertical":
        centres = sorted({(x1 + x2) // 2 for net, lay, kind, x1, y1, x2, y2 in shapes
                          if net == rail and lay == layer and kind == direction})
    else:
        centres = sorted({(y1 + y2) // 2 for net, lay, kind, x1, y1, x2, y2 in shapes
                          if net == rail and lay == layer and kind == direction})
    if not centres:
        raise BumpError(f"{rail} has no {direction} straps on {layer}")
    beyond = [centre for centre in centres if centre >= start]
    if not beyond:
        raise BumpError(f"{rail} has no {layer} strap at or beyond {start} database units")
    return beyond[0]


def margin_on(shapes, rail, layer, x, y):
    """How far inside the nearest covering shape of the rail the point lies,
    or None when no shape of the rail covers it."""
    best = None
    for net, lay, kind, x1, y1, x2, y2 in shapes:
        if net == rail and lay == layer and x1 <= x <= x2 and y1 <= y <= y2:
            if kind == "vertical":
                inset = min(x - x1, x2 - x)
            elif kind == "horizontal":
                inset = min(y - y1, y2 - y)
            else:
                inset = min(x - x1, x2 - x, y - y1, y2 - y)
            best = inset if best is None else max(best, inset)
    return best


def derive(design, options):
    units = design["units"]
    dbu = lambda microns: round(microns * units)
    box, notch, side = l_outline(design["outline"])
    shapes = design["shapes"]
    pitch = dbu(options.pitch)
    step = dbu(options.feed_step)
    offset = dbu(options.offset)
    if pitch <= 0 or step < 0 or options.feeds < 1:
        raise BumpError("the pitch must be positive, the feed step not negative and the feeds at least one")
    feed_offsets = [(index - (options.feeds - 1) / 2) * step for index in range(options.feeds)]
    if any(value != int(value) for value in feed_offsets):
        raise BumpError("the feed points fall off the database grid")
    feed_offsets = [int(value) for value in feed_offsets]

    result = {"box": box, "notch": notch, "side": side, "rails": {}}
    failures = []
    for rail in RAILS:
        start = dbu(options.start[rail])
        strap_x = first_centre(shapes, rail, options.feed_layer, "vertical", box[0] + start)
        strap_y = first_centre(shapes, rail, options.cross_layer, "horizontal", box[1] + start)
        origin_x, origin_y = strap_x + offset, strap_y + offset

        sites, feeds, margins = [], [], []
        x = origin_x
        while x < box[2]:
            y = origin_y
            while y < box[3]:
                points = [(x, y + delta) for delta in feed_offsets]
                if all(inside_l(px, py, box, notch) for px, py in points):
                    sites.append((x, y))
                    for px, py in points:
                        margin = margin_on(shapes, rail, options.feed_layer, px, py)
                        if margin is None:
                            others = [other for other in RAILS if other != rail
                                      and margin_on(shapes, other, options.feed_layer, px, py) is not None]
                            where = f", but on one of {' and '.join(others)}" if others else ""
                            failures.append(f"{rail} feed point ({px / units}, {py / units}) is on no "
                                            f"{options.feed_layer} strap of {rail}{where}")
                        else:
                            margins.append(margin)
                        feeds.append((px, py))
                    margin = margin_on(shapes, rail, options.cross_layer, x, y)
                    if margin is None:
                        failures.append(f"{rail} site centre ({x / units}, {y / units}) is on no "
                                        f"{options.cross_layer} strap of {rail}")
                y += pitch
            x += pitch
        if not sites:
            failures.append(f"{rail} has no site inside the L")
        result["rails"][rail] = {"straps": (strap_x, strap_y), "origin": (origin_x, origin_y),
                                 "sites": sites, "feeds": feeds,
                                 "margin": min(margins) if margins else None}
    return result, failures


# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------

def microns(value, units):
    return repr(value / units)


def power_table(result, units, layer):
    lines = ["[power]"]
    for rail in RAILS:
        entries = [f'["{layer}", {microns(x, units)}, {microns(y, units)}]' for x, y in result["rails"][rail]["feeds"]]
        lines.append(f"sources.{rail} = [")
        for first in range(0, len(entries), PER_LINE):
            lines.append("    " + ", ".join(entries[first:first + PER_LINE]) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def fragment(design, result, options, table):
    rule = "-" * 76
    name = os.path.basename(options.out) if options.out else "power.toml"
    source = options.source or design["path"]
    units = design["units"]
    origins = ", ".join(f"{rail} ({microns(result['rails'][rail]['origin'][0], units)}, "
                        f"{microns(result['rails'][rail]['origin'][1], units)}) um" for rail in RAILS)
    starts = ", ".join(f"{rail} {options.start[rail]:g} um" for rail in RAILS)
    return "\n".join([
        f"# {rule}",
        f"# {name}",
        f"# Supply bump sites of {design['name']}, generated from its DEF",
        f"# {rule}",
        "",
        "# Generated by scripts/bump_sites.py from the DEF below. Regenerate it",
        "# rather than edit it.",
        f"#   DEF       {source} (design {design['name']})",
        f"#   pitch     {options.pitch:g} um",
        f"#   start     {starts}",
        f"#   offset    {options.offset:g} um",
        f"#   feeds     {options.feeds}, {options.feed_step:g} um apart",
        f"#   origins   {origins}",
        table,
    ])


def reference_table(path):
    try:
        with open(path, "rb") as handle:
            raw = handle.read()
        data = tomllib.loads(raw.decode())
    except (OSError, UnicodeDecodeError, tomllib.TOMLDecodeError) as error:
        raise BumpError(f"cannot read {path}: {error}")
    sources = data.get("power", {}).get("sources")
    if not isinstance(sources, dict) or any(rail not in sources for rail in RAILS):
        raise BumpError(f"{path} has no [power] sources.VDD and sources.VSS")
    return raw.decode(), sources


def compare(table, path):
    text, sources = reference_table(path)
    derived = tomllib.loads(table)["power"]["sources"]
    differences = []
    for rail in RAILS:
        mine = [tuple(entry) for entry in derived[rail]]
        theirs = [tuple(entry) for entry in sources[rail]]
        if mine == theirs:
            continue
        only_mine = sorted(set(mine) - set(theirs))
        only_theirs = sorted(set(theirs) - set(mine))
        differences.append(f"{rail}: {len(mine)} derived points, {len(theirs)} in {path}; "
                           f"{len(only_mine)} only derived, {len(only_theirs)} only in the file")
        for entry in only_mine[:3]:
            differences.append(f"  only derived:  {list(entry)}")
        for entry in only_theirs[:3]:
            differences.append(f"  only in file:  {list(entry)}")
        if not only_mine and not only_theirs:
            differences.append("  same points in another order")
    if not differences and table not in text:
        differences.append(f"the points agree, but the [power] table's text differs from {path}")
    return differences


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def rail_values(text):
    values = {}
    for item in text.split(","):
        rail, _, value = item.partition("=")
        if rail not in RAILS:
            raise argparse.ArgumentTypeError(f"unknown rail in {item!r}")
        values[rail] = float(value)
    if set(values) != set(RAILS):
        raise argparse.ArgumentTypeError("give a start for VDD and for VSS")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", help="fragment to write")
    parser.add_argument("--compare", help="configuration whose [power] table must match")
    parser.add_argument("--source", help="what the DEF was written from, for the banner")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--start", type=rail_values, default=rail_values("VDD=15,VSS=27.5"))
    # The released sites stand 0.1 um west and south of their straps' centres,
    # 0.6 um inside the 1.4 um straps, and the default offset keeps that grid.
    parser.add_argument("--offset", type=float, default=-0.1)
    parser.add_argument("--feeds", type=int, default=3)
    parser.add_argument("--feed-step", type=float, default=6.0)
    parser.add_argument("--feed-layer", default="M9")
    parser.add_argument("--cross-layer", default="M8")
    options = parser.parse_args()

    try:
        design = read_def(options.def_file, {options.feed_layer, options.cross_layer})
        result, failures = derive(design, options)
    except BumpError as error:
        print(f"bump_sites: FAIL, {error}")
        return 1

    units = design["units"]
    box, notch = result["box"], result["notch"]
    print(f"bump_sites: {design['name']} from {design['path']}, L {box[2] / units} x {box[3] / units} um, "
          f"{result['side']} notch {(notch[2] - notch[0]) / units} x {(notch[3] - notch[1]) / units} um")
    for rail in RAILS:
        entry = result["rails"][rail]
        margin = "-" if entry["margin"] is None else f"{entry['margin'] / units:.3f} um"
        print(f"bump_sites: {rail} straps at x {entry['straps'][0] / units}, y {entry['straps'][1] / units} um, "
              f"sites from ({entry['origin'][0] / units}, {entry['origin'][1] / units}) um, "
              f"{len(entry['sites'])} sites, {len(entry['feeds'])} feed points, least inset in a strap {margin}")
    for failure in failures:
        print(f"bump_sites: FAIL, {failure}")
    if failures:
        return 1

    table = power_table(result, units, options.feed_layer)
    if options.out:
        with open(options.out, "w") as handle:
            handle.write(fragment(design, result, options, table))
        print(f"bump_sites: wrote {options.out}")
    if options.compare:
        try:
            differences = compare(table, options.compare)
        except BumpError as error:
            print(f"bump_sites: FAIL, {error}")
            return 1
        for line in differences:
            print(f"bump_sites: FAIL, {line}")
        if differences:
            return 1
        print(f"bump_sites: the [power] table equals the one in {options.compare}")
    print("bump_sites: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
