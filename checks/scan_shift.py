#!/usr/bin/env python3
"""Scan shift of one level's netlist with its partitions, run in the simulator"""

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
        self.ranges = {}
        self.instances = {}
        self.pins = {}
        self.loads = {}
        aliases = {}
        for statement in body.split(';')[1:]:
            words = statement.split()
            if not words:
                continue
            if words[0] in ('input', 'output', 'inout', 'wire'):
                found = re.match(r'\s*(input|output|inout|wire)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)', statement, re.S)
                if not found:
                    raise CheckError(f"{path}: unparsed declaration: {' '.join(words)[:120]}")
                for name in found.group(5).replace(',', ' ').split():
                    if found.group(2):
                        self.ranges[name] = (int(found.group(3)), int(found.group(4)))
                    if found.group(1) != 'wire':
                        width = abs(int(found.group(3)) - int(found.group(4))) + 1 if found.group(2) else 0
                        self.ports[name] = (found.group(1), width)
                continue
            if words[0] in ('reg', 'supply0', 'supply1'):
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
            for pin, expression in re.findall(r'\.(\w+)\s*\(([^()]*)\)', connections):
                nets = self.bits(expression, path)
                if len(nets) == 1 and not expression.strip().startswith('{') and not self.is_bus(expression):
                    self.pins[(name, pin)] = nets[0]
                    continue
                for index, net in enumerate(reversed(nets)):
                    self.pins[(name, f"{pin}[{index}]")] = net
        self.aliases = aliases
        for (name, pin), net in self.pins.items():
            self.loads.setdefault(self.net(net), []).append((name, pin))

    def is_bus(self, expression):
        expression = expression.strip()
        return expression in self.ranges or bool(re.fullmatch(r'\S+\[\d+:\d+\]', expression))

    # Nets of a connection, most significant bit first; an open connection has none.
    def bits(self, expression, path):
        expression = expression.strip()
        if expression.startswith('{'):
            if not expression.endswith('}'):
                raise CheckError(f"{path}: unparsed connection: {expression[:120]}")
            nets = []
            for term in expression[1:-1].split(','):
                nets += self.bits(term, path)
            return nets
        if not expression:
            return []
        if expression.startswith('\\'):
            return [expression]
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ]+)", expression)
        if constant:
            size, base, digits = constant.groups()
            if base == 'h':
                digits = ''.join(f"{int(digit, 16):04b}" if digit not in 'xXzZ' else digit * 4 for digit in digits)
            digits = digits.rjust(int(size), '0')[-int(size):]
            return [f"1'b{digit.lower()}" for digit in digits]
        part = re.fullmatch(r'(\w+)\[(\d+):(\d+)\]', expression)
        if part:
            name, high, low = part.group(1), int(part.group(2)), int(part.group(3))
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if expression in self.ranges:
            high, low = self.ranges[expression]
            step = -1 if high >= low else 1
            return [f"{expression}[{index}]" for index in range(high, low + step, step)]
        if re.fullmatch(r"[\w\[\]']+", expression):
            return [expression]
        raise CheckError(f"{path}: unparsed connection: {expression[:120]}")

    def net(self, name):
        for _ in range(100):
            if name not in self.aliases:
                return name
            name = self.aliases[name]
        raise CheckError(f"assignments to {name} loop")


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


# Repair also inverts with the clock inverters (CKINVDC*) on data nets.
def inverting(master):
    return master.startswith(('INV', 'CKINV'))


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
            inverters += inverting(netlist.instances[driver[0]])
            net = netlist.pins.get((driver[0], 'A'))
        else:
            return None, f"{where} does not lead back to {source}"
    return (flops, inverters), None


# The net behind a net through buffers, with the inverters on the way.
def trace_back(netlist, passes, net):
    inverters = 0
    for _ in range(1000):
        if net is None:
            return None, inverters
        net = netlist.net(net)
        driver = next(((name, pin) for name, pin in netlist.loads.get(net, [])
                       if pin == 'Y' and matches(netlist.instances[name], passes)), None)
        if driver is None:
            return net, inverters
        inverters += inverting(netlist.instances[driver[0]])
        net = netlist.pins.get((driver[0], 'A'))
    raise CheckError(f"buffers behind {net} loop")


