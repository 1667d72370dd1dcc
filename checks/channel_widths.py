#!/usr/bin/env python3
"""Widths of the channels between neighbouring partitions in the top's DEF"""

import argparse

import layout_data
from layout_data import CheckError, Report, matches, plain, master_of, component_box


def channels(boxes):
    """Gaps between partitions that face each other with nothing between them."""
    found = []
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            for axis in (0, 1):
                other = 1 - axis
                low = max(a[other], b[other])
                high = min(a[other + 2], b[other + 2])
                if high <= low:
                    continue
                west, east = (a, b) if a[axis] < b[axis] else (b, a)
                gap = east[axis] - west[axis + 2]
                if gap < 0:
                    continue
                span = [0, 0, 0, 0]
                span[axis], span[axis + 2] = west[axis + 2], east[axis]
                span[other], span[other + 2] = low, high
                between = [name for name, box in boxes.items() if name not in (first, second)
                           and box[axis] < span[axis + 2] and span[axis] < box[axis + 2]
                           and box[other] < span[other + 2] and span[other] < box[other + 2]]
                if not between:
                    found.append((first, second, 'east-west' if axis == 0 else 'north-south', gap))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--table', required=True, help="the top's table in checks/")
    parser.add_argument('--def', dest='def_file', required=True, help="the top's placed or routed DEF")
    parser.add_argument('--lef', nargs='+', required=True, help="technology LEF first, then the partitions' abstracts")
    options = parser.parse_args()

    table = layout_data.read_table(options.table)
    limit = table.number('channel_max')
    partitions = table.one('partition_masters')
    lef = layout_data.read_lefs(options.lef)
    design = layout_data.read_def(options.def_file)

    boxes = {}
    for component in design.components.values():
        if matches(component.master, partitions):
            if component.status not in ('PLACED', 'FIXED', 'COVER'):
                raise CheckError(f"partition {plain(component.name)} is not placed")
            boxes[plain(component.name)] = component_box(component, master_of(component, lef))
    if len(boxes) < 2:
        raise CheckError(f"{options.def_file}: {len(boxes)} partitions of {' '.join(partitions)}, so no channel")

    report = Report(f"channels {design.name}")
    found = channels(boxes)
    if not found:
        raise CheckError("no two partitions face each other")
    for first, second, direction, gap in sorted(found, key=lambda item: (item[0], item[1])):
        report.item(gap <= limit, f"channel {first} {second}", f"{gap:.3f} um {direction}; limit {limit:g} um")
    return report.finish()


if __name__ == '__main__':
    layout_data.run(main)
