#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
import threading
from collections import defaultdict

problems = []


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# LIBERTY FUNCTIONS
class Function:
    """A Liberty function over the named inputs, as a truth table."""

    def __init__(self, text, inputs):
        self.inputs = inputs
        self.count = len(inputs)
        self.full = (1 << (1 << self.count)) - 1
        self.tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
        self.position = 0
        self.table = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot parse function '{text}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        value = self.parse_and()
        while self.peek() in ("+", "|"):
            self.take()
            value |= self.parse_and()
        return value

    def parse_and(self):
        value = self.parse_xor()
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            value &= self.parse_xor()
        return value

    def parse_xor(self):
        value = self.parse_unary()
        while self.peek() == "^":
            self.take()
            value ^= self.parse_unary()
        return value

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return self.full ^ self.parse_unary()
        value = self.parse_primary()
        while self.peek() == "'":
            self.take()
            value = self.full ^ value
        return value

    def parse_primary(self):
        token = self.take()
        if token == "(":
            value = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
            return value
        if token == "1":
            return self.full
        if token == "0":
            return 0
        if token in self.inputs:
            return variable_mask(self.inputs.index(token), self.count)
        raise ValueError(f"unknown input '{token}'")


_masks = {}


def variable_mask(index, count):
    key = (index, count)
    if key not in _masks:
        mask = 0
        for row in range(1 << count):
            if (row >> index) & 1:
                mask |= 1 << row
        _masks[key] = mask
    return _masks[key]


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = None
        self.clock_pins = set()
        self.inputs = []
        self.tables = {}

    def finish(self):
        self.inputs = sorted(pin for pin, direction in self.directions.items() if direction == "input")
        if self.sequential is not None:
            return
        for pin, text in self.functions.items():
            self.tables[pin] = Function(text, self.inputs).table


