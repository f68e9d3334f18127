import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys

CORNER = "typ_1p20V_25C"


class Failure(Exception):
    pass


def existing(stem, suffix):
    return os.path.exists(stem + suffix)


# The latest stage with a netlist and extracted parasitics, else the latest with a netlist, whose
# wires are then estimated from the placement.
def find_stage(layout):
    numbered = [name[:-4] for name in os.listdir(layout) if re.fullmatch(r"\d+_\w+\.odb", name)]
    stages = [os.path.join(layout, stem)
              for stem in ["final"] + sorted(numbered, key=lambda stem: int(stem.split("_")[0]), reverse=True)]
    for stem in stages:
        if existing(stem, ".odb") and existing(stem, ".v") and existing(stem, ".spef"):
            return stem, stem + ".spef"
    for stem in stages:
        if existing(stem, ".odb") and existing(stem, ".v"):
            return stem, ""
    raise Failure(f"no layout stage in {layout} has a database and a netlist")


def figures(log):
    values = {}
    for line in log.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            values[words[1]] = float(words[2])
    return values


def dump_header(path):
    header = []
    with open(path, errors="replace") as dump_file:
        for line in dump_file:
            header.append(line)
            if line.startswith("$enddefinitions"):
                return header
    raise Failure(f"{path} has no end of definitions")


def time_step_ns(header):
    units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    match = re.search(r"\$timescale\s+(\d+)\s*([munpf]?s)\s+\$end", "".join(header[:50]))
    if not match:
        raise Failure("the activity has no time scale")
    return int(match.group(1)) * units[match.group(2)]


def last_time(path):
    with open(path, "rb") as dump_file:
        dump_file.seek(max(0, os.path.getsize(path) - 1000000))
        times = re.findall(rb"^#(\d+)", dump_file.read(), re.M)
    if not times:
        raise Failure(f"no time stamp at the end of {path}")
    return int(times[-1])


def case_window(run, cases, period_ns):
    window = {}
    with open(os.path.join(cases, run + ".vec")) as case_file:
        for line in case_file:
            words = line.split()
            if len(words) == 3 and words[0] == "F":
                window[words[1]] = (int(words[2]) - 0.5) * period_ns
    return window


# The analysis takes the activity of the free-running clock network from the constrained clock, not from
# the dump, so the functional constraints are copied with clk at the period of the runs.
def grade_constraints(source, period_ns, work):
    with open(source) as constraints:
        text = constraints.read()
    text, found = re.subn(r"^(create_clock -name clk -period )[0-9.]+", rf"\g<1>{period_ns:.3f}", text, flags=re.M)
    if found != 1:
        raise Failure(f"{source} has no single create_clock of clk")
    path = os.path.join(work, "func.sdc")
    with open(path, "w") as constraints:
        constraints.write(text)
    return path


def simulate(run, stage, models, bench, cases, period_ns, work):
    base = os.path.join(work, run)
    activity = base + ".vcd"
    for old in (activity, base + ".json", base + ".annotation"):
        if os.path.exists(old):
            os.remove(old)
    command = os.environ["SIMULATE"].format(
        top="rbw_filter_tb", files=" ".join([stage + ".v"] + models + [bench]),
        arguments=f"+test={run} +cases={cases} +period_ns={period_ns:.3f} " + os.environ["DUMP"].format(file=activity))
    with open(base + ".sim.log", "w") as log:
        status = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT).returncode
    with open(base + ".sim.log") as log:
        text = log.read()
    return base, activity, status, text


