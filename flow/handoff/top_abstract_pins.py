#!/usr/bin/env python3
"""Close the top's abstract over M1 to M7 but for its signal pins, and give it the M8 and M9 mesh as supply pins"""

# The pockets follow the partitions' abstracts (flow/common/abstract_pins.py), whose clearances
# and helpers are taken from there. The top's supply pins, as the writer gives them, are the
# grid's ends along the die edge on M1, M2, M6 and M8 and the M9 straps; the chip joins the
# macro from above, so its pins become the whole M8 and M9 straps, and the ends below M8 stay
# under the obstruction.

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'common'))
import abstract_pins  # noqa: E402

METALS = abstract_pins.METALS + ['M7']
SIDE_CLEARANCE = dict(abstract_pins.SIDE_CLEARANCE, M7=0.034)
MIN_WIDTH = dict(abstract_pins.MIN_WIDTH, M7=0.032)
MESH_LAYERS = ['M8', 'M9']
# The top's supply shapes on M1 to M5 reach up to 23 nm past the die.
EDGE_GROWTH = abstract_pins.EDGE_GROWTH


def read_straps(path):
    """{net: (use, {layer: [rect in um]})} from the abstract script's strap list."""
    straps = {}
    units = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == 'units':
                units = float(words[1])
                continue
            if len(words) != 7 or units is None:
                raise ValueError(f"{path}:{number}: not NET USE LAYER X1 Y1 X2 Y2: {line.strip()}")
            net, use, layer = words[:3]
            rect = tuple(int(value) / units for value in words[3:])
            straps.setdefault(net, (use, {}))[1].setdefault(layer, []).append(rect)
    return straps


def supply_pin(indent, net, use, layers):
    lines = [f"{indent}PIN {net}", f"{indent}  DIRECTION INOUT ;", f"{indent}  USE {use} ;", f"{indent}  PORT"]
    for layer in MESH_LAYERS:
        lines.append(f"{indent}    LAYER {layer} ;")
        for rect in sorted(layers.get(layer, [])):
            lines.append(f"{indent}      RECT {rect[0]:.3f} {rect[1]:.3f} {rect[2]:.3f} {rect[3]:.3f} ;")
    lines += [f"{indent}  END", f"{indent}END {net}"]
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('lef')
    parser.add_argument('--straps', required=True, help="NET USE LAYER X1 Y1 X2 Y2 in database units")
    parser.add_argument('--bumps', help="the floorplan's bumps.txt, listed in the abstract's head")
    options = parser.parse_args()
    with open(options.lef) as handle:
        text = handle.read()

    try:
        straps = read_straps(options.straps)
    except (OSError, ValueError) as error:
        print(f"{options.lef}: {error}", file=sys.stderr)
        return 2
    for net, use in (('VDD', 'POWER'), ('VSS', 'GROUND')):
        if net not in straps or straps[net][0] != use or any(not straps[net][1].get(layer) for layer in MESH_LAYERS):
            print(f"{options.lef}: no {use} straps of {net} on both of {MESH_LAYERS}", file=sys.stderr)
            return 2

    # supply pins
    supplies = 0
    for pin in list(re.finditer(r'^([ \t]*)PIN (\S+)\n(.*?)^[ \t]*END \2[ \t]*$', text, re.S | re.M)):
        if not re.search(r'USE (POWER|GROUND)', pin.group(3)):
            continue
        net = pin.group(2)
        if net not in straps:
            print(f"{options.lef}: supply pin {net} has no straps", file=sys.stderr)
            return 2
        supplies += 1
    text = re.sub(r'^([ \t]*)PIN (\S+)\n(.*?)^[ \t]*END \2[ \t]*$',
                  lambda pin: supply_pin(pin.group(1), pin.group(2), *straps[pin.group(2)])
                  if re.search(r'USE (POWER|GROUND)', pin.group(3)) else pin.group(0),
                  text, flags=re.S | re.M)
    if supplies != len(straps):
        print(f"{options.lef}: {supplies} supply pins for the straps of {sorted(straps)}", file=sys.stderr)
        return 2

    # signal pins
    pins = abstract_pins.signal_pins(text)
    if not pins:
        print(f"{options.lef}: no signal pin found", file=sys.stderr)
        return 2
    stray = sorted(set(pins) - set(METALS))
    if stray:
        print(f"{options.lef}: signal pins on {', '.join(stray)}", file=sys.stderr)
        return 2
    outline = abstract_pins.grown_outline(text, EDGE_GROWTH)
    if not outline:
        print(f"{options.lef}: no SIZE", file=sys.stderr)
        return 2
    if not re.search(r'^\s*ORIGIN\s', text, re.M):
        line = re.search(r'^([ \t]*)SIZE\s', text, re.M)
        text = text[:line.start()] + f"{line.group(1)}ORIGIN 0 0 ;\n" + text[line.start():]

    # obstructions: other layers as written, M1 to M7 closed but for the pockets, none on the mesh
    found, kept, order, cut_count = abstract_pins.closed_obstructions(text, METALS, SIDE_CLEARANCE, outline, pins,
                                                                      dropped=MESH_LAYERS)
    if not found:
        print(f"{options.lef}: no OBS section", file=sys.stderr)
        return 2
    text = text[:found.start()] + abstract_pins.obs_section(found.group(1), order, kept, MIN_WIDTH) + '\n' \
        + text[found.end():]

    # The bumps are feed points of the top's IR sign-off, not shapes of the layout, so they
    # stand as comments.
    if options.bumps:
        with open(options.bumps) as handle:
            bumps = [line.split() for line in handle if line.strip()]
        if any(len(bump) != 3 for bump in bumps):
            print(f"{options.bumps}: not NET X Y", file=sys.stderr)
            return 2
        head = ["# Supply bumps of the IR sign-off, 16 um pads centred on the M9 straps (net, x, y in um)"]
        head += [f"#   {net} {x} {y}" for net, x, y in bumps]
        macro = re.search(r'^MACRO ', text, re.M)
        text = text[:macro.start()] + '\n'.join(head) + '\n\n' + text[macro.start():]

    with open(options.lef, 'w') as handle:
        handle.write(text)
    strap_count = {net: sum(len(rects) for rects in layers.values()) for net, (use, layers) in straps.items()}
    print(f"{options.lef}: M1 to M7 obstructed over the outline but for pockets at "
          f"{sum(len(r) for r in pins.values())} signal pin shapes ({cut_count} cuts), "
          f"{sum(len(kept[layer]) for layer in METALS)} rectangles; supply pins on M8 and M9: "
          + ', '.join(f"{net} {count} straps" for net, count in sorted(strap_count.items())))
    return 0


if __name__ == '__main__':
    sys.exit(main())
