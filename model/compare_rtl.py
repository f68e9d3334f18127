#!/usr/bin/env python3
"""Runs the testbench against the model at COEF_WIDTH 14, 16 and 18.

    python3 model/compare_rtl.py [--width W ...] [--runs NAME,...] [--jobs N]

For every width the cases are generated into build/model_compare/wW, and a
copy of the testbench whose design instance sets COEF_WIDTH is built there,
so that the testbench itself never overrides a parameter. Every run must end
in BENCH PASS. Run from the project root.
"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
SRAM_MODELS = ["RM_IHPSG13_1P_512x32_c2_bm_bist.v", "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
               "RM_IHPSG13_2P_512x32_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
RUNS = "workload,quarter,regs,resets,sweeps,arm,kernel,stall,fullscale,queue,clips"


def bench_copy(width, folder):
    text = open(os.path.join(ROOT, "tb", "rbw_filter_tb.sv")).read()
    instance = re.compile(r"^(\s*)rbw_filter dut \(", re.M)
    if len(instance.findall(text)) != 1:
        raise SystemExit("compare: the testbench must instantiate rbw_filter once, as dut")
    path = os.path.join(folder, "rbw_filter_tb.sv")
    with open(path, "w") as handle:
        handle.write(instance.sub(rf"\1rbw_filter #(.COEF_WIDTH({width})) dut (", text))
    return path


def build(width, folder, jobs):
    rtl = sorted(os.path.join(ROOT, "rtl", name) for name in os.listdir(os.path.join(ROOT, "rtl"))
                 if name.endswith(".sv"))
    models = sorted(os.path.join(ROOT, "tb", "models", name) for name in os.listdir(os.path.join(ROOT, "tb", "models"))
                    if name.endswith(".sv"))
    sources = [bench_copy(width, folder), *rtl, *models, *(os.path.join(SRAM, name) for name in SRAM_MODELS)]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", f"-j", str(jobs), "-DFUNCTIONAL",
               "--top-module", "rbw_filter_tb", "--Mdir", os.path.join(folder, "obj"), "-o", "bench", *sources]
    with open(os.path.join(folder, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            raise SystemExit(f"compare: the build at COEF_WIDTH {width} failed, see {folder}/build.log")
    return os.path.join(folder, "obj", "bench")


def verdict(output):
    lines = [line for line in output.splitlines()
             if line.strip() and not line.startswith(("- ", "FIGURE "))]
    if any("BENCH FAIL" in line for line in lines):
        return next(line for line in lines if "BENCH FAIL" in line)
    return "BENCH PASS" if lines and lines[-1] == "BENCH PASS" else f"no verdict ({lines[-1] if lines else 'no output'})"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--width", type=int, nargs="*", default=[14, 16, 18])
    parser.add_argument("--runs", default=RUNS)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    failures = 0
    for width in args.width:
        folder = os.path.join(ROOT, "build", "model_compare", f"w{width}")
        os.makedirs(folder, exist_ok=True)
        cases = os.path.relpath(folder, ROOT)
        generate = [sys.executable, os.path.join(ROOT, "model", "gen_cases.py"), "--width", str(width),
                    "--out", cases, "--runs", args.runs]
        if subprocess.run(generate, cwd=ROOT, stdout=subprocess.DEVNULL).returncode:
            raise SystemExit(f"compare: the cases at COEF_WIDTH {width} could not be generated")
        program = build(width, folder, args.jobs)
        for name in args.runs.split(","):
            result = subprocess.run([program, f"+test={name}", f"+cases={cases}", "+period_ns=8.51"],
                                    cwd=ROOT, capture_output=True, text=True, timeout=600)
            with open(os.path.join(folder, f"{name}.log"), "w") as log:
                log.write(result.stdout + result.stderr)
            text = verdict(result.stdout + result.stderr)
            print(f"COEF_WIDTH {width} {name}: {text}")
            failures += text != "BENCH PASS"

    print("model against RTL " + ("FAIL" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
