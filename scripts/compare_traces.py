import argparse
import concurrent.futures
import gzip
import hashlib
import os
import re
import shlex
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--runs", nargs="+", required=True)
parser.add_argument("--files", nargs="+", required=True)
parser.add_argument("--cases", default="tests/cases")
parser.add_argument("--period-ns", default="8.51")
parser.add_argument("--work", required=True)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--netlist", action="store_true")
target = parser.add_mutually_exclusive_group(required=True)
target.add_argument("--reference")
target.add_argument("--write")
parser.add_argument("--release", default="")
parser.add_argument("--all-runs", nargs="*", default=[],
                    help="every run of the reference; with --write for fewer, the others keep their files and rows")
parser.add_argument("--sources", nargs="*", default=[])
parser.add_argument("--listed-miss", action="append", default=[], metavar="RUN=TEXT",
                    help="a run whose bench fails only with a BENCH FAIL line that holds TEXT, which is still compared")
arguments = parser.parse_args()

listed_misses = {}
for entry in arguments.listed_miss:
    run, _, text = entry.partition("=")
    if run not in arguments.runs or not text:
        sys.exit(f"traces: --listed-miss {entry} names no run of this comparison or no text")
    listed_misses[run] = text

if "SIMULATE" not in os.environ:
    sys.exit("traces: SIMULATE must give the simulator's command with {top}, {files} and {arguments}")
if arguments.write and not arguments.release:
    sys.exit("traces: --write needs --release to name the sources in the header")
simulate = os.environ["SIMULATE"]
os.makedirs(arguments.work, exist_ok=True)

VERSION_ADDRESS = "000000000011"
VERSION_REFERENCE = format(0x00000104, "032b")
VERSION_CURRENT = format(0x00000104, "032b")
RULE = (f"the one allowed difference: reg_rdata reads 0x{int(VERSION_CURRENT, 2):08x} where the reference reads "
        f"0x{int(VERSION_REFERENCE, 2):08x}, "
        "in the cfg_clk cycles from a read of address 0x003 returning (reg_ack rises while reg_req is high, "
        "reg_we low and reg_addr 0x003, in both traces) until the next read returns")
if VERSION_REFERENCE == VERSION_CURRENT:
    RULE = (f"no difference is allowed: the reference reads VERSION as 0x{int(VERSION_CURRENT, 2):08x}, "
            "as this release does")
SCAN_RULE = ("scan_out is not compared on a netlist: in the functional mode it carries the last flop of each "
             "scan chain, which the layout chooses, while the RTL ties it low")


class TraceError(Exception):
    pass


# Values are kept as bit strings. The recorder writes a known value in hex and a partly unknown one in
# binary, one character a bit.
def canonical(text, width, where):
    if width > 1 and len(text) == width and re.fullmatch(r"[01xz]+", text):
        return text
    digits = (width + 3) // 4
    if width == 1 and re.fullmatch(r"[01xz]", text):
        return text
    if len(text) == digits and re.fullmatch(r"[0-9a-f]+", text) and int(text, 16) < 2 ** width:
        return format(int(text, 16), "0" + str(width) + "b")
    raise TraceError(f"{where}: value {text} does not fit {width} bits")


