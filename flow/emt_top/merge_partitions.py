#!/usr/bin/env python3
"""Put each partition's own GDS into its empty cell in the top's GDS"""

import argparse
import sys

import klayout.db as db


def layer_regions(layout, cell):
    regions = {}
    for index in layout.layer_indexes():
        region = db.Region(cell.begin_shapes_rec(index))
        if not region.is_empty():
            regions[str(layout.get_info(index))] = region
    return regions


def same_layout(layout, cell, other_layout, other_cell):
    mine = layer_regions(layout, cell)
    theirs = layer_regions(other_layout, other_cell)
    if mine.keys() != theirs.keys():
        return False
    return all((mine[layer] ^ theirs[layer]).is_empty() for layer in mine)


def put_partition(target, name, path):
    holder = target.cell(name)
    if holder is None:
        sys.exit(f"no cell {name} in the top's GDS")
    if not holder.is_empty():
        sys.exit(f"cell {name} already holds a layout")

    source = db.Layout()
    source.read(path)
    source_top = source.cell(name)
    if source_top is None:
        sys.exit(f"no cell {name} in {path}")
    if abs(source.dbu - target.dbu) > 1e-12:
        sys.exit(f"{path} has a database unit of {source.dbu}, the top {target.dbu}")

    # Cells that the top has already, the platform's cells and vias, are taken as they are
    # when their layouts agree. A cell of the same name with another layout is copied under a
    # new name, so that neither level's wiring changes.
    called = set(source_top.called_cells()) | {source_top.cell_index()}
    mapping = {}
    shared = 0
    renamed = []
    for index in source.each_cell_bottom_up():
        if index not in called:
            continue
        cell = source.cell(index)
        if index == source_top.cell_index():
            copy = holder
        else:
            existing = target.cell(cell.name)
            if existing is not None and same_layout(target, existing, source, cell):
                mapping[index] = existing.cell_index()
                shared += 1
                continue
            copy_name = cell.name if existing is None else f"{name}_{cell.name}"
            if existing is not None:
                renamed.append(cell.name)
            copy = target.create_cell(copy_name)
        mapping[index] = copy.cell_index()

        for layer in source.layer_indexes():
            if not cell.shapes(layer).is_empty():
                copy.shapes(target.layer(source.get_info(layer))).insert(cell.shapes(layer))
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[instance.cell_index]
            copy.insert(array)

    print(f"{name}: {len(called)} cells from {path}, {shared} shared with the top, "
          f"{len(renamed)} renamed ({' '.join(renamed) or 'none'})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--gds', required=True, help="the top's GDS, partitions empty")
    parser.add_argument('--top', required=True, help='top cell')
    parser.add_argument('--out', required=True, help='GDS to write')
    parser.add_argument('--partition', nargs=2, action='append', default=[], metavar=('NAME', 'GDS'),
                        help="a partition's cell and its own GDS")
    options = parser.parse_args()

    target = db.Layout()
    target.read(options.gds)
    for name, path in options.partition:
        put_partition(target, name, path)

    tops = [cell.name for cell in target.top_cells()]
    if tops != [options.top]:
        sys.exit(f"top cells {' '.join(tops)}, expected {options.top} alone; no GDS written")
    empty = sorted(cell.name for cell in target.each_cell() if cell.is_empty())
    print(f"{options.top}: {target.cells()} cells, empty: {' '.join(empty) or 'none'}")
    # No time stamps, so that an unchanged layout gives the same GDS, byte for byte.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    target.write(options.out, save)
    print(f"wrote {options.out}")


if __name__ == '__main__':
    main()
