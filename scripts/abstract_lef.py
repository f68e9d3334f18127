"""Give a block's LEF abstract the outline of its DEF, so that the notch of an L stays free."""

import argparse
import re
import sys

import klayout.db as kdb


def read_design(def_file):
    with open(def_file) as stream:
        text = stream.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    area = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if area is None:
        sys.exit(f"abstract: {def_file} has no DIEAREA")
    points = [kdb.Point(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) == 2:
        outline = kdb.Polygon(kdb.Box(points[0], points[1]))
    else:
        outline = kdb.Polygon(points)

    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if pins is None:
        sys.exit(f"abstract: {def_file} has no PINS")
    shapes = []
    for statement in pins.group(1).split(";"):
        if "+ SPECIAL" in statement or not statement.strip():
            continue
        name = re.search(r"-\s+(\S+)", statement).group(1)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if place is None:
            sys.exit(f"abstract: pin {name} is not placed")
        x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        if orientation != "N":
            sys.exit(f"abstract: pin {name} has orientation {orientation}, only N is handled")
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+ LAYER (\S+)(?: MASK \d+| SPACING \d+| DESIGNRULEWIDTH \d+)*"
                r" \(\s*(-?\d+)\s+(-?\d+)\s*\) \(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            shapes.append((name, layer, kdb.Box(x + int(x0), y + int(y0), x + int(x1), y + int(y1))))
    return units, outline, shapes


def min_spacing(tech_lef, layer):
    with open(tech_lef) as stream:
        text = stream.read()
    block = re.search(rf"^LAYER {re.escape(layer)}\s*$(.*?)^END {re.escape(layer)}", text, re.S | re.M)
    if block is None:
        sys.exit(f"abstract: {tech_lef} has no layer {layer}")
    table = re.search(r"SPACINGTABLE.*?WIDTH\s+[\d.]+\s+([\d.]+)", block.group(1), re.S)
    plain = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", block.group(1), re.M)
    if table is None and plain is None:
        sys.exit(f"abstract: no spacing for {layer} in {tech_lef}")
    return float((table or plain).group(1))


def opening(outline, box, spacing):
    # the way out from a pin to the nearest edge, as wide as the pin and one spacing each side
    best = None
    for edge in outline.each_edge():
        if edge.dy() == 0:
            low, high = sorted((edge.p1.x, edge.p2.x))
            if low <= box.left and box.right <= high:
                for gap, face in ((edge.p1.y - box.top, "north"), (box.bottom - edge.p1.y, "south")):
                    if gap >= 0 and (best is None or gap < best[0]):
                        best = (gap, face, edge.p1.y)
        else:
            low, high = sorted((edge.p1.y, edge.p2.y))
            if low <= box.bottom and box.top <= high:
                for gap, face in ((edge.p1.x - box.right, "east"), (box.left - edge.p1.x, "west")):
                    if gap >= 0 and (best is None or gap < best[0]):
                        best = (gap, face, edge.p1.x)
    if best is None:
        sys.exit(f"abstract: no edge faces the pin at {box}")
    gap, face, line = best
    if gap == 0:
        return 0, None
    if face == "north":
        return gap, kdb.Box(box.left - spacing, box.top, box.right + spacing, line)
    if face == "south":
        return gap, kdb.Box(box.left - spacing, line, box.right + spacing, box.bottom)
    if face == "east":
        return gap, kdb.Box(box.right, box.bottom - spacing, line, box.top + spacing)
    return gap, kdb.Box(line, box.bottom - spacing, box.left, box.top + spacing)


def polygons(region, units):
    lines = []
    for polygon in region.each_merged():
        if polygon.holes():
            sys.exit("abstract: an obstruction with a hole can't be written as one polygon")
        corners = " ".join(f"{micron(point.x, units)} {micron(point.y, units)}" for point in polygon.each_point_hull())
        lines.append(f"      POLYGON {corners} ;")
    return lines


def micron(value, units):
    return f"{value / units:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef_in")
    parser.add_argument("def_file")
    parser.add_argument("tech_lef")
    parser.add_argument("lef_out")
    parser.add_argument("--free", nargs="*", default=[], help="layers left to the parent, such as its supply grid")
    args = parser.parse_args()

    units, outline, shapes = read_design(args.def_file)
    # the writer's own comment line goes, so that the abstract of an unchanged layout is unchanged
    with open(args.lef_in) as stream:
        lines = [line for line in stream.read().splitlines() if not line.startswith("# generated-by:")]
    start = next((index for index, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        sys.exit(f"abstract: {args.lef_in} has no OBS")
    end = next(index for index in range(start, len(lines)) if lines[index].strip() == "END")
    layers = [match.group(1) for line in lines[start:end]
              if (match := re.match(r"\s*LAYER (\S+) ;", line))]

    # A pin that stands inside the outline gets a way out through its layer's obstruction.
    openings = {}
    gaps = set()
    for name, layer, box in shapes:
        spacing = round(min_spacing(args.tech_lef, layer) * units)
        gap, way = opening(outline, box, spacing)
        if way is not None:
            openings.setdefault(layer, kdb.Region()).insert(way)
            gaps.add(micron(gap, units))

    # The parent reads the outline from the overlap layer and may place its own cells in the notch.
    obstruction = ["  OBS", "    LAYER OVERLAP ;"] + polygons(kdb.Region(outline), units)
    for layer in layers:
        if layer in args.free or layer == "OVERLAP":
            continue
        region = kdb.Region(outline) - openings.get(layer, kdb.Region())
        obstruction += [f"    LAYER {layer} ;"] + polygons(region, units)
    obstruction.append("  END")

    with open(args.lef_out, "w") as stream:
        stream.write("\n".join(lines[:start] + obstruction + lines[end + 1:]) + "\n")
    count = sum(region.count() for region in openings.values())
    print(f"abstract: {args.lef_out}, outline of {outline.num_points()} corners, {len(layers)} layers, "
          f"{count} pin openings on {' '.join(sorted(openings)) or 'no layer'}, {' '.join(sorted(gaps)) or 'no'} um deep")


if __name__ == "__main__":
    main()
