#!/usr/bin/env python3
"""Floorplan and scan targets of one placed level"""

import argparse
import glob

import layout_data
from layout_data import CheckError, Report, matches, plain, transform, area, overlap
from layout_data import core_box, master_of, placed_macros, component_box, utilization, describe

SIDES = ('north', 'south', 'east', 'west')
EDGE_TOLERANCE_UM = 0.5


# utilization

def check_utilization(report, table, design, lef, core):
    # A placed level is held to its placement band where the table gives one, since the clock
    # tree, hold cells and repair after placement still add to the routed figure.
    key = 'placed_utilization' if table.has('placed_utilization') else 'utilization'
    if not table.has(key):
        print("NOTE  utilization: no target for this level")
        return
    target, band = table.number(key, 0), table.number(key, 1)
    figures = utilization(design, lef, core, table.one('fill_masters'))
    report.item(abs(figures['percent'] - target) <= band, 'utilization',
                describe(figures) + f"; target {target:g}% +-{band:g}")


# keep-outs

def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def check_keepouts(report, table, design, lef, core):
    margin = table.number('keepout')
    cells = []
    for component in design.components.values():
        master = master_of(component, lef)
        if not master.is_block():
            cells.append((plain(component.name), component_box(component, master)))
    rows = []
    for name, site, x, y, count_x, count_y, step_x, step_y in design.rows:
        site_width, site_height = lef.sites.get(site, (step_x, 0.0))
        rows.append((name, (x, y, x + max(count_x * step_x, site_width), y + max(count_y * step_y, site_height))))

    macros = placed_macros(design, lef)
    if not macros:
        print("NOTE  keep-out: this level places no macro")
    for component, master in macros:
        box = component_box(component, master)
        zone = (max(core[0], box[0] - margin + 1e-6), max(core[1], box[1] - margin + 1e-6),
                min(core[2], box[2] + margin - 1e-6), min(core[3], box[3] + margin - 1e-6))
        intruders = [name for name, cell in cells if overlap(cell, zone)]

        # Rows may run through a keep-out that a halo or a hard placement blockage holds.
        held = component.halo is not None and min(component.halo) >= margin - 1e-6
        held = held or any(kind == 'PLACEMENT' and not soft and covers(blockage, zone)
                           for kind, _, _, soft, blockage in design.blockages)
        row_hits = [] if held else [name for name, row in rows if overlap(row, zone)]
        name = plain(component.name)
        text = f"{margin:g} um"
        if intruders:
            text += f": {len(intruders)} cells inside, first {intruders[:3]}"
        if row_hits:
            text += f": {len(row_hits)} rows inside, first {row_hits[:3]}"
        if not intruders and not row_hits:
            text += ", clear of cells and rows"
        report.item(not intruders and not row_hits, f"keep-out {name}", text)


# pins

def pin_side(box, die):
    distances = {
        'west': box[0] - die[0],
        'east': die[2] - box[2],
        'south': box[1] - die[1],
        'north': die[3] - box[3],
    }
    side = min(distances, key=distances.get)
    return side if distances[side] <= EDGE_TOLERANCE_UM else None


def check_pins(report, table, design, lef):
    rules = []
    for args in table.all('pins'):
        if len(args) < 2 or not set(args[0].split('/')) <= set(SIDES + ('any',)):
            raise CheckError(f"{table.path}: 'pins' needs sides ({', '.join(SIDES)} or any, joined by /) and patterns")
        rules.append((args[0], args[1:]))
    spans = [(args[0], float(args[1]), float(args[2])) for args in table.all('pin_span')]
    low, high = (lef.layer_index(layer) for layer in table.one('pin_layers'))

    misplaced = {}
    wrong_layer = []
    outside_span = []
    unlisted = []
    counted = {}
    for pin in design.pins.values():
        if pin.special or pin.use in ('POWER', 'GROUND'):
            continue
        name = plain(pin.name)
        if not pin.ports:
            misplaced.setdefault('unplaced', []).append(name)
            continue
        port = pin.ports[0]
        if not low <= lef.layer_index(port.layer) <= high:
            wrong_layer.append(f"{name} on {port.layer}")
        side = pin_side(port.box, design.die)
        rule = next((rule for rule in rules if matches(name, rule[1])), None)
        if rule is None:
            unlisted.append(name)
            continue
        counted[rule[0]] = counted.get(rule[0], 0) + 1
        if rule[0] != 'any' and side not in rule[0].split('/'):
            misplaced.setdefault(f"{rule[0]}", []).append(f"{name} ({side or 'off the edges'})")
        for pattern, start, end in spans:
            if matches(name, [pattern]):
                along = (port.box[0] + port.box[2]) / 2 if side in ('north', 'south') else (port.box[1] + port.box[3]) / 2
                if not start <= along <= end:
                    outside_span.append(f"{name} at {along:.1f}")

    for side, names in sorted(misplaced.items()):
        report.item(False, f"pin side {side}", f"{len(names)} pins elsewhere, first {names[:4]}")
    for side, count in counted.items():
        if side != 'any' and side not in misplaced:
            report.item(True, f"pin side {side}", f"{count} pins")
    report.item(not unlisted, 'pins listed', f"{len(unlisted)} pins match no side in the table" +
                (f", first {unlisted[:4]}" if unlisted else ''))
    layers = table.one('pin_layers')
    report.item(not wrong_layer, 'pin layers', f"{layers[0]} to {layers[1]}" +
                (f": {len(wrong_layer)} outside, first {wrong_layer[:4]}" if wrong_layer else ''))
    if spans:
        report.item(not outside_span, 'pin spans', f"{len(spans)} spans" +
                    (f": {len(outside_span)} pins outside, first {outside_span[:4]}" if outside_span else ''))


