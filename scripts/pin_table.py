import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path

NUMBER = r"-?\d+(?:\.\d+)?"
STATEMENTS = {
    None: {
        "VERSION": r"VERSION [\d.]+ ;",
        "BUSBITCHARS": r'BUSBITCHARS "\S+" ;',
        "DIVIDERCHAR": r'DIVIDERCHAR "\S+" ;',
        "UNITS": r"UNITS",
        "MACRO": r"MACRO \S+",
    },
    "UNITS": {"DATABASE": r"DATABASE MICRONS \d+ ;"},
    "MACRO": {
        "FOREIGN": rf"FOREIGN \S+ {NUMBER} {NUMBER} ;",
        "CLASS": r"CLASS \w+ ;",
        "SIZE": rf"SIZE {NUMBER} BY {NUMBER} ;",
        "PIN": r"PIN \S+",
        "OBS": r"OBS",
    },
    "PIN": {
        "DIRECTION": r"DIRECTION (?:INPUT|OUTPUT|INOUT) ;",
        "USE": r"USE (?:SIGNAL|CLOCK|POWER|GROUND) ;",
        "ANTENNAMODEL": r"ANTENNAMODEL OXIDE\d ;",
        "ANTENNA": rf"ANTENNA[A-Z]+ {NUMBER}(?: LAYER \S+)? ;",
        "PORT": r"PORT",
    },
    "PORT": {
        "LAYER": r"LAYER \S+ ;",
        "RECT": rf"RECT(?: {NUMBER}){{4}} ;",
        "POLYGON": rf"POLYGON(?: {NUMBER} {NUMBER}){{3,}} ;",
    },
}
STATEMENTS["OBS"] = STATEMENTS["PORT"]
EDGE_ORDER = ("west", "south", "notch south", "notch west", "north", "east", "notch north", "notch east")


class Unreadable(Exception):
    pass


def read_lef(path):
    abstract = {"units": None, "size": None, "outline": None, "pins": {}}
    context = []
    pin = None
    layer = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = " ".join(raw.split())
        if not line or line.startswith("#"):
            continue
        words = line.split()
        block = context[-1][0] if context else None

        if words[0] == "END":
            if not context:
                if line == "END LIBRARY":
                    continue
                raise Unreadable(f"{path}:{number}: '{line}' closes nothing")
            kind, name = context.pop()
            if words[1:] != ([name] if name else []):
                raise Unreadable(f"{path}:{number}: '{line}' does not close {kind} {name or ''}".rstrip())
            if kind == "PIN":
                pin = None
            continue

        head = "ANTENNA" if words[0].startswith("ANTENNA") and words[0] != "ANTENNAMODEL" else words[0]
        pattern = STATEMENTS.get(block, {}).get(head)
        if pattern is None or not re.fullmatch(pattern, line):
            raise Unreadable(f"{path}:{number}: unparsed line '{line}'")

        if head == "UNITS":
            context.append(("UNITS", "UNITS"))
        elif head == "MACRO":
            context.append(("MACRO", words[1]))
        elif head == "DATABASE":
            abstract["units"] = int(words[2])
        elif head == "SIZE":
            abstract["size"] = (to_units(abstract, words[1], path, number), to_units(abstract, words[3], path, number))
        elif head == "PIN":
            if words[1] in abstract["pins"]:
                raise Unreadable(f"{path}:{number}: pin {words[1]} given twice")
            pin = {"use": "SIGNAL", "shapes": []}
            abstract["pins"][words[1]] = pin
            context.append(("PIN", words[1]))
        elif head == "USE":
            pin["use"] = words[1]
        elif head in ("PORT", "OBS"):
            context.append((head, None))
            layer = None
        elif head == "LAYER":
            layer = words[1]
        elif head in ("RECT", "POLYGON"):
            if layer is None:
                raise Unreadable(f"{path}:{number}: shape before any LAYER")
            points = [to_units(abstract, word, path, number) for word in words[1:-1]]
            if block == "PORT":
                if head != "RECT":
                    raise Unreadable(f"{path}:{number}: pin shape is not a rectangle")
                pin["shapes"].append((layer, tuple(points)))
            elif layer == "OVERLAP" and head == "POLYGON":
                outline = list(zip(points[0::2], points[1::2]))
                for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]):
                    if x1 != x2 and y1 != y2:
                        raise Unreadable(f"{path}:{number}: outline has an edge that is not horizontal or vertical")
                abstract["outline"] = outline

    if context:
        raise Unreadable(f"{path}: {context[-1][0]} {context[-1][1] or ''} is not closed".rstrip())
    if abstract["size"] is None:
        raise Unreadable(f"{path}: no SIZE")
    if abstract["outline"] is None:
        width, height = abstract["size"]
        abstract["outline"] = [(0, 0), (0, height), (width, height), (width, 0)]
    return abstract


def to_units(abstract, word, path, number):
    if abstract["units"] is None:
        raise Unreadable(f"{path}:{number}: coordinates ahead of UNITS")
    value = Decimal(word) * abstract["units"]
    if value != value.to_integral_value():
        raise Unreadable(f"{path}:{number}: {word} is off the database grid")
    return int(value)


def inside(outline, x, y):
    crossings = 0
    for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


# sides of the box, or the side of the notch that an inner edge bounds
def edge_name(outline, start, end):
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    (x1, y1), (x2, y2) = start, end
    if x1 == x2:
        if x1 == min(xs):
            return "west"
        if x1 == max(xs):
            return "east"
        return "notch west" if inside(outline, x1 - 1, (y1 + y2) / 2) else "notch east"
    if y1 == min(ys):
        return "south"
    if y1 == max(ys):
        return "north"
    return "notch south" if inside(outline, (x1 + x2) / 2, y1 - 1) else "notch north"


