#!/usr/bin/env python3
"""A chip block that places one copy of an abstract and wires a die pin to each of its signal pins"""

# The die pin faces the macro's pin across the margin, on the same layer and track, so that the
# router has to reach every pin through its pocket in the obstruction. The margin is a whole
# number of the M4, M5 and M6 pitches, so the macro stays on the tracks that it was routed on.

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_io import write_text  # noqa: E402

MARGIN = 11520


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('lef')
    parser.add_argument('--macro', default='emt_top')
    parser.add_argument('--out', required=True)
    options = parser.parse_args()
    with open(options.lef) as handle:
        text = handle.read()
    macro = re.search(r'^MACRO %s\n(.*?)^END %s\s*$' % (options.macro, options.macro), text, re.S | re.M)
    size = macro and re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', macro.group(1), re.M)
    if not size:
        print(f"{options.lef}: no macro {options.macro} with a SIZE", file=sys.stderr)
        return 2
    width, height = (round(float(value) * 1000) for value in size.groups())

    pins = []
    for pin in re.finditer(r'^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$', macro.group(1), re.S | re.M):
        if re.search(r'USE (POWER|GROUND)', pin.group(2)):
            continue
        direction = re.search(r'DIRECTION (\S+) ;', pin.group(2))
        layer = re.search(r'LAYER (\S+)', pin.group(2))
        rect = re.search(r'RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)', pin.group(2))
        if not direction or not layer or not rect:
            print(f"{options.lef}: pin {pin.group(1)} has no shape", file=sys.stderr)
            return 2
        pins.append((pin.group(1), direction.group(1), layer.group(1),
                     [round(float(value) * 1000) for value in rect.groups()]))

    die_pins = []
    nets = []
    for name, direction, layer, (x1, y1, x2, y2) in pins:
        if x1 == 0:
            half = (y2 - y1) // 2
            shape, place = f"( 0 {-half} ) ( {x2 - x1} {half} )", f"( 0 {MARGIN + (y1 + y2) // 2} )"
        elif y1 == 0:
            half = (x2 - x1) // 2
            shape, place = f"( {-half} 0 ) ( {half} {y2 - y1} )", f"( {MARGIN + (x1 + x2) // 2} 0 )"
        else:
            print(f"{options.lef}: pin {name} is on neither the west nor the south edge", file=sys.stderr)
            return 2
        die_pins.append(f"    - p_{name} + NET n_{name} + DIRECTION {direction} + USE SIGNAL\n"
                        f"      + PORT\n        + LAYER {layer} {shape}\n        + FIXED {place} N ;")
        nets.append(f"    - n_{name} ( PIN p_{name} ) ( u_macro {name} ) + USE SIGNAL ;")

    lines = ['VERSION 5.8 ;', 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', 'DESIGN pin_access ;',
             'UNITS DISTANCE MICRONS 1000 ;', f'DIEAREA ( 0 0 ) ( {width + 2 * MARGIN} {height + 2 * MARGIN} ) ;',
             'COMPONENTS 1 ;', f'    - u_macro {options.macro} + FIXED ( {MARGIN} {MARGIN} ) N ;', 'END COMPONENTS',
             f'PINS {len(die_pins)} ;', *die_pins, 'END PINS', f'NETS {len(nets)} ;', *nets, 'END NETS',
             'END DESIGN', '']
    write_text(options.out, '\n'.join(lines), f"{options.out}: {len(nets)} nets to the pins of {options.macro}")
    return 0


if __name__ == '__main__':
    sys.exit(main())
