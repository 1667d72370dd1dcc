#!/usr/bin/env python3
"""One netlist of the whole design from the levels' netlists, each module once."""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_io import read_text, stop  # noqa: E402

MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
LIB_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "reg", "tri"}


def split_modules(path):
    """Module name -> (text, masters it instantiates), in file order."""
    text = read_text(path)
    modules = {}
    for match in MODULE.finditer(text):
        end = text.find("endmodule", match.end())
        if end < 0:
            stop(f"{path}: module {match.group(1)} has no endmodule")
        body = text[match.start():end + len("endmodule")]
        masters = {found.group(1) for found in INSTANCE.finditer(body) if found.group(1) not in KEYWORDS}
        name = match.group(1)
        if name in modules:
            stop(f"{path} defines module {name} twice")
        modules[name] = (body, masters)
    if not modules:
        stop(f"{path} holds no module")
    return modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the leaf cells")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    # leaf cells
    cells = set()
    for lib in args.lib:
        cells.update(LIB_CELL.findall(read_text(lib)))
    if not cells:
        stop("the Liberty files name no cell")

    # modules of every netlist; a name met twice is kept once only where both texts agree
    failures = 0
    kept = {}
    origin = {}
    for path in args.netlists:
        for name, (body, masters) in split_modules(path).items():
            print(f"module {name} in {path}: {len(masters)} masters")
            if name in cells:
                print(f"FAIL  clash: module {name} in {path} has the name of a library cell")
                failures += 1
            elif name in kept:
                if kept[name][0] == body:
                    print(f"note  module {name} in {path} is the same as in {origin[name]}, kept once")
                else:
                    print(f"FAIL  clash: module {name} in {path} differs from the one in {origin[name]}")
                    failures += 1
            else:
                kept[name] = (body, masters)
                origin[name] = path

    # every master is a module of the set or a library cell, from the top down
    if args.top not in kept:
        print(f"FAIL  the top module {args.top} is in none of the netlists")
        sys.exit(1)
    order = []
    pending = [args.top]
    while pending:
        name = pending.pop(0)
        if name in order:
            continue
        order.append(name)
        for master in sorted(kept[name][1]):
            if master in kept:
                pending.append(master)
            elif master not in cells:
                print(f"FAIL  missing module: {master}, instantiated in {name}, is defined nowhere")
                failures += 1
    for name in kept:
        if name not in order:
            print(f"note  module {name} from {origin[name]} is not used below {args.top}, left out")

    if failures:
        print(f"flat netlist {args.top}: FAIL, faults: {failures}, nothing written")
        sys.exit(1)

    with open(args.out, "w") as out:
        out.write(f"// Flat netlist of {args.top}, modules {', '.join(order)}, "
                  f"written by flow/handoff/flat_netlist.py from {' '.join(args.netlists)}\n\n")
        for name in order:
            out.write(kept[name][0] + "\n\n")
    print(f"flat netlist {args.top}: PASS, {len(order)} modules in {args.out}")


if __name__ == "__main__":
    main()
