#!/usr/bin/env python3
"""Area of the hold buffers that timing repair added, against all cell area"""

import argparse
from collections import Counter

import layout_data
from layout_data import CheckError, Report, matches


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--table', required=True, help="the level's table in checks/")
    parser.add_argument('--top', required=True, help='module or DEF design to count under')
    parser.add_argument('--lef', nargs='+', required=True, help='technology LEF first, then cells and macros')
    parser.add_argument('files', nargs='+', help='DEFs or Verilog netlists, the partitions among them')
    options = parser.parse_args()

    table = layout_data.read_table(options.table)
    limit = table.number('hold_area_max_pct')
    names = table.one('hold_buffer_names')
    buffers = table.one('buffer_masters')
    physical = table.one('physical_masters')
    macros = table.one('macro_masters')
    lef = layout_data.read_lefs(options.lef)

    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    missing = Counter()
    for name, master_name in layout_data.leaf_cells(options.files, options.top):
        if matches(master_name, physical) or matches(master_name, macros):
            continue
        master = lef.masters.get(master_name)
        if master is None:
            missing[master_name] += 1
            continue
        size = master.width * master.height
        cell_area += size
        if matches(name.rsplit('/', 1)[-1], names) and matches(master_name, buffers):
            hold_area += size
            hold_count += 1
    if missing:
        raise CheckError(f"no LEF for {dict(missing.most_common(4))}")
    if cell_area == 0:
        raise CheckError("no standard cells found")

    share = 100.0 * hold_area / cell_area
    report = Report(f"hold buffers {options.top}")
    report.item(share <= limit, 'hold buffer area',
                f"{share:.2f}% of {cell_area:.1f} um2 ({hold_count} buffers, {hold_area:.1f} um2); limit {limit:g}%")
    return report.finish()


if __name__ == '__main__':
    layout_data.run(main)
