#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with each cell's own layout in place of its LEF view"""

import argparse
import os
import re
import sys

import klayout.db as db


def macro_names(lef_paths):
    names = set()
    for path in lef_paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*MACRO\s+(\S+)', line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True, help='routed DEF')
    parser.add_argument('--top', required=True, help='design name in the DEF')
    parser.add_argument('--out', required=True, help='GDS to write')
    parser.add_argument('--tech', required=True, help="the platform's KLayout technology, for its layer map")
    parser.add_argument('--lef', nargs='+', required=True, help='technology LEF first, then cells and macros')
    parser.add_argument('--gds', nargs='+', required=True, help="the cells' layouts")
    parser.add_argument('--allow-empty', default='', help='regular expression of cells that have no layout')
    options = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, and a DEF read from elsewhere
    # loses its vias with only a warning, so every LEF is named here by its full path.
    technology = db.Technology()
    technology.load(options.tech)
    load_options = technology.load_layout_options
    config = load_options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in options.lef]
    config.read_lef_with_def = False
    load_options.lefdef_config = config

    layout = db.Layout()
    layout.read(options.def_file, load_options)
    top = layout.cell(options.top)
    if top is None:
        sys.exit(f"no cell {options.top} in {options.def_file}")

    # LEF views out, then the layouts in under the same names
    macros = macro_names(options.lef)
    for cell in layout.each_cell():
        if cell.name in macros:
            cell.clear()
    for path in options.gds:
        layout.read(path)

    # the top and what it places, alone
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(options.top)
    merged_top.copy_tree(top)

    allowed = re.compile(options.allow_empty) if options.allow_empty else None
    errors = 0
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            print(f"empty cell {cell.name}: no layout, kept as a black box")
        else:
            print(f"ERROR empty cell {cell.name}: no layout in {' '.join(options.gds)}")
            errors += 1
    for cell in merged.top_cells():
        if cell.cell_index() != merged_top.cell_index():
            print(f"ERROR cell {cell.name} is placed nowhere")
            errors += 1

    vias = sum(1 for cell in merged.each_cell() if cell.name not in macros and cell.name != options.top)
    print(f"{options.top}: {merged.cells()} cells, {vias} via cells, "
          f"{sum(1 for _ in merged_top.each_inst())} placements in the top")
    if errors:
        sys.exit(f"{errors} errors, no GDS written")
    # No time stamps, so that an unchanged layout gives the same GDS, byte for byte.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    merged.write(options.out, save)
    print(f"wrote {options.out}")


if __name__ == '__main__':
    main()
