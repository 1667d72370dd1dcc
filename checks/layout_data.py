"""LEF, DEF and level table readers shared by the layout checks"""

import fnmatch
import re
import sys
from dataclasses import dataclass, field


class CheckError(Exception):
    """The input cannot be read, so the check cannot run."""


# level tables

TABLE_KEYS = {
    'level', 'utilization', 'placed_utilization', 'fill_masters', 'keepout', 'pin_layers', 'pins', 'pin_span',
    'macro_pins_face_centre', 'macro_clock_toward_middle', 'macro_orient', 'scan_chain',
    'flop_masters', 'scan_masters', 'scan_pins', 'clock_pin', 'clock_through', 'buffer_masters',
    'routing_top', 'slvt_max_pct', 'vt_suffix', 'physical_masters', 'macro_masters',
    'hold_area_max_pct', 'hold_buffer_names', 'partition_masters', 'channel_max', 'clock_name',
    'clock_insertion_max', 'clock_skew_max', 'clock_derate_late', 'partition_latency',
    'partition_latency_tolerance',
}


def read_table(path):
    rows = []
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split('#', 1)[0].split()
                if words and words[0] not in TABLE_KEYS:
                    raise CheckError(f"{path}:{number}: unknown key {words[0]}")
                if words:
                    rows.append((words[0], words[1:]))
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    return Table(path, rows)


class Table:
    def __init__(self, path, rows):
        self.path = path
        self.rows = rows

    def all(self, key):
        return [args for name, args in self.rows if name == key]

    def has(self, key):
        return bool(self.all(key))

    def one(self, key):
        found = self.all(key)
        if len(found) != 1:
            raise CheckError(f"{self.path}: needs exactly one '{key}' line, has {len(found)}")
        return found[0]

    def number(self, key, index=0):
        args = self.one(key)
        try:
            return float(args[index])
        except (IndexError, ValueError):
            raise CheckError(f"{self.path}: '{key}' needs a number in place {index + 1}")


# results

class Report:
    def __init__(self, title):
        self.title = title
        self.failures = 0
        self.passes = 0

    def item(self, passed, name, text):
        word = 'PASS' if passed else 'FAIL'
        print(f"{word}  {name}: {text}")
        if passed:
            self.passes += 1
        else:
            self.failures += 1

    def finish(self):
        verdict = 'FAIL' if self.failures else 'PASS'
        print(f"{self.title}: {verdict} ({self.passes} passed, {self.failures} failed)")
        return 1 if self.failures else 0


def run(main):
    """Exit 0 on a pass, 1 on a missed target and 2 when the check cannot run."""
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"ERROR  {error}")
        sys.exit(2)
    except Exception as error:
        print(f"ERROR  {type(error).__name__}: {error}")
        sys.exit(2)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def plain(name):
    return name.replace('\\', '')


# geometry

def transform(x, y, width, height, orient):
    """Place a point of a master of the given size, in its own frame, by a DEF orientation."""
    table = {
        'N': (x, y),
        'S': (width - x, height - y),
        'FN': (width - x, y),
        'FS': (x, height - y),
        'W': (height - y, x),
        'E': (y, width - x),
        'FW': (y, x),
        'FE': (height - y, width - x),
    }
    if orient not in table:
        raise CheckError(f"unknown orientation {orient}")
    return table[orient]


def placed_size(width, height, orient):
    return (height, width) if orient in ('W', 'E', 'FW', 'FE') else (width, height)


# LEF

@dataclass
class MacroPin:
    name: str
    direction: str = ''
    use: str = 'SIGNAL'
    shapes: list = field(default_factory=list)


@dataclass
class Master:
    name: str
    kind: str = ''
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)

    def is_block(self):
        return self.kind.startswith('BLOCK')


class Lef:
    def __init__(self):
        self.masters = {}
        self.routing_layers = []
        self.sites = {}

    def layer_index(self, name):
        if name not in self.routing_layers:
            raise CheckError(f"layer {name} is not a routing layer of the technology LEF")
        return self.routing_layers.index(name)


def read_lefs(paths):
    lef = Lef()
    for path in paths:
        _read_lef(path, lef)
    if not lef.routing_layers:
        raise CheckError("no routing layers in the LEFs given: the technology LEF is missing")
    return lef


