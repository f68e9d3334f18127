#!/usr/bin/env python3
"""Routing demand by layer from the global router's guides: a picture per layer and a table by region."""

import argparse
import re
import struct
import sys
import zlib

LAYERS = {'Metal2': ('vertical', 0.48), 'Metal3': ('horizontal', 0.42), 'Metal4': ('vertical', 0.48),
          'Metal5': ('horizontal', 0.42)}


def read_guides(path, gcell):
    """Each net counts one track in every gcell that its guides cross along a layer's direction, once
    however many of its guides overlap there."""
    demand = {layer: {} for layer in LAYERS}
    net = None
    used = {}

    def close():
        for (layer, column, row) in used:
            table = demand[layer]
            table[column, row] = table.get((column, row), 0) + 1
        used.clear()

    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            words = line.split()
            if not words or words[0] == '(':
                continue
            if words[0] == ')':
                close()
                continue
            if len(words) == 1:
                net = words[0]
                continue
            if len(words) != 5 or net is None:
                sys.exit(f'congestion map: {path}:{number}: unparsed line "{line.strip()}"')
            x0, y0, x1, y1 = (int(word) for word in words[:4])
            layer = words[4]
            if layer not in LAYERS:
                continue
            columns = range(x0 // gcell, (x1 - 1) // gcell + 1)
            rows = range(y0 // gcell, (y1 - 1) // gcell + 1)
            direction = LAYERS[layer][0]
            if (direction == 'vertical' and len(rows) < 2) or (direction == 'horizontal' and len(columns) < 2):
                continue
            for column in columns:
                for row in rows:
                    used[layer, column, row] = True
    close()
    if not any(demand.values()):
        sys.exit(f'congestion map: no wire guides in {path}')
    return demand


def read_def(path):
    units = die = None
    macros = []
    polygon = None
    with open(path) as stream:
        text = stream.read()
    match = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    units = int(match.group(1)) if match else None
    match = re.search(r'DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;', text)
    if match:
        polygon = [tuple(map(int, pair)) for pair in re.findall(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)', match.group(1))]
    for name, master, x, y, orient in re.findall(
            r'-\s+(\S+)\s+(RM_IHPSG13_\w+)\s+\+\s+(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)', text):
        macros.append((name, master, int(x), int(y), orient))
    if units is None or not polygon:
        sys.exit(f'congestion map: {path} has no units or die area')
    return units, polygon, macros


def write_png(path, width, height, pixels):
    raw = b''.join(b'\x00' + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)
    with open(path, 'wb') as stream:
        stream.write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0))
                     + chunk(b'IDAT', zlib.compress(raw, 9)) + chunk(b'IEND', b''))


