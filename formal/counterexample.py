#!/usr/bin/env python3
import argparse
import sys

MACRO_PINS = ("rclk", "ren_in", "wen_in", "raddr_in", "waddr_in", "started")


# Code of every full signal name
def read_header(trace):
    codes = {}
    scope = []
    for line in trace:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            codes[".".join(scope + [words[4]])] = words[3]
        elif words[0] == "$enddefinitions":
            break
    return codes


# Values of the wanted codes at the start of each solver step
def read_steps(trace, wanted, step_code):
    current = {}
    steps = []
    time = None
    step_time = None
    for line in trace:
        words = line.split()
        if not words or words[0].startswith("$"):
            continue
        if words[0].startswith("#"):
            time = int(words[0][1:])
            continue
        if words[0][0] == "b":
            bits, code = words[0][1:], words[1]
        else:
            bits, code = words[0][0], words[0][1:]
        if code == step_code:
            step_time = time
            steps.append(None)
        if code in wanted:
            current[code] = int(bits, 2) if set(bits) <= set("01") else None
        if steps and time == step_time:
            steps[-1] = dict(current)
    return steps


parser = argparse.ArgumentParser(
    description="Print the depth and the first clock edge of a solver trace at which a register "
                "file stand-in is read and written at one row, and fail if there is none.")
parser.add_argument("trace", help="VCD trace of the solver")
parser.add_argument("--depth", required=True, help="full name of the depth, such as top.depth")
parser.add_argument("--multiclock", action="store_true", help="the trace has a step for each clock phase")
arguments = parser.parse_args()

with open(arguments.trace) as trace:
    codes = read_header(trace)
    step_code = codes.get("smt_step")
    if step_code is None:
        sys.exit(f"error: {arguments.trace} has no smt_step")
    if arguments.depth not in codes:
        sys.exit(f"error: {arguments.depth} is not in the trace")
    macros = sorted({name.rsplit(".", 1)[0] for name in codes if name.endswith(".started")})
    macros = [macro for macro in macros if all(f"{macro}.{pin}" in codes for pin in MACRO_PINS)]
    if not macros:
        sys.exit("error: the trace holds no register file stand-in")
    wanted = {codes[arguments.depth], step_code}
    wanted.update(codes[f"{macro}.{pin}"] for macro in macros for pin in MACRO_PINS)
    steps = read_steps(trace, wanted, step_code)

# In a multiclock trace an edge falls between a step with the clock low and
# the next with it high, and it samples the first step's values. Without
# multiclock every step is an edge.
for step, values in enumerate(steps):
    found = []
    for macro in macros:
        pins = {pin: values.get(codes[f"{macro}.{pin}"]) for pin in MACRO_PINS}
        if arguments.multiclock:
            if step + 1 >= len(steps) or pins["rclk"] != 0:
                continue
            if steps[step + 1].get(codes[f"{macro}.rclk"]) != 1:
                continue
        if pins["started"] == 1 and pins["ren_in"] == 1 and pins["wen_in"] == 1 \
                and pins["raddr_in"] is not None and pins["raddr_in"] == pins["waddr_in"]:
            found.append(f"{macro}:{pins['raddr_in']}")
    if found:
        print(f"depth {values.get(codes[arguments.depth])} step {step} rows {','.join(found)}")
        sys.exit(0)
sys.exit("error: no edge of the trace reads and writes one row")
