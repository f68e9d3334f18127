#!/usr/bin/env python3
"""Sites for the cells an ECO adds where the held wires leave their pins open.

A new cell legalized into a filler's old site can find its Metal1 pins under Metal2 wires that the
ECO holds in place. Each such cell moves to the nearest free site of its row's orientation whose
pins keep a Via1 landing clear of held Metal1, Via1 and Metal2 shapes.
"""

import argparse
import collections
import re
import sys

import numpy

from eco_route import net_statements, split_sections, wiring_shapes, default_widths

BUCKET = 10000
# room kept around a pin for a Via1 landing and its Metal2 spacing
PIN_MARGIN = 350
VIA_HALF = 155


def read_lef(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r'(?ms)^MACRO (\S+)\s*$(.*?)^END \1\s*$', text):
            size = re.search(r'SIZE ([\d.]+) BY ([\d.]+)', body)
            pins = []
            for pin, pin_body in re.findall(r'(?ms)^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$', body):
                if re.search(r'USE (POWER|GROUND)', pin_body):
                    continue
                layer = None
                for line in pin_body.split('\n'):
                    words = line.split()
                    if words[:1] == ['LAYER']:
                        layer = words[1]
                    elif words[:1] == ['RECT'] and layer == 'Metal1':
                        pins.append((pin, tuple(round(float(value) * 1000) for value in words[1:5])))
            macros[name] = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000), pins)
    return macros


