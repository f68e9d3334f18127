#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SRAM = r"u_(?:pp[01]|wb[0-3]|kb|ob)\.u_macro"
REGISTER = r"[\w.\[\]]+\$_\w+_|spare_\w+"
CONTROL_FLAGS = r"(?:multiply|twiddle|first|first_b|zero|last|negate|b_bank|twiddle_swap|cosine_negate|valid)_\d"


def pattern(text):
    return re.compile(text + r"\Z")


# Classes in order of precedence, each by its launch and capture points. A path goes to the first class
# whose rule it meets.
CLASSES = [
    ("port", "port paths",
     "launch or capture at a port",
     lambda start, end: "/" not in start or "/" not in end),
    ("clock_gate", "clock-gate enables",
     "capture at the enable of a clock gate cell",
     lambda start, end: pattern(r"[\w.\[\]]*u_\w*gate\w*(?:\[\d+\])?\.u_cell/GATE").match(end)),
    ("scan", "scan multiplexers",
     "capture at the scan data or scan enable pin of a scan flop",
     lambda start, end: pattern(rf"(?:{REGISTER})/SC[DE]").match(end)),
    ("sram_read", "SRAM reads into their first flop",
     "launch at an SRAM macro",
     lambda start, end: pattern(rf"{SRAM}/\w+(?:\[\d+\])?").match(start)),
    ("crossbar", "bank crossbars and swap buses",
     "capture at an SRAM macro's input pin (address, write data, enables)",
     lambda start, end: pattern(rf"{SRAM}/\w+(?:\[\d+\])?").match(end)),
    ("control", "sequencer and slot control into the engine",
     "launch at a register of u_fft_engine.u_sequencer or at a slot control flag of the engine or butterfly, "
     "capture at a register of u_fft_engine",
     lambda start, end: (pattern(r"u_fft_engine\.u_sequencer\.[\w.\[\]]+\$_\w+_/Q").match(start)
                         or pattern(rf"u_fft_engine\.(?:u_butterfly\.)?{CONTROL_FLAGS}(?:\[\d+\])?\$_\w+_/Q").match(start))
     and pattern(rf"u_fft_engine\.(?:{REGISTER})/\w+").match(end)),
    ("products", "butterfly partial and full products",
     "launch at a register of u_fft_engine, capture at a register of u_fft_engine.u_butterfly "
     "(bank swap, partial products, products, complex sum, result)",
     lambda start, end: pattern(rf"u_fft_engine\.(?:{REGISTER})/Q").match(start)
     and pattern(r"u_fft_engine\.u_butterfly\.[\w.\[\]]+\$_\w+_/\w+").match(end)),
    ("others", "others",
     "launch and capture at any other register",
     lambda start, end: pattern(rf"(?:{REGISTER})/\w+").match(start) and pattern(rf"(?:{REGISTER})/\w+").match(end)),
]
NAMES = [name for name, _, _, _ in CLASSES]


class Unreadable(Exception):
    pass


def classify(start, end):
    for name, _, _, rule in CLASSES:
        if rule(start, end):
            return name
    raise Unreadable(f"the path from {start} to {end} falls in no class")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"cannot read '{text}' as a number in {where}") from None


PATH_FIELDS = ["side", "role", "group", "slack", "start", "end", "launch_clock", "capture_clock",
               "arrival", "required", "launch_latency", "capture_latency", "crpr", "margin"]
NUMBERS = ("slack", "arrival", "required", "launch_latency", "capture_latency", "crpr", "margin")


