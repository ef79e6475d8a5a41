#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import glob
import gzip
import itertools
import re
import sys

parser = argparse.ArgumentParser(
    description="Check that the data input of the register port's read verdict is fed only by "
                "hclk registers without asynchronous set or clear, AHB inputs and constants.")
parser.add_argument("netlist", help="flat gate-level Verilog")
parser.add_argument("--liberty", action="append", default=[], required=True,
                    help="Liberty file or glob, .lib or .lib.gz (repeat)")
parser.add_argument("--register", default="u_reg_slave.early_error", help="RTL name of the verdict register")
parser.add_argument("--clock", default="hclk", help="clock port of the verdict register's domain")
parser.add_argument("--sync-ports", default="ahb_*", help="input ports taken as synchronous to the clock")
parser.add_argument("--scan-enable", default="SE", help="scan enable pin of scan flops, taken as 0")
parser.add_argument("--list", action="store_true", help="print every startpoint, passing ones too")
args = parser.parse_args()


class CheckError(Exception):
    pass


def fail_now(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# LIBERTY FUNCTIONS
# Operators by rising precedence: + |, then * & and juxtaposition, then ^,
# then ! and the postfix '.
function_token = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = function_token.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise CheckError(f"cannot read Liberty function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_xor())
        return node

    def parse_xor():
        node = parse_not()
        while peek() == "^":
            take()
            node = ("xor", node, parse_not())
        return node

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_atom():
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise CheckError(f"unbalanced Liberty function '{text}'")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise CheckError(f"cannot read Liberty function '{text}'")
        return ("var", token)

    tree = parse_or()
    if peek() is not None:
        raise CheckError(f"cannot read Liberty function '{text}'")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "var":
        return values[tree[1]]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(child) for child in tree[1:]))


def support(tree, fixed):
    # Variables that change the value for some assignment of the others.
    free = sorted(variables(tree) - set(fixed))
    result = set()
    for name in free:
        others = [other for other in free if other != name]
        for bits in itertools.product((0, 1), repeat=len(others)):
            values = dict(fixed)
            values.update(zip(others, bits))
            values[name] = 0
            low = evaluate(tree, values)
            values[name] = 1
            if evaluate(tree, values) != low:
                result.add(name)
                break
    return result


# LIBERTY
liberty_token = re.compile(r'''
    (?P<group>\b(?P<kind>cell|pin|pg_pin|bus|bundle|ff|latch|ff_bank|latch_bank|statetable)\s*\((?P<name>[^)]*)\)\s*\{)
  | (?P<attribute>\b(?P<key>direction|function|clear|preset|clocked_on|next_state|enable|data_in|
        clock_gating_integrated_cell|clock_gate_clock_pin|signal_type)\s*:\s*(?P<value>"(?:[^"\\]|\\[\s\S])*"|[^;\n]*);)
  | (?P<open>\{)
  | (?P<close>\})
''', re.VERBOSE)


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.flops = []
        self.latches = []
        self.clock_gate = False
        self.clock_gate_clock = []
        self.statetable = False
        self.scan_enable = set()

    def kind(self):
        if self.flops:
            return "flop"
        if self.latches:
            return "latch"
        if self.clock_gate:
            return "clock gate"
        outputs = [pin for pin, direction in self.pins.items() if direction in ("output", "inout")]
        inputs = {pin for pin, direction in self.pins.items() if direction == "input"}
        if self.statetable or not outputs:
            return "macro"
        for pin in outputs:
            if pin not in self.functions or not variables(self.functions[pin]) <= inputs:
                return "macro"
        if not inputs:
            return "tie"
        return "combinational"