# macro orientation

def pin_edge(master, names=None):
    """The edge of a master, in its own frame, that most of its signal pins touch."""
    votes = {side: 0 for side in SIDES}
    for pin in master.pins.values():
        if pin.use in ('POWER', 'GROUND') or (names and pin.name not in names):
            continue
        for _, x1, y1, x2, y2 in pin.shapes[:1]:
            distances = {'west': x1, 'east': master.width - x2, 'south': y1, 'north': master.height - y2}
            votes[min(distances, key=distances.get)] += 1
    if not any(votes.values()):
        raise CheckError(f"{master.name} has no signal pin shapes in its LEF")
    return max(votes, key=votes.get)


def edge_middle(master, edge):
    return {
        'west': (0.0, master.height / 2),
        'east': (master.width, master.height / 2),
        'south': (master.width / 2, 0.0),
        'north': (master.width / 2, master.height),
    }[edge]


def check_macros(report, table, design, lef, core):
    centre = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
    facing = {args[0] for args in table.all('macro_pins_face_centre')}
    clock_pins = {args[0]: args[1] for args in table.all('macro_clock_toward_middle')}
    orients = {args[0]: args[1:] for args in table.all('macro_orient')}
    for component, master in placed_macros(design, lef):
        name = plain(component.name)
        box = component_box(component, master)
        middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

        if component.master in orients:
            allowed = orients[component.master]
            report.item(component.orient in allowed, f"orientation {name}",
                        f"{component.orient}, allowed {' '.join(allowed)}")

        if component.master in facing:
            x, y = edge_middle(master, pin_edge(master))
            x, y = transform(x, y, master.width, master.height, component.orient)
            x += component.x
            y += component.y
            axis = 0 if abs(x - middle[0]) > abs(y - middle[1]) else 1
            toward = abs((x, y)[axis] - centre[axis]) < abs(middle[axis] - centre[axis])
            report.item(toward, f"pin edge {name}",
                        f"{component.orient}, pin edge at {'x' if axis == 0 else 'y'} = {(x, y)[axis]:.2f}, "
                        f"{'facing' if toward else 'turned away from'} the core centre line at {centre[axis]:.2f}")

        if component.master in clock_pins:
            pin_name = clock_pins[component.master]
            if pin_name not in master.pins:
                raise CheckError(f"{master.name} has no pin {pin_name}")
            _, x1, y1, x2, y2 = master.pins[pin_name].shapes[0]
            x, y = transform((x1 + x2) / 2, (y1 + y2) / 2, master.width, master.height, component.orient)
            x += component.x
            y += component.y
            edge = pin_edge(master)
            axis = 1 if edge in ('west', 'east') else 0
            toward = abs((x, y)[axis] - centre[axis]) < abs(middle[axis] - centre[axis])
            report.item(toward, f"clock pin {name}",
                        f"{pin_name} at {'y' if axis else 'x'} = {(x, y)[axis]:.2f}, "
                        f"{'in' if toward else 'not in'} the half nearer the core's middle at {centre[axis]:.2f}")


# scan chains