# Every run must pass on the netlist at the clk period of its case set and print its traffic window,
# and the dump must hold all of it. The printed window must also be the case file's at that period.
def checked_window(run, status, text, cases, period_ns, activity):
    period = re.search(r"clk ([0-9.]+) ns", text)
    if period and abs(float(period.group(1)) - period_ns) > 0.0005:
        raise Failure(f"{run}: the run's clk period is {float(period.group(1)):.3f} ns, not {period_ns:.3f} ns")
    verdicts = [line for line in text.splitlines() if line.startswith(("BENCH PASS", "BENCH FAIL"))]
    if status != 0 or verdicts != ["BENCH PASS"]:
        shown = verdicts[-1] if verdicts else "no verdict"
        raise Failure(f"{run}: the run failed on the netlist (exit status {status}, {shown})")
    if not period:
        raise Failure(f"{run}: the run printed no clock period")
    window = figures(text)
    if "traffic_start_ns" not in window or "traffic_end_ns" not in window:
        raise Failure(f"{run}: the run printed no traffic window")
    begin, end = window["traffic_start_ns"], window["traffic_end_ns"]
    expected = case_window(run, cases, period_ns)
    if abs(expected.get("traffic_start_ns", -1.0) - begin) > 0.001 or abs(expected.get("traffic_end_ns", -1.0) - end) > 0.001:
        raise Failure(f"{run}: the printed window {begin:.3f} to {end:.3f} ns is not the case file's")
    if not 0.0 <= begin < end:
        raise Failure(f"{run}: empty traffic window {begin:.3f} to {end:.3f} ns")
    if not os.path.exists(activity):
        raise Failure(f"{run}: the simulation wrote no activity")
    header = dump_header(activity)
    step = time_step_ns(header)
    first, last = round(begin / step), round(end / step)
    if last_time(activity) < last:
        raise Failure(f"{run}: the activity ends at {last_time(activity) * step / 1000.0:.3f} us, "
                      f"inside the traffic window that ends at {end / 1000.0:.3f} us")
    return header, step, first, last


# Clock nets and clock-gate enables of the netlist, which must never be unknown in the window.
def clock_nets(netlist):
    with open(netlist) as netlist_file:
        text = netlist_file.read()
    names = set()
    for match in re.finditer(r"\.(CLK|GCLK|A_CLK|B_CLK|GATE)\(\s*(\\\S+|[^\s()]+)\s*\)", text):
        names.add(match.group(2).lstrip("\\"))
    if not names:
        raise Failure(f"no clock nets found in {netlist}")
    return names


# Nets of the design that are unknown (x or z) for more than half of the window, and clock nets that
# are unknown at all. A run whose gate enable is unknown can still pass, but every flop behind that
# gate then counts no activity.
def unknown_nets(activity, header, scope, first, last, watched):
    path = []
    nets = {}
    names = {}
    for line in header:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var" and "/".join(path) == scope:
            names[words[4].lstrip("\\")] = words[3]
            if words[1] == "wire":
                nets.setdefault(words[3], int(words[2]))
    if not nets:
        raise Failure(f"no nets of {scope} in {activity}")
    missing = sorted(name for name in watched if name not in names)
    if missing:
        raise Failure(f"{len(missing)} clock nets are not in the activity, {missing[0]} first")
    clock_codes = {names[name]: name for name in watched}
    unknown_since = {}
    unknown_time = dict.fromkeys(nets, 0)
    unknown_clocks = set()
    time = 0
    with open(activity, errors="replace") as dump_file:
        for line in dump_file:
            if line.startswith("$enddefinitions"):
                break
        for line in dump_file:
            first_character = line[:1]
            if first_character == "#":
                time = int(line[1:])
                if time >= last:
                    break
                continue
            if first_character in "01xzXZ":
                value, code = first_character, line[1:].strip()
            elif first_character == "b":
                bits, code = line[1:].split()
                value = "x" if re.search(r"[xzXZ]", bits) else "0"
            else:
                continue
            if code not in nets and code not in clock_codes:
                continue
            now = min(max(time, first), last)
            if value in "xzXZ":
                unknown_since.setdefault(code, now)
            elif code in unknown_since:
                since = unknown_since.pop(code)
                if code in unknown_time:
                    unknown_time[code] += now - since
                if now > since and code in clock_codes:
                    unknown_clocks.add(clock_codes[code])
    for code, since in unknown_since.items():
        if code in unknown_time:
            unknown_time[code] += last - min(max(since, first), last)
        if since < last and code in clock_codes:
            unknown_clocks.add(clock_codes[code])
    unknown = sum(1 for code in nets if 2 * unknown_time[code] > last - first)
    return unknown, len(nets), sorted(unknown_clocks)


