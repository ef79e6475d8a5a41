#!/usr/bin/env python3
import argparse
import gzip
import itertools
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            cell = None
            pin = None
            for line in text:
                found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if found:
                    cell = {"outputs": {}, "inputs": set(), "sequential": False}
                    cells[found.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if found:
                    pin = found.group(1)
                    continue
                if re.match(r"\s*(ff|latch|statetable|memory)\s*\(", line):
                    cell["sequential"] = True
                found = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if found and pin:
                    if found.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                    else:
                        cell["inputs"].add(pin)
                found = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if found and pin in cell["outputs"]:
                    cell["outputs"][pin] = found.group(1)
    return cells


def evaluate(function, values):
    expression = re.sub(r"!\s*(\w+)", r"(not \1)", function)
    expression = expression.replace("*", " and ").replace("+", " or ")
    return bool(eval(expression, {}, values))


def main():
    parser = argparse.ArgumentParser(
        description="Write a copy of a partition netlist in which one flop of the fill counter has lost its reset.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file of the cells, .lib or .lib.gz")
    parser.add_argument("--flop", default=r"u_buffer\.fill_count\[0\]", help="instance name of the flop, a regular expression")
    parser.add_argument("--reset", default="cfg_rst_n", help="input port that the reset logic starts from")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    text = open(arguments.netlist).read()

    # INSTANCES AND DRIVERS
    instances = {}
    drivers = {}
    for found in INSTANCE.finditer(text):
        master, name, body = found.groups()
        if master not in cells:
            continue
        pins = dict(PIN.findall(body))
        instances[name] = (master, pins, found.span(3))
        for pin, net in pins.items():
            if pin in cells[master]["outputs"]:
                drivers[net] = name

    flops = [name for name in instances if re.search(arguments.flop, name)]
    if len(flops) != 1:
        sys.exit(f"error: {len(flops)} instances match {arguments.flop}")
    flop = flops[0]
    flop_master, flop_pins, _ = instances[flop]
    state_nets = {net for pin, net in flop_pins.items() if pin in cells[flop_master]["outputs"]}

    # COMBINATIONAL CONES
    # A cone stops at flops, latches, macros and ports.
    sys.setrecursionlimit(100000)
    memo = {}

    def cone(net):
        if net in memo:
            return memo[net]
        memo[net] = (False, False)
        reset = net == arguments.reset
        state = net in state_nets
        driver = drivers.get(net)
        if driver and not state:
            master, pins, _ = instances[driver]
            if not cells[master]["sequential"]:
                for pin, source in pins.items():
                    if pin in cells[master]["inputs"]:
                        source_reset, source_state = cone(source)
                        reset = reset or source_reset
                        state = state or source_state
        memo[net] = (reset, state)
        return memo[net]

    # RESET GATE
    # The first gate from the D pin that takes the reset on one net and the
    # flop's own state on another, where one value of the reset net makes the
    # output constant and the other lets the state through.
    queue = [flop_pins["D"]]
    seen = set()
    choice = None
    while queue and choice is None:
        net = queue.pop(0)
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        gate = drivers[net]
        master, pins, _ = instances[gate]
        if cells[master]["sequential"]:
            continue
        output = next(pin for pin, out in pins.items() if out == net)
        function = cells[master]["outputs"][output]
        inputs = {pin: source for pin, source in pins.items() if pin in cells[master]["inputs"]}
        for source in sorted(set(inputs.values())):
            if not cone(source)[0]:
                continue
            if not any(cone(other)[1] for other in inputs.values() if other != source):
                continue
            tied = [pin for pin, other in inputs.items() if other == source]
            free = [pin for pin in inputs if pin not in tied]
            varies = {}
            for value in (False, True):
                results = set()
                for combination in itertools.product((False, True), repeat=len(free)):
                    values = dict(zip(free, combination))
                    values.update({pin: value for pin in tied})
                    results.add(evaluate(function, values))
                varies[value] = len(results) > 1
            if varies[True] != varies[False]:
                choice = (gate, master, tied, varies[True])
                break
        for source in inputs.values():
            if cone(source)[1]:
                queue.append(source)

    if choice is None:
        sys.exit(f"error: no reset gate found in the data cone of {flop}")

    # COPY WITH THE TIE
    gate, master, tied, value = choice
    start, end = instances[gate][2]
    body = text[start:end]
    constant = "1'b1" if value else "1'b0"
    for pin in tied:
        body = re.sub(r"\." + pin + r"\(\s*[^()]*?\s*\)", f".{pin}({constant})", body)
    with open(arguments.copy, "w") as copy:
        copy.write(text[:start] + body + text[end:])
    print(f"tied {', '.join(tied)} of {gate} ({master}) to {constant}, the reset of {flop}")


if __name__ == "__main__":
    main()
