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

# Both sides write an arrival to 0.001 ps, each from its own session of the timer.
REFERENCE_TOLERANCE = 0.05


def slack(text, path, line):
    """A slack in ps, or None where the port has no timed path."""
    if text == "untimed":
        return None
    try:
        value = float(text)
    except ValueError:
        stop(f"{path}: slack not understood: {line}")
    return None if math.isinf(value) else value


def read_figures(path, references=None):
    """FIGURE, PORT and REF lines of flat_agree.tcl: {check: figures}, {port: (setup, hold)}, and
    {pin: (early, late)} in references where that is given."""
    figures, ports = {}, {}
    for line in read_lines(path):
        words = line.split()
        if words[:1] == ["FIGURE"] and len(words) == 8:
            figures[words[1]] = {"worst": float(words[3]), "total": float(words[5]), "failing": int(words[7])}
        elif words[:1] == ["PORT"] and len(words) == 5:
            ports[words[1]] = tuple(slack(value, path, line) for value in words[3:5])
        elif words[:1] == ["REF"] and len(words) == 4:
            if references is not None:
                late, early = (slack(value, path, line) for value in words[2:4])
                references[words[1]] = (early, late)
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


def sdc_arrivals(path, corner):
    """{clock: (register, early, late)} of one corner from the arrival table of the chip's constraints."""
    found, inside, current = {}, False, None
    for line in read_lines(path):
        if line.startswith("set ::emt_top_arrivals {"):
            inside = True
        elif inside and line == "}":
            break
        elif inside and (match := re.match(r"^    (\S+) \{$", line)):
            current = match[1]
        elif inside and line == "    }":
            current = None
        elif inside and current and (match := re.match(r"^        (\S+) \{(-?[\d.]+) (-?[\d.]+) \{?([^{}\s]+)\}?\}$",
                                                         line)):
            if current == corner:
                found[match[1]] = (match[4], float(match[2]), float(match[3]))
        elif inside:
            stop(f"{path}: arrival line not understood: {line}")
    if not found:
        stop(f"{path} gives no arrival at {corner}")
    return found


def same_reference(sdc, corner, references):
    """Faults where the chip's constraints and flat timing count a clock's ports from different
    registers, or from the same register at different times."""
    faults = 0
    counted = sdc_arrivals(sdc, corner)
    for clock, (register, early, late) in sorted(counted.items()):
        if register not in references:
            print(f"FAIL  reference of {clock}: the view's constraints count from {register}, "
                  f"flat timing from {', '.join(sorted(references)) or 'no register'}")
            faults += 1
            continue
        flat_early, flat_late = references[register]
        if abs(early - flat_early) > REFERENCE_TOLERANCE or abs(late - flat_late) > REFERENCE_TOLERANCE:
            print(f"FAIL  reference of {clock}: {register} at {early:.3f} / {late:.3f} ps (early / late) in the "
                  f"view's constraints, {flat_early:.3f} / {flat_late:.3f} ps flat")
            faults += 1
            continue
        print(f"reference of {clock} at {corner}: {register}, {early:.1f} / {late:.1f} ps early / late, on both sides")
    for register in sorted(set(references) - {entry[0] for entry in counted.values()}):
        print(f"FAIL  reference {register}: flat timing counts from it, the view's constraints do not")
        faults += 1
    return faults


def span(values):
    return f"{min(values):+.1f} to {max(values):+.1f}" if values else "-"


def worst(values):
    return f"{min(values):.1f}" if values else "untimed"


def view(args):
    references = {}
    _, flat_ports = read_figures(args.flat, references)
    view_ports = read_view(args.view)
    clocks = clock_ports(args.sdc)
    if not flat_ports:
        stop(f"{args.flat} holds no port slack")
    failures = same_reference(args.sdc, args.corner, references) if args.corner else 0
    for name in sorted(set(flat_ports) - set(view_ports) - clocks):
        print(f"FAIL  port {name}: in no group of the view's run")
        failures += 1

    # A positive difference is slack that the view shows and flat timing does not. Both sides count
    # from one register per clock, so a difference is the view's own, and any beyond the tolerance
    # fails, pessimistic or optimistic.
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
            if abs(difference) > args.tolerance:
                print(f"FAIL  port {name}: {check} {difference:+.1f} ps "
                      f"{'optimistic' if difference > 0 else 'pessimistic'} in the view "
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
            f"{len(view_ports)} ports, faults: {failures} (tolerance {args.tolerance:g} ps either way)")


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
    against_view.add_argument("--corner", help="the corner whose references of the chip's constraints "
                              "must be flat timing's")
    against_view.add_argument("--label", required=True)
    against_view.add_argument("--out")
    args = parser.parse_args()
    flat(args) if args.command == "flat" else view(args)


if __name__ == "__main__":
    main()
