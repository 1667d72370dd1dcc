#!/usr/bin/env python3
"""Power of each level by kind, and its register groups, from the sign-off power runs"""

import argparse
import json
import re
import tomllib
from pathlib import Path

from layout_data import CheckError, Report, run

KINDS = [
    ('clock_tree', 'clock tree'),
    ('flop_clock', "flops' clock pins"),
    ('other_logic', 'other logic'),
    ('sram_clock', 'SRAM clock pins'),
    ('sram_data', 'SRAM data pins'),
    ('leakage', 'leakage'),
]

# Figures from one run that must agree with each other, in mW
TOLERANCE_MW = 0.005


# inputs

def read_json(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"{path}: {error}")


def power_figure(folder):
    """power_mw of a run whose power check passed."""
    report = read_json(folder / 'report.json')
    check = report.get('checks', {}).get('power')
    if not check or check.get('status') != 'pass':
        raise CheckError(f"{folder}/report.json: the power check did not pass")
    figures = report.get('figures', {})
    if 'power_mw' not in figures:
        raise CheckError(f"{folder}/report.json: no power_mw")
    return report, figures['power_mw']


def read_instances(path):
    """{instance: (internal, switching, leakage)} in W, from the run's own instances.tsv."""
    rows = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    if not lines or lines[0].split('\t')[:5] != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w']:
        raise CheckError(f"{path}: not an instance table")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        try:
            rows[fields[0]] = tuple(float(value) for value in fields[2:5])
        except (IndexError, ValueError):
            raise CheckError(f"{path}:{number}: unparsed line")
    return rows


KIND_COLUMNS = ['instance', 'cell', 'kind', 'internal_w', 'switching_w', 'leakage_w', 'clock_only_internal_w',
                'clock_only_switching_w', 'clock_pins', 'output_pins', 'clock']


