#!/usr/bin/env python3
"""Distance from every point of the standard-cell rows to the nearest spare cell of each kind."""

import argparse
import re
import sys

import numpy

KINDS = ('nand', 'nor', 'inv', 'mux', 'flop')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--reach-um', type=float, required=True)
    parser.add_argument('--step-um', type=float, default=5.0)
    parser.add_argument('--used', help='spares that a metal-only ECO connected, left out of the reach')
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    step = int(arguments.step_um * units)

    points = []
    for x, y, count, pitch in re.findall(r'^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;', text, re.M):
        x, y, count, pitch = int(x), int(y), int(count), int(pitch)
        for position in range(x, x + count * pitch + 1, step):
            points.append((position, y))
    if not points:
        raise SystemExit('spare reach: no rows in the DEF')
    points = numpy.array(points, dtype=numpy.int64)

    used = set()
    if arguments.used:
        used = set(line.strip() for line in open(arguments.used) if line.strip() and not line.startswith('#'))
    spares = {kind: [] for kind in KINDS}
    found = set()
    for name, x, y in re.findall(r'^\s*- (spare_\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', text, re.M):
        kind = re.match(r'spare_\w+?_([a-z]+)\d+$', name)
        found.add(name)
        if name in used:
            continue
        if kind and kind.group(1) in spares:
            spares[kind.group(1)].append((int(x), int(y)))

    if used - found:
        raise SystemExit(f'spare reach: listed used spares not in the DEF: {" ".join(sorted(used - found))}')
    if used:
        print(f'spare reach: {len(used)} used spares left out')
    worst_all = 0.0
    failed = False
    for kind in KINDS:
        places = numpy.array(spares[kind], dtype=numpy.int64)
        if len(places) == 0:
            print(f'spare reach: no spare {kind} in the DEF')
            failed = True
            continue
        nearest = numpy.full(len(points), numpy.iinfo(numpy.int64).max)
        for chunk in range(0, len(places), 64):
            block = places[chunk:chunk + 64]
            distance = (numpy.abs(points[:, None, 0] - block[None, :, 0]) + numpy.abs(points[:, None, 1] - block[None, :, 1])).min(axis=1)
            nearest = numpy.minimum(nearest, distance)
        index = int(nearest.argmax())
        worst = nearest[index] / units
        worst_all = max(worst_all, worst)
        verdict = 'within' if worst <= arguments.reach_um else 'beyond'
        failed |= worst > arguments.reach_um
        print(f'spare reach: {len(places)} spare {kind}, farthest row point {worst:.1f} um away at '
              f'{points[index][0] / units:.1f}, {points[index][1] / units:.1f} um, {verdict} {arguments.reach_um:g} um')
    print(f'spare reach: {"FAIL" if failed else "PASS"}, every row point within {worst_all:.1f} um of a spare of each kind')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
