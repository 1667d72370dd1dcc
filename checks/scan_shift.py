#!/usr/bin/env python3
"""Scan shift of one level's netlist, run in the simulator"""

import argparse
import json
import re

import layout_data
from layout_data import CheckError, Report, matches, plain

EXTRA_BITS = 16
PERIOD_NS = 10


# netlist

class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f"{path}: {error.strerror}")
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
        text = re.sub(r'//[^\n]*', ' ', text)
        modules = re.findall(r'\bmodule\s+(\w+)(.*?)\bendmodule\b', text, flags=re.S)
        if len(modules) != 1:
            raise CheckError(f"{path}: holds {len(modules)} modules, a level's netlist has one")
        self.name, body = modules[0]
        self.ports = {}
        self.instances = {}
        self.pins = {}
        self.loads = {}
        aliases = {}
        for statement in body.split(';')[1:]:
            words = statement.split()
            if not words:
                continue
            if words[0] in ('input', 'output', 'inout'):
                found = re.match(r'\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)', statement, re.S)
                for name in found.group(5).replace(',', ' ').split():
                    width = abs(int(found.group(3)) - int(found.group(4))) + 1 if found.group(2) else 0
                    self.ports[name] = (found.group(1), width)
                continue
            if words[0] in ('wire', 'reg', 'supply0', 'supply1'):
                continue
            if words[0] == 'assign':
                found = re.match(r'\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]\']+)\s*$', statement, re.S)
                if not found:
                    raise CheckError(f"{path}: unparsed assignment: {' '.join(words)[:120]}")
                aliases[found.group(1).strip()] = found.group(2).strip()
                continue
            found = re.match(r'\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$', statement, re.S)
            if not found:
                raise CheckError(f"{path}: unparsed statement: {' '.join(words)[:120]}")
            master, name, connections = found.groups()
            name = plain(name)
            self.instances[name] = master
            for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)', connections):
                if net:
                    self.pins[(name, pin)] = net.strip()
        self.aliases = aliases
        for (name, pin), net in self.pins.items():
            self.loads.setdefault(self.net(net), []).append((name, pin))

    def net(self, name):
        for _ in range(100):
            if name not in self.aliases:
                return name
            name = self.aliases[name]
        raise CheckError(f"assignments to {name} loop")

    def header(self):
        """The module's ports alone, for a stub of a partition."""
        lines = [f"module {self.name} ({', '.join(self.ports)});"]
        for name, (direction, width) in self.ports.items():
            lines.append(f"  {direction} {f'[{width - 1}:0] ' if width else ''}{name};")
        lines.append("endmodule")
        return '\n'.join(lines) + '\n'


def read_chains(path):
    chains = {}
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    current = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == 'chain' and len(words) == 6 and words[2] == 'clock' and words[4] == 'length':
            current = {'clock': words[3], 'length': int(words[5]), 'members': []}
            chains[int(words[1])] = current
        elif len(words) == 1 and current is not None and line.startswith(' '):
            current['members'].append(words[0])
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
    for number, chain in chains.items():
        if len(chain['members']) != chain['length']:
            raise CheckError(f"{path}: chain {number} states {chain['length']} flops and lists {len(chain['members'])}")
    return chains


# Inverting stages along each link, traced back from the next scan input to the flop before it.
def trace_chain(netlist, table, number, members):
    scan_masters = table.one('scan_masters')
    scan_input, *scan_outputs = table.one('scan_pins')
    passes = table.one('buffer_masters')
    inverting_outputs = [pin for pin in scan_outputs if pin.endswith('N')]
    inverters = 0
    flops = 0
    for index in range(len(members) + 1):
        if index < len(members):
            target = members[index]
            if target not in netlist.instances:
                return None, f"{target} is not in the netlist"
            if not matches(netlist.instances[target], scan_masters):
                return None, f"{target} is a {netlist.instances[target]}, no scan flop"
            net = netlist.pins.get((target, scan_input))
            where = f"{scan_input} of {target}"
        else:
            net = f"scan_out[{number}]"
            where = net
        if index == 0:
            source, source_net = f"scan_in[{number}]", f"scan_in[{number}]"
        else:
            previous = members[index - 1]
            output = next((pin for pin in scan_outputs if (previous, pin) in netlist.pins), None)
            if output is None:
                return None, f"{previous} drives no scan output pin"
            source, source_net = f"{output} of {previous}", netlist.net(netlist.pins[(previous, output)])
            flops += output in inverting_outputs
        for _ in range(1000):
            if net is None:
                return None, f"{where} is open"
            net = netlist.net(net)
            if net == source_net:
                break
            driver = next(((name, pin) for name, pin in netlist.loads.get(net, [])
                           if pin == 'Y' and matches(netlist.instances[name], passes)), None)
            if driver is None:
                others = [f"{name}.{pin}" for name, pin in netlist.loads.get(net, [])][:3]
                return None, f"{where} is on net {net}, not reached from {source} through buffers (net has {others})"
            inverters += netlist.instances[driver[0]].startswith('INV')
            net = netlist.pins.get((driver[0], 'A'))
        else:
            return None, f"{where} does not lead back to {source}"
    return (flops, inverters), None


