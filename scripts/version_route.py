#!/usr/bin/env python3
"""Route a metal-only change with every other wire held, and branch onto nets that only gain a pin.

hold:    as for release 1.1, every routed net that is not routed anew becomes fixed metal; a net that
         gains a pin keeps its wires as fixed metal too, under a name of its own, and the router joins
         the new pin to the nearest old pin of that net
splice:  the routed nets replace their unrouted selves; a branch's wires are added to its net's wires
markers: router markers that name a changed net, less those where a branch meets its own held wires
"""

import argparse
import re
import sys

from eco_route import connections, default_widths, net_statements, obstacle, reorder_pins, split_sections, use_of, wiring_shapes

HELD = '_held'


def read_names(path):
    return [line.strip() for line in open(path) if line.strip() and not line.startswith('#')]


def components(text):
    places = {}
    for name, x, y in re.findall(r'^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', text, re.M):
        places[name] = (int(x), int(y))
    return places


def pins(statement):
    return re.findall(r'\( (\S+) (\S+) \)', connections(statement))


ROUTING = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5']


def keep_out(rectangles, margin):
    """Room around a clock net's wires on their own layer.

    New wires beside a clock wire would add coupling to it and move the clock's arrival."""
    boxes = []
    for layer, x1, y1, x2, y2 in rectangles:
        if layer not in ROUTING:
            continue
        index = ROUTING.index(layer)
        boxes.append((layer, x1 - margin, y1 - margin, x2 + margin, y2 + margin))
    return boxes


def held_statement(name, pin_list, statement, widths, margin=0):
    rectangles, vias = wiring_shapes(statement, widths)
    lines = [f'    - {name} ' + ' '.join(f'( {instance} {pin} )' for instance, pin in pin_list) + f' + USE {use_of(statement)}']
    first = True
    if margin and use_of(statement) == 'CLOCK':
        rectangles = rectangles + keep_out(rectangles, margin)
    for layer, *box in rectangles:
        x1, y1, x2, y2 = obstacle(box)
        lines.append(f'      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )')
    for layer, via, x, y in vias:
        keyword = '+ ROUTED' if first else 'NEW'
        lines.append(f'      {keyword} {layer} 0 ( {x} {y} ) {via}')
        first = False
    lines[-1] += ' ;'
    return '\n'.join(lines) + '\n', len(rectangles) + len(vias)


def hold(arguments):
    text = open(arguments.patched).read()
    widths = default_widths(arguments.tech_lef)
    reroute = set(read_names(arguments.nets))
    branches = set(read_names(arguments.branches))
    base_before, base_section, _ = split_sections(open(arguments.base).read())
    base_pins = {name: set(pins(statement)) for name, statement in net_statements(base_section)[1]}
    avoid = set(tuple(line.split()) for line in read_names(arguments.avoid)) if arguments.avoid else set()
    before, section, after = split_sections(text)
    places = components(before)
    header, statements = net_statements(section)

    kept = []
    special = []
    held_shapes = 0
    anchors = []
    for name, statement in statements:
        if name in branches:
            pin_list = pins(statement)
            new = [pin for pin in pin_list if pin not in base_pins.get(name, set())]
            old = [pin for pin in pin_list if pin in base_pins.get(name, set())]
            if not new or not old or 'ROUTED' not in statement:
                raise SystemExit(f'hold: branch net {name} has {len(new)} new and {len(old)} old pins')
            # the old pin nearest the new one, unless its access left markers before
            target = places[new[0][0]]
            usable = [pin for pin in old if pin[0] in places and (name, pin[0], pin[1]) not in avoid]
            if not usable:
                raise SystemExit(f'hold: branch net {name} has no old pin left to join')
            anchor = min(usable, key=lambda pin: abs(places[pin[0]][0] - target[0]) + abs(places[pin[0]][1] - target[1]))
            shapes, count = held_statement(name + HELD, [pin for pin in old if pin != anchor], statement, widths)
            special.append(shapes)
            held_shapes += count
            kept.append(f'    - {name} ' + ' '.join(f'( {instance} {pin} )' for instance, pin in new + [anchor])
                        + f' + USE {use_of(statement)} ;\n')
            anchors.append(f'{name} {anchor[0]} {anchor[1]}')
            continue
        if name in reroute or 'ROUTED' not in statement:
            if name in reroute and 'ROUTED' in statement:
                raise SystemExit(f'hold: {name} is to be routed but still has wires')
            kept.append(statement)
            continue
        shapes, count = held_statement(name, pins(statement), statement, widths, arguments.clock_margin)
        special.append(shapes)
        held_shapes += count

    match = re.search(r'\nSPECIALNETS (\d+) ;', before)
    if not match:
        raise SystemExit('hold: the DEF has no SPECIALNETS section')
    before = before.replace(match.group(0), f'\nSPECIALNETS {int(match.group(1)) + len(special)} ;', 1)
    end = before.index('\nEND SPECIALNETS')
    before = before[:end + 1] + ''.join(special) + before[end + 1:]
    with open(arguments.out, 'w') as out:
        out.write(before)
        out.write(f'NETS {len(kept)} ;\n')
        out.write(''.join(kept))
        out.write(after)
    missing = (reroute | branches) - set(name for name, _ in statements)
    if missing:
        raise SystemExit(f'hold: {len(missing)} nets to route are not in the DEF, first {sorted(missing)[:5]}')
    print(f'hold: {len(special)} nets held as fixed metal ({held_shapes} shapes), {len(reroute)} nets routed anew, '
          f'{len(branches)} branches')
    with open(arguments.anchors, 'w') as out:
        out.write(''.join(line + '\n' for line in anchors))
    for line in anchors:
        print(f'hold: branch {line}')


