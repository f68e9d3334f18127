import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

TOP = "rbw_filter"
WRAPPER = "rbw_filter_view_top"
EXCEPTIONS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path")


class Unusable(Exception):
    pass


def commands(path):
    text = Path(path).read_text().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def names(text, kind):
    found = []
    for group in re.findall(rf"\[{kind} \{{([^}}]*)\}}\]", text):
        found += group.split()
    return found


def constraints(path):
    lines = commands(path)
    for line in lines:
        if line.split()[0] == "source":
            raise Unusable(f"{path} reads another file: {line}")
    references = sorted({name for line in lines for name in re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", line)})

    # ports and pairs of clocks that an exception covers, for setup (max) and hold (min)
    covered = {"max": {"ports": set(), "pairs": set()}, "min": {"ports": set(), "pairs": set()}}
    false_hold_ports = set()
    for line in lines:
        words = line.split()
        if words[0] not in EXCEPTIONS:
            continue
        start = re.search(r"-from (\[list .*?\]\]|\[[^]]*\])", line)
        end = re.search(r"-to (\[list .*?\]\]|\[[^]]*\])", line)
        if start is None or "-through" in line:
            raise Unusable(f"{path}: can't tell which ports this exception covers: {line}")
        start_ports = names(start.group(1), "get_ports")
        start_clocks = names(start.group(1), "get_clocks")
        end_clocks = names(end.group(1), "get_clocks") if end else []
        if words[0] == "set_max_delay" or "-setup" in words:
            checks = ["max"]
        elif words[0] == "set_min_delay" or "-hold" in words:
            checks = ["min"]
        else:
            checks = ["max", "min"]
        for check in checks:
            if start_ports and not end:
                covered[check]["ports"].update(start_ports)
                if words[0] == "set_false_path" and check == "min":
                    false_hold_ports.update(start_ports)
            elif start_clocks and end_clocks and not start_ports:
                covered[check]["pairs"].update((first, second) for first in start_clocks for second in end_clocks)
            else:
                raise Unusable(f"{path}: can't tell which ports this exception covers: {line}")
    return lines, references, covered, false_hold_ports


# The reference pins become numbers, the clock arrival at the pin midway between early and late, so that
# the flat block and the wrapper see the same times at the ports.
# The driving cells are left out, as when the views were written. A driver on clk sees the view's clock
# pin as one lumped load rather than the port net's resistance, and reaches it about 4 ps late.
def resolve(lines, arrivals, with_exceptions):
    resolved = []
    for line in lines:
        words = line.split()
        if words[0] in ("current_design", "set_driving_cell") or (not with_exceptions and words[0] in EXCEPTIONS):
            continue
        match = re.search(r" -reference_pin \[get_pins \{([^}]*)\}\]", line)
        if match:
            early, late = arrivals[match.group(1)]
            if words[0] == "set_input_delay":
                value = float(words[1]) + (early + late) / 2
            elif words[0] == "set_output_delay":
                value = float(words[1]) - (early + late) / 2
            else:
                raise Unusable(f"reference pin in an unexpected command: {line}")
            line = f"{words[0]} {value:.6f} " + line[len(words[0]) + len(words[1]) + 2:match.start()] + line[match.end():]
        if re.search(r"get_pins|get_cells|get_nets", line):
            raise Unusable(f"the constraints name an object inside the block: {line}")
        resolved.append(line)
    return "\n".join(resolved) + "\n"


def liberty_ports(path):
    ports = []
    depth = 0
    cell_depth = None
    group = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.split("/*")[0]
            header = re.match(r'\s*(cell|pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
            if header and header.group(1) == "cell" and header.group(2) == TOP:
                cell_depth = depth + 1
            elif header and cell_depth is not None and depth == cell_depth:
                group = {"kind": header.group(1), "name": header.group(2), "direction": None, "bits": []}
                ports.append(group)
            elif header and group is not None and group["kind"] == "bus" and header.group(1) == "pin":
                bit = re.fullmatch(r".*\[(\d+)\]", header.group(2))
                if bit is None:
                    raise Unusable(f"{path}:{number}: bus member without an index")
                group["bits"].append(int(bit.group(1)))
            direction = re.match(r"\s*direction\s*:\s*(\w+)\s*;", text)
            if direction and group is not None and group["direction"] is None:
                group["direction"] = direction.group(1)
            depth += text.count("{") - text.count("}")
            if cell_depth is not None and depth < cell_depth:
                break
            if group is not None and depth <= cell_depth:
                group = None
    if cell_depth is None or not ports:
        raise Unusable(f"{path}: no cell {TOP} with ports")
    return ports


def wrapper(ports):
    lines = [f"module {WRAPPER} ({', '.join(port['name'] for port in ports)});"]
    for port in ports:
        if port["direction"] not in ("input", "output", "inout"):
            raise Unusable(f"port {port['name']} has no direction")
        width = f" [{max(port['bits'])}:{min(port['bits'])}]" if port["kind"] == "bus" else ""
        lines.append(f"  {port['direction']}{width} {port['name']};")
    connections = ",\n    ".join(f".{port['name']}({port['name']})" for port in ports)
    lines += [f"  {TOP} u_block (\n    {connections}\n  );", "endmodule", ""]
    return "\n".join(lines)


def run(command, script, environment, log):
    with open(log, "w") as stream:
        result = subprocess.run(shlex.split(command) + [script], env={**os.environ, **environment},
                                stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-5:]
        raise Unusable(f"timing session failed, see {log}: " + " | ".join(tail))


def read_table(path):
    rows = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 9:
            raise Unusable(f"{path}:{number}: unreadable line")
        try:
            values = [float(value) for value in fields[6:]]
        except ValueError:
            raise Unusable(f"{path}:{number}: unreadable number") from None
        key = tuple(fields[:6])
        if key in rows and rows[key][0] <= values[0]:
            continue
        rows[key] = values
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--script", default="scripts/view_timing.tcl")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--lib", nargs="*", default=[], help="CORNER=FILE in place of the view of that corner")
    parser.add_argument("--spef", nargs="*", default=[], help="CORNER=FILE in place of the views' SPEF for flat timing at that corner")
    parser.add_argument("--limit", type=float, default=0.010, help="largest difference either way, ns")
    parser.add_argument("--optimism", type=float, default=0.005, help="largest amount by which the view may be the more optimistic, ns")
    parser.add_argument("--show", type=int, default=12)
    args = parser.parse_args()
    command = os.environ.get("ANALYSE")
    if not command:
        print("view timing: ANALYSE names no timing command")
        print("view timing against flat: FAIL, the check could not run")
        sys.exit(1)

    views = Path(args.views).resolve()
    work = Path(args.work).resolve()
    libraries = dict(item.split("=", 1) for item in args.lib)
    parasitics = dict(item.split("=", 1) for item in args.spef)
    faults = []
    compared = []
    unmatched = []
    untimed = set()
    try:
        lines, references, covered, false_hold_ports = constraints(views / f"{TOP}_func.sdc")
        for corner in args.corners:
            folder = work / corner
            folder.mkdir(parents=True, exist_ok=True)
            library = Path(libraries.get(corner, views / f"{TOP}_{corner}.lib")).resolve()
            base = {"VIEWS_DIR": str(views), "VIEW_CORNER": corner}
            if corner in parasitics:
                base["VIEW_PARASITICS"] = str(Path(parasitics[corner]).resolve())
                if not Path(base["VIEW_PARASITICS"]).is_file():
                    raise Unusable(f"{corner}: no SPEF {base['VIEW_PARASITICS']}")
                print(f"view timing: {corner}: {library.name} against flat timing on {Path(parasitics[corner]).name}")

            # clock arrival at the reference pins in the routed block
            (folder / "reference_pins.txt").write_text("\n".join(references) + "\n")
            run(command, args.script, {**base, "VIEW_ROLE": "resolve", "CONSTRAINTS": str(views / f"{TOP}_func.sdc"),
                                       "REFERENCE_PINS": str(folder / "reference_pins.txt"),
                                       "OUTPUT": str(folder / "arrivals.tsv")}, folder / "resolve.log")
            arrivals = {}
            for line in (folder / "arrivals.tsv").read_text().splitlines():
                fields = line.split("\t")
                if len(fields) != 3:
                    raise Unusable(f"{folder / 'arrivals.tsv'}: unreadable line '{line}'")
                arrivals[fields[0]] = (float(fields[1]), float(fields[2]))
            if set(arrivals) != set(references):
                raise Unusable(f"{corner}: no clock arrival for {sorted(set(references) - set(arrivals))}")

            # the wrapper around the view of this corner
            view_lib = folder / f"{TOP}_{corner}.lib"
            view_lib.write_text(library.read_text())
            ports = liberty_ports(view_lib)
            (folder / "wrapper.v").write_text(wrapper(ports))
            for port in ports:
                bits = [f"{port['name']}[{bit}]" for bit in port["bits"]] if port["kind"] == "bus" else [port["name"]]
                untimed.update(bits)

            # Every port is timed with the exceptions, and then without them for what they cover, because a
            # bound that ignores the clock latency has no counterpart in a check arc of the view.
            for variant, with_exceptions in (("with_exceptions", True), ("without_exceptions", False)):
                sdc = folder / f"ports_{variant}.sdc"
                sdc.write_text(resolve(lines, arrivals, with_exceptions))
                tables = {}
                for role in ("flat", "view"):
                    output = folder / f"{role}_{variant}.tsv"
                    run(command, args.script, {**base, "VIEW_ROLE": role, "CONSTRAINTS": str(sdc),
                                               "WRAPPER": str(folder / "wrapper.v"), "LIBRARY": str(view_lib),
                                               "OUTPUT": str(output)}, folder / f"{role}_{variant}.log")
                    tables[role] = read_table(output)
                flat, view = tables["flat"], tables["view"]
                if not flat or not view:
                    raise Unusable(f"{corner} {variant}: no timed port in the {'flat block' if not flat else 'wrapper'}")
                untimed -= {key[0] for key in set(flat) | set(view)}
                for key in sorted(set(flat) | set(view)):
                    port, direction, start, end, edge, delay = key
                    excepted = port in covered[delay]["ports"] or (start, end) in covered[delay]["pairs"]
                    if excepted != (not with_exceptions):
                        continue
                    label = f"{corner} {port} {direction} {start}->{end} {edge} {'setup' if delay == 'max' else 'hold'}"
                    if not with_exceptions and delay == "min" and port in false_hold_ports and key not in view:
                        unmatched.append(f"{label}: flat slack {flat[key][0]:.3f}, no arc in the view")
                        continue
                    if key not in view:
                        faults.append(f"{label}: timed flat (slack {flat[key][0]:.3f}) but not through the view")
                        continue
                    if key not in flat:
                        faults.append(f"{label}: timed through the view (slack {view[key][0]:.3f}) but not flat")
                        continue
                    difference = view[key][0] - flat[key][0]
                    compared.append((abs(difference), difference, label, flat[key], view[key], variant))
                    if abs(difference) > args.limit or difference > args.optimism:
                        faults.append(f"{label}: view slack {view[key][0]:.4f}, flat {flat[key][0]:.4f}, "
                                      f"difference {difference * 1000:+.1f} ps")
    except (Unusable, OSError, ValueError) as error:
        print(f"view timing: {error}")
        print("view timing against flat: FAIL, the check could not run")
        sys.exit(1)

    # table of every comparison, largest first
    compared.sort(key=lambda item: (-item[0], item[2]))
    with open(work / "comparison.tsv", "w") as stream:
        stream.write("corner port direction clocks edge check\tconstraints\tflat slack\tview slack\tdifference ps"
                     "\tflat arrival\tview arrival\tflat required\tview required\n")
        for _, difference, label, flat_row, view_row, variant in compared:
            stream.write(f"{label}\t{variant}\t{flat_row[0]:.4f}\t{view_row[0]:.4f}\t{difference * 1000:+.1f}"
                         f"\t{flat_row[1]:.4f}\t{view_row[1]:.4f}\t{flat_row[2]:.4f}\t{view_row[2]:.4f}\n")
    for corner in args.corners:
        for check in ("setup", "hold"):
            rows = [item for item in compared if item[2].startswith(f"{corner} ") and item[2].endswith(check)]
            if rows:
                largest = rows[0]
                optimistic = max(rows, key=lambda item: item[1])
                print(f"view timing: {corner} {check}: {len(rows)} compared, largest difference "
                      f"{largest[1] * 1000:+.1f} ps at {largest[2].split(' ', 1)[1]}, most optimistic "
                      f"{optimistic[1] * 1000:+.1f} ps at {optimistic[2].split(' ', 1)[1]}")
    print(f"view timing: largest differences (view less flat), of {len(compared)}; all in {work / 'comparison.tsv'}")
    for _, difference, label, flat_row, view_row, variant in compared[:args.show]:
        print(f"view timing:   {difference * 1000:+6.1f} ps  {label} ({variant.replace('_', ' ')})")
    for fault in faults:
        print(f"view timing: FAIL {fault}")
    for line in unmatched:
        print(f"view timing: not compared, the constraints remove every hold check from the port: {line}")
    print(f"view timing: clock ports and ports timed on neither side: {' '.join(sorted(untimed)) or 'none'}")
    if faults:
        print(f"view timing against flat: FAIL, {len(faults)} of {len(compared)} comparisons over "
              f"{args.limit * 1000:.0f} ps, or the view over {args.optimism * 1000:.0f} ps more optimistic, or unmatched")
        sys.exit(1)
    if not compared:
        print("view timing against flat: FAIL, nothing was compared")
        sys.exit(1)
    print(f"view timing against flat: PASS, {len(compared)} comparisons within {args.limit * 1000:.0f} ps "
          f"and the view at most {args.optimism * 1000:.0f} ps more optimistic")


if __name__ == "__main__":
    main()
