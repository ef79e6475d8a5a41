#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter

CELL = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)')
AREA = re.compile(r'\barea\s*:\s*([0-9.eE+-]+)')
INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(')


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as text:
            name = None
            for line in text:
                found = CELL.search(line)
                if found:
                    name = found.group(1)
                    continue
                found = AREA.search(line)
                if found and name and name not in areas:
                    areas[name] = float(found.group(1))
                    name = None
    return areas


def count_cells(netlist, areas):
    counts = Counter()
    with open(netlist) as text:
        for line in text:
            found = INSTANCE.match(line)
            if found and found.group(1) in areas:
                counts[found.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--lib', action='append', required=True, help='Liberty file, repeated')
    parser.add_argument('--macro', action='append', default=[], help='macro cell name, repeated')
    parser.add_argument('--label', default='')
    options = parser.parse_args()

    areas = read_areas(options.lib)
    counts = count_cells(options.netlist, areas)
    if not counts:
        sys.exit(f'error: no library cells found in {options.netlist}')

    def total(match):
        return sum(n for cell, n in counts.items() if match(cell))

    def area(match):
        return sum(n * areas[cell] for cell, n in counts.items() if match(cell))

    macro = lambda cell: cell in options.macro
    standard = lambda cell: not macro(cell)
    buffer = lambda cell: cell.startswith(('BUF', 'HB'))
    flop = lambda cell: cell.startswith(('DFF', 'SDF'))
    slvt = lambda cell: cell.endswith('_SL')

    cells = total(lambda cell: True)
    rows = [
        ('cells', cells),
        ('cells without buffers', cells - total(buffer)),
        ('buffers', total(buffer)),
        ('flops', total(flop)),
        ('clock gates', total(lambda cell: cell.startswith('ICG'))),
        ('macros', total(macro)),
        ('standard cell area (um2)', round(area(standard), 1)),
        ('macro area (um2)', round(area(macro), 1)),
        ('SLVT share of cells (%)', round(100.0 * total(slvt) / cells, 1)),
    ]
    for name, value in rows:
        print(f'{options.label}{name:<28} {value}')


if __name__ == '__main__':
    main()
