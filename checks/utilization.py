#!/usr/bin/env python3
"""Utilization of one partition: standard cells over the core less the SRAMs"""

import argparse

import layout_data
from layout_data import CheckError, Report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--table', required=True, help="the partition's table in checks/")
    parser.add_argument('--def', dest='def_file', required=True, help='placed or routed DEF')
    parser.add_argument('--lef', nargs='+', required=True, help='technology LEF first, then cells and macros')
    options = parser.parse_args()

    table = layout_data.read_table(options.table)
    if not table.has('utilization'):
        raise CheckError(f"{options.table}: no utilization target, so this is no partition")
    target, band = table.number('utilization', 0), table.number('utilization', 1)
    lef = layout_data.read_lefs(options.lef)
    design = layout_data.read_def(options.def_file)
    level = table.one('level')[0]
    if design.name != level:
        raise CheckError(f"{options.def_file} holds {design.name}, the table is for {level}")

    core = layout_data.core_box(design, lef)
    figures = layout_data.utilization(design, lef, core, table.one('fill_masters'))
    report = Report(f"utilization {level}")
    report.item(abs(figures['percent'] - target) <= band, 'utilization',
                layout_data.describe(figures) + f"; target {target:g}% +-{band:g}")
    return report.finish()


if __name__ == '__main__':
    layout_data.run(main)
