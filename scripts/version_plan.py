#!/usr/bin/env python3
"""Plan of the VERSION register's metal-only patch on the routed 1.1 netlist.

The decode of each free register address is searched over the nets of the routed decoder, the read
value nets of bits 1 and 8 are found ahead of the kernel read select and proved on their own cones,
and spare gates are chosen within reach. Writes the plan's report, its JSON and the Tcl of the edits.
"""

import argparse
import itertools
import json
import re
import sys
from collections import defaultdict

import numpy as np

from eco_patch import PatchError, read_def_locations, read_liberty, read_verilog

FREE_ADDRESSES = (0x003, 0x007, 0x00B, 0x00C, 0x00D, 0x00E, 0x00F)
VERSION_VALUE = 0x00000102
ADDRESS_BITS = 12
ADDRESS = [f'u_reg_bridge.bus_address\\[{bit}\\]' for bit in range(ADDRESS_BITS)]
READ_DATA = 'u_reg_file.bus_read_data\\[{bit}\\]$_DFF_P_'

# register map of the read value (Interface, section Registers), one source per address and bit
READ_MAP = {
    0x000: lambda bit: {0: 'u_reg_file.enable', 2: 'u_reg_file.armed'}.get(bit),
    0x001: lambda bit: {0: 'u_reg_file.overrun', 1: 'u_reg_file.queue_full', 2: 'u_reg_file.kernel_dropped',
                        3: 'u_reg_file.saturated', 4: 'u_reg_file.input_saturated', 8: 'u_reg_file.idle_status',
                        9: 'u_reg_file.armed', 10: 'u_fft_engine.busy'}.get(bit),
    0x002: lambda bit: f'u_reg_file.idle_timeout\\[{bit}\\]' if bit < 16 else None,
    0x004: lambda bit: f'u_reg_file.phase_staging\\[{bit}\\]',
    0x005: lambda bit: f'u_reg_file.frequency_staging\\[{bit}\\]',
    0x006: lambda bit: f'u_reg_file.rate_staging\\[{bit}\\]',
    0x008: lambda bit: f'u_reg_file.phase_pending\\[{bit}\\]',
    0x009: lambda bit: f'u_reg_file.frequency_pending\\[{bit}\\]',
    0x00A: lambda bit: f'u_reg_file.rate_pending\\[{bit}\\]',
}

SPARE = re.compile(r'^spare_(\d+)_(\d+)_([a-z]+)(\d+)$')
KIND_OF = {'nand2': 'nand', 'nor2': 'nor', 'inv': 'inv'}
REACH_UM = 140.0


def truth_words(count):
    return (1 << count) // 64


def variable_words(index, count):
    """Exhaustive patterns: variable index over 2**count lanes, packed 64 lanes a word."""
    lanes = np.arange(1 << count, dtype=np.uint64)
    bits = ((lanes >> np.uint64(index)) & np.uint64(1)).reshape(-1, 64)
    return np.bitwise_or.reduce(bits << np.arange(64, dtype=np.uint64), axis=1)


