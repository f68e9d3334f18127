#!/usr/bin/env python3
"""Design description and sign-off configuration that run the bench on another case set and clk period."""

import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--design", default="design.json")
parser.add_argument("--config", default="signoff/rbw_filter.toml")
parser.add_argument("--period", type=float, required=True, help="clk period in ns")
parser.add_argument("--cases", required=True, help="case folder")
parser.add_argument("--out", required=True, help="folder of the new description and configuration")
parser.add_argument("--without", default="", help="runs left out, with commas between them")
parser.add_argument("--extra-cases", help="case folder of the configuration's further benches")
arguments = parser.parse_args()

with open(arguments.design) as handle:
    design = json.load(handle)
clock = design["clocks"][0]
if clock["port"] != "clk":
    sys.exit(f"grade: the first clock is {clock['port']}, not clk")
clock["period_ns"] = arguments.period
clock["target_ns"] = arguments.period

# every run reads the other set in place of the one that it names
plusargs = []
for entry in design["bench"]["plusargs"]:
    words = entry.split()
    folders = [word for word in words if word.startswith("+cases=")]
    if len(folders) > 1 or len(words) - len(folders) != 1 or not words[0].startswith("+test="):
        sys.exit(f"grade: cannot read the bench run '{entry}'")
    plusargs.append(words[0])
if not plusargs:
    sys.exit("grade: the bench has no runs")
left_out = {f"+test={name}" for name in arguments.without.split(",") if name}
if left_out - set(plusargs):
    sys.exit(f"grade: no run {sorted(left_out - set(plusargs))} to leave out")
design["bench"]["plusargs"] = [f"{entry} +cases={arguments.cases}" for entry in plusargs if entry not in left_out]
if not os.path.isdir(arguments.cases):
    sys.exit(f"grade: no case folder {arguments.cases}")
design["bench"]["data"] = [arguments.cases]

os.makedirs(arguments.out, exist_ok=True)
design_path = os.path.join(arguments.out, "design.json")
with open(design_path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")

with open(arguments.config) as handle:
    config = handle.read()
config, count = re.subn(r'^design = ".*"$', f'design = "{design_path}"', config, flags=re.M)
if count != 1:
    sys.exit(f"grade: {arguments.config} names its design description {count} times, not once")

# the further benches read their runs from the other set's folder of further cases
extra = len(re.findall(r'^\[\[extra_bench\]\]$', config, flags=re.M))
if extra:
    if not arguments.extra_cases or not os.path.isdir(arguments.extra_cases):
        sys.exit(f"grade: {arguments.config} has further benches, and no case folder for them was given")
    config, count = re.subn(r'\+cases=[^\s"]+', f"+cases={arguments.extra_cases}", config)
    if count == 0:
        sys.exit(f"grade: the further benches of {arguments.config} name no case folder")
with open(os.path.join(arguments.out, os.path.basename(arguments.config)), "w") as handle:
    handle.write(f"# written by scripts/grade_config.py from {arguments.config}: clk {arguments.period} ns, "
                 f"cases {arguments.cases}" + (f", without {arguments.without}" if left_out else "")
                 + (f", further cases {arguments.extra_cases}" if extra else "") + "\n")
    handle.write(config)
print(f"grade: {design_path} and {arguments.out}/{os.path.basename(arguments.config)}, clk {arguments.period} ns, "
      f"cases {arguments.cases}")
