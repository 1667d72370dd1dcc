#!/usr/bin/env python3
"""Timing of the hand-off set against the flat check's report, and the top's timing view against flat timing"""

import argparse
import math
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_io import read_lines, stop, verdict  # noqa: E402

CHECKS = ("setup", "hold")


def slack(text, path, line):
    """A slack in ps, or None where the port has no timed path."""
    if text == "untimed":
        return None
    try:
        value = float(text)
    except ValueError:
        stop(f"{path}: slack not understood: {line}")
    return None if math.isinf(value) else value


def read_figures(path):
    """FIGURE and PORT lines of flat_agree.tcl: {check: figures}, {port: (setup, hold)}."""
    figures, ports = {}, {}
    for line in read_lines(path):
        words = line.split()
        if words[:1] == ["FIGURE"] and len(words) == 8:
            figures[words[1]] = {"worst": float(words[3]), "total": float(words[5]), "failing": int(words[7])}
        elif words[:1] == ["PORT"] and len(words) == 5:
            ports[words[1]] = tuple(slack(value, path, line) for value in words[3:5])
        elif words[:1] == ["REF"] and len(words) == 4:
            continue
        elif words:
            stop(f"{path}: line not understood: {line}")
    return figures, ports


def flat(args):
    figures, _ = read_figures(args.figures)
    reference = {}
    for line in read_lines(args.reference):
        match = re.match(r"^(setup|hold)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\d+)$", line)
        if match:
            reference[match[1]] = {"worst": float(match[2]), "total": float(match[3]), "failing": int(match[4])}
    for check in CHECKS:
        if check not in reference:
            stop(f"{args.reference} has no {check} line")
        if check not in figures:
            stop(f"{args.figures} has no {check} figure")

    # The flat check prints 0.1 ps, so a figure agrees when it rounds to the same tenth.
    differences = 0
    print(f"{'check':6} {'figure':8} {'hand-off':>10} {'check-flat':>11}")
    for check in CHECKS:
        for figure in ("worst", "total", "failing"):
            mine, theirs = figures[check][figure], reference[check][figure]
            same = mine == theirs if figure == "failing" else abs(mine - theirs) <= 0.05 + 1e-9
            shown = [f"{value:>10d}" if figure == "failing" else f"{value:>10.1f}" for value in (mine, theirs)]
            print(f"{check:6} {figure:8} {shown[0]} {shown[1]:>11}  {'same' if same else 'DIFFERS'}")
            differences += not same
    verdict(differences, f"flat {args.label}", f"{differences} figures differ from {args.reference}")


def read_view(path):
    """PORT lines of port_slack.tcl: {port: (group, setup, hold)}, in group order."""
    ports = {}
    for line in read_lines(path):
        words = line.split()
        if words[:1] == ["PORT"] and len(words) == 6:
            ports[words[1]] = (words[2], *(slack(value, path, line) for value in words[4:6]))
        elif words:
            stop(f"{path}: line not understood: {line}")
    if not ports:
        stop(f"{path} holds no port")
    return ports


def clock_ports(path):
    found = set()
    for line in read_lines(path):
        match = re.match(r"^create_clock .*\[get_ports \{?([^ }\]]+)\}?\]$", line)
        if match:
            found.add(match[1])
    if not found:
        stop(f"{path} creates no clock on a port")
    return found


def span(values):
    return f"{min(values):+.1f} to {max(values):+.1f}" if values else "-"


def worst(values):
    return f"{min(values):.1f}" if values else "untimed"


def view(args):
    _, flat_ports = read_figures(args.flat)
    view_ports = read_view(args.view)
    clocks = clock_ports(args.sdc)
    if not flat_ports:
        stop(f"{args.flat} holds no port slack")
    failures = 0
    for name in sorted(set(flat_ports) - set(view_ports) - clocks):
        print(f"FAIL  port {name}: in no group of the view's run")
        failures += 1

    # A positive difference is slack that the view shows and flat timing does not.
    groups = {}
    lines = [f"{'port':24} {'group':14} {'check':6} {'view':>10} {'flat':>10} {'view-flat':>10}"]
    for name, (group, *view_slacks) in view_ports.items():
        if name not in flat_ports:
            stop(f"port {name}: no slack in {args.flat}")
        entry = groups.setdefault(group, {"ports": 0, **{check: ([], [], []) for check in CHECKS}})
        entry["ports"] += 1
        for index, check in enumerate(CHECKS):
            mine, theirs = view_slacks[index], flat_ports[name][index]
            expected = f"{group}:{check}" in args.untimed
            if mine is None and expected:
                lines.append(f"{name:24} {group:14} {check:6} {'untimed':>10} {str(theirs):>10} {'-':>10}")
                if theirs is not None:
                    entry[check][1].append(theirs)
                continue
            for side, value in enumerate((mine, theirs)):
                if value is not None:
                    entry[check][side].append(value)
            if mine is None or theirs is None:
                print(f"FAIL  port {name}: no {check} slack {'through the view' if mine is None else 'flat'}")
                failures += 1
                continue
            difference = mine - theirs
            entry[check][2].append(difference)
            lines.append(f"{name:24} {group:14} {check:6} {mine:10.1f} {theirs:10.1f} {difference:+10.1f}")
            if difference > args.tolerance:
                print(f"FAIL  port {name}: {check} {difference:+.1f} ps optimistic in the view "
                      f"({mine:.1f} against {theirs:.1f} ps flat)")
                failures += 1

    table = [f"{'group':14} {'ports':>5}  {'setup view-flat':>17}  {'hold view-flat':>17}  "
             f"{'setup view/flat':>17}  {'hold view/flat':>17}"]
    for group, entry in groups.items():
        table.append(f"{group:14} {entry['ports']:5d}  {span(entry['setup'][2]):>17}  {span(entry['hold'][2]):>17}  "
                     + "  ".join(f"{worst(entry[check][0]) + ' / ' + worst(entry[check][1]):>17}"
                                 for check in CHECKS))
    print("\n".join(table))
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(table + [""] + lines) + "\n")
    verdict(failures, f"timing view {args.label}",
            f"{len(view_ports)} ports, faults: {failures} (tolerance {args.tolerance:g} ps optimistic)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    against_flat = commands.add_parser("flat")
    against_flat.add_argument("--figures", required=True)
    against_flat.add_argument("--reference", required=True, help="check-flat's report")
    against_flat.add_argument("--label", required=True)
    against_view = commands.add_parser("view")
    against_view.add_argument("--flat", required=True, help="flat_agree.tcl's figures")
    against_view.add_argument("--view", required=True, help="port_slack.tcl's port file")
    against_view.add_argument("--sdc", required=True, help="the chip's constraints, for the clock ports")
    against_view.add_argument("--untimed", nargs="*", default=[], help="GROUP:CHECK that the view leaves out")
    against_view.add_argument("--tolerance", type=float, required=True)
    against_view.add_argument("--label", required=True)
    against_view.add_argument("--out")
    args = parser.parse_args()
    flat(args) if args.command == "flat" else view(args)


if __name__ == "__main__":
    main()