def shown(bits):
    if bits is None:
        return "not yet written"
    if re.fullmatch(r"[01]+", bits):
        return "0x" + format(int(bits, 2), "0" + str((len(bits) + 3) // 4) + "x")
    return "0b" + bits


def read_trace(path, run):
    opener = gzip.open if path.endswith(".gz") else open
    trace = {"ports": {}, "changes": {"clk": [], "cfg_clk": []}, "end": None}
    domains = {"c": "clk", "g": "cfg_clk"}
    try:
        with opener(path, "rt") as source:
            lines = source.read().splitlines()
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise TraceError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        words = line.split()
        if not words or line.startswith("#"):
            continue
        if trace["end"] is not None:
            raise TraceError(f"{where}: line after the end of the trace")
        if words[0] == "trace":
            if len(words) != 4 or words[2] != "run" or words[3] != run:
                raise TraceError(f"{where}: not a trace of run {run}")
        elif words[0] == "ports" and len(words) > 2 and words[1] in trace["changes"]:
            widths = {}
            for word in words[2:]:
                name, _, width = word.partition(":")
                if not width.isdigit():
                    raise TraceError(f"{where}: bad port {word}")
                widths[name] = int(width)
            if words[1] == "clk":
                widths["s_axis_idle"] = 64
            trace["ports"][words[1]] = widths
        elif words[0] in domains and len(words) > 2 and words[1].isdigit():
            domain = domains[words[0]]
            widths = trace["ports"].get(domain)
            if widths is None:
                raise TraceError(f"{where}: sample before the port list of {domain}")
            cycle = int(words[1])
            changes = trace["changes"][domain]
            if changes and cycle < changes[-1][0]:
                raise TraceError(f"{where}: cycle {cycle} goes back")
            values = {}
            for word in words[2:]:
                name, _, value = word.partition("=")
                if name not in widths:
                    raise TraceError(f"{where}: unknown port {name}")
                values[name] = canonical(value, widths[name], where)
            if changes and changes[-1][0] == cycle:
                changes[-1][1].update(values)
            else:
                changes.append((cycle, values))
        elif words[0] == "end" and len(words) == 10 and words[1] == "clk" and words[5] == "cfg_clk" \
                and all(word.isdigit() for word in words[2:5] + words[6:9]) and words[9].startswith("s_axis_idle="):
            idle = words[9].partition("=")[2]
            trace["end"] = {"clk": tuple(int(word) for word in words[2:5]),
                            "cfg_clk": tuple(int(word) for word in words[6:9]),
                            "idle": idle if idle == "-" else canonical(idle, 64, where)}
        else:
            raise TraceError(f"{where}: cannot parse '{line}'")
    if not any(line.strip() and not line.startswith("#") for line in lines):
        raise TraceError(f"{path}: empty")
    if trace["end"] is None:
        raise TraceError(f"{path}: no end line, the run was cut short")
    for domain, changes in trace["changes"].items():
        if domain not in trace["ports"]:
            raise TraceError(f"{path}: no port list of {domain}")
        cycles = trace["end"][domain][0]
        if cycles == 0 or not changes:
            raise TraceError(f"{path}: no {domain} samples")
        if changes[0][0] != 1 or set(changes[0][1]) != set(trace["ports"][domain]) - {"s_axis_idle"}:
            raise TraceError(f"{path}: the first {domain} sample is not cycle 1 with every port")
        if changes[-1][0] > cycles:
            raise TraceError(f"{path}: {domain} samples after the last cycle {cycles}")
    return trace


def cycle_time_us(trace, domain, cycle):
    count, first, last = trace["end"][domain]
    period = (last - first) / (count - 1) if count > 1 else 0.0
    return (first + (cycle - 1) * period) / 1e6


# Walks the cycles at which either trace changes. Between two such cycles every port holds its value,
# so each stretch is judged once and counted with its length.
def compare_domain(reference, current, domain):
    ports = reference["ports"][domain]
    skipped = {"scan_out"} if arguments.netlist and domain == "clk" else set()
    last = min(reference["end"][domain][0], current["end"][domain][0])
    events = sorted({cycle for cycle, _ in reference["changes"][domain] + current["changes"][domain] if cycle <= last})
    changes = {"reference": iter(reference["changes"][domain]), "current": iter(current["changes"][domain])}
    pending = {side: next(changes[side], None) for side in changes}
    state = {"reference": {}, "current": {}}
    owner = {"reference": None, "current": None}
    allowed = 0
    for index, cycle in enumerate(events):
        for side in state:
            acknowledge_before = state[side].get("reg_ack")
            while pending[side] is not None and pending[side][0] == cycle:
                state[side].update(pending[side][1])
                pending[side] = next(changes[side], None)
            values = state[side]
            if domain == "cfg_clk" and values.get("reg_ack") == "1" and acknowledge_before == "0" \
                    and values.get("reg_req") == "1" and values.get("reg_we") == "0":
                owner[side] = values.get("reg_addr")
        length = (events[index + 1] if index + 1 < len(events) else last + 1) - cycle
        version = False
        for port in ports:
            if port in skipped:
                continue
            before, after = state["reference"].get(port), state["current"].get(port)
            if before == after:
                continue
            if port == "reg_rdata" and before == VERSION_REFERENCE and after == VERSION_CURRENT \
                    and owner["reference"] == VERSION_ADDRESS and owner["current"] == VERSION_ADDRESS:
                version = True
                continue
            return allowed, (cycle, port, before, after)
        if version:
            allowed += length
    return allowed, None


def run_bench(run):
    trace_path = os.path.join(arguments.work, run + ".trace")
    log_path = os.path.join(arguments.work, run + ".log")
    if os.path.exists(trace_path):
        os.remove(trace_path)
    plusargs = f"+test={run} +period_ns={arguments.period_ns} +cases={arguments.cases} +trace_file={trace_path}"
    command = simulate.format(top="rbw_filter_tb", files=" ".join(arguments.files), arguments=plusargs)
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            log.write(f"cannot start the simulator: {error}\n")
            status = -1
    seconds = time.monotonic() - start
    with open(log_path, errors="replace") as log:
        lines = [line.strip() for line in log if line.strip()]
    passed = status == 0 and bool(lines) and lines[-1] == "BENCH PASS" and not any(
        line.startswith("BENCH FAIL") for line in lines)
    verdict = "pass" if passed else next((line for line in lines if line.startswith("BENCH FAIL")),
                                         f"no BENCH PASS, exit {status}")
    # a listed miss is the one expected failure line, as the run's last, with the simulator's normal end
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    missed = not passed and run in listed_misses and status == 0 and len(failures) == 1 \
        and lines[-1] == failures[0] and listed_misses[run] in failures[0]
    return {"passed": passed, "missed": missed, "verdict": verdict, "seconds": seconds, "trace": trace_path,
            "log": log_path}


def digest(paths):
    total = hashlib.sha256()
    for path in sorted(paths):
        with open(path, "rb") as source:
            total.update(os.path.basename(path).encode() + b"\0" + source.read())
    return total.hexdigest()[:16]


def read_index(path):
    try:
        with open(path) as listing:
            lines = listing.read().splitlines()
    except OSError as error:
        sys.exit(f"traces: cannot read {path} to keep the runs not written again: {error}")
    header = [line for line in lines if line.startswith("#")]
    rows = {}
    for line in lines[len(header):]:
        words = line.split()
        if not words or words[0] == "run":
            continue
        if len(words) != 4 or words[0] not in arguments.all_runs:
            sys.exit(f"traces: {path}: unreadable row: {line}")
        rows[words[0]] = line
    missing = [run for run in arguments.all_runs if run not in rows]
    if missing:
        sys.exit(f"traces: {path} has no row for {' '.join(missing)}")
    return header, rows


def write_reference(results):
    os.makedirs(arguments.write, exist_ok=True)
    header = [f"# generated by make traces-reference from the RTL, testbench and cases of {arguments.release}; "
              "do not edit",
              "# port traces of the testbench runs, sampled as scripts/port_trace.sv describes"]
    groups = {}
    for path in arguments.sources:
        groups.setdefault(os.path.basename(os.path.dirname(os.path.abspath(path))), []).append(path)
    for group in sorted(groups):
        count = len(groups[group])
        header.append(f"# sha256 of {group}/ ({count} file{'s' if count > 1 else ''}): {digest(groups[group])}")
    rows = {}
    index_path = os.path.join(arguments.write, "index.txt")
    index = header
    if set(results) != set(arguments.all_runs or results):
        # the other runs keep their files, rows and the header of their sources
        index, rows = read_index(index_path)
        written = " ".join(results)
        index = [line for line in index if not line.startswith((f"# {written} written again", f"# {written}: "))]
        index = index + [f"# {written} written again from {arguments.release}"] + [
            line.replace("# sha256", f"# {written}: sha256", 1) for line in header[2:]]
    index = index + ["", f"{'run':10} {'clk cycles':>10} {'cfg_clk cycles':>14}  sha256 of the file"]
    for run, result in results.items():
        with open(result["trace"]) as source:
            text = source.read()
        target_path = os.path.join(arguments.write, run + ".trace.gz")
        outcome = "bench pass" if result["passed"] else f"listed miss, {result['verdict']}"
        with open(target_path, "wb") as raw, gzip.GzipFile(filename="", mode="wb", fileobj=raw, mtime=0) as packed:
            packed.write(("\n".join(header) + f"\n# run {run}: {outcome}\n" + text).encode())
        with open(target_path, "rb") as packed:
            file_digest = hashlib.sha256(packed.read()).hexdigest()[:16]
        end = result["parsed"]["end"]
        rows[run] = f"{run:10} {end['clk'][0]:>10} {end['cfg_clk'][0]:>14}  {file_digest}"
    index += [rows[run] for run in (arguments.all_runs or list(results))]
    with open(index_path, "w") as listing:
        listing.write("\n".join(index) + "\n")


with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    jobs = {run: pool.submit(run_bench, run) for run in arguments.runs}
    results = {run: job.result() for run, job in jobs.items()}

failures = []
for run, result in results.items():
    try:
        result["parsed"] = read_trace(result["trace"], run)
    except TraceError as error:
        result["parsed"] = None
        result["error"] = str(error)

if arguments.write:
    for run, result in results.items():
        status = result["verdict"] if result["passed"] else f"bench FAIL ({result['verdict']})"
        if result["missed"]:
            status = f"listed miss ({result['verdict']})"
        if result["parsed"] is None:
            status += f", {result['error']}"
        print(f"{run:10} {status}, {result['seconds']:.0f} s, log {result['log']}")
        if not (result["passed"] or result["missed"]) or result["parsed"] is None:
            failures.append(run)
    if failures:
        sys.exit(f"traces: no reference written, failed: {' '.join(failures)}")
    write_reference(results)
    print(f"traces: {len(results)} reference traces written to {arguments.write}")
    sys.exit(0)

print(f"traces: {RULE}")
if arguments.netlist:
    print(f"traces: {SCAN_RULE}")
print()
print(f"{'run':10} {'bench':6} {'seconds':>7} {'clk cycles':>10} {'cfg_clk cycles':>14} {'VERSION cycles':>14}  result")
notes = []
for run, result in results.items():
    bench = "pass" if result["passed"] else "miss" if result["missed"] else "FAIL"
    problems = []
    if result["missed"]:
        notes.append(f"  {run}: listed miss, {result['verdict']}, see {result['log']}")
    elif result["passed"] and run in listed_misses:
        problems.append("bench passes but the run is listed as a miss, so the list is out of date")
    elif not result["passed"]:
        problems.append(f"bench: {result['verdict']}, see {result['log']}")
    counts = {"clk": 0, "cfg_clk": 0}
    allowed = 0
    reference = None
    try:
        reference = read_trace(os.path.join(arguments.reference, run + ".trace.gz"), run)
    except TraceError as error:
        problems.append(f"reference: {error}")
    if result["parsed"] is None:
        problems.append(f"trace: {result['error']}")
    elif reference is not None:
        current = result["parsed"]
        for domain in ("clk", "cfg_clk"):
            if current["ports"][domain] != reference["ports"][domain]:
                problems.append(f"{domain}: the ports differ from the reference's")
                continue
            counts[domain] = min(current["end"][domain][0], reference["end"][domain][0])
            domain_allowed, difference = compare_domain(reference, current, domain)
            allowed += domain_allowed
            if difference:
                cycle, port, before, after = difference
                if port == "s_axis_idle":
                    port = "digest of s_axis_tdata and s_axis_tuser over the cycles with s_axis_tvalid low up to here"
                at = cycle_time_us(reference, domain, cycle)
                problems.append(f"first difference at {domain} cycle {cycle} ({at:.3f} us): "
                                f"{port} reference {shown(before)}, this run {shown(after)}")
            if current["end"][domain] != reference["end"][domain]:
                problems.append(f"{domain}: {current['end'][domain][0]} cycles from {current['end'][domain][1]} ps to "
                                f"{current['end'][domain][2]} ps, the reference {reference['end'][domain][0]} from "
                                f"{reference['end'][domain][1]} ps to {reference['end'][domain][2]} ps")
        ends = current["end"], reference["end"]
        if ends[0]["clk"] == ends[1]["clk"] and ends[0]["idle"] != ends[1]["idle"]:
            problems.append("the words on s_axis_tdata and s_axis_tuser after the last beat differ from the reference's")
    verdict = "equal" if not problems else "FAIL"
    if not problems and allowed:
        verdict = "equal but for VERSION reads"
    print(f"{run:10} {bench:6} {result['seconds']:7.0f} {counts['clk']:>10} {counts['cfg_clk']:>14} {allowed:>14}  "
          f"{verdict}")
    for problem in problems:
        notes.append(f"  {run}: {problem}")
    if problems:
        failures.append(run)
print()
for note in notes:
    print(note)
if failures:
    sys.exit(f"traces: FAIL in {len(failures)} of {len(results)} runs: {' '.join(failures)}")
missed = [run for run, result in results.items() if result["missed"]]
if missed:
    print(f"traces: all {len(results)} runs equal to the reference, bench passing in each but the listed "
          f"miss{'es' if len(missed) > 1 else ''} {' '.join(missed)}")
else:
    print(f"traces: all {len(results)} runs equal to the reference, bench passing in each")
