#!/usr/bin/env python3
"""Budget file of a partition from its constraints as written by the timer, one file per mode."""

import argparse
import os
import re
import sys
import tomllib

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_io import read_lines, stop  # noqa: E402

CLOCK = re.compile(r"^create_clock -name (\S+) -period (\S+) .*\[get_ports \{([^}]+)\}\]")
UNCERTAINTY = re.compile(r"^set_clock_uncertainty -(setup|hold) (\S+) (?:\[get_clocks \{)?([^ }\]]+)")
LATENCY = re.compile(r"^set_clock_latency (\S+) \[get_clocks \{([^}]+)\}\]$")
DELAY = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^}]+)\}\]( -clock_fall)? -(min|max)"
                   r"(?: -add_delay)?(?: -reference_pin \S+)? \[get_ports \{([^}]+)\}\]$")
CASE = re.compile(r"^set_case_analysis (\S+) \[get_ports \{([^}]+)\}\]$")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def read_mode(path):
    clocks, latency, delays, cases = {}, {}, {}, {}
    for line in read_lines(path):
        if match := CLOCK.match(line):
            clocks.setdefault(match[1], {})["period_ps"] = float(match[2])
            clocks[match[1]]["port"] = match[3]
        elif match := UNCERTAINTY.match(line):
            clocks.setdefault(match[3], {})[f"{match[1]}_uncertainty_ps"] = float(match[2])
        elif match := LATENCY.match(line):
            latency[match[2]] = float(match[1])
        elif match := DELAY.match(line):
            direction, value, clock, fall, side, port = match.groups()
            if fall:
                stop(f"{path}: a delay from the falling edge is not expected: {line}")
            delays.setdefault((port, direction, clock), {})[f"{side}_ps"] = float(value)
        elif match := CASE.match(line):
            cases[match[2]] = match[1]
        elif re.match(r"^set_(input|output)_delay|^set_clock_latency|^create_clock", line):
            stop(f"{path}: line not understood: {line}")
    if not clocks or not delays:
        stop(f"{path} holds no clock or no port delay")
    return clocks, latency, delays, cases


def bit_ranges(bits):
    bits = sorted(bits, reverse=True)
    ranges, start = [], bits[0]
    for previous, bit in zip(bits, bits[1:] + [None]):
        if bit != previous - 1:
            ranges.append(f"{start}:{previous}" if start != previous else f"{start}")
            start = bit
    return "[" + ",".join(ranges) + "]"


