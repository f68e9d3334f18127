import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--layout", required=True)
parser.add_argument("--models", nargs="+", required=True)
parser.add_argument("--bench", required=True)
parser.add_argument("--cases", default="tests/cases")
parser.add_argument("--runs", nargs="+", default=["workload", "idle", "quarter"])
parser.add_argument("--limits", nargs="+", default=["idle=15", "quarter=40"])
parser.add_argument("--min-annotated", type=float, default=95.0)
parser.add_argument("--work", required=True)
parser.add_argument("--summary", required=True)
arguments = parser.parse_args()

simulate = os.environ["SIMULATE"]
dump = os.environ["DUMP"]
analyse = os.environ["ANALYSE"]
reference = arguments.runs[0]
os.makedirs(arguments.work, exist_ok=True)


def existing(stem, suffix):
    return os.path.exists(stem + suffix)


# The latest stage with a netlist and extracted parasitics, else the latest with a netlist, whose
# wires are then estimated from the placement.
numbered = [name[:-4] for name in os.listdir(arguments.layout) if re.fullmatch(r"\d+_\w+\.odb", name)]
stages = [os.path.join(arguments.layout, stem)
          for stem in ["final"] + sorted(numbered, key=lambda stem: int(stem.split("_")[0]), reverse=True)]
stage = None
for stem in stages:
    if existing(stem, ".odb") and existing(stem, ".v") and existing(stem, ".spef"):
        stage, spef = stem, stem + ".spef"
        break
if stage is None:
    for stem in stages:
        if existing(stem, ".odb") and existing(stem, ".v"):
            stage, spef = stem, ""
            break
if stage is None:
    sys.exit(f"power: no layout stage in {arguments.layout} has a database and a netlist")
wires = f"extracted parasitics {spef}" if spef else "parasitics estimated from the placement"
print(f"power: database {stage}.odb, {wires}, typical corner typ_1p20V_25C")
print(f"power: activity of the netlist {stage}.v in the testbench runs {', '.join(arguments.runs)}")


def figures(log):
    values = {}
    for line in log.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            values[words[1]] = float(words[2])
    return values


def time_step_ns(path):
    units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    with open(path, errors="replace") as dump_file:
        header = ""
        for line in dump_file:
            header += line
            if "$enddefinitions" in line or len(header) > 100000:
                break
    match = re.search(r"\$timescale\s+(\d+)\s*([munpf]?s)\s+\$end", header)
    if not match:
        raise RuntimeError(f"no time scale in {path}")
    return int(match.group(1)) * units[match.group(2)]


def case_window(run, log):
    period = re.search(r"clk ([0-9.]+) ns", log)
    if not period:
        raise RuntimeError(f"{run}: the bench printed no clock period")
    window = {}
    with open(os.path.join(arguments.cases, run + ".vec")) as cases:
        for line in cases:
            words = line.split()
            if len(words) == 3 and words[0] == "F":
                window[words[1]] = (int(words[2]) - 0.5) * float(period.group(1))
    if "traffic_start_ns" not in window or "traffic_end_ns" not in window:
        raise RuntimeError(f"{run}: no traffic window in the case file")
    return window


def last_time_ns(path, step):
    with open(path, "rb") as dump_file:
        dump_file.seek(max(0, os.path.getsize(path) - 1000000))
        times = re.findall(rb"^#(\d+)", dump_file.read(), re.M)
    if not times:
        raise RuntimeError(f"no time in {path}")
    return int(times[-1]) * step


# A passing run prints its traffic window. A failing one stops early without it, so the window is
# taken from the case file (in clk cycles) and cut at the end of the dump.
def traffic_window(run, log, activity, step):
    window = figures(log)
    span = "traffic window"
    if "traffic_start_ns" not in window or "traffic_end_ns" not in window:
        window = case_window(run, log)
        span = "traffic window of the case file"
    begin, end = window["traffic_start_ns"], window["traffic_end_ns"]
    last = last_time_ns(activity, step)
    if end > last:
        end = last
        span += f", cut at the end of the run ({last / 1000.0:.1f} us)"
    return begin, end, span


