import os
import re
import sys
import glob
import argparse
import fnmatch
import odb

# The outline, the macro arrangement and the pin edges are the Floorplan's figures, given by the make rule.
parser = argparse.ArgumentParser()
parser.add_argument("start_def")
parser.add_argument("placed_def")
parser.add_argument("--west-leg-um", type=float, required=True)
parser.add_argument("--south-leg-um", type=float, required=True)
parser.add_argument("--notch-um", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--margins-um", type=float, nargs=2, required=True, metavar=("X", "Y"))
parser.add_argument("--utilization-min", type=float, required=True)
parser.add_argument("--macros", nargs="+", required=True, metavar="NAME:PINS:RULE,...")
parser.add_argument("--macro-gap-um", type=float, required=True)
parser.add_argument("--pin-edges", nargs="+", required=True, metavar="EDGE=PATTERN,...")
args = parser.parse_args()
start_def, placed_def = args.start_def, args.placed_def
failures = []
platform = os.environ["PLATFORM_DIR"]
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_lef(db, platform + "/lef/sg13g2_tech.lef")
    odb.read_lef(db, platform + "/lef/sg13g2_stdcell.lef")
    for master in ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"):
        odb.read_lef(db, f"{kit}/sg13g2_sram/lef/{master}.lef")
    chip = odb.read_def(db.getTech(), path)
    if chip is None:
        raise SystemExit("check: cannot read " + path)
    return chip.getBlock()


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def owner(inst):
    return re.split(r"[./]", inst.getName())[0]


def is_macro(inst):
    return inst.getMaster().getType() == "BLOCK"


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight()


placed = load(placed_def)
um = placed.getDbUnitsPerMicron()
die = box(placed.getDieArea())
width, height = die[2], die[3]


def dbu(microns):
    return round(microns * um)


def microns(value):
    return f"{value / um:.2f}"


# outline
# The notch is the box's northeast corner, so its inner corner is the die polygon's one point inside the box.
west_leg, south_leg = dbu(args.west_leg_um), dbu(args.south_leg_um)
notch_width, notch_height = dbu(args.notch_um[0]), dbu(args.notch_um[1])
die_points = sorted(set((p.getX(), p.getY()) for p in placed.getDieAreaPolygon().getPoints()))
inside = [(x, y) for x, y in die_points if die[0] < x < die[2] and die[1] < y < die[3]]
inner_x, inner_y = inside[0] if len(inside) == 1 else (west_leg, south_leg)
expected = sorted([(0, 0), (width, 0), (width, inner_y), (inner_x, inner_y), (inner_x, height), (0, height)])
if len(inside) != 1 or die_points != expected:
    fail(f"die is not a box less a notch at its northeast corner: {die_points}")
print(f"outline: box {microns(width)} x {microns(height)} um, notch {microns(width - inner_x)} x {microns(height - inner_y)} um "
      f"from the inner corner at ({microns(inner_x)}, {microns(inner_y)})")
if inner_x != west_leg:
    fail(f"west leg is {microns(inner_x)} um wide, planned {microns(west_leg)} um")
if inner_y != south_leg:
    fail(f"south leg is {microns(inner_y)} um high, planned {microns(south_leg)} um")
if (width - inner_x, height - inner_y) != (notch_width, notch_height):
    fail(f"notch is {microns(width - inner_x)} x {microns(height - inner_y)} um, planned {microns(notch_width)} x {microns(notch_height)} um")
if (width, height) != (west_leg + notch_width, south_leg + notch_height):
    fail(f"box is {microns(width)} x {microns(height)} um, planned {microns(west_leg + notch_width)} x {microns(south_leg + notch_height)} um")
notch = (inner_x, inner_y, width, height)

# The DEF keeps no core outline, so the L core is the rows' box less the notch and the core margins.
margin_x, margin_y = dbu(args.margins_um[0]), dbu(args.margins_um[1])
core = box(placed.getCoreArea())
if core != (margin_x, margin_y, width - margin_x, height - margin_y):
    fail(f"rows span ({microns(core[0])} {microns(core[1])}) to ({microns(core[2])} {microns(core[3])}), "
         f"not the box less margins of {microns(margin_x)} and {microns(margin_y)} um")
notch_core = (core[0], core[1], inner_x - margin_x, inner_y - margin_y)
core_notch = (notch_core[2], notch_core[3], core[2], core[3])
core_area = (core[2] - core[0]) * (core[3] - core[1]) - (core[2] - core_notch[0]) * (core[3] - core_notch[1])

# utilization at the start of placement
start = load(start_def)
cells = sum(area(inst) for inst in start.getInsts() if not is_macro(inst))
macros = sum(area(inst) for inst in start.getInsts() if is_macro(inst))
utilization = 100.0 * (cells + macros) / core_area
print(f"utilization at the start of placement: {utilization:.2f}% of {core_area / um ** 2:.0f} um2")
if utilization < args.utilization_min:
    fail(f"utilization {utilization:.2f}% at the start of placement, planned at least {args.utilization_min:g}%")
final = sum(area(inst) for inst in placed.getInsts())
print(f"utilization after placement: {100.0 * final / core_area:.1f}%")

# notch
for inst in placed.getInsts():
    if overlaps(box(inst.getBBox()), notch):
        fail(f"instance {inst.getName()} in the notch")
for row in placed.getRows():
    if overlaps(box(row.getBBox()), core_notch):
        fail(f"row {row.getName()} in the notch")
for term in placed.getBTerms():
    for pin in term.getBPins():
        for shape in pin.getBoxes():
            if overlaps(box(shape), notch):
                fail(f"pin {term.getName()} in the notch")


def special_shapes(block):
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    yield net, via.getTopLayer(), box(sbox)
                    yield net, via.getBottomLayer(), box(sbox)
                else:
                    yield net, sbox.getTechLayer(), box(sbox)


def signal_shapes(block):
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                if shape.shape.isVia():
                    via = shape.shape.getTechVia() or shape.shape.getVia()
                    yield net, via.getTopLayer(), box(shape.shape)
                    yield net, via.getBottomLayer(), box(shape.shape)
                else:
                    yield net, shape.shape.getTechLayer(), box(shape.shape)


for net, layer, shape in special_shapes(placed):
    if layer is not None and layer.getType() == "ROUTING" and overlaps(shape, notch):
        fail(f"grid of {net.getName()} on {layer.getName()} in the notch")
    if layer is not None and layer.getName() == "TopMetal2":
        fail(f"grid of {net.getName()} on TopMetal2")
for net, layer, shape in signal_shapes(placed):
    if overlaps(shape, notch):
        fail(f"wire of {net.getName()} in the notch")
    if layer.getName() == "TopMetal2":
        fail(f"wire of {net.getName()} on TopMetal2")

# macros
masters = {
    "u_wb0": "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "u_wb2": "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "u_wb1": "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "u_wb3": "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "u_kb": "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "u_ob": "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "u_pp0": "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "u_pp1": "RM_IHPSG13_1P_512x32_c2_bm_bist",
}

# arrangement: each macro's pin edge and the rules of its place, such as u_wb2:east:west,under=u_wb0
plan = {}
for entry in args.macros:
    fields = entry.split(":")
    if len(fields) != 3 or fields[0] not in masters or fields[1] not in ("west", "south", "east", "north"):
        raise SystemExit(f"check: cannot read the macro plan '{entry}'")
    plan[fields[0]] = (masters[fields[0]], fields[1], fields[2].split(","))
if sorted(plan) != sorted(masters):
    raise SystemExit(f"check: the macro plan names {sorted(plan)}, the design has {sorted(masters)}")
srams = {owner(inst): inst for inst in placed.getInsts() if is_macro(inst)}
if sorted(srams) != sorted(plan):
    fail(f"memories {sorted(srams)}, planned {sorted(plan)}")


def pin_side(inst):
    outline = box(inst.getBBox())
    pins = [box(iterm.getBBox()) for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
    reach = {
        "west": max(pin[2] for pin in pins) - outline[0],
        "south": max(pin[3] for pin in pins) - outline[1],
        "east": outline[2] - min(pin[0] for pin in pins),
        "north": outline[3] - min(pin[1] for pin in pins),
    }
    return min(reach, key=reach.get)


halo = 10 * um
channel = 40 * um
keep_outs = []
for name, inst in srams.items():
    if name not in plan:
        continue
    master, facing, rules = plan[name]
    outline = box(inst.getBBox())
    if inst.getMaster().getName() != master:
        fail(f"{name} is {inst.getMaster().getName()}, planned {master}")
    side = pin_side(inst)
    if side != facing:
        fail(f"{name} ({inst.getOrient()}) has its pins {side}, planned {facing}")
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        fail(f"{name} is {inst.getPlacementStatus()}, not fixed")
    if outline[0] < core[0] or outline[1] < core[1] or outline[2] > core[2] or outline[3] > core[3] or overlaps(outline, core_notch):
        fail(f"{name} leaves the core")
    keep_outs.append((name, "halo", (outline[0] - halo, outline[1] - halo, outline[2] + halo, outline[3] + halo)))
    grow = {"west": (channel, 0, 0, 0), "south": (0, channel, 0, 0), "east": (0, 0, channel, 0), "north": (0, 0, 0, channel)}[facing]
    keep_outs.append((name, "pin channel", (outline[0] - grow[0], outline[1] - grow[1], outline[2] + grow[2], outline[3] + grow[3])))
for first in srams:
    for second in srams:
        if first < second and overlaps(box(srams[first].getBBox()), box(srams[second].getBBox())):
            fail(f"{first} overlaps {second}")

# A gap between macros may exceed the plan's by less than a site, where a place is rounded to the site grid.
site = placed.getRows()[0].getSite().getWidth()
gap = dbu(args.macro_gap_um)
edges = {
    "west": (0, core[0], "on the core's west edge"),
    "south": (1, core[1], "on the core's south edge"),
    "east": (2, core[2], "on the core's east edge"),
    "north": (3, core[3], "on the core's north edge"),
    "notch": (2, notch_core[2], "against the notch's west core edge"),
}
if len(srams) == len(plan):
    place = {name: box(inst.getBBox()) for name, inst in srams.items()}
    for name, (master, facing, rules) in plan.items():
        for rule in rules:
            kind, _, others = rule.partition("=")
            others, _, own_gap = others.partition("@")
            others = others.split("+") if others else []
            rule_gap = dbu(float(own_gap)) if own_gap else gap
            if kind in edges and not others:
                side, line, where = edges[kind]
                if place[name][side] != line:
                    fail(f"{name} is not {where}")
            elif kind in ("under", "westof") and len(others) == 1 and others[0] in place:
                other = place[others[0]]
                space = other[1] - place[name][3] if kind == "under" else other[0] - place[name][2]
                if not rule_gap <= space < rule_gap + site:
                    where = "under" if kind == "under" else "west of"
                    fail(f"{name} stands {microns(space)} um {where} {others[0]}, planned {microns(rule_gap)} um")
            elif kind == "between" and len(others) == 2 and all(other in place for other in others):
                if not (place[others[0]][2] <= place[name][0] and place[name][2] <= place[others[1]][0]):
                    fail(f"{name} is not between {others[0]} and {others[1]}")
            else:
                raise SystemExit(f"check: unknown macro rule '{rule}' of {name}")

# keep-outs
intruders = {}
for inst in placed.getInsts():
    if is_macro(inst):
        continue
    outline = box(inst.getBBox())
    for name, kind, region in keep_outs:
        if overlaps(outline, region):
            intruders.setdefault(f"the {kind} of {name}", []).append(inst.getName())
for place, names in intruders.items():
    fail(f"{len(names)} cells in {place}, such as {', '.join(names[:3])}")

# pins by interface
# The router takes the notch for an obstruction, so a pin there stands one spacing of its layer inside the edge.
def notch_gap(layer):
    return placed.getTech().findLayer(layer).getSpacing()


sides = {
    "south": lambda b, layer: b[1] == 0,
    "west": lambda b, layer: b[0] == 0,
    "notch": lambda b, layer: (b[3] == inner_y - notch_gap(layer) and b[0] >= inner_x)
    or (b[2] == inner_x - notch_gap(layer) and b[1] >= inner_y),
}
interfaces = []
for entry in args.pin_edges:
    edge, _, patterns = entry.partition("=")
    if edge not in sides or not patterns:
        raise SystemExit(f"check: cannot read the pin edges '{entry}'")
    interfaces += [(pattern, edge) for pattern in patterns.split(",")]
corner_reach = 150 * um
for term in placed.getBTerms():
    name = term.getName()
    shapes = [(shape.getTechLayer().getName(), box(shape)) for pin in term.getBPins() for shape in pin.getBoxes()]
    if term.getSigType() in ("POWER", "GROUND"):
        if not shapes or any(layer != "TopMetal1" for layer, _ in shapes):
            fail(f"supply pin {name} is not on TopMetal1 alone")
        continue
    edge = next((side for pattern, side in interfaces if fnmatch.fnmatchcase(name, pattern)), None)
    if edge is None:
        fail(f"port {name} belongs to no interface")
    elif len(shapes) != 1:
        fail(f"port {name} has {len(shapes)} pin shapes")
    else:
        layer, shape = shapes[0]
        if not sides[edge](shape, layer):
            fail(f"port {name} is not on the {edge} edge")
        if edge == "notch" and abs(shape[0] - inner_x) + abs(shape[1] - inner_y) > corner_reach:
            fail(f"port {name} is over 150 um from the inner corner")
        if layer not in ("Metal2", "Metal3", "Metal4", "Metal5"):
            fail(f"port {name} is on {layer}")


# scan
def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def through_buffers(net, pin_names):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        if re.fullmatch(r"sg13g2_(buf|dlygate)\w*", master):
            out = iterm.getInst().findITerm("X")
            if out.getNet() is not None:
                found += through_buffers(out.getNet(), pin_names)
        elif iterm.getMTerm().getName() in pin_names:
            found.append(iterm)
    return found


def source_port(net):
    while net is not None:
        for term in net.getBTerms():
            if term.getIoType() == "INPUT":
                return term.getName()
        out = driver(net)
        if out is None:
            return None
        inst = out.getInst()
        entry = inst.findITerm("CLK") or inst.findITerm("A")
        net = entry.getNet() if entry is not None else None
    return None


# Spare flops stand on no chain with their inputs tied; the checks take them apart.
flops = {}
spare_flops = 0
for inst in placed.getInsts():
    master = inst.getMaster().getName()
    if re.match(r"sg13g2_(s?df|dl[hl])", master) and inst.getName().startswith("spare_"):
        spare_flops += 1
        continue
    if re.match(r"sg13g2_(s?df|dl[hl])", master):
        if not re.fullmatch(r"sg13g2_sdfrbpq_[12]", master):
            fail(f"{inst.getName()} is {master}, not a scan flop")
            continue
        flops[inst.getName()] = inst
        enable = inst.findITerm("SCE").getNet()
        if enable is None or source_port(enable) != "scan_en":
            fail(f"{inst.getName()} has no scan enable from scan_en")
print(f"scan flops: {len(flops)}, and {spare_flops} spare flops on no chain")


def reaches_port(net, name):
    if any(term.getName() == name for term in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and re.fullmatch(r"sg13g2_(buf|dlygate)\w*", inst.getMaster().getName()):
            out = inst.findITerm("X").getNet()
            if out is not None and reaches_port(out, name):
                return True
    return False


chained = set()
for chain in range(8):
    domain = "clk" if chain < 7 else "cfg_clk"
    term = placed.findBTerm(f"scan_in[{chain}]")
    net = term.getNet() if term is not None else None
    order = []
    while net is not None:
        loads = through_buffers(net, ("SCD",))
        if len(loads) > 1:
            fail(f"chain {chain} forks after {len(order)} flops")
        if len(loads) != 1 or loads[0].getInst().getName() in chained:
            break
        flop = loads[0].getInst()
        chained.add(flop.getName())
        order.append(flop)
        net = flop.findITerm("Q").getNet()
    if not order or net is None or not reaches_port(net, f"scan_out[{chain}]"):
        fail(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
        continue
    clocks = {source_port(flop.findITerm("CLK").getNet()) for flop in order}
    if clocks != {domain}:
        fail(f"chain {chain} is clocked by {sorted(map(str, clocks))}, planned {domain}")
    if "stage1" in order[-1].getName():
        fail(f"chain {chain} ends on the synchronizer stage {order[-1].getName()}")
    print(f"scan chain {chain}: {len(order)} flops on {domain}")
missing = len(flops) - len(chained & set(flops))
if missing:
    fail(f"{missing} scan flops in no chain")

# routing layers in the flow's settings
allowed = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
flow_dir = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow")
for script in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
    text = open(script).read()
    for low, high in re.findall(r"set_routing_layers[^\n]*-signal\s+(\w+)-(\w+)", text):
        if high not in allowed:
            fail(f"{os.path.basename(script)} routes signals up to {high}")
    for layer in re.findall(r"add_pdn_(?:stripe|ring)[^\n]*-layers?\s+\{?([\w ]+)", text):
        if "TopMetal2" in layer:
            fail(f"{os.path.basename(script)} draws the grid on TopMetal2")

if failures:
    print(f"check: {len(failures)} violations")
    sys.exit(1)
print("check: floorplan, keep-outs, pins, macros, scan and layers as planned")
