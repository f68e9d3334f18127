#!/usr/bin/env python3
"""Total capacitance of the nets on the SRAM read-data pins, by macro, from a SPEF file."""

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("spef", nargs="+")
arguments = parser.parse_args()

for path in arguments.spef:
    names = {}
    nets = {}
    current = None
    unit = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                unit = line.split()[1:3]
            elif re.match(r"\*\d+ \S+$", line.strip()) and current is None:
                number, name = line.split()
                names[number] = name
            elif line.startswith("*D_NET"):
                words = line.split()
                current = names.get(words[1], words[1])
                nets[current] = [float(words[2]), []]
            elif current and (line.startswith("*I ") or line.startswith("*P ")):
                instance, _, pin = line.split()[1].rpartition(":")
                nets[current][1].append((names.get(instance, instance), pin))
    if unit is None or not nets:
        sys.exit(f"sram output nets: {path} has no capacitance unit or no nets")
    total = collections.defaultdict(float)
    count = collections.Counter()
    for capacitance, pins in nets.values():
        for instance, pin in pins:
            if instance.endswith("u_macro") and re.match(r"[AB]_DOUT", pin):
                macro = f"{instance.replace(chr(92), '').split('.')[0]} {pin[0]}"
                total[macro] += capacitance
                count[macro] += 1
                break
    if not total:
        sys.exit(f"sram output nets: no net on an SRAM read-data pin in {path}")
    scale = float(unit[0]) * {"PF": 1.0, "FF": 1e-3}[unit[1].upper()]
    print(f"{path}: " + ", ".join(f"{macro} {total[macro] * scale:.3f} pF ({count[macro]} nets)" for macro in sorted(total))
          + f"; total {sum(total.values()) * scale:.3f} pF")
