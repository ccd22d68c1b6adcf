#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_slvt_share.py
# SLVT share of a level's cells against the cap
# ----------------------------------------------------------------------------
"""Usage: check_slvt_share.py [--netlist FILE] [--def FILE] [--max PERCENT]

Counts the level's own standard cells by threshold flavour, in a synthesized
netlist, a placed DEF or both. Taps, fillers and decaps have no logic and are
left out, as are macros and hardened blocks, which are counted at their own
level. The specification caps SLVT at 35 % of the cells at each level.
"""

import argparse
import collections
import sys

from layout_files import VT_SUFFIX, Def, ReadError, is_physical_only, netlist_cells

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def shares(masters, source):
    counts = collections.Counter()
    for master in masters:
        match = VT_SUFFIX.search(master)
        if not match or is_physical_only(master):
            continue
        counts[FLAVOURS[match.group(1)]] += 1
    total = sum(counts.values())
    if total == 0:
        raise ReadError(f"{source}: no standard cells found")
    return counts, total


def check(masters, source, cap):
    counts, total = shares(masters, source)
    slvt = 100.0 * counts["SLVT"] / total
    parts = ", ".join(f"{name} {counts[name]} ({100.0 * counts[name] / total:.1f} %)"
                      for name in ("LVT", "RVT", "SLVT", "SRAM") if counts[name])
    print(f"{source}: {total} cells: {parts}")
    if slvt > cap:
        return [f"{source}: SLVT is {slvt:.1f} % of the cells, over {cap:.0f} %"]
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--max", type=float, default=35.0)
    arguments = parser.parse_args()
    if not arguments.netlist and not arguments.def_file:
        print("check_slvt_share: FAIL, cannot check: give a netlist, a DEF or both")
        return 1
    failures = []
    try:
        if arguments.netlist:
            failures += check(netlist_cells(arguments.netlist), arguments.netlist, arguments.max)
        if arguments.def_file:
            design = Def(arguments.def_file)
            failures += check([c["master"] for c in design.components.values()], arguments.def_file, arguments.max)
    except (ReadError, OSError) as error:
        print(f"check_slvt_share: FAIL, cannot check: {error}")
        return 1
    for failure in failures:
        print(f"check_slvt_share: FAIL, {failure}")
    if not failures:
        print(f"check_slvt_share: PASS (SLVT at most {arguments.max:.0f} %)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
