#!/usr/bin/env python3
"""The top's port slacks with one port moved, as a bad input of the comparison with flat timing"""

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare import CHECKS, read_figures, read_view  # noqa: E402
from handoff_io import read_lines, stop  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, help="flat_agree.tcl's figures")
    parser.add_argument("--view", required=True, help="port_slack.tcl's port file")
    parser.add_argument("--by", type=float, required=True, help="ps added to one slack")
    parser.add_argument("--tolerance", type=float, required=True, help="the comparison's, in ps either way")
    parser.add_argument("--out", required=True)
    parser.add_argument("--port-out", required=True, help="file that takes the moved port's name")
    args = parser.parse_args()

    # Among the ports within the tolerance, the one that a move in this direction is least likely
    # to take beyond it: the most pessimistic for a move to more slack, the most optimistic for one
    # to less. A port already beyond the tolerance fails without the move.
    _, flat_ports = read_figures(args.flat)
    candidates = []
    for name, (group, *slacks) in read_view(args.view).items():
        for index, check in enumerate(CHECKS):
            mine, theirs = slacks[index], flat_ports.get(name, (None, None))[index]
            if mine is not None and theirs is not None and abs(mine - theirs) <= args.tolerance:
                candidates.append((mine - theirs, name, index, check))
    if not candidates:
        stop(f"{args.view}: no port has slack on both sides within {args.tolerance:g} ps")
    difference, port, index, check = (min if args.by > 0 else max)(candidates)

    lines = []
    for line in read_lines(args.view):
        words = line.split()
        if words[:2] == ["PORT", port]:
            words[4 + index] = f"{float(words[4 + index]) + args.by:.3f}"
            line = " ".join(words)
        lines.append(line)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.port_out, "w") as handle:
        handle.write(port + "\n")
    print(f"{port} {check}: view-flat {difference:+.1f} ps, moved by {args.by:+g} to {difference + args.by:+.1f} ps")


if __name__ == "__main__":
    main()
