import argparse
import re
import sys

import klayout.db as kdb

FREE_LAYERS = ("TopMetal2", "TopVia2")


class Unreadable(Exception):
    pass


# each statement of a DEF section, with the number of its first line
def statements(path, first):
    found = []
    inside = False
    text = ""
    start = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not inside:
                if words[:1] == [first]:
                    inside = True
                continue
            if words[:2] == ["END", first]:
                if text.strip():
                    raise Unreadable(f"{path}:{start}: statement without an end")
                return found
            if not text.strip():
                start = number
            text += " " + line.strip()
            while ";" in text:
                head, text = text.split(";", 1)
                found.append((start, head.split()))
                start = number
    if not inside:
        raise Unreadable(f"{path}: no {first} section")
    raise Unreadable(f"{path}: {first} section has no end")


def read_def(path):
    design = {"pins": {}, "straps": {}}
    with open(path) as stream:
        head = stream.read(200000)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", head, re.M)
    area = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", head, re.M)
    if units is None or area is None:
        raise Unreadable(f"{path}: no UNITS or DIEAREA ahead of the rows")
    design["units"] = int(units.group(1))
    points = [kdb.Point(int(x), int(y)) for x, y in re.findall(r"(-?\d+)\s+(-?\d+)", area.group(1))]
    design["outline"] = kdb.Polygon(kdb.Box(*points)) if len(points) == 2 else kdb.Polygon(points)

    for number, words in statements(path, "PINS"):
        pin = read_def_pin(path, number, words)
        design["pins"][pin["name"]] = pin

    for number, words in statements(path, "SPECIALNETS"):
        if words[:1] != ["-"] or len(words) < 2:
            raise Unreadable(f"{path}:{number}: special net without a name")
        design["straps"][words[1]] = special_wires(path, number, words, "TopMetal1")
    return design


def read_def_pin(path, number, words):
    if words[:1] != ["-"]:
        raise Unreadable(f"{path}:{number}: pin statement does not start with '-'")
    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "special": False, "shapes": []}
    pending = []
    index = 2
    while index < len(words):
        word = words[index]
        if word != "+":
            raise Unreadable(f"{path}:{number}: pin {pin['name']}: unexpected '{word}'")
        key = words[index + 1]
        if key == "NET":
            index += 3
        elif key == "SPECIAL":
            pin["special"] = True
            index += 2
        elif key == "DIRECTION":
            pin["direction"] = words[index + 2]
            index += 3
        elif key == "USE":
            pin["use"] = words[index + 2]
            index += 3
        elif key == "PORT":
            pending = []
            index += 2
        elif key == "LAYER":
            layer = words[index + 2]
            index += 3
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            coordinates = numbers(path, number, words[index:index + 8], "( x y ) ( x y )")
            pending.append((layer, kdb.Box(*coordinates)))
            index += 8
        elif key in ("FIXED", "PLACED", "COVER"):
            x, y = numbers(path, number, words[index + 2:index + 6], "( x y )")
            orientation = words[index + 6]
            for layer, box in pending:
                pin["shapes"].append((layer, orient(box, orientation, path, number).moved(x, y)))
            pending = []
            index += 7
        else:
            raise Unreadable(f"{path}:{number}: pin {pin['name']}: unknown '+ {key}'")
    if pending:
        raise Unreadable(f"{path}:{number}: pin {pin['name']} has shapes without a place")
    return pin


def numbers(path, number, words, form):
    pattern = form.split()
    if len(words) != len(pattern):
        raise Unreadable(f"{path}:{number}: expected {form}")
    values = []
    for word, expected in zip(words, pattern):
        if expected in "()":
            if word != expected:
                raise Unreadable(f"{path}:{number}: expected {form}")
        elif not re.fullmatch(r"-?\d+", word):
            raise Unreadable(f"{path}:{number}: expected {form}, found '{word}'")
        else:
            values.append(int(word))
    return values