def read_liberty(paths):
    header = re.compile(r'^\s*(\w+)\s*\(\s*"?([^",)]*)[^)]*\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
    cells = {}
    types = {}
    for path in paths:
        stack = []
        cell = None
        pin = None
        bus = None
        bus_direction = None
        bus_type = None
        bus_pins = False
        type_name = None
        with open_text(path) as handle:
            for line in handle:
                match = header.match(line)
                if match:
                    kind, name = match.groups()
                    stack.append(kind)
                    if kind == "cell":
                        cell = Cell(name)
                    elif cell is None and kind == "type":
                        type_name = name
                        types[name] = {}
                    elif cell is not None and kind == "pin" and stack[-2] in ("cell", "bus"):
                        pin = name
                        if stack[-2] == "bus":
                            bus_pins = True
                            if bus_direction:
                                cell.directions[pin] = bus_direction
                    elif cell is not None and kind == "bus" and stack[-2] == "cell":
                        bus = name
                        bus_direction = None
                        bus_type = None
                        bus_pins = False
                    elif cell is not None and kind in ("ff", "latch", "statetable"):
                        cell.sequential = cell.sequential or {"kind": kind}
                    if line.count("}") >= line.count("{"):
                        stack.pop()
                    continue
                if "}" in line and "{" not in line:
                    for _ in range(line.count("}")):
                        if not stack:
                            break
                        kind = stack.pop()
                        if kind == "cell" and cell is not None:
                            cell.finish()
                            cells[cell.name] = cell
                            cell = None
                        elif kind == "pin":
                            pin = None
                        elif kind == "type":
                            type_name = None
                        elif kind == "bus" and cell is not None:
                            # A bus given by its type alone has no pin groups.
                            if not bus_pins and bus_type in types and bus_direction:
                                width = types[bus_type]
                                low = min(width["bit_from"], width["bit_to"])
                                high = max(width["bit_from"], width["bit_to"])
                                for bit in range(low, high + 1):
                                    cell.directions[f"{bus}[{bit}]"] = bus_direction
                            elif not bus_pins:
                                fail(f"{path}: bus {bus} of {cell.name} has neither pins nor a known type")
                            bus = None
                    continue
                if cell is None:
                    match = attribute.match(line)
                    if type_name is not None and match and match.group(1) in ("bit_from", "bit_to"):
                        types[type_name][match.group(1)] = int(match.group(2))
                    continue
                match = attribute.match(line)
                if not match:
                    continue
                key, value = match.groups()
                top = stack[-1] if stack else None
                if top == "pin" and pin is not None:
                    if key == "direction":
                        cell.directions[pin] = value
                    elif key in ("function", "state_function"):
                        cell.functions[pin] = value
                    elif key == "clock" and value == "true":
                        cell.clock_pins.add(pin)
                elif top == "bus" and key == "direction":
                    bus_direction = value
                elif top == "bus" and key == "bus_type":
                    bus_type = value
                elif top in ("ff", "latch", "statetable") and cell.sequential is not None:
                    cell.sequential[key] = value
                elif top == "cell" and key == "clock_gating_integrated_cell":
                    cell.sequential = cell.sequential or {"kind": "icg"}
                    cell.sequential["icg"] = value
    return cells


def register_kind(cell):
    """What a register does with its pins, the same for every size and Vt."""
    if cell.sequential is None:
        return None
    state = tuple(sorted(cell.sequential.items()))
    outputs = tuple(sorted(cell.functions.items()))
    return (state, outputs, tuple(cell.inputs))


# CANONICAL CONES
# Every net gets the number of a shared node. Nodes are interned, so two
# nets with the same number compute the same function of the same leaves.
nodes = {}
node_list = []


def intern(key):
    number = nodes.get(key)
    if number is None:
        number = len(node_list)
        nodes[key] = number
        node_list.append(key)
    return number


_classes = {}


def symmetry_classes(table, count):
    key = (table, count)
    if key in _classes:
        return _classes[key]
    parent = list(range(count))

    def root(index):
        while parent[index] != index:
            index = parent[index]
        return index

    for first in range(count):
        for second in range(first + 1, count):
            if root(first) == root(second):
                continue
            first_mask = variable_mask(first, count)
            second_mask = variable_mask(second, count)
            only_first = table & first_mask & ~second_mask
            only_second = table & second_mask & ~first_mask
            shift = (1 << first) - (1 << second)
            moved = only_first >> shift if shift > 0 else only_first << -shift
            if moved == only_second:
                parent[root(second)] = root(first)
    groups = defaultdict(list)
    for index in range(count):
        groups[root(index)].append(index)
    result = [group for group in groups.values() if len(group) > 1]
    _classes[key] = result
    return result


def flip_input(table, index, count):
    mask = variable_mask(index, count)
    shift = 1 << index
    return ((table & mask) >> shift) | ((table & ~mask & ((1 << (1 << count)) - 1)) << shift)


INVERT = 0b01
BUFFER = 0b10


def make_node(table, children):
    count = len(children)
    full = (1 << (1 << count)) - 1
    children = list(children)

    # Inverters on leaves are folded into the gate that reads them.
    for index, child in enumerate(children):
        key = node_list[child]
        if key[0] == "F" and key[1] == INVERT and len(key[2]) == 1:
            children[index] = key[2][0]
            table = flip_input(table, index, count)

    if count == 1:
        if table == BUFFER:
            return children[0]
        if table == INVERT:
            key = node_list[children[0]]
            if key[0] == "F":
                inner = key[2]
                return intern(("F", ((1 << (1 << len(inner))) - 1) ^ key[1], inner))
    if table == 0 or table == full:
        return intern(("C", 1 if table else 0))

    for group in symmetry_classes(table, count):
        values = sorted(children[index] for index in group)
        for index, value in zip(group, values):
            children[index] = value
    return intern(("F", table, tuple(children)))


# DESIGNS
class Design:
    def __init__(self, label):
        self.label = label
        self.masters = {}
        self.pins = defaultdict(dict)
        self.drivers = {}
        self.loads = defaultdict(set)
        self.ports = {}
        self.port_nets = {}
        self.clock_nets = set()
        self.memo = {}
        self.signatures = {}

    def connect(self, instance, pin, net, direction):
        self.pins[instance][pin] = net
        if direction == "output":
            if net in self.drivers and self.drivers[net] != (instance, pin):
                problems.append(f"{self.label}: net {net} has two drivers")
            self.drivers[net] = (instance, pin)
        else:
            self.loads[net].add((instance, pin))


def verilog_name(token):
    """Netlist name in the form the routed DEF uses."""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def read_verilog(path, cells, macros, label):
    text = open_text(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    design = Design(label)
    ranges = {}
    token = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    statements = re.split(r";", text)
    body_seen = False
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("module"):
            body_seen = True
            continue
        if statement.startswith("endmodule"):
            break
        if not body_seen:
            continue
        match = re.match(r"(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
        if match:
            kind, _, high, low, names = match.groups()
            for name in re.findall(token, names):
                name = verilog_name(name)
                if high is not None:
                    ranges[name] = (int(high), int(low))
                if kind in ("input", "output"):
                    bits = [name] if high is None else [f"{name}[{bit}]" for bit in bit_range(int(high), int(low))]
                    for bit in bits:
                        design.ports[bit] = kind
            continue
        if statement.startswith("assign"):
            problems.append(f"{label}: assign statements are not read: {statement[:60]}")
            continue
        match = re.match(rf"({token})\s+({token})\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            problems.append(f"{label}: cannot read '{statement[:80]}'")
            continue
        master, instance, connections = match.groups()
        instance = verilog_name(instance)
        design.masters[instance] = master
        cell = cells.get(master) or macros.get(master)
        if cell is None:
            problems.append(f"{label}: {instance} is a {master}, which no Liberty file holds")
            continue
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", connections, re.S):
            if not expression:
                continue
            bits = expand(expression, ranges)
            if len(bits) == 1 and pin in cell.directions:
                names = [pin]
            else:
                names = [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
            for name, net in zip(names, bits):
                direction = cell.directions.get(name)
                if direction is None:
                    problems.append(f"{label}: {master} has no pin {name}")
                    continue
                design.connect(instance, name, net, direction)

    for port, direction in design.ports.items():
        design.port_nets[port] = port
        if direction == "input":
            design.drivers[port] = ("<port>", port)
        else:
            design.loads[port].add(("<port>", port))
    return design


def bit_range(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def expand(expression, ranges):
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        inner = expression[1:-1]
        for part in split_top(inner):
            bits.extend(expand(part, ranges))
        return bits
    match = re.match(r"(\d+)'([bh])([0-9a-fA-FxzXZ_]+)$", expression)
    if match:
        width, base, digits = match.groups()
        digits = digits.replace("_", "")
        value = int(digits, 2 if base == "b" else 16)
        return [f"<const{(value >> bit) & 1}>" for bit in reversed(range(int(width)))]
    match = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?$", expression)
    if not match:
        raise ValueError(f"cannot read connection '{expression}'")
    name, high, low = match.groups()
    name = verilog_name(name)
    if high is None:
        if name in ranges:
            return [f"{name}[{bit}]" for bit in bit_range(*ranges[name])]
        return [name]
    if low is None:
        return [f"{name}[{high}]"]
    return [f"{name}[{bit}]" for bit in bit_range(int(high), int(low))]


def split_top(text):
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def read_def(path, cells, macros):
    design = Design("routed")
    section = None
    statement = None
    head = True
    component = re.compile(r"-\s+(\S+)\s+(\S+)(.*)")
    with open_text(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                match = re.match(r"(COMPONENTS|PINS|NETS)\s+\d+\s*;", stripped)
                if match:
                    section = match.group(1)
                continue
            if statement is None:
                if stripped.startswith("END "):
                    section = None
                    continue
                if not stripped.startswith("-"):
                    continue
                statement = []
                head = True
            if section == "NETS":
                if head:
                    before, plus, _ = stripped.partition("+")
                    statement.append(before)
                    if plus:
                        head = False
                if "+ USE CLOCK" in stripped or stripped.startswith("+ USE CLOCK"):
                    statement.append("+USECLOCK")
            else:
                statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = None
            if section == "COMPONENTS":
                match = component.match(text)
                name, master, _ = match.groups()
                design.masters[name] = master
            elif section == "PINS":
                match = re.match(r"-\s+(\S+)\s+\+\s*NET\s+(\S+).*?\+\s*DIRECTION\s+(\w+)", text)
                if match and not re.search(r"\+\s*USE\s+(POWER|GROUND)", text):
                    port, net, direction = match.groups()
                    design.ports[port] = direction.lower()
                    design.port_nets[port] = net
            elif section == "NETS":
                match = re.match(r"-\s+(\S+)(.*)", text)
                net, rest = match.groups()
                if "+USECLOCK" in rest:
                    design.clock_nets.add(net)
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest):
                    if instance == "PIN":
                        continue
                    master = design.masters.get(instance)
                    cell = cells.get(master) or macros.get(master)
                    if cell is None:
                        continue
                    direction = cell.directions.get(pin)
                    if direction is None:
                        problems.append(f"routed: {master} has no pin {pin}")
                        continue
                    design.connect(instance, pin, net, direction)
    for port, direction in design.ports.items():
        net = design.port_nets[port]
        if direction == "input":
            design.drivers[net] = ("<port>", port)
        else:
            design.loads[net].add(("<port>", port))
    return design


# CONE NUMBERS
# A net takes the number of its structure when that structure was seen
# before. Otherwise random simulation finds an earlier net that may be
# equal, and an exhaustive check over a cut of nets already proved equal
# decides it. A net that is equal only in simulation gets a number of its
# own, so a cone is never taken as unchanged without proof.
WIDTH = 1024
FULL = (1 << WIDTH) - 1
CUT_LIMIT = 18
SAT_CONFLICTS = 1000000
alias = {}
class_signature = {}
class_home = {}
by_signature = defaultdict(list)
_evaluators = {}
proof_counts = defaultdict(int)


def find(number):
    while number in alias:
        number = alias[number]
    return number


def evaluator(table, count):
    """Python function of the inputs' bit vectors and the all-ones mask."""
    key = (table, count)
    if key in _evaluators:
        return _evaluators[key]
    strings = {}

    def text(value, width):
        if (value, width) in strings:
            return strings[(value, width)]
        full = (1 << (1 << width)) - 1
        if value == 0:
            result = "0"
        elif value == full:
            result = "M"
        else:
            half = 1 << (width - 1)
            low = value & ((1 << half) - 1)
            high = value >> half
            variable = f"x{width - 1}"
            if high == low:
                result = text(low, width - 1)
            else:
                result = f"(({variable} & {text(high, width - 1)}) | ((M ^ {variable}) & {text(low, width - 1)}))"
        strings[(value, width)] = result
        return result

    arguments = ", ".join(["M"] + [f"x{index}" for index in range(count)])
    function = eval(f"lambda {arguments}: {text(table, count)}")
    _evaluators[key] = function
    return function


def leaf_signature(key):
    text = repr(key).encode()
    digest = b"".join(hashlib.blake2b(text, digest_size=64, salt=bytes([part]) * 16).digest()
                      for part in range(WIDTH // 512))
    return int.from_bytes(digest, "big")


def driver_cell(design, net, cells):
    """(cell, output pin, input nets) of a net driven by logic, else None."""
    driver = design.drivers.get(net)
    if driver is None or driver[0] == "<port>":
        return None
    instance, pin = driver
    cell = cells.get(design.masters[instance])
    if cell is None or cell.sequential is not None:
        return None
    connected = design.pins[instance]
    if any(name not in connected for name in cell.inputs):
        return None
    return cell, pin, [connected[name] for name in cell.inputs]


def cone_nets(design, net, cells, depth):
    seen = {net: 0}
    order = [net]
    for current in order:
        if seen[current] >= depth or len(order) > 400:
            continue
        logic = driver_cell(design, current, cells)
        if logic is None:
            continue
        for source in logic[2]:
            if source not in seen:
                seen[source] = seen[current] + 1
                order.append(source)
    return seen


def prove(first, first_net, second, second_net, cells):
    """True when the two nets are equal over a cut of proved nets."""
    pair = ((first, first_net), (second, second_net))
    tried = set()
    for depth in (3, 6, 10, 16):
        cones = [cone_nets(design, net, cells, depth) for design, net in pair]
        classes = [{find(design.memo[net]) for net in cone if net in design.memo}
                   for (design, _), cone in zip(pair, cones)]
        for common in (classes[0] & classes[1], set()):
            cuts = [cut(design, root, cone, depth, common, cells) for (design, root), cone in zip(pair, cones)]
            variables = sorted({find(design.memo[net]) for (design, _), (stops, _) in zip(pair, cuts) for net in stops})
            key = tuple(variables)
            if len(variables) > CUT_LIMIT or key in tried:
                continue
            tried.add(key)
            if evaluate_cut(pair, cuts, variables, cells):
                proof_counts["proved"] += 1
                return True
    proof_counts["not proved"] += 1
    return False


def cut(design, root, cone, depth, common, cells):
    stops = set()
    inner = set()
    stack = [root]
    while stack:
        current = stack.pop()
        if current in inner or current in stops:
            continue
        logic = driver_cell(design, current, cells)
        if current != root and (logic is None or current not in cone or cone[current] >= depth
                                or find(design.memo[current]) in common):
            stops.add(current)
            continue
        if logic is None:
            stops.add(current)
            continue
        inner.add(current)
        stack.extend(logic[2])
    return stops, inner


def evaluate_cut(pair, cuts, variables, cells):
    count = len(variables)
    mask = (1 << (1 << count)) - 1
    values = {number: variable_mask(index, count) for index, number in enumerate(variables)}
    results = []
    for (design, root), (stops, _) in zip(pair, cuts):
        known = {net: values[find(design.memo[net])] for net in stops}
        stack = [root]
        while stack:
            current = stack[-1]
            if current in known:
                stack.pop()
                continue
            cell, pin, sources = driver_cell(design, current, cells)
            waiting = [source for source in sources if source not in known]
            if waiting:
                stack.extend(waiting)
                continue
            known[current] = evaluator(cell.tables[pin], len(sources))(mask, *[known[source] for source in sources])
            stack.pop()
        results.append(known[root])
    return results[0] == results[1]


def settle(design, net, number, signature, cells):
    """Class of a net whose structure gives number and whose simulation gives signature."""
    number = find(number)
    if number in class_signature:
        return number
    for candidate in by_signature.get(signature, [])[:4]:
        home, home_net = class_home[candidate]
        if prove(home, home_net, design, net, cells):
            alias[number] = candidate
            return candidate
    class_signature[number] = signature
    class_home[number] = (design, net)
    by_signature[signature].append(number)
    return number


def leaf(design, net, key):
    number = find(intern(key))
    if number not in class_signature:
        if key[0] == "C":
            signature = FULL if key[1] else 0
        else:
            signature = leaf_signature(key)
        class_signature[number] = signature
        class_home[number] = (design, net)
    design.memo[net] = number
    design.signatures[net] = class_signature[number]


def canon(design, net, cells, macros):
    memo = design.memo
    if net in memo:
        return memo[net]
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        if current.startswith("<const"):
            leaf(design, current, ("C", int(current[6])))
            stack.pop()
            continue
        driver = design.drivers.get(current)
        if driver is None:
            leaf(design, current, ("L", "undriven", current))
            stack.pop()
            continue
        instance, pin = driver
        if instance == "<port>":
            leaf(design, current, ("L", "port", pin))
            stack.pop()
            continue
        cell = cells.get(design.masters[instance])
        if cell is None or cell.sequential is not None:
            leaf(design, current, ("L", instance, pin))
            stack.pop()
            continue
        connected = design.pins[instance]
        missing = [connected[name] for name in cell.inputs if name in connected and connected[name] not in memo]
        if missing:
            stack.extend(missing)
            continue
        children = []
        signatures = []
        for name in cell.inputs:
            if name in connected:
                children.append(find(memo[connected[name]]))
                signatures.append(design.signatures[connected[name]])
            else:
                open_net = f"<open {instance} {name}>"
                leaf(design, open_net, ("L", "open", instance, name))
                children.append(memo[open_net])
                signatures.append(design.signatures[open_net])
        table = cell.tables[pin]
        signature = evaluator(table, len(children))(FULL, *signatures)
        memo[current] = settle(design, current, make_node(table, children), signature, cells)
        design.signatures[current] = signature
        stack.pop()
    return memo[net]


def pin_number(design, instance, pin, cells, macros):
    net = design.pins[instance].get(pin)
    if net is None:
        return find(intern(("L", "open", instance, pin)))
    return find(canon(design, net, cells, macros))


def registers(design, cells):
    return {name for name, master in design.masters.items()
            if master in cells and cells[master].sequential is not None}


# REGISTER NAMES
# Synthesis ends a register's name with the kind of flop it inferred
# ($_SDFF_PP0_, $_DFFE_PP_, ...), which changes with the reset style alone.
# A register that only the suffix tells apart is the same register, and the
# new netlist takes the base name so that its cones keep the routed leaves.
KIND_SUFFIX = re.compile(r"\$_[A-Z]+(?:_[A-Z0-9]+)*_$")


def plain_name(name):
    return KIND_SUFFIX.sub("", name)


def match_registers(base, new, cells):
    base_registers = registers(base, cells)
    new_registers = registers(new, cells)
    base_plain = defaultdict(list)
    new_plain = defaultdict(list)
    for name in base_registers:
        base_plain[plain_name(name)].append(name)
    for name in new_registers:
        new_plain[plain_name(name)].append(name)
    renames = {}
    other_kind = []
    for plain, new_names in sorted(new_plain.items()):
        base_names = base_plain.get(plain, [])
        if len(new_names) != 1 or len(base_names) != 1:
            continue
        base_name, new_name = base_names[0], new_names[0]
        if base_name == new_name or base_name in new.masters or new_name in base.masters:
            continue
        if register_kind(cells[base.masters[base_name]]) != register_kind(cells[new.masters[new_name]]):
            other_kind.append((base_name, new_name))
            continue
        renames[new_name] = base_name
    return renames, other_kind


def rename_instances(design, renames):
    def name(instance):
        return renames.get(instance, instance)

    design.masters = {name(instance): master for instance, master in design.masters.items()}
    design.pins = defaultdict(dict, {name(instance): pins for instance, pins in design.pins.items()})
    design.drivers = {net: (name(instance), pin) for net, (instance, pin) in design.drivers.items()}
    loads = defaultdict(set)
    for net, pins in design.loads.items():
        loads[net] = {(name(instance), pin) for instance, pin in pins}
    design.loads = loads


# EQUIVALENCE OF CONES
# Pins whose cone numbers differ are checked with ABC's SAT sweeping on a
# miter of the two netlists, with registers, macros and ports cut into shared
# inputs by name. Only an output that ABC proves constant 0 counts as equal,
# so a pin that is different or undecided is rebuilt.
class Miter:
    def __init__(self, cells):
        self.cells = cells
        self.lines = []
        self.inputs = {}
        self.signals = {}
        self.outputs = []
        self.constants = set()
        self.count = 0

    def fresh(self, prefix):
        self.count += 1
        return f"{prefix}{self.count}"

    def leaf(self, key):
        if key not in self.inputs:
            self.inputs[key] = f"i{len(self.inputs)}"
        return self.inputs[key]

    def constant(self, value):
        name = f"c{value}"
        if name not in self.constants:
            self.constants.add(name)
            self.lines.append(f".names {name}" + ("\n1" if value else ""))
        return name

    def gate(self, table, sources, prefix):
        output = self.fresh(prefix)
        names = []
        for source in sources:
            if source in names:
                # ABC's reader takes each input of a .names once
                copy = self.fresh(prefix)
                self.lines.append(f".names {source} {copy}\n1 1")
                source = copy
            names.append(source)
        count = len(names)
        rows = [row for row in range(1 << count) if (table >> row) & 1]
        text = [f".names {' '.join(names + [output])}"]
        if count == 0:
            text += ["1"] if rows else []
        else:
            text += ["".join(str((row >> index) & 1) for index in range(count)) + " 1" for row in rows]
        self.lines.append("\n".join(text))
        return output

    def net(self, design, tag, net):
        """Miter signal of a net of design, built from its cone."""
        signals = self.signals
        stack = [net]
        while stack:
            current = stack[-1]
            key = (tag, current)
            if key in signals:
                stack.pop()
                continue
            if current.startswith("<const"):
                signals[key] = self.constant(int(current[6]))
                stack.pop()
                continue
            driver = design.drivers.get(current)
            if driver is None:
                signals[key] = self.leaf(("undriven", current))
                stack.pop()
                continue
            instance, pin = driver
            if instance == "<port>":
                signals[key] = self.leaf(("port", pin))
                stack.pop()
                continue
            cell = self.cells.get(design.masters[instance])
            if cell is None or cell.sequential is not None:
                signals[key] = self.leaf((instance, pin))
                stack.pop()
                continue
            connected = design.pins[instance]
            waiting = [connected[name] for name in cell.inputs
                       if name in connected and (tag, connected[name]) not in signals]
            if waiting:
                stack.extend(waiting)
                continue
            sources = [signals[(tag, connected[name])] if name in connected
                       else self.leaf(("open", instance, name)) for name in cell.inputs]
            signals[key] = self.gate(cell.tables[pin], sources, tag)
            stack.pop()
        return signals[(tag, net)]

    def pin(self, design, tag, instance, pin):
        net = design.pins[instance].get(pin)
        if net is None:
            return self.leaf(("open", instance, pin))
        return self.net(design, tag, net)

    def add(self, first, second):
        output = f"m{len(self.outputs)}"
        self.outputs.append(output)
        self.lines.append(f".names {first} {second} {output}\n10 1\n01 1")

    def write(self, path):
        with open(path, "w") as handle:
            handle.write(".model miter\n")
            handle.write(".inputs " + " ".join(self.inputs.values()) + "\n")
            handle.write(".outputs " + " ".join(self.outputs) + "\n")
            handle.write("\n".join(self.lines) + "\n.end\n")


def prove_outputs(miter, work, abc, timeout):
    """Status of each miter output: equal, different or undecided."""
    if not miter.outputs:
        return []
    os.makedirs(work, exist_ok=True)
    blif = os.path.join(work, "miter.blif")
    status = os.path.join(work, "miter_status.txt")
    log = os.path.join(work, "miter_abc.log")
    miter.write(blif)
    if os.path.exists(status):
        os.remove(status)
    aiger = os.path.join(work, "miter.aig")
    script = f"read_blif {blif}; strash; write_aiger {aiger}; &get; &fraig -x -F {status}"
    output = run_abc(abc, script, timeout, log)
    summary = re.search(r"Information about (\d+) sat, (\d+) unsat, and (\d+) undecided", output)
    if summary is None or not os.path.exists(status):
        fail(f"{abc} gave no verdict on the miter, see {log}")
    results = {}
    with open(status) as handle:
        for line in handle:
            match = re.match(r"(\d+) ?(-|[01]*)$", line.rstrip("\n"))
            if match is None:
                fail(f"cannot read '{line.strip()}' in {status}")
            index, text = int(match.group(1)), match.group(2)
            results[index] = "equal" if text == "" else "undecided" if text == "-" else "different"
    counts = [sum(1 for value in results.values() if value == kind) for kind in ("different", "equal", "undecided")]
    if sorted(results) != list(range(len(miter.outputs))) or counts != [int(value) for value in summary.groups()]:
        fail(f"{status} does not agree with the counts that {abc} printed")

    # SAT sweeping leaves an output undecided when no simulation pattern
    # tells it apart, so each of those is given to the SAT solver alone.
    undecided = [index for index, value in sorted(results.items()) if value == "undecided"]
    if undecided:
        script = "; ".join(f"read_aiger {aiger}; cone -O {index}; sat -C {SAT_CONFLICTS}" for index in undecided)
        answers = run_abc(abc, script, timeout, os.path.join(work, "miter_sat.log"))
        answers = re.findall(r"^(SATISFIABLE|UNSATISFIABLE|UNDECIDED)", answers, re.M)
        if len(answers) != len(undecided):
            fail(f"{abc} answered {len(answers)} of {len(undecided)} SAT calls, see {work}/miter_sat.log")
        for index, answer in zip(undecided, answers):
            results[index] = {"SATISFIABLE": "different", "UNSATISFIABLE": "equal"}.get(answer, "undecided")
    return [results[index] for index in range(len(miter.outputs))]


def run_abc(abc, script, timeout, log):
    environment = dict(os.environ, TMPDIR="/tmp", TERM=os.environ.get("TERM") or "xterm")
    try:
        run = subprocess.run([abc, "-c", script], capture_output=True, text=True, timeout=timeout, env=environment)
    except FileNotFoundError:
        fail(f"{abc} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{abc} did not finish in {timeout} s")
    with open(log, "w") as handle:
        handle.write(run.stdout + run.stderr)
    if run.returncode != 0:
        fail(f"{abc} failed, see {log}")
    return run.stdout


# COMPARISON OF THE SYNTHESIZED NETLISTS
def compare(base, new, cells, macros, work, abc, timeout):
    base_registers = registers(base, cells)
    new_registers = registers(new, cells)
    candidates = []
    kind_changed = {}
    for name in sorted(base_registers & new_registers):
        base_cell = cells[base.masters[name]]
        new_cell = cells[new.masters[name]]
        if register_kind(base_cell) != register_kind(new_cell):
            kind_changed[name] = ["kind"]
            continue
        for pin in new_cell.inputs:
            if pin_number(base, name, pin, cells, macros) != pin_number(new, name, pin, cells, macros):
                candidates.append(("register", name, pin))
    for port, direction in sorted(new.ports.items()):
        if direction == "output" and port in base.ports \
                and canon(base, port, cells, macros) != canon(new, port, cells, macros):
            candidates.append(("port", port, None))
    for instance, master in sorted(new.masters.items()):
        if master not in macros:
            continue
        for pin, direction in sorted(macros[master].directions.items()):
            if direction != "input" or pin not in new.pins[instance]:
                continue
            if pin_number(base, instance, pin, cells, macros) != pin_number(new, instance, pin, cells, macros):
                candidates.append(("macro", instance, pin))

    miter = Miter(cells)
    for kind, name, pin in candidates:
        if kind == "port":
            miter.add(miter.net(base, "b", name), miter.net(new, "n", name))
        else:
            miter.add(miter.pin(base, "b", name, pin), miter.pin(new, "n", name, pin))
    verdicts = prove_outputs(miter, work, abc, timeout)

    changed = dict(kind_changed)
    changed_ports = []
    changed_macro_pins = []
    verdict_of = {}
    for (kind, name, pin), verdict in zip(candidates, verdicts):
        proof_counts[f"miter {verdict}"] += 1
        if verdict == "equal":
            continue
        verdict_of[(name, pin)] = verdict
        if kind == "register":
            changed.setdefault(name, []).append(pin)
        elif kind == "port":
            changed_ports.append(name)
        else:
            changed_macro_pins.append((name, pin))
    return {
        "changed": changed,
        "verdicts": verdict_of,
        "new": sorted(new_registers - base_registers),
        "removed": sorted(base_registers - new_registers),
        "ports": changed_ports,
        "macro_pins": changed_macro_pins,
    }


# PATCH
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL|ENDCAP|WELLTAP)")


class Patch:
    def __init__(self, routed, new, cells, macros, reuse):
        self.routed = routed
        self.new = new
        self.cells = cells
        self.macros = macros
        self.reuse = reuse
        self.names = set(routed.masters) | set(routed.loads) | set(routed.drivers)
        self.add_nets = []
        self.add_insts = []
        self.connect = []
        self.clock = []
        self.built = {}
        self.added = {}
        self.index = {}
        self.reused = 0
        self.targets = []

    def unique(self, name):
        path, _, leaf = name.rpartition(".")
        candidate = f"{path}.eco_{leaf}" if path else f"eco_{leaf}"
        base = candidate
        suffix = 1
        while candidate in self.names:
            candidate = f"{base}_{suffix}"
            suffix += 1
        self.names.add(candidate)
        return candidate

    def build_index(self):
        """The routed net to reuse for each cone number, nearest its root."""
        routed = self.routed
        port_input_nets = {routed.port_nets[port] for port, direction in routed.ports.items() if direction == "input"}
        depth = {}
        for net in list(routed.drivers):
            if net in routed.clock_nets:
                continue
            instance, pin = routed.drivers[net]
            if instance != "<port>":
                master = routed.masters[instance]
                cell = self.cells.get(master)
                if cell is not None and cell.sequential is None and not cell.inputs:
                    continue
            number = canon(routed, net, self.cells, self.macros)
            if node_list[number][0] == "C":
                continue
            if not self.reuse and node_list[number][0] != "L":
                continue
            hops = self.buffer_depth(net)
            rank = (net in port_input_nets, hops, net)
            if number not in self.index or rank < depth[number]:
                self.index[number] = net
                depth[number] = rank

    def buffer_depth(self, net):
        hops = 0
        routed = self.routed
        while True:
            instance, pin = routed.drivers.get(net, ("<port>", None))
            if instance == "<port>":
                return hops
            cell = self.cells.get(routed.masters[instance])
            if cell is None or cell.sequential is not None or len(cell.inputs) != 1 or cell.tables.get(pin) != BUFFER:
                return hops
            net = routed.pins[instance].get(cell.inputs[0])
            if net is None:
                return hops
            hops += 1

    def add_net(self, name):
        net = self.unique(name)
        self.add_nets.append(net)
        return net

    def output_net(self, instance, pin, new_net, near):
        """Routed net on an output pin of a register, macro or added cell."""
        key = (instance, pin)
        if key in self.built:
            return self.built[key]
        routed_name = self.added.get(instance, instance)
        existing = self.routed.pins.get(instance, {}).get(pin)
        if existing is not None and instance not in self.added:
            self.built[key] = existing
            return existing
        net = self.add_net(new_net)
        self.connect.append({"inst": routed_name, "pin": pin, "net": net})
        self.built[key] = net
        return net

    def resolve(self, new_net, near):
        number = canon(self.new, new_net, self.cells, self.macros)
        if number in self.index:
            if node_list[number][0] != "L":
                self.reused += 1
            return self.index[number]
        driver = self.new.drivers.get(new_net)
        if driver is None:
            fail(f"net {new_net} of the new netlist has no driver")
        instance, pin = driver
        if instance == "<port>":
            fail(f"input port {pin} has no net in the routed design")
        master = self.new.masters[instance]
        cell = self.cells.get(master)
        if cell is None or cell.sequential is not None:
            if instance not in self.routed.masters and instance not in self.added:
                fail(f"{instance} drives {new_net} but is neither routed nor added")
            return self.output_net(instance, pin, new_net, near)
        if (instance, pin) in self.built:
            return self.built[(instance, pin)]
        if instance not in self.added:
            name = self.unique(instance)
            self.added[instance] = name
            self.add_insts.append({"name": name, "master": master, "near": near})
            for input_pin in cell.inputs:
                source = self.new.pins[instance].get(input_pin)
                if source is None:
                    continue
                self.connect.append({"inst": name, "pin": input_pin, "net": self.resolve(source, near)})
        return self.output_net(instance, pin, new_net, near)


def nearest_register(new, start, clock_number, routed, cells, macros, limit=6):
    """The routed register of the same clock nearest to start in the new netlist."""
    seen = {start}
    frontier = [start]
    for _ in range(limit):
        following = []
        for instance in frontier:
            neighbours = set()
            for pin, net in new.pins[instance].items():
                cell = cells.get(new.masters[instance])
                if cell is not None and pin in cell.clock_pins:
                    continue
                driver = new.drivers.get(net)
                if driver and driver[0] != "<port>":
                    neighbours.add(driver[0])
                for load, _ in new.loads.get(net, ()):
                    if load != "<port>":
                        neighbours.add(load)
            for other in sorted(neighbours - seen):
                seen.add(other)
                cell = cells.get(new.masters[other])
                if cell is not None and cell.sequential is not None and other in routed.masters:
                    clock_pin = sorted(cell.clock_pins)[0]
                    if pin_number(new, other, clock_pin, cells, macros) == clock_number:
                        return other
                following.append(other)
        frontier = following
    return None


def compute_patch(base, new, routed, cells, macros, reuse, proof):
    result = compare(base, new, cells, macros, *proof)
    patch = Patch(routed, new, cells, macros, reuse)
    patch.build_index()

    missing = [name for name in result["changed"] if name not in routed.masters]
    missing += [name for name in result["removed"] if name not in routed.masters]
    if missing:
        fail(f"{len(missing)} registers of the base netlist are not in the routed design, such as {missing[0]}")
    clash = [name for name in result["new"] if name in routed.masters]
    if clash:
        fail(f"new register {clash[0]} already names a routed instance")

    # new registers first, so that their outputs exist
    new_clock = {}
    for name in result["new"]:
        master = new.masters[name]
        cell = cells[master]
        clock_pin = sorted(cell.clock_pins)[0]
        clock_number = pin_number(new, name, clock_pin, cells, macros)
        like = nearest_register(new, name, clock_number, routed, cells, macros)
        new_clock[name] = (clock_pin, clock_number, like)
        patch.added[name] = name
        patch.names.add(name)
        patch.add_insts.append({"name": name, "master": master, "near": like})

    # targets: the pins to drive from the new cones
    targets = []
    for name, reasons in sorted(result["changed"].items()):
        for pin in reasons:
            if pin == "kind":
                fail(f"register {name} changed its kind, which needs a new cell of the same name")
            cell = cells[routed.masters[name]]
            if pin in cell.clock_pins:
                fail(f"register {name} changed its clock, which the patch cannot move")
            targets.append((name, pin, new.pins[name][pin], name, True))
    for name in result["new"]:
        clock_pin, clock_number, like = new_clock[name]
        cell = cells[new.masters[name]]
        for pin in cell.inputs:
            if pin == clock_pin:
                source = new.pins[name].get(pin)
                driver = new.drivers.get(source, ("<port>", None))
                if driver[0] in patch.added or driver[0] in result["new"]:
                    targets.append((name, pin, source, like, False))
                elif like is None:
                    fail(f"no routed register shares the clock of new register {name}")
                else:
                    patch.clock.append({"inst": name, "pin": pin, "like": like})
                continue
            if pin in new.pins[name]:
                targets.append((name, pin, new.pins[name][pin], like, False))
    for port in result["ports"]:
        net = routed.port_nets.get(port)
        instance, _ = routed.drivers.get(net, ("<port>", None))
        cell = cells.get(routed.masters.get(instance, ""))
        if cell is None or len(cell.inputs) != 1 or cell.sequential is not None:
            fail(f"output port {port} is not driven by a buffer in the routed design")
        targets.append((instance, cell.inputs[0], port, instance, True))
    for instance, pin in result["macro_pins"]:
        targets.append((instance, pin, new.pins[instance][pin], instance, True))

    # build the cones
    old_nets = []
    reconnected = []
    for instance, pin, new_net, near, existing in targets:
        net = patch.resolve(new_net, near or instance)
        patch.targets.append((instance, pin, net, new_net))
        if existing:
            old = routed.pins[instance].get(pin)
            if old == net:
                continue
            old_nets.append((instance, pin, old))
            reconnected.append((instance, pin, old, net))
        patch.connect.append({"inst": instance, "pin": pin, "net": net})

    # A cell placed at a macro's origin would be legalized far from the pin
    # it drives, so it goes next to the routed cell that drives one of its
    # inputs instead.
    for entry in patch.add_insts:
        if routed.masters.get(entry["near"]) not in macros:
            continue
        for connection in patch.connect:
            if connection["inst"] != entry["name"] or connection["pin"] not in cells[entry["master"]].inputs:
                continue
            driver = routed.drivers.get(connection["net"], ("<port>", None))[0]
            if driver != "<port>" and routed.masters.get(driver) in cells:
                entry["near"] = driver
                break

    removal = remove_unloaded(routed, cells, macros, patch, reconnected, result["removed"])
    return result, patch, removal


def scan_only(routed, cells, instance, pin, depth=0):
    """True for a scan input, or a buffer that only feeds scan inputs."""
    if pin == "SI":
        return True
    cell = cells.get(routed.masters[instance])
    if depth > 8 or cell is None or cell.sequential is not None or len(cell.inputs) != 1:
        return False
    output = [net for name, net in routed.pins[instance].items() if cell.directions.get(name) == "output"]
    if len(output) != 1 or cell.tables.get(next(iter(cell.tables))) != BUFFER:
        return False
    followers = routed.loads.get(output[0], ())
    return bool(followers) and all(load != "<port>" and scan_only(routed, cells, load, name, depth + 1)
                                   for load, name in followers)


def remove_unloaded(routed, cells, macros, patch, reconnected, removed_registers):
    loads = {net: set(pins) for net, pins in routed.loads.items()}
    for instance, pin, old, net in reconnected:
        if old is not None:
            loads[old].discard((instance, pin))
    added = {entry["name"]: entry["master"] for entry in patch.add_insts}
    for entry in patch.connect:
        master = added.get(entry["inst"]) or routed.masters[entry["inst"]]
        cell = cells.get(master) or macros.get(master)
        if cell.directions.get(entry["pin"]) == "input":
            loads.setdefault(entry["net"], set()).add((entry["inst"], entry["pin"]))

    removed = []
    chain = []
    gone = set(removed_registers)

    # A removed register leaves its scan chain, so the next register's
    # scan input takes the removed one's.
    for name in removed_registers:
        output_nets = [net for pin, net in routed.pins[name].items()
                       if cells[routed.masters[name]].directions.get(pin) == "output"]
        for net in output_nets:
            for load, pin in sorted(loads.get(net, ())):
                if load in gone or not scan_only(routed, cells, load, pin):
                    continue
                source = routed.pins[name].get("SI")
                while source is not None:
                    driver = routed.drivers.get(source, ("<port>", None))[0]
                    if driver not in gone:
                        break
                    source = routed.pins[driver].get("SI")
                loads[net].discard((load, pin))
                loads.setdefault(source, set()).add((load, pin))
                chain.append({"inst": load, "pin": pin, "net": source})

    work = list(removed_registers)
    for instance, pin, old, net in reconnected:
        if old is not None:
            driver = routed.drivers.get(old, ("<port>", None))[0]
            if driver != "<port>":
                work.append(driver)

    def removable(instance):
        if instance in gone:
            return True
        master = routed.masters[instance]
        cell = cells.get(master)
        if cell is None or cell.sequential is not None:
            return False
        if instance.startswith(("clkbuf", "clkload", "clkinv")):
            return False
        for pin, net in routed.pins[instance].items():
            if cell.directions.get(pin) == "output":
                if net in routed.clock_nets or loads.get(net):
                    return False
        return True

    while work:
        instance = work.pop()
        if instance in removed or not removable(instance):
            continue
        removed.append(instance)
        gone.add(instance)
        cell = cells[routed.masters[instance]]
        for pin, net in routed.pins[instance].items():
            if cell.directions.get(pin) == "output":
                continue
            loads[net].discard((instance, pin))
            if not loads[net]:
                driver = routed.drivers.get(net, ("<port>", None))[0]
                if driver != "<port>":
                    work.append(driver)

    remove_nets = []
    touched = set()
    for instance in removed:
        touched.update(routed.pins[instance].values())
    for net in sorted(touched):
        driver = routed.drivers.get(net)
        driven = driver is not None and driver[0] not in gone
        if not driven and not loads.get(net):
            remove_nets.append(net)
    return {"insts": removed, "nets": remove_nets, "chain": chain}


# SELF CHECK
def check_patch(routed, base, new, cells, macros, patch, removal, result, proof):
    """Apply the patch to a copy of the routed connectivity and check it."""
    global problems
    edited = Design("patched")
    edited.masters = dict(routed.masters)
    for instance, pins in routed.pins.items():
        edited.pins[instance] = dict(pins)
    for entry in patch.add_insts:
        edited.masters[entry["name"]] = entry["master"]
    for instance in removal["insts"]:
        del edited.masters[instance]
        edited.pins.pop(instance, None)
    for entry in patch.connect + removal["chain"]:
        edited.pins[entry["inst"]][entry["pin"]] = entry["net"]
    saved = problems
    problems = []
    for instance, pins in edited.pins.items():
        master = edited.masters[instance]
        cell = cells.get(master) or macros.get(master)
        if cell is None:
            continue
        for pin, net in pins.items():
            edited.connect(instance, pin, net, cell.directions[pin])
    errors = list(problems)
    problems = saved
    for port, direction in routed.ports.items():
        net = routed.port_nets[port]
        if direction == "input":
            edited.drivers[net] = ("<port>", port)
        else:
            edited.loads[net].add(("<port>", port))

    # every target computes its new cone
    for instance, pin, net, new_net in patch.targets:
        if canon(edited, net, cells, macros) != canon(new, new_net, cells, macros):
            errors.append(f"{instance}/{pin} does not compute the new cone")

    # every other register and partition pin keeps its routed cone
    for instance, master in sorted(edited.masters.items()):
        if instance not in routed.masters:
            continue
        cell = cells.get(master) or macros.get(master)
        if cell is None or (cell.sequential is None and master not in macros):
            continue
        for pin, direction in cell.directions.items():
            if direction != "input" or pin not in routed.pins[instance]:
                continue
            if any(target[0] == instance and target[1] == pin for target in patch.targets):
                continue
            if pin in ("SI", "SE") and "SI" in cell.directions:
                continue
            before = pin_number(routed, instance, pin, cells, macros)
            after = pin_number(edited, instance, pin, cells, macros)
            if before != after:
                errors.append(f"{instance}/{pin} changed without a reason")

    # no input pin is left on a net without a driver
    for net, pins in edited.loads.items():
        if net not in edited.drivers and not net.startswith("<const"):
            for instance, pin in sorted(pins)[:1]:
                errors.append(f"{instance}/{pin} is left on undriven net {net}")
    for instance in patch.added.values():
        if not any(entry["inst"] == instance for entry in patch.connect + patch.clock):
            errors.append(f"{instance} has no connection")

    # the whole patched design against the new netlist, scan pins aside
    miter = Miter(cells)
    labels = []
    for instance, master in sorted(new.masters.items()):
        cell = cells.get(master) or macros.get(master)
        if cell is None or (cell.sequential is None and master not in macros):
            continue
        if instance not in edited.masters:
            errors.append(f"{instance} of the new netlist is missing from the patched design")
            continue
        for pin, direction in sorted(cell.directions.items()):
            if direction != "input" or pin in cell.clock_pins or pin in ("SI", "SE"):
                continue
            miter.add(miter.pin(edited, "p", instance, pin), miter.pin(new, "n", instance, pin))
            labels.append(f"{instance}/{pin}")
    # Synthesis ties the top's own scan outputs low, and the layout drives
    # them from the chains, so outputs that both netlists tie are left out.
    for port, direction in sorted(new.ports.items()):
        tied = all(port in design.ports and node_list[canon(design, port, cells, macros)][0] == "C"
                   for design in (base, new))
        if direction == "output" and not tied:
            miter.add(miter.net(edited, "p", routed.port_nets[port]), miter.net(new, "n", port))
            labels.append(f"output {port}")
    verdicts = prove_outputs(miter, os.path.join(proof[0], "check"), *proof[1:])
    errors += [f"{label} is {verdict} in the patched design" for label, verdict in zip(labels, verdicts)
               if verdict != "equal"]
    result["checked_pins"] = len(labels)
    return errors


# REPORT
def module_of(name):
    if "." not in name:
        return "top"
    return re.sub(r"\\\[\d+\\\]$", "", name.split(".")[0])


def count_masters(names, masters):
    counts = defaultdict(int)
    for name in names:
        counts[masters[name]] += 1
    return dict(sorted(counts.items()))


def write_outputs(args, result, patch, removal, routed):
    document = {
        "changed_registers": sorted(result["changed"]),
        "new_registers": result["new"],
        "removed_registers": result["removed"],
        "add_nets": patch.add_nets,
        "add_insts": patch.add_insts,
        "connect": patch.connect + removal["chain"],
        "clock": patch.clock,
        "remove_insts": sorted(removal["insts"]),
        "remove_nets": removal["nets"],
    }
    with open(args.patch, "w") as handle:
        json.dump(document, handle, indent=1)
        handle.write("\n")

    added = {entry["name"]: entry["master"] for entry in patch.add_insts}
    existing = [entry for entry in document["connect"] if entry["inst"] not in added]
    lines = ["SUMMARY",
             f"changed registers {len(result['changed'])}",
             f"new registers {len(result['new'])}",
             f"removed registers {len(result['removed'])}",
             f"changed output ports {len(result['ports'])}",
             f"changed macro pins {len(result['macro_pins'])}",
             f"cells added {len(patch.add_insts)}",
             f"cells removed {len(removal['insts'])}",
             f"nets added {len(patch.add_nets)}",
             f"nets removed {len(removal['nets'])}",
             f"pins reconnected {len(existing)}",
             f"routed nets reused {patch.reused}",
             f"net reuse {'on' if patch.reuse else 'off'}",
             f"pins of the patched design proved equal to the new netlist {result.get('checked_pins', 0)}",
             f"registers matched without the kind suffix {len(result['renamed'])}",
             f"registers of another kind, removed and new {len(result['other_kind'])}",
             f"cone pairs equal in simulation, proved {proof_counts['proved']}, not proved {proof_counts['not proved']}",
             f"cone pairs left to the miter {sum(value for key, value in proof_counts.items() if key.startswith('miter'))}, "
             f"equal {proof_counts['miter equal']}, different {proof_counts['miter different']}, "
             f"undecided {proof_counts['miter undecided']}",
             ""]
    lines.append("CHANGED REGISTERS BY MODULE")
    modules = defaultdict(int)
    for name in result["changed"]:
        modules[module_of(name)] += 1
    lines += [f"{module} {count}" for module, count in sorted(modules.items())]
    lines += ["", "CHANGED REGISTERS"]
    for name, reasons in sorted(result["changed"].items()):
        verdicts = [result["verdicts"].get((name, pin), "kind") for pin in reasons]
        lines.append(f"{name}  cone of {' '.join(f'{pin} ({verdict})' for pin, verdict in zip(reasons, verdicts))}")
    lines += ["", "REGISTERS MATCHED WITHOUT THE KIND SUFFIX"]
    lines += [f"{base_name}  new {new_name}" for new_name, base_name in sorted(result["renamed"].items(), key=lambda item: item[1])]
    lines += ["", "REGISTERS OF ANOTHER KIND (REMOVED AND NEW)"]
    lines += [f"{base_name}  new {new_name}" for base_name, new_name in result["other_kind"]]
    lines += ["", "NEW REGISTERS"]
    clocks = {entry["inst"]: entry["like"] for entry in patch.clock}
    for name in result["new"]:
        lines.append(f"{name}  {added[name]}  clock like {clocks.get(name, 'added net')}")
    lines += ["", "REMOVED REGISTERS"] + result["removed"]
    lines += ["", "CHANGED OUTPUT PORTS"] + result["ports"]
    lines += ["", "CHANGED MACRO PINS"] + [f"{instance}/{pin}" for instance, pin in result["macro_pins"]]
    lines += ["", "CELLS ADDED BY MASTER"]
    lines += [f"{master} {count}" for master, count in count_masters(added, added).items()]
    lines += ["", "CELLS REMOVED BY MASTER"]
    lines += [f"{master} {count}" for master, count in count_masters(removal["insts"], routed.masters).items()]
    lines += ["", "RECONNECTED PINS"]
    lines += [f"{entry['inst']}/{entry['pin']} -> {entry['net']}" for entry in existing]
    lines.append("")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Functional ECO patch of a routed netlist from two synthesized ones.")
    parser.add_argument("--base", required=True, help="synthesized netlist of the routed release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="routed DEF of the base")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--no-reuse", action="store_true", help="reuse only register, port and partition nets")
    parser.add_argument("--work", help="folder for the miter and its log, by default that of --patch")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--abc-timeout", type=int, default=1800)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    macros = read_liberty(args.macro_lib)
    if not cells:
        fail("no cells were read from the Liberty files")
    for name in macros:
        cells.pop(name, None)

    base = read_verilog(args.base, cells, macros, "base")
    new = read_verilog(args.new, cells, macros, "new")
    routed = read_def(args.routed, cells, macros)
    if problems:
        for problem in problems[:20]:
            print(f"error: {problem}", file=sys.stderr)
        fail(f"{len(problems)} problems in the inputs")
    if not routed.masters or not routed.drivers:
        fail(f"{args.routed} holds no components or nets")

    renames, other_kind = match_registers(base, new, cells)
    rename_instances(new, renames)
    proof = (args.work or os.path.dirname(os.path.abspath(args.patch)), args.abc, args.abc_timeout)
    result, patch, removal = compute_patch(base, new, routed, cells, macros, not args.no_reuse, proof)
    result["renamed"] = renames
    result["other_kind"] = other_kind
    errors = check_patch(routed, base, new, cells, macros, patch, removal, result, proof)
    write_outputs(args, result, patch, removal, routed)
    if errors:
        os.replace(args.patch, args.patch + ".failed")
        for error in errors[:20]:
            print(f"error: {error}", file=sys.stderr)
        fail(f"the patched design fails {len(errors)} checks")
    print(f"changed {len(result['changed'])} new {len(result['new'])} removed {len(result['removed'])} "
          f"added {len(patch.add_insts)} removed cells {len(removal['insts'])} "
          f"nets added {len(patch.add_nets)} removed {len(removal['nets'])} reused {patch.reused}")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    threading.stack_size(512 * 1024 * 1024)
    status = []

    def run():
        try:
            main()
            status.append(0)
        except SystemExit as stop:
            status.append(stop.code if isinstance(stop.code, int) else 1)

    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(status[0] if status else 1)
