import argparse
import re
import sys

import klayout.db as kdb

FORBIDDEN_LAYERS = ("TopMetal2", "TopVia2")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="defs", nargs="*", default=[])
parser.add_argument("--gds", nargs="*", default=[])
parser.add_argument("--lef", required=True)
parser.add_argument("--map", required=True)
arguments = parser.parse_args()
if not arguments.defs and not arguments.gds:
    sys.exit("topmetal2: no DEF or GDS given")


def lef_vias(path):
    names = set()
    current = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0].upper() == "VIA":
                current = words[1]
            elif current and words[:1] == ["END"] and words[1:2] == [current]:
                current = None
            elif current and words[:1] == ["LAYER"] and words[1].rstrip(";") in FORBIDDEN_LAYERS:
                names.add(current)
    return names


# Tracks, non-default rules and blockages name the layer but draw nothing on it. The notch carries a
# routing blockage on every layer, TopMetal2 included, so only drawn sections are searched.
DRAWN_SECTIONS = ("PINS", "SPECIALNETS", "NETS", "FILLS")


def def_shapes(path, forbidden_vias):
    found = []
    section = None
    statement = ""
    vias = set(forbidden_vias)
    layer_word = re.compile(r"\b(%s)\b" % "|".join(FORBIDDEN_LAYERS))
    with open(path) as design:
        for number, line in enumerate(design, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None and words[0] in DRAWN_SECTIONS + ("VIAS",):
                section = words[0]
                continue
            if section == "VIAS":
                if words[0] == "-":
                    statement = words[1]
                if layer_word.search(line):
                    vias.add(statement)
                continue
            if section not in DRAWN_SECTIONS:
                continue
            if words[0] == "-":
                statement = words[1]
            if layer_word.search(line) or vias.intersection(words):
                found.append(f"{path}:{number}: {section} {statement}")
    return found


def gds_layers(path):
    numbers = set()
    with open(path) as table:
        for line in table:
            words = line.split()
            if len(words) >= 4 and words[0] in FORBIDDEN_LAYERS:
                numbers.add(int(words[2]))
    if not numbers:
        sys.exit(f"topmetal2: {path} names no GDS layer for {' or '.join(FORBIDDEN_LAYERS)}")
    return numbers


def gds_shapes(path, numbers):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"topmetal2: {path} has {len(tops)} top cells")
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        shapes = tops[0].begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            found.append(f"{path}: {info.layer}/{info.datatype} in {shapes.cell().name} at {box.to_dtype(layout.dbu)}")
            shapes.next()
    return found


failures = 0
vias = lef_vias(arguments.lef)
for path in arguments.defs:
    shapes = def_shapes(path, vias)
    failures += len(shapes)
    print(f"topmetal2: {len(shapes)} statements in {path}")
    for shape in shapes[:10]:
        print("  " + shape)

numbers = gds_layers(arguments.map)
for path in arguments.gds:
    shapes = gds_shapes(path, numbers)
    failures += len(shapes)
    print(f"topmetal2: {len(shapes)} shapes on GDS layers {sorted(numbers)} in {path}")
    for shape in shapes[:10]:
        print("  " + shape)

if failures:
    sys.exit("topmetal2: the block draws on TopMetal2 or TopVia2")
print("topmetal2: nothing drawn on TopMetal2 or TopVia2")
