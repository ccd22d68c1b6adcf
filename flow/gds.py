#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds.py
# Routed DEF streamed to GDS with the kit's cells
# ----------------------------------------------------------------------------
"""Usage: gds.py --def FILE --lyt FILE --lef FILE.. --cells FILE.. --out FILE

Reads the routed DEF through the platform's KLayout technology, so that every
layer takes the platform's GDS number, pins their pin shapes and ports their
labels. Standard cells stay instances: they are read as empty cells and take
their drawn layout from the kit's cell GDS files. The stream fails on a cell
that has no layout and keeps no cell that the design does not use.
"""

import argparse
import os
import sys

import klayout.db as db


def read_def(def_file, lyt_file, lef_files):
    technology = db.Technology()
    technology.load(lyt_file)
    options = technology.load_layout_options
    config = options.lefdef_config

    # LEF paths in the technology count from the DEF's folder and would be
    # lost without a word, so they are given here in full.
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True

    # Cells come from the kit's GDS, not from their LEF abstracts.
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def merge_cells(layout, cell_files):
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for path in cell_files:
        layout.read(path, options)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cells", action="append", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = read_def(arguments.def_file, arguments.lyt, arguments.lef)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"gds: FAIL, the DEF gives {len(tops)} top cells")
        return 1
    design = tops[0]
    used = set(design.called_cells())

    merge_cells(layout, arguments.cells)

    # Library cells that the design does not place
    for cell in list(layout.top_cells()):
        if cell.cell_index() != design.cell_index():
            cell.prune_cell()

    empty = sorted(layout.cell(index).name for index in used
                   if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA"))
    if empty:
        print(f"gds: FAIL, {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")
        return 1

    layout.write(arguments.out)
    print(f"gds: {design.name}, {len(used)} cells under it, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
