"""Copy a GDS with one placement of the top cell moved or one box added, as a bad input for the layout checks."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds_file")
    parser.add_argument("out_file")
    parser.add_argument("--move", metavar="CELL", help="move the lowest, then leftmost placement of this cell")
    parser.add_argument("--by", type=float, default=0.48, help="shift to the right in um, one site by default")
    parser.add_argument("--box", nargs=5, metavar=("LAYER", "X1", "Y1", "X2", "Y2"),
                        help="add a box on LAYER (number/datatype), corners in um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds_file)
    top = layout.top_cell()

    if args.move:
        placed = [instance for instance in top.each_inst() if instance.cell.name == args.move]
        if not placed:
            sys.exit(f"edit: {args.gds_file} places no {args.move}")
        instance = min(placed, key=lambda each: (each.trans.disp.y, each.trans.disp.x))
        before = instance.trans
        instance.transform(db.Trans(round(args.by / layout.dbu), 0))
        print(f"edit: {args.move} moved from {before} to {instance.trans}")

    if args.box:
        number, datatype = map(int, args.box[0].split("/"))
        box = db.DBox(*map(float, args.box[1:]))
        top.shapes(layout.layer(number, datatype)).insert(box)
        print(f"edit: box {box} um added on {number}/{datatype}")

    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out_file, save)


if __name__ == "__main__":
    main()