class Level:
    def __init__(self, table_path, netlist_path, chains_path):
        self.table = layout_data.read_table(table_path)
        self.name = self.table.one('level')[0]
        self.netlist = Netlist(netlist_path)
        if self.netlist.name != self.name:
            raise CheckError(f"{netlist_path} holds {self.netlist.name}, the table {table_path} is for {self.name}")
        scan_in = self.netlist.ports.get('scan_in', ('', 0))
        scan_out = self.netlist.ports.get('scan_out', ('', 0))
        if scan_in[0] != 'input' or scan_out[0] != 'output' or not scan_in[1] or not scan_out[1]:
            raise CheckError(f"{self.name} has no scan_in and scan_out buses")
        self.chains = read_chains(chains_path)
        stated = {int(number): clock for number, clock, *blocks in self.table.all('scan_chain') if not blocks}
        if set(stated) != set(self.chains):
            raise CheckError(f"{chains_path} has chains {sorted(self.chains)}, the table gives {self.name}'s own {sorted(stated)}")
        for number, chain in self.chains.items():
            if chain['clock'] != stated[number]:
                raise CheckError(f"chain {number} is on {chain['clock']} in {chains_path}, on {stated[number]} in the table")
        self.traced = {}

    def trace(self, number):
        if number not in self.traced:
            self.traced[number] = trace_chain(self.netlist, self.table, number, self.chains[number]['members'])
        return self.traced[number]


# A top chain enters a partition at one of its scan inputs, runs through that partition's own
# chain and leaves at the scan output of the same number.
def trace_through(top, number, clock, instance, partitions, taken):
    netlist = top.netlist
    passes = top.table.one('buffer_masters')
    master = netlist.instances.get(instance)
    if master is None:
        return None, (instance, 0), f"{instance} is not in the netlist"
    if master not in partitions:
        raise CheckError(f"chain {number} passes through {instance} ({master}), and no netlist of {master} was given")
    part = partitions[master]

    entry = netlist.net(f"scan_in[{number}]")
    reached = []
    for bit in range(part.netlist.ports['scan_in'][1]):
        root, inverters = trace_back(netlist, passes, netlist.pins.get((instance, f"scan_in[{bit}]")))
        if root == entry:
            reached.append((bit, inverters))
    if len(reached) != 1:
        return None, (instance, 0), f"scan_in[{number}] reaches {len(reached)} scan inputs of {instance} through buffers, not one"
    (bit, entry_inverters), = reached
    if bit not in part.chains:
        return None, (instance, 0), f"scan_in[{number}] reaches scan_in[{bit}] of {instance}, which has no chain {bit}"
    chain = part.chains[bit]
    through = (f"{instance} chain {bit}", chain['length'])
    if (instance, bit) in taken:
        return None, through, f"{instance} chain {bit} is on chain {taken[(instance, bit)]} already"
    taken[(instance, bit)] = number

    root, _ = trace_back(netlist, passes, netlist.pins.get((instance, chain['clock'])))
    if root != netlist.net(clock):
        return None, through, f"{chain['clock']} of {instance} comes from {root}, not from {clock}"
    stages, fault = part.trace(bit)
    if fault:
        return None, through, f"{instance} chain {bit}: {fault}"
    root, exit_inverters = trace_back(netlist, passes, f"scan_out[{number}]")
    if (instance, f"scan_out[{bit}]") not in netlist.loads.get(root, []):
        others = [f"{name}.{pin}" for name, pin in netlist.loads.get(root, [])][:3]
        return None, through, (f"scan_out[{number}] is on net {root}, not reached from scan_out[{bit}] of {instance} "
                               f"through buffers (net has {others})")
    return (stages[0], stages[1] + entry_inverters + exit_inverters), through, None


# testbench

def bits(value, width):
    return f"{width}'b{value:0{width}b}" if width else f"1'b{value}"


def write_testbench(options):
    top = Level(options.table, options.netlist, options.chains)
    level = top.name
    netlist = top.netlist
    partitions = {}
    for paths in options.partition:
        part = Level(*paths)
        partitions[part.name] = part

    plan = {'level': level, 'chains': {}}
    taken = {}
    for number, clock, *blocks in top.table.all('scan_chain'):
        number = int(number)
        if len(blocks) > 1:
            raise CheckError(f"{top.table.path}: chain {number} names {len(blocks)} partitions, one at most")
        if blocks:
            stages, (through, length), fault = trace_through(top, number, clock, blocks[0], partitions, taken)
        else:
            through, length = None, top.chains[number]['length']
            stages, fault = top.trace(number)
        plan['chains'][number] = {'clock': clock, 'length': length, 'through': through, 'stages': stages, 'fault': fault}
    chains = plan['chains']
    if max(chains) >= netlist.ports['scan_in'][1]:
        raise CheckError(f"{level} has {netlist.ports['scan_in'][1]} scan inputs, too few for chain {max(chains)}")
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
    parities = [sum(chains[n]['stages'] or (chains[n]['length'], 0)) % 2 for n in numbers]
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
        if chain.get('through'):
            text = f"through {chain['through']}, " + text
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
    bench.add_argument('--partition', nargs=3, action='append', default=[], metavar=('TABLE', 'NETLIST', 'CHAINS'),
                       help="a partition's table, netlist and scan_chains.txt, for the chains of the top through it")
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