def read_run(path):
    run = {"file": str(path), "totals": {}, "paths": {"max": [], "min": []}, "fanin": {"max": [], "min": []}, "sram": []}
    current = None
    for count, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        where = f"{path} line {count}"
        words = line.split("\t")
        kind = words[0]
        if kind == "total" and len(words) == 4 and words[1] in ("max", "min"):
            run["totals"][words[1]] = (number(words[2], where), number(words[3], where))
        elif kind == "path" and len(words) == 1 + len(PATH_FIELDS) and words[1] in ("max", "min"):
            current = dict(zip(PATH_FIELDS, words[1:]))
            for field in NUMBERS:
                if field == "launch_latency" and current[field] == "-":
                    current[field] = None
                    continue
                current[field] = number(current[field], where)
            current["points"] = []
            run["paths"][current["side"]].append(current)
        elif kind == "point" and len(words) == 5 and current is not None:
            current["points"].append((words[1], words[2], number(words[3], where), words[4]))
        elif kind == "fanin" and len(words) == 6 and words[1] in ("max", "min"):
            run["fanin"][words[1]].append({"role": words[2], "slack": number(words[3], where), "start": words[4], "end": words[5]})
        elif kind == "sram" and len(words) == 4:
            hold = words[3] if words[3] == "tied" else number(words[3], where)
            run["sram"].append({"instance": words[1], "pin": words[2], "hold": hold})
        else:
            raise Unreadable(f"cannot read {where}: {line[:120]}")
    for side in ("max", "min"):
        if side not in run["totals"]:
            raise Unreadable(f"{path} has no total for {side}")
        if not run["paths"][side]:
            raise Unreadable(f"{path} has no {side} path")
        worst = min(run["paths"][side], key=lambda entry: entry["slack"])
        for entry in run["paths"][side]:
            if (entry["slack"] < 0 or entry is worst) and not entry["points"]:
                raise Unreadable(f"{path}: the path to {entry['end']} has no points")
    if not run["sram"]:
        raise Unreadable(f"{path} has no SRAM pins")
    return run


def endpoints(run, side):
    """The worst path at each endpoint, with its class."""
    worst = {}
    for entry in run["paths"][side]:
        if entry["end"] not in worst or entry["slack"] < worst[entry["end"]]["slack"]:
            worst[entry["end"]] = entry
    for entry in worst.values():
        entry["class"] = classify(entry["start"], entry["end"])
    return sorted(worst.values(), key=lambda entry: entry["slack"])


def check_totals(run, side, ends):
    worst, total = run["totals"][side]
    ours = sum(entry["slack"] for entry in ends if entry["slack"] < 0)
    if abs(ours - total) > 1e-4:
        raise Unreadable(f"{run['file']}: the failing endpoints sum to {ours:.6f} ns, the timer's total is {total:.6f} ns")
    timed = min(entry["slack"] for entry in run["paths"][side])
    if abs(timed - worst) > 1e-5:
        raise Unreadable(f"{run['file']}: the worst path read has {timed:.6f} ns, the timer's worst slack is {worst:.6f} ns")


def class_rows(corner, side, ends):
    rows = []
    for name in NAMES:
        members = [entry for entry in ends if entry["class"] == name]
        failing = [entry["slack"] for entry in members if entry["slack"] < 0]
        worst = min((entry["slack"] for entry in members), default=None)
        rows.append((corner, "setup" if side == "max" else "hold", name, len(members), len(failing), worst, sum(failing)))
    return rows


def slack_text(value):
    return "" if value is None else f"{value:+.3f}"


# The worst slack left at the failing endpoints when every path of one class is taken to pass: the
# slack of the worst path from a startpoint of any other class.
def without_class(run, side, ends):
    ends = [entry for entry in ends if entry["slack"] < 0]
    behind = {}
    for entry in run["fanin"][side]:
        behind.setdefault(entry["end"], []).append((entry["slack"], classify(entry["start"], entry["end"])))
    for entry in ends:
        if entry["end"] not in behind:
            raise Unreadable(f"{run['file']}: no startpoint paths behind the failing endpoint {entry['end']}")
    rows = []
    for name in NAMES:
        touched = [entry for entry in ends if entry["class"] == name]
        if not touched:
            continue
        left = []
        for entry in ends:
            others = [slack for slack, kind in behind[entry["end"]] if kind != name]
            left.append(min(others) if others else None)
        failing = [slack for slack in left if slack is not None and slack < 0]
        rows.append((name, len(touched), min(failing, default=None), len(failing), sum(failing)))
    classes_behind = {}
    for entry in ends:
        for slack, kind in behind[entry["end"]]:
            if slack < 0:
                classes_behind.setdefault(kind, set()).add(entry["end"])
    return rows, classes_behind