class Design:
    def __init__(self, netlist, library, locations, units):
        self.netlist = netlist
        self.library = library
        self.locations = locations
        self.units = units
        self.drivers, self.loads = netlist.drivers_and_loads(library)

    def cell(self, instance):
        return self.library[self.netlist.instances[instance].master]

    def driver_cell(self, net):
        driver = self.drivers.get(net)
        if driver is None or driver[0] == '<port>':
            return None, None
        return driver[0], self.cell(driver[0])

    def cone(self, net, stops):
        """Combinational gates from net back to stops, registers or ports, in evaluation order."""
        order = []
        seen = set()
        leaves = set()

        def visit(name):
            if name in seen:
                return
            seen.add(name)
            if name in stops:
                leaves.add(name)
                return
            instance, cell = self.driver_cell(name)
            if cell is None or cell.kind != 'combinational':
                leaves.add(name)
                return
            for pin in cell.inputs:
                visit(self.netlist.instances[instance].pins[pin])
            order.append(instance)

        visit(net)
        return order, leaves

    def evaluate(self, order, values, zero, ones):
        values = dict(values)
        for name in order:
            instance = self.netlist.instances[name]
            cell = self.library[instance.master]
            inputs = {pin: values[instance.pins[pin]] for pin in cell.inputs}
            for pin, code in cell.evaluate.items():
                net = instance.pins.get(pin)
                if net is not None:
                    values[net] = eval(code, {'value': inputs, 'zero': zero, 'ones': ones})
        return values

    def register_net(self, name):
        """Q net of the flop that holds a register bit of the RTL, and whether it holds the complement.

        A register that resets to 1 is kept inverted in a flop with a reset pin only."""
        found = []
        for instance_name, instance in self.netlist.instances.items():
            cell = self.library[instance.master]
            suffix = re.search(r'\$_[A-Z0-9_]+_$', instance_name)
            if cell.kind == 'register' and suffix and instance_name[:suffix.start()] == name:
                inverted = re.search(r'_[PN][PN]1', suffix.group(0)) is not None and 'SET_B' not in cell.direction
                found.append((instance.pins['Q'], inverted))
        if len(found) != 1:
            raise PatchError(f'register {name}: {len(found)} flops')
        return found[0]

    def where(self, instance):
        x, y = self.locations[instance]
        return x / self.units, y / self.units

    def pins_of(self, net):
        pins = list(self.loads.get(net, []))
        if net in self.drivers:
            pins.append(self.drivers[net])
        return [pin for pin in pins if pin[0] != '<port>']


def address_nets(design):
    """Every net that depends on the held address alone, with its truth table over the 4,096 addresses."""
    zero = np.zeros(truth_words(ADDRESS_BITS), dtype=np.uint64)
    values = {net: variable_words(bit, ADDRESS_BITS) for bit, net in enumerate(ADDRESS)}
    tables = {}
    for net in design.netlist.nets:
        if net in values:
            continue
        instance, cell = design.driver_cell(net)
        if cell is None or cell.kind != 'combinational':
            continue
        order, leaves = design.cone(net, set(ADDRESS))
        if not leaves <= set(ADDRESS) or not leaves or len(order) > 40:
            continue
        result = design.evaluate(order, values, zero, ~zero)
        tables[net] = result[net]
    return values, tables


def as_int(words):
    return int.from_bytes(words.astype('<u8').tobytes(), 'little')


def decode_target(address):
    lanes = np.zeros(1 << ADDRESS_BITS, dtype=bool)
    lanes[address] = True
    packed = np.bitwise_or.reduce(lanes.astype(np.uint64).reshape(-1, 64) << np.arange(64, dtype=np.uint64), axis=1)
    return as_int(packed)


def search_decodes(signals, depth):
    """Fewest NAND2, NOR2 and inverter spares that give each free address's decode, in either polarity.

    Signals are grouped by the number of gates they take, counted as a tree over the routed nets, and
    every signal of a count is formed before the next count is tried, so a find is a fewest-gate one."""
    full = (1 << (1 << ADDRESS_BITS)) - 1
    targets = {}
    for address in FREE_ADDRESSES:
        table = decode_target(address)
        targets[table] = (address, 'high')
        targets[full ^ table] = (address, 'low')
    found = {}
    by_cost = [{}]
    for name, table in sorted(signals.items()):
        by_cost[0].setdefault(table, ('net', name))
    known = dict(by_cost[0])
    for table, recipe in by_cost[0].items():
        if table in targets:
            found.setdefault(targets[table], (0, []))[1].append(recipe)
    for cost in range(1, depth + 1):
        fresh = {}

        def offer(table, recipe):
            if table in targets and found.get(targets[table], (cost, []))[0] == cost:
                found.setdefault(targets[table], (cost, []))[1].append(recipe)
            if table in known or table in fresh:
                return
            fresh[table] = recipe

        for table, recipe in by_cost[cost - 1].items():
            offer(full ^ table, ('inv', recipe))
        for first_cost in range(cost):
            second_cost = cost - 1 - first_cost
            if second_cost < first_cost:
                break
            firsts = list(by_cost[first_cost].items())
            seconds = list(by_cost[second_cost].items())
            for (first, first_recipe), (second, second_recipe) in itertools.product(firsts, seconds):
                offer(full ^ (first & second), ('nand2', first_recipe, second_recipe))
                offer(full ^ (first | second), ('nor2', first_recipe, second_recipe))
        by_cost.append(fresh)
        known.update(fresh)
    return found