def place_box(box, x, y, width, height, orient):
    x1, y1, x2, y2 = box
    if orient == 'N':
        return (x + x1, y + y1, x + x2, y + y2)
    if orient == 'FS':
        return (x + x1, y + height - y2, x + x2, y + height - y1)
    if orient == 'FN':
        return (x + width - x2, y + y1, x + width - x1, y + y2)
    if orient == 'S':
        return (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
    raise ValueError(f'orientation {orient}')


class Shapes:
    def __init__(self):
        self.buckets = collections.defaultdict(list)

    def add(self, box, net):
        for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                self.buckets[bx, by].append((box, net))

    def nets(self, box):
        found = set()
        for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                for other, net in self.buckets.get((bx, by), ()):
                    if other[0] < box[2] and box[0] < other[2] and other[1] < box[3] and box[1] < other[3]:
                        found.add(net)
        return found

    def hits(self, box):
        return bool(self.nets(box))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--cells', required=True)
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--radius', type=float, default=40.0)
    arguments = parser.parse_args()

    macros = read_lef(arguments.lef)
    widths = default_widths(arguments.tech_lef)
    text = open(arguments.def_file).read()
    movable = {}
    for line in open(arguments.cells):
        words = line.split()
        if words and words[0] in ('added', 'spare', 'decap'):
            movable[words[2]] = words[1]

    rows = []
    for name, site, x, y, orient, count, step in re.findall(
            r'^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;', text, re.M):
        rows.append((int(y), int(x), int(count), int(step), orient))
    rows.sort()
    row_height = rows[1][0] - rows[0][0]

    components = {}
    section = text[text.index('\nCOMPONENTS '):text.index('\nEND COMPONENTS')]
    for name, master, x, y, orient in re.findall(
            r'^\s*- (\S+) (\S+)(?: \+ \w+ \S+)* \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)', section, re.M):
        components[name] = (master, int(x), int(y), orient)

    # held wires on the layers a pin's access uses
    metal1 = Shapes()
    metal2 = Shapes()
    _, nets, _ = split_sections(text)
    _, statements = net_statements(nets)
    connected = collections.defaultdict(set)
    for name, statement in statements:
        head = statement.split('+')[0]
        for instance, pin in re.findall(r'\( (\S+) (\S+) \)', head):
            connected[instance].add(pin)
        if 'ROUTED' not in statement:
            continue
        rectangles, vias = wiring_shapes(statement, widths)
        for layer, *box in rectangles:
            if layer == 'Metal1':
                metal1.add(tuple(box), name)
            elif layer == 'Metal2':
                metal2.add(tuple(box), name)
        for layer, via, x, y in vias:
            landing = (x - VIA_HALF, y - VIA_HALF, x + VIA_HALF, y + VIA_HALF)
            if via.startswith('Via1'):
                metal1.add(landing, name)
                metal2.add(landing, name)
            elif via.startswith('Via2'):
                metal2.add(landing, name)

    # occupied sites of every row segment, by placed cells and macros
    segments = [(row_y, row_x, count, step, orient, numpy.zeros(count, dtype=numpy.int32))
                for row_y, row_x, count, step, orient in rows]
    owners = {}
    number = {}

    def mark(name, master, x, y, value):
        width, height, _ = macros[master]
        for row_y, row_x, count, step, orient, used in segments:
            if row_y >= y + height or row_y + row_height <= y:
                continue
            first = max(0, (x - row_x) // step)
            last = min(count, -(-(x + width - row_x) // step))
            if first < last:
                used[first:last] += value

    for name, (master, x, y, orient) in components.items():
        if master in macros:
            mark(name, master, x, y, 1)

    # placement blockages keep their sites
    for x1, y1, x2, y2 in re.findall(r'^\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text, re.M):
        x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
        for row_y, row_x, count, step, orient, used in segments:
            if row_y >= y2 or row_y + row_height <= y1:
                continue
            first = max(0, (x1 - row_x) // step)
            last = min(count, -(-(x2 - row_x) // step))
            if first < last:
                used[first:last] += 1

    def free(segment, x, width):
        row_y, row_x, count, step, orient, used = segment
        first = (x - row_x) // step
        last = -(-(x + width - row_x) // step)
        return first >= 0 and last <= count and not used[first:last].any()

    def blockers(name, master, x, y, orient, margin=PIN_MARGIN):
        width, height, pins = macros[master]
        found = metal1.nets((x, y + 200, x + width, y + height - 200))
        for pin_name, pin in pins:
            if pin_name in connected[name]:
                box = place_box(pin, x, y, width, height, orient)
                found |= metal2.nets((box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin))
        return found

    def accessible(name, master, x, y, orient, margin=PIN_MARGIN):
        width, height, pins = macros[master]
        if metal1.hits((x, y + 200, x + width, y + height - 200)):
            return False
        # a pin needs one of its shapes open
        shut = {}
        for pin_name, pin in pins:
            if pin_name not in connected[name]:
                continue
            box = place_box(pin, x, y, width, height, orient)
            grown = (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
            shut[pin_name] = shut.get(pin_name, True) and metal2.hits(grown)
        return not any(shut.values())

    def place(cells, radius, margin, moves):
        left = []
        for name, master in cells:
            if name not in components:
                raise SystemExit(f'sites: {name} is not placed in the DEF')
            _, x0, y0, orient0 = components[name]
            if accessible(name, master, x0, y0, orient0):
                continue
            width = macros[master][0]
            mark(name, master, x0, y0, -1)
            best = None
            for segment in segments:
                row_y, row_x, count, step, orient, used = segment
                if abs(row_y - y0) > radius or row_x > x0 + radius or row_x + count * step < x0 - radius:
                    continue
                low = max(row_x, x0 - radius)
                first = row_x + -(-(low - row_x) // step) * step
                for x in range(first, min(row_x + count * step - width, x0 + radius) + 1, step):
                    distance = abs(x - x0) + abs(row_y - y0)
                    if best is not None and distance >= best[0]:
                        continue
                    if free(segment, x, width) and accessible(name, master, x, row_y, orient, margin):
                        best = (distance, x, row_y, orient)
            if best is None:
                mark(name, master, x0, y0, 1)
                left.append((name, master))
                continue
            _, x, y, orient = best
            mark(name, master, x, y, 1)
            components[name] = (master, x, y, orient)
            moves.append((name, x, y, orient, best[0]))
        return left

    moves = []
    stuck = []
    # A cell with no open site within the radius stays, and the held nets over its pins go to the router.
    stuck = place(sorted(movable.items()), int(arguments.radius * 1000), PIN_MARGIN, moves)
    rerouted = set()
    for name, master in stuck:
        _, x, y, orient = components[name]
        rerouted |= blockers(name, master, x, y, orient)

    with open(arguments.tcl, 'w') as out:
        for name, x, y, orient, _ in moves:
            out.write(f'eco_move {{{name}}} {x} {y} {orient}\n')
        for net in sorted(rerouted):
            out.write(f'eco_reroute {{{net}}}\n')
    longest = max((move[4] for move in moves), default=0) / 1000
    print(f'sites: {len(movable)} new cells, {len(moves)} moved to open pins (at most {longest:.1f} um), '
          f'{len(stuck)} left in place with {len(rerouted)} held nets over their pins sent to the router')
    for name, master in stuck:
        print(f'sites: no open site within {arguments.radius:g} um for {name}')


if __name__ == '__main__':
    main()