def wiring(statement):
    """The routing of a statement, from its first wire on, without the closing semicolon."""
    start = statement.index('+ ROUTED')
    return statement[start + len('+ ROUTED'):statement.rindex(';')].rstrip()


def branch_wiring(old, routed):
    """A branch's wires, less any via that lands where the net's own via already stands.

    A branch that ends on an old pin often takes that pin's old access point, and two different vias
    on one spot make overlapping cuts."""
    standing = set(re.findall(r'NEW (\w+) \( (-?\d+) (-?\d+) \) (Via\w+)', old))
    standing = set((layer, x, y) for layer, x, y, _ in standing)
    first = re.search(r'\+ ROUTED (\w+) \( (-?\d+) (-?\d+) \) (Via\w+)', old)
    if first:
        standing.add(first.groups()[:3])
    kept = []
    for segment in re.split(r'\n\s*NEW', wiring(routed)):
        via = re.fullmatch(r'\s*(\w+) \( (-?\d+) (-?\d+) \) (Via\w+)\s*', segment)
        if via and via.groups()[:3] in standing:
            continue
        kept.append(segment.strip())
    return '\n      NEW '.join([''] + kept)[len('\n      NEW'):] if kept else ''


def splice(arguments):
    patched = open(arguments.patched).read()
    routed = open(arguments.routed).read()
    reroute = set(read_names(arguments.nets))
    branches = set(read_names(arguments.branches))
    _, routed_section, _ = split_sections(routed)
    routed_statements = dict(net_statements(routed_section)[1])
    missing = sorted(name for name in reroute | branches
                     if name not in routed_statements or 'ROUTED' not in routed_statements[name])
    before, section, after = split_sections(patched)
    header, statements = net_statements(section)
    before = reorder_pins(before, read_names(arguments.pin_order))
    with open(arguments.out, 'w') as out:
        out.write(before)
        out.write(header + '\n')
        for name, statement in statements:
            if name in reroute and name not in missing:
                statement = routed_statements[name]
            elif name in branches and name not in missing:
                end = statement.rindex(';')
                statement = statement[:end].rstrip() + '\n      NEW' + branch_wiring(statement, routed_statements[name]) + ' ;\n'
            out.write(statement)
        out.write(after)
    print(f'splice: {len(reroute)} nets routed anew and {len(branches)} branches taken from the router')
    open_nets = [name for name in missing if name in branches or len(pins(dict(statements)[name])) > 1]
    if open_nets:
        print(f'splice: {len(open_nets)} nets not routed: {" ".join(open_nets)}')
        sys.exit(1)


def markers(arguments):
    """Markers on changed nets fail. A marker on a branch adds its anchor to the avoid list for another round."""
    branches = set(read_names(arguments.branches))
    reroute = set(read_names(arguments.nets)) | branches
    anchor_of = {line.split()[0]: line for line in read_names(arguments.anchors)}
    text = open(arguments.report).read()
    found = []
    retry = set()
    anchors = 0
    for block in text.split('violation type:')[1:]:
        sources = re.search(r'srcs:(.*)', block)
        if not sources:
            raise SystemExit(f'markers: unparsed entry: {block.strip()[:80]}')
        names = set(word[4:] for word in sources.group(1).split() if word.startswith('net:'))
        if not names & reroute:
            continue
        if len(names) == 2 and any(name + HELD in names for name in names):
            anchors += 1
            continue
        found.append(block.strip().replace('\n', ' '))
        for name in names & branches:
            retry.add(anchor_of[name])
    print(f'markers: {len(text.split("violation type:")) - 1} in the report, {len(found)} on changed nets, '
          f'{anchors} where a branch meets its own held wires')
    for entry in found[:20]:
        print(f'  {entry}')
    if arguments.avoid and retry:
        with open(arguments.avoid, 'a') as out:
            out.write(''.join(line + '\n' for line in sorted(retry)))
        print(f'markers: {len(retry)} anchors to avoid in the next round')
    if found:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    held = commands.add_parser('hold')
    held.add_argument('patched')
    held.add_argument('--base', required=True)
    held.add_argument('--nets', required=True)
    held.add_argument('--branches', required=True)
    held.add_argument('--tech-lef', required=True)
    held.add_argument('--out', required=True)
    held.add_argument('--avoid', help='anchors that left markers in an earlier round, one "net instance pin" a line')
    held.add_argument('--anchors', required=True)
    held.add_argument('--clock-margin', type=int, default=0, help='room kept around clock wires, in database units')
    spliced = commands.add_parser('splice')
    spliced.add_argument('patched')
    spliced.add_argument('--routed', required=True)
    spliced.add_argument('--nets', required=True)
    spliced.add_argument('--branches', required=True)
    spliced.add_argument('--out', required=True)
    spliced.add_argument('--pin-order', required=True)
    marked = commands.add_parser('markers')
    marked.add_argument('report')
    marked.add_argument('--nets', required=True)
    marked.add_argument('--branches', required=True)
    marked.add_argument('--anchors', required=True)
    marked.add_argument('--avoid')
    arguments = parser.parse_args()
    {'hold': hold, 'splice': splice, 'markers': markers}[arguments.command](arguments)


if __name__ == '__main__':
    main()
