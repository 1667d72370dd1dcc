#!/usr/bin/env python3
"""Verilog wrapper with the ports of a Liberty cell and one instance of it"""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_io import write_text  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('lib')
    parser.add_argument('--cell', required=True)
    parser.add_argument('--module', required=True)
    parser.add_argument('--out', required=True)
    options = parser.parse_args()
    with open(options.lib) as handle:
        text = handle.read()
    cell = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)' % re.escape(options.cell), text)
    if not cell:
        print(f"{options.lib}: no cell {options.cell}", file=sys.stderr)
        return 2

    # bus bits gathered by name, in the order of first appearance
    ports = {}
    for pin in re.finditer(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text[cell.end():]):
        name, direction = pin.group(1), pin.group(2)
        bit = re.fullmatch(r'(\S+)\[(\d+)\]', name)
        base, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
        entry = ports.setdefault(base, [direction, []])
        if entry[0] != direction:
            print(f"{options.lib}: bus {base} has pins of both directions", file=sys.stderr)
            return 2
        if index is not None:
            entry[1].append(index)
    if not ports:
        print(f"{options.lib}: no pins in {options.cell}", file=sys.stderr)
        return 2

    declarations = []
    for base, (direction, bits) in ports.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        declarations.append(f"  {direction} {width}{base}")
    connections = [f"    .{base}({base})" for base in ports]
    lines = [f"module {options.module} ("] + [',\n'.join(declarations)] + [");"]
    lines += [f"  {options.cell} u_{options.cell} ("] + [',\n'.join(connections)] + ["  );", "endmodule", ""]
    write_text(options.out, '\n'.join(lines),
               f"{options.out}: {options.module} with {len(ports)} ports of {options.cell}")
    return 0


if __name__ == '__main__':
    sys.exit(main())
