#!/usr/bin/env python3
"""Writes a copy of a source file with one line replaced, for a check that a test catches a fault.

    python3 scripts/fault_line.py --file rtl/x.sv --line N --old TEXT --new TEXT --out build/x.sv

The line must read TEXT after its indentation, or the script fails, so that a moved line is noticed
rather than a wrong line changed. The new text keeps the line's indentation.
"""

import argparse
import sys

parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
parser.add_argument("--file", required=True)
parser.add_argument("--line", type=int, required=True, help="line number, from 1")
parser.add_argument("--old", required=True, help="the line's text without its indentation")
parser.add_argument("--new", required=True, help="the replacement, without indentation")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

with open(arguments.file) as handle:
    lines = handle.read().split("\n")
if not 1 <= arguments.line <= len(lines):
    sys.exit(f"fault: {arguments.file} has no line {arguments.line}")
line = lines[arguments.line - 1]
text = line.lstrip()
if text.rstrip() != arguments.old:
    sys.exit(f"fault: line {arguments.line} of {arguments.file} reads '{text.rstrip()}', not '{arguments.old}'")
lines[arguments.line - 1] = line[:len(line) - len(text)] + arguments.new
with open(arguments.out, "w") as handle:
    handle.write("\n".join(lines))
print(f"fault: {arguments.out} is {arguments.file} with line {arguments.line} '{arguments.old}' "
      f"made '{arguments.new}'")