# testbench

def bits(value, width):
    return f"{width}'b{value:0{width}b}" if width else f"1'b{value}"


def write_testbench(options):
    table = layout_data.read_table(options.table)
    level = table.one('level')[0]
    netlist = Netlist(options.netlist)
    if netlist.name != level:
        raise CheckError(f"{options.netlist} holds {netlist.name}, the table is for {level}")
    chains = read_chains(options.chains)
    stated = {int(number): clock for number, clock, *blocks in table.all('scan_chain') if not blocks}
    if set(stated) != set(chains):
        raise CheckError(f"{options.chains} has chains {sorted(chains)}, the table gives this level's own {sorted(stated)}")
    for number, chain in chains.items():
        if chain['clock'] != stated[number]:
            raise CheckError(f"chain {number} is on {chain['clock']} in {options.chains}, on {stated[number]} in the table")

    plan = {'level': level, 'chains': {}}
    for number, chain in sorted(chains.items()):
        stages, fault = trace_chain(netlist, table, number, chain['members'])
        plan['chains'][number] = {'clock': chain['clock'], 'length': chain['length'],
                                  'stages': stages, 'fault': fault}
    width = netlist.ports.get('scan_in', (None, 0))[1]
    if netlist.ports.get('scan_in', ('',))[0] != 'input' or netlist.ports.get('scan_out', ('',))[0] != 'output':
        raise CheckError(f"{level} has no scan_in and scan_out buses")
    clocks = sorted({chain['clock'] for chain in chains.values()})
    holds = dict(hold.split('=', 1) for hold in options.hold)
    for name in clocks + list(holds):
        if name not in netlist.ports or netlist.ports[name][0] != 'input':
            raise CheckError(f"{name} is no input port of {level}")

    count = len(chains)
    numbers = sorted(chains)
    cycles = max(2 * chain['length'] + EXTRA_BITS for chain in chains.values())
    lines = ["`timescale 1ns/1ps", f"module scan_shift_tb;", "  reg clock = 1'b0;",
             f"  always #{PERIOD_NS / 2:g} clock = ~clock;", ""]
    lines.append("  // ports")
    connections = []
    for name, (direction, port_width) in netlist.ports.items():
        declared = f"[{port_width - 1}:0] " if port_width else ''
        if direction == 'input' and name in clocks:
            connections.append(f".{name}(clock)")
            continue
        kind = 'reg' if direction == 'input' else 'wire'
        lines.append(f"  {kind} {declared}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"  {level} dut ({', '.join(connections)});")
    lines.append("")

    lines.append("  // Data inputs stay unknown and resets asserted, so that neither can reach a chain in shift.")
    lines.append("  initial begin")
    for name, (direction, port_width) in netlist.ports.items():
        if direction != 'input' or name in clocks or name == 'scan_in':
            continue
        value = holds.get(name)
        lines.append(f"    {name} = {bits(int(value), port_width) if value is not None else chr(39) + 'x'};")
    lines.append("  end")
    lines.append("")

    lines.append("  // chains under test")
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  int number [CHAINS] = '{{{', '.join(str(n) for n in numbers)}}};")
    lines.append(f"  int length [CHAINS] = '{{{', '.join(str(chains[n]['length']) for n in numbers)}}};")
    parities = [sum(plan['chains'][n]['stages'] or (chains[n]['length'], 0)) % 2 for n in numbers]
    lines.append(f"  bit invert [CHAINS] = '{{{', '.join(str(p) for p in parities)}}};")
    lines.append("  bit pattern [CHAINS][CYCLES];")
    lines.append("  int compared [CHAINS];")
    lines.append("  int wrong [CHAINS];")
    lines.append("  int first_wrong [CHAINS];")
    lines.append("  logic first_value [CHAINS];")
    lines.append("")
    lines.append("  // one 32-bit Galois LFSR a chain")
    lines.append("  initial begin")
    lines.append("    for (int c = 0; c < CHAINS; c++) begin")
    lines.append("      bit [31:0] lfsr;")
    lines.append("      lfsr = 32'h1d872b41 ^ (32'h9e3779b9 * (number[c] + 1));")
    lines.append("      for (int k = 0; k < CYCLES; k++) begin")
    lines.append("        pattern[c][k] = lfsr[0];")
    lines.append("        lfsr = (lfsr >> 1) ^ (lfsr[0] ? 32'h80200003 : 32'h0);")
    lines.append("      end")
    lines.append("      compared[c] = 0;")
    lines.append("      wrong[c] = 0;")
    lines.append("      first_wrong[c] = -1;")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("  // shift: compare and drive at each falling edge, k rising edges done")
    lines.append("  initial begin")
    lines.append("    scan_in = '0;")
    lines.append("    #1;")
    lines.append("    for (int k = 0; k <= CYCLES; k++) begin")
    lines.append("      for (int c = 0; c < CHAINS; c++) begin")
    lines.append("        if (k >= length[c] && k - length[c] < CYCLES) begin")
    lines.append("          logic expected;")
    lines.append("          expected = pattern[c][k - length[c]] ^ invert[c];")
    lines.append("          compared[c]++;")
    lines.append("          if (scan_out[number[c]] !== expected) begin")
    lines.append("            if (first_wrong[c] < 0) begin")
    lines.append("              first_wrong[c] = k;")
    lines.append("              first_value[c] = scan_out[number[c]];")
    lines.append("            end")
    lines.append("            wrong[c]++;")
    lines.append("          end")
    lines.append("        end")
    lines.append("        if (k < CYCLES)")
    lines.append("          scan_in[number[c]] = pattern[c][k];")
    lines.append("      end")
    lines.append("      @(posedge clock);")
    lines.append("      @(negedge clock);")
    lines.append("    end")
    lines.append("    for (int c = 0; c < CHAINS; c++)")
    lines.append("      $display(\"SCAN chain %0d length %0d invert %0d compared %0d wrong %0d first %0d got %b\",")
    lines.append("               number[c], length[c], invert[c], compared[c], wrong[c], first_wrong[c], first_value[c]);")
    lines.append("    $display(\"SCAN DONE after %0d shifts\", CYCLES);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")

    with open(options.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
        for path in options.stub:
            handle.write('\n' + Netlist(path).header())
    with open(options.plan, 'w') as handle:
        json.dump(plan, handle, indent=1)
    print(f"{level}: {count} chains, {cycles} shifts, testbench {options.out}")
    return 0


# verdict

def judge(options):
    try:
        with open(options.plan) as handle:
            plan = json.load(handle)
        with open(options.log) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise CheckError(f"{error.filename}: {error.strerror}")
    results = {}
    done = False
    for line in lines:
        found = re.match(r'SCAN chain (\d+) length (\d+) invert (\d) compared (\d+) wrong (\d+) first (-?\d+) got (\S+)\s*$', line)
        if found:
            number, length, invert, compared, wrong, first = (int(value) for value in found.groups()[:6])
            results[number] = (length, invert, compared, wrong, first, found.group(7))
        elif line.startswith('SCAN DONE'):
            done = True
        elif line.startswith('SCAN'):
            raise CheckError(f"{options.log}: unparsed line: {line.strip()}")
    if not done:
        raise CheckError(f"{options.log}: the run did not finish its shifts")

    report = Report(f"scan shift {plan['level']}")
    for key, chain in sorted(plan['chains'].items(), key=lambda item: int(item[0])):
        number = int(key)
        name = f"chain {number}"
        length = chain['length']
        if number not in results:
            report.item(False, name, "no result from the run")
            continue
        _, invert, compared, wrong, first, value = results[number]
        parity = 'odd' if invert else 'even'
        text = f"length {length} on {chain['clock']}, "
        if chain['fault']:
            outcome = (f"{wrong} of {compared} bits wrong, first after {first} shifts (got {value})" if wrong
                       else f"all {compared} bits as expected")
            report.item(False, name, text + f"path not traced ({chain['fault']}), "
                        f"run with {parity} parity from the flops alone: {outcome}")
            continue
        inverting_flops, inverters = chain['stages']
        text += f"{inverting_flops} inverting flops, {inverters} inverter{'' if inverters == 1 else 's'}, parity {parity}: "
        needed = length + EXTRA_BITS
        if wrong:
            report.item(False, name, text + f"{wrong} of {compared} bits wrong, first after {first} shifts (got {value})")
        elif compared < needed:
            report.item(False, name, text + f"only {compared} bits compared, {needed} needed")
        else:
            report.item(True, name, text + f"all {compared} bits out after {length} shifts")
    return report.finish()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)
    bench = commands.add_parser('testbench', help="write the level's shift testbench")
    bench.add_argument('--table', required=True, help="the level's table in checks/")
    bench.add_argument('--netlist', required=True, help="the level's netlist")
    bench.add_argument('--chains', required=True, help='scan_chains.txt of the level')
    bench.add_argument('--stub', nargs='*', default=[], help='netlists of partitions, stubbed by their ports')
    bench.add_argument('--hold', nargs='*', default=[], help='PORT=VALUE held through the run')
    bench.add_argument('--out', required=True, help='testbench to write')
    bench.add_argument('--plan', required=True, help='chains and their traced inversions, for the verdict')
    verdict = commands.add_parser('judge', help="judge the run's log")
    verdict.add_argument('--plan', required=True)
    verdict.add_argument('--log', required=True)
    options = parser.parse_args()
    return write_testbench(options) if options.command == 'testbench' else judge(options)


if __name__ == '__main__':
    layout_data.run(main)
