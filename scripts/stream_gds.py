"""Stream a routed DEF to GDS and merge the layouts of its cells and macros."""

import argparse
import re
import sys

import klayout.db as db


def used_vias(def_file):
    # In the wiring of a DEF a via is the name that follows a point, as in "( 615360 553140 ) Via2_YX".
    with open(def_file) as stream:
        text = stream.read()
    used = set()
    for kind in ("SPECIALNETS", "NETS"):
        section = re.search(rf"^{kind} \d+ ;(.*?)^END {kind}", text, re.MULTILINE | re.DOTALL)
        if section:
            used |= set(re.findall(r"\)\s+([A-Za-z_]\w*)", section.group(1)))
    return used - {"NEW", "RECT", "MASK", "VIRTUAL"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True, help="layer map of the kit's LEF and DEF layers")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS of the cells and macros")
    args = parser.parse_args()

    # The LEF files are given with their full paths, because the reader would otherwise look for them
    # beside the DEF and leave every via out of the layout with no more than a warning.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.dbu = 0.001
    config.produce_via_geometry = True
    config.produce_pins = True
    config.produce_lef_pins = True
    config.produce_labels = True
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: {args.def_file} has no cell {args.top}")

    # cells and macros get their drawn layout in place of the abstract
    abstracts = [cell for cell in layout.each_cell()
                 if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_")]
    for cell in abstracts:
        cell.clear()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for gds in args.cells:
        layout.read(gds, merge)

    empty = sorted(cell.name for cell in abstracts if cell.is_empty())
    if empty:
        sys.exit(f"stream: no layout for {len(empty)} cells, such as {', '.join(empty[:5])}")

    # Every via that the DEF's wiring names must arrive as a via cell in the top cell.
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_"):
            placed[name[4:]] = placed.get(name[4:], 0) + 1
    missing = sorted(used_vias(args.def_file) - set(placed))
    if missing:
        sys.exit(f"stream: {len(missing)} kinds of via of the DEF are missing, such as {', '.join(missing[:5])}")
    vias = sum(placed.values())

    # only the design's own hierarchy goes out
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(args.gds_file, save)
    print(f"stream: {args.gds_file}, {len(top.called_cells()) + 1} cells, {vias} vias")


if __name__ == "__main__":
    main()
