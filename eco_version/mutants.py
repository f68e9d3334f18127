#!/usr/bin/env python3
"""Hand mutants of the VERSION register of release 1.2, each run through the bench.

Each mutant changes one piece of text in a copy of the patched reg_file.sv, and
the project's bench rule runs it in place of reg_file.sv. A mutant is caught
when a run ends in BENCH FAIL or hangs. A survivor fails the script unless
EQUIVALENT lists it with its reason.
"""

import argparse
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ADDRESS = "localparam logic [11:0] ADDRESS_VERSION = 12'h003;"
VALUE = "localparam logic [31:0] VERSION = 32'h0000_0102;"
ITEM = "ADDRESS_VERSION: read_value = VERSION;"
KERNEL = "assign kernel_access = bus_address[11:9] == 3'b001;"

WRITES = {
    "ctrl": "ADDRESS_CTRL",
    "status": "ADDRESS_STATUS",
    "idle_timeout": "ADDRESS_IDLE_TIMEOUT",
    "phase": "ADDRESS_PHASE",
    "frequency": "ADDRESS_FREQ",
    "rate": "ADDRESS_RATE",
}

# an extra case label that is never taken
EQUIVALENT = {
    "alias_bit0": "0x002 is IDLE_TIMEOUT's address, whose case item comes first",
    "alias_bit1": "0x001 is STATUS's address, whose case item comes first",
    "alias_bit9": "0x203 lies in the kernel window, whose reads return the kernel bank's word and never the case value",
}


def mutants():
    found = []

    # address bits
    for bit in range(12):
        found.append((f"address_bit{bit}", ADDRESS, ADDRESS.replace("12'h003", f"12'h{0x003 ^ (1 << bit):03x}")))

    # value bits, the two ones cleared and some zeros set
    for bit in (1, 8, 0, 2, 7, 9, 15, 16, 31):
        value = 0x102 ^ (1 << bit)
        text = f"32'h{value >> 16:04x}_{value & 0xFFFF:04x}"
        found.append((f"value_bit{bit}", VALUE, VALUE.replace("32'h0000_0102", text)))
    found.append(("value_swapped", VALUE, VALUE.replace("32'h0000_0102", "32'h0000_0201")))

    # case item
    found.append(("item_removed", ITEM, ""))
    found.append(("item_zero", ITEM, "ADDRESS_VERSION: read_value = 32'd0;"))
    found.append(("item_idle_timeout", ITEM, "ADDRESS_VERSION: read_value = {16'd0, idle_timeout};"))

    # a decode that ignores one address bit, so that a neighbour reads VERSION too
    for bit in range(12):
        found.append((f"alias_bit{bit}", ITEM, f"ADDRESS_VERSION ^ 12'h{1 << bit:03x}, {ITEM}"))

    # a VERSION write that reaches a register or the kernel
    for name, constant in WRITES.items():
        line = f"assign write_{name} = register_write & (bus_address == {constant});"
        wider = f"assign write_{name} = register_write & ((bus_address == {constant}) | (bus_address == 12'h003));"
        found.append((f"write_to_{name}", line, wider))
    found.append(("write_to_kernel", KERNEL,
                  "assign kernel_access = (bus_address[11:9] == 3'b001) | ((bus_address == 12'h003) & bus_write);"))
    return found


def verdicts(folder, runs):
    """Per run: pass, fail (with the line) or None when the run gave no verdict."""
    result = {}
    for run in runs:
        path = os.path.join(folder, f"{run}.log")
        lines = open(path).read().splitlines() if os.path.exists(path) else []
        failed = [line for line in lines if line.startswith("BENCH FAIL")]
        if failed:
            result[run] = ("fail", failed[0])
        elif lines and lines[-1] == "BENCH PASS":
            result[run] = ("pass", "")
        else:
            result[run] = (None, lines[-1] if lines else "no log")
    return result


def bench(args, name, text):
    folder = os.path.join(args.out, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    source = os.path.join(folder, "reg_file.sv")
    with open(source, "w") as handle:
        handle.write(text)
    original = os.path.join(args.rtl, "reg_file.sv")
    files = [source if os.path.abspath(f) == os.path.abspath(original) else f for f in args.files.split()]
    if source not in files:
        raise SystemExit(f"mutants: {original} is not among the bench files")
    environment = {k: v for k, v in os.environ.items() if k not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    command = [args.make, "--no-print-directory", "bench", f"BENCH_DIR={folder}", f"BENCH_RUNS={' '.join(args.runs)}",
               f"BENCH_FILES={' '.join(files)}", f"BENCH_PLUSARGS=+cases={args.cases}"]
    try:
        subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, env=environment,
                       timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return {run: ("hang", f"no end within {args.timeout} s") for run in args.runs}
    return verdicts(folder, args.runs)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--rtl", required=True, help="folder of the patched RTL")
    parser.add_argument("--cases", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--runs", default="regs kernel")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--make", default="make")
    parser.add_argument("--files", required=True, help="the bench files, reg_file.sv of --rtl among them")
    args = parser.parse_args()
    args.runs = args.runs.split()
    if not 1 <= args.jobs <= 4:
        raise SystemExit("mutants: at most four runs at once")

    original = open(os.path.join(args.rtl, "reg_file.sv")).read()
    changed = {}
    for name, old, new in mutants():
        if original.count(old) != 1:
            raise SystemExit(f"mutants: {name} finds its text {original.count(old)} times in reg_file.sv")
        changed[name] = original.replace(old, new)
    unknown = EQUIVALENT.keys() - changed.keys()
    if unknown:
        raise SystemExit(f"mutants: listed but not drawn: {', '.join(sorted(unknown))}")

    # the unchanged copy must pass, or nothing below means anything
    reference = bench(args, "original", original)
    if any(verdict != "pass" for verdict, _ in reference.values()):
        for run, (verdict, line) in reference.items():
            print(f"original {run}: {verdict} {line}")
        raise SystemExit("mutants: the bench does not pass on the unchanged RTL")

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(zip(changed, pool.map(lambda name: bench(args, name, changed[name]), changed)))

    errors = []
    survivors = []
    caught = 0
    for name, result in results.items():
        failing = [(run, line) for run, (verdict, line) in result.items() if verdict in ("fail", "hang")]
        broken = [(run, line) for run, (verdict, line) in result.items() if verdict is None]
        if broken:
            errors.append(name)
            print(f"{name:24} no verdict: {broken[0][0]}: {broken[0][1]}")
        elif failing:
            caught += 1
            runs = ",".join(run for run, _ in failing)
            print(f"{name:24} caught by {runs}: {failing[0][1]}")
            if name in EQUIVALENT:
                errors.append(name)
                print(f"{name:24} is listed as a survivor but was caught")
        else:
            survivors.append(name)
            reason = EQUIVALENT.get(name)
            print(f"{name:24} survived" + (f" ({reason})" if reason else ", not listed"))

    unlisted = [name for name in survivors if name not in EQUIVALENT]
    print(f"mutants: {len(results)} drawn, {caught} caught, {len(survivors)} survived "
          f"({len(survivors) - len(unlisted)} listed), {len(errors)} without a verdict or listed wrongly")
    if unlisted or errors:
        sys.exit(1)


if __name__ == "__main__":
    main()
