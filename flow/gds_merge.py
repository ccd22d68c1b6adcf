#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_merge.py
# Routed DEF streamed to GDS with cells and hardened blocks
# ----------------------------------------------------------------------------
"""Usage: gds_merge.py --def FILE --lyt FILE --lef FILE.. --cells FILE.. --out FILE [--black-box NAME..]

Streams the routed DEF as gds.py does, then fills each cell and hardened
block from its own GDS. A hardened block's GDS holds the kit's cells too;
those are taken once, from the kit. Cells named by --black-box have no layout
of their own and stay empty.
"""

import argparse
import fnmatch
import sys

import klayout.db as db

from gds import read_def


def merge_cells(layout, cell_files):
    # The DEF leaves every cell and block as an empty placeholder, which the
    # first file that holds it fills; a cell that is already drawn is kept.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in cell_files:
        layout.read(path, options)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cells", action="append", required=True)
    parser.add_argument("--black-box", action="append", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = read_def(arguments.def_file, arguments.lyt, arguments.lef)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"gds: FAIL, the DEF gives {len(tops)} top cells")
        return 1
    design = tops[0]

    merge_cells(layout, arguments.cells)

    # Cells of the read files that the design does not place
    for cell in list(layout.top_cells()):
        if cell.cell_index() != design.cell_index():
            cell.prune_cell()

    used = set(design.called_cells())
    empty = sorted(layout.cell(index).name for index in used
                   if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA"))
    boxes = [name for name in empty if any(fnmatch.fnmatch(name, pattern) for pattern in arguments.black_box)]
    missing = [name for name in empty if name not in boxes]
    if missing:
        print(f"gds: FAIL, {len(missing)} cells have no layout, such as {', '.join(missing[:5])}")
        return 1

    layout.write(arguments.out)
    print(f"gds: {design.name}, {len(used)} cells under it, {len(boxes)} black boxes "
          f"({', '.join(boxes)}), written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
