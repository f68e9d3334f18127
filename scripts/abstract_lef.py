"""Give a block's LEF abstract the outline of its DEF, so that the notch of an L stays free."""

import argparse
import re
import sys


def die_outline(def_file):
    with open(def_file) as stream:
        text = stream.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    area = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if area is None:
        sys.exit(f"abstract: {def_file} has no DIEAREA")
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef_in")
    parser.add_argument("def_file")
    parser.add_argument("lef_out")
    parser.add_argument("--free", nargs="*", default=[], help="layers left to the parent, such as its supply grid")
    args = parser.parse_args()

    outline = die_outline(args.def_file)
    polygon = " ".join(f"{x:g} {y:g}" for x, y in outline)
    with open(args.lef_in) as stream:
        lines = stream.read().splitlines()

    start = next((index for index, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        sys.exit(f"abstract: {args.lef_in} has no OBS")
    end = next(index for index in range(start, len(lines)) if lines[index].strip() == "END")
    layers = [match.group(1) for line in lines[start:end]
              if (match := re.match(r"\s*LAYER (\S+) ;", line))]

    # The parent reads the outline from the overlap layer and may place its own cells in the notch.
    obstruction = ["  OBS", "    LAYER OVERLAP ;", f"      POLYGON {polygon} ;"]
    for layer in layers:
        if layer in args.free or layer == "OVERLAP":
            continue
        obstruction += [f"    LAYER {layer} ;", f"      POLYGON {polygon} ;"]
    obstruction.append("  END")

    with open(args.lef_out, "w") as stream:
        stream.write("\n".join(lines[:start] + obstruction + lines[end + 1:]) + "\n")
    print(f"abstract: {args.lef_out}, outline of {len(outline)} corners, {len(layers)} layers")


if __name__ == "__main__":
    main()