def _read_lef(path, lef):
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")

    master = None
    pin = None
    layer = None
    layer_name = None
    layer_type = None
    in_obstruction = False
    in_properties = False
    for number, line in enumerate(lines, 1):
        words = line.split('#', 1)[0].replace(';', ' ; ').split()
        if not words:
            continue
        head = words[0]
        try:
            if in_properties:
                in_properties = not (head == 'END' and words[1:2] == ['PROPERTYDEFINITIONS'])
                continue
            if master is None:
                if head == 'PROPERTYDEFINITIONS':
                    in_properties = True
                elif head == 'MACRO':
                    master = Master(words[1])
                elif head in ('LAYER', 'SITE') and ';' not in words and layer_name is None:
                    layer_name = words[1]
                    layer_type = head
                elif layer_name is not None and head == 'TYPE':
                    layer_type = words[1]
                elif layer_name is not None and head == 'SIZE' and layer_type == 'SITE':
                    lef.sites[layer_name] = (float(words[1]), float(words[3]))
                elif layer_name is not None and head == 'END' and words[1:2] == [layer_name]:
                    if layer_type == 'ROUTING':
                        lef.routing_layers.append(layer_name)
                    layer_name = None
                continue

            if pin is not None:
                if head == 'END' and len(words) > 1 and words[1] == pin.name:
                    master.pins[pin.name] = pin
                    pin = None
                elif head == 'DIRECTION':
                    pin.direction = words[1]
                elif head == 'USE':
                    pin.use = words[1]
                elif head == 'LAYER':
                    layer = words[1]
                elif head == 'RECT':
                    values = [float(word) for word in words[1:] if word not in (';', 'MASK')]
                    if words[1] == 'MASK':
                        values = values[1:]
                    pin.shapes.append((layer, *values[:4]))
                continue

            if in_obstruction:
                if head == 'END' and len(words) == 1:
                    in_obstruction = False
                continue

            if head == 'END' and words[1:2] == [master.name]:
                lef.masters[master.name] = master
                master = None
            elif head == 'CLASS':
                master.kind = ' '.join(word for word in words[1:] if word != ';')
            elif head == 'SIZE':
                master.width = float(words[1])
                master.height = float(words[3])
            elif head == 'PIN':
                pin = MacroPin(words[1])
            elif head == 'OBS':
                in_obstruction = True
        except (IndexError, ValueError):
            raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
    if master is not None:
        raise CheckError(f"{path}: MACRO {master.name} has no END")


# DEF

@dataclass
class Component:
    name: str
    master: str
    status: str = ''
    x: float = 0.0
    y: float = 0.0
    orient: str = 'N'
    halo: tuple = None


@dataclass
class Port:
    layer: str
    box: tuple
    status: str


@dataclass
class Pin:
    name: str
    net: str = ''
    direction: str = ''
    use: str = 'SIGNAL'
    special: bool = False
    ports: list = field(default_factory=list)


@dataclass
class Net:
    name: str
    connections: list = field(default_factory=list)
    use: str = 'SIGNAL'
    layers: set = field(default_factory=set)


class Design:
    def __init__(self, path):
        self.path = path
        self.name = ''
        self.dbu = 0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = {}
        self.blockages = []

    def um(self, value):
        return int(value) / self.dbu


SKIPPED_SECTIONS = {'VIAS', 'PROPERTYDEFINITIONS', 'NONDEFAULTRULES', 'REGIONS', 'GROUPS',
                    'STYLES', 'FILLS', 'SCANCHAINS', 'PINPROPERTIES', 'SLOTS', 'BEGINEXT'}
SKIPPED_STATEMENTS = {'VERSION', 'DIVIDERCHAR', 'BUSBITCHARS', 'TECHNOLOGY', 'HISTORY',
                      'TRACKS', 'GCELLGRID', 'NAMESCASESENSITIVE'}


