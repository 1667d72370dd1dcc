#!/usr/bin/env python3
"""Share of SLVT cells in a netlist or DEF, partitions expanded"""

import argparse
from collections import Counter

import layout_data
from layout_data import CheckError, Report, matches


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--table', required=True, help="the level's table in checks/")
    parser.add_argument('--top', required=True, help='module or DEF design to count under')
    parser.add_argument('files', nargs='+', help='Verilog netlists or DEFs, the partitions among them')
    options = parser.parse_args()

    table = layout_data.read_table(options.table)
    limit = table.number('slvt_max_pct')
    suffixes = {args[0]: args[1] for args in table.all('vt_suffix')}
    if 'SLVT' not in suffixes:
        raise CheckError(f"{options.table}: no 'vt_suffix SLVT' line")
    physical = table.one('physical_masters')
    macros = table.one('macro_masters')

    counts = Counter()
    unknown = Counter()
    for _, master in layout_data.leaf_cells(options.files, options.top):
        if matches(master, physical) or matches(master, macros):
            continue
        flavour = next((vt for vt, suffix in suffixes.items() if master.endswith(suffix)), None)
        if flavour is None:
            unknown[master] += 1
        else:
            counts[flavour] += 1
    if unknown:
        raise CheckError(f"masters of no threshold and no macro: {dict(unknown.most_common(4))}")
    total = sum(counts.values())
    if total == 0:
        raise CheckError("no standard cells found")

    share = 100.0 * counts['SLVT'] / total
    mix = ', '.join(f"{vt} {counts[vt]}" for vt in suffixes)
    report = Report(f"SLVT share {options.top}")
    report.item(share <= limit, 'SLVT share', f"{share:.1f}% of {total} cells ({mix}); limit {limit:g}%")
    return report.finish()


if __name__ == '__main__':
    layout_data.run(main)
