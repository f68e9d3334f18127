import argparse
import re
import sys

NM = 1000


class Unreadable(Exception):
    pass


def nanometres(word, path, number):
    try:
        return round(float(word) * NM)
    except ValueError:
        raise Unreadable(f"{path}:{number}: '{word}' is not a number") from None


def rectangle(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


# the one macro of an abstract: size, pins and obstructions, in nm
def read_lef(path):
    macro = {"size": None, "pins": {}, "obstruction": {}}
    name = section = pin = layer = None
    with open(path) as stream:
        lines = list(enumerate(stream, 1))
    for number, line in lines:
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        if name is None:
            if words[0] == "MACRO":
                name, section = words[1], "macro"
            continue
        if words[0] in ("RECT", "POLYGON") and words[-1] != ";":
            raise Unreadable(f"{path}:{number}: a shape that runs over lines")
        if section == "macro":
            if words[:2] == ["END", name]:
                return name, macro
            if words[0] == "SIZE":
                macro["size"] = (nanometres(words[1], path, number), nanometres(words[3], path, number))
            elif words[0] == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
                raise Unreadable(f"{path}:{number}: origin is not 0 0")
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif words[0] == "OBS":
                section, layer = "obs", None
        elif section == "pin":
            if words[:2] == ["END", pin["name"]]:
                section = "macro"
            elif words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "PORT":
                section, layer = "port", None
        elif section in ("port", "obs"):
            if words == ["END"]:
                section = "pin" if section == "port" else "macro"
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                body = words[1:-1]
                if body[:1] == ["MASK"]:
                    body = body[2:]
                values = [nanometres(word, path, number) for word in body]
                points = list(zip(values[0::2], values[1::2]))
                if words[0] == "RECT":
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                if section == "port":
                    pin["shapes"].append((layer, rectangle(points)))
                else:
                    macro["obstruction"].setdefault(layer, []).append(points)
    raise Unreadable(f"{path}: no complete MACRO")


# outline and pins of a DEF, in nm
def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    area = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if units is None or area is None or section is None:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or PINS")
    scale = NM / int(units.group(1))
    points = [(round(int(x) * scale), round(int(y) * scale)) for x, y in re.findall(r"(-?\d+)\s+(-?\d+)", area.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    pins = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise Unreadable(f"{path}: pin statement '{' '.join(words[:4])}'")
        pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
        pending = []
        index = 2
        while index < len(words):
            key = words[index + 1] if words[index] == "+" else None
            if key in ("NET", "DIRECTION", "USE"):
                if key != "NET":
                    pin[key.lower()] = words[index + 2]
                index += 3
            elif key in ("SPECIAL", "PORT"):
                index += 2
            elif key == "LAYER":
                layer = words[index + 2]
                index += 3
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                x0, y0, x1, y1 = (int(words[index + offset]) for offset in (1, 2, 5, 6))
                pending.append((layer, (x0, y0, x1, y1)))
                index += 8
            elif key in ("FIXED", "PLACED", "COVER"):
                x, y = int(words[index + 3]), int(words[index + 4])
                orientation = words[index + 6]
                for layer, shape in pending:
                    corners = [orient(point, orientation) for point in ((shape[0], shape[1]), (shape[2], shape[3]))]
                    moved = [(round((cx + x) * scale), round((cy + y) * scale)) for cx, cy in corners]
                    pin["shapes"].append((layer, rectangle(moved)))
                pending = []
                index += 7
            else:
                raise Unreadable(f"{path}: pin {pin['name']}: cannot read '{' '.join(words[index:index + 2])}'")
        if pending:
            raise Unreadable(f"{path}: pin {pin['name']} has shapes without a place")
        pins[pin["name"]] = pin
    return points, pins


def orient(point, orientation):
    x, y = point
    turns = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
             "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}
    if orientation not in turns:
        raise Unreadable(f"unknown orientation {orientation}")
    return turns[orientation]


def inner_corner(points):
    box = rectangle(points)
    inside = [(x, y) for x, y in points if box[0] < x < box[2] and box[1] < y < box[3]]
    return inside[0] if len(inside) == 1 else None


def um(value):
    return f"{value / NM:.3f}"


def shape_text(shape):
    return f"({um(shape[0])} {um(shape[1])}) to ({um(shape[2])} {um(shape[3])})"


# x intervals of a rectilinear polygon on the horizontal line at y
def crossings(points, y):
    xs = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 == x1 and min(y0, y1) < y < max(y0, y1):
            xs.append(x0)
    xs.sort()
    return list(zip(xs[0::2], xs[1::2]))


def merged(intervals):
    result = []
    for low, high in sorted(intervals):
        if result and low <= result[-1][1]:
            result[-1] = (result[-1][0], max(result[-1][1], high))
        else:
            result.append((low, high))
    return result


def less(intervals, removed):
    result = []
    for low, high in intervals:
        for cut_low, cut_high in removed:
            if cut_high <= low or cut_low >= high:
                continue
            if cut_low > low:
                result.append((low, cut_low))
            low = max(low, cut_high)
            if low >= high:
                break
        if low < high:
            result.append((low, high))
    return result


# pieces of the L that an obstruction leaves open, and pieces of it outside the L, band by band
def coverage(outline, polygons):
    ys = sorted({y for _, y in outline} | {y for polygon in polygons for _, y in polygon})
    open_pieces, outside_pieces = [], []
    for low, high in zip(ys, ys[1:]):
        middle = (low + high) / 2
        inside = merged(crossings(outline, middle))
        covered = merged(interval for polygon in polygons for interval in crossings(polygon, middle))
        open_pieces += [(x0, low, x1, high) for x0, x1 in less(inside, covered)]
        outside_pieces += [(x0, low, x1, high) for x0, x1 in less(covered, inside)]
    return open_pieces, outside_pieces


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file")
    source.add_argument("--lef")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--west-leg-um", type=float, required=True)
    parser.add_argument("--south-leg-um", type=float, required=True)
    parser.add_argument("--notch-um", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--south-pins-um", type=float, nargs=2, required=True, metavar=("ANCHOR", "PITCH"))
    parser.add_argument("--west-pins-um", type=float, nargs=2, required=True, metavar=("ANCHOR", "PITCH"))
    parser.add_argument("--tolerance-um", type=float, required=True)
    args = parser.parse_args()
    path = args.def_file or args.lef
    try:
        faults, passed = judge(args, path)
    except (Unreadable, OSError, IndexError, KeyError, ValueError) as error:
        print(f"pins: {error}")
        print(f"pin plan: FAIL, the check could not run on {path}")
        sys.exit(1)
    for line in faults:
        print(f"pins: FAIL {line}")
    for line in passed:
        print(f"pins: ok   {line}")
    if faults:
        print(f"pin plan: FAIL, {len(faults)} fault{'s' if len(faults) > 1 else ''} and {len(passed)} items passed in {path}")
        sys.exit(1)
    print(f"pin plan: PASS, {len(passed)} items in {path}")


def judge(args, path):
    faults, passed = [], []
    tolerance = round(args.tolerance_um * NM)

    def near(a, b):
        return abs(a - b) <= tolerance

    # the planned L
    west_leg, south_leg = round(args.west_leg_um * NM), round(args.south_leg_um * NM)
    width = west_leg + round(args.notch_um[0] * NM)
    height = south_leg + round(args.notch_um[1] * NM)
    planned = [(0, 0), (width, 0), (width, south_leg), (west_leg, south_leg), (west_leg, height), (0, height)]

    # release 1.4's pins, each on the edge where it stands there
    name, old = read_lef(args.reference)
    old_overlap = old["obstruction"].get("OVERLAP", [])
    old_corner = inner_corner(old_overlap[0]) if len(old_overlap) == 1 else None
    if old_corner is None or old["size"] is None:
        raise Unreadable(f"{args.reference}: no L outline on the overlap layer")
    old_x, old_y = old_corner
    old_pins = {pin: entry for pin, entry in old["pins"].items() if entry["use"] not in ("POWER", "GROUND")}
    edges = {"south": [], "west": [], "notch": []}
    for pin, entry in old_pins.items():
        if len(entry["shapes"]) != 1:
            raise Unreadable(f"{args.reference}: pin {pin} has {len(entry['shapes'])} shapes")
        left, bottom, right, top = entry["shapes"][0][1]
        if bottom == 0:
            edges["south"].append(((left + right) / 2, pin))
        elif left == 0:
            edges["west"].append(((bottom + top) / 2, pin))
        elif left >= old_x and old_y - NM <= top <= old_y:
            edges["notch"].append(((left + right) / 2, pin))
        else:
            raise Unreadable(f"{args.reference}: pin {pin} stands on none of the south, west and notch edges")
    order = {edge: [pin for _, pin in sorted(entries)] for edge, entries in edges.items()}
    shift = (west_leg - old_x, south_leg - old_y)
    print(f"pins: release 1.4's abstract: box {um(old['size'][0])} x {um(old['size'][1])} um, inner corner "
          f"({um(old_x)}, {um(old_y)}); " + ", ".join(f"{len(order[edge])} on the {edge} edge" for edge in order))

    # the outline under test
    if args.lef:
        _, new = read_lef(args.lef)
        overlap = new["obstruction"].get("OVERLAP", [])
        outline = overlap[0] if len(overlap) == 1 else []
        size = new["size"] or (0, 0)
        (passed if size == (width, height) else faults).append(
            f"size {um(size[0])} by {um(size[1])} um, planned {um(width)} by {um(height)} um")
        pins = new["pins"]
    else:
        outline, pins = read_def(args.def_file)
    corners = sorted(outline) == sorted(planned) and len(outline) == len(planned)
    (passed if corners else faults).append(
        f"outline {' '.join(f'({um(x)} {um(y)})' for x, y in outline) or 'missing'}, planned the L of a "
        f"{um(width)} x {um(height)} um box less the notch from ({um(west_leg)}, {um(south_leg)})")

    # every pin of 1.4 and no other, with its direction, one shape, 1.4's layer and size
    new_pins = {pin: entry for pin, entry in pins.items() if entry["use"] not in ("POWER", "GROUND")}
    for pin in sorted(set(old_pins) - set(new_pins)):
        faults.append(f"pin {pin} of release 1.4 is missing")
    for pin in sorted(set(new_pins) - set(old_pins)):
        faults.append(f"pin {pin} is not in release 1.4")
    if set(old_pins) == set(new_pins):
        passed.append(f"{len(new_pins)} signal pins, those of release 1.4")
    shapes = {}
    unlike = set()
    for pin in sorted(set(old_pins) & set(new_pins)):
        old_layer, old_shape = old_pins[pin]["shapes"][0]
        found = new_pins[pin]["shapes"]
        count = len(faults)
        if new_pins[pin]["direction"] != old_pins[pin]["direction"]:
            faults.append(f"pin {pin} is {new_pins[pin]['direction']}, {old_pins[pin]['direction']} in release 1.4")
        if len(found) != 1:
            faults.append(f"pin {pin} has {len(found)} shapes, one in release 1.4")
            continue
        layer, shape = found[0]
        if layer != old_layer:
            faults.append(f"pin {pin} is on {layer}, {old_layer} in release 1.4")
        if not (near(shape[2] - shape[0], old_shape[2] - old_shape[0]) and near(shape[3] - shape[1], old_shape[3] - old_shape[1])):
            faults.append(f"pin {pin} is {um(shape[2] - shape[0])} x {um(shape[3] - shape[1])} um, "
                          f"{um(old_shape[2] - old_shape[0])} x {um(old_shape[3] - old_shape[1])} um in release 1.4")
        if len(faults) > count:
            unlike.add(pin)
        shapes[pin] = (layer, shape)

    # edge, place and order of each stretch
    stretches = {"south": args.south_pins_um, "west": args.west_pins_um}
    for edge, names in order.items():
        misplaced = 0
        for index, pin in enumerate(names):
            if pin not in shapes:
                continue
            shape = shapes[pin][1]
            left, bottom, right, top = shape
            old_shape = old_pins[pin]["shapes"][0][1]
            if edge == "south":
                on_edge = near(bottom, 0) and 0 <= left and right <= width
            elif edge == "west":
                on_edge = near(left, 0) and 0 <= bottom and top <= height
            else:
                on_edge = near(south_leg - top, old_y - old_shape[3]) and west_leg <= left and right <= width
            if not on_edge:
                faults.append(f"pin {pin} at {shape_text(shape)} is not on the {edge} edge")
                misplaced += 1
            if edge == "notch":
                wanted = (old_shape[0] + shift[0], old_shape[1] + shift[1], old_shape[2] + shift[0], old_shape[3] + shift[1])
                if not all(near(a, b) for a, b in zip(shape, wanted)):
                    faults.append(f"pin {pin} at {shape_text(shape)}, release 1.4's shape moved with the inner corner is at "
                                  f"{shape_text(wanted)}")
                    misplaced += 1
                continue
            anchor, pitch = stretches[edge]
            centre = (left + right) / 2 if edge == "south" else (bottom + top) / 2
            wanted = round((anchor + index * pitch) * NM)
            if not near(centre, wanted):
                axis = "x" if edge == "south" else "y"
                faults.append(f"pin {pin}, place {index} of {len(names)} on the {edge} edge: centre at {axis} = {um(centre)} um, "
                              f"planned {um(wanted)} um")
                misplaced += 1
        placed = [pin for pin in names if pin in shapes]
        along = 0 if edge in ("south", "notch") else 1
        seen = sorted(placed, key=lambda pin: (shapes[pin][1][along] + shapes[pin][1][along + 2]) / 2)
        swapped = [index for index, (first, second) in enumerate(zip(placed, seen)) if first != second]
        if swapped:
            faults.append(f"{edge} edge: order differs from release 1.4's at places "
                          f"{', '.join(str(index) for index in swapped[:8])}: {', '.join(seen[index] for index in swapped[:8])} "
                          f"stand where 1.4 has {', '.join(placed[index] for index in swapped[:8])}")
        if not misplaced and not swapped and len(placed) == len(names) and not unlike & set(names):
            if edge == "notch":
                passed.append(f"notch edge: {len(names)} pins, each release 1.4's shape moved by ({um(shift[0])}, {um(shift[1])}) um")
            else:
                anchor, pitch = stretches[edge]
                passed.append(f"{edge} edge: {len(names)} pins in release 1.4's order with its layers and shapes, "
                              f"centres from {anchor:.2f} um at a pitch of {pitch:.2f} um")

    # obstructions of the abstract over the L, open only between a notch-edge pin and the notch
    if args.lef:
        slack = NM // 2
        openings = [(layer, shape) for pin, (layer, shape) in shapes.items() if pin in order["notch"]]
        for layer in sorted(set(old["obstruction"]) - {"OVERLAP"}):
            polygons = new["obstruction"].get(layer)
            if not polygons or not outline:
                faults.append(f"obstruction on {layer} is missing")
                continue
            open_pieces, outside_pieces = coverage(planned, polygons)
            stray = [piece for piece in open_pieces if not any(
                pin_layer == layer and shape[0] - slack <= piece[0] and piece[2] <= shape[2] + slack
                and shape[3] - tolerance <= piece[1] and piece[3] <= south_leg for pin_layer, shape in openings)]
            if stray:
                faults.append(f"obstruction on {layer} leaves {len(stray)} piece{'s' if len(stray) > 1 else ''} of the L open "
                              f"away from the notch-edge pins, "
                              f"such as {shape_text(stray[0])}")
            if outside_pieces:
                faults.append(f"obstruction on {layer} reaches outside the L, such as {shape_text(outside_pieces[0])}")
            if not stray and not outside_pieces:
                passed.append(f"obstruction on {layer} covers the L" +
                              (f", open above {len(open_pieces)} pieces at notch-edge pins" if open_pieces else ""))
    return faults, passed


if __name__ == "__main__":
    main()
