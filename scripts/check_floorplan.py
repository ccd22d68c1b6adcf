#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py
# Floorplan or placed layout against the floorplan targets
# ----------------------------------------------------------------------------
"""Usage: check_floorplan.py --settings FILE --def FILE [--stage floorplan] [--scan-chains FILE] [--lef FILE..]

Holds a placed DEF and the level's flow settings to the floorplan and scan
targets: the outline and its channels, utilization, macro keep-outs, pin
sides, macro orientation and the space before macros' pin edges, scan chains
and routing layers. Every item prints its finding; any item that fails
or cannot be checked fails the run.

With --stage floorplan the DEF is the floorplan's, before the scan swap and
placement, and only the items that it decides are held: outline, keep-outs
(taps), pin sides, macro orientation, pin edges and routing layers.
Utilization and scan chains are printed as left to the placed design.
"""

import argparse
import fnmatch
import math
import sys

import check_utilization
from layout_files import Def, ReadError, kit_lef, read_settings, tcl_list, unescape

# Repair also builds inverter chains of clock inverters (CKINVDC) on data nets.
INVERTERS = ("INV", "CKINVDC")
PASS_THROUGH = ("BUF", "HB") + INVERTERS

# Coordinates are read in microns from database units; shapes that touch
# differ by rounding only.
EPSILON = 0.0005

# Items that only a placed design decides, with the reason
PLACED_ONLY = {
    "utilization": "whose bound is on the placed cells, after the scan swap and repair",
    "scan chains": "as the chains are stitched at placement",
}

# DEF names of the orientations that the settings give as OpenROAD's
DEF_ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S", "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}


def pattern_value(pairs, name):
    """The value of the first {pattern value} pair whose pattern fits the name."""
    for pair in pairs:
        pattern, value = tcl_list(pair)
        if fnmatch.fnmatchcase(name, pattern):
            return value
    return None


# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

def macros_of(design, lef):
    return {name: component for name, component in design.components.items()
            if (lef.macros[component["master"]]["class"] or "").startswith("BLOCK")}


