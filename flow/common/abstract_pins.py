#!/usr/bin/env python3
"""Clear a partition abstract's obstructions off its signal pins"""

# The abstract writer keeps each pin's own metal, and the wires that leave it, as obstructions
# too, and merges those of neighbouring pins, so the level above can reach no pin without a
# short. Every obstruction is cut back from each pin on its layer: along the pin's sides by more
# than the side reach of the end-of-line keep-out rules of M4 to M6 (32.25 nm at most), and past
# the pin's ends by more than their forward reach (48 nm), since a pin's inner end is a line end
# to the level above. Inside the partition the pin's own wire fills that room.

import argparse
import re
import sys

SIDE_CLEARANCE = 0.04
END_CLEARANCE = 0.06
# Pieces narrower than any metal's minimum width that a cut leaves are growth between pins.
SLIVER = 0.018


def subtract(rect, cut):
    """The parts of rect outside cut, as up to four rectangles."""
    x1, y1, x2, y2 = rect
    c1, d1, c2, d2 = cut
    if c1 >= x2 or c2 <= x1 or d1 >= y2 or d2 <= y1:
        return [rect]
    parts = []
    if d1 > y1:
        parts.append((x1, y1, x2, d1))
    if d2 < y2:
        parts.append((x1, d2, x2, y2))
    low, high = max(y1, d1), min(y2, d2)
    if c1 > x1:
        parts.append((x1, low, c1, high))
    if c2 < x2:
        parts.append((c2, low, x2, high))
    return [part for part in parts if part[2] > part[0] and part[3] > part[1]]


def layer_rects(text):
    """(layer, rect) of every RECT in a LEF section, in order."""
    found = []
    layer = None
    for line in text.split('\n'):
        words = line.split()
        if not words:
            continue
        if words[0] == 'LAYER':
            layer = words[1]
        elif words[0] == 'RECT':
            found.append((layer, tuple(float(value) for value in words[1:5])))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('lef')
    options = parser.parse_args()
    with open(options.lef) as handle:
        text = handle.read()

    pins = {}
    for pin in re.finditer(r'^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$', text, re.S | re.M):
        if re.search(r'USE (POWER|GROUND)', pin.group(2)):
            continue
        for layer, rect in layer_rects(pin.group(2)):
            pins.setdefault(layer, []).append(rect)
    if not pins:
        print(f"{options.lef}: no signal pin found", file=sys.stderr)
        return 2

    found = re.search(r'^(\s*)OBS\n(.*?)^\s*END\s*$', text, re.S | re.M)
    if not found:
        print(f"{options.lef}: no OBS section", file=sys.stderr)
        return 2
    indent = found.group(1)
    kept = {}
    order = []
    cut_count = 0
    for layer, rect in layer_rects(found.group(2)):
        if layer not in kept:
            kept[layer] = []
            order.append(layer)
        parts = [rect]
        for pin in pins.get(layer, []):
            if pin[2] - pin[0] >= pin[3] - pin[1]:
                grow_x, grow_y = END_CLEARANCE, SIDE_CLEARANCE
            else:
                grow_x, grow_y = SIDE_CLEARANCE, END_CLEARANCE
            cut = (pin[0] - grow_x, pin[1] - grow_y, pin[2] + grow_x, pin[3] + grow_y)
            split = []
            for part in parts:
                split.extend(subtract(part, cut))
            if split != parts:
                cut_count += 1
                split = [part for part in split if min(part[2] - part[0], part[3] - part[1]) >= SLIVER]
            parts = split
        kept[layer].extend(parts)

    lines = [f"{indent}OBS"]
    for layer in order:
        lines.append(f"{indent}  LAYER {layer} ;")
        for rect in kept[layer]:
            lines.append(f"{indent}    RECT {rect[0]:.4f} {rect[1]:.4f} {rect[2]:.4f} {rect[3]:.4f} ;")
    lines.append(f"{indent}END")
    text = text[:found.start()] + '\n'.join(lines) + '\n' + text[found.end():]
    with open(options.lef, 'w') as handle:
        handle.write(text)
    print(f"{options.lef}: obstructions cut back from {sum(len(r) for r in pins.values())} pin shapes "
          f"({cut_count} cuts)")
    return 0


if __name__ == '__main__':
    sys.exit(main())
