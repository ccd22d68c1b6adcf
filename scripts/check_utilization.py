#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_utilization.py
# Placed utilization against the floorplan target
# ----------------------------------------------------------------------------
"""Usage: check_utilization.py --settings FILE --def FILE [--lef FILE..]

Utilization counts standard cells, taps and macros over the area of the
placement rows, as the flow's floorplan does. The floorplan target is
floorplan_utilization of the settings; placement, repair and taps may add up to
place_max_utilization. A placed design below the target was not sized from its
netlist and fails too. Where the settings say that macros bind the outline
(floorplan_cells_bind 0), the check says so and still fails a design under the
target: the specification's starting utilization is then unmet, not waived.
Macros stand outside the rows and count on neither side.

With --pending, a failure whose item is listed in the pending file under a key
without a colon is reported as OPEN and does not fail the run; a listed item
that passes fails it, since its row is stale.
"""

import argparse
import sys

from layout_files import Def, ReadError, kit_lef, read_settings

# A floorplan from the measured area leaves the placed design at least this
# close to the target, in points.
BELOW_TARGET = 1.0


def utilization(design, lef):
    cell_area = 0.0
    for name, component in design.components.items():
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        # Rows are cut around macros, which therefore count on neither side.
        if (lef.macros[component["master"]]["class"] or "").startswith("BLOCK"):
            continue
        cell_area += lef.area(component["master"])
    _, core_area = design.core(lef)
    return 100.0 * cell_area / core_area, cell_area, core_area


def check(settings, design, lef):
    target = float(settings["floorplan_utilization"])
    ceiling = float(settings["place_max_utilization"])
    placed, cell_area, core_area = utilization(design, lef)
    print(f"utilization: {placed:.1f} % placed ({cell_area:.1f} of {core_area:.1f} um2), "
          f"floorplan target {target:.0f} %, at most {ceiling:.0f} % after placement")
    failures = []
    if placed > ceiling:
        failures.append(f"placed utilization {placed:.1f} % is over {ceiling:.0f} %")
    if settings.get("floorplan_cells_bind", "1") == "0":
        print("utilization: the settings say that the macros, not the cells, bind the outline")
    if placed < target - BELOW_TARGET:
        failures.append(f"placed utilization {placed:.1f} % is under the target {target:.0f} %")
    return failures


# ---------------------------------------------------------------------------
# Listed misses
# ---------------------------------------------------------------------------

def listed_misses(pending_file):
    """Keys without a colon in the pending file, the project's own misses."""
    if pending_file is None:
        return set()
    keys = set()
    with open(pending_file) as handle:
        for line in handle:
            fields = line.split()
            if fields and not fields[0].startswith("#") and ":" not in fields[0]:
                keys.add(fields[0])
    return keys


def item_verdict(item, failures, listed):
    """PASS, OPEN for a listed miss, or FAIL, with the line to print."""
    if failures and item in listed:
        return "OPEN", f"{item}: OPEN, listed in the pending file"
    if failures:
        return "FAIL", None
    if item in listed:
        return "FAIL", f"{item}: FAIL, listed in the pending file but passes: the row is stale"
    return "PASS", None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pending")
    arguments = parser.parse_args()
    try:
        listed = listed_misses(arguments.pending)
        failures = check(read_settings(arguments.settings), Def(arguments.def_file), kit_lef(arguments.lef))
    except (ReadError, KeyError, OSError, ValueError) as error:
        print(f"check_utilization: FAIL, cannot check: {error}")
        return 1
    for failure in failures:
        print(f"check_utilization: FAIL, {failure}")
    verdict, line = item_verdict("utilization", failures, listed)
    if line:
        print(line)
    print(f"check_utilization: {verdict}")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
