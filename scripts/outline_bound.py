#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# outline_bound.py
# Lower bound on the top's L outline from the macro sizes alone
# ----------------------------------------------------------------------------
"""Usage: outline_bound.py --tile LEF --bank LEF --row-sram LEF --slot-sram LEF [options]

The L is a box of W x H less a north-east notch of notch-width W by
notch-height H. Free area is what check_utilization.py counts as rows: the L
less a core space at the die edge, less each macro's halo box, cut to the
kit's rows (0.27 um) and sites (0.054 um). Macros stand upright (R0 and its
mirrors only). A tile's pin edge needs --tile-channel um before it, shared by
two facing tiles; an SRAM's pin edge --pin-channel um, shared by two facing
edges; the operand bus turns north through one SRAM channel made --bus-extra
um wider. The results return the same way and need nothing more.

Two figures are printed: the absolute bound (macros plus the least channel
area plus the core space, over the L's 0.8 share of its box), which no
arrangement beats, and the smallest L over the arrangement families below,
with the free area it leaves. Families: the L cut into rectangles (north-west,
south-west and south-east, or the west column and the south-east arm, or the
south strip and the north-west arm); each rectangle holds its tiles as c
columns by r rows, rows paired around a tile channel, and any SRAM groups
beside or above them; the SRAMs form one or two groups of bank pairs
back to back, the block buffer and the decision buffer in bank slots or in a
row of their own. Other packings are not searched.

With --def, the cell area and the row area of a placed DEF are counted by
check_utilization.py, and the free-area rule here is checked against its
rows. Exit 1 when an input cannot be read, is impossible, or when the bound
does not fit in --outline.
"""

import argparse
import itertools
import math
import os
import re
import sys

EPS = 1e-6


class InputError(Exception):
    pass


def lef_size(text):
    """A macro's WxH given as 'W,H', 'WxH' or a LEF file with one SIZE line."""
    match = re.fullmatch(r"\s*([0-9.]+)\s*[x,]\s*([0-9.]+)\s*", text)
    if not match:
        try:
            with open(text) as handle:
                body = handle.read()
        except OSError as error:
            raise InputError(f"cannot read {text}: {error}")
        match = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body, re.M)
        if not match:
            raise InputError(f"{text}: no SIZE line")
    width, height = float(match.group(1)), float(match.group(2))
    if width <= 0 or height <= 0:
        raise InputError(f"{text}: size {width} x {height}")
    return width, height


def snap_up(value, grid):
    return math.ceil(value / grid - EPS) * grid


def pareto(points):
    """(w, h, info) points that no other point beats on both sides."""
    kept = []
    for point in sorted(points, key=lambda p: (p[0], p[1])):
        if not kept or point[1] < kept[-1][1] - EPS:
            kept.append(point)
    return kept