def distance(rectangle, start, end):
    left, bottom, right, top = rectangle
    (x1, y1), (x2, y2) = start, end
    dx = max(min(x1, x2) - right, left - max(x1, x2), 0)
    dy = max(min(y1, y2) - top, bottom - max(y1, y2), 0)
    return max(dx, dy)


def pin_edge(path, abstract, name, rectangle, reach):
    outline = abstract["outline"]
    gap, start, end = min((distance(rectangle, start, end), start, end)
                          for start, end in zip(outline, outline[1:] + outline[:1]))
    if gap > reach * abstract["units"]:
        raise Unreadable(f"{path}: pin {name} lies {gap / abstract['units']} um from the nearest edge of the outline")
    return edge_name(outline, start, end)


def signal_pins(path, reach):
    abstract = read_lef(path)
    pins = {}
    for name, pin in abstract["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise Unreadable(f"{path}: pin {name} has {len(pin['shapes'])} shapes, where the table takes one")
        layer, (x1, y1, x2, y2) = pin["shapes"][0]
        rectangle = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        pins[name] = {
            "layer": layer,
            "edge": pin_edge(path, abstract, name, rectangle, reach),
            "centre": (rectangle[0] + rectangle[2], rectangle[1] + rectangle[3]),
            "shape": (rectangle[2] - rectangle[0], rectangle[3] - rectangle[1]),
            "units": abstract["units"],
        }
    if not pins:
        raise Unreadable(f"{path}: no signal pin")
    return pins


def microns(doubled, units):
    value = Decimal(doubled) / (2 * units)
    return str(value.quantize(Decimal("0.01"))) if value == value.quantize(Decimal("0.01")) else str(value.normalize())


def move(new, old, units):
    if new == old:
        return "0"
    text = microns(new - old, units)
    return text if text.startswith("-") else "+" + text


def along(pin):
    return pin["centre"][1] if pin["edge"] in ("west", "east", "notch west", "notch east") else pin["centre"][0]


def compare(new_pins, old_pins):
    problems = []
    for name in sorted(set(old_pins) - set(new_pins)):
        problems.append(f"{name}: in the old abstract only")
    for name in sorted(set(new_pins) - set(old_pins)):
        problems.append(f"{name}: in the new abstract only")

    shared = sorted(set(new_pins) & set(old_pins))
    for name in shared:
        new, old = new_pins[name], old_pins[name]
        if new["units"] != old["units"]:
            problems.append(f"{name}: database units differ, {new['units']} against {old['units']}")
        for key in ("edge", "layer"):
            if new[key] != old[key]:
                problems.append(f"{name}: {key} {new[key]} against {old[key]}")
        if new["shape"] != old["shape"]:
            sizes = [" x ".join(microns(2 * side, pin["units"]) for side in pin["shape"]) for pin in (new, old)]
            problems.append(f"{name}: shape {sizes[0]} um against {sizes[1]} um")

    for edge in EDGE_ORDER:
        names = [name for name in shared if old_pins[name]["edge"] == edge == new_pins[name]["edge"]]
        old_order = sorted(names, key=lambda name: along(old_pins[name]))
        new_order = sorted(names, key=lambda name: along(new_pins[name]))
        for old_name, new_name in zip(old_order, new_order):
            if old_name != new_name:
                problems.append(f"{edge} edge: order differs from the old abstract's, first at {new_name} where {old_name} was")
                break
    return problems


def table(new_pins, old_pins, new_label, old_label, sources):
    header = ("pin", "edge", "layer", f"{new_label} x", f"{new_label} y", f"{old_label} x", f"{old_label} y",
              "move x", "move y")
    rows = []
    for edge in EDGE_ORDER:
        names = sorted((name for name in old_pins if old_pins[name]["edge"] == edge), key=lambda name: along(old_pins[name]))
        for name in names:
            new, old = new_pins[name], old_pins[name]
            units = new["units"]
            rows.append((
                f"``{name}``", edge, new["layer"],
                microns(new["centre"][0], units), microns(new["centre"][1], units),
                microns(old["centre"][0], units), microns(old["centre"][1], units),
                move(new["centre"][0], old["centre"][0], units), move(new["centre"][1], old["centre"][1], units),
            ))
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. generated by scripts/pin_table.py from {sources}", ".. written again by make pin-table, not edited", ""]
    lines.append(rule)
    lines.append("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n", len(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="abstract of the layout")
    parser.add_argument("--old", required=True, help="abstract of the earlier release")
    parser.add_argument("--new-label", default="1.4c")
    parser.add_argument("--old-label", default="1.4")
    parser.add_argument("--reach", type=float, default=1.0, help="largest gap between a pin and its edge, um")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        new_pins = signal_pins(arguments.new, arguments.reach)
        old_pins = signal_pins(arguments.old, arguments.reach)
    except (Unreadable, OSError) as error:
        print(f"pin table: FAIL, {error}")
        return 1

    problems = compare(new_pins, old_pins)
    if problems:
        for problem in problems:
            print(f"pin table: {problem}")
        count = f"{len(problems)} problem" + ("s" if len(problems) > 1 else "")
        print(f"pin table: FAIL, {count}, {arguments.output} not written")
        return 1

    text, count = table(new_pins, old_pins, arguments.new_label, arguments.old_label,
                        f"{arguments.new} against {arguments.old}")
    Path(arguments.output).write_text(text)
    print(f"pin table: {count} signal pins on the same edges, layers and shapes and in the same order, in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