def analyse(run, base, stage, spef, constraints, activity, scope, first, last, script):
    environment = dict(os.environ, DATABASE=stage + ".odb", SPEF=spef, SDC=constraints, ACTIVITY=activity, SCOPE=scope,
                       BEGIN=str(first), END=str(last), OUTPUT=base)
    with open(base + ".power.log", "w") as log:
        status = subprocess.run(shlex.split(os.environ["ANALYSE"]) + [script], stdout=log,
                                stderr=subprocess.STDOUT, env=environment).returncode
    if status != 0:
        raise Failure(f"{run}: power analysis failed, see {base}.power.log")


def measure(run, stage, spef, arguments):
    base, activity, status, text = simulate(run, stage, arguments.models, arguments.bench, arguments.cases,
                                            arguments.period_ns, arguments.work)
    try:
        header, step, first, last = checked_window(run, status, text, arguments.cases, arguments.period_ns, activity)
        unknown, nets, clocks = unknown_nets(activity, header, "rbw_filter_tb/dut", first, last, clock_nets(stage + ".v"))
        if clocks:
            raise Failure(f"{run}: {len(clocks)} clock nets or gate enables are unknown in the window, {clocks[0]} first")
        analyse(run, base, stage, spef, arguments.sdc, activity, "rbw_filter_tb/dut", first, last, "scripts/power.tcl")
    finally:
        if os.path.exists(activity):
            os.remove(activity)

    with open(base + ".json") as report:
        groups = json.load(report)
    counts = {}
    with open(base + ".annotation") as report:
        for line in report:
            words = line.split()
            if len(words) == 2 and words[1].isdigit():
                counts[words[0]] = int(words[1])
    if not counts:
        raise Failure(f"{run}: no annotation counts in {base}.annotation")
    total = sum(counts.values())
    return {
        "window_us": (last - first) * step / 1000.0,
        "annotated": total - counts.get("unannotated", 0),
        "pins": total,
        "unknown": unknown,
        "nets": nets,
        "cells_mw": 1000.0 * sum(groups[group]["total"] for group in ("Sequential", "Combinational", "Clock")),
        "groups_mw": [1000.0 * groups[group]["total"] for group in ("Sequential", "Combinational", "Clock")],
        "macros_mw": 1000.0 * groups["Macro"]["total"],
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--constraints", default="constraints/func.sdc")
    parser.add_argument("--runs", nargs="+", default=["workload", "idle", "quarter"])
    parser.add_argument("--limits", nargs="+", default=["idle=15", "quarter=40"])
    parser.add_argument("--min-annotated", type=float, default=95.0)
    parser.add_argument("--max-unknown", nargs="+", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()
    arguments.cases = os.path.abspath(arguments.cases)
    reference = arguments.runs[0]
    os.makedirs(arguments.work, exist_ok=True)

    # ratios in percent of the first run, and upper bounds in mW on a run's cells or macros
    ratio_limits, power_limits = {}, {}
    for limit in arguments.limits:
        name, value = limit.split("=")
        match = re.fullmatch(r"(\w+?)(_macros)?_mw", name)
        if match:
            if match.group(1) not in arguments.runs:
                sys.exit(f"power: the limit {limit} names no run")
            power_limits[(match.group(1), "macros_mw" if match.group(2) else "cells_mw")] = float(value)
        elif name in arguments.runs:
            ratio_limits[name] = float(value)
        else:
            sys.exit(f"power: the limit {limit} names no run")

    unknown_limits = {}
    for limit in arguments.max_unknown:
        run, percent = limit.split("=")
        if run not in arguments.runs:
            sys.exit(f"power: the unknown-net limit {limit} names no run")
        unknown_limits[run] = float(percent)

    try:
        stage, spef = find_stage(arguments.layout)
        arguments.sdc = grade_constraints(arguments.constraints, arguments.period_ns, arguments.work)
    except (Failure, OSError) as error:
        sys.exit(f"power: {error}")
    wires = f"extracted parasitics {spef}" if spef else "parasitics estimated from the placement"
    print(f"power: database {stage}.odb, {wires}, typical corner {CORNER}")
    print(f"power: activity of the netlist {stage}.v in the testbench runs {', '.join(arguments.runs)} "
          f"of {arguments.cases} with clk at {arguments.period_ns:.3f} ns")

    failures = []
    results = {}
    with concurrent.futures.ProcessPoolExecutor(max_workers=len(arguments.runs)) as pool:
        jobs = {run: pool.submit(measure, run, stage, spef, arguments) for run in arguments.runs}
        for run, job in jobs.items():
            try:
                results[run] = job.result()
            except (Failure, OSError, KeyError, ValueError, IndexError) as error:
                failures.append(str(error))

    if results:
        print()
        print(f"{'run':10} {'window us':>10} {'annotated pins':>16} {'unknown nets':>14} {'cells mW':>9} "
              f"{'sequential':>11} {'combinational':>14} {'clock':>7} {'macros mW':>10}")
    for run, result in results.items():
        print(f"{run:10} {result['window_us']:10.1f} {result['annotated']:>7}/{result['pins']:<8} "
              f"{result['unknown']:>5}/{result['nets']:<8} {result['cells_mw']:9.3f} "
              f"{result['groups_mw'][0]:11.3f} {result['groups_mw'][1]:14.3f} {result['groups_mw'][2]:7.3f} "
              f"{result['macros_mw']:10.3f}")
        share = 100.0 * result["annotated"] / result["pins"] if result["pins"] else 0.0
        if share < arguments.min_annotated:
            failures.append(f"{run}: activity on {share:.1f}% of the pins, under {arguments.min_annotated:g}%")
        unknown_share = 100.0 * result["unknown"] / result["nets"]
        if run in unknown_limits and unknown_share > unknown_limits[run]:
            failures.append(f"{run}: {unknown_share:.2f}% of the nets unknown over most of the window, "
                            f"over {unknown_limits[run]:g}%")
    print()

    ratios = {}
    if reference in results and results[reference]["cells_mw"] <= 0.0:
        failures.append(f"no standard-cell power in the {reference} run")
    elif reference in results:
        for run, percent in ratio_limits.items():
            if run not in results:
                continue
            ratios[run] = 100.0 * results[run]["cells_mw"] / results[reference]["cells_mw"]
            passed = ratios[run] <= percent
            print(f"power: {'pass' if passed else 'FAIL'} {run}/{reference} {ratios[run]:.1f}% of standard-cell power, "
                  f"limit {percent:g}%")
            if not passed:
                failures.append(f"{run}/{reference} at {ratios[run]:.1f}%, over {percent:g}%")
    for (run, figure), bound in power_limits.items():
        if run not in results:
            continue
        value = results[run][figure]
        kind = "macro" if figure == "macros_mw" else "standard-cell"
        passed = round(value, 3) <= bound
        print(f"power: {'pass' if passed else 'FAIL'} {run} {kind} power {value:.3f} mW, limit {bound:.3f} mW")
        if not passed:
            failures.append(f"{run} {kind} power {value:.3f} mW, over {bound:.3f} mW")

    os.makedirs(os.path.dirname(arguments.summary) or ".", exist_ok=True)
    with open(arguments.summary, "w") as summary:
        summary.write(f"database {stage}.odb\n")
        summary.write(f"parasitics {'extracted' if spef else 'estimated'}\n")
        summary.write(f"corner {CORNER}\n")
        summary.write(f"cases {arguments.cases}\n")
        summary.write(f"clk_period_ns {arguments.period_ns:.3f}\n")
        for run, result in results.items():
            summary.write(f"{run}_cells_mw {result['cells_mw']:.3f}\n")
        for run, result in results.items():
            summary.write(f"{run}_macros_mw {result['macros_mw']:.3f}\n")
        for run, result in results.items():
            summary.write(f"{run}_unknown_nets {result['unknown']}\n")
        for run, result in results.items():
            summary.write(f"{run}_unknown_nets_pct {100.0 * result['unknown'] / result['nets']:.2f}\n")
        for run, ratio in ratios.items():
            summary.write(f"{run}_ratio_pct {ratio:.1f}\n")
        summary.write(f"verdict {'fail' if failures else 'pass'}\n")
    print(f"power: figures in {arguments.summary}")

    for failure in failures:
        print("FAIL power: " + failure)
    if failures:
        sys.exit(1)
    print("power: every run passed on the netlist and was measured over its whole traffic window")


if __name__ == "__main__":
    main()
