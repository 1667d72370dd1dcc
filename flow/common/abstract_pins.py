#!/usr/bin/env python3
"""Make a partition abstract's obstructions whole, with room at each signal pin"""

# The abstract writer covers the partition's own shapes and leaves open what it finds free,
# above all the 0.5 um ring at the edge that the partition keeps clear of its own wiring but
# for the pins' wires. The level above then routed in that ring, beside wires and vias that the
# abstract does not show. Every metal layer that the partition routes on (M1 to M6) is therefore
# obstructed over the whole outline, except for a small pocket round each signal pin, and the
# obstructions carry the layer's minimum width as their design-rule width, so that the router
# keeps the minimum spacing from them (as wide metal they would want 72 nm on M4 to M6). A
# pin's inner end is a line end to the level above, whose end-of-line keep-out reaches 48 nm
# forward: the pocket reaches 60 nm past the pin's ends. Along its sides it reaches the
# layer's spacing and the keep-out's side reach (24.25 nm on M4 and M5, 32.25 nm on M6), plus
# 2 nm, and no more, since the partition's own wires may pass a pin at its minimum spacing
# inside the ring: a pocket that reached over one let the top run a wire against it, 20 nm
# from its end. Inside the partition the pin's own wire runs on through the pocket.
# The partition's supply rails and straps, and their vias, run up to 23 nm past its outline
# (a rail is centred on the outline's edge), and the top's router, which sees only the outline,
# put a V4 via 32 nm from one of them: the obstructions reach 30 nm past the outline too, but
# for the pockets, which reach past the pins' outer ends.
# Supply pins stay under the obstruction, as the writer leaves them; the level above reaches
# them from M7.

import argparse
import re
import sys

# the metal layers that a partition routes on
METALS = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6']
SIDE_CLEARANCE = {'M1': 0.02, 'M2': 0.02, 'M3': 0.02, 'M4': 0.026, 'M5': 0.026, 'M6': 0.034}
END_CLEARANCE = 0.06
# how far the obstructions reach past the outline
EDGE_GROWTH = 0.03
# each metal's minimum width, the obstructions' design-rule width
MIN_WIDTH = {'M1': 0.018, 'M2': 0.018, 'M3': 0.018, 'M4': 0.024, 'M5': 0.024, 'M6': 0.032}
# Strips narrower than a wire that stay between the pockets of neighbouring pins are kept, so
# that the level above does not run wires between the pins inside the outline.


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


def pocketed(outline, pins, side_clearance):
    """The outline less a pocket round each pin on one layer, and the number of pins cut."""
    parts = [outline]
    cut_count = 0
    for pin in pins:
        if pin[2] - pin[0] >= pin[3] - pin[1]:
            grow_x, grow_y = END_CLEARANCE, side_clearance
        else:
            grow_x, grow_y = side_clearance, END_CLEARANCE
        cut = (pin[0] - grow_x, pin[1] - grow_y, pin[2] + grow_x, pin[3] + grow_y)
        split = []
        for part in parts:
            split.extend(subtract(part, cut))
        if split != parts:
            cut_count += 1
        parts = split
    return parts, cut_count


def obs_section(indent, order, kept, min_width):
    """A LEF OBS section of the kept rectangles, layer by layer."""
    lines = [f"{indent}OBS"]
    for layer in order:
        if layer in min_width:
            lines.append(f"{indent}  LAYER {layer} DESIGNRULEWIDTH {min_width[layer]} ;")
        else:
            lines.append(f"{indent}  LAYER {layer} ;")
        for rect in kept[layer]:
            lines.append(f"{indent}    RECT {rect[0]:.4f} {rect[1]:.4f} {rect[2]:.4f} {rect[3]:.4f} ;")
    lines.append(f"{indent}END")
    return '\n'.join(lines)


def signal_pins(text):
    """{layer: [rect]} of the shapes of every pin that is not a supply."""
    pins = {}
    for pin in re.finditer(r'^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$', text, re.S | re.M):
        if re.search(r'USE (POWER|GROUND)', pin.group(2)):
            continue
        for layer, rect in layer_rects(pin.group(2)):
            pins.setdefault(layer, []).append(rect)
    return pins


def grown_outline(text, growth):
    """The macro's SIZE grown by growth on every side, or None."""
    size = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', text, re.M)
    if not size:
        return None
    return (-growth, -growth, float(size.group(1)) + growth, float(size.group(2)) + growth)


def closed_obstructions(text, metals, side_clearance, outline, pins, dropped=()):
    """The OBS section's match and its rectangles by layer, in order, with each metal closed
    over the outline but for the pins' pockets, and the number of pins cut."""
    found = re.search(r'^(\s*)OBS\n(.*?)^\s*END\s*$', text, re.S | re.M)
    if not found:
        return None, {}, [], 0
    kept = {}
    order = []
    for layer, rect in layer_rects(found.group(2)):
        if layer in dropped:
            continue
        if layer not in kept:
            kept[layer] = []
            order.append(layer)
        if layer not in metals:
            kept[layer].append(rect)
    cut_count = 0
    for layer in metals:
        if layer not in kept:
            kept[layer] = []
            order.append(layer)
        kept[layer], cuts = pocketed(outline, pins.get(layer, []), side_clearance[layer])
        cut_count += cuts
    return found, kept, order, cut_count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('lef')
    options = parser.parse_args()
    with open(options.lef) as handle:
        text = handle.read()

    pins = signal_pins(text)
    if not pins:
        print(f"{options.lef}: no signal pin found", file=sys.stderr)
        return 2
    outline = grown_outline(text, EDGE_GROWTH)
    if not outline:
        print(f"{options.lef}: no SIZE", file=sys.stderr)
        return 2
    found, kept, order, cut_count = closed_obstructions(text, METALS, SIDE_CLEARANCE, outline, pins)
    if not found:
        print(f"{options.lef}: no OBS section", file=sys.stderr)
        return 2
    text = text[:found.start()] + obs_section(found.group(1), order, kept, MIN_WIDTH) + '\n' + text[found.end():]
    with open(options.lef, 'w') as handle:
        handle.write(text)
    print(f"{options.lef}: M1 to M6 obstructed over the outline but for pockets at "
          f"{sum(len(r) for r in pins.values())} signal pin shapes ({cut_count} cuts), "
          f"{sum(len(kept[layer]) for layer in METALS)} rectangles")
    return 0


if __name__ == '__main__':
    sys.exit(main())
