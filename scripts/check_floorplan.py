#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py
# Placed design and flow settings against the floorplan targets
# ----------------------------------------------------------------------------
"""Usage: check_floorplan.py --settings FILE --def FILE [--scan-chains FILE] [--lef FILE..]

Holds a placed DEF and the level's flow settings to the floorplan and scan
targets: utilization, macro keep-outs, pin sides, macro orientation, scan
chains and routing layers. Every item prints its finding; any item that fails
or cannot be checked fails the run.
"""

import argparse
import fnmatch
import math
import sys

import check_utilization
from layout_files import Def, ReadError, kit_lef, read_settings, tcl_list, unescape

PASS_THROUGH = ("BUF", "INV", "HB")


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
            if component["x"] < x2 and component["x"] + width > x1 and component["y"] < y2 and component["y"] + height > y1:
                intruders += 1
                if intruders <= 5:
                    failures.append(f"{name} lies in the keep-out of {macro}")
    if intruders > 5:
        failures.append(f"{intruders} cells in all lie in macro keep-outs")
    return [f"{len(macros)} macros, keep-out {' '.join(str(v) for v in halo)} um: {intruders} cells inside"], failures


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
        elif component["orient"] not in tcl_list(allowed):
            failures.append(f"macro {name} stands {component['orient']}, not one of {allowed}")
    return [f"{len(macros)} macros in their set orientations"], failures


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
        edges = design.pin_edge(name)
        if wanted not in edges:
            failures.append(f"pin {name} is on {', '.join(sorted(edges)) or 'no edge'}, not {wanted}")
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
                inverting = 1 if self.master(owner).startswith("INV") else 0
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
            inversions += 1 if self.master(source[0]).startswith("INV") else 0
            net = self.net_of.get((source[0], "A"))
        return None, inversions


def check_scan(settings, design, lef, chain_report):
    count = int(settings["scan_chains"])
    barred = tcl_list(settings.get("scan_not_last", ""))
    links = Connectivity(design, lef)
    scan_flops = {name for name, component in design.components.items() if component["master"].startswith("SDF")}
    plain_flops = [name for name, component in design.components.items()
                   if component["master"].startswith(("DFF", "DHL", "DLL"))]
    failures = [f"register {name} is not a scan flop" for name in plain_flops[:5]]
    chains, on_chain = [], set()
    for chain in range(count):
        start, end = f"scan_in[{chain}]", f"scan_out[{chain}]"
        if start not in design.pins or end not in design.pins:
            failures.append(f"chain {chain}: no port {start} or {end}")
            continue
        order, net, ended = [], design.pins[start]["net"], False
        while net is not None and len(order) <= len(scan_flops):
            loads = links.loads(net)
            steps = [(owner, pin) for owner, pin, _ in loads if pin == "SI" and owner in scan_flops]
            ends = [pin for owner, pin, _ in loads if owner == "PIN" and pin == end]
            if ends and not steps:
                ended = True
                break
            if len(steps) != 1:
                failures.append(f"chain {chain}: {len(steps)} scan inputs follow "
                                f"{order[-1] if order else start}{' and the chain output' if ends else ''}")
                break
            flop = steps[0][0]
            if flop in on_chain:
                failures.append(f"chain {chain}: {flop} is stitched twice")
                break
            order.append(flop)
            on_chain.add(flop)
            net = links.net_of.get((flop, "QN"))
        if not ended:
            failures.append(f"chain {chain}: does not reach {end}")
        elif order and any(fnmatch.fnmatchcase(order[-1], pattern) for pattern in barred):
            failures.append(f"chain {chain}: ends on {order[-1]}, a synchronizer's first stage")
        chains.append(order)
    missing = scan_flops - on_chain
    if missing:
        failures.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    lengths = [len(order) for order in chains]
    if lengths and max(lengths) - min(lengths) > max(1, math.ceil(0.01 * max(lengths))):
        failures.append(f"chain lengths {lengths} differ by more than 1 %")

    enables_off = 0
    for name in scan_flops | {n for n, c in design.components.items() if c["master"].startswith("ICG")}:
        source, inversions = links.driver(links.net_of.get((name, "SE")))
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
    return [f"{len(chains)} scan chains of {', '.join(str(n) for n in lengths)} flops, "
            f"{len(scan_flops)} scan flops, enables from scan_en"], failures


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
    pin_layers = {shape["layer"] for pin in design.pins.values() for shape in pin["shapes"]}
    for kind, layers in (("pins", pin_layers), ("supply wiring", design.special_layers), ("signal wiring", design.wire_layers)):
        above = sorted(layer for layer in layers if layer in order and order.index(layer) > limit)
        if above:
            failures.append(f"{kind} on {', '.join(above)}, above {top}")
    used = sorted(pin_layers | design.special_layers | design.wire_layers, key=lambda l: order.index(l) if l in order else -1)
    return [f"layers in use {', '.join(l for l in used if l in order)}, limit {top}"], failures


# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--scan-chains")
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()
    try:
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
        ("utilization", lambda: ([], check_utilization.check(settings, design, lef))),
        ("keep-outs", lambda: check_keepouts(settings, design, lef)),
        ("pin sides", lambda: check_pin_sides(settings, design)),
        ("macro orientation", lambda: check_orientation(settings, design, lef)),
        ("scan chains", lambda: check_scan(settings, design, lef, arguments.scan_chains)),
        ("routing layers", lambda: check_layers(settings, design, lef)),
    ]
    failed = 0
    for name, item in items:
        try:
            notes, failures = item()
        except (ReadError, KeyError, OSError, ValueError) as error:
            notes, failures = [], [f"cannot check: {error}"]
        for note in notes:
            print(f"{name}: {note}")
        for failure in failures:
            print(f"{name}: FAIL, {failure}")
        failed += bool(failures)
    print(f"check_floorplan: {'FAIL' if failed else 'PASS'} ({len(items) - failed} of {len(items)} items pass)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
