"""Digest each layer of a GDS, its placements and, from its DEF, its components."""

import argparse
import hashlib
import re
import sys
import xml.etree.ElementTree as tree

import klayout.db as db


def layer_names(lyp_file):
    names = {}
    for entry in tree.parse(lyp_file).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if name and source and re.fullmatch(r"\d+/\d+", source):
            names.setdefault(source, name)
    return names


def sha(lines):
    digest = hashlib.sha256()
    for line in lines:
        digest.update(line.encode() + b"\n")
    return digest.hexdigest()


def shape_text(shape):
    if shape.is_text():
        return f"text {shape.text_string!r} {shape.text_trans}"
    polygon = shape.polygon
    if polygon is None:
        sys.exit(f"digest: shape of unknown kind {shape}")
    return f"polygon {polygon}"


def placements(cell, layout):
    # arrays are expanded, so an array and its single placements digest alike
    lines = []
    for instance in cell.each_inst():
        for trans in instance.cell_inst.each_cplx_trans():
            lines.append((instance.cell_index, f"{layout.cell(instance.cell_index).name} {trans}"))
    return lines


def layer_digests(layout, top):
    """Per layer: (flat shape count, digest of the top cell), each cell hashed once from its children."""
    under_top = set(top.called_cells()) | {top.cell_index()}
    order = [index for index in layout.each_cell_bottom_up() if index in under_top]
    placed = {index: placements(layout.cell(index), layout) for index in order}

    result = {}
    for layer in layout.layer_indexes():
        digest, count = {}, {}
        for index in order:
            cell = layout.cell(index)
            own = [shape_text(shape) for shape in cell.shapes(layer).each()]
            children = [(child, line) for child, line in placed[index] if child in digest]
            if not own and not children:
                continue
            lines = sorted("shape " + text for text in own)
            lines += sorted(f"place {line} {digest[child]}" for child, line in children)
            digest[index] = sha(lines)
            count[index] = len(own) + sum(count[child] for child, _ in children)
        if top.cell_index() in digest:
            info = layout.get_info(layer)
            result[f"{info.layer}/{info.datatype}"] = (count[top.cell_index()], digest[top.cell_index()])
    return result


def def_components(def_file):
    with open(def_file) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not units or not section:
        sys.exit(f"digest: {def_file} has no units or no COMPONENTS section")

    lines = []
    for entry in section.group(2).split(";")[:-1]:
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if len(words) < 3 or words[0] != "-" or not (place or "UNPLACED" in words):
            sys.exit(f"digest: unparsed component in {def_file}: {' '.join(words)}")
        location = " ".join(place.groups()) if place else "UNPLACED"
        lines.append(f"{words[1]} {words[2]} {location}")
    if len(lines) != int(section.group(1)):
        sys.exit(f"digest: {def_file} declares {section.group(1)} components and lists {len(lines)}")
    return units.group(1), sorted(lines)


def read_gds(gds_file):
    layout = db.Layout()
    try:
        layout.read(gds_file)
    except RuntimeError as error:
        sys.exit(f"digest: cannot read {gds_file}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"digest: {gds_file} has {len(tops)} top cells")
    return layout, tops[0]


def digest_lines(gds_file, def_file, names):
    layout, top = read_gds(gds_file)
    lines = [f"top {top.name} dbu {layout.dbu:g}"]
    layers = layer_digests(layout, top)
    for source in sorted(layers, key=lambda key: tuple(map(int, key.split("/")))):
        count, digest = layers[source]
        lines.append(f"layer {source} {names.get(source, '-')} shapes {count} sha256 {digest}")

    placed = sorted(line for _, line in placements(top, layout))
    lines.append(f"placements {len(placed)} sha256 {sha(placed)}")
    if def_file:
        units, components = def_components(def_file)
        lines.append(f"components {len(components)} units {units} sha256 {sha(components)}")
    return lines


def entries(lines):
    # a layer is keyed by its number and name, every other line by its first word
    table = {}
    for line in lines:
        words = line.split()
        if words and not words[0].startswith("#"):
            table[" ".join(words[:3]) if words[0] == "layer" else words[0]] = line
    return table


def label(key):
    words = key.split()
    if words[0] != "layer":
        return words[0]
    return words[1] if words[2] == "-" else words[2]


def compare(lines, reference_file):
    try:
        with open(reference_file) as stream:
            reference = entries(stream.read().splitlines())
    except OSError as error:
        sys.exit(f"digest: FAIL, cannot read {reference_file}: {error.strerror}")
    if not reference:
        sys.exit(f"digest: FAIL, {reference_file} holds no digest")

    current = entries(lines)
    keys = list(reference) + [key for key in current if key not in reference]
    differ = [key for key in keys if reference.get(key) != current.get(key)]
    for key in differ:
        print(f"digest: {reference.get(key, key + ' missing')} -> {current.get(key, 'missing')}")
    if differ:
        print(f"digest: FAIL, {len(differ)} of {len(reference)} entries differ from {reference_file}: "
              + " ".join(label(key) for key in differ))
        return 1
    print(f"digest: PASS, all {len(reference)} entries equal {reference_file}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds_file")
    parser.add_argument("--def", dest="def_file", help="the DEF that the GDS was streamed from")
    parser.add_argument("--names", required=True, help="the kit's layer properties (.lyp), for layer names")
    parser.add_argument("--note", help="origin of the GDS, for the first line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--compare", help="digests to compare with")
    args = parser.parse_args()

    command = f"scripts/layout_digest.py {args.gds_file}" + (f" --def {args.def_file}" if args.def_file else "")
    header = f"# generated by {command}" + (f", {args.note}" if args.note else "")
    lines = digest_lines(args.gds_file, args.def_file, layer_names(args.names))
    with open(args.out, "w") as stream:
        stream.write("\n".join([header] + lines) + "\n")
    print(f"digest: {args.out}, {sum(line.startswith('layer ') for line in lines)} layers")
    if args.compare:
        sys.exit(compare(lines, args.compare))


if __name__ == "__main__":
    main()