def unquote(value):
    value = value.strip()
    if value.startswith('"') and value.endswith('"'):
        value = value[1:-1]
    return value.replace("\\\n", " ").replace("\\\r\n", " ").strip()


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        text = handle.read()
    stack = []
    cell = None
    for match in liberty_token.finditer(text):
        if match.group("group"):
            kind = match.group("kind")
            name = unquote(match.group("name"))
            stack.append((kind, name))
            if kind == "cell":
                cell = Cell(name)
            elif cell is None:
                continue
            elif kind == "ff" or kind == "ff_bank":
                cell.flops.append({})
            elif kind == "latch" or kind == "latch_bank":
                cell.latches.append({})
            elif kind == "statetable":
                cell.statetable = True
            continue
        if match.group("open"):
            stack.append(("other", ""))
            continue
        if match.group("close"):
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            kind, name = stack.pop()
            if kind == "cell" and cell is not None:
                cells.setdefault(cell.name, cell)
                cell = None
            continue
        if cell is None or not stack:
            continue
        key = match.group("key")
        value = unquote(match.group("value"))
        kind, name = stack[-1]
        if kind == "cell" and key == "clock_gating_integrated_cell":
            cell.clock_gate = True
        elif kind in ("pin", "bus", "bundle"):
            # A pin group inside a bus names one bit, and the bus gives the direction.
            if kind == "pin" and len(stack) >= 2 and stack[-2][0] in ("bus", "bundle"):
                continue
            if key == "direction":
                cell.pins[name] = value
            elif key == "function":
                cell.functions[name] = parse_function(value)
            elif key == "clock_gate_clock_pin" and value == "true":
                cell.clock_gate_clock.append(name)
            elif key == "signal_type" and value == "test_scan_enable":
                cell.scan_enable.add(name)
        elif kind == "pg_pin":
            cell.pins.setdefault(name, "power")
        elif kind in ("ff", "ff_bank") and cell.flops:
            if key in ("clear", "preset", "clocked_on", "next_state"):
                cell.flops[-1][key] = parse_function(value)
        elif kind in ("latch", "latch_bank") and cell.latches:
            if key in ("clear", "preset", "enable", "data_in"):
                cell.latches[-1][key] = parse_function(value)
    if stack:
        raise CheckError(f"{path}: unbalanced braces")


cells = {}
for pattern in args.liberty:
    paths = sorted(glob.glob(pattern))
    if not paths:
        fail_now(f"no Liberty file matches {pattern}")
    for path in paths:
        try:
            read_liberty(path, cells)
        except OSError as error:
            fail_now(f"{path}: {error.strerror}")
        except CheckError as error:
            fail_now(str(error))

# NETLIST TOKENS
verilog_token = re.compile(r'''
    (?P<space>[ \t\r\f\v]+|\n)
  | (?P<comment>//[^\n]*|/\*[\s\S]*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<identifier>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{};:,.=#])
''', re.VERBOSE)

try:
    with open(args.netlist) as handle:
        source = handle.read()
except OSError as error:
    fail_now(f"{args.netlist}: {error.strerror}")

tokens = []
line = 1
position = 0
while position < len(source):
    match = verilog_token.match(source, position)
    if not match:
        fail_now(f"{args.netlist}:{line}: cannot parse '{source[position:position + 40].splitlines()[0]}'")
    text = match.group(0)
    if match.group("escaped"):
        tokens.append(("name", text[1:], line))
    elif match.group("identifier"):
        tokens.append(("name", text, line))
    elif match.group("number"):
        tokens.append(("number", text, line))
    elif match.group("symbol"):
        tokens.append(("symbol", text, line))
    line += text.count("\n")
    position = match.end()
tokens.append(("end", "", line))


# NETLIST STATEMENTS
class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.ranges = {}
        self.constant_nets = {}
        self.instances = []
        self.assigns = []


cursor = 0


def peek(offset=0):
    return tokens[cursor + offset]


def take(kind=None, text=None):
    global cursor
    token = tokens[cursor]
    if (kind and token[0] != kind) or (text is not None and token[1] != text):
        expected = text if text is not None else kind
        raise CheckError(f"{args.netlist}:{token[2]}: expected '{expected}', found '{token[1]}'")
    cursor += 1
    return token


def parse_integer():
    token = take("number")
    if not token[1].isdigit():
        raise CheckError(f"{args.netlist}:{token[2]}: expected an index, found '{token[1]}'")
    return int(token[1])


def parse_range():
    if peek()[1] != "[":
        return None
    take("symbol", "[")
    msb = parse_integer()
    take("symbol", ":")
    lsb = parse_integer()
    take("symbol", "]")
    return (msb, lsb)