def read_kinds(path):
    """Instances with their kinds from the power session, and {clock: source ports}."""
    instances, clocks = [], {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    header = [line for line in lines if not line.startswith('#')][:1]
    if header != ['\t'.join(KIND_COLUMNS)]:
        raise CheckError(f"{path}: not a table of power kinds")
    for number, line in enumerate(lines, 1):
        if line.startswith('# clock '):
            words = line.split()
            if len(words) != 4:
                raise CheckError(f"{path}:{number}: unparsed clock line")
            clocks[words[2]] = words[3].split(',')
            continue
        if line == header[0]:
            continue
        fields = line.split('\t')
        if len(fields) != len(KIND_COLUMNS):
            raise CheckError(f"{path}:{number}: unparsed line")
        row = dict(zip(KIND_COLUMNS, fields))
        try:
            for column in KIND_COLUMNS[3:8]:
                row[column] = float(row[column])
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed number")
        if row['kind'] not in ('physical', 'macro', 'clock_tree', 'register', 'logic'):
            raise CheckError(f"{path}:{number}: unknown kind {row['kind']}")
        row['clock_pins'] = [pin for pin in row['clock_pins'].split(',') if pin]
        row['output_pins'] = [pin for pin in row['output_pins'].split(',') if pin]
        instances.append(row)
    if not clocks:
        raise CheckError(f"{path}: no clock line")
    return instances, clocks


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """{pin or port: toggles per second} from the run's activity script."""
    rates = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    # Every line at the margin that sets something is an entry. The loop that applies them
    # stands apart, and must be there.
    for number, line in enumerate(lines, 1):
        if not line.startswith('set '):
            continue
        found = ACTIVITY_LINE.match(line)
        if not found:
            raise CheckError(f"{path}:{number}: unparsed line")
        name = re.sub(r'\\(.)', r'\1', found.group(1))
        try:
            rates[name] = float(found.group(2))
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed rate")
    if not rates:
        raise CheckError(f"{path}: no activity")
    if not any('sta::set_power_pin_activity' in line for line in lines):
        raise CheckError(f"{path}: the entries are never applied")
    return rates


def pin_key(instance, pin):
    return f"{instance.replace('/', '.')}.{pin}"


def liberty_groups(text, keyword):
    """(name, body) of every group KEYWORD (name) { ... } in a Liberty text, at any depth."""
    for found in re.finditer(r'\b' + keyword + r'\s*\(\s*"?([^)"]*)"?\s*\)\s*\{', text):
        depth, index = 1, found.end()
        while depth and index < len(text):
            depth += {'{': 1, '}': -1}.get(text[index], 0)
            index += 1
        if depth:
            raise CheckError(f"unbalanced group {keyword} ({found.group(1)})")
        yield found.group(1), text[found.end():index - 1]


def clock_energies(folder):
    """{cell: {clock pin: pJ per edge}} from the macro views that the run's power session read."""
    energies = {}
    for path in sorted((folder / 'power').glob('macro*.lib')):
        for cell, body in liberty_groups(path.read_text(), 'cell'):
            for pin, pin_body in liberty_groups(body, 'pin'):
                if not re.search(r'\bclock\s*:\s*true\b', pin_body):
                    continue
                values = [float(value) for _, table in liberty_groups(pin_body, '(?:rise|fall)_power')
                          for text in re.findall(r'values\s*\(\s*"([^"]*)"', table) for value in text.split(',')]
                if not values:
                    continue
                if max(values) != min(values):
                    raise CheckError(f"{path}: clock pin {cell}/{pin} has no single energy per edge: {values}")
                energies.setdefault(cell, {})[pin] = values[0]
    return energies


# power by kind

def level_kinds(folder, kinds_path, partitions, check):
    """{kind: mW} of one run, with its specified SRAM power and its partition copies apart."""
    report, total_mw = power_figure(folder)
    listed = read_instances(folder / 'power' / 'instances.tsv')
    instances, clocks = read_kinds(kinds_path)
    rates = read_activity(folder / 'activity' / 'activity.tcl')
    energies = clock_energies(folder)

    # The session must give the run's own power, instance by instance.
    names = {row['instance'] for row in instances}
    if names != listed.keys():
        raise CheckError(f"{kinds_path}: the instances differ from {folder}/power/instances.tsv")
    worst = max(abs(sum(listed[row['instance']]) - row['internal_w'] - row['switching_w'] - row['leakage_w'])
                for row in instances)
    check.item(worst < 1e-9, f'{folder.name} session', f"largest difference from the run's power per instance {worst * 1e3:.2g} mW")

    watts = {key: 0.0 for key, _ in KINDS}
    srams, copies = {}, {}
    sram_liberty = 0.0
    for row in instances:
        dynamic = row['internal_w'] + row['switching_w']
        if row['kind'] == 'macro' and row['cell'] in partitions:
            copies[row['instance']] = (row['cell'], dynamic + row['leakage_w'])
            continue
        watts['leakage'] += row['leakage_w']
        if row['kind'] == 'clock_tree':
            watts['clock_tree'] += dynamic
        elif row['kind'] in ('register', 'logic'):
            only = row['clock_only_internal_w'] + row['clock_only_switching_w'] if row['kind'] == 'register' else 0.0
            watts['flop_clock'] += only
            watts['other_logic'] += dynamic - only
        elif row['kind'] == 'macro':
            if row['cell'] not in energies or not row['clock_pins']:
                raise CheckError(f"{kinds_path}: the memory {row['instance']} ({row['cell']}) has no clock pin with an energy")
            clock = 0.0
            for pin in row['clock_pins']:
                key = pin_key(row['instance'], pin)
                if key not in rates or pin not in energies[row['cell']]:
                    raise CheckError(f"no activity or energy for {key}")
                # pJ per edge times edges per second
                clock += energies[row['cell']][pin] * 1e-12 * rates[key]
            alone = row['clock_only_internal_w'] + row['clock_only_switching_w']
            if abs(clock - alone) > 0.01 * max(clock, 1e-6):
                raise CheckError(f"{row['instance']}: its clock pins draw {clock * 1e3:.4f} mW by their energy and rate, "
                                 f"{alone * 1e3:.4f} mW in the timer")
            watts['sram_clock'] += clock
            watts['sram_data'] += dynamic - clock
            sram_liberty += dynamic + row['leakage_w']
            srams[row['cell']] = srams.get(row['cell'], 0) + 1
    figures = {key: value * 1e3 for key, value in watts.items()}
    figures['own'] = sum(figures.values())
    figures['sram_liberty'] = sram_liberty * 1e3
    figures['srams'] = srams
    figures['copies'] = {name: (cell, value * 1e3) for name, (cell, value) in copies.items()}
    figures['power_mw'] = total_mw
    figures['workload_ns'] = report['figures'].get('workload_ns')
    figures['run'] = report.get('name')
    figures['clocks'] = clocks
    figures['instances'] = instances
    figures['rates'] = rates
    return figures


def specified_power(limits, srams):
    """mW of power.macro_mw for the memories of a level."""
    try:
        table = tomllib.loads(Path(limits).read_text()).get('power', {}).get('macro_mw', {})
    except (OSError, ValueError) as error:
        raise CheckError(f"{limits}: {error}")
    missing = [cell for cell in srams if cell not in table]
    if missing:
        raise CheckError(f"{limits}: no power.macro_mw for {', '.join(missing)}")
    return sum(table[cell] * count for cell, count in srams.items())


# register groups

def group_name(instance):
    """The RTL register of a flop: its name without the bit indices and the synthesis suffix."""
    name = re.sub(r'\$_[A-Z0-9_]+_$', '', instance)
    return re.sub(r'(\[\d+\])+$', '', name)


def register_groups(figures):
    """{group: [flops, largest output toggles per clock cycle, clock]}."""
    rates, clocks = figures['rates'], figures['clocks']
    groups = {}
    for row in figures['instances']:
        if row['kind'] != 'register':
            continue
        if not row['clock'] or row['clock'] not in clocks:
            raise CheckError(f"register {row['instance']} has no clock")
        sources = [rates.get(source.replace('/', '.')) for source in clocks[row['clock']]]
        if None in sources or not row['output_pins']:
            raise CheckError(f"no activity at the clock {row['clock']} or the outputs of {row['instance']}")
        cycles = max(sources) / 2
        outputs = []
        for pin in row['output_pins']:
            key = pin_key(row['instance'], pin)
            if key not in rates:
                raise CheckError(f"no activity for {key}")
            outputs.append(rates[key])
        load = max(outputs) / cycles if cycles else 0.0
        entry = groups.setdefault(group_name(row['instance']), [0, 0.0, row['clock']])
        entry[0] += 1
        entry[1] = max(entry[1], load)
    return groups


# output

def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(cell).ljust(width) for cell, width in zip(headings, widths)).rstrip(), rule]
    lines += ['  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return '\n'.join(lines + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--dir', required=True, help='folder of the power runs, one subfolder for each load')
    parser.add_argument('--loads', nargs='+', required=True)
    parser.add_argument('--levels', nargs='+', required=True, help='partitions first, then the top')
    parser.add_argument('--top', required=True)
    parser.add_argument('--copies', nargs='+', default=[], help='PARTITION=COUNT at the top')
    parser.add_argument('--limits', nargs='+', default=[], help="each level's limits file, in the order of --levels")
    parser.add_argument('--record', help='the recorded sign-off figures, for comparison')
    parser.add_argument('--summary', required=True)
    parser.add_argument('--json', required=True)
    options = parser.parse_args()

    if len(options.limits) != len(options.levels):
        raise CheckError('give one limits file for each level')
    copies = {}
    for entry in options.copies:
        name, _, count = entry.partition('=')
        if not count.isdigit():
            raise CheckError(f"--copies {entry}: not PARTITION=COUNT")
        copies[name] = int(count)
    partitions = [level for level in options.levels if level != options.top]

    check = Report('power breakdown')
    base = Path(options.dir)
    found = {}
    for load in options.loads:
        for level, limits in zip(options.levels, options.limits):
            folder = base / load / level
            figures = level_kinds(folder, base / load / f'{level}_kinds.tsv', partitions, check)
            figures['specified'] = specified_power(limits, figures['srams']) if figures['srams'] else 0.0
            whole = figures['own'] + figures['specified'] + sum(value for _, value in figures['copies'].values())
            if level != options.top:
                check.item(abs(whole - figures['power_mw']) < TOLERANCE_MW, f'{load} {level} sum',
                           f"kinds {figures['own']:.3f} mW and specified SRAM power {figures['specified']:.3f} mW "
                           f"add up to {whole:.3f} mW, the run's power_mw {figures['power_mw']:.3f} mW")
            found[load, level] = figures

        # The top counts each partition copy at the power of that partition's run.
        top = found[load, options.top]
        counted = {}
        for instance, (cell, view) in top['copies'].items():
            counted[cell] = counted.get(cell, 0) + 1
        for cell, count in copies.items():
            check.item(counted.get(cell) == count, f'{load} copies of {cell}', f"{counted.get(cell, 0)} at the top, {count} expected")
        composed = top['own'] + sum(view + found[load, cell]['power_mw'] for cell, view in top['copies'].values())
        check.item(abs(composed - top['power_mw']) < TOLERANCE_MW, f'{load} composition',
                   f"top's own {top['own']:.3f} mW + "
                   + ' + '.join(f"{counted[cell]} x {found[load, cell]['power_mw']:.3f} mW ({cell})" for cell in sorted(counted))
                   + f" = {composed:.3f} mW; the top's run gives {top['power_mw']:.3f} mW")

    # tables
    lines = []
    for load in options.loads:
        headings = ['kind'] + [level for level in options.levels]
        rows = []
        for key, title in KINDS:
            rows.append([title] + [f"{found[load, level][key]:.3f}" for level in options.levels])
        rows.append(['sum of the kinds'] + [f"{found[load, level]['own']:.3f}" for level in options.levels])
        rows.append(["SRAMs' specified power"] + [f"{found[load, level]['specified']:.3f}" for level in options.levels])
        rows.append(['power_mw of the run'] + [f"{found[load, level]['power_mw']:.3f}" for level in options.levels])
        window = found[load, options.levels[0]]['workload_ns']
        lines += [f"{load}: mW for one copy of each level ({', '.join(found[load, level]['run'] for level in options.levels)}, "
                  f"{window:.3f} ns of activity)", '', table(headings, rows), '']
        top = found[load, options.top]
        lines += [f"{load}: the top's power_mw {top['power_mw']:.3f} mW, of which its own cells {top['own']:.3f} mW", '']

    if options.record:
        try:
            recorded = {tuple(line.split(',')[:2]): line.split(',')[2] for line in Path(options.record).read_text().splitlines()[1:]}
        except (OSError, IndexError) as error:
            raise CheckError(f"{options.record}: {error}")
        for level in options.levels:
            value = recorded.get((level, 'power_mw'))
            if value is not None and 'workload' in options.loads:
                measured = found['workload', level]['power_mw']
                lines.append(f"record: {options.record} gives {level} power_mw {value} mW, measured {measured:.3f} mW"
                             + ('' if abs(float(value) - measured) < 0.01 * measured else ', which differs'))
        lines.append('')

    for level in options.levels:
        groups = {load: register_groups(found[load, level]) for load in options.loads}
        first = options.loads[0]
        ordered = sorted(groups[first], key=lambda name: (-groups[first][name][0] * groups[first][name][1], name))
        rows = []
        for name in ordered:
            flops, _, clock = groups[first][name]
            rows.append([name, clock, flops] + [f"{groups[load].get(name, [0, 0.0])[1]:.3f}" for load in options.loads]
                        + [f"{flops * groups[first][name][1]:.1f}"])
        lines += [f"{level}: register groups, sorted by flops times the {first} activity "
                  "(the largest toggle rate of any output over the clock rate, a lower bound on the loading cycles)", '',
                  table(['group', 'clock', 'flops'] + options.loads + [f'flops x {first}'], rows), '']

    Path(options.summary).write_text('\n'.join(lines))
    slim = {f'{load}/{level}': {key: value for key, value in figures.items() if key not in ('instances', 'rates')}
            for (load, level), figures in found.items()}
    Path(options.json).write_text(json.dumps(slim, indent=1))
    print(f"wrote {options.summary} and {options.json}")
    return check.finish()


if __name__ == '__main__':
    run(main)
