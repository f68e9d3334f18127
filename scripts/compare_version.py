#!/usr/bin/env python3
"""Release 1.2 against 1.1: sign-off slack of both modes, the named paths and every clock sink's arrival."""

import argparse
import json
import math
import os
import re
import shlex
import subprocess
import sys

CORNERS = {'slow': 'slow_1p08V_125C', 'fast': 'fast_1p32V_m40C'}
PATHS = ['hold into u_wb0 write data', 'held address into the read data', 'worst setup', 'worst hold']


def analyse(database, parasitics, corner, log, through=None):
    command = shlex.split(os.environ['ANALYSE']) + ['scripts/version_compare.tcl']
    environment = dict(os.environ, DATABASE=database, PARASITICS=parasitics, COMPARE_CORNER=corner)
    if through:
        environment['THROUGH_CELLS'] = through
    with open(log, 'w') as output:
        result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT)
    text = open(log).read()
    if result.returncode != 0:
        raise SystemExit(f'compare: the timing session failed, see {log}')
    paths = {}
    for name, value in re.findall(r'^compare: (.+?): (.*)$', text, re.M):
        words = value.split()
        if words[0] == 'none':
            raise SystemExit(f'compare: no path for "{name}", see {log}')
        paths[name] = (float(words[0]), words[1], words[2])
    missing = [name for name in PATHS if name not in paths]
    if missing:
        raise SystemExit(f'compare: {", ".join(missing)} missing, see {log}')
    arrivals = {}
    for pin, early, late in re.findall(r'^arrival: (\S+) (\S+) (\S+)$', text, re.M):
        early, late = float(early), float(late)
        # a sink with a tied clock (the spare flops) has no arrival
        arrivals[pin] = (early, late) if math.isfinite(early) and math.isfinite(late) else None
    if sum(value is not None for value in arrivals.values()) < 1000:
        raise SystemExit(f'compare: only {len(arrivals)} clock sinks read, see {log}')
    return paths, arrivals


def slacks(signoff_out):
    path = os.path.join(signoff_out, 'report.json')
    if not os.path.exists(path):
        raise SystemExit(f'compare: {path} is missing')
    figures = json.load(open(path))['figures']
    table = {}
    for kind in ('setup', 'hold'):
        for mode in ('func', 'shift'):
            for corner, view in CORNERS.items():
                name = f'{kind}_slack_{mode}_{view}_ns'
                if name not in figures:
                    raise SystemExit(f'compare: {name} missing from {path}')
                table[kind, mode, corner] = figures[name]
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before', nargs=2, metavar=('DATABASE', 'SIGNOFF_OUT'), required=True)
    parser.add_argument('--after', nargs=2, metavar=('DATABASE', 'SIGNOFF_OUT'), required=True)
    parser.add_argument('--through', required=True, help='the cells of the change, one a line')
    parser.add_argument('--work', required=True)
    parser.add_argument('--summary', required=True)
    parser.add_argument('--hold-loss-ps', type=float, default=10.0)
    parser.add_argument('--arrival-ps', type=float, default=0.5)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    results = {}
    tables = {}
    for release, (database, signoff_out) in (('before', arguments.before), ('after', arguments.after)):
        tables[release] = slacks(signoff_out)
        for corner, view in CORNERS.items():
            parasitics = os.path.join(signoff_out, 'parasitics', f'{view}.spef')
            if not os.path.exists(parasitics):
                raise SystemExit(f'compare: {parasitics} is missing')
            log = os.path.join(arguments.work, f'{release}_{corner}.log')
            results[release, corner] = analyse(database, parasitics, corner, log,
                                               arguments.through if release == 'after' else None)

    lines = ['sign-off slack (ns), before -> after']
    for kind in ('setup', 'hold'):
        for mode in ('func', 'shift'):
            for corner in CORNERS:
                old, new = tables['before'][kind, mode, corner], tables['after'][kind, mode, corner]
                lines.append(f'{corner:5} {mode:5} {kind:5} {old:+8.3f} -> {new:+8.3f}')
    failed = []
    for corner in CORNERS:
        (before, early), (after, late) = results['before', corner], results['after', corner]
        for name in PATHS:
            lines.append(f'{corner:5} {name:34} {before[name][0]:+.3f} -> {after[name][0]:+.3f} ns   '
                         f'{after[name][1]} -> {after[name][2]}')
        name = 'through the VERSION gates'
        if name not in after:
            raise SystemExit(f'compare: no path through the gates of the change at {corner}')
        lines.append(f'{corner:5} {name:34} {"":>6}    {after[name][0]:+.3f} ns   {after[name][1]} -> {after[name][2]}')
        if after[name][0] < 0:
            failed.append(f'{corner} the path through the gates of the change misses its bound')
        name = 'hold into u_wb0 write data'
        loss = (before[name][0] - after[name][0]) * 1000
        if loss > arguments.hold_loss_ps:
            failed.append(f'{corner} {name} lost {loss:.1f} ps, more than {arguments.hold_loss_ps:g}')
        if after['held address into the read data'][0] < 0:
            failed.append(f'{corner} held address into the read data misses its bound')

        # every clock sink, early and late
        timed = {pin for pin, value in early.items() if value is not None}
        if timed != {pin for pin, value in late.items() if value is not None}:
            failed.append(f'{corner}: the timed clock sinks differ')
        moves = sorted(((abs(late[pin][index] - early[pin][index]) * 1000, pin, index)
                        for pin in timed & set(late) if late[pin] is not None for index in (0, 1)), reverse=True)
        largest = moves[0] if moves else (0.0, '', 0)
        over = [move for move in moves if move[0] > arguments.arrival_ps]
        lines.append(f'{corner:5} clock arrival at {len(timed)} timed sinks: largest move {largest[0]:.2f} ps '
                     f'({"early" if largest[2] == 0 else "late"} at {largest[1]}), {len(over)} over {arguments.arrival_ps:g} ps')
        if over:
            failed.append(f'{corner}: {len(over)} clock arrivals moved by more than {arguments.arrival_ps:g} ps')
    verdict = 'FAIL: ' + '; '.join(failed) if failed else \
        f'PASS, hold on the named path within {arguments.hold_loss_ps:g} ps, every clock arrival within {arguments.arrival_ps:g} ps'
    lines.append(f'release comparison: {verdict}')
    open(arguments.summary, 'w').write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
