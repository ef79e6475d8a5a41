#!/usr/bin/env python3
import argparse
import re
import sys
from dataclasses import dataclass, field

SCAN_FLOP = re.compile(r'^SDF[HL]x')
BUFFER = re.compile(r'^(BUF|HB)')
INVERTER = re.compile(r'^(INV|CKINV)')
CLOCK_GATE = re.compile(r'^ICG')

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<mark>[()\[\]{},;.:=#])
""", re.VERBOSE)
COMMENT = re.compile(r'//[^\n]*|/\*.*?\*/', re.DOTALL)


class Fault(Exception):
    pass


@dataclass
class Module:
    name: str
    widths: dict = field(default_factory=dict)     # port or wire name to its bits, MSB first
    directions: dict = field(default_factory=dict)  # port bit to input or output
    masters: dict = field(default_factory=dict)    # instance to master
    pins: dict = field(default_factory=dict)       # instance to pin bit to net
    aliases: list = field(default_factory=list)


@dataclass
class Chain:
    index: int
    clock: str
    flops: int
    inversions: int


# LEF PIN DIRECTIONS
def read_lef(paths):
    outputs = {}
    for path in paths:
        macro = pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin and words[1].startswith('OUTPUT'):
                    outputs[macro].add(pin)
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


# VERILOG NETLIST
def tokens(path):
    with open(path) as text:
        source = COMMENT.sub(' ', text.read())
    for found in TOKEN.finditer(source):
        kind = found.lastgroup
        value = found.group(kind)
        if kind == 'escaped':
            value = value[1:]
        yield kind, value


class Reader:
    def __init__(self, path):
        self.stream = list(tokens(path))
        self.position = 0

    def peek(self):
        if self.position < len(self.stream):
            return self.stream[self.position][1]
        return None

    def take(self, expected=None):
        if self.position >= len(self.stream):
            raise Fault('unexpected end of the netlist')
        value = self.stream[self.position][1]
        if expected is not None and value != expected:
            raise Fault(f"expected '{expected}' but found '{value}'")
        self.position += 1
        return value

    def skip_statement(self):
        while self.take() != ';':
            pass

    def range(self):
        self.take('[')
        msb = int(self.take())
        self.take(':')
        lsb = int(self.take())
        self.take(']')
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))

    # A connection as a list of net bits, MSB first.
    def expression(self, module):
        if self.peek() == '{':
            self.take('{')
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == '}':
                    return bits
        kind = self.stream[self.position][0]
        value = self.take()
        if kind == 'number':
            width = int(value.split("'")[0]) if "'" in value and value.split("'")[0] else 1
            return ['constant'] * width
        if self.peek() == '[':
            self.take('[')
            msb = int(self.take())
            if self.peek() == ':':
                self.take(':')
                lsb = int(self.take())
                self.take(']')
                step = -1 if msb >= lsb else 1
                return [f'{value}[{bit}]' for bit in range(msb, lsb + step, step)]
            self.take(']')
            return [f'{value}[{msb}]']
        return module.widths.get(value, [value])


def read_netlists(paths):
    modules = {}
    for path in paths:
        reader = Reader(path)
        while reader.peek() is not None:
            if reader.take() != 'module':
                continue
            module = Module(reader.take())
            reader.skip_statement()
            while reader.peek() != 'endmodule':
                word = reader.take()
                if word in ('input', 'output', 'inout', 'wire'):
                    bits = reader.range() if reader.peek() == '[' else None
                    while True:
                        name = reader.take()
                        expanded = [f'{name}[{bit}]' for bit in bits] if bits else [name]
                        module.widths[name] = expanded
                        if word != 'wire':
                            for bit in expanded:
                                module.directions[bit] = word
                        if reader.take() == ';':
                            break
                elif word == 'assign':
                    left = reader.expression(module)
                    reader.take('=')
                    right = reader.expression(module)
                    reader.take(';')
                    module.aliases += list(zip(left, right))
                else:
                    master, instance = word, reader.take()
                    reader.take('(')
                    connections = {}
                    while reader.peek() != ')':
                        reader.take('.')
                        pin = reader.take()
                        reader.take('(')
                        bits = [] if reader.peek() == ')' else reader.expression(module)
                        reader.take(')')
                        if len(bits) == 1:
                            connections[pin] = bits[0]
                        else:
                            for offset, net in enumerate(bits):
                                connections[f'{pin}[{len(bits) - 1 - offset}]'] = net
                        if reader.peek() == ',':
                            reader.take(',')
                    reader.take(')')
                    reader.take(';')
                    module.masters[instance] = master
                    module.pins[instance] = connections
            reader.take('endmodule')
            modules[module.name] = module
    return modules


# CONNECTIVITY
class Netlist:
    def __init__(self, module, modules, outputs):
        self.module = module
        self.modules = modules
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.aliases:
            parent[find(left)] = find(right)
        self.canonical = find

        self.drivers = {}
        for bit, direction in module.directions.items():
            if direction == 'input':
                self.drivers[find(bit)] = ('port', bit)
        for instance, connections in module.pins.items():
            master = module.masters[instance]
            if master in modules:
                driving = {bit for bit, direction in modules[master].directions.items() if direction == 'output'}
            elif master in outputs:
                driving = outputs[master]
            elif connections:
                raise Fault(f'{instance}: no LEF or netlist gives the pins of {master}')
            else:
                continue
            for pin, net in connections.items():
                if pin in driving and net != 'constant':
                    self.drivers[find(net)] = ('cell', instance, pin)

    def master(self, instance):
        return self.module.masters[instance]

    def net(self, instance, pin):
        net = self.module.pins[instance].get(pin)
        if net is None:
            raise Fault(f'{instance}: pin {pin} is unconnected')
        return net

    # The driver behind a net through buffers and inverters, with the
    # inversions on the way.
    def source(self, net):
        inversions = 0
        for _ in range(10000):
            if net == 'constant':
                return ('constant', net), inversions
            driver = self.drivers.get(self.canonical(net))
            if driver is None:
                return ('undriven', net), inversions
            if driver[0] == 'port':
                return driver, inversions
            instance = driver[1]
            master = self.master(instance)
            if BUFFER.match(master):
                net = self.net(instance, 'A')
            elif INVERTER.match(master):
                inversions += 1
                net = self.net(instance, 'A')
            else:
                return driver, inversions
        raise Fault(f'loop of buffers behind {net}')

    # The port behind a clock net, through buffers, inverters and clock gates.
    def clock_root(self, net):
        inversions = 0
        for _ in range(10000):
            driver, step = self.source(net)
            inversions += step
            if driver[0] == 'port':
                return driver[1], inversions
            if driver[0] == 'cell' and CLOCK_GATE.match(self.master(driver[1])):
                net = self.net(driver[1], 'CLK')
                continue
            raise Fault(f'clock net {net} starts at {describe(driver)}')
        raise Fault(f'loop in the clock behind {net}')


def describe(driver):
    if driver[0] == 'cell':
        return f'pin {driver[2]} of {driver[1]}'
    return f'{driver[0]} {driver[1]}'


def port_index(name, port):
    found = re.fullmatch(rf'{port}\[(\d+)\]', name)
    return int(found.group(1)) if found else None


# One chain, from its output back
def follow_chain(netlist, segments, index, visited):
    flops = 0
    inversions = 0
    clocks = set()
    net = f'scan_out[{index}]'
    while True:
        driver, step = netlist.source(net)
        inversions += step
        if driver[0] == 'port':
            if driver[1] != f'scan_in[{index}]':
                raise Fault(f'starts at port {driver[1]}, not at scan_in[{index}]')
            break
        if driver[0] != 'cell':
            raise Fault(f'starts at {describe(driver)}')
        instance, pin = driver[1], driver[2]
        master = netlist.master(instance)
        if (instance, pin) in visited:
            raise Fault(f'meets pin {pin} of {instance} a second time')
        visited.add((instance, pin))

        if SCAN_FLOP.match(master) and pin == 'QN':
            flops += 1
            inversions += 1
            clock_pin = 'CLK'
            net = netlist.net(instance, 'SI')
        elif instance in segments and port_index(pin, 'scan_out') in segments[instance]:
            segment = segments[instance][port_index(pin, 'scan_out')]
            flops += segment.flops
            inversions += segment.inversions
            clock_pin = segment.clock
            net = netlist.net(instance, f'scan_in[{segment.index}]')
        else:
            raise Fault(f'passes through pin {pin} of {instance} ({master})')

        root, clock_inversions = netlist.clock_root(netlist.net(instance, clock_pin))
        if clock_inversions % 2:
            raise Fault(f'{instance} shifts on the falling edge of {root}')
        clocks.add(root)

    if len(clocks) != 1:
        raise Fault(f'has clocks {sorted(clocks) or "none"}')
    return Chain(index, clocks.pop(), flops, inversions)


# CHAINS OF ONE MODULE
# Each chain is followed back from its scan output. Submodules that have
# chains of their own count as one stage holding all their flops.
def module_chains(name, modules, outputs, done, faults):
    if name in done:
        return done[name]
    module = modules[name]
    netlist = Netlist(module, modules, outputs)
    segments = {}
    for instance, master in module.masters.items():
        if master in modules:
            segments[instance] = module_chains(master, modules, outputs, done, faults)

    def problem(text):
        faults.append(f'{name}: {text}')

    # Scan enables must come from scan_en unchanged.
    for instance, master in module.masters.items():
        if SCAN_FLOP.match(master) or (instance in segments and segments[instance]):
            pin = 'SE' if SCAN_FLOP.match(master) else 'scan_en'
            driver, inversions = netlist.source(netlist.net(instance, pin))
            if driver != ('port', 'scan_en') or inversions % 2:
                problem(f'{pin} of {instance} comes from {describe(driver)}, not from scan_en')

    chains = {}
    visited = set()
    outputs_of_chains = sorted((bit for bit in module.directions if port_index(bit, 'scan_out') is not None),
                               key=lambda bit: port_index(bit, 'scan_out'))
    for output in outputs_of_chains:
        index = port_index(output, 'scan_out')
        try:
            chains[index] = follow_chain(netlist, segments, index, visited)
        except Fault as error:
            problem(f'chain {index}: {error}')

    # Every scan flop is on exactly one chain.
    loose = [instance for instance, master in module.masters.items()
             if SCAN_FLOP.match(master) and (instance, 'QN') not in visited]
    if loose:
        problem(f'{len(loose)} scan flops are on no chain, such as {sorted(loose)[0]}')
    for instance, chains_inside in segments.items():
        for index in chains_inside:
            if (instance, f'scan_out[{index}]') not in visited:
                problem(f'chain {index} of {instance} is on no chain of {name}')

    done[name] = chains
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlists', nargs='+', help='Verilog netlists, the top and the modules under it')
    parser.add_argument('--top', required=True)
    parser.add_argument('--lef', action='append', default=[], help='LEF file, repeated')
    parser.add_argument('-o', '--output', required=True)
    options = parser.parse_args()

    try:
        outputs = read_lef(options.lef)
        modules = read_netlists(options.netlists)
        if options.top not in modules:
            raise Fault(f'no module {options.top} in {" ".join(options.netlists)}')
        faults = []
        chains = module_chains(options.top, modules, outputs, {}, faults)
    except (Fault, OSError) as error:
        sys.exit(f'error: {error}')
    if not chains:
        faults.append(f'{options.top}: no scan chain')

    for fault in faults:
        print(f'error: {fault}', file=sys.stderr)
    if faults:
        sys.exit(1)

    with open(options.output, 'w') as table:
        table.write('chain clock flops inversions\n')
        for chain in sorted(chains.values(), key=lambda chain: chain.index):
            table.write(f'{chain.index} {chain.clock} {chain.flops} {chain.inversions}\n')
    for chain in sorted(chains.values(), key=lambda chain: chain.index):
        print(f'chain {chain.index:2d} {chain.clock:5s} {chain.flops:5d} flops {chain.inversions:5d} inversions')


if __name__ == '__main__':
    main()