def literal_bits(text, line):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        return [f"1'b{bit}" for bit in format(int(text), "032b")]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        if not digits.isdigit():
            raise CheckError(f"{args.netlist}:{line}: unknown bits in '{text}'")
        bits = format(int(digits), "b")
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("x" if digit == "x" else "z") * step
            else:
                bits += format(int(digit, 16), f"0{step}b")
    bits = bits[-width:].rjust(width, "0")
    return [f"1'b{bit}" for bit in bits]


def net_bits(netlist, name, selection):
    declared = netlist.ranges.get(name)
    if selection is None:
        if declared is None:
            return [name]
        msb, lsb = declared
        indices = range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1)
        return [f"{name}[{index}]" for index in indices]
    msb, lsb = selection
    indices = range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1)
    return [f"{name}[{index}]" for index in indices]


def parse_expression(netlist):
    token = peek()
    if token[1] == "{":
        take("symbol", "{")
        if peek()[0] == "number" and peek(1)[1] == "{":
            count = parse_integer()
            take("symbol", "{")
            inner = parse_expression(netlist)
            while peek()[1] == ",":
                take("symbol", ",")
                inner += parse_expression(netlist)
            take("symbol", "}")
            take("symbol", "}")
            return inner * count
        bits = parse_expression(netlist)
        while peek()[1] == ",":
            take("symbol", ",")
            bits += parse_expression(netlist)
        take("symbol", "}")
        return bits
    if token[0] == "number":
        take()
        return literal_bits(token[1], token[2])
    if token[0] == "name":
        take()
        if peek()[1] == "[":
            take("symbol", "[")
            msb = parse_integer()
            lsb = msb
            if peek()[1] == ":":
                take("symbol", ":")
                lsb = parse_integer()
            take("symbol", "]")
            return net_bits(netlist, token[1], (msb, lsb))
        return net_bits(netlist, token[1], None)
    raise CheckError(f"{args.netlist}:{token[2]}: cannot parse expression at '{token[1]}'")


def parse_module():
    netlist = Netlist()
    take("name", "module")
    netlist.name = take("name")[1]
    if peek()[1] == "(":
        take("symbol", "(")
        while peek()[1] != ")":
            take("name")
            if peek()[1] == ",":
                take("symbol", ",")
        take("symbol", ")")
    take("symbol", ";")
    while True:
        token = peek()
        if token[0] == "end":
            raise CheckError(f"{args.netlist}:{token[2]}: no endmodule")
        if token[0] != "name":
            raise CheckError(f"{args.netlist}:{token[2]}: cannot parse statement at '{token[1]}'")
        keyword = token[1]
        if keyword == "endmodule":
            take()
            return netlist
        if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            take()
            if peek()[1] == "wire":
                take()
            declared = parse_range()
            while True:
                name = take("name")[1]
                if declared:
                    netlist.ranges[name] = declared
                if keyword in ("input", "output", "inout"):
                    netlist.ports[name] = keyword
                if keyword.startswith("supply"):
                    netlist.constant_nets[name] = "1'b1" if keyword == "supply1" else "1'b0"
                if peek()[1] != ",":
                    break
                take("symbol", ",")
            take("symbol", ";")
            continue
        if keyword == "assign":
            take()
            while True:
                line = peek()[2]
                left = parse_expression(netlist)
                take("symbol", "=")
                right = parse_expression(netlist)
                netlist.assigns.append((left, right, line))
                if peek()[1] != ",":
                    break
                take("symbol", ",")
            take("symbol", ";")
            continue
        cell_name = take("name")[1]
        line = token[2]
        if peek()[1] == "#":
            raise CheckError(f"{args.netlist}:{line}: parameters on instance of {cell_name}")
        instance_name = take("name")[1]
        take("symbol", "(")
        connections = {}
        while peek()[1] != ")":
            if peek()[1] != ".":
                raise CheckError(f"{args.netlist}:{peek()[2]}: connection by position on {instance_name}")
            take("symbol", ".")
            pin = take("name")[1]
            take("symbol", "(")
            connections[pin] = parse_expression(netlist) if peek()[1] != ")" else []
            take("symbol", ")")
            if peek()[1] == ",":
                take("symbol", ",")
        take("symbol", ")")
        take("symbol", ";")
        netlist.instances.append((instance_name, cell_name, connections, line))


