#!/usr/bin/env python3
"""Compare the mean clock arrival at a group of port registers of a routed layout with an earlier release's, and
write the offsets by which the clock tree stage must move its aim so that the next layout meets them."""

import argparse
import os
import re
import sys


def means(path, aims):
    found = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r'# (\S+) (\S+) at \d+ port registers: mean ([-0-9.]+) ns', line)
            if match and aims.get(match.group(1)) == match.group(2):
                found[match.group(1)] = float(match.group(3))
    for clock, group in aims.items():
        if clock not in found:
            sys.exit(f'clock offsets: no mean of the {group} registers of {clock} in {path}')
    return found


def aim(text):
    clock, _, group = text.partition('=')
    if not clock or not group:
        raise argparse.ArgumentTypeError(f'{text} is not CLOCK=GROUP')
    return clock, group


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--reference', required=True, help='clock arrival file of the earlier release, slow corner')
    parser.add_argument('--layout', required=True, help='clock arrival file of the routed layout, slow corner')
    parser.add_argument('--offsets', required=True, help='the clock tree stage\'s offsets, read and rewritten')
    parser.add_argument('--start', help='the offsets to read where the first file is missing')
    parser.add_argument('--aim', nargs='+', type=aim, default=[('clk', 's_axis'), ('cfg_clk', 'reg')],
                        help='the group of port registers that each clock aims at, as CLOCK=GROUP')
    parser.add_argument('--tolerance-ps', type=float, default=8.0)
    parser.add_argument('--report', action='store_true', help='report the misses and write nothing')
    arguments = parser.parse_args()

    aims = dict(arguments.aim)
    reference = means(arguments.reference, aims)
    layout = means(arguments.layout, aims)
    offsets = {clock: 0.0 for clock in reference}
    current = arguments.offsets if os.path.exists(arguments.offsets) else arguments.start
    if current and os.path.exists(current):
        text = open(current).read()
        match = re.search(r'set estimate_offsets \{([^}]*)\}', text)
        if not match:
            sys.exit(f'clock offsets: {current} cannot be read')
        words = match.group(1).split()
        offsets.update({words[index]: float(words[index + 1]) for index in range(0, len(words), 2)})

    settled = True
    for clock in sorted(reference):
        miss = layout[clock] - reference[clock]
        print(f'clock offsets: {clock} at the {aims[clock]} registers {layout[clock]:.4f} ns '
              f'against {reference[clock]:.4f} ns, {1000 * miss:+.1f} ps, offset {offsets[clock]:+.4f} ns')
        if abs(miss) * 1000 > arguments.tolerance_ps:
            settled = False
            offsets[clock] -= miss
    if settled:
        print(f'clock offsets: every mean within {arguments.tolerance_ps:g} ps')
        return 0
    if arguments.report:
        print(f'clock offsets: a mean is off by over {arguments.tolerance_ps:g} ps, and no pass is left')
        return 0
    with open(arguments.offsets, 'w') as stream:
        stream.write('# written by scripts/clock_offsets.py from the last routed layout\n')
        stream.write('set estimate_offsets {' + ' '.join(f'{clock} {offsets[clock]:.4f}' for clock in sorted(offsets)) + '}\n')
    print(f'clock offsets: new offsets in {arguments.offsets}')
    return 3


if __name__ == '__main__':
    sys.exit(main())
