#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil


def copy_draw(source, target):
    """A copy of a draw whose windows and markers files link to the source's."""
    shutil.rmtree(target, ignore_errors=True)
    os.makedirs(os.path.join(target, 'drc'))
    for name in os.listdir(os.path.join(source, 'drc')):
        if re.fullmatch(r'window\d+\.(gds|lyrdb)', name):
            os.symlink(os.path.abspath(os.path.join(source, 'drc', name)), os.path.join(target, 'drc', name))
    with open(os.path.join(source, 'report.json')) as handle:
        report = json.load(handle)
    with open(os.path.join(source, 'drc', 'violations.txt')) as handle:
        markers = handle.read().splitlines()
    return report, markers


def write_draw(target, report, markers):
    with open(os.path.join(target, 'report.json'), 'w') as handle:
        json.dump(report, handle, indent=1)
    with open(os.path.join(target, 'drc', 'violations.txt'), 'w') as handle:
        handle.write(''.join(line + '\n' for line in markers))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('source', help='folder of a sign-off run that ran the DRC check')
    parser.add_argument('target', help='folder for the two bad copies')
    options = parser.parse_args()

    # JUDGED MARKER
    # The first stock marker is listed again under M2.S.1, which no stock
    # block breaks, so that the marker lies in a window that the draw holds.
    report, markers = copy_draw(options.source, os.path.join(options.target, 'judged'))
    check = report['checks']['drc']
    rule, box = markers[0].split(maxsplit=1)
    check['status'] = 'fail'
    check['items'].append({'name': 'rule/M2.S.1', 'status': 'fail', 'text': f'1 marker at {box}; stock blocks have none'})
    check['figures']['drc_violations']['value'] = 1
    write_draw(os.path.join(options.target, 'judged'), report, markers + [f'M2.S.1 {box}'])
    print(f'judged: the {rule} marker at {box} listed again as M2.S.1')

    # GARBLED MARKERS LIST
    report, markers = copy_draw(options.source, os.path.join(options.target, 'garbled'))
    write_draw(os.path.join(options.target, 'garbled'), report, [markers[0].split()[0]] + markers[1:])
    print(f'garbled: the first marker of {len(markers)} has lost its box')


if __name__ == '__main__':
    main()