def colour(ratio):
    stops = [(0.0, (10, 10, 60)), (0.25, (20, 90, 200)), (0.45, (40, 190, 60)), (0.6, (240, 220, 30)), (0.75, (230, 30, 30))]
    if ratio >= stops[-1][0]:
        return stops[-1][1]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(first, second))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('guides')
    parser.add_argument('--def', dest='def_file', required=True, help='the placed design, for the outline and the macros')
    parser.add_argument('--gcell-um', type=float, default=7.2)
    parser.add_argument('--region', action='append', default=[], metavar='NAME=X0,Y0,X1,Y1',
                        help='a box in um to report on; may repeat')
    parser.add_argument('--picture', help='PNG file name with {layer} in it')
    arguments = parser.parse_args()

    units, polygon, macros = read_def(arguments.def_file)
    gcell = int(round(arguments.gcell_um * units))
    demand = read_guides(arguments.guides, gcell)
    width = max(x for x, _ in polygon)
    height = max(y for _, y in polygon)
    columns, rows = (width + gcell - 1) // gcell, (height + gcell - 1) // gcell
    inner = [(x, y) for x, y in polygon if 0 < x < width and 0 < y < height]
    notch = (inner[0][0], inner[0][1], width, height) if inner else None

    capacity = {layer: arguments.gcell_um / pitch for layer, (_, pitch) in LAYERS.items()}

    regions = [('whole L', (0.0, 0.0, width / units, height / units))]
    for text in arguments.region:
        name, _, numbers = text.partition('=')
        try:
            box = tuple(float(value) for value in numbers.split(','))
        except ValueError:
            sys.exit(f'congestion map: unreadable region "{text}"')
        if len(box) != 4:
            sys.exit(f'congestion map: unreadable region "{text}"')
        regions.append((name, box))

    def in_notch(column, row):
        x, y = (column + 0.5) * gcell, (row + 0.5) * gcell
        return notch is not None and x > notch[0] and y > notch[1]

    print(f'routing demand by layer, wires over the layer\'s tracks in each gcell of {arguments.gcell_um:g} um')
    print(f'{"region":24} {"layer":7} {"gcells":>7} {"mean":>6} {"p95":>6} {"max":>6} {">=50%":>6} {">=70%":>6}')
    for name, (x0, y0, x1, y1) in regions:
        for layer in LAYERS:
            ratios = []
            for column in range(int(x0 * units) // gcell, min(columns, int(x1 * units) // gcell + 1)):
                for row in range(int(y0 * units) // gcell, min(rows, int(y1 * units) // gcell + 1)):
                    if in_notch(column, row):
                        continue
                    ratios.append(demand[layer].get((column, row), 0) / capacity[layer])
            if not ratios:
                sys.exit(f'congestion map: region {name} holds no gcell')
            ratios.sort()
            p95 = ratios[min(len(ratios) - 1, int(0.95 * len(ratios)))]
            print(f'{name:24} {layer:7} {len(ratios):7d} {sum(ratios) / len(ratios):6.2f} {p95:6.2f} {ratios[-1]:6.2f} '
                  f'{sum(r >= 0.5 for r in ratios):6d} {sum(r >= 0.7 for r in ratios):6d}')

    if arguments.picture:
        scale = 3
        for layer in LAYERS:
            pixels = bytearray(columns * scale * rows * scale * 3)
            for column in range(columns):
                for row in range(rows):
                    if in_notch(column, row):
                        rgb = (90, 60, 80)
                    else:
                        rgb = colour(demand[layer].get((column, row), 0) / capacity[layer])
                    for dy in range(scale):
                        line = (rows - 1 - row) * scale + dy
                        start = (line * columns * scale + column * scale) * 3
                        pixels[start:start + 3 * scale] = bytes(rgb) * scale
            outline = (255, 255, 255)
            for _, master, x, y, orient in macros:
                size = {'RM_IHPSG13_1P_512x32_c2_bm_bist': (416.64, 191.34), 'RM_IHPSG13_1P_256x32_c2_bm_bist': (416.64, 118.78),
                        'RM_IHPSG13_2P_512x32_c2_bm_bist': (685.49, 219.77)}[master]
                w, h = size if orient in ('N', 'S', 'FN', 'FS') else size[::-1]
                px0, py0 = int(x / units / arguments.gcell_um * scale), int(y / units / arguments.gcell_um * scale)
                px1, py1 = int((x / units + w) / arguments.gcell_um * scale), int((y / units + h) / arguments.gcell_um * scale)
                for px in range(max(0, px0), min(columns * scale, px1)):
                    for py in (py0, py1 - 1):
                        if 0 <= py < rows * scale:
                            start = ((rows * scale - 1 - py) * columns * scale + px) * 3
                            pixels[start:start + 3] = bytes(outline)
                for py in range(max(0, py0), min(rows * scale, py1)):
                    for px in (px0, px1 - 1):
                        if 0 <= px < columns * scale:
                            start = ((rows * scale - 1 - py) * columns * scale + px) * 3
                            pixels[start:start + 3] = bytes(outline)
            write_png(arguments.picture.format(layer=layer), columns * scale, rows * scale, pixels)


if __name__ == '__main__':
    main()
