#!/usr/bin/env python3
"""Route only the nets an ECO changed, with every other wire held as it is.

hold:   every routed signal net of the patched DEF, except the nets to route, becomes a special
        net whose wires and vias are its old shapes, so the router treats them as fixed metal
splice: the routed nets of the scratch DEF replace the same nets of the patched DEF
"""

import argparse
import re
import sys

TOKEN = re.compile(r'\(|\)|;|[^\s();]+')


def default_widths(tech_lef):
    text = re.sub(r'#.*', '', open(tech_lef).read())
    widths = {}
    for layer, body in re.findall(r'(?ms)^LAYER (\S+)\s*$(.*?)^END \1\s*$', text):
        width = re.search(r'^\s*WIDTH\s+([\d.]+)\s*;', body, re.M)
        if width and re.search(r'TYPE\s+ROUTING', body):
            widths[layer] = round(float(width.group(1)) * 1000)
    return widths


def split_sections(text):
    start = text.index('\nNETS ')
    end = text.index('\nEND NETS', start)
    return text[:start + 1], text[start + 1:end + 1], text[end + 1:]


def net_statements(section):
    """The NETS section as (name, statement) pairs, the header line aside."""
    lines = section.split('\n')
    header = lines[0]
    body = '\n'.join(lines[1:])
    statements = []
    for chunk in re.split(r'(?m)^(?=\s*- )', body):
        if not chunk.strip():
            continue
        name = chunk.split()[1]
        statements.append((name, chunk))
    return header, statements


