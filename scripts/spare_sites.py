#!/usr/bin/env python3
"""For every bit of the register read data, the spare cluster that lies within reach of both its read
select and the held address's decoder, as a change to the register map needs."""

import argparse
import re
import sys


def instances(netlist):
    text = open(netlist).read()
    cells = {}
    for master, name, body in re.findall(r'^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', text, re.M | re.S):
        pins = {pin: net.strip().lstrip('\\').strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body)}
        cells[name.lstrip('\\')] = (master, pins)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('netlist')
    parser.add_argument('--reach-um', type=float, required=True)
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    places = {}
    for name, master, x, y in re.findall(r'^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', text, re.M):
        places[name.replace('\\', '')] = (int(x) / units, int(y) / units)

    cells = instances(arguments.netlist)
    drivers = {}
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ('X', 'Y', 'Q', 'Q_N', 'L_HI', 'L_LO', 'GCLK'):
                drivers[net] = name
            else:
                loads.setdefault(net, []).append(name)

    # buffers that repair put on the held address are looked through
    def readers(net):
        found = set()
        for load in loads.get(net, []):
            master, pins = cells[load]
            if re.match(r'sg13g2_buf_\d+$', master):
                found |= readers(pins['X'])
            else:
                found.add(load)
        return found

    selects = {}
    decoder = set()
    for name, (master, pins) in cells.items():
        bit = re.match(r'u_reg_file\.bus_read_data\[(\d+)\]', name)
        if bit and 'D' in pins:
            selects[int(bit.group(1))] = drivers.get(pins['D'])
        if name.startswith('u_reg_bridge.bus_address[') and 'Q' in pins:
            decoder.update(readers(pins['Q']))
    if len(selects) != 32 or None in selects.values() or not decoder:
        sys.exit(f'spare sites: FAIL, found {len(selects)} read selects and {len(decoder)} decoder cells')
    missing = [name for name in list(selects.values()) + sorted(decoder) if name not in places]
    if missing:
        sys.exit(f'spare sites: FAIL, cells not placed in the DEF: {" ".join(missing[:5])}')

    clusters = {}
    for name, place in places.items():
        member = re.match(r'(spare_\w+?)_(nand|nor|inv|mux|flop)\d+$', name)
        if member:
            clusters.setdefault(member.group(1), []).append(place)
    if not clusters:
        sys.exit('spare sites: FAIL, no spare clusters in the DEF')
    centres = {name: (sum(x for x, y in members) / len(members), sum(y for x, y in members) / len(members))
               for name, members in clusters.items()}

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    decoder_places = [places[name] for name in decoder]
    worst = None
    failed = 0
    for bit, select in sorted(selects.items()):
        best = None
        for cluster, centre in centres.items():
            to_select = distance(centre, places[select])
            to_decoder = min(distance(centre, place) for place in decoder_places)
            span = max(to_select, to_decoder)
            if best is None or span < best[0]:
                best = (span, cluster, to_select, to_decoder)
        if best[0] > arguments.reach_um:
            failed += 1
            print(f'spare sites: bit {bit}, nearest cluster {best[1]} {best[2]:.1f} um from the select, '
                  f'{best[3]:.1f} um from the decoder, beyond {arguments.reach_um:g} um')
        if worst is None or best[0] > worst[0]:
            worst = (*best, bit)
    span, cluster, to_select, to_decoder, bit = worst
    print(f'spare sites: {len(centres)} clusters, {len(decoder)} decoder cells, farthest bit {bit} '
          f'served by {cluster} at {to_select:.1f} um from its select and {to_decoder:.1f} um from the decoder')
    print(f'spare sites: {"FAIL" if failed else "PASS"}, {32 - failed} of 32 read data bits have a cluster '
          f'within {arguments.reach_um:g} um of both')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