def check_keepouts(settings, design, lef):
    macros = macros_of(design, lef)
    patterns = tcl_list(settings.get("floorplan_macros", ""))
    if not patterns and not macros:
        return ["no macros in the settings or the design: no keep-out to hold"], []
    failures = []
    for pattern in patterns:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in macros):
            failures.append(f"macro pattern {pattern} matches no macro of the design")
    halo = [float(value) for value in tcl_list(settings.get("floorplan_macro_halo", "0 0 0 0"))]
    if len(halo) != 4:
        return [], ["floorplan_macro_halo needs four values: left bottom right top"]
    boxes = []
    for name, component in macros.items():
        width, height = lef.macros[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["x"], component["y"]
        boxes.append((name, (x - halo[0], y - halo[1], x + width + halo[2], y + height + halo[3])))
    intruders = 0
    for name, component in design.components.items():
        if name in macros or component["x"] is None:
            continue
        width, height = lef.macros[component["master"]]["size"]
        for macro, (x1, y1, x2, y2) in boxes:
            if (component["x"] < x2 - EPSILON and component["x"] + width > x1 + EPSILON and
                    component["y"] < y2 - EPSILON and component["y"] + height > y1 + EPSILON):
                intruders += 1
                if intruders <= 5:
                    failures.append(f"{name} lies in the keep-out of {macro}")
    if intruders > 5:
        failures.append(f"{intruders} cells in all lie in macro keep-outs")
    outside = 0
    for name, component in design.components.items():
        if component["x"] is None:
            continue
        x1, y1, x2, y2 = component_box(component, lef)
        if not all(design.inside(x, y) for x, y in ((x1, y1), (x2, y1), (x2, y2), (x1, y2))):
            outside += 1
            if outside <= 5:
                failures.append(f"{name} lies outside the die outline")
    return [f"{len(macros)} macros, keep-out {' '.join(str(v) for v in halo)} um: {intruders} cells inside, "
            f"{outside} cells outside the outline"], failures


def check_orientation(settings, design, lef):
    macros = macros_of(design, lef)
    rules = tcl_list(settings.get("floorplan_macro_orient", ""))
    if not macros and not rules:
        return ["no macros: no orientation to hold"], []
    failures = []
    for name, component in sorted(macros.items()):
        allowed = pattern_value(rules, name)
        if allowed is None:
            failures.append(f"macro {name} has no orientation rule in the settings")
        elif component["orient"] not in [DEF_ORIENT.get(orient, orient) for orient in tcl_list(allowed)]:
            failures.append(f"macro {name} stands {component['orient']}, not one of {allowed}")
    return [f"{len(macros)} macros in their set orientations"], failures


def component_box(component, lef):
    width, height = lef.macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(master, orient):
    """The edge that most of a macro's signal pins lie on, after its orientation."""
    width, height = master["size"]
    counts = {}
    for pin in master["pins"].values():
        if pin["use"] != "SIGNAL" or pin["box"] is None:
            continue
        x1, y1, x2, y2 = pin["box"]
        for side, distance in (("left", x1), ("right", width - x2), ("bottom", y1), ("top", height - y2)):
            if distance <= 0.1:
                counts[side] = counts.get(side, 0) + 1
    if not counts:
        return None
    side = max(counts, key=counts.get)
    flips = {"FS": {"top": "bottom", "bottom": "top"}, "FN": {"left": "right", "right": "left"},
             "S": {"top": "bottom", "bottom": "top", "left": "right", "right": "left"}}
    return flips.get(orient, {}).get(side, side)


def check_pin_edges(settings, design, lef):
    """Each macro's pin edge faces free space: a channel at least as wide as
    the settings ask before the next macro or the die's edge."""
    macros = macros_of(design, lef)
    rules = tcl_list(settings.get("floorplan_pin_clearance", ""))
    if not macros:
        return ["no macros: no pin edge to hold"], []
    if not rules:
        return [], ["the settings give no floorplan_pin_clearance for the macros"]
    boxes = {name: component_box(component, lef) for name, component in macros.items()}
    left, bottom, right, top = design.die
    failures, narrowest = [], {}
    for name, component in sorted(macros.items()):
        wanted = pattern_value(rules, name)
        side = pin_side(lef.macros[component["master"]], component["orient"])
        if wanted is None or side is None:
            failures.append(f"macro {name} has no pin clearance rule or no pin edge")
            continue
        x1, y1, x2, y2 = boxes[name]
        space = {"left": x1 - left, "right": right - x2, "bottom": y1 - bottom, "top": top - y2}[side]
        for other, (a1, b1, a2, b2) in boxes.items():
            if other == name:
                continue
            if side in ("left", "right") and b1 < y2 and b2 > y1:
                gap = x1 - a2 if side == "left" else a1 - x2
            elif side in ("bottom", "top") and a1 < x2 and a2 > x1:
                gap = y1 - b2 if side == "bottom" else b1 - y2
            else:
                continue
            if gap >= 0:
                space = min(space, gap)
        master = component["master"]
        narrowest[master] = min(narrowest.get(master, space), space)
        if space < float(wanted) - 0.01:
            failures.append(f"macro {name} has {space:.2f} um before its {side} pin edge, under {float(wanted):.2f}")
    found = ", ".join(f"{master} {space:.2f} um" for master, space in sorted(narrowest.items()))
    return [f"narrowest space before a pin edge: {found}"], failures


def check_outline(settings, design, lef):
    """The L outline, its notch shares, the plain channels between tiles and
    the middle channels, each between a tile standing R0 and the mirrored one
    that faces it."""
    left, bottom, right, top = design.die
    width, height = right - left, top - bottom
    notes = [f"die {width:.3f} x {height:.3f} um, box {width * height:.1f} um2, "
             f"outline {design.area():.1f} um2, {len(design.outline)} corners"]
    if "floorplan_notch_width" not in settings:
        if len(design.outline) != 4:
            return notes, ["the settings ask for a rectangle, the die is not one"]
        return notes + ["rectangular die, no notch asked"], []
    failures = []
    inner = [(x, y) for x, y in design.outline if left < x < right and bottom < y < top]
    if len(design.outline) != 6 or len(inner) != 1:
        return notes, ["the die is not an L with one inner corner"]
    notch_x, notch_y = inner[0]
    if not design.inside(right - 0.001, bottom + 0.001) or design.inside(right - 0.001, top - 0.001):
        failures.append("the notch is not at the northeast corner")
    shares = ((right - notch_x) / width, (top - notch_y) / height)
    wanted = (float(settings["floorplan_notch_width"]), float(settings["floorplan_notch_height"]))
    notes.append(f"notch {right - notch_x:.3f} x {top - notch_y:.3f} um, {100 * shares[0]:.1f} % of the width "
                 f"by {100 * shares[1]:.1f} % of the height")
    for got, asked, what in zip(shares, wanted, ("width", "height")):
        if abs(got - asked) > 0.01:
            failures.append(f"the notch takes {100 * got:.1f} % of the {what}, not {100 * asked:.0f} %")

    limit = float(settings["floorplan_tile_channel"])
    tiles = {name: component_box(component, lef) for name, component in design.components.items()
             if fnmatch.fnmatchcase(name, settings["floorplan_tile_pattern"])}
    rows = {}
    for name, box in tiles.items():
        rows.setdefault(round(box[1], 3), []).append(box)
    widest = 0.0
    for row in rows.values():
        row.sort()
        for (a1, _, a2, _), (b1, _, _, _) in zip(row, row[1:]):
            gap = b1 - a2
            widest = max(widest, gap)
            if gap > limit + 0.001:
                failures.append(f"a plain channel between tiles is {gap:.2f} um wide, over {limit:.0f} um")
    middle = float(settings["floorplan_middle_min"])
    narrowest = None
    orient = {component_box(component, lef): component["orient"] for name, component in design.components.items()
              if fnmatch.fnmatchcase(name, settings["floorplan_tile_pattern"])}
    for box in tiles.values():
        if orient[box] != "N":
            continue
        above = [other[1] - box[3] for other in tiles.values()
                 if orient[other] == "FS" and other[1] >= box[3] and other[0] < box[2] and other[2] > box[0]]
        if above:
            gap = min(above)
            narrowest = gap if narrowest is None else min(narrowest, gap)
            if gap < middle - 0.001:
                failures.append(f"a middle channel is {gap:.2f} um, under {middle:.0f} um")
    notes.append(f"{len(tiles)} tiles in {len(rows)} rows, plain channels at most {widest:.2f} um, "
                 f"middle channels at least {narrowest or 0:.2f} um")
    return notes, failures


# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

def check_pin_sides(settings, design):
    if "pin_sides" in settings:
        rules = tcl_list(settings["pin_sides"])
    elif "pins_edge" in settings:
        rules = [f"* {settings['pins_edge']}"]
    else:
        return [], ["the settings give neither pin_sides nor pins_edge"]
    failures, counts = [], {}
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        wanted = pattern_value(rules, name)
        if wanted is None:
            failures.append(f"pin {name} has no side in the settings")
            continue
        if not pin["shapes"]:
            failures.append(f"pin {name} is not placed")
            continue
        edges = design.pin_edge(name, notch_setback=float(settings.get("pins_notch_setback", 0.0)))
        if wanted not in edges:
            failures.append(f"pin {name} is on {', '.join(sorted(edges)) or 'no edge'}, not {wanted}")
        elif wanted == "notch" and "pins_notch_reach" in settings:
            corner = [(x, y) for x, y in design.outline
                      if design.die[0] < x < design.die[2] and design.die[1] < y < design.die[3]][0]
            x1, y1, x2, y2 = pin["shapes"][0]["box"]
            reach = max(abs((x1 + x2) / 2 - corner[0]), abs((y1 + y2) / 2 - corner[1]))
            if reach > float(settings["pins_notch_reach"]) + 0.5:
                failures.append(f"pin {name} stands {reach:.1f} um from the notch's inner corner")
        for edge in edges or {"no edge"}:
            counts[edge] = counts.get(edge, 0) + 1
    found = ", ".join(f"{count} on {edge}" for edge, count in sorted(counts.items()))
    return [f"signal pins: {found}"], failures[:10] + ([f"{len(failures)} pins in all"] if len(failures) > 10 else [])


# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

class Connectivity:
    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.net_of = {}
        for net, connections in design.nets.items():
            for owner, pin in connections:
                self.net_of[(owner, pin)] = net

    def master(self, owner):
        return self.design.components[owner]["master"]

    def outputs(self, owner):
        pins = self.lef.macros[self.master(owner)]["pins"]
        return [pin for pin, info in pins.items() if info["direction"] == "OUTPUT" and info["use"] == "SIGNAL"]

    def loads(self, net, seen=None):
        """Load pins of a net, looking through buffers and inverters."""
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        found = []
        for owner, pin in self.design.nets.get(net, []):
            if owner == "PIN":
                found.append(("PIN", pin, 0))
                continue
            if pin in self.outputs(owner):
                continue
            if self.master(owner).startswith(PASS_THROUGH):
                inverting = 1 if self.master(owner).startswith(INVERTERS) else 0
                for output in self.outputs(owner):
                    out_net = self.net_of.get((owner, output))
                    for item in self.loads(out_net, seen) if out_net else []:
                        found.append((item[0], item[1], item[2] + inverting))
            else:
                found.append((owner, pin, 0))
        return found

    def driver(self, net):
        """The start of a net, looking back through buffers and inverters."""
        inversions = 0
        for _ in range(64):
            source = None
            for owner, pin in self.design.nets.get(net, []):
                if owner == "PIN":
                    if self.design.pins[pin]["direction"] == "INPUT":
                        source = ("PIN", pin)
                elif pin in self.outputs(owner):
                    source = (owner, pin)
            if source is None or source[0] == "PIN" or not self.master(source[0]).startswith(PASS_THROUGH):
                return source, inversions
            inversions += 1 if self.master(source[0]).startswith(INVERTERS) else 0
            net = self.net_of.get((source[0], "A"))
        return None, inversions


    def clock_port(self, owner, pin="CLK"):
        """The clock port behind a clock pin, back through buffers, inverters
        and clock gates."""
        net = self.net_of.get((owner, pin))
        for _ in range(64):
            if net is None:
                return None
            source = None
            for item, item_pin in self.design.nets.get(net, []):
                if item == "PIN":
                    return item_pin
                if item_pin in self.outputs(item):
                    source = item
            if source is None:
                return None
            master = self.master(source)
            if master.startswith("ICG"):
                net = self.net_of.get((source, "CLK"))
            elif master.startswith(PASS_THROUGH):
                net = self.net_of.get((source, "A"))
            else:
                return None
        return None


def chain_clocks(settings):
    """Clock of each chain, chains numbered clock by clock."""
    count = int(settings["scan_chains"])
    pairs = tcl_list(settings.get("scan_chains_per_clock", ""))
    if not pairs:
        pairs = [tcl_list(settings["scan_clocks"])[0], str(count)]
    clocks = []
    for clock, number in zip(pairs[0::2], pairs[1::2]):
        clocks += [clock] * int(number)
    if len(clocks) != count:
        raise ValueError(f"the chains per clock add up to {len(clocks)}, not {count}")
    return clocks


def check_scan(settings, design, lef, chain_report):
    count = int(settings["scan_chains"])
    clocks = chain_clocks(settings)
    barred = tcl_list(settings.get("scan_not_last", ""))
    blocks = settings.get("scan_block_pattern")
    links = Connectivity(design, lef)
    scan_flops = {name for name, component in design.components.items() if component["master"].startswith("SDF")}
    plain_flops = [name for name, component in design.components.items()
                   if component["master"].startswith(("DFF", "DHL", "DLL"))]
    failures = [f"register {name} is not a scan flop" for name in plain_flops[:5]]
    block_chains = set()
    if blocks:
        for name, component in design.components.items():
            if fnmatch.fnmatchcase(name, blocks):
                for pin in lef.macros[component["master"]]["pins"]:
                    if pin.startswith("scan_in["):
                        block_chains.add((name, pin))
    chains, on_chain, parts_of = [], set(), []
    for chain in range(count):
        start, end = f"scan_in[{chain}]", f"scan_out[{chain}]"
        if start not in design.pins or end not in design.pins:
            failures.append(f"chain {chain}: no port {start} or {end}")
            continue
        order, parts, net, ended = [], 0, design.pins[start]["net"], False
        while net is not None and len(order) <= len(scan_flops) + len(block_chains):
            loads = links.loads(net)
            steps = [(owner, pin) for owner, pin, _ in loads
                     if (pin == "SI" and owner in scan_flops) or (owner, pin) in block_chains]
            ends = [pin for owner, pin, _ in loads if owner == "PIN" and pin == end]
            if ends and not steps:
                ended = True
                break
            if len(steps) != 1:
                failures.append(f"chain {chain}: {len(steps)} scan inputs follow "
                                f"{order[-1] if order else start}{' and the chain output' if ends else ''}")
                break
            owner, pin = steps[0]
            if pin == "SI":
                element, clock = owner, links.clock_port(owner)
                net = links.net_of.get((owner, "QN"))
            else:
                element, clock = f"{owner}/{pin}", settings.get("scan_block_clock")
                net = links.net_of.get((owner, pin.replace("scan_in", "scan_out")))
                parts += 1
            if element in on_chain:
                failures.append(f"chain {chain}: {element} is stitched twice")
                break
            if clock != clocks[chain]:
                failures.append(f"chain {chain} of {clocks[chain]}: {element} is clocked by {clock}")
            order.append(element)
            on_chain.add(element)
        if not ended:
            failures.append(f"chain {chain}: does not reach {end}")
        elif order and any(fnmatch.fnmatchcase(order[-1], pattern) for pattern in barred):
            failures.append(f"chain {chain}: ends on {order[-1]}, a synchronizer's first stage")
        chains.append(order)
        parts_of.append(parts)
    missing = (scan_flops | {f"{owner}/{pin}" for owner, pin in block_chains}) - on_chain
    if missing:
        failures.append(f"{len(missing)} scan flops or block chains are on no chain, such as {sorted(missing)[0]}")
    for clock in sorted(set(clocks)):
        lengths = [len(order) for order, owner in zip(chains, clocks) if owner == clock]
        if lengths and max(lengths) - min(lengths) > max(1, math.ceil(0.01 * max(lengths))):
            failures.append(f"{clock} chain lengths {lengths} differ by more than 1 %")

    enables_off = 0
    for name in scan_flops | {n for n, c in design.components.items() if c["master"].startswith("ICG")} | \
            {owner for owner, _ in block_chains}:
        source, inversions = links.driver(links.net_of.get((name, "SE" if name in scan_flops or
                                                             design.components[name]["master"].startswith("ICG")
                                                             else "scan_en")))
        if source != ("PIN", "scan_en") or inversions % 2:
            enables_off += 1
    if enables_off:
        failures.append(f"{enables_off} scan enables are not driven by scan_en through buffers")

    if chain_report:
        recorded = {}
        with open(chain_report) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                chain, position, name = line.rstrip("\n").split("\t")
                recorded.setdefault(int(chain), []).append(unescape(name))
        for chain, order in enumerate(chains):
            if recorded.get(chain) != order:
                failures.append(f"chain {chain}: the layout differs from the stitching record {chain_report}")
    summary = ", ".join(f"{len(order) - parts}+{parts}" if parts else f"{len(order)}"
                        for order, parts in zip(chains, parts_of))
    blocks_note = " (own + block chains)" if any(parts_of) else ""
    return [f"{len(chains)} scan chains of {summary} flops{blocks_note}, {len(scan_flops)} scan flops, "
            f"clocks {' '.join(sorted(set(clocks)))} kept apart, enables from scan_en"], failures[:12]


# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

def check_layers(settings, design, lef):
    order = lef.routing_layers
    top = settings["routing_top_layer"]
    if top not in order:
        return [], [f"routing_top_layer {top} is not a routing layer"]
    limit = order.index(top)
    failures = []
    for key in ("routing_signal_layers", "routing_clock_layers"):
        if key in settings:
            highest = settings[key].split("-")[-1]
            if highest not in order or order.index(highest) > limit:
                failures.append(f"{key} {settings[key]} reaches above {top}")
    supply_top = settings.get("routing_top_supply_layer", top)
    if supply_top not in order:
        return [], [f"routing_top_supply_layer {supply_top} is not a routing layer"]
    pin_layers = {shape["layer"] for pin in design.pins.values() if pin["use"] not in ("POWER", "GROUND")
                  for shape in pin["shapes"]}
    supply_pin_layers = {shape["layer"] for pin in design.pins.values() if pin["use"] in ("POWER", "GROUND")
                         for shape in pin["shapes"]}
    for kind, layers, highest in (("pins", pin_layers, top), ("signal wiring", design.wire_layers, top),
                                  ("supply wiring", design.special_layers | supply_pin_layers, supply_top)):
        above = sorted(layer for layer in layers if layer in order and order.index(layer) > order.index(highest))
        if above:
            failures.append(f"{kind} on {', '.join(above)}, above {highest}")
    used = sorted(pin_layers | design.wire_layers, key=lambda l: order.index(l) if l in order else -1)
    supply = sorted(design.special_layers | supply_pin_layers, key=lambda l: order.index(l) if l in order else -1)
    return [f"signal layers in use {', '.join(l for l in used if l in order) or 'none yet'}, limit {top}; "
            f"supply layers {', '.join(l for l in supply if l in order) or 'none yet'}, limit {supply_top}"], failures


# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--scan-chains")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pending")
    parser.add_argument("--stage", choices=("placed", "floorplan"), default="placed")
    arguments = parser.parse_args()
    try:
        listed = check_utilization.listed_misses(arguments.pending)
        settings = read_settings(arguments.settings)
        design = Def(arguments.def_file)
        lef = kit_lef(arguments.lef)
        for component in design.components.values():
            if component["master"] not in lef.macros:
                raise ReadError(f"no LEF for {component['master']}")
    except (ReadError, OSError, ValueError) as error:
        print(f"check_floorplan: FAIL, cannot check: {error}")
        return 1

    items = [
        ("outline", lambda: check_outline(settings, design, lef)),
        ("utilization", lambda: ([], check_utilization.check(settings, design, lef))),
        ("keep-outs", lambda: check_keepouts(settings, design, lef)),
        ("pin sides", lambda: check_pin_sides(settings, design)),
        ("macro orientation", lambda: check_orientation(settings, design, lef)),
        ("pin edges", lambda: check_pin_edges(settings, design, lef)),
        ("scan chains", lambda: check_scan(settings, design, lef, arguments.scan_chains)),
        ("routing layers", lambda: check_layers(settings, design, lef)),
    ]
    if arguments.stage == "floorplan":
        for name in PLACED_ONLY:
            print(f"{name}: not held at the floorplan, {PLACED_ONLY[name]}")
        items = [(name, item) for name, item in items if name not in PLACED_ONLY]
    failed = 0
    opened = 0
    for name, item in items:
        try:
            notes, failures = item()
        except (ReadError, KeyError, OSError, ValueError) as error:
            notes, failures = [], [f"cannot check: {error}"]
        for note in notes:
            print(f"{name}: {note}")
        for failure in failures:
            print(f"{name}: FAIL, {failure}")
        verdict, line = check_utilization.item_verdict(name, failures, listed)
        if line:
            print(line)
        failed += verdict == "FAIL"
        opened += verdict == "OPEN"
    passed = len(items) - failed - opened
    summary = "FAIL" if failed else "OPEN" if opened else "PASS"
    stage = " at the floorplan" if arguments.stage == "floorplan" else ""
    print(f"check_floorplan: {summary} ({passed} of {len(items)} items pass{stage}, {opened} listed as open)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
