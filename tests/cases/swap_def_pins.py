#!/usr/bin/env python3
import argparse
import re
import sys

PIN_START = re.compile(r'^\s*- (\S+) \+ NET ')
PLACEMENT = re.compile(r'\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('source')
    parser.add_argument('target')
    parser.add_argument('--pins', nargs=2, default=['out_data[0]', 'tap_up[0]'])
    options = parser.parse_args()

    with open(options.source) as text:
        lines = text.readlines()

    in_pins = False
    current = None
    placements = {}
    for number, line in enumerate(lines):
        if line.startswith('PINS '):
            in_pins = True
        elif line.startswith('END PINS'):
            in_pins = False
        if not in_pins:
            continue
        start = PIN_START.match(line)
        if start:
            current = start.group(1)
        found = PLACEMENT.search(line)
        if found and current in options.pins:
            placements[current] = (number, found)

    missing = [pin for pin in options.pins if pin not in placements]
    if missing:
        sys.exit(f'error: no placement for {", ".join(missing)} in {options.source}')

    first, second = options.pins
    for pin, other in ((first, second), (second, first)):
        number, _ = placements[pin]
        _, found = placements[other]
        lines[number] = PLACEMENT.sub(found.group(0), lines[number])

    with open(options.target, 'w') as text:
        text.writelines(lines)
    print(f'{options.target}: {first} and {second} have traded places')


if __name__ == '__main__':
    main()