def measure(run):
    base = os.path.join(arguments.work, run)
    activity = base + ".vcd"
    for old in (activity, base + ".json", base + ".annotation"):
        if os.path.exists(old):
            os.remove(old)
    command = simulate.format(top="rbw_filter_tb", files=" ".join([stage + ".v"] + arguments.models + [arguments.bench]),
                              arguments=f"+test={run} " + dump.format(file=activity))
    with open(base + ".sim.log", "w") as log:
        status = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT).returncode
    with open(base + ".sim.log") as log:
        text = log.read()
    passed = status == 0 and "BENCH PASS" in text and "BENCH FAIL" not in text
    if not os.path.exists(activity):
        raise RuntimeError(f"{run}: the simulation wrote no activity, see {base}.sim.log")

    try:
        step = time_step_ns(activity)
        begin, end, span = traffic_window(run, text, activity, step)
        environment = dict(os.environ, DATABASE=stage + ".odb", SPEF=spef, ACTIVITY=activity, SCOPE="rbw_filter_tb/dut",
                           BEGIN=str(round(begin / step)), END=str(round(end / step)), OUTPUT=base)
        with open(base + ".power.log", "w") as log:
            status = subprocess.run(shlex.split(analyse) + ["scripts/power.tcl"], stdout=log,
                                    stderr=subprocess.STDOUT, env=environment).returncode
    finally:
        os.remove(activity)
    if status != 0:
        raise RuntimeError(f"{run}: power analysis failed, see {base}.power.log")

    with open(base + ".json") as report:
        groups = json.load(report)
    counts = {}
    with open(base + ".annotation") as report:
        for line in report:
            words = line.split()
            if len(words) == 2 and words[1].isdigit():
                counts[words[0]] = int(words[1])
    total = sum(counts.values())
    annotated = total - counts.get("unannotated", 0)
    return {
        "passed": passed,
        "span": span,
        "window_us": (end - begin) / 1000.0,
        "annotated": annotated,
        "pins": total,
        "cells_mw": 1000.0 * sum(groups[group]["total"] for group in ("Sequential", "Combinational", "Clock")),
        "groups_mw": [1000.0 * groups[group]["total"] for group in ("Sequential", "Combinational", "Clock")],
        "macros_mw": 1000.0 * groups["Macro"]["total"],
    }


with concurrent.futures.ThreadPoolExecutor(max_workers=len(arguments.runs)) as pool:
    jobs = {run: pool.submit(measure, run) for run in arguments.runs}
    results = {}
    for run, job in jobs.items():
        try:
            results[run] = job.result()
        except (RuntimeError, OSError, KeyError, ValueError, IndexError) as error:
            sys.exit(f"power: {error}")

failures = []
print()
print(f"{'run':10} {'bench':6} {'window us':>10} {'annotated pins':>16} {'cells mW':>9} "
      f"{'sequential':>11} {'combinational':>14} {'clock':>7} {'macros mW':>10}")
for run, result in results.items():
    share = 100.0 * result["annotated"] / result["pins"] if result["pins"] else 0.0
    print(f"{run:10} {'pass' if result['passed'] else 'FAIL':6} {result['window_us']:10.1f} "
          f"{result['annotated']:>7}/{result['pins']:<8} {result['cells_mw']:9.3f} "
          f"{result['groups_mw'][0]:11.3f} {result['groups_mw'][1]:14.3f} {result['groups_mw'][2]:7.3f} "
          f"{result['macros_mw']:10.3f}")
    if share < arguments.min_annotated:
        failures.append(f"{run}: activity on {share:.1f}% of the pins, under {arguments.min_annotated:g}%")
    if not result["passed"]:
        print(f"  note: the {run} run did not pass on the netlist; its activity is measured all the same")
    if result["span"] != "traffic window":
        print(f"  note: {run} measured over the {result['span']}")
print()

if results[reference]["cells_mw"] <= 0.0:
    sys.exit(f"power: no standard-cell power in the {reference} run")
ratios = {}
for limit in arguments.limits:
    run, percent = limit.split("=")
    ratios[run] = 100.0 * results[run]["cells_mw"] / results[reference]["cells_mw"]
    verdict = "over" if ratios[run] > float(percent) else "within"
    print(f"power: {run}/{reference} {ratios[run]:.1f}% of standard-cell power, {verdict} the limit of {percent}%")
    if ratios[run] > float(percent):
        failures.append(f"{run}/{reference} at {ratios[run]:.1f}%, over {percent}%")

os.makedirs(os.path.dirname(arguments.summary) or ".", exist_ok=True)
with open(arguments.summary, "w") as summary:
    summary.write(f"database {stage}.odb\n")
    summary.write(f"parasitics {'extracted' if spef else 'estimated'}\n")
    summary.write("corner typ_1p20V_25C\n")
    for run, result in results.items():
        summary.write(f"{run}_cells_mw {result['cells_mw']:.3f}\n")
    for run, result in results.items():
        summary.write(f"{run}_macros_mw {result['macros_mw']:.3f}\n")
    for run, result in results.items():
        summary.write(f"{run}_bench {'pass' if result['passed'] else 'fail'}\n")
    for run, ratio in ratios.items():
        summary.write(f"{run}_ratio_pct {ratio:.1f}\n")
print(f"power: figures in {arguments.summary}")

for failure in failures:
    print("FAIL power: " + failure)
if failures:
    sys.exit(1)