def wiring_shapes(statement, widths):
    """Rectangles and vias of a regular net's routed wiring."""
    tokens = TOKEN.findall(statement)
    rectangles = []
    vias = []
    index = tokens.index('ROUTED') + 1 if 'ROUTED' in tokens else len(tokens)
    layer = None
    point = None
    while index < len(tokens):
        token = tokens[index]
        if token in (';',):
            break
        if token == 'NEW':
            layer = tokens[index + 1]
            point = None
            index += 2
            continue
        if token == '+':
            raise ValueError(f'unexpected option after the routing: {tokens[index + 1]}')
        if layer is None:
            layer = token
            index += 1
            continue
        if token in ('TAPER',):
            index += 1
            continue
        if token in ('TAPERRULE', 'STYLE', 'MASK'):
            index += 2
            continue
        if token == 'VIRTUAL':
            raise ValueError('virtual wiring is not handled')
        if token == '(':
            close = tokens.index(')', index)
            values = tokens[index + 1:close]
            x = point[0] if values[0] == '*' else int(values[0])
            y = point[1] if values[1] == '*' else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            if point is not None:
                rectangles.append(segment(layer, point, (x, y), widths[layer], point[2], extension))
            point = (x, y, extension)
            index = close + 1
            continue
        if token == 'RECT':
            values = tokens[index + 2:index + 6]
            dx1, dy1, dx2, dy2 = (int(value) for value in values)
            rectangles.append((layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
            index += 7
            continue
        vias.append((layer, token, point[0], point[1]))
        index += 1
        if index < len(tokens) and tokens[index] == '(':
            raise ValueError('wiring that goes on after a via is not handled')
    return rectangles, vias


def segment(layer, start, end, width, start_extension, end_extension):
    half = width // 2
    start_extension = half if start_extension is None else start_extension
    end_extension = half if end_extension is None else end_extension
    (x1, y1), (x2, y2) = start[:2], end[:2]
    if y1 == y2:
        if x1 > x2:
            x1, x2 = x2, x1
            start_extension, end_extension = end_extension, start_extension
        return (layer, x1 - start_extension, y1 - half, x2 + end_extension, y1 + half)
    if x1 == x2:
        if y1 > y2:
            y1, y2 = y2, y1
            start_extension, end_extension = end_extension, start_extension
        return (layer, x1 - half, y1 - start_extension, x1 + half, y2 + end_extension)
    raise ValueError(f'diagonal wire on {layer}')


def obstacle(box, grid=5):
    """A box grown outward to the grid and to an even number of grid steps.

    A special box is kept as a centre line, which must lie on the grid too. Growing it only widens the
    obstacle that the router avoids, and the held wire itself is written back unchanged."""
    x1, y1, x2, y2 = box
    grown = []
    for low, high in ((x1, x2), (y1, y2)):
        low = int(low // grid) * grid
        high = -int(-high // grid) * grid
        if (high - low) % (2 * grid):
            high += grid
        grown.append((low, high))
    return grown[0][0], grown[1][0], grown[0][1], grown[1][1]


def connections(statement):
    head = statement.split('+')[0]
    return head.split(None, 2)[2].strip() if len(head.split(None, 2)) > 2 else ''


def pin_count(statement):
    return connections(statement).count('(')


def use_of(statement):
    match = re.search(r'\+ USE (\w+)', statement)
    return match.group(1) if match else 'SIGNAL'


def hold(arguments):
    text = open(arguments.patched).read()
    widths = default_widths(arguments.tech_lef)
    reroute = set(line.strip() for line in open(arguments.nets) if line.strip())
    before, section, after = split_sections(text)
    header, statements = net_statements(section)

    kept = []
    special = []
    held_shapes = 0
    for name, statement in statements:
        if name in reroute or 'ROUTED' not in statement:
            if name in reroute and 'ROUTED' in statement:
                raise SystemExit(f'hold: {name} is to be routed but still has wires')
            kept.append(statement)
            continue
        rectangles, vias = wiring_shapes(statement, widths)
        lines = [f'    - {name} {connections(statement)} + USE {use_of(statement)}']
        first = True
        for layer, *box in rectangles:
            x1, y1, x2, y2 = obstacle(box)
            lines.append(f'      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )')
        for layer, via, x, y in vias:
            keyword = '+ ROUTED' if first else 'NEW'
            lines.append(f'      {keyword} {layer} 0 ( {x} {y} ) {via}')
            first = False
        lines[-1] += ' ;'
        special.append('\n'.join(lines) + '\n')
        held_shapes += len(rectangles) + len(vias)

    match = re.search(r'\nSPECIALNETS (\d+) ;', before)
    if not match:
        raise SystemExit('hold: the DEF has no SPECIALNETS section')
    count = int(match.group(1)) + len(special)
    before = before.replace(match.group(0), f'\nSPECIALNETS {count} ;', 1)
    end = before.index('\nEND SPECIALNETS')
    before = before[:end + 1] + ''.join(special) + before[end + 1:]
    out = open(arguments.out, 'w')
    out.write(before)
    out.write(f'NETS {len(kept)} ;\n')
    out.write(''.join(kept))
    out.write(after)
    out.close()
    routed = sum(1 for statement in kept if 'ROUTED' not in statement)
    print(f'hold: {len(special)} nets held as fixed metal ({held_shapes} shapes), {len(kept)} nets left to the router,'
          f' {len(reroute)} of them changed')
    missing = reroute - set(name for name, _ in statements)
    if missing:
        raise SystemExit(f'hold: {len(missing)} nets to route are not in the DEF, first {sorted(missing)[:5]}')


def reorder_pins(text, order):
    start = text.index('\nPINS ')
    end = text.index('\nEND PINS', start)
    lines = text[start + 1:end + 1].split('\n')
    pins = {}
    for chunk in re.split(r'(?m)^(?=\s*- )', '\n'.join(lines[1:])):
        if chunk.strip():
            pins[chunk.split()[1]] = chunk
    if sorted(pins) != sorted(order):
        raise SystemExit('splice: the pin order file does not name the DEF\'s pins')
    return text[:start + 1] + lines[0] + '\n' + ''.join(pins[name] for name in order) + text[end + 1:]


def splice(arguments):
    patched = open(arguments.patched).read()
    routed = open(arguments.routed).read()
    reroute = set(line.strip() for line in open(arguments.nets) if line.strip())
    _, routed_section, _ = split_sections(routed)
    _, routed_statements = net_statements(routed_section)
    wiring = {name: statement for name, statement in routed_statements if name in reroute}
    unrouted = sorted(name for name in reroute if name not in wiring or 'ROUTED' not in wiring[name])
    before, section, after = split_sections(patched)
    header, statements = net_statements(section)
    if arguments.pin_order:
        before = reorder_pins(before, [line.strip() for line in open(arguments.pin_order) if line.strip()])
    out = open(arguments.out, 'w')
    out.write(before)
    out.write(header + '\n')
    for name, statement in statements:
        out.write(wiring.get(name, statement))
    out.write(after)
    out.close()
    print(f'splice: {len(wiring)} routed nets taken from the router, {len(statements) - len(wiring)} as they were')
    open_nets = [name for name in unrouted if pin_count(wiring.get(name, '')) > 1 or name not in wiring]
    if open_nets:
        print(f'splice: {len(open_nets)} nets with two or more pins not routed: {" ".join(open_nets[:20])}')
        sys.exit(1)


def markers(arguments):
    """Router markers that name a changed net; the held nets' own split shapes give markers of no account."""
    reroute = set(line.strip() for line in open(arguments.nets) if line.strip())
    text = open(arguments.report).read()
    found = []
    for block in text.split('violation type:')[1:]:
        sources = re.search(r'srcs:(.*)', block)
        if not sources:
            raise SystemExit(f'markers: unparsed entry: {block.strip()[:80]}')
        names = [word[4:] for word in sources.group(1).split() if word.startswith('net:')]
        if any(name in reroute for name in names):
            found.append(block.strip().replace('\n', ' '))
    print(f'markers: {len(text.split("violation type:")) - 1} in the report, {len(found)} on changed nets')
    for entry in found[:20]:
        print(f'  {entry}')
    if found:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    held = commands.add_parser('hold')
    held.add_argument('patched')
    held.add_argument('--nets', required=True)
    held.add_argument('--tech-lef', required=True)
    held.add_argument('--out', required=True)
    spliced = commands.add_parser('splice')
    spliced.add_argument('patched')
    spliced.add_argument('--routed', required=True)
    spliced.add_argument('--nets', required=True)
    spliced.add_argument('--out', required=True)
    spliced.add_argument('--pin-order')
    marked = commands.add_parser('markers')
    marked.add_argument('report')
    marked.add_argument('--nets', required=True)
    arguments = parser.parse_args()
    {'hold': hold, 'splice': splice, 'markers': markers}[arguments.command](arguments)


if __name__ == '__main__':
    main()
