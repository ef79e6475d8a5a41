#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--output", default="ahb_hresp")
    parser.add_argument("--input", default="ahb_hwdata[0]")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()

    # The output port's buffer takes the input port in place of its net,
    # which gives one path from port to port without a register.
    pattern = re.compile(r"(\.A\()([^()]*?)(\),\s*\.Y\(" + re.escape(arguments.output) + r"\))")
    found = pattern.search(text)
    if not found:
        sys.exit(f"error: no buffer drives {arguments.output} in {arguments.netlist}")
    text = text[:found.start(2)] + arguments.input + text[found.end(2):]

    with open(arguments.copy, "w") as copy:
        copy.write(text)
    print(f"{arguments.output} is driven from {arguments.input} through its port buffer")


if __name__ == "__main__":
    main()