def recipe_text(recipe):
    if recipe[0] == 'net':
        return recipe[1].replace('\\', '')
    return f'{recipe[0].upper()}(' + ', '.join(recipe_text(part) for part in recipe[1:]) + ')'


def recipe_gates(recipe):
    return 0 if recipe[0] == 'net' else 1 + sum(recipe_gates(part) for part in recipe[1:])


def read_value_net(design, bit):
    """The register read value of a bit, ahead of the kernel read select, proved on its own cone."""
    flop = READ_DATA.format(bit=bit)
    data = design.netlist.instances[flop].pins['D']
    instance, cell = design.driver_cell(data)
    if cell.name != 'sg13g2_inv_1':
        raise PatchError(f'{flop}: D is driven by {cell.name}, not the read select\'s inverter')
    select = design.netlist.instances[instance].pins['A']
    select_instance, select_cell = design.driver_cell(select)
    if select_cell.name != 'sg13g2_a22oi_1':
        raise PatchError(f'{flop}: the read select is {select_cell.name}')
    pins = design.netlist.instances[select_instance].pins
    sources = {}
    inverted = {}
    for name in set(value(bit) for value in READ_MAP.values()) - {None}:
        net, flag = design.register_net(name)
        sources[net] = name
        inverted[name] = flag
    state = [design.register_net(f'u_reg_file.state\\[{index}\\]') for index in range(2)]
    kernel_word = design.register_net(f'u_fft_engine.u_kernel_port.kernel_word\\[{bit}\\]')
    if any(flag for _, flag in state + [kernel_word]):
        raise PatchError(f'{flop}: the read select\'s state or kernel word flop holds a complement')
    state = [net for net, _ in state]
    kernel_word = kernel_word[0]

    # which pin of the select carries the read value: its cone holds the address and the map's registers
    for pin in ('A1', 'A2', 'B1', 'B2'):
        order, leaves = design.cone(pins[pin], set(ADDRESS) | set(sources))
        if leaves <= set(ADDRESS) | set(sources) and leaves & set(ADDRESS):
            break
    else:
        raise PatchError(f'{flop}: no pin of the read select carries the register read value')
    net = pins[pin]

    # exhaustive proof of the value against the register map
    inputs = ADDRESS + sorted(sources)
    count = len(inputs)
    values = {name: variable_words(index, count) for index, name in enumerate(inputs)}
    zero = np.zeros(truth_words(count), dtype=np.uint64)
    result = design.evaluate(order, values, zero, ~zero)[net]
    expected = zero.copy()
    for register_address, source in READ_MAP.items():
        name = source(bit)
        if name is None:
            continue
        match = ~zero
        for index in range(ADDRESS_BITS):
            match = match & (values[ADDRESS[index]] if (register_address >> index) & 1 else ~values[ADDRESS[index]])
        register = values[design.register_net(name)[0]]
        expected = expected | (match & (~register if inverted[name] else register))
    if not np.array_equal(result, expected):
        raise PatchError(f'{flop}: {net} differs from the register read value of bit {bit}')

    # the select: the kernel word in the KERNEL state, the read value otherwise
    order, leaves = design.cone(data, {net, kernel_word} | set(state))
    inputs = [net, kernel_word] + state
    small = np.zeros(truth_words(6), dtype=np.uint64)
    values = {name: variable_words(index, 6) for index, name in enumerate(inputs)}
    result = design.evaluate(order, values, small, ~small)[data]
    kernel = values[state[0]] & ~values[state[1]]
    expected = (kernel & values[kernel_word]) | (~kernel & values[net])
    if not leaves <= set(inputs) or not np.array_equal(result, expected):
        raise PatchError(f'{flop}: D is not the kernel select of {net}')
    return {'bit': bit, 'flop': flop, 'net': net, 'select': select_instance, 'pin': pin,
            'cone_gates': len(order), 'registers': sorted(sources.values())}