def register_name(pin):
    name = re.sub(r"\$_\w+_/\w+$", "", pin)
    return re.sub(r"\[\d+\]", "[*]", name)


# Registers that start a failing path at some failing endpoint, the worst first.
def startpoint_lines(run, side, limit=15):
    registers = {}
    for entry in run["fanin"][side]:
        if entry["slack"] >= 0:
            continue
        name = register_name(entry["start"])
        slot = registers.setdefault(name, {"ends": set(), "worst": entry["slack"],
                                           "class": classify(entry["start"], entry["end"])})
        slot["ends"].add(entry["end"])
        slot["worst"] = min(slot["worst"], entry["slack"])
    ranked = sorted(registers.items(), key=lambda item: item[1]["worst"])
    lines = [f"  {'worst':>7} {'endpoints':>9}  {'class':<12} register"]
    for name, slot in ranked[:limit]:
        lines.append(f"  {slot['worst']:+7.3f} {len(slot['ends']):>9}  {slot['class']:<12} {name}")
    if len(ranked) > limit:
        lines.append(f"  ... {len(ranked) - limit} more")
    return lines


def excerpt(entry, limit=12):
    launch = "-" if entry["launch_latency"] is None else f"{entry['launch_latency']:.3f} ns"
    lines = [f"{entry['slack']:+.3f} ns {entry['role']}, {entry['group']} group, {entry['start']} to {entry['end']}",
             f"    clock at launch {launch}, at capture {entry['capture_latency']:.3f} ns, "
             f"pessimism removed {entry['crpr']:.3f} ns, library {entry['role']} {entry['margin']:.3f} ns"]
    points = entry["points"]
    drivers = [points[index] for index in range(0, len(points) - 1, 2)] + [points[-1]]
    rows = []
    previous = None
    for pin, edge, arrival, cell in drivers:
        delay = "" if previous is None else f"{arrival - previous:6.3f}"
        rows.append(f"    {arrival:7.3f} {delay:>6} {edge} {pin} ({cell})")
        previous = arrival
    if len(rows) > limit:
        head, tail = rows[:limit // 2], rows[-(limit // 2):]
        skipped = drivers[limit // 2:len(drivers) - limit // 2]
        span = drivers[len(drivers) - limit // 2 - 1][2] - drivers[limit // 2 - 1][2]
        rows = head + [f"    ... {len(skipped)} cells, {span:.3f} ns ..."] + tail
    lines += rows
    lines.append(f"    {entry['required']:7.3f} required")
    return lines


def pin_group(pin):
    port, _, rest = pin.rpartition("/")[2].partition("_")
    return port, re.sub(r"\[\d+\]$", "", rest)


def sram_table(run):
    groups = {}
    for entry in run["sram"]:
        macro = entry["instance"].split(".")[0]
        port, group = pin_group(entry["pin"])
        key = (macro, port, group)
        slot = groups.setdefault(key, {"pins": 0, "hold": None, "worst_pin": None, "tied": 0})
        slot["pins"] += 1
        if entry["hold"] == "tied":
            slot["tied"] += 1
        elif slot["hold"] is None or entry["hold"] < slot["hold"]:
            slot["hold"] = entry["hold"]
            slot["worst_pin"] = entry["pin"].rpartition("/")[2]
    return groups


SRAM_COLUMNS = ["ADDR", "DIN", "MEN", "WEN", "REN"]


def sram_lines(run):
    groups = sram_table(run)
    lines = [f"{'macro':<8} {'port':<5}" + "".join(f"{column:>9}" for column in SRAM_COLUMNS) + "   worst pin"]
    for macro, port in sorted({(macro, port) for macro, port, _ in groups}):
        cells = []
        worst = None
        for column in SRAM_COLUMNS:
            slot = groups.get((macro, port, column))
            if slot is None or slot["hold"] is None:
                cells.append(f"{'-':>9}")
                continue
            cells.append(f"{slot['hold']:>+9.3f}")
            if worst is None or slot["hold"] < worst[0]:
                worst = (slot["hold"], slot["worst_pin"])
        lines.append(f"{macro:<8} {port:<5}" + "".join(cells) + (f"   {worst[1]}" if worst else ""))
    tied = sorted({f"{port}_{group}" for (_, port, group), slot in groups.items() if slot["tied"] == slot["pins"]})
    timed_other = sorted({group for (_, _, group), slot in groups.items()
                          if group not in SRAM_COLUMNS and slot["hold"] is not None})
    if timed_other:
        raise Unreadable(f"SRAM pin groups with a hold check but no column: {', '.join(timed_other)}")
    lines.append(f"held by constants, no check: {', '.join(tied)}")
    return lines


def report(arguments):
    corners = [("slow", arguments.slow), ("fast", arguments.fast)]
    corners = [(corner, path) for corner, path in corners if path]
    runs = {corner: read_run(path) for corner, path in corners}
    out = []

    # the same setup at 8.51 ns against the release run's figures
    references = {corner: read_run(path) for corner, path in
                  (("slow", arguments.reference_slow), ("fast", arguments.reference_fast)) if path}
    if references:
        out.append("release setup at 8.51 ns against the release run")
        failed = []
        for item in arguments.expect:
            key, _, value = item.partition("=")
            check, _, corner = key.partition("_")
            if check not in ("setup", "hold") or corner not in references:
                raise Unreadable(f"no run for the expected figure {item}")
            measured = references[corner]["totals"]["max" if check == "setup" else "min"][0]
            inside = abs(measured - float(value)) <= arguments.tolerance
            out.append(f"  {check} {corner}: {measured:+.4f} ns against {float(value):+.3f} ns, "
                       f"{'within' if inside else 'outside'} {arguments.tolerance * 1000:.0f} ps")
            if not inside:
                failed.append(key)
        out.append("")
        if "slow" in references:
            top = min(references["slow"]["paths"]["max"], key=lambda entry: entry["slack"])
            out.append("worst setup path at 8.51 ns, slow")
            out += excerpt(top, limit=60)
            out.append("")
        if failed:
            print("\n".join(out))
            raise Unreadable(f"the timing at 8.51 ns differs from the release run in {', '.join(failed)}")

    rows = []
    ends = {}
    for corner, run in runs.items():
        for side in ("max", "min"):
            ends[corner, side] = endpoints(run, side)
            check_totals(run, side, ends[corner, side])
            rows += class_rows(corner, side, ends[corner, side])

    out.append(f"setup and hold by class at {arguments.period} ns (timed and failing endpoints, worst slack, total negative slack)")
    out.append(f"{'class':<12} {'corner':<6} {'check':<6} {'timed':>6} {'failing':>8} {'worst':>8} {'total':>8}")
    for corner, check, name, timed, count, worst, total in rows:
        out.append(f"{name:<12} {corner:<6} {check:<6} {timed:>6} {count:>8} {slack_text(worst) or '-':>8} {total:>8.3f}")
    out.append("")

    for corner, run in runs.items():
        for side in ("max", "min"):
            if not any(entry["slack"] < 0 for entry in ends[corner, side]):
                continue
            check = "setup" if side == "max" else "hold"
            left, behind = without_class(run, side, ends[corner, side])
            out.append(f"{check} at {corner}: failing endpoints that also fail on a path of each class")
            for name in NAMES:
                if name in behind:
                    out.append(f"  {name:<12} {len(behind[name]):>5}")
            out.append(f"{check} at {corner}: slack left at the failing endpoints with every path of one class passing")
            out.append(f"  {'class':<12} {'endpoints':>9} {'worst left':>10} {'failing':>8} {'total':>8}")
            for name, touched, worst, failing, total in left:
                out.append(f"  {name:<12} {touched:>9} {slack_text(worst) or 'none':>10} {failing:>8} {total:>8.3f}")
            out.append(f"{check} at {corner}: registers that start a failing path")
            out += startpoint_lines(run, side)
            out.append("")

    for corner, run in runs.items():
        for side in ("max", "min"):
            check = "setup" if side == "max" else "hold"
            for name in NAMES:
                members = [entry for entry in ends[corner, side] if entry["class"] == name and entry["slack"] < 0]
                if not members:
                    continue
                out.append(f"{check} at {corner}, {name}: the worst of {len(members)}")
                for entry in members[:3]:
                    out += excerpt(entry)
                out.append("")

    # the three worst endpoints of every class, passing ones included
    for corner in runs:
        for side in ("max", "min"):
            check = "setup" if side == "max" else "hold"
            out.append(f"{check} at {corner}: the three worst endpoints of each class")
            for name in NAMES:
                members = [entry for entry in ends[corner, side] if entry["class"] == name][:3]
                for entry in members:
                    out.append(f"  {name:<12} {entry['slack']:+.3f}  {entry['start']} to {entry['end']}")
            out.append("")

    for corner, run in runs.items():
        out.append(f"SRAM input hold slack at {corner}, worst per macro and pin group (ns)")
        out += sram_lines(run)
        out.append("")

    out.append("classes")
    for name, title, rule, _ in CLASSES:
        out.append(f"  {name:<12} {title}: {rule}")
    print("\n".join(out))

    if arguments.table:
        with open(arguments.table, "w") as table:
            table.write("# generated by scripts/timing_classes.py\n")
            table.write("corner\tcheck\tclass\ttimed\tfailing\tworst_ns\ttotal_ns\n")
            for corner, check, name, timed, count, worst, total in rows:
                table.write(f"{corner}\t{check}\t{name}\t{timed}\t{count}\t{'' if worst is None else f'{worst:.6f}'}\t{total:.6f}\n")


def compare(arguments):
    tables = []
    for item in arguments.tables:
        label, _, path = item.partition("=")
        values = {}
        for count, line in enumerate(Path(path).read_text().splitlines(), 1):
            if line.startswith("#") or line.startswith("corner\t"):
                continue
            words = line.split("\t")
            if len(words) != 7 or words[2] not in NAMES:
                raise Unreadable(f"cannot read {path} line {count}: {line}")
            values[words[0], words[1], words[2]] = (int(words[4]), float(words[5]) if words[5] else None, float(words[6]))
        tables.append((label, values))
    keys = list(tables[0][1])
    for label, values in tables:
        if list(values) != keys:
            raise Unreadable(f"the table of {label} has other rows than that of {tables[0][0]}")
    header = f"{'class':<12} {'corner':<6} {'check':<6}" + "".join(f" {label:>24}" for label, _ in tables)
    print(header)
    print(f"{'':<26}" + "".join(f" {'count  worst   total':>24}" for _ in tables))
    for corner, check, name in keys:
        if all(values[corner, check, name][1] is None for _, values in tables):
            continue
        cells = []
        for _, values in tables:
            count, worst, total = values[corner, check, name]
            cells.append(f" {count:>6} {slack_text(worst) or '-':>7} {total:>8.3f}")
        print(f"{name:<12} {corner:<6} {check:<6}" + "".join(cells))


def main():
    parser = argparse.ArgumentParser(description="classes of the failing endpoints of a timing run")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("report")
    run.add_argument("--period", required=True)
    run.add_argument("--slow")
    run.add_argument("--fast")
    run.add_argument("--reference-slow")
    run.add_argument("--reference-fast")
    run.add_argument("--expect", nargs="*", default=[])
    run.add_argument("--tolerance", type=float, default=0.005)
    run.add_argument("--table")
    table = commands.add_parser("compare")
    table.add_argument("tables", nargs="+", help="LABEL=classes.tsv")
    arguments = parser.parse_args()
    try:
        if arguments.command == "report":
            if not (arguments.slow or arguments.fast):
                raise Unreadable("no run given")
            report(arguments)
        else:
            compare(arguments)
    except (Unreadable, OSError) as fault:
        print(f"timing classes: FAIL, {fault}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
