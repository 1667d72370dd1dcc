#!/usr/bin/env python3
"""Static IR drop summed over the levels, per rail"""

import argparse
import json
import re

from layout_data import CheckError, Report, run


def rail_drops(path):
    """The drop in percent of each rail in one level's sign-off report."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"{path}: {error}")
    check = report.get('checks', {}).get('ir')
    if not check or check.get('status') not in ('pass', 'fail'):
        raise CheckError(f"{path}: the ir check did not run")
    drops = {}
    for item in check.get('items', []):
        found = re.match(r'drop/(\S+)$', item.get('name', ''))
        if not found:
            continue
        value = re.match(r'\s*([0-9.]+) %', item.get('text', ''))
        if not value:
            raise CheckError(f"{path}: unparsed item {item.get('name')}: {item.get('text')}")
        drops[found.group(1)] = float(value.group(1))
    if not drops:
        raise CheckError(f"{path}: no rail drop in the ir check")
    return report.get('name', path), drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--top', required=True, help="the top's sign-off report.json")
    parser.add_argument('--partition', nargs='+', required=True, help="each partition's report.json")
    parser.add_argument('--limit', type=float, required=True, help='percent of the supply, per rail')
    options = parser.parse_args()

    top_name, top = rail_drops(options.top)
    partitions = [rail_drops(path) for path in options.partition]

    # The worst partition's drop is added to the top's worst on each rail, wherever the two lie.
    report = Report('IR drop over the levels')
    for rail in sorted(top):
        missing = [name for name, drops in partitions if rail not in drops]
        if missing:
            raise CheckError(f"rail {rail}: no drop in {', '.join(missing)}")
        name, worst = max(((name, drops[rail]) for name, drops in partitions), key=lambda pair: pair[1])
        total = top[rail] + worst
        report.item(total <= options.limit, f'sum {rail}',
                    f"{total:.2f}% ({top_name} {top[rail]:.2f}% + {name} {worst:.2f}%); at most {options.limit:g}%")
    return report.finish()


if __name__ == '__main__':
    run(main)