def spare_clusters(design):
    clusters = defaultdict(dict)
    for name in design.netlist.instances:
        match = SPARE.match(name)
        if match:
            clusters[f'spare_{match.group(1)}_{match.group(2)}'][f'{match.group(3)}{match.group(4)}'] = name
    return clusters


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def nearest_pin(design, net, point):
    places = [design.where(instance) for instance, _ in design.pins_of(net)]
    return min(places, key=lambda place: manhattan(place, point))


def plan_spares(design, clusters, corner, reads, polarity, recipe):
    """The gates of one decode and the OR into each read value bit, on spares within reach."""
    gates = []

    def place_recipe(part):
        if part[0] == 'net':
            return part[1]
        inputs = [place_recipe(item) for item in part[1:]]
        name = f'decode{len(gates)}'
        gates.append({'name': name, 'kind': part[0], 'inputs': inputs, 'output': f'version_{name}'})
        return f'version_{name}'

    decode = place_recipe(recipe)
    if polarity == 'low':
        gates.append({'name': 'decode_high', 'kind': 'inv', 'inputs': [decode], 'output': 'version_decode'})
        decode = 'version_decode'
    for read in reads:
        bit = read['bit']
        gates.append({'name': f'clear{bit}', 'kind': 'nor2', 'inputs': [read['net'], decode],
                      'output': f'version_clear{bit}'})
        gates.append({'name': f'read{bit}', 'kind': 'inv', 'inputs': [f'version_clear{bit}'],
                      'output': f'version_read{bit}', 'sink': (read['select'], read['pin'])})

    consumers = defaultdict(list)
    for gate in gates:
        for net in gate['inputs']:
            consumers[net].append(gate['name'])
    names = [gate['name'] for gate in gates]
    outputs = {gate['output']: gate for gate in gates}

    def fixed_ends(gate, place):
        distances = [(net, manhattan(place, nearest_pin(design, net, place))) for net in gate['inputs'] if net not in outputs]
        if 'sink' in gate:
            distances.append((gate['sink'][0], manhattan(place, design.where(gate['sink'][0]))))
        return distances

    # clusters within reach of a gate's routed nets, or else the nearest few
    candidates = []
    for gate in gates:
        ranked = sorted(clusters, key=lambda cluster: max([length for _, length in fixed_ends(gate, corner[cluster])] + [0]))
        within = [cluster for cluster in ranked
                  if all(length <= REACH_UM for _, length in fixed_ends(gate, corner[cluster]))]
        candidates.append(within if len(within) >= 4 else ranked[:4])

    def ends(gate, cluster, assignment):
        place = corner[cluster]
        distances = fixed_ends(gate, place)
        for net in gate['inputs']:
            if net in outputs:
                distances.append((outputs[net]['name'], manhattan(place, corner[assignment[outputs[net]['name']]])))
        for user in consumers[gate['output']]:
            distances.append((user, manhattan(place, corner[assignment[user]])))
        return distances

    # Depth first over the gates. The plan with the fewest distances over the reach wins, then the least
    # overshoot, then the fewest clusters that give up both gates of a kind, the fewest clusters and the
    # least wire. A cluster's second gate of a kind is taken only where that keeps a wire within reach.
    best = [None]

    def extend(choice, used):
        index = len(choice)
        if index == len(gates):
            assignment = dict(zip(names, choice))
            distances = [ends(gate, cluster, assignment) for gate, cluster in zip(gates, choice)]
            lengths = [length for each in distances for _, length in each]
            doubles = sum(count > 1 for count in used.values())
            key = (sum(length > REACH_UM for length in lengths), round(max(0.0, max(lengths) - REACH_UM), 1), doubles,
                   len(set(choice)), sum(lengths))
            if best[0] is None or key < best[0][0]:
                best[0] = (key, assignment, distances)
            return
        kind = KIND_OF[gates[index]['kind']]
        for cluster in candidates[index]:
            if used.get((cluster, kind), 0) < 2:
                extend(choice + [cluster], {**used, (cluster, kind): used.get((cluster, kind), 0) + 1})

    extend([], {})
    best = best[0]
    if best is None:
        return None
    (over, overshoot, doubles, _, total), assignment, distances = best
    longest = max(length for each in distances for _, length in each)

    # nand0, nor1 and inv1 take their inputs from the cluster's low1 and low2 ties only, so they go first
    order = {'nand2': ['nand0', 'nand1'], 'nor2': ['nor1', 'nor0'], 'inv': ['inv1', 'inv0']}
    taken = defaultdict(int)
    for gate, each in zip(gates, distances):
        cluster = assignment[gate['name']]
        gate['spare'] = clusters[cluster][order[gate['kind']][taken[(cluster, gate['kind'])]]]
        taken[(cluster, gate['kind'])] += 1
        gate['distances_um'] = [(name.replace('\\', ''), round(length, 1)) for name, length in each]
        gate['place_um'] = design.where(gate['spare'])
    new_nets = [gate['output'] for gate in gates]
    moved = [read['net'] for read in reads]
    tapped = sorted(set(net for gate in gates for net in gate['inputs'] if net not in new_nets) - set(moved))
    ties = set()
    for gate in gates:
        instance = design.netlist.instances[gate['spare']]
        for pin in design.library[instance.master].inputs:
            ties.add(instance.pins[pin])
    return {'gates': gates, 'new_nets': new_nets, 'moved': moved, 'tapped': tapped, 'ties': sorted(ties),
            'nets_rerouted': len(new_nets) + len(moved) + len(tapped) + len(ties), 'wire_um': total,
            'over_reach': over, 'longest_um': longest, 'clusters_with_both': doubles}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--json', required=True)
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--depth', type=int, default=2)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    netlist = read_verilog(arguments.netlist, library)
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', open(arguments.def_file).read()).group(1))
    design = Design(netlist, library, read_def_locations(arguments.def_file), units)
    report = []

    # decode of each free address from the routed decoder
    bits, tables = address_nets(design)
    signals = {net: as_int(words) for net, words in list(bits.items()) + list(tables.items())}
    report.append(f'address nets: {len(tables)} nets of the routed netlist depend on the held address alone')
    found = search_decodes(signals, arguments.depth)
    options = []
    for address in FREE_ADDRESSES:
        counts = [found[(address, polarity)][0] for polarity in ('high', 'low') if (address, polarity) in found]
        if not counts:
            report.append(f'  0x{address:03X}: more than {arguments.depth} gates')
            continue
        fewest = min(counts)
        for polarity in ('high', 'low'):
            if found.get((address, polarity), (None,))[0] == fewest:
                for recipe in found[(address, polarity)][1]:
                    options.append((fewest + (polarity == 'low'), address, polarity, recipe))
        report.append(f'  0x{address:03X}: {fewest} gates, ' + '; '.join(
            f'active {polarity} {recipe_text(recipe)}' for count, other, polarity, recipe in options if other == address))
    if not options:
        raise PatchError('no free address decodes within the search depth')

    # read value of the bits that VERSION sets, ahead of the kernel read select
    set_bits = [bit for bit in range(32) if (VERSION_VALUE >> bit) & 1]
    reads = [read_value_net(design, bit) for bit in set_bits]
    for read in reads:
        report.append(f'read value bit {read["bit"]}: {read["net"].replace(chr(92), "")} into {read["select"]}/{read["pin"]}, '
                      f'proved over the 4,096 addresses and {len(read["registers"])} registers ({read["cone_gates"]} gates)')

    # Each decode with the fewest gates is planned whole. Ties go to the plan with the fewest nets to
    # route, then to the lowest address, then to the plan with the fewest wires over the reach.
    clusters = spare_clusters(design)
    corner = {cluster: design.where(members['nand0']) for cluster, members in clusters.items()}
    least = min(option[0] for option in options)
    plans = []
    for count, address, polarity, recipe in options:
        if count != least:
            continue
        plan = plan_spares(design, clusters, corner, reads, polarity, recipe)
        if plan is None:
            report.append(f'  0x{address:03X} {recipe_text(recipe)}: no spare choice within reach')
            continue
        plans.append(((len(plan['gates']), plan['nets_rerouted'], address, plan['over_reach'],
                       max(0.0, plan['longest_um'] - REACH_UM), plan['clusters_with_both'], plan['wire_um']), address, recipe, plan))
        report.append(f'  0x{address:03X} {recipe_text(recipe)}: {len(plan["gates"])} spares, {plan["over_reach"]} distances '
                      f'over the reach, longest {plan["longest_um"]:.0f} um, {plan["clusters_with_both"]} clusters giving both gates '
                      f'of a kind, {plan["nets_rerouted"]} nets to route, '
                      f'{plan["wire_um"]:.0f} um of Manhattan distance')
    if not plans:
        print('\n'.join(report))
        raise PatchError('no plan keeps its spares within reach')
    _, address, recipe, plan = min(plans, key=lambda entry: entry[0])
    gates = plan['gates']
    level = least
    report.append(f'chosen: 0x{address:03X}, {recipe_text(recipe)}')
    new_nets, moved, tapped, ties = plan['new_nets'], plan['moved'], plan['tapped'], plan['ties']
    report.append('')
    report.append(f'{"gate":10} {"spare":20} {"at (um)":18} inputs -> output, Manhattan distances to sources and sinks (um)')
    for gate in gates:
        text = ', '.join(f'{name} {length}' for name, length in gate['distances_um'])
        report.append(f'{gate["name"]:10} {gate["spare"]:20} {gate["place_um"][0]:7.1f} {gate["place_um"][1]:7.1f}   '
                      f'{gate["kind"].upper()}({", ".join(net.replace(chr(92), "") for net in gate["inputs"])}) -> '
                      f'{gate["output"]}: {text}')
    longest = max(length for gate in gates for _, length in gate['distances_um'])
    report.append(f'longest distance {longest:.1f} um, reach {REACH_UM:g} um')
    report.append('')
    report.append(f'nets to route: {len(new_nets)} new, {len(moved)} read value nets moved to a spare, '
                  f'{len(tapped)} nets tapped by a branch ({", ".join(net.replace(chr(92), "") for net in tapped)}), '
                  f'{len(ties)} tie nets of the used spares: {len(new_nets) + len(moved) + len(tapped) + len(ties)}')

    plan = {'address': address, 'value': VERSION_VALUE, 'decode_gates': level, 'decode': recipe_text(recipe),
            'reads': reads, 'gates': gates, 'new_nets': new_nets, 'moved_nets': moved, 'tapped_nets': tapped,
            'tie_nets': sorted(ties), 'used_spares': sorted(gate['spare'] for gate in gates),
            'nets_rerouted': len(new_nets) + len(moved) + len(tapped) + len(ties)}
    json.dump(plan, open(arguments.json, 'w'), indent=1)
    open(arguments.report, 'w').write('\n'.join(report) + '\n')
    print('\n'.join(report))

    # edits of the database: tie inputs cut, spares connected, read value pins moved
    with open(arguments.tcl, 'w') as tcl:
        tcl.write('# generated by scripts/version_plan.py from the routed 1.1 netlist\n')
        tcl.write('version_spares {' + ' '.join(plan['used_spares']) + '}\n')
        for net in tapped:
            tcl.write(f'version_tapped {{{net}}}\n')
        for net in new_nets:
            tcl.write(f'version_net {{{net}}}\n')
        for gate in gates:
            instance = design.netlist.instances[gate['spare']]
            cell = library[instance.master]
            for pin, net in zip(cell.inputs, gate['inputs']):
                tcl.write(f'version_connect {{{gate["spare"]}}} {pin} {{{net}}}\n')
            tcl.write(f'version_connect {{{gate["spare"]}}} {cell.outputs[0]} {{{gate["output"]}}}\n')
            if 'sink' in gate:
                tcl.write(f'version_sink {{{gate["sink"][0]}}} {gate["sink"][1]}\n')
                tcl.write(f'version_connect {{{gate["sink"][0]}}} {gate["sink"][1]} {{{gate["output"]}}}\n')


if __name__ == '__main__':
    try:
        main()
    except PatchError as error:
        print(f'version plan: {error}')
        sys.exit(1)
