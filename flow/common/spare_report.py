#!/usr/bin/env python3
"""Spare cells of a routed level: count, mix, share of the cell area and spacing."""
import argparse
import collections
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--level", required=True)
parser.add_argument("--max-share", type=float, help="fail above this share of the cell area, in percent")
args = parser.parse_args()

sizes = {}
for lef in args.lef:
    master = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))

component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
units = 1000.0
cells = []
with open(args.def_file) as layout:
    for line in layout:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = component.match(line)
        if match:
            name, master, x, y = match.groups()
            cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units))
if not cells:
    sys.exit(f"{args.def_file}: no placed component read")

unknown = sorted({master for _, master, _, _ in cells if master not in sizes})
if unknown:
    sys.exit(f"{args.def_file}: no LEF size for {', '.join(unknown[:5])}")


def area(master):
    width, height = sizes[master]
    return width * height


def kind(master):
    return re.sub(r"(x\d+p?\d*f?|xp\d+)_ASAP7_75t_\w+$", "", master)


logic = [c for c in cells if not c[1].startswith(("FILLER", "DECAP", "TAPCELL", "fakeram", "fakeregfile", "emt_"))]
spares = [c for c in logic if c[0].startswith("spare_")]
cell_area = sum(area(c[1]) for c in logic)
spare_area = sum(area(c[1]) for c in spares)

clusters = collections.defaultdict(list)
for name, master, x, y in spares:
    clusters[name.split("_")[1]].append((x, y))
centres = {key: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
           for key, points in clusters.items()}


def nearest(point, others):
    return min(math.dist(point, other) for other in others)


neighbour = sorted(nearest(centre, [c for k, c in centres.items() if k != key]) for key, centre in centres.items())
reach = sorted(nearest((x, y), centres.values()) for name, master, x, y in logic if not name.startswith("spare_"))
mix = collections.Counter(kind(c[1]) for c in spares)
used = [c for c in spares if not c[0].endswith("_tie")]


def percentile(values, fraction):
    return values[min(len(values) - 1, int(fraction * len(values)))]


share = 100.0 * spare_area / cell_area
print(f"spare cells {args.level} ({args.def_file})")
print(f"  clusters {len(centres)}, cells {len(spares)} ({len(used)} gates and flops, {len(spares) - len(used)} ties)")
print(f"  area {spare_area:.2f} um2 of {cell_area:.1f} um2 of cells, {share:.2f}%")
print("  mix " + ", ".join(f"{name} {count}" for name, count in sorted(mix.items())))
print(f"  nearest cluster to a cluster: median {percentile(neighbour, 0.5):.1f} um, largest {neighbour[-1]:.1f} um")
print(f"  nearest cluster to a logic cell: median {percentile(reach, 0.5):.1f} um, "
      f"95% within {percentile(reach, 0.95):.1f} um, farthest {reach[-1]:.1f} um")
if args.max_share is not None:
    verdict = "PASS" if share <= args.max_share else "FAIL"
    print(f"{verdict}  share {share:.2f}% against at most {args.max_share:.2f}%")
    sys.exit(0 if verdict == "PASS" else 1)