try:
    modules = []
    while peek()[0] != "end":
        modules.append(parse_module())
except CheckError as error:
    fail_now(str(error))
if len(modules) != 1:
    fail_now(f"{args.netlist}: {len(modules)} modules, a flat netlist has one")
netlist = modules[0]

# CELLS AND DRIVERS
unknown = collections.Counter(cell for _, cell, _, _ in netlist.instances if cell not in cells)
if unknown:
    listed = ", ".join(f"{cell} ({count})" for cell, count in sorted(unknown.items()))
    fail_now(f"cells not in the Liberty: {listed}")

drivers = collections.defaultdict(list)
for name, direction in netlist.ports.items():
    if direction in ("input", "inout"):
        for bit in net_bits(netlist, name, None):
            drivers[bit].append(("port", name))
for name, value in netlist.constant_nets.items():
    for bit in net_bits(netlist, name, None):
        drivers[bit].append(("constant", value))
for left, right, line in netlist.assigns:
    right = (["1'b0"] * max(0, len(left) - len(right)) + right)[-len(left):]
    for target, origin in zip(left, right):
        drivers[target].append(("assign", origin, line))

kinds = {name: cell.kind() for name, cell in cells.items()}
instances = {}
for instance_name, cell_name, connections, line in netlist.instances:
    cell = cells[cell_name]
    if instance_name in instances:
        fail_now(f"{args.netlist}:{line}: instance {instance_name} is declared twice")
    instances[instance_name] = (cell_name, connections)
    for pin, bits in connections.items():
        direction = cell.pins.get(pin)
        if direction is None:
            fail_now(f"{args.netlist}:{line}: {cell_name} has no pin {pin} ({instance_name})")
        if direction in ("output", "inout"):
            for bit in bits:
                drivers[bit].append(("cell", instance_name, pin))


def pin_bit(instance_name, pin):
    bits = instances[instance_name][1].get(pin)
    if bits is None or len(bits) != 1:
        return None
    return bits[0]


def driver_of(bit):
    if bit.startswith("1'b"):
        return ("literal", bit)
    found = drivers.get(bit, [])
    if len(found) > 1:
        return ("multiple", bit)
    if not found:
        return ("undriven", bit)
    return found[0]


# CONSTANT NETS
constant_cache = {}


def constant_value(bit):
    if bit in constant_cache:
        return constant_cache[bit]
    constant_cache[bit] = None
    value = None
    driver = driver_of(bit)
    if driver[0] == "literal" and driver[1] in ("1'b0", "1'b1"):
        value = int(driver[1][-1])
    elif driver[0] == "constant":
        value = int(driver[1][-1])
    elif driver[0] == "assign":
        value = constant_value(driver[1])
    elif driver[0] == "cell":
        cell_name, connections = instances[driver[1]]
        cell = cells[cell_name]
        if kinds[cell_name] in ("tie", "combinational"):
            function = cell.functions[driver[2]]
            fixed = {}
            for pin in variables(function):
                connected = pin_bit(driver[1], pin)
                known = constant_value(connected) if connected else None
                if known is not None:
                    fixed[pin] = known
            if not support(function, fixed):
                free = {pin: 0 for pin in variables(function) if pin not in fixed}
                value = evaluate(function, {**fixed, **free})
    constant_cache[bit] = value
    return value


# CLOCK SOURCE
clock_cache = {}


def clock_source(bit):
    # Follow buffers, inverters and clock gates back to a port; None when the
    # clock comes from anything else.
    seen = set()
    hops = []
    while bit not in seen:
        seen.add(bit)
        driver = driver_of(bit)
        if driver[0] == "port":
            return driver[1], hops
        if driver[0] == "assign":
            bit = driver[1]
            continue
        if driver[0] != "cell":
            return None, hops + [f"{bit} ({driver[0]})"]
        cell_name = instances[driver[1]][0]
        cell = cells[cell_name]
        hops.append(f"{driver[1]} ({cell_name})")
        if kinds[cell_name] == "clock gate" and len(cell.clock_gate_clock) == 1:
            pin = cell.clock_gate_clock[0]
        elif kinds[cell_name] == "combinational" and len(variables(cell.functions[driver[2]])) == 1:
            pin = next(iter(variables(cell.functions[driver[2]])))
        else:
            return None, hops
        bit = pin_bit(driver[1], pin)
        if bit is None:
            return None, hops
    return None, hops + ["loop"]