def number(value):
    return f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True)
    parser.add_argument("--table", required=True, help="the top's check table with the latency budgets")
    parser.add_argument("--limits", required=True, help="the partition's limits file with its IR share")
    parser.add_argument("--source", required=True, help="the partition's SDC, for the header")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--mode", nargs=2, action="append", metavar=("MODE", "SDC"), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # latency budget and tolerance of the partition at the top
    budgets, tolerance = {}, None
    for line in open(args.table):
        words = line.split("#")[0].split()
        if words[:1] == ["partition_latency"] and len(words) == 3:
            budgets[words[1]] = float(words[2])
        elif words[:1] == ["partition_latency_tolerance"] and len(words) == 2:
            tolerance = float(words[1])
    if args.partition not in budgets or tolerance is None:
        stop(f"{args.table} gives no latency budget or tolerance for {args.partition}")

    with open(args.limits, "rb") as handle:
        ir_share = tomllib.load(handle).get("limits", {}).get("ir_drop_pct")
    if ir_share is None:
        stop(f"{args.limits} sets no ir_drop_pct")

    modes = [mode for mode, _ in args.mode]
    clocks, ports, failures = {}, {}, 0
    for mode, path in args.mode:
        mode_clocks, latency, delays, cases = read_mode(path)
        for name, settings in mode_clocks.items():
            clocks.setdefault(name, {"port": settings["port"], "latency": latency.get(name)})[mode] = settings
            if latency.get(name) != budgets[args.partition]:
                print(f"FAIL  latency: {path} puts {name} at {latency.get(name)} ps before the tree, "
                      f"and {args.table} budgets {budgets[args.partition]} ps")
                failures += 1
        for (port, direction, clock), values in delays.items():
            if set(values) != {"min_ps", "max_ps"}:
                stop(f"{path}: {direction} {port} on {clock} lacks a -min or -max delay")
            if port in cases:
                values["case"] = cases[port]
            match = BIT.match(port)
            base, bit = (match[1], int(match[2])) if match else (port, None)
            ports.setdefault((base, direction, clock), {}).setdefault(bit, {})[mode] = values

    # buses with the same budget on every bit take one entry
    entries = []
    for (base, direction, clock), bits in sorted(ports.items()):
        groups = {}
        for bit, per_mode in bits.items():
            key = tuple((mode, tuple(sorted(per_mode.get(mode, {}).items()))) for mode in modes)
            groups.setdefault(key, []).append(bit)
        for key, members in groups.items():
            bit_text = "" if members == [None] else bit_ranges(members)
            entries.append((base, bit_text, direction, clock, dict(key)))

    lines = [
        f"# Timing and IR budgets of the {args.partition} partition, as it was closed",
        f"# Generated by make handoff (flow/handoff/budget.py) at commit {args.commit} from",
        f"# {args.source}, {args.table} and {args.limits}.",
        "#",
        "# Times are in ps. A port's delays are the time that the outside of the partition takes,",
        "# counted from the clock's mean arrival at the partition's own registers. Before the clock",
        "# tree is built that arrival is the latency budget. In the routed partition it is the",
        "# register clock pin nearest the mean, at each corner.",
        "#   input  max_ps: latest arrival of the data at the pin (setup); the inside keeps the rest",
        "#                  of the period, less the uncertainty",
        "#   input  min_ps: earliest change of the data at the pin after the edge (hold)",
        "#   output max_ps: time that the outside needs before the next edge (setup)",
        "#   output min_ps: the output holds its value until -min_ps after the edge (hold)",
        "#   case: the value that the mode holds on the pin",
        "",
        f'partition = "{args.partition}"',
        f'commit = "{args.commit}"',
        "",
        "[power]",
        "# share of each rail's static IR drop, out of 3% for the levels together",
        f"ir_drop_pct = {ir_share}",
    ]
    for name, settings in sorted(clocks.items()):
        lines += ["", f"[clock.{name}]", f'port = "{settings["port"]}"',
                  f"latency_budget_ps = {number(settings['latency'])}",
                  f"latency_tolerance_ps = {number(tolerance)}",
                  'reference = "mean arrival at the partition\'s registers"']
        for mode in modes:
            if mode in settings:
                values = settings[mode]
                lines.append(f"{mode} = {{ period_ps = {number(values['period_ps'])}, "
                             f"setup_uncertainty_ps = {number(values['setup_uncertainty_ps'])}, "
                             f"hold_uncertainty_ps = {number(values['hold_uncertainty_ps'])} }}")
    for base, bit_text, direction, clock, per_mode in entries:
        lines += ["", "[[port]]", f'name = "{base}"']
        if bit_text:
            lines.append(f'bits = "{bit_text}"')
        lines += [f'direction = "{direction}"', f'clock = "{clock}"']
        for mode in modes:
            values = dict(per_mode[mode])
            if not values:
                continue
            fields = [f"max_ps = {number(values['max_ps'])}", f"min_ps = {number(values['min_ps'])}"]
            if "case" in values:
                fields.append(f"case = {values['case']}")
            lines.append(f"{mode} = {{ {', '.join(fields)} }}")

    text = "\n".join(lines) + "\n"
    tomllib.loads(text)
    if failures:
        print(f"budget {args.partition}: FAIL, nothing written")
        sys.exit(1)
    with open(args.out, "w") as out:
        out.write(text)
    print(f"budget {args.partition}: {len(entries)} port entries, {len(clocks)} clocks, in {args.out}")


if __name__ == "__main__":
    main()
