#!/usr/bin/env python3
"""Named paths and clock insertion delays of two layouts, each at sign-off's parasitics of its corner."""

import argparse
import os
import re
import shlex
import subprocess
import sys

CORNERS = {'slow': 'slow_1p08V_125C', 'fast': 'fast_1p32V_m40C'}
PATHS = ['hold into u_wb0 write data', 'setup into the butterfly results', 'setup into the butterfly clip flags',
         'worst setup', 'worst hold']


def analyse(database, parasitics, corner, log):
    command = shlex.split(os.environ['ANALYSE']) + ['scripts/release_compare.tcl']
    environment = dict(os.environ, DATABASE=database, PARASITICS=parasitics, COMPARE_CORNER=corner)
    with open(log, 'w') as output:
        result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT)
    text = open(log).read()
    if result.returncode != 0:
        raise SystemExit(f'compare: the timing session failed, see {log}')
    figures = {}
    for name, value in re.findall(r'^compare: (.+?): (.*)$', text, re.M):
        words = value.split()
        if words[0] == 'none':
            raise SystemExit(f'compare: no path for "{name}", see {log}')
        figures[name] = (float(words[0]), words[1], words[2])
    for clock, body in re.findall(r'^Clock (\S+)\n(.*?)\n\s+[\d.]+ skew', text, re.M | re.S):
        latency = re.search(r'^\s+([\d.]+)\s+([\d.]+) latency$', body, re.M)
        if not latency:
            raise SystemExit(f'compare: no latency line for {clock}, see {log}')
        figures[f'insertion {clock}'] = (float(latency.group(1)), float(latency.group(2)))
    for name in PATHS[:2] + PATHS[3:] + ['insertion clk', 'insertion cfg_clk']:
        if name not in figures:
            raise SystemExit(f'compare: "{name}" missing, see {log}')
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before', nargs=2, metavar=('DATABASE', 'SIGNOFF_OUT'), required=True)
    parser.add_argument('--after', nargs=2, metavar=('DATABASE', 'SIGNOFF_OUT'), required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--summary', required=True)
    parser.add_argument('--hold-loss-ps', type=float, default=10.0)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    results = {}
    for release, (database, signoff_out) in (('before', arguments.before), ('after', arguments.after)):
        for corner, view in CORNERS.items():
            parasitics = os.path.join(signoff_out, 'parasitics', f'{view}.spef')
            if not os.path.exists(parasitics):
                raise SystemExit(f'compare: {parasitics} is missing')
            log = os.path.join(arguments.work, f'{release}_{corner}.log')
            results[release, corner] = analyse(database, parasitics, corner, log)

    lines = []
    failed = []
    for corner in CORNERS:
        before = results['before', corner]
        after = results['after', corner]
        for name in PATHS:
            if name not in after:
                continue
            old = f'{before[name][0]:+.3f}' if name in before else 'none'
            lines.append(f'{corner:5} {name:36} {old:>8} -> {after[name][0]:+.3f} ns   {after[name][1]} -> {after[name][2]}')
        name = 'hold into u_wb0 write data'
        loss = (before[name][0] - after[name][0]) * 1000
        if loss > arguments.hold_loss_ps:
            failed.append(f'{corner} {name} lost {loss:.1f} ps, more than {arguments.hold_loss_ps:g}')
        for clock in ('clk', 'cfg_clk'):
            old = before[f'insertion {clock}']
            new = after[f'insertion {clock}']
            lines.append(f'{corner:5} insertion delay of {clock:22} {old[0]:.3f}-{old[1]:.3f} -> {new[0]:.3f}-{new[1]:.3f} ns'
                         f'   ({(new[0] - old[0]) * 1000:+.1f} / {(new[1] - old[1]) * 1000:+.1f} ps)')
    verdict = 'FAIL: ' + '; '.join(failed) if failed else f'PASS, hold on the named path within {arguments.hold_loss_ps:g} ps'
    lines.append(f'release comparison: {verdict}')
    open(arguments.summary, 'w').write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