def flop_problems(instance_name):
    cell_name = instances[instance_name][0]
    cell = cells[cell_name]
    problems = []
    for flop in cell.flops:
        for pin in sorted(variables(flop.get("clocked_on", ("const", 0)))):
            bit = pin_bit(instance_name, pin)
            if bit is None:
                problems.append(("clock", f"clock pin {pin} unconnected"))
                continue
            if bit not in clock_cache:
                clock_cache[bit] = clock_source(bit)
            source, hops = clock_cache[bit]
            if source != args.clock:
                reached = source if source else (hops[-1] if hops else bit)
                problems.append(("clock", f"clock pin {pin} comes from {reached}, not port {args.clock}"))
        for key in ("clear", "preset"):
            if key not in flop:
                continue
            for pin in sorted(variables(flop[key])):
                bit = pin_bit(instance_name, pin)
                if bit is None or constant_value(bit) is None:
                    problems.append(("async", f"asynchronous pin {pin} ({key}) on net {bit}"))
    return problems


# VERDICT REGISTER
register_name = re.compile(re.escape(args.register) + r"(\$.*|_reg(\[\d+\])?|\[\d+\])?")
matches = []
near = []
for instance_name, (cell_name, _) in instances.items():
    normal = instance_name.replace("/", ".")
    if register_name.fullmatch(normal) and kinds[cell_name] in ("flop", "latch"):
        matches.append(instance_name)
    elif args.register.split(".")[-1] in normal:
        near.append(instance_name)
if len(matches) != 1:
    print(f"registers matching {args.register}: {len(matches)}")
    for name in matches + near[:10]:
        print(f"  {name} ({instances[name][0]})")
    fail_now(f"verdict register {args.register} found {len(matches)} times, not once")
register = matches[0]
register_cell = cells[instances[register][0]]
print(f"verdict register: {register} ({register_cell.name})")
if kinds[register_cell.name] != "flop":
    fail_now(f"verdict register {register} is a {kinds[register_cell.name]}, not a flip-flop")

register_problems = flop_problems(register)
scan_enable = register_cell.scan_enable or {args.scan_enable}
data_pins = set()
for flop in register_cell.flops:
    tree = flop["next_state"]
    fixed = {pin: 0 for pin in scan_enable if pin in variables(tree)}
    data_pins |= support(tree, fixed)
if not data_pins:
    fail_now(f"verdict register {register} has no data pin")
print(f"data pins: {', '.join(sorted(data_pins))} ({', '.join(sorted(scan_enable))} taken as 0)")

# FAN-IN CONE
parents = {}
queue = collections.deque()
for pin in sorted(data_pins):
    bit = pin_bit(register, pin)
    if bit is None:
        fail_now(f"data pin {pin} of {register} is not connected to one net")
    if bit not in parents:
        parents[bit] = (None, register, pin)
        queue.append(bit)

startpoints = []
combinational = set()
edges = collections.defaultdict(list)
while queue:
    bit = queue.popleft()
    driver = driver_of(bit)
    inputs = []
    if driver[0] == "assign":
        inputs = [(driver[1], "assign", "")]
    elif driver[0] == "cell" and kinds[instances[driver[1]][0]] == "combinational":
        cell_name = instances[driver[1]][0]
        combinational.add(driver[1])
        for pin in sorted(variables(cells[cell_name].functions[driver[2]])):
            connected = pin_bit(driver[1], pin)
            if connected is None:
                fail_now(f"pin {pin} of {driver[1]} ({cell_name}) is not connected to one net")
            inputs.append((connected, driver[1], pin))
    else:
        startpoints.append((bit, driver))
        continue
    for connected, through, pin in inputs:
        edges[bit].append(connected)
        if connected not in parents:
            parents[connected] = (bit, through, pin)
            queue.append(connected)