class Netlist:
    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.net_of = {}
        self.driver = {}
        for net in design.nets.values():
            for instance, pin in net.connections:
                self.net_of[(instance, pin)] = net.name
                if self.is_output(instance, pin):
                    self.driver[net.name] = (instance, pin)

    def master(self, instance):
        return master_of(self.design.components[instance], self.lef)

    def is_output(self, instance, pin):
        if instance == 'PIN':
            port = self.design.pins.get(pin)
            return port is not None and port.direction == 'INPUT'
        master = self.master(instance)
        if pin not in master.pins:
            raise CheckError(f"{master.name} has no pin {pin} (instance {plain(instance)})")
        return master.pins[pin].direction == 'OUTPUT'

    def inputs(self, instance):
        master = self.master(instance)
        return [pin.name for pin in master.pins.values()
                if pin.direction == 'INPUT' and pin.use not in ('POWER', 'GROUND')]

    def outputs(self, instance):
        return [pin.name for pin in self.master(instance).pins.values() if pin.direction == 'OUTPUT']


def trace_forward(netlist, net_name, passes, stops):
    """Loads reached from a net through buffers and inverters: (instance, pin) pairs that stop()."""
    found = []
    seen = set()
    pending = [net_name]
    while pending:
        name = pending.pop()
        if name in seen or name not in netlist.design.nets:
            continue
        seen.add(name)
        for instance, pin in netlist.design.nets[name].connections:
            if instance == 'PIN':
                if netlist.design.pins[pin].direction == 'OUTPUT':
                    found.append((instance, pin))
                continue
            if netlist.is_output(instance, pin):
                continue
            component = netlist.design.components[instance]
            if stops(instance, pin):
                found.append((instance, pin))
            elif matches(component.master, passes) and len(netlist.inputs(instance)) == 1:
                for output in netlist.outputs(instance):
                    if (instance, output) in netlist.net_of:
                        pending.append(netlist.net_of[(instance, output)])
    return found


def clock_source(netlist, instance, pin, through):
    """The port behind a clock pin, through buffers, inverters and clock gates."""
    for _ in range(200):
        net = netlist.net_of.get((instance, pin))
        if net is None:
            return None
        if net not in netlist.driver:
            ports = [name for kind, name in netlist.design.nets[net].connections if kind == 'PIN']
            return ports[0] if ports else None
        instance, output = netlist.driver[net]
        if instance == 'PIN':
            return output
        pin = next((name for name in through if name in netlist.master(instance).pins), None)
        if pin is None:
            return None
    return None


def check_scan(report, table, design, lef):
    chains = table.all('scan_chain')
    if not chains:
        print("NOTE  scan: no chains stated for this level")
        return
    flop_masters = table.one('flop_masters')
    scan_masters = table.one('scan_masters')
    scan_input, *scan_outputs = table.one('scan_pins')
    clock_pin = table.one('clock_pin')[0]
    passes = table.one('buffer_masters')
    through = table.one('clock_through')
    netlist = Netlist(design, lef)

    flops = [name for name, component in design.components.items() if matches(component.master, flop_masters)]
    plain_flops = [name for name in flops if not matches(design.components[name].master, scan_masters)]
    report.item(not plain_flops, 'scan flops', f"{len(flops) - len(plain_flops)} of {len(flops)} flops are scan flops" +
                (f", first plain ones {[plain(name) for name in plain_flops[:3]]}" if plain_flops else ''))

    def stop(instance, pin):
        component = design.components[instance]
        if matches(component.master, scan_masters) and pin == scan_input:
            return True
        return master_of(component, lef).is_block() and pin.startswith('scan_in')

    on_chain = set()
    for number, clock, *blocks in chains:
        name = f"scan chain {number}"
        start = design.pins.get(f"scan_in[{number}]")
        end = f"scan_out[{number}]"
        if start is None or end not in design.pins:
            report.item(False, name, f"scan_in[{number}] or {end} is not a port of this level")
            continue
        members = []
        passed = []
        fault = None
        net = start.net
        for _ in range(len(design.components) + 1):
            reached = trace_forward(netlist, net, passes, stop)
            inside = [item for item in reached if item[0] != 'PIN']
            ports = [item[1] for item in reached if item[0] == 'PIN' and item[1].startswith('scan_out')]
            if len(inside) + len(ports) != 1:
                fault = f"after {len(members)} flops the chain reaches {len(inside)} scan inputs and ports {ports}"
                break
            if ports:
                if ports[0] != end:
                    fault = f"ends at {ports[0]}, not {end}"
                break
            instance, pin = inside[0]
            if instance in members or instance in on_chain:
                fault = f"passes {plain(instance)} twice"
                break
            if master_of(design.components[instance], lef).is_block():
                passed.append(plain(instance))
                output = pin.replace('scan_in', 'scan_out')
                block_clock = clock_source(netlist, instance, clock, through)
                if block_clock != clock:
                    fault = f"{plain(instance)} gets {block_clock} on its {clock} pin"
                    break
                net = netlist.net_of.get((instance, output))
            else:
                members.append(instance)
                output = next((pin for pin in scan_outputs if (instance, pin) in netlist.net_of), None)
                net = netlist.net_of.get((instance, output))
            if net is None:
                fault = f"{plain(instance)} drives nothing onward"
                break
        else:
            fault = "does not end"

        if fault is None:
            domains = {}
            for member in members:
                source = clock_source(netlist, member, clock_pin, through)
                domains.setdefault(source, []).append(plain(member))
            # A chain that runs through a partition alone has no flops here, and its clock was
            # checked at the partition's pin.
            if members and set(domains) != {clock}:
                others = {source: names[:2] for source, names in domains.items() if source != clock}
                fault = f"{len(members)} flops on clocks {sorted(str(source) for source in domains)}, not only {clock}: {others}"
        if fault is None and blocks and passed != blocks:
            fault = f"passes {passed}, the table says {blocks}"
        on_chain.update(members)
        text = fault if fault else f"{len(members)} flops on {clock}" + (f", through {' '.join(passed)}" if passed else '')
        report.item(fault is None, name, text)

    scan_flops = [name for name in flops if name not in plain_flops]
    left = [plain(name) for name in scan_flops if name not in on_chain]
    report.item(not left, 'scan coverage', f"{len(scan_flops) - len(left)} of {len(scan_flops)} scan flops on a chain" +
                (f", first left out {left[:3]}" if left else ''))


