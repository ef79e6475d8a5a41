#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOP = re.compile(r'^ (SDF[HL]x\w+) (\\\S+|\w+)\s*\((.*?)\);', re.MULTILINE | re.DOTALL)
PIN = re.compile(r'\.(\w+)\(([^()]*)\)')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('source', help='netlist with stitched chains')
    parser.add_argument('target', help='copy with one chain shortened')
    options = parser.parse_args()

    with open(options.source) as text:
        netlist = text.read()

    flops = []
    for found in SCAN_FLOP.finditer(netlist):
        pins = dict(PIN.findall(found.group(3)))
        flops.append((found, pins))
    by_output = {pins.get('QN', '').strip(): found.group(2) for found, pins in flops}
    scan_input = {found.group(2): pins.get('SI', '') for found, pins in flops}

    # BYPASS ONE FLOP
    # The first flop whose scan input comes straight from a flop that itself
    # follows a flop takes that middle flop's scan input instead. Its chain
    # loses one stage and the middle flop is left on no chain.
    for found, pins in flops:
        middle = by_output.get(pins.get('SI', '').strip())
        if middle is None or scan_input[middle].strip() not in by_output:
            continue
        statement = found.group(0)
        rewired = statement.replace(f".SI({pins['SI']})", f".SI({scan_input[middle]})", 1)
        broken = netlist[:found.start()] + rewired + netlist[found.end():]
        with open(options.target, 'w') as text:
            text.write(broken)
        print(f'broken chain: SI of {found.group(2)} moved from {pins["SI"]} to {scan_input[middle]}, '
              f'which leaves {middle} off its chain')
        return
    sys.exit(f'error: no flop in {options.source} follows two flops directly')


if __name__ == '__main__':
    main()