class Model:
    def __init__(self, a):
        self.a = a
        self.tw, self.th = a.tile
        self.bw, self.bh = a.bank
        self.rw, self.rh = a.row_sram
        self.sw, self.sh = a.slot_sram
        self.pair = 2 * self.bw
        if self.rw > self.pair + EPS or self.sw > self.bw + EPS or self.sh > self.bh + EPS:
            raise InputError("the block buffer must fit a bank pair and the decision buffer a bank slot")

    # -- blocks: (width, height, layout) with a margin of one halo all round --
    def tile_blocks(self, count):
        a, found = self.a, []
        if count == 0:
            return [(0.0, 0.0, None)]
        for rows in range(1, count + 1):
            cols = math.ceil(count / rows)
            if cols * (rows - 1) >= count:
                continue
            width = cols * self.tw + (cols - 1) * a.tile_gap + 2 * a.halo
            height = (rows * self.th + math.ceil(rows / 2) * a.tile_channel
                      + ((rows - 1) // 2) * a.sram_gap + 2 * a.halo)
            found.append((width, height, ("tiles", count, cols, rows)))
        return pareto(found)

    def sram_blocks(self, banks, extras, bus):
        """Bank pairs in p columns and q rows; extras ('D', 'B') in slots or a row."""
        a, found = self.a, []
        need_slots = banks + ("D" in extras) + 2 * ("B" in extras)
        if need_slots == 0:
            return [(0.0, 0.0, None)]
        for columns in range(1, need_slots + 1):
            for in_row in (False, True):
                slots = banks if in_row else need_slots
                row_items = (("B" in extras) * 2 + ("D" in extras)) if in_row else 0
                if in_row and (row_items == 0 or math.ceil(row_items / 2) > columns):
                    continue
                rows = math.ceil(slots / (2 * columns)) if slots else 0
                row_height = max([self.rh] * ("B" in extras) + [self.sh] * ("D" in extras)) if in_row else 0
                width = columns * self.pair + (columns + 1) * a.pin_channel + (a.bus_extra if bus else 0)
                height = rows * self.bh + max(rows - 1, 0) * a.sram_gap + 2 * a.halo
                if in_row:
                    height += row_height + (a.sram_gap if rows else 0)
                found.append((width, height, ("srams", banks, tuple(extras), columns, rows, in_row, bus)))
        return pareto(found)

    # -- the L and its rectangles, as shares of (W, H) and origins --
    def decompositions(self):
        nw, nh = self.a.notch_width, self.a.notch_height
        return {
            "NW+SW+SE": [("NW", 1 - nw, nh, 0, 1 - nh), ("SW", nw, 1 - nh, 0, 0), ("SE", 1 - nw, 1 - nh, nw, 0)],
            "west column+SE arm": [("W", 1 - nw, 1, 0, 0), ("SE", nw, 1 - nh, 1 - nw, 0)],
            "south strip+NW arm": [("S", 1, 1 - nh, 0, 0), ("NW", 1 - nw, nh, 0, 1 - nh)],
        }

    def region_options(self, share_w, share_h, blocks_sets):
        """(W needed, H needed, plan) for one rectangle holding one block of each set."""
        found = []
        for combo in itertools.product(*blocks_sets):
            combo = [b for b in combo if b[2] is not None]
            if not combo:
                found.append((0.0, 0.0, ("h", [])))
                continue
            for how in ("h", "v"):
                if how == "h":
                    width, height = sum(b[0] for b in combo), max(b[1] for b in combo)
                else:
                    width, height = max(b[0] for b in combo), sum(b[1] for b in combo)
                found.append((width / share_w, height / share_h, (how, combo)))
        return pareto(found)

    def present_plan(self):
        """The present plan's form with the least channels: six tiles a leg, the SRAMs in the corner."""
        a = self.a
        regions = self.decompositions()["NW+SW+SE"]
        half = a.tiles // 2
        sets = [[self.tile_blocks(half)], [self.sram_blocks(a.banks, ("D", "B"), True)],
                [self.tile_blocks(a.tiles - half)]]
        combined = [(0.0, 0.0, [])]
        for (label, sw, sh, ox, oy), blocks in zip(regions, sets):
            options = self.region_options(sw, sh, blocks)
            combined = pareto([(max(w0, w1), max(h0, h1), plans + [plan])
                               for w0, h0, plans in combined for w1, h1, plan in options])
        best = None
        for width, height, plans in combined:
            width, height = snap_up(width, a.grid_x), snap_up(height, a.grid_y)
            if a.max_aspect and max(width / height, height / width) > a.max_aspect + EPS:
                continue
            if best is None or width * height < best[0]:
                best = (width * height, width, height, "present plan, least channels", regions, plans)
        return best

    def search(self):
        """The smallest box of each family, under --max-aspect if given."""
        a = self.a
        tiles, banks = a.tiles, a.banks
        splits = [((banks, ("D", "B"), True),)]
        for first in range(1, banks):
            splits.append(((first, ("D", "B"), True), (banks - first, (), False)))
        best = {}
        tile_cache, sram_cache = {}, {}
        for name, regions in self.decompositions().items():
            count = len(regions)
            for tile_split in itertools.product(range(tiles + 1), repeat=count):
                if sum(tile_split) != tiles:
                    continue
                for groups in splits:
                    for places in itertools.product(range(count), repeat=len(groups)):
                        per_region = []
                        for index, (label, sw, sh, ox, oy) in enumerate(regions):
                            sets = [tile_cache.setdefault(tile_split[index], self.tile_blocks(tile_split[index]))]
                            for group, place in zip(groups, places):
                                if place == index:
                                    sets.append(sram_cache.setdefault(group, self.sram_blocks(*group)))
                            per_region.append(self.region_options(sw, sh, sets))
                        combined = [(0.0, 0.0, [])]
                        for options in per_region:
                            combined = pareto([(max(w0, w1), max(h0, h1), plans + [plan])
                                               for w0, h0, plans in combined for w1, h1, plan in options])
                        for width, height, plans in combined:
                            width = max(snap_up(width, a.grid_x), 2 * a.edge + self.tw)
                            height = snap_up(height, a.grid_y)
                            if a.max_aspect and max(width / height, height / width) > a.max_aspect + EPS:
                                continue
                            box = width * height
                            if name not in best or box < best[name][0] - EPS:
                                best[name] = (box, width, height, name, regions, plans)
        return sorted(best.values(), key=lambda b: b[0])

    # -- geometry of a plan, for the free area --
    def macros_of(self, width, height, regions, plans):
        a, rects = self.a, []
        for (label, sw, sh, ox, oy), (how, combo) in zip(regions, plans):
            x, y = ox * width, oy * height
            for bw, bh, layout in combo:
                rects += self.place_block(layout, x + a.halo, y + a.halo)
                if how == "h":
                    x += bw
                else:
                    y += bh
        return rects

    def place_block(self, layout, x0, y0):
        a, out = self.a, []
        if layout[0] == "tiles":
            _, count, cols, rows = layout
            y = y0
            for row in range(rows):
                for col in range(min(cols, count - row * cols)):
                    out.append((x0 + col * (self.tw + a.tile_gap), y, self.tw, self.th))
                y += self.th + (a.tile_channel if row % 2 == 0 else a.sram_gap)
            return out
        _, banks, extras, columns, rows, in_row, bus = layout
        items = ["bank"] * banks
        if not in_row:
            items += ["D"] * ("D" in extras) + ["B"] * ("B" in extras)
        slots = [(c, h, r) for r in range(rows) for c in range(columns) for h in range(2)]
        y_row = y0 + (rows * (self.bh + a.sram_gap) if in_row else 0)
        for item, (c, h, r) in zip(items, slots):
            x = x0 - a.halo + a.pin_channel + c * (self.pair + a.pin_channel) + h * self.bw
            y = y0 + r * (self.bh + a.sram_gap)
            size = {"bank": (self.bw, self.bh), "D": (self.sw, self.sh), "B": (self.rw, self.rh)}[item]
            if item == "B" and h == 1:
                continue  # the buffer needs a whole pair; the search counted two slots for it
            out.append((x, y, *size))
        if in_row:
            col = 0
            for item in ("B", "D"):
                if item in extras:
                    x = x0 - a.halo + a.pin_channel + col * (self.pair + a.pin_channel)
                    size = (self.rw, self.rh) if item == "B" else (self.sw, self.sh)
                    out.append((x, y_row, *size))
                    col += 1
        return out


def l_core(width, height, notch_x, notch_y, edge):
    """The core polygon as two boxes: the L shrunk by the core space."""
    return [(edge, edge, width - edge, notch_y - edge), (edge, notch_y - edge, notch_x - edge, height - edge)]


def free_area(width, height, notch_x, notch_y, macros, a):
    """Row area that check_utilization.py counts: the core, less halo boxes cut to rows and sites."""
    core = l_core(width, height, notch_x, notch_y, a.edge)
    blocks = []
    for x, y, w, h in macros:
        x0 = a.edge + math.floor((x - a.halo - a.edge) / a.site + EPS) * a.site
        x1 = a.edge + math.ceil((x + w + a.halo - a.edge) / a.site - EPS) * a.site
        y0 = a.edge + math.floor((y - a.halo - a.edge) / a.row + EPS) * a.row
        y1 = a.edge + math.ceil((y + h + a.halo - a.edge) / a.row - EPS) * a.row
        blocks.append((x0, y0, x1, y1))
    xs = sorted({v for b in core + blocks for v in (b[0], b[2])})
    ys = sorted({v for b in core + blocks for v in (b[1], b[3])})
    area = 0.0
    for (xa, xb), (ya, yb) in itertools.product(zip(xs, xs[1:]), zip(ys, ys[1:])):
        cx, cy = (xa + xb) / 2, (ya + yb) / 2
        inside = lambda b: b[0] < cx < b[2] and b[1] < cy < b[3]
        if any(inside(b) for b in core) and not any(inside(b) for b in blocks):
            area += (xb - xa) * (yb - ya)
    return area


def absolute_bound(model):
    """Least L area: macros, least channels and the core space; the box is the L over its share."""
    a = model.a
    share = 1 - a.notch_width * a.notch_height
    macro_area = (a.tiles * model.tw * model.th + a.banks * model.bw * model.bh
                  + model.rw * model.rh + model.sw * model.sh)
    tile_channels = math.ceil(a.tiles / 2) * model.tw * a.tile_channel
    pin_edges = a.banks * model.bh + model.rh + model.sh
    sram_channels = pin_edges / 2 * a.pin_channel
    bus = a.bus_extra * model.bh
    channels = tile_channels + sram_channels + bus
    # free rows inside the channels: each channel loses a halo on each pin side
    free = (math.ceil(a.tiles / 2) * model.tw * (a.tile_channel - 2 * a.halo)
            + pin_edges / 2 * (a.pin_channel - 2 * a.halo) + bus)
    l_area = macro_area + channels
    for _ in range(50):  # core space: perimeter 2(W+H) >= 4 sqrt(box)
        ring = 4 * math.sqrt(l_area / share) * a.edge - 4 * a.edge ** 2
        l_area = macro_area + channels + ring
    return {"macro_area": macro_area, "tile_channels": tile_channels, "sram_channels": sram_channels,
            "bus": bus, "ring": ring, "l_area": l_area, "box": l_area / share, "free": free}


def def_check(path, a):
    """Cells and rows of a placed DEF by check_utilization.py, and the rule here on its macros."""
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import check_utilization
    from layout_files import Def, kit_lef
    lef = kit_lef(a.def_lef)
    design = Def(path)
    _, cells, rows = check_utilization.utilization(design, lef)
    macros = []
    for component in design.components.values():
        macro = lef.macros[component["master"]]
        if (macro["class"] or "").startswith("BLOCK"):
            x, y = component["x"], component["y"]
            w, h = macro["size"]
            if component["orient"] in ("E", "W", "FE", "FW"):
                w, h = h, w
            macros.append((x, y, w, h))
    xs = [p[0] for p in design.outline]
    ys = [p[1] for p in design.outline]
    width, height = max(xs), max(ys)
    notch = [p for p in design.outline if 0 < p[0] < width and 0 < p[1] < height]
    notch_x, notch_y = notch[0]
    return cells, rows, free_area(width, height, notch_x, notch_y, macros, a), len(macros), (width, height)


def parse(argv):
    p = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    p.add_argument("--tile", type=lef_size, help="tile view: LEF file or WxH")
    p.add_argument("--bank", type=lef_size, help="window bank SRAM: LEF file or WxH")
    p.add_argument("--row-sram", type=lef_size, help="block buffer SRAM: LEF file or WxH")
    p.add_argument("--slot-sram", type=lef_size, help="decision buffer SRAM: LEF file or WxH")
    p.add_argument("--tiles", type=int, default=12)
    p.add_argument("--banks", type=int, default=11)
    p.add_argument("--notch-width", type=float, default=0.40)
    p.add_argument("--notch-height", type=float, default=0.50)
    p.add_argument("--halo", type=float, default=1.08)
    p.add_argument("--edge", type=float, default=1.08, help="core space at the die edge")
    p.add_argument("--tile-channel", type=float, default=20.0, help="before a tile's pin edge")
    p.add_argument("--tile-gap", type=float, default=2.16, help="between tiles side by side")
    p.add_argument("--pin-channel", type=float, default=9.0, help="before an SRAM pin edge")
    p.add_argument("--bus-extra", type=float, default=4.0, help="widening of the bus's SRAM channel")
    p.add_argument("--sram-gap", type=float, default=2.16)
    p.add_argument("--grid-x", type=float, default=0.432)
    p.add_argument("--grid-y", type=float, default=2.16)
    p.add_argument("--site", type=float, default=0.054)
    p.add_argument("--row", type=float, default=0.27)
    p.add_argument("--max-aspect", type=float, help="longest over shortest side of the box, at most")
    p.add_argument("--cells", type=float, help="the top's placed cell area, um2")
    p.add_argument("--target", type=float, default=52.0)
    p.add_argument("--outline", type=lef_size, help="the present outline WxH, for the saving")
    p.add_argument("--def", dest="def_file", help="placed DEF: cells and rows by check_utilization.py")
    p.add_argument("--def-lef", action="append", default=[], help="macro LEF files for --def")
    p.add_argument("--selftest", action="store_true")
    a = p.parse_args(argv)
    if a.selftest:
        return a
    for name in ("tile", "bank", "row_sram", "slot_sram"):
        if getattr(a, name) is None:
            p.error(f"--{name.replace('_', '-')} is required")
    if not (0 < a.notch_width < 1 and 0 < a.notch_height < 1) or a.tiles < 1 or a.banks < 1:
        raise InputError("notch shares must lie in (0, 1) and the counts be positive")
    return a


def run(argv):
    a = parse(argv)
    if a.selftest:
        return selftest()
    model = Model(a)
    cells = a.cells
    if a.def_file:
        cells_def, rows, rule, count, size = def_check(a.def_file, a)
        print(f"def: {count} macros in {size[0]:.3f} x {size[1]:.3f} um; cells {cells_def:.1f} um2, "
              f"rows {rows:.1f} um2 by check_utilization.py, {rule:.1f} um2 by the rule here")
        if abs(rows - rule) > 0.01 * rows:
            raise InputError("the free-area rule here disagrees with the DEF's rows by over 1%")
        cells = cells if cells is not None else cells_def
    if cells is None:
        raise InputError("give --cells or --def")
    need = cells / (a.target / 100)
    bound = absolute_bound(model)
    print(f"macros: {a.tiles} tiles {model.tw} x {model.th}, {a.banks} banks {model.bw} x {model.bh}, "
          f"block buffer {model.rw} x {model.rh}, decision buffer {model.sw} x {model.sh}: "
          f"{bound['macro_area']:.1f} um2")
    print(f"channels: tiles {bound['tile_channels']:.1f}, SRAM pins {bound['sram_channels']:.1f}, "
          f"bus {bound['bus']:.1f}, core space {bound['ring']:.1f} um2")
    print(f"absolute bound: L {bound['l_area']:.1f} um2, box {bound['box']:.1f} um2, "
          f"free at least {bound['free']:.1f} um2 -> utilization at most {100 * cells / bound['free']:.1f} %")
    found = model.search()
    if not found:
        raise InputError("no arrangement found")
    for rank, (box, width, height, name, regions, plans) in enumerate(found + [model.present_plan()]):
        notch_x = round((1 - a.notch_width) * width / a.grid_x) * a.grid_x
        notch_y = round((1 - a.notch_height) * height / a.grid_y) * a.grid_y
        l_area = box - (width - notch_x) * (height - notch_y)
        macros = model.macros_of(width, height, regions, plans)
        expected = a.tiles + a.banks + 2
        if len(macros) != expected:
            raise InputError(f"the plan places {len(macros)} macros, not {expected}")
        free = free_area(width, height, notch_x, notch_y, macros, a)
        print(f"{'best' if rank == 0 else 'family' if rank < len(found) else 'form'} ({name}): {width:.3f} x {height:.3f} um, box {box:.1f} um2, "
              f"L {l_area:.1f} um2, free {free:.1f} um2 -> utilization {100 * cells / free:.1f} %")
        for (label, *_), (how, combo) in zip(regions, plans):
            parts = ", ".join(f"{b[2][0]} {b[2][1:]} {b[0]:.2f} x {b[1]:.2f}" for b in combo) or "empty"
            print(f"  {label} ({'side by side' if how == 'h' else 'stacked'}): {parts}")
    box, width, height = found[0][:3]
    print(f"at {a.target:.0f} %: {cells:.1f} um2 of cells need {need:.1f} um2 free")
    status = 0
    if a.outline:
        present = a.outline[0] * a.outline[1]
        print(f"present box {present:.1f} um2: the best arrangement is {present - box:.1f} um2 "
              f"({100 * (present - box) / present:.1f}%) smaller, the bound "
              f"{present - bound['box']:.1f} um2 ({100 * (present - bound['box']) / present:.1f}%)")
        if bound["box"] > present + EPS or width > a.outline[0] + EPS and height > a.outline[1] + EPS:
            print("outline_bound: FAIL, the macros cannot stand in the present outline")
            status = 1
    return status


def selftest():
    sizes = ["--tile", "61.992x82.08", "--bank", "16.72x84", "--row-sram", "33.25x46.8",
             "--slot-sram", "16.72x42", "--cells", "6785.9"]
    cases = [("the project's sizes", sizes + ["--outline", "375.408x462.24"], 0),
             ("a tile larger than the L", ["--tile", "400x500"] + sizes[2:] + ["--outline", "375.408x462.24"], 1),
             ("a notch of the whole box", sizes + ["--notch-width", "1.0"], 1),
             ("a LEF without SIZE", sizes[:1] + [os.devnull] + sizes[2:], 1)]
    failed = 0
    for label, argv, expect in cases:
        print(f"selftest: {label}")
        got = main(argv)
        ok = got == expect
        failed += not ok
        print(f"selftest: {label}: exit {got}, expected {expect}: {'ok' if ok else 'WRONG'}")
    return 1 if failed else 0


def main(argv=None):
    try:
        return run(argv)
    except InputError as error:
        print(f"outline_bound: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