def _statements(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    lines = [line.split('#', 1)[0] if not line.lstrip().startswith('#') else '' for line in text.splitlines()]
    statement = []
    words = iter(' '.join(lines).replace(';', ' ; ').split())
    for word in words:
        if word == ';':
            yield statement
            statement = []
        elif word == 'END' and not statement:
            # END of a section carries no semicolon
            yield ['END', next(words, '')]
        else:
            statement.append(word)
    if statement:
        yield statement


def _points(words):
    """Numbers of every ( x y ) group, with '*' for a repeated coordinate."""
    points = []
    index = 0
    while index < len(words):
        if words[index] == '(':
            close = words.index(')', index)
            points.append(words[index + 1:close])
            index = close + 1
        else:
            index += 1
    return points


def read_def(path):
    design = Design(path)
    section = None
    for words in _statements(path):
        try:
            head = words[0]
            if section is None:
                if head in SKIPPED_STATEMENTS:
                    continue
                if head in SKIPPED_SECTIONS:
                    section = 'skip'
                    skip_end = head
                    continue
                if head == 'DESIGN':
                    design.name = words[1]
                elif head == 'UNITS':
                    design.dbu = int(words[3])
                elif head == 'DIEAREA':
                    points = [[design.um(value) for value in point] for point in _points(words)]
                    xs = [point[0] for point in points]
                    ys = [point[1] for point in points]
                    design.die = (min(xs), min(ys), max(xs), max(ys))
                elif head == 'ROW':
                    _read_row(design, words)
                elif head in ('COMPONENTS', 'PINS', 'NETS', 'SPECIALNETS', 'BLOCKAGES'):
                    section = head
                elif head == 'END' and words[1:2] == ['DESIGN']:
                    break
                else:
                    raise ValueError
                continue

            if section == 'skip':
                if head == 'END' and words[1:2] == [skip_end]:
                    section = None
                continue

            if head == 'END':
                if words[1:2] != [section]:
                    raise ValueError
                section = None
                continue
            if head != '-':
                raise ValueError
            if section == 'COMPONENTS':
                _read_component(design, words)
            elif section == 'PINS':
                _read_pin(design, words)
            elif section == 'NETS':
                _read_net(design, words)
            elif section == 'SPECIALNETS':
                _read_special(design, words)
            elif section == 'BLOCKAGES':
                _read_blockage(design, words)
        except (IndexError, ValueError):
            text = ' '.join(words)
            raise CheckError(f"{path}: unparsed statement: {text[:160]}")
    if not design.dbu or design.die is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA, so this is no placed DEF")
    return design


def _read_row(design, words):
    x = design.um(words[3])
    y = design.um(words[4])
    count_x = int(words[7])
    count_y = int(words[9])
    step_x = design.um(words[11]) if len(words) > 11 else 0.0
    step_y = design.um(words[12]) if len(words) > 12 else 0.0
    design.rows.append((words[1], words[2], x, y, count_x, count_y, step_x, step_y))


def _read_component(design, words):
    component = Component(words[1], words[2])
    index = 3
    while index < len(words):
        if words[index] == '+':
            keyword = words[index + 1]
            if keyword in ('PLACED', 'FIXED', 'COVER'):
                component.status = keyword
                component.x = design.um(words[index + 3])
                component.y = design.um(words[index + 4])
                component.orient = words[index + 6]
                index += 7
                continue
            if keyword == 'HALO':
                start = index + 2
                if words[start] == 'SOFT':
                    start += 1
                component.halo = tuple(design.um(value) for value in words[start:start + 4])
                index = start + 4
                continue
            if keyword == 'UNPLACED':
                component.status = keyword
        index += 1
    design.components[component.name] = component


def _read_pin(design, words):
    pin = Pin(words[1])
    index = 2
    layer = None
    box = None
    while index < len(words):
        word = words[index]
        if word == '+' and index + 1 < len(words):
            keyword = words[index + 1]
            if keyword == 'NET':
                pin.net = words[index + 2]
            elif keyword == 'DIRECTION':
                pin.direction = words[index + 2]
            elif keyword == 'USE':
                pin.use = words[index + 2]
            elif keyword == 'SPECIAL':
                pin.special = True
            elif keyword == 'LAYER':
                layer = words[index + 2]
                points = _points(words[index + 3:index + 12])
                box = tuple(design.um(value) for point in points[:2] for value in point)
            elif keyword in ('PLACED', 'FIXED', 'COVER'):
                x = design.um(words[index + 3])
                y = design.um(words[index + 4])
                orient = words[index + 6]
                if layer is None:
                    raise ValueError
                corners = [transform(box[0], box[1], 0, 0, orient), transform(box[2], box[3], 0, 0, orient)]
                xs = [x + corner[0] for corner in corners]
                ys = [y + corner[1] for corner in corners]
                pin.ports.append(Port(layer, (min(xs), min(ys), max(xs), max(ys)), keyword))
                layer = None
        index += 1
    design.pins[pin.name] = pin


def _read_net(design, words):
    net = Net(words[1])
    index = 2
    while index < len(words) and words[index] == '(':
        close = words.index(')', index)
        inside = words[index + 1:close]
        net.connections.append((inside[0], inside[1]))
        index = close + 1
    while index < len(words):
        word = words[index]
        if word == '+' and index + 1 < len(words):
            keyword = words[index + 1]
            if keyword == 'USE':
                net.use = words[index + 2]
            elif keyword in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD'):
                net.layers.add(words[index + 2])
        elif word == 'NEW':
            net.layers.add(words[index + 1])
        index += 1
    design.nets[net.name] = net


def _read_special(design, words):
    layers = design.special_layers.setdefault(words[1], set())
    for index, word in enumerate(words[:-1]):
        if word == 'NEW' or (word in ('ROUTED', 'FIXED', 'COVER', 'SHIELD') and words[index - 1] == '+'):
            layers.add(words[index + 1])


def _read_blockage(design, words):
    kind = words[1]
    layer = words[2] if kind == 'LAYER' else None
    component = None
    if 'COMPONENT' in words:
        component = words[words.index('COMPONENT') + 1]
    soft = 'SOFT' in words or 'PARTIAL' in words
    for index, word in enumerate(words):
        if word == 'RECT':
            points = _points(words[index + 1:index + 9])
            box = tuple(design.um(value) for point in points[:2] for value in point)
            design.blockages.append((kind, layer, component, soft, box))


# placed levels

def core_box(design, lef):
    boxes = []
    for row in design.rows:
        _, site, x, y, count_x, count_y, step_x, step_y = row
        site_width, site_height = lef.sites.get(site, (step_x, 0.0))
        width = count_x * step_x if count_x > 1 else site_width
        height = count_y * step_y if count_y > 1 else site_height
        boxes.append((x, y, x + width, y + height))
    for component, master in placed_macros(design, lef):
        boxes.append(component_box(component, master))
    if not boxes:
        raise CheckError(f"{design.path}: no rows, so the core is unknown")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def master_of(component, lef):
    if component.master not in lef.masters:
        raise CheckError(f"no LEF for {component.master} (instance {plain(component.name)})")
    return lef.masters[component.master]


def placed_macros(design, lef):
    return [(component, master_of(component, lef)) for component in design.components.values()
            if master_of(component, lef).is_block()]


def component_box(component, master):
    width, height = placed_size(master.width, master.height, component.orient)
    return (component.x, component.y, component.x + width, component.y + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def utilization(design, lef, core, fill_masters):
    """Standard cells, fill aside, over the core less the macros."""
    cell_area = 0.0
    macro_area = 0.0
    for component in design.components.values():
        master = master_of(component, lef)
        if master.is_block():
            macro_area += area(component_box(component, master))
        elif not matches(component.master, fill_masters):
            cell_area += master.width * master.height
    free = area(core) - macro_area
    if free <= 0:
        raise CheckError(f"{design.path}: the macros fill the core")
    return {'percent': 100.0 * cell_area / free, 'cells': cell_area, 'macros': macro_area,
            'core': area(core), 'free': free}


def describe(figures):
    return (f"{figures['percent']:.2f}% of {figures['free']:.0f} um2 (core {figures['core']:.0f} less macros "
            f"{figures['macros']:.0f}), cells {figures['cells']:.0f} um2")


# netlists

VERILOG_WORDS = {'input', 'output', 'inout', 'wire', 'reg', 'logic', 'assign', 'supply0', 'supply1',
                 'tri', 'parameter', 'localparam', 'module', 'endmodule', 'timescale', 'defparam'}


def _verilog_modules(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    modules = {}
    for match in re.finditer(r'\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b', text, flags=re.S):
        body = match.group(2)
        instances = []
        for statement in body.split(';')[1:]:
            found = re.match(r'\s*(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(',
                             statement, flags=re.S)
            if found and found.group(1) not in VERILOG_WORDS:
                instances.append((found.group(2).lstrip('\\'), found.group(1)))
        modules[match.group(1)] = instances
    if not modules:
        raise CheckError(f"{path}: no module in it")
    return modules


def _def_modules(path):
    design = read_def(path)
    return {design.name: [(plain(component.name), component.master) for component in design.components.values()]}


def leaf_cells(paths, top):
    """Every leaf instance under top, as (hierarchical name, master), from netlists or DEFs."""
    modules = {}
    for path in paths:
        modules.update(_def_modules(path) if path.endswith('.def') else _verilog_modules(path))
    if top not in modules:
        raise CheckError(f"{top} is not among the modules of {' '.join(paths)}")

    def walk(module, prefix, depth):
        if depth > 50:
            raise CheckError(f"the hierarchy under {top} recurses")
        for name, master in modules[module]:
            if master in modules:
                yield from walk(master, f"{prefix}{name}/", depth + 1)
            else:
                yield f"{prefix}{name}", master

    return list(walk(top, '', 0))