def orient(box, orientation, path, number):
    transforms = {"N": kdb.Trans.R0, "W": kdb.Trans.R90, "S": kdb.Trans.R180, "E": kdb.Trans.R270,
                  "FN": kdb.Trans.M90, "FS": kdb.Trans.M0, "FE": kdb.Trans.M45, "FW": kdb.Trans.M135}
    if orientation not in transforms:
        raise Unreadable(f"{path}:{number}: unknown orientation {orientation}")
    return box.transformed(kdb.Trans(transforms[orientation]))


# Special wires end flush with their last points.
def special_wires(path, number, words, wanted):
    shapes = kdb.Region()
    index = 2
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        index = close + 1
    while index < len(words):
        if words[index] == "+" and words[index + 1] in ("USE", "SOURCE", "WEIGHT", "PATTERN"):
            index += 3
        elif words[index] == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD") or words[index] == "NEW":
            index += 1 if words[index] == "NEW" else 2
            layer, width = words[index], int(words[index + 1])
            index += 2
            while words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            last = None
            while index < len(words) and words[index] not in ("NEW", "+"):
                if words[index] == "(":
                    x, y = words[index + 1], words[index + 2]
                    point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                    tail = index + 3
                    if words[tail] != ")":
                        tail += 1
                    if words[tail] != ")":
                        raise Unreadable(f"{path}:{number}: unreadable point")
                    if last is not None and layer == wanted:
                        half = width // 2
                        (x0, y0), (x1, y1) = last, point
                        if x0 == x1:
                            shapes.insert(kdb.Box(x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
                        elif y0 == y1:
                            shapes.insert(kdb.Box(min(x0, x1), y0 - half, max(x0, x1), y0 + half))
                        else:
                            raise Unreadable(f"{path}:{number}: a special wire that is not straight")
                    last = point
                    index = tail + 1
                elif re.fullmatch(r"[A-Za-z_][\w$.\[\]!]*", words[index]):
                    index += 1
                else:
                    raise Unreadable(f"{path}:{number}: unexpected '{words[index]}' in a special wire")
        else:
            raise Unreadable(f"{path}:{number}: unexpected '{' '.join(words[index:index + 2])}' in a special net")
    return shapes


def read_lef(path, units):
    macro = {"pins": {}, "obstruction": {}, "size": None, "origin": None, "foreign": None, "class": None}
    keywords = re.compile(r"ANTENNA\w+|SHAPE|TAPERRULE|MUSTJOIN|NETEXPR|SUPPLYSENSITIVITY|GROUNDSENSITIVITY")
    section = None
    pin = None
    layer = None
    name = None
    with open(path) as stream:
        lines = list(enumerate(stream, 1))
    for number, line in lines:
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        if name is None:
            if words[0] == "MACRO":
                name = words[1]
                section = "macro"
            continue
        if section == "macro":
            if words[0] == "END" and words[1:2] == [name]:
                return name, macro
            if words[0] == "FOREIGN":
                macro["foreign"] = words[1:4]
            elif words[0] == "CLASS":
                macro["class"] = words[1]
            elif words[0] == "ORIGIN":
                macro["origin"] = (lef_number(path, number, words[1]), lef_number(path, number, words[2]))
            elif words[0] == "SIZE" and words[2] == "BY":
                macro["size"] = (lef_number(path, number, words[1]), lef_number(path, number, words[3]))
            elif words[0] in ("SYMMETRY", "SITE"):
                pass
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
                layer = None
            else:
                raise Unreadable(f"{path}:{number}: unknown statement '{words[0]}' in macro {name}")
        elif section == "pin":
            if words[0] == "END" and words[1:2] == [pin["name"]]:
                section = "macro"
            elif words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "PORT":
                section = "port"
                layer = None
            elif keywords.fullmatch(words[0]):
                pass
            else:
                raise Unreadable(f"{path}:{number}: unknown statement '{words[0]}' in pin {pin['name']}")
        elif section in ("port", "obs"):
            if words[0] == "END" and len(words) == 1:
                section = "pin" if section == "port" else "macro"
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                if layer is None:
                    raise Unreadable(f"{path}:{number}: shape before a layer")
                shape = lef_shape(path, number, words, units)
                if section == "port":
                    pin["shapes"].append((layer, shape))
                else:
                    macro["obstruction"].setdefault(layer, kdb.Region()).insert(shape)
            elif words[0] == "CLASS":
                pass
            else:
                raise Unreadable(f"{path}:{number}: unknown statement '{words[0]}' in a port or obstruction")
    raise Unreadable(f"{path}: no complete MACRO")


def lef_number(path, number, word):
    try:
        return float(word)
    except ValueError:
        raise Unreadable(f"{path}:{number}: '{word}' is not a number") from None


def lef_shape(path, number, words, units):
    if words[-1] != ";":
        raise Unreadable(f"{path}:{number}: a shape that runs over lines")
    body = words[1:-1]
    if body[:1] == ["MASK"]:
        body = body[2:]
    values = [round(lef_number(path, number, word) * units) for word in body]
    if len(values) % 2:
        raise Unreadable(f"{path}:{number}: odd number of coordinates")
    if words[0] == "RECT":
        if len(values) != 4:
            raise Unreadable(f"{path}:{number}: a rectangle needs four numbers")
        return kdb.Polygon(kdb.Box(*values))
    return kdb.Polygon([kdb.Point(values[i], values[i + 1]) for i in range(0, len(values), 2)])


def min_spacing(tech_lef, layer):
    with open(tech_lef) as stream:
        text = stream.read()
    block = re.search(rf"^LAYER {re.escape(layer)}\s*$(.*?)^END {re.escape(layer)}", text, re.S | re.M)
    if block is None:
        raise Unreadable(f"{tech_lef}: no layer {layer}")
    table = re.search(r"SPACINGTABLE.*?WIDTH\s+[\d.]+\s+([\d.]+)", block.group(1), re.S)
    plain = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", block.group(1), re.M)
    if table is None and plain is None:
        raise Unreadable(f"{tech_lef}: no spacing for {layer}")
    return float((table or plain).group(1))


def routing_layers(tech_lef):
    with open(tech_lef) as stream:
        text = stream.read()
    return re.findall(r"^LAYER (\S+)\s*\n\s*TYPE\s+ROUTING\s*;", text, re.M)


# the edge of the outline nearest to a pin, seen from the pin
def side(outline, box):
    bounds = outline.bbox()
    best = None
    for edge in outline.each_edge():
        if edge.dy() == 0:
            low, high = sorted((edge.p1.x, edge.p2.x))
            if low <= box.left and box.right <= high:
                for gap, face in ((edge.p1.y - box.top, "north"), (box.bottom - edge.p1.y, "south")):
                    if gap >= 0 and (best is None or gap < best[0]):
                        best = (gap, face, edge)
        else:
            low, high = sorted((edge.p1.y, edge.p2.y))
            if low <= box.bottom and box.top <= high:
                for gap, face in ((edge.p1.x - box.right, "east"), (box.left - edge.p1.x, "west")):
                    if gap >= 0 and (best is None or gap < best[0]):
                        best = (gap, face, edge)
    if best is None:
        return None
    gap, face, edge = best
    outer = {"north": bounds.top, "south": bounds.bottom, "east": bounds.right, "west": bounds.left}[face]
    line = edge.p1.y if face in ("north", "south") else edge.p1.x
    if line == outer:
        return gap, face, edge
    opposite = {"north": "south", "south": "north", "east": "west", "west": "east"}[face]
    return gap, f"notch {opposite}", edge


def way_out(box, edge, spacing):
    if edge.dy() == 0 and edge.p1.y >= box.top:
        return kdb.Box(box.left - spacing, box.top, box.right + spacing, edge.p1.y)
    if edge.dy() == 0:
        return kdb.Box(box.left - spacing, edge.p1.y, box.right + spacing, box.bottom)
    if edge.p1.x >= box.right:
        return kdb.Box(box.right, box.bottom - spacing, edge.p1.x, box.top + spacing)
    return kdb.Box(edge.p1.x, box.bottom - spacing, box.left, box.top + spacing)


def region_of(shapes, layer):
    region = kdb.Region()
    for shape_layer, shape in shapes:
        if shape_layer == layer:
            region.insert(shape)
    return region.merged()


def micron(value, units):
    return f"{value / units:.3f}"


def box_text(box, units):
    if box.empty():
        return "nothing"
    return f"({micron(box.left, units)} {micron(box.bottom, units)}) to ({micron(box.right, units)} {micron(box.top, units)})"


def compare(lef_path, def_path, tech_lef):
    design = read_def(def_path)
    units = design["units"]
    name, macro = read_lef(lef_path, units)
    outline = design["outline"]
    bounds = outline.bbox()
    faults = []
    passed = []

    def judge(ok, text):
        (passed if ok else faults).append(text)

    # box and outline
    size = (round(macro["size"][0] * units), round(macro["size"][1] * units)) if macro["size"] else None
    judge(size == (bounds.width(), bounds.height()),
          f"size {macro['size']} against the DEF's {micron(bounds.width(), units)} by {micron(bounds.height(), units)}")
    judge(bounds.left == 0 and bounds.bottom == 0 and macro["origin"] in (None, (0.0, 0.0)),
          "origin of the LEF and the DEF at 0 0")
    judge(macro["class"] == "BLOCK", f"class {macro['class']}")
    overlap = macro["obstruction"].get("OVERLAP", kdb.Region())
    judge(overlap.count() > 0 and (overlap ^ kdb.Region(outline)).is_empty(),
          f"outline on the overlap layer: {outline.num_points()} corners in the DEF")

    # signal pins: direction, layer, place and side
    signals = {pin_name: pin for pin_name, pin in design["pins"].items() if not pin["special"]}
    lef_signals = {pin_name: pin for pin_name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for missing in sorted(set(signals) - set(lef_signals)):
        judge(False, f"pin {missing} of the DEF is missing from the LEF")
    for extra in sorted(set(lef_signals) - set(signals)):
        judge(False, f"pin {extra} of the LEF is not in the DEF")
    for pin_name in sorted(set(signals) & set(lef_signals)):
        ours, theirs = signals[pin_name], lef_signals[pin_name]
        if ours["direction"] != theirs["direction"]:
            judge(False, f"pin {pin_name}: direction {theirs['direction']} in the LEF, {ours['direction']} in the DEF")
            continue
        layers = sorted({layer for layer, _ in ours["shapes"]} | {layer for layer, _ in theirs["shapes"]})
        moved = [layer for layer in layers if not (region_of(ours["shapes"], layer) ^ region_of(theirs["shapes"], layer)).is_empty()]
        if moved:
            where = ", ".join(f"{layer} {box_text(region_of(theirs['shapes'], layer).bbox(), units)} in the LEF, "
                              f"{box_text(region_of(ours['shapes'], layer).bbox(), units)} in the DEF" for layer in moved)
            judge(False, f"pin {pin_name}: {where}")
            continue
        if not ours["shapes"]:
            judge(False, f"pin {pin_name} has no shape")
    if not any(fault.startswith("pin ") for fault in faults):
        passed.append(f"{len(signals)} signal pins with direction, layer and place as in the DEF")

    # Pins on the outer edges touch them. Those that stand inside a notch edge need a way out.
    openings = {}
    sides = {}
    for pin_name, pin in sorted(signals.items()):
        for layer, box in pin["shapes"]:
            found = side(outline, box)
            if found is None:
                judge(False, f"pin {pin_name}: no edge of the outline faces it")
                continue
            gap, face, edge = found
            sides[face] = sides.get(face, 0) + 1
            if gap > 0 and not face.startswith("notch"):
                judge(False, f"pin {pin_name} stands {micron(gap, units)} um inside the {face} edge")
            elif gap > 0:
                spacing = round(min_spacing(tech_lef, layer) * units)
                openings.setdefault(layer, kdb.Region()).insert(way_out(box, edge, spacing))
    print("abstract: pins by edge: " + ", ".join(f"{face} {count}" for face, count in sorted(sides.items())))
    inside = sum(region.count() for region in openings.values())
    print(f"abstract: {inside} pins stand inside the notch edges and need a way out on "
          f"{' '.join(sorted(openings)) or 'no layer'}, the rest touch the outline")

    # supply pins are the TopMetal1 straps
    supplies = {pin_name: pin for pin_name, pin in design["pins"].items() if pin["special"]}
    for pin_name, pin in sorted(supplies.items()):
        theirs = macro["pins"].get(pin_name)
        if theirs is None:
            judge(False, f"supply pin {pin_name} is missing from the LEF")
            continue
        layers = {layer for layer, _ in theirs["shapes"]}
        straps = design["straps"].get(pin_name, kdb.Region()).merged()
        lef_region = region_of(theirs["shapes"], "TopMetal1")
        judge(theirs["use"] == pin["use"] and layers == {"TopMetal1"}
              and (lef_region ^ region_of(pin["shapes"], "TopMetal1")).is_empty()
              and (lef_region ^ straps).is_empty() and not straps.is_empty(),
              f"supply pin {pin_name}: use {theirs['use']}, {lef_region.count()} TopMetal1 shapes in the LEF "
              f"against {straps.count()} straps in the DEF, layers {' '.join(sorted(layers))}")
        judge((lef_region - kdb.Region(outline)).is_empty(), f"supply pin {pin_name} inside the outline")

    # obstruction over the L, with a way out to every pin inside it
    wanted = [layer for layer in routing_layers(tech_lef) if layer not in FREE_LAYERS]
    for layer in wanted:
        region = macro["obstruction"].get(layer)
        if region is None:
            judge(False, f"obstruction on {layer} is missing")
            continue
        expected = kdb.Region(outline) - openings.get(layer, kdb.Region())
        difference = region.merged() ^ expected
        judge(difference.is_empty(),
              f"obstruction on {layer}: the L less {openings.get(layer, kdb.Region()).count()} openings"
              + ("" if difference.is_empty() else f", differs over {micron(difference.area(), units * units)} um2 "
                 f"within {box_text(difference.bbox(), units)}"))
    for layer, region in sorted(macro["obstruction"].items()):
        judge((region - kdb.Region(outline)).is_empty(), f"obstruction on {layer} inside the outline")

    # the chip's grid layer
    drawn = [layer for layer in FREE_LAYERS if layer in macro["obstruction"]]
    drawn += [f"pin {pin_name}" for pin_name, pin in macro["pins"].items()
              if any(layer in FREE_LAYERS for layer, _ in pin["shapes"])]
    judge(not drawn, "nothing on TopMetal2" + (": " + ", ".join(drawn) if drawn else ""))
    return name, passed, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()
    try:
        name, passed, faults = compare(args.lef, args.def_file, args.tech_lef)
    except (Unreadable, OSError, IndexError, ValueError) as error:
        print(f"abstract: {error}")
        print("abstract against layout: FAIL, the check could not run")
        sys.exit(1)
    for line in faults:
        print(f"abstract: FAIL {line}")
    for line in passed:
        print(f"abstract: ok   {line}")
    if faults:
        print(f"abstract against layout: FAIL, {len(faults)} faults and {len(passed)} items passed ({name})")
        sys.exit(1)
    print(f"abstract against layout: PASS, {len(passed)} items ({name})")


if __name__ == "__main__":
    main()