# COMBINATIONAL LOOPS
state = {}
loop = None
for root in list(edges):
    if root in state:
        continue
    stack = [(root, iter(edges[root]))]
    state[root] = "open"
    trail = [root]
    while stack and loop is None:
        bit, children = stack[-1]
        child = next(children, None)
        if child is None:
            state[bit] = "done"
            stack.pop()
            trail.pop()
            continue
        if state.get(child) == "open":
            loop = trail[trail.index(child):] + [child]
            break
        if child not in state:
            state[child] = "open"
            trail.append(child)
            stack.append((child, iter(edges.get(child, []))))
    if loop:
        break
if loop:
    print("combinational loop:")
    for bit in loop:
        print(f"  {bit}")
    fail_now(f"combinational loop in the fan-in of {register}")


# STARTPOINT CLASSES
def classify(bit, driver):
    kind = driver[0]
    if kind == "literal":
        if driver[1] in ("1'b0", "1'b1"):
            return "constant", True, f"literal {driver[1]}"
        return "unknown literal", False, f"literal {driver[1]}"
    if kind == "constant":
        return "constant", True, f"supply net {bit}"
    if kind == "undriven":
        return "undriven net", False, f"net {bit}"
    if kind == "multiple":
        return "net with several drivers", False, f"net {bit}"
    if kind == "port":
        if netlist.ports[driver[1]] == "input" and fnmatch.fnmatchcase(driver[1], args.sync_ports):
            return f"{args.sync_ports} input port", True, f"port {bit}"
        return "other input port", False, f"port {bit}"
    instance_name, pin = driver[1], driver[2]
    cell_name = instances[instance_name][0]
    where = f"{instance_name} ({cell_name}) pin {pin}"
    category = kinds[cell_name]
    if category == "tie":
        return "constant", True, where
    if category == "latch":
        return "latch", False, where
    if category == "clock gate":
        return "clock gate output", False, where
    if category == "macro":
        return "macro pin", False, where
    problems = flop_problems(instance_name)
    if any(problem[0] == "async" for problem in problems):
        reason = "; ".join(text for _, text in problems)
        return "flip-flop with asynchronous set or clear", False, f"{where}: {reason}"
    if problems:
        reason = "; ".join(text for _, text in problems)
        return f"flip-flop not on {args.clock}", False, f"{where}: {reason}"
    return f"{args.clock} flip-flop", True, where


def path_to_register(bit):
    hops = []
    while True:
        parent, through, pin = parents[bit]
        if through == "assign":
            hops.append(f"{bit} -> assign")
        else:
            hops.append(f"{bit} -> {through} ({instances[through][0]}) pin {pin}")
        if parent is None:
            return hops
        bit = parent


classes = collections.OrderedDict()
results = []
for bit, driver in startpoints:
    name, good, where = classify(bit, driver)
    classes.setdefault((name, good), 0)
    classes[(name, good)] += 1
    results.append((name, good, where, bit))

print(f"fan-in cone: {len(parents)} nets, {len(combinational)} combinational cells, {len(startpoints)} startpoints")
for problem in register_problems:
    print(f"  FAIL  verdict register itself: {problem[1]}")
print("startpoints:")
for (name, good), count in sorted(classes.items(), key=lambda item: (item[0][1], item[0][0])):
    print(f"  {'pass' if good else 'FAIL'}  {name:44s} {count:5d}")

failures = [result for result in results if not result[1]]
if args.list:
    for name, good, where, bit in sorted(results):
        print(f"  {'pass' if good else 'FAIL'}  {name}: {where}")
for name, good, where, bit in failures:
    print(f"path from {name}: {where}")
    for hop in path_to_register(bit):
        print(f"    {hop}")

if failures or register_problems:
    count = len(failures) + len(register_problems)
    fail_now(f"{register} takes {count} signal(s) that can change without a {args.clock} edge")
print(f"PASS: {register} takes only {args.clock} flip-flops, {args.sync_ports} ports and constants "
      f"({len(startpoints)} startpoints)")
