#!/usr/bin/env python3
"""Compare the top's abstract with its routed DEF: outline, pins, sides, layers, shapes and supply straps"""

import argparse
import re
import sys

METALS = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7']
MESH_LAYERS = ['M8', 'M9']
# shapes agree to half a database unit
TOLERANCE = 0.0005

# DEF orientations as maps of a point
ORIENT = {
    'N': lambda x, y: (x, y), 'S': lambda x, y: (-x, -y), 'W': lambda x, y: (-y, x), 'E': lambda x, y: (y, -x),
    'FN': lambda x, y: (-x, y), 'FS': lambda x, y: (x, -y), 'FW': lambda x, y: (y, x), 'FE': lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


def read_def(path):
    """Outline, {pin: (direction, use, [(layer, rect)])} and {net: {layer: [rect]}} of the mesh, in um."""
    units = None
    die = None
    pins = {}
    straps = {}
    section = None
    block = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
                    units = float(words[3])
                elif words[0] == 'DIEAREA':
                    values = [int(value) for value in re.findall(r'-?\d+', line)]
                    die = tuple(value / units for value in values[:4])
                elif words[0] in ('PINS', 'SPECIALNETS'):
                    section = words[0]
                continue
            if words[0] == 'END' and words[1:] == [section]:
                if section == 'SPECIALNETS':
                    break
                section = None
                continue
            if section == 'PINS':
                block.append(line)
                if line.rstrip().endswith(';'):
                    add_pin(''.join(block), units, pins)
                    block = []
            else:
                if words[0] == '-':
                    net = words[1]
                found = re.search(r'(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)', line)
                if found and found.group(1) in MESH_LAYERS:
                    width = int(found.group(2))
                    x1, y1 = int(found.group(3)), int(found.group(4))
                    x2 = x1 if found.group(5) == '*' else int(found.group(5))
                    y2 = y1 if found.group(6) == '*' else int(found.group(6))
                    # special wires end flush with their points
                    if x1 == x2:
                        rect = (x1 - width / 2, min(y1, y2), x1 + width / 2, max(y1, y2))
                    else:
                        rect = (min(x1, x2), y1 - width / 2, max(x1, x2), y1 + width / 2)
                    straps.setdefault(net, {}).setdefault(found.group(1), []).append(
                        tuple(value / units for value in rect))
    if units is None or die is None:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    if not pins:
        raise Unreadable(f"{path}: no PINS")
    return die, pins, straps


def add_pin(text, units, pins):
    head = re.match(r'\s*- (\S+) \+ NET \S+', text)
    if not head:
        raise Unreadable(f"pin not understood: {text.strip()[:80]}")
    name = head.group(1)
    direction = re.search(r'\+ DIRECTION (\S+)', text)
    use = re.search(r'\+ USE (\S+)', text)
    place = re.search(r'\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)', text)
    shapes = []
    if place:
        x0, y0, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        if orient not in ORIENT:
            raise Unreadable(f"pin {name}: orientation {orient}")
        for layer, *values in re.findall(r'\+ LAYER (\S+)(?: \S+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text):
            a = ORIENT[orient](int(values[0]), int(values[1]))
            b = ORIENT[orient](int(values[2]), int(values[3]))
            rect = (min(a[0], b[0]) + x0, min(a[1], b[1]) + y0, max(a[0], b[0]) + x0, max(a[1], b[1]) + y0)
            shapes.append((layer, tuple(value / units for value in rect)))
    pins[name] = (direction.group(1) if direction else None, use.group(1) if use else 'SIGNAL', shapes)


def read_lef(path):
    """SIZE, CLASS, ORIGIN, {pin: (direction, use, [(layer, rect)])} and {layer: [rect]} of OBS."""
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r'^MACRO (\S+)\n(.*?)^END \1\s*$', text, re.S | re.M)
    if not macro:
        raise Unreadable(f"{path}: no MACRO")
    body = macro.group(2)
    size = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', body, re.M)
    kind = re.search(r'^\s*CLASS\s+(\S+)', body, re.M)
    origin = re.search(r'^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;', body, re.M)
    pins = {}
    for pin in re.finditer(r'^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$', body, re.S | re.M):
        direction = re.search(r'DIRECTION (\S+) ;', pin.group(2))
        use = re.search(r'USE (\S+) ;', pin.group(2))
        pins[pin.group(1)] = (direction.group(1) if direction else None, use.group(1) if use else 'SIGNAL',
                              layer_rects(pin.group(2)))
    obstructions = {}
    found = re.search(r'^\s*OBS\n(.*?)^\s*END\s*$', body, re.S | re.M)
    if found:
        for layer, rect in layer_rects(found.group(1)):
            obstructions.setdefault(layer, []).append(rect)
    return (macro.group(1), tuple(float(v) for v in size.groups()) if size else None,
            kind.group(1) if kind else None, tuple(float(v) for v in origin.groups()) if origin else None,
            pins, obstructions)


def layer_rects(text):
    found = []
    layer = None
    for line in text.split('\n'):
        words = line.split()
        if words and words[0] == 'LAYER':
            layer = words[1]
        elif words and words[0] == 'RECT':
            found.append((layer, tuple(float(value) for value in words[1:5])))
    return found


def side(rect, width, height):
    sides = []
    if abs(rect[0]) < TOLERANCE:
        sides.append('west')
    if abs(rect[1]) < TOLERANCE:
        sides.append('south')
    if abs(rect[2] - width) < TOLERANCE:
        sides.append('east')
    if abs(rect[3] - height) < TOLERANCE:
        sides.append('north')
    return '+'.join(sides) or 'inside'


def same_rects(first, second):
    first = sorted(first)
    second = sorted(second)
    return len(first) == len(second) and all(
        layer_a == layer_b and all(abs(a - b) < TOLERANCE for a, b in zip(rect_a, rect_b))
        for (layer_a, rect_a), (layer_b, rect_b) in zip(first, second))


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lef', required=True)
    parser.add_argument('--def', dest='layout', required=True)
    parser.add_argument('--macro', default='emt_top')
    options = parser.parse_args()
    try:
        die, def_pins, def_straps = read_def(options.layout)
        name, size, kind, origin, lef_pins, obstructions = read_lef(options.lef)
    except (OSError, Unreadable) as error:
        print(f"ERROR  {error}")
        return 2

    failures = []

    def judge(ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {text}")
        if not ok:
            failures.append(text)

    # outline
    width, height = die[2] - die[0], die[3] - die[1]
    judge(name == options.macro, f"macro name {name}")
    judge(size is not None and abs(size[0] - width) < TOLERANCE and abs(size[1] - height) < TOLERANCE,
          f"size {size} against the die {width:.3f} x {height:.3f}")
    judge(kind == 'BLOCK', f"class {kind}")
    judge(origin == (0.0, 0.0) and die[:2] == (0.0, 0.0), f"origin {origin}, die from {die[:2]}")

    # signal pins
    def_signals = {pin for pin, (direction, use, shapes) in def_pins.items() if use not in ('POWER', 'GROUND')}
    lef_signals = {pin for pin, (direction, use, shapes) in lef_pins.items() if use not in ('POWER', 'GROUND')}
    missing = sorted(def_signals - lef_signals)
    extra = sorted(lef_signals - def_signals)
    judge(not missing, f"signal pins of the DEF in the abstract: {len(def_signals) - len(missing)} of {len(def_signals)}"
          + (f", missing {' '.join(missing[:8])}" if missing else ""))
    judge(not extra, f"signal pins of the abstract in the DEF: {len(lef_signals) - len(extra)} of {len(lef_signals)}"
          + (f", not in the DEF {' '.join(extra[:8])}" if extra else ""))
    wrong = []
    sides = {}
    for pin in sorted(def_signals & lef_signals):
        def_direction, def_use, def_shapes = def_pins[pin]
        lef_direction, lef_use, lef_shapes = lef_pins[pin]
        if def_direction != lef_direction:
            wrong.append(f"{pin} direction {lef_direction} for {def_direction}")
        if not same_rects(def_shapes, lef_shapes):
            wrong.append(f"{pin} shapes {lef_shapes} for {def_shapes}")
        for layer, rect in def_shapes:
            key = (side(rect, width, height), layer)
            sides[key] = sides.get(key, 0) + 1
    judge(not wrong, f"direction, layer and shape of every pin in both: {len(def_signals & lef_signals) - len(wrong)} agree"
          + (f", first differences: {'; '.join(wrong[:3])}" if wrong else ""))
    for (where, layer), count in sorted(sides.items()):
        print(f"      {count:4d} pin shapes on the {where} edge, {layer}")
    judge(all(where in ('west', 'south') for where, layer in sides), "every signal pin on the west or south edge")

    # supply pins against the mesh
    for net, use in (('VDD', 'POWER'), ('VSS', 'GROUND')):
        lef = lef_pins.get(net)
        judge(lef is not None and lef[1] == use, f"supply pin {net} with USE {use}")
        if lef is None:
            continue
        lef_mesh = [(layer, rect) for layer, rect in lef[2] if layer in MESH_LAYERS]
        def_mesh = [(layer, rect) for layer, rects in def_straps.get(net, {}).items() for rect in rects]
        judge(def_mesh and same_rects(lef_mesh, def_mesh) and len(lef_mesh) == len(lef[2]),
              f"{net} pin shapes are the DEF's M8 and M9 straps: {len(lef_mesh)} of {len(lef[2])} shapes on the mesh, "
              f"{len(def_mesh)} straps in the DEF")
    extra_supplies = sorted(pin for pin, value in lef_pins.items() if value[1] in ('POWER', 'GROUND') and pin not in ('VDD', 'VSS'))
    judge(not extra_supplies, "no other supply pin" + (f": {extra_supplies}" if extra_supplies else ""))

    # obstructions
    grown = []
    for layer in METALS:
        rects = obstructions.get(layer, [])
        covered = bool(rects) and min(r[0] for r in rects) <= 0 and min(r[1] for r in rects) <= 0 \
            and max(r[2] for r in rects) >= width and max(r[3] for r in rects) >= height
        grown.append(covered)
        blocked = [pin for pin in sorted(lef_signals) for pin_layer, rect in lef_pins[pin][2]
                   if pin_layer == layer and any(overlaps(rect, obstruction) for obstruction in rects)]
        judge(covered and not blocked, f"{layer} obstructed across the outline in {len(rects)} rectangles"
              + (f", over the pins {' '.join(blocked[:5])}" if blocked else ""))
    mesh_obstructions = [layer for layer in MESH_LAYERS if obstructions.get(layer)]
    judge(not mesh_obstructions, "no obstruction on M8 or M9" + (f": {mesh_obstructions}" if mesh_obstructions else ""))

    print(f"abstract pins: {'FAIL, ' + str(len(failures)) + ' differences' if failures else 'PASS'}, "
          f"{len(lef_signals)} signal and {len(lef_pins) - len(lef_signals)} supply pins in {options.lef}")
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