# routing layers

def check_layers(report, table, lef, scripts):
    top = table.one('routing_top')[0]
    top_index = lef.layer_index(top)

    settings = []
    for path in scripts:
        with open(path) as handle:
            text = handle.read().replace('\\\n', ' ')
        for line in text.splitlines():
            words = line.split('#', 1)[0].split()
            if words[:1] == ['set_routing_layers']:
                for option, value in zip(words[1:], words[2:]):
                    if option in ('-signal', '-clock'):
                        settings.append((path, option, value))
    if not settings:
        report.item(False, 'routing layer setting',
                    f"no set_routing_layers in {len(scripts)} flow scripts, so nothing holds signals to {top}")
        return
    for path, option, value in settings:
        layers = value.split('-')
        if len(layers) != 2:
            raise CheckError(f"{path}: set_routing_layers {option} {value} is no range")
        report.item(lef.layer_index(layers[1]) <= top_index, f"routing layer setting {option}",
                    f"{value} in {path}, top allowed {top}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--table', required=True, help="the level's table in checks/")
    parser.add_argument('--def', dest='def_file', required=True, help='placed DEF')
    parser.add_argument('--lef', nargs='+', required=True, help='technology LEF first, then cells and macros')
    parser.add_argument('--flow', nargs='*', default=[], help="the level's flow scripts")
    options = parser.parse_args()

    table = layout_data.read_table(options.table)
    lef = layout_data.read_lefs(options.lef)
    design = layout_data.read_def(options.def_file)
    level = table.one('level')[0]
    if design.name != level:
        raise CheckError(f"{options.def_file} holds {design.name}, the table is for {level}")
    unplaced = [plain(name) for name, component in design.components.items()
                if component.status not in ('PLACED', 'FIXED', 'COVER')]
    if unplaced:
        raise CheckError(f"{len(unplaced)} instances are not placed, first {unplaced[:3]}")
    scripts = [path for pattern in options.flow for path in sorted(glob.glob(pattern))]

    core = core_box(design, lef)
    print(f"{level}: die {design.die[2] - design.die[0]:.3f} x {design.die[3] - design.die[1]:.3f} um, "
          f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {len(design.components)} instances")
    report = Report(f"floorplan check {level}")
    check_utilization(report, table, design, lef, core)
    check_keepouts(report, table, design, lef, core)
    check_pins(report, table, design, lef)
    check_macros(report, table, design, lef, core)
    check_scan(report, table, design, lef)
    check_layers(report, table, lef, scripts)
    return report.finish()


if __name__ == '__main__':
    layout_data.run(main)
