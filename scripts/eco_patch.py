#!/usr/bin/env python3
import argparse
import hashlib
import itertools
import json
import os
import re
import sys
from collections import Counter, defaultdict

import numpy as np


class PatchError(Exception):
    pass


# liberty

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\s*\n|[{}():;,]|[^\s{}():;,"\\]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []


def unquote(text):
    if text.startswith('"') and text.endswith('"'):
        text = text[1:-1]
    return text.replace('\\\n', ' ').strip()


def parse_liberty_tree(path):
    with open(path) as handle:
        text = handle.read()
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if not token.startswith('/*') and not token.startswith('\\')]
    root = Group('root', [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == '}':
            stack.pop()
            if not stack:
                raise PatchError(f'{path}: unbalanced braces')
            position += 1
            continue
        if token == ';':
            position += 1
            continue
        if position + 1 >= count:
            raise PatchError(f'{path}: file ends inside a statement')
        following = tokens[position + 1]
        if following == ':':
            # Some files leave out the semicolon after a simple attribute, so its value is one token.
            if position + 2 >= count or tokens[position + 2] in ('{', '}', '(', ')', ';', ':'):
                raise PatchError(f'{path}: attribute {token} has no value')
            stack[-1].attributes[token] = unquote(tokens[position + 2])
            position += 3
        elif following == '(':
            end = position + 2
            while end < count and tokens[end] != ')':
                end += 1
            arguments = [unquote(argument) for argument in tokens[position + 2:end] if argument != ',']
            end += 1
            if end < count and tokens[end] == '{':
                group = Group(token, arguments)
                stack[-1].children.append(group)
                stack.append(group)
                position = end + 1
            else:
                position = end
        else:
            raise PatchError(f'{path}: cannot parse near "{token} {following}"')
    if len(stack) != 1:
        raise PatchError(f'{path}: unbalanced braces')
    return root


class LibraryCell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.clock_pins = set()
        self.buses = {}
        self.kind = 'combinational'
        self.evaluate = {}
        self.unit_input = None
        self.inverting = False
        self.area = 0.0
        self.dont_use = False
        self.inputs = []
        self.outputs = []


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()&*|+^])")


def compile_function(text, cell_name):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == '':
                break
            raise PatchError(f'{cell_name}: cannot parse function "{text}"')
        tokens.append(match.group(1))
        position = match.end()
    pins = []
    index = [0]

    def peek():
        return tokens[index[0]] if index[0] < len(tokens) else None

    def take():
        token = tokens[index[0]]
        index[0] += 1
        return token

    def starts_operand(token):
        return token is not None and (token in ('(', '!', '0', '1') or re.match(r'[A-Za-z_]', token))

    def parse_or():
        left = parse_and()
        while peek() in ('|', '+'):
            take()
            left = f'({left} | {parse_and()})'
        return left

    def parse_and():
        left = parse_xor()
        while peek() in ('&', '*') or starts_operand(peek()):
            if peek() in ('&', '*'):
                take()
            left = f'({left} & {parse_xor()})'
        return left

    def parse_xor():
        left = parse_unary()
        while peek() == '^':
            take()
            left = f'({left} ^ {parse_unary()})'
        return left

    def parse_unary():
        if peek() == '!':
            take()
            return f'(~{parse_unary()})'
        token = take()
        if token == '(':
            result = parse_or()
            if take() != ')':
                raise PatchError(f'{cell_name}: unbalanced function "{text}"')
        elif token == '0':
            result = 'zero'
        elif token == '1':
            result = 'ones'
        else:
            if token not in pins:
                pins.append(token)
            result = f'value[{token!r}]'
        while peek() == "'":
            take()
            result = f'(~{result})'
        return result

    expression = parse_or()
    if index[0] != len(tokens):
        raise PatchError(f'{cell_name}: trailing text in function "{text}"')
    code = compile(expression, f'<{cell_name}>', 'eval')
    return code, pins


def bus_bits(group, types, cell_name):
    type_name = group.attributes.get('bus_type')
    if type_name not in types:
        raise PatchError(f'{cell_name}: bus {group.args[0]} has unknown bus_type {type_name}')
    first, last = types[type_name]
    step = -1 if first > last else 1
    return [f'{group.args[0]}[{bit}]' for bit in range(first, last + step, step)]


def read_liberty(paths):
    cells = {}
    for path in paths:
        root = parse_liberty_tree(path)
        for library in root.children:
            types = {}
            for child in library.children:
                if child.kind == 'type':
                    types[child.args[0]] = (int(child.attributes['bit_from']), int(child.attributes['bit_to']))
            for child in library.children:
                if child.kind != 'cell':
                    continue
                cell = LibraryCell(child.args[0])
                cell.area = float(child.attributes.get('area', 0) or 0)
                cell.dont_use = child.attributes.get('dont_use', 'false') == 'true'
                for group in child.children:
                    if group.kind == 'type':
                        types[group.args[0]] = (int(group.attributes['bit_from']), int(group.attributes['bit_to']))
                sequential = 'clock_gating_integrated_cell' in child.attributes
                for group in child.children:
                    if group.kind in ('ff', 'ff_bank', 'latch', 'latch_bank', 'statetable', 'memory'):
                        sequential = True
                    if group.kind == 'pin':
                        direction = group.attributes.get('direction', '')
                        if direction not in ('input', 'output', 'inout'):
                            continue
                        name = group.args[0]
                        cell.direction[name] = direction
                        if group.attributes.get('clock', 'false') == 'true':
                            cell.clock_pins.add(name)
                        if direction == 'output' and 'function' in group.attributes:
                            cell.function[name] = group.attributes['function']
                    elif group.kind == 'bus':
                        bits = bus_bits(group, types, cell.name)
                        direction = group.attributes.get('direction', '')
                        cell.buses[group.args[0]] = bits
                        for bit in bits:
                            cell.direction[bit] = direction
                        if group.attributes.get('clock', 'false') == 'true':
                            cell.clock_pins.update(bits)
                cell.inputs = [pin for pin, direction in cell.direction.items() if direction == 'input']
                cell.outputs = outputs = [pin for pin, direction in cell.direction.items() if direction == 'output']
                if 'clock_gating_integrated_cell' in child.attributes:
                    cell.kind = 'clock_gate'
                elif any(group.kind in ('ff', 'ff_bank') for group in child.children):
                    cell.kind = 'register'
                elif sequential or any(pin not in cell.function for pin in outputs):
                    cell.kind = 'macro' if any(group.kind == 'memory' for group in child.children) else 'register'
                elif not outputs:
                    cell.kind = 'load' if cell.inputs else 'physical'
                if cell.kind == 'combinational':
                    for pin in outputs:
                        code, used = compile_function(cell.function[pin], cell.name)
                        unknown = [name for name in used if name not in cell.direction]
                        if unknown:
                            raise PatchError(f'{cell.name}: function of {pin} uses unknown pins {unknown}')
                        cell.evaluate[pin] = code
                    if len(cell.inputs) == 1 and len(outputs) == 1:
                        function = cell.function[outputs[0]].replace(' ', '')
                        single = cell.inputs[0]
                        if function in (single, f'({single})'):
                            cell.unit_input = single
                        elif function in (f'!{single}', f'!({single})', f"{single}'", f'(!{single})'):
                            cell.unit_input = single
                            cell.inverting = True
                cells[cell.name] = cell
    return cells


def gate_table(library, excluded):
    table = {}
    for cell in library.values():
        inputs = cell.inputs
        if cell.kind != 'combinational' or cell.dont_use or len(cell.outputs) != 1 or not 2 <= len(inputs) <= 3:
            continue
        if any(re.fullmatch(pattern, cell.name) for pattern in excluded):
            continue
        size = len(inputs)
        lanes = [np.uint64(sum(1 << row for row in range(1 << size) if (row >> index) & 1)) for index in range(size)]
        mask = np.uint64((1 << (1 << size)) - 1)
        for order in itertools.permutations(inputs):
            value = {pin: lanes[index] for index, pin in enumerate(order)}
            truth = int(eval(cell.evaluate[cell.outputs[0]], {'value': value, 'zero': np.uint64(0),
                                                              'ones': ~np.uint64(0)}) & mask)
            key = (size, truth)
            if key not in table or cell.area < table[key][0]:
                table[key] = (cell.area, cell.name, order)
    return table


# verilog netlist

VERILOG_TOKEN = re.compile(
    r"(?P<space>\s+)|(?P<escaped>\\\S+)|(?P<comment>//[^\n]*|/\*.*?\*/)|(?P<based>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)"
    r"|(?P<identifier>[A-Za-z_][A-Za-z0-9_$]*)|(?P<number>\d+)|(?P<punct>[()\[\]{},;.:=#])", re.S)

CONSTANT_NET = {'0': '<const0>', '1': '<const1>'}


def escape_name(raw):
    return raw.replace('[', '\\[').replace(']', '\\]')


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self):
        self.module = None
        self.port_direction = {}
        self.port_order = []
        self.instances = {}
        self.nets = set()

    def drivers_and_loads(self, library):
        drivers = {}
        loads = defaultdict(list)
        for port, direction in self.port_direction.items():
            if direction == 'input':
                drivers[port] = ('<port>', port)
            else:
                loads[port].append(('<port>', port))
        for instance in self.instances.values():
            cell = library[instance.master]
            for pin, net in instance.pins.items():
                if net is None or net in CONSTANT_NET.values():
                    continue
                if cell.direction.get(pin) == 'output':
                    if net in drivers:
                        raise PatchError(f'net {net} has two drivers: {drivers[net]} and {instance.name}/{pin}')
                    drivers[net] = (instance.name, pin)
                else:
                    loads[net].append((instance.name, pin))
        return drivers, loads


def read_verilog(path, library):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    end = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != end:
            raise PatchError(f'{path}: cannot read "{text[end:end + 40]}"')
        end = match.end()
        kind = match.lastgroup
        if kind not in ('space', 'comment'):
            tokens.append((kind, match.group(kind)))
    if end != len(text):
        raise PatchError(f'{path}: cannot read "{text[end:end + 40]}"')

    netlist = Netlist()
    vectors = {}
    position = 0

    def peek(offset=0):
        return tokens[position + offset] if position + offset < len(tokens) else ('eof', '')

    def take(expected=None):
        nonlocal position
        token = peek()
        if expected is not None and token[1] != expected:
            raise PatchError(f'{path}: expected "{expected}", found "{token[1]}"')
        position += 1
        return token

    def name_of(token):
        kind, value = token
        if kind == 'escaped':
            return escape_name(value[1:])
        if kind == 'identifier':
            return value
        raise PatchError(f'{path}: expected a name, found "{value}"')

    def read_range():
        take('[')
        first = int(take()[1])
        take(':')
        last = int(take()[1])
        take(']')
        return first, last

    def span(first, last):
        step = -1 if first > last else 1
        return list(range(first, last + step, step))

    def expression():
        token = peek()
        if token[1] == '{':
            take('{')
            bits = expression()
            while peek()[1] == ',':
                take(',')
                bits += expression()
            take('}')
            return bits
        if token[0] == 'based' or token[0] == 'number':
            take()
            value = token[1]
            if "'" not in value:
                raise PatchError(f'{path}: unsized constant {value}')
            width, digits = value.split("'")
            base = digits[0].lower()
            if base == 's':
                digits = digits[1:]
                base = digits[0].lower()
            digits = digits[1:].replace('_', '')
            if re.search('[xXzZ]', digits):
                raise PatchError(f'{path}: constant {value} holds x or z')
            number = int(digits, {'b': 2, 'h': 16, 'd': 10, 'o': 8}[base])
            width = int(width) if width else 32
            return [CONSTANT_NET[str((number >> bit) & 1)] for bit in range(width - 1, -1, -1)]
        name = name_of(take())
        if peek()[1] == '[':
            take('[')
            first = int(take()[1])
            last = first
            if peek()[1] == ':':
                take(':')
                last = int(take()[1])
            take(']')
            return [f'{name}[{bit}]' for bit in span(first, last)]
        if name in vectors:
            return [f'{name}[{bit}]' for bit in span(*vectors[name])]
        return [name]

    take('module')
    netlist.module = name_of(take())
    take('(')
    while peek()[1] != ')':
        netlist.port_order.append(name_of(take()))
        if peek()[1] == ',':
            take(',')
    take(')')
    take(';')
    while True:
        kind, value = peek()
        if value == 'endmodule':
            break
        if kind == 'eof':
            raise PatchError(f'{path}: no endmodule')
        if value in ('input', 'output', 'inout', 'wire'):
            take()
            bounds = read_range() if peek()[1] == '[' else None
            while True:
                name = name_of(take())
                if bounds:
                    vectors[name] = bounds
                    bits = [f'{name}[{bit}]' for bit in span(*bounds)]
                else:
                    bits = [name]
                netlist.nets.update(bits)
                if value != 'wire':
                    if value == 'inout':
                        raise PatchError(f'{path}: inout port {name} is not supported')
                    for bit in bits:
                        netlist.port_direction[bit] = value
                if peek()[1] == ',':
                    take(',')
                    continue
                take(';')
                break
            continue
        if value == 'assign':
            raise PatchError(f'{path}: assign statements are not supported')
        master = take()[1] if kind == 'identifier' else None
        if master is None:
            raise PatchError(f'{path}: unexpected "{value}"')
        if peek()[1] == '#':
            raise PatchError(f'{path}: parameters on instance of {master} are not supported')
        name = name_of(take())
        if master not in library:
            raise PatchError(f'{path}: cell {master} of {name} is in no Liberty file')
        cell = library[master]
        instance = Instance(name, master)
        take('(')
        while peek()[1] != ')':
            take('.')
            pin_token = take()
            pin = pin_token[1][1:] if pin_token[0] == 'escaped' else pin_token[1]
            take('(')
            bits = expression() if peek()[1] != ')' else []
            take(')')
            if peek()[1] == ',':
                take(',')
            if not bits:
                continue
            if pin in cell.buses:
                pins = cell.buses[pin]
                if len(pins) != len(bits):
                    raise PatchError(f'{path}: {name}/{pin} has {len(bits)} bits for a {len(pins)}-bit bus')
                for bus_pin, bit in zip(pins, bits):
                    instance.pins[bus_pin] = bit
            else:
                if pin not in cell.direction:
                    raise PatchError(f'{path}: {master} has no pin {pin} ({name})')
                if len(bits) != 1:
                    raise PatchError(f'{path}: {name}/{pin} has {len(bits)} bits')
                instance.pins[pin] = bits[0]
        take(')')
        take(';')
        if name in netlist.instances:
            raise PatchError(f'{path}: instance {name} appears twice')
        netlist.instances[name] = instance
        for net in instance.pins.values():
            if net not in CONSTANT_NET.values():
                netlist.nets.add(net)
    return netlist


def read_def_locations(path):
    locations = {}
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                if stripped.startswith('COMPONENTS '):
                    inside = True
                continue
            if stripped.startswith('END COMPONENTS'):
                break
            statement.append(stripped)
            if stripped.endswith(';'):
                words = ' '.join(statement).split()
                statement = []
                if not words or words[0] != '-':
                    raise PatchError(f'{path}: cannot parse component line "{" ".join(words)}"')
                locations[words[1]] = None
                for index, word in enumerate(words):
                    if word in ('PLACED', 'FIXED', 'COVER') and words[index + 1] == '(':
                        locations[words[1]] = (int(words[index + 2]), int(words[index + 3]))
                        break
    if not inside:
        raise PatchError(f'{path}: no COMPONENTS section')
    return locations


# simulation

REGISTER_SUFFIX = re.compile(r'\$_[A-Z0-9_]+_$')


def base_name(name):
    return REGISTER_SUFFIX.sub('', name)


BUS_BIT = re.compile(r'^(.*)\[(\d+)\\?\](.*)$')


class Patterns:
    def __init__(self, count, seeds, examples=()):
        self.block_words = max(1, (count + 63) // 64)
        self.seeds = list(seeds)
        self.examples = list(examples)
        self.example_words = (len(self.examples) + 63) // 64
        self.words = self.block_words * len(self.seeds) + self.example_words
        self.count = self.words * 64
        self.zero = np.zeros(self.words, dtype=np.uint64)
        self.ones = ~self.zero
        self.cache = {}
        self.bus_cache = {}
        self.lanes = np.arange(64, dtype=np.uint64)

    def generator(self, seed, key):
        digest = hashlib.blake2b(f'{seed}/{key}'.encode(), digest_size=8).digest()
        return np.random.Generator(np.random.PCG64(int.from_bytes(digest, 'little')))

    def variable(self, key):
        if key not in self.cache:
            self.cache[key] = np.concatenate([self.block(seed, key) for seed in self.seeds] + [self.example_block(key)])
        return self.cache[key]

    def example_block(self, key):
        # Counterexamples of earlier rounds take a lane each, with random values where they leave a variable open.
        if not self.examples:
            return np.zeros(0, dtype=np.uint64)
        random = self.generator(0, key).bit_generator.random_raw(self.example_words).astype(np.uint64)
        lanes = np.array([(random[index // 64] >> np.uint64(index % 64)) & np.uint64(1)
                          for index in range(self.example_words * 64)], dtype=np.uint64)
        for index, example in enumerate(self.examples):
            if key in example:
                lanes[index] = example[key]
        return np.bitwise_or.reduce((lanes.reshape(self.example_words, 64) << self.lanes), axis=1)

    def bus_values(self, seed, bus):
        if (seed, bus) not in self.bus_cache:
            generator = self.generator(seed, 'bus:' + bus)
            small = generator.integers(0, 16, size=(self.block_words, 64), dtype=np.uint64)
            tiny = generator.integers(0, 4, size=(self.block_words, 64), dtype=np.uint64)
            self.bus_cache[(seed, bus)] = (small, tiny)
        return self.bus_cache[(seed, bus)]

    def block(self, seed, key):
        generator = self.generator(seed, key)
        first, second, third = generator.bit_generator.random_raw((3, self.block_words)).astype(np.uint64)
        bias = generator.integers(0, 4, size=self.block_words)
        leaning = np.stack([first & second & third, first & second, first | second, first | second | third])
        columns = np.arange(self.block_words)
        mode = columns % 16
        match = BUS_BIT.match(key)

        # Half the words are uniform. The rest lean toward 0 or 1, per variable or all together, or give
        # each bus a small number, its complement or a one-hot value, so that decodes of wide buses
        # and rare conjunctions are also seen true.
        value = first.copy()
        own = (mode == 8) | (mode == 9) | ((mode >= 12) & (match is None))
        value[own] = leaning[bias[own], columns[own]]
        value[mode == 10] = leaning[0][mode == 10]
        value[mode == 11] = leaning[3][mode == 11]
        if match:
            bus = match.group(1) + '[]' + match.group(3)
            bit = np.uint64(int(match.group(2)))
            small, tiny = self.bus_values(seed, bus)
            one = np.uint64(1)
            packed = {
                12: ((small >> bit) & one) << self.lanes,
                14: ((~small >> bit) & one) << self.lanes,
                15: (tiny == bit).astype(np.uint64) << self.lanes,
            }
            packed[13] = packed[12]
            for word_mode, lanes in packed.items():
                words = mode == word_mode
                value[words] = np.bitwise_or.reduce(lanes, axis=1)[words]
        return value


def variable_key(instance, pin, kind, register_base):
    if kind in ('register', 'clock_gate'):
        return f'register:{register_base.get(instance.name, instance.name)}:{pin}'
    return f'{kind}:{instance.name}:{pin}'


def register_bases(netlist, library):
    names = [name for name, instance in netlist.instances.items()
             if library[instance.master].kind in ('register', 'clock_gate')]
    counts = defaultdict(int)
    for name in names:
        counts[base_name(name)] += 1
    return {name: base_name(name) if counts[base_name(name)] == 1 else name for name in names}


def simulate(netlist, library, patterns, register_base):
    values = {CONSTANT_NET['0']: patterns.zero, CONSTANT_NET['1']: patterns.ones}
    drivers, loads = netlist.drivers_and_loads(library)
    for port, direction in netlist.port_direction.items():
        if direction == 'input':
            values[port] = patterns.variable(f'port:{port}')
    waiting = {}
    users = defaultdict(list)
    ready = []
    for instance in netlist.instances.values():
        cell = library[instance.master]
        if cell.kind in ('register', 'clock_gate', 'macro'):
            for pin in cell.outputs:
                net = instance.pins.get(pin)
                if net is not None:
                    values[net] = patterns.variable(variable_key(instance, pin, cell.kind, register_base))
    undriven = []
    for net in netlist.nets:
        if net not in drivers and net not in values:
            values[net] = patterns.variable(f'undriven:{net}')
            if loads.get(net):
                undriven.append(net)
    for instance in netlist.instances.values():
        cell = library[instance.master]
        if cell.kind != 'combinational':
            continue
        missing = [pin for pin in cell.inputs if pin not in instance.pins]
        if missing:
            raise PatchError(f'{instance.name}: inputs {missing} are not connected')
        pending = 0
        for pin in cell.inputs:
            net = instance.pins[pin]
            if net not in values:
                pending += 1
                users[net].append(instance.name)
        waiting[instance.name] = pending
        if pending == 0:
            ready.append(instance.name)
    done = 0
    while ready:
        name = ready.pop()
        done += 1
        instance = netlist.instances[name]
        cell = library[instance.master]
        inputs = {pin: values[instance.pins[pin]] for pin in cell.inputs}
        for pin, code in cell.evaluate.items():
            net = instance.pins.get(pin)
            if net is None:
                continue
            values[net] = eval(code, {'value': inputs, 'zero': patterns.zero, 'ones': patterns.ones})
            for user in users.pop(net, ()):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
    if done != len(waiting):
        stuck = sorted(name for name, pending in waiting.items() if pending)[:10]
        raise PatchError(f'combinational loop or undriven input through {stuck}')
    return values, undriven


def clock_source(netlist, library, drivers, net):
    seen = 0
    inverted = False
    while seen < 200:
        seen += 1
        if net in CONSTANT_NET.values():
            return net
        driver = drivers.get(net)
        if driver is None:
            return f'<undriven {net}>'
        instance_name, pin = driver
        if instance_name == '<port>':
            return ('!' if inverted else '') + pin
        instance = netlist.instances[instance_name]
        cell = library[instance.master]
        if cell.kind == 'clock_gate':
            return ('!' if inverted else '') + instance_name
        if cell.kind == 'combinational' and cell.unit_input:
            inverted ^= cell.inverting
            net = instance.pins[cell.unit_input]
            continue
        if cell.kind == 'combinational' and not cell.inputs:
            return CONSTANT_NET['1'] if eval(cell.evaluate[pin], {'value': {}, 'zero': 0, 'ones': 1}) else CONSTANT_NET['0']
        return f'<logic {instance_name}>'
    raise PatchError(f'clock path from {net} does not end')


# the patch

class Patcher:
    def __init__(self, options, library, old, new, locations, seeds, examples, cache, hints, banned):
        self.options = options
        self.seeds = seeds
        self.examples = examples
        self.cache = cache
        self.hints = hints
        self.library = library
        self.old = old
        self.new = new
        self.locations = locations
        self.operations = []
        self.new_cells = {}
        self.new_nets = set()
        self.names_in_use = set(old.instances) | set(old.nets) | set(new.instances)
        self.counter = 0
        self.memo = {}
        self.decisions = []
        self.banned = banned
        self.reused = set()
        self.overloaded = []
        self.connected = defaultdict(set)
        self.lost = defaultdict(set)

    def fresh(self, kind):
        while True:
            self.counter += 1
            name = f'eco_{kind}_{self.counter}'
            if name not in self.names_in_use:
                self.names_in_use.add(name)
                return name

    def add_cell(self, name, master, role, position):
        self.operations.append(('add_cell', name, master))
        self.new_cells[name] = {'name': name, 'master': master, 'role': role, 'position': position}

    def add_net(self, kind='net'):
        name = self.fresh(kind)
        self.operations.append(('add_net', name))
        self.new_nets.add(name)
        return name

    def connect(self, instance, pin, net):
        self.operations.append(('connect', instance, pin, net))
        if net not in self.new_nets:
            self.fanout[net] += 1
            self.connected[net].add((instance, pin))

    def disconnect(self, instance, pin, net):
        self.operations.append(('disconnect', instance, pin))
        if net is not None and net not in CONSTANT_NET.values():
            self.fanout[net] -= 1
            self.lost[net].add((instance, pin))

    def prepare(self):
        library = self.library
        old, new = self.old, self.new
        self.old_base = register_bases(old, library)
        self.new_base = register_bases(new, library)
        old_by_base = defaultdict(list)
        for name, base in self.old_base.items():
            old_by_base[base].append(name)
        self.match = {}
        for name, instance in new.instances.items():
            kind = library[instance.master].kind
            if kind not in ('register', 'clock_gate', 'macro'):
                continue
            if name in old.instances and library[old.instances[name].master].kind == kind:
                self.match[name] = name
            elif kind != 'macro' and len(old_by_base.get(self.new_base[name], [])) == 1:
                self.match[name] = old_by_base[self.new_base[name]][0]
        matched = set(self.match.values())
        self.unmatched_old = sorted(name for name, instance in old.instances.items()
                                    if library[instance.master].kind in ('register', 'clock_gate', 'macro')
                                    and name not in matched)
        for name, target in self.match.items():
            if library[old.instances[target].master].kind != library[new.instances[name].master].kind:
                raise PatchError(f'{name} is a {library[new.instances[name].master].kind} in the new netlist '
                                 f'and a {library[old.instances[target].master].kind} in the old one')
        for name, instance in new.instances.items():
            if library[instance.master].kind == 'macro' and name not in self.match:
                raise PatchError(f'macro {name} of the new netlist is not in the old one')

        # Both netlists share every free variable, so an old register's outputs take the new name's key.
        shared_base = dict(self.old_base)
        for name, target in self.match.items():
            if name in self.new_base:
                shared_base[target] = self.new_base[name]
        self.old_key_base = shared_base

        self.patterns = Patterns(self.options.patterns, self.seeds, self.examples)
        key = (tuple(self.seeds), len(self.examples))
        if key not in self.cache:
            self.cache.clear()
            self.cache[key] = (simulate(old, library, self.patterns, self.old_key_base),
                               simulate(new, library, self.patterns, self.new_base))
        (self.old_values, self.old_undriven), (self.new_values, self.new_undriven) = self.cache[key]
        self.old_drivers, self.old_loads = old.drivers_and_loads(library)
        self.new_drivers, self.new_loads = new.drivers_and_loads(library)
        self.fanout = defaultdict(int)
        for net, pins in self.old_loads.items():
            self.fanout[net] = len(pins)

        # clock nets, kept out of the reuse
        self.clock_nets = set()
        for instance in old.instances.values():
            cell = library[instance.master]
            for pin in cell.clock_pins:
                net = instance.pins.get(pin)
                while net is not None and net not in self.clock_nets:
                    self.clock_nets.add(net)
                    driver = self.old_drivers.get(net)
                    if driver is None or driver[0] == '<port>':
                        break
                    driver_cell = library[old.instances[driver[0]].master]
                    net = old.instances[driver[0]].pins.get(driver_cell.unit_input) if driver_cell.unit_input else None
            if cell.kind == 'clock_gate':
                for pin in cell.outputs:
                    self.clock_nets.add(instance.pins.get(pin))

        self.count = self.patterns.count
        if 'pool' not in self.cache:
            pool = defaultdict(list)
            for net, value in self.old_values.items():
                if net in CONSTANT_NET.values() or net in self.clock_nets or net in self.old_undriven:
                    continue
                if net in self.old_drivers and not self.weak(value):
                    pool[value.tobytes()].append(net)
            signatures = list(pool)
            matrix = np.array([np.frombuffer(signature, dtype=np.uint64) for signature in signatures])
            self.cache['pool'] = (pool, signatures, matrix, gate_table(self.library, self.options.cover_exclude))
        self.pool, self.signatures, self.matrix, self.gates = self.cache['pool']

    def weak(self, value):
        ones = int(np.unpackbits(value.view(np.uint8)).sum())
        return min(ones, self.count - ones) < self.options.min_toggles

    def is_constant(self, value):
        if not value.any():
            return CONSTANT_NET['0']
        if not (~value).any():
            return CONSTANT_NET['1']
        return None

    def tier(self, net):
        driver = self.old_drivers[net]
        if driver[0] == '<port>' or net in self.old.port_direction:
            return 2
        if re.fullmatch(self.options.delay_cells, self.old.instances[driver[0]].master):
            return 1
        return 0

    def distance(self, net, position):
        driver = self.old_drivers[net]
        if position is None or driver[0] == '<port>' or self.locations.get(driver[0]) is None:
            return 0
        x, y = self.locations[driver[0]]
        return abs(x - position[0]) + abs(y - position[1])

    def choose(self, candidates, position, strict=True, net=None):
        limit = self.options.max_fanout
        usable = [candidate for candidate in candidates if (not strict or self.fanout[candidate] + 1 <= limit)
                  and (net, candidate) not in self.banned]
        if not usable:
            return None
        return min(usable, key=lambda net: (self.tier(net), self.distance(net, position), self.fanout[net], net))

    def location_of(self, instance_name):
        if self.locations.get(instance_name):
            return self.locations[instance_name]
        if instance_name in self.new_cells:
            return self.new_cells[instance_name]['position']
        return None

    def resolve(self, net, position, user):
        if net in CONSTANT_NET.values():
            return self.tie(net, user, position)
        if net in self.memo:
            return self.memo[net]
        value = self.new_values[net]
        driver = self.new_drivers.get(net)
        if driver is None:
            raise PatchError(f'net {net} of the new netlist has no driver')
        constant = self.is_constant(value)
        driver_cell = None if driver[0] == '<port>' else self.library[self.new.instances[driver[0]].master]
        if constant and (driver_cell is not None and driver_cell.kind == 'combinational' and not driver_cell.inputs):
            return self.tie(constant, user, position)
        if driver[0] == '<port>' or driver_cell.kind in ('register', 'clock_gate', 'macro') and driver[0] in self.match:
            return self.reuse_source(net, driver, position)
        if not self.weak(value):
            chosen = self.choose(self.pool.get(value.tobytes(), ()), position, net=net)
            if chosen:
                self.reused.add(chosen)
                self.decisions.append((net, 'equal', [chosen], None))
                return chosen
            complement = self.choose(self.pool.get((~value).tobytes(), ()), position, net=(net, '~'))
            if complement:
                self.reused.add(complement)
                self.decisions.append(((net, '~'), 'complement', [complement], None))
                output = self.add_net()
                inverter = self.fresh('inv')
                self.add_cell(inverter, self.options.inverter, 'inverter', position)
                self.connect(inverter, self.inverter_pins[0], complement)
                self.connect(inverter, self.inverter_pins[1], output)
                self.memo[net] = output
                return output
        if driver_cell.kind in ('register', 'clock_gate'):
            return self.create_register(driver[0], position)
        if driver_cell.kind != 'combinational':
            raise PatchError(f'{net} is driven by {driver[0]}, which the patch cannot copy')
        if not self.weak(value) and not self.cheap_copy(driver[0]) and (net, 'cover') not in self.banned:
            covered = self.cover(net, value, position)
            if covered:
                return covered
        return self.copy_cell(driver[0], position)

    def reuse_source(self, net, driver, position):
        # An input port or a kept register is taken from its own net or a buffer of it, found by the
        # wiring rather than by the patterns.
        if driver[0] == '<port>':
            root = driver[1]
        else:
            root = self.old.instances[self.match[driver[0]]].pins.get(driver[1])
        if root is None:
            raise PatchError(f'{self.match[driver[0]]}/{driver[1]} drives nothing in the old netlist')
        tree = [root]
        for current in tree:
            for name, pin in self.old_loads.get(current, ()):
                if name == '<port>':
                    continue
                cell = self.library[self.old.instances[name].master]
                output = self.old.instances[name].pins.get(cell.outputs[0]) if cell.outputs else None
                if cell.unit_input == pin and not cell.inverting and output and output not in self.clock_nets:
                    tree.append(output)
        chosen = self.choose(tree, position)
        if chosen is None:
            # Every copy of this net is at the fanout limit, so the least loaded one is taken and listed.
            chosen = self.choose(tree, position, strict=False)
            self.overloaded.append(chosen)
        self.reused.add(chosen)
        return chosen

    def cheap_copy(self, source):
        instance = self.new.instances[source]
        for pin in self.library[instance.master].inputs:
            net = instance.pins[pin]
            if net in CONSTANT_NET.values() or net in self.memo:
                continue
            value = self.new_values[net]
            if self.weak(value) or not self.choose(self.pool.get(value.tobytes(), ()), None):
                return False
        return True

    def popcount(self, words):
        return np.unpackbits(np.ascontiguousarray(words).view(np.uint8).reshape(len(words), -1), axis=1).sum(axis=1)

    def cover(self, net, value, position):
        # A net that no old net equals may still be an OR or AND of two or three old nets or their
        # complements, such as a flag made of the existing saturation selects. One kit cell then
        # takes the place of a copied cone.
        ones = int(np.unpackbits(value.view(np.uint8)).sum())
        if not self.count // 64 <= ones <= self.count - self.count // 64 or not len(self.matrix):
            return None
        for operation in ('or', 'and'):
            target = value if operation == 'or' else ~value
            positive = np.nonzero(~(self.matrix & ~target).any(axis=1))[0]
            negative = np.nonzero(~(~self.matrix & ~target).any(axis=1))[0]
            rows = np.concatenate([positive, negative])
            inverted = np.concatenate([np.zeros(len(positive), bool), np.ones(len(negative), bool)])
            if not len(rows):
                continue
            literals = self.matrix[rows] ^ np.where(inverted[:, None], ~np.uint64(0), np.uint64(0))
            remaining = target.copy()
            chosen = []
            for _ in range(self.options.cover_inputs):
                gain = self.popcount(literals & remaining)
                best = int(np.argmax(gain))
                if gain[best] == 0:
                    break
                chosen.append(best)
                remaining &= ~literals[best]
                if not remaining.any():
                    break
            if remaining.any() or len(chosen) < 2:
                continue
            nets = []
            for index in chosen:
                candidate = self.choose(self.pool[self.signatures[rows[index]]], position)
                if candidate is None:
                    break
                nets.append(candidate)
            if len(nets) != len(chosen):
                continue
            size = len(chosen)
            truth = 0
            for row in range(1 << size):
                literal = [bool((row >> index) & 1) ^ bool(inverted[chosen[index]]) for index in range(size)]
                hit = any(literal)
                truth |= int(hit if operation == 'or' else not hit) << row
            gate = self.gates.get((size, truth))
            if gate is None:
                continue
            _, master, order = gate
            self.decisions.append(((net, 'cover'), f'{operation} by {master}', nets,
                                   (operation, [bool(inverted[index]) for index in chosen])))
            name = self.fresh('cell')
            self.add_cell(name, master, 'cover', position)
            output = self.add_net()
            self.memo[net] = output
            self.connect(name, self.library[master].outputs[0], output)
            for pin, candidate in zip(order, nets):
                self.reused.add(candidate)
                self.connect(name, pin, candidate)
            return output
        return None

    def tie(self, constant, user, position):
        key = (constant, user)
        if key not in self.memo:
            output = self.add_net()
            name = self.fresh('tie')
            master = self.options.tie_high if constant == CONSTANT_NET['1'] else self.options.tie_low
            self.add_cell(name, master, 'tie', position)
            self.connect(name, self.library[master].outputs[0], output)
            self.memo[key] = output
        return self.memo[key]

    def copy_cell(self, source, position):
        instance = self.new.instances[source]
        cell = self.library[instance.master]
        name = self.fresh('cell')
        self.add_cell(name, instance.master, 'logic', position)
        self.new_cells[name]['source'] = source
        for pin in cell.outputs:
            net = instance.pins.get(pin)
            if net is None:
                continue
            output = self.add_net()
            self.memo[net] = output
            self.connect(name, pin, output)
        for pin in cell.inputs:
            self.connect(name, pin, self.resolve(instance.pins[pin], position, name))
        return self.memo[instance.pins[self.requested_output(instance, cell)]]

    def requested_output(self, instance, cell):
        for pin in cell.outputs:
            if instance.pins.get(pin) is not None:
                return pin
        raise PatchError(f'{instance.name} drives nothing')

    def create_register(self, name, position):
        instance = self.new.instances[name]
        cell = self.library[instance.master]
        if name in self.old.instances:
            raise PatchError(f'new register {name} has the name of an old {self.old.instances[name].master}')
        self.names_in_use.add(name)
        position = self.hints.get(name, position)
        self.add_cell(name, instance.master, 'register' if cell.kind == 'register' else 'clock gate', position)
        for pin in cell.outputs:
            net = instance.pins.get(pin)
            if net is None:
                continue
            output = self.add_net('clock' if cell.kind == 'clock_gate' else 'net')
            self.memo[net] = output
            self.connect(name, pin, output)
        self.queue.append(name)
        return self.memo[instance.pins[self.requested_output(instance, cell)]]

    def targets(self, instance):
        cell = self.library[instance.master]
        return [pin for pin in cell.inputs if pin not in cell.clock_pins]

    def run(self):
        library = self.library
        inverter = library[self.options.inverter]
        self.inverter_pins = (inverter.inputs[0], inverter.outputs[0])
        self.prepare()
        old, new = self.old, self.new
        self.queue = []
        changed = []
        for name in sorted(self.match):
            instance = new.instances[name]
            old_instance = old.instances[self.match[name]]
            for pin in self.targets(instance):
                new_net = instance.pins.get(pin)
                old_net = old_instance.pins.get(pin)
                if new_net is None:
                    if old_net is not None:
                        raise PatchError(f'{name}/{pin} is open in the new netlist only')
                    continue
                if old_net is None or not np.array_equal(self.new_values[new_net], self.old_values[old_net]):
                    changed.append((old_instance.name, pin, old_net, new_net))
        ignored = [re.compile(pattern) for pattern in self.options.ignore_output]
        changed_outputs = []
        for port, direction in new.port_direction.items():
            if direction != 'output' or any(pattern.fullmatch(port) for pattern in ignored):
                continue
            if old.port_direction.get(port) != 'output':
                raise PatchError(f'output {port} is missing from the old netlist')
            if not np.array_equal(self.new_values[port], self.old_values[port]):
                changed_outputs.append(port)
        if set(new.port_direction) != set(old.port_direction):
            raise PatchError('the two netlists have different ports')

        for instance_name, pin, old_net, new_net in changed:
            self.disconnect(instance_name, pin, old_net)
        for instance_name, pin, old_net, new_net in changed:
            position = self.location_of(instance_name)
            self.connect(instance_name, pin, self.resolve(new_net, position, instance_name))
        for port in changed_outputs:
            driver = self.old_drivers[port]
            if driver[0] == '<port>':
                raise PatchError(f'output {port} is driven by an input')
            self.operations.append(('disconnect', driver[0], driver[1]))
            self.lost[port].add(driver)
            name = self.fresh('buf')
            self.add_cell(name, self.options.buffer, 'output buffer', self.location_of(driver[0]))
            buffer = library[self.options.buffer]
            self.connect(name, buffer.outputs[0], port)
            self.connect(name, buffer.inputs[0], self.resolve(port, self.location_of(driver[0]), name))

        for name in sorted(new.instances):
            kind = library[new.instances[name].master].kind
            if kind in ('register', 'clock_gate') and name not in self.match and name not in self.new_cells:
                self.create_register(name, None)
        created = []
        while self.queue:
            name = self.queue.pop(0)
            created.append(name)
            instance = new.instances[name]
            position = self.new_cells[name]['position']
            for pin in self.targets(instance):
                if instance.pins.get(pin) is not None:
                    self.connect(name, pin, self.resolve(instance.pins[pin], position, name))

        # clocks of new and moved registers
        self.clock_changes = []
        for name in sorted(created):
            instance = new.instances[name]
            for pin in sorted(library[instance.master].clock_pins):
                source = clock_source(new, library, self.new_drivers, instance.pins.get(pin))
                self.check_source(name, source)
                self.operations.append(('clock', name, pin, self.source_name(source)))
        for name in sorted(self.match):
            instance = new.instances[name]
            old_instance = old.instances[self.match[name]]
            for pin in sorted(library[instance.master].clock_pins):
                source = self.source_name(clock_source(new, library, self.new_drivers, instance.pins.get(pin)))
                old_source = clock_source(old, library, self.old_drivers, old_instance.pins.get(pin))
                if source != old_source:
                    self.check_source(name, source)
                    self.operations.append(('disconnect', old_instance.name, pin))
                    self.lost[old_instance.pins.get(pin)].add((old_instance.name, pin))
                    self.operations.append(('clock', old_instance.name, pin, source))
                    self.clock_changes.append((old_instance.name, pin, old_source, source))

        self.changed = changed
        self.changed_outputs = changed_outputs
        self.created = created
        self.sweep()

    def register_positions(self):
        # A new register is placed at the median of the old drivers that its copied fan-in reaches,
        # or of new registers placed so, since nothing else tells where its inputs come from.
        inputs = defaultdict(list)
        driver = {}
        for operation in self.operations:
            if operation[0] != 'connect' or operation[1] not in self.new_cells:
                continue
            cell = self.library[self.new_cells[operation[1]]['master']]
            if cell.direction.get(operation[2]) == 'output':
                driver[operation[3]] = operation[1]
            elif operation[2] not in cell.clock_pins:
                inputs[operation[1]].append(operation[3])
        positions = {}
        for _ in range(3):
            for name in self.created:
                points = []
                stack = list(inputs[name])
                seen = set()
                while stack:
                    net = stack.pop()
                    if net in seen:
                        continue
                    seen.add(net)
                    if net in driver:
                        source = driver[net]
                        if source in positions and source != name:
                            points.append(positions[source])
                        elif self.new_cells[source]['role'] not in ('register', 'clock gate'):
                            stack.extend(inputs[source])
                    elif net in self.old_drivers and self.old_drivers[net][0] != '<port>':
                        point = self.locations.get(self.old_drivers[net][0])
                        if point:
                            points.append(point)
                if points:
                    positions[name] = (sorted(point[0] for point in points)[len(points) // 2],
                                       sorted(point[1] for point in points)[len(points) // 2])
        return positions

    def source_name(self, source):
        if source in self.match:
            return self.match[source]
        return source

    def check_source(self, name, source):
        if source.startswith('<') or source.startswith('!'):
            raise PatchError(f'clock of {name} comes from {source}, which the patch cannot name')

    def sweep(self):
        library = self.library
        old = self.old
        live = defaultdict(int)
        antenna = defaultdict(list)
        pins = {name: dict(instance.pins) for name, instance in old.instances.items()}
        for operation in self.operations:
            if operation[0] == 'disconnect' and operation[1] in pins:
                pins[operation[1]].pop(operation[2], None)
            elif operation[0] == 'connect' and operation[1] in pins:
                pins[operation[1]][operation[2]] = operation[3]
        added_loads = defaultdict(int)
        for operation in self.operations:
            if operation[0] == 'connect' and operation[1] not in pins:
                cell = library[self.new_cells[operation[1]]['master']]
                if cell.direction.get(operation[2]) == 'input':
                    added_loads[operation[3]] += 1
        for port, direction in old.port_direction.items():
            if direction == 'output':
                live[port] += 1
        for name, connections in pins.items():
            cell = library[old.instances[name].master]
            for pin, net in connections.items():
                if cell.direction.get(pin) == 'output' or net in CONSTANT_NET.values():
                    continue
                if cell.kind == 'load':
                    antenna[net].append(name)
                else:
                    live[net] += 1
        for net, count in added_loads.items():
            live[net] += count
        # Only logic that the patch leaves without loads is swept. Older dead ends stay as they are.
        removed = []
        removed_set = set()
        candidates = set()
        for net in list(self.lost):
            driver = self.old_drivers.get(net)
            if driver and driver[0] != '<port>' and library[old.instances[driver[0]].master].kind == 'combinational':
                candidates.add(driver[0])
        candidates = sorted(candidates)
        while candidates:
            next_round = []
            for name in candidates:
                if name in removed_set:
                    continue
                cell = library[old.instances[name].master]
                outputs = [pins[name].get(pin) for pin in cell.outputs if pins[name].get(pin) is not None]
                if any(live[net] > 0 for net in outputs):
                    continue
                removed.append(name)
                removed_set.add(name)
                for net in outputs:
                    for diode in antenna.pop(net, []):
                        if diode not in removed_set:
                            removed.append(diode)
                            removed_set.add(diode)
                for pin in cell.inputs:
                    net = pins[name].get(pin)
                    if net is None or net in CONSTANT_NET.values():
                        continue
                    live[net] -= 1
                    self.lost[net].add((name, pin))
                    if live[net] == 0:
                        driver = self.old_drivers.get(net)
                        if driver and driver[0] != '<port>' and library[old.instances[driver[0]].master].kind == 'combinational':
                            next_round.append(driver[0])
            candidates = next_round
        self.removed_cells = removed
        for name in removed:
            self.operations.append(('remove_cell', name))

        # nets left without pins
        remaining = defaultdict(int)
        for name, connections in pins.items():
            if name in removed_set:
                continue
            for net in connections.values():
                remaining[net] += 1
        for net in added_loads:
            remaining[net] += 1
        for operation in self.operations:
            if operation[0] == 'connect' and operation[1] not in pins:
                remaining[operation[3]] += 1
        self.removed_nets = sorted(net for net in old.nets
                                   if remaining[net] == 0 and net not in old.port_direction
                                   and (self.old_drivers.get(net) or self.old_loads.get(net)))
        for net in self.removed_nets:
            self.operations.append(('remove_net', net))
        removed_nets = set(self.removed_nets)
        touched = set(self.connected) | set(net for net, lost in self.lost.items() if lost)
        self.rerouted = sorted(net for net in touched if net in old.nets and net not in removed_nets
                               and net not in self.new_nets)


# check of the patch

def apply_operations(old, new_cells, operations, library):
    patched = Netlist()
    patched.module = old.module
    patched.port_direction = dict(old.port_direction)
    patched.port_order = list(old.port_order)
    patched.nets = set(old.nets)
    for name, instance in old.instances.items():
        copy = Instance(name, instance.master)
        copy.pins = dict(instance.pins)
        patched.instances[name] = copy
    clocks = {}
    problems = []
    for operation in operations:
        kind = operation[0]
        if kind == 'add_cell':
            if operation[1] in patched.instances:
                problems.append(f'cell {operation[1]} exists already')
            patched.instances[operation[1]] = Instance(operation[1], operation[2])
        elif kind == 'add_net':
            if operation[1] in patched.nets:
                problems.append(f'net {operation[1]} exists already')
            patched.nets.add(operation[1])
        elif kind == 'connect':
            instance = patched.instances.get(operation[1])
            if instance is None or operation[3] not in patched.nets:
                problems.append(f'connect {operation[1:]} names a missing cell or net')
                continue
            if operation[2] in instance.pins:
                problems.append(f'connect {operation[1]}/{operation[2]}: the pin is connected already')
            instance.pins[operation[2]] = operation[3]
        elif kind == 'disconnect':
            instance = patched.instances.get(operation[1])
            if instance is None or operation[2] not in instance.pins:
                problems.append(f'disconnect {operation[1]}/{operation[2]}: no such connection')
                continue
            del instance.pins[operation[2]]
        elif kind == 'clock':
            instance = patched.instances.get(operation[1])
            if instance is None or operation[2] in instance.pins:
                problems.append(f'clock {operation[1]}/{operation[2]}: missing cell or pin connected already')
                continue
            source = operation[3]
            if source not in patched.instances and source not in patched.port_direction:
                problems.append(f'clock {operation[1]}/{operation[2]}: no source {source}')
            clocks[(operation[1], operation[2])] = source
        elif kind == 'remove_cell':
            if operation[1] not in patched.instances:
                problems.append(f'remove of missing cell {operation[1]}')
            patched.instances.pop(operation[1], None)
        elif kind == 'remove_net':
            users = [name for name, instance in patched.instances.items() if operation[1] in instance.pins.values()]
            if users:
                problems.append(f'net {operation[1]} is removed while {users[:3]} use it')
            patched.nets.discard(operation[1])
    # Each eco_clock joins the pin to the net that its source drives.
    for (name, pin), source in clocks.items():
        if source in patched.port_direction:
            net = source
        else:
            gate = patched.instances[source]
            cell = library[gate.master]
            net = gate.pins.get(cell.outputs[0])
            if net is None:
                problems.append(f'clock source {source} drives no net')
                continue
        patched.instances[name].pins[pin] = net
    for name in new_cells:
        instance = patched.instances.get(name)
        if instance is None:
            continue
        cell = library[instance.master]
        open_pins = [pin for pin in cell.inputs if pin not in instance.pins]
        if open_pins:
            problems.append(f'new cell {name} has open inputs {open_pins}')
    return patched, problems


def shared_keys(patched, new, library, patcher):
    patched_base = register_bases(patched, library)
    new_base = register_bases(new, library)
    match = dict(patcher.match)
    for name in patcher.created:
        match[name] = name
    key_base = dict(patched_base)
    for name, target in match.items():
        if target in patched.instances and name in new_base:
            key_base[target] = new_base[name]
    return key_base, new_base, match


def free_key(netlist, library, drivers, net, key_base):
    driver = drivers.get(net)
    if driver is None:
        return f'undriven:{net}'
    if driver[0] == '<port>':
        return f'port:{net}'
    instance = netlist.instances[driver[0]]
    cell = library[instance.master]
    if cell.kind in ('register', 'clock_gate', 'macro'):
        return variable_key(instance, driver[1], cell.kind, key_base)
    return None


def cone(netlist, library, drivers, net, key_base, limit):
    order = []
    free = {}
    seen = set()
    placed = set()
    stack = [(net, False)]
    while stack:
        current, expanded = stack.pop()
        if current in CONSTANT_NET.values():
            continue
        name = drivers.get(current, ('<none>',))[0]
        if expanded:
            if name not in placed:
                placed.add(name)
                order.append(name)
            continue
        if current in seen:
            continue
        seen.add(current)
        key = free_key(netlist, library, drivers, current, key_base)
        if key:
            free[current] = key
            if len(set(free.values())) > limit:
                return None, None
            continue
        stack.append((current, True))
        instance = netlist.instances[name]
        for pin in library[instance.master].inputs:
            stack.append((instance.pins[pin], False))
    return order, free


def evaluate_cone(netlist, library, order, free, inputs, zero, ones):
    values = {CONSTANT_NET['0']: zero, CONSTANT_NET['1']: ones}
    for net, key in free.items():
        values[net] = inputs[key]
    for name in order:
        instance = netlist.instances[name]
        cell = library[instance.master]
        pins = {pin: values[instance.pins[pin]] for pin in cell.inputs}
        for pin, code in cell.evaluate.items():
            if instance.pins.get(pin) is not None:
                values[instance.pins[pin]] = eval(code, {'value': pins, 'zero': zero, 'ones': ones})
    return values


def exhaustive(patched, new, library, options, patcher, targets):
    # Targets whose fan-in reaches few free variables are compared over every input value, which
    # proves them. Wider ones, such as the datapath's, rest on the random patterns alone.
    key_base, new_base, _ = shared_keys(patched, new, library, patcher)
    patched_drivers, _ = patched.drivers_and_loads(library)
    new_drivers, _ = new.drivers_and_loads(library)
    limit = options.exhaustive_inputs
    proved, unproved, failed, examples = [], [], [], []
    for label, patched_net, new_net in targets:
        patched_order, patched_free = cone(patched, library, patched_drivers, patched_net, key_base, limit)
        new_order, new_free = cone(new, library, new_drivers, new_net, new_base, limit) if patched_order is not None else (None, None)
        if new_order is None:
            unproved.append(label)
            continue
        keys = sorted(set(patched_free.values()) | set(new_free.values()))
        if len(keys) > limit:
            unproved.append(label)
            continue
        words = max(1, (1 << len(keys)) // 64)
        index = np.arange(words, dtype=np.uint64)
        inputs = {}
        for position, key in enumerate(keys):
            if position < 6:
                word = sum(1 << lane for lane in range(64) if (lane >> position) & 1)
                inputs[key] = np.full(words, word, dtype=np.uint64)
            else:
                inputs[key] = np.where((index >> np.uint64(position - 6)) & np.uint64(1), ~np.uint64(0), np.uint64(0))
        zero = np.zeros(words, dtype=np.uint64)
        patched_values = evaluate_cone(patched, library, patched_order, patched_free, inputs, zero, ~zero)
        new_values = evaluate_cone(new, library, new_order, new_free, inputs, zero, ~zero)
        difference = patched_values[patched_net] ^ new_values[new_net]
        if not difference.any():
            proved.append(label)
            continue
        failed.append(label)
        lanes = np.nonzero(np.unpackbits(difference.view(np.uint8), bitorder='little'))[0][:64]
        for lane in lanes:
            examples.append({key: int((int(lane) >> position) & 1) for position, key in enumerate(keys)})
    return proved, unproved, failed, examples


def decision_inputs(keys, block, options):
    if len(keys) <= options.exhaustive_inputs:
        words = max(1, (1 << len(keys)) // 64)
        index = np.arange(words, dtype=np.uint64)
        inputs = {}
        for position, key in enumerate(keys):
            if position < 6:
                word = sum(1 << lane for lane in range(64) if (lane >> position) & 1)
                inputs[key] = np.full(words, word, dtype=np.uint64)
            else:
                inputs[key] = np.where((index >> np.uint64(position - 6)) & np.uint64(1), ~np.uint64(0), np.uint64(0))
        return inputs, True
    patterns = Patterns(options.decision_block, [options.seed + 104729 * (block + 1)])
    return {key: patterns.variable(key) for key in keys}, False


def verify_decisions(patcher, options):
    # Each reuse of an old net is tried again on its own fan-in, over every input value where that is
    # small and on many more random patterns than the whole netlists get elsewhere.
    library = patcher.library
    banned = []
    proved = 0
    for key, kind, nets, function in patcher.decisions:
        net = key[0] if isinstance(key, tuple) else key
        new_order, new_free = cone(patcher.new, library, patcher.new_drivers, net, patcher.new_base, 10 ** 9)
        old_cones = [cone(patcher.old, library, patcher.old_drivers, old_net, patcher.old_key_base, 10 ** 9)
                     for old_net in nets]
        keys = sorted(set(new_free.values()).union(*[set(free.values()) for _, free in old_cones]))
        for block in range(options.decision_blocks):
            inputs, complete = decision_inputs(keys, block, options)
            zero = np.zeros(len(next(iter(inputs.values()))) if inputs else 1, dtype=np.uint64)
            new_value = evaluate_cone(patcher.new, library, new_order, new_free, inputs, zero, ~zero)[net]
            old_values = [evaluate_cone(patcher.old, library, order, free, inputs, zero, ~zero)[old_net]
                          for (order, free), old_net in zip(old_cones, nets)]
            if kind == 'equal':
                expected = old_values[0]
            elif kind == 'complement':
                expected = ~old_values[0]
            else:
                operation, inverted = function
                literals = [~value if flip else value for value, flip in zip(old_values, inverted)]
                expected = literals[0]
                for literal in literals[1:]:
                    expected = expected | literal if operation == 'or' else expected & literal
            if (new_value ^ expected).any():
                banned.append((key, nets[0]) if kind in ('equal', 'complement') else key)
                break
            if complete:
                proved += 1
                break
    return banned, proved


def patch_targets(patched, new, library, patcher):
    targets = []
    for instance, pin, _, new_net in patcher.changed:
        targets.append((f'{instance}/{pin}', patched.instances[instance].pins.get(pin), new_net))
    for name in patcher.created:
        instance = new.instances[name]
        cell = library[instance.master]
        for pin in cell.inputs:
            if pin not in cell.clock_pins and instance.pins.get(pin) is not None:
                targets.append((f'{name}/{pin}', patched.instances[name].pins.get(pin), instance.pins[pin]))
    for port in patcher.changed_outputs:
        targets.append((f'output {port}', port, port))
    return targets


def compare(patched, new, library, options, seeds, patcher, examples=()):
    patterns = Patterns(options.patterns, seeds, examples)
    key_base, new_base, match = shared_keys(patched, new, library, patcher)
    mismatches = []
    patched_values, _ = simulate(patched, library, patterns, key_base)
    new_values, _ = simulate(new, library, patterns, new_base)
    sequential = {name for name, instance in patched.instances.items()
                  if library[instance.master].kind in ('register', 'clock_gate', 'macro')}
    expected = set()
    patched_drivers, _ = patched.drivers_and_loads(library)
    new_drivers, _ = new.drivers_and_loads(library)
    compared = 0
    for name, instance in new.instances.items():
        cell = library[instance.master]
        if cell.kind not in ('register', 'clock_gate', 'macro'):
            continue
        target = match.get(name)
        if target is None or target not in patched.instances:
            mismatches.append(f'{name} of the new netlist is missing from the patched one')
            continue
        expected.add(target)
        other = patched.instances[target]
        for pin in cell.inputs:
            new_net = instance.pins.get(pin)
            patched_net = other.pins.get(pin)
            if pin in cell.clock_pins:
                source = patcher.source_name(clock_source(new, library, new_drivers, new_net))
                patched_source = clock_source(patched, library, patched_drivers, patched_net)
                if source != patched_source:
                    mismatches.append(f'{target}/{pin} is clocked by {patched_source}, not {source}')
                continue
            compared += 1
            if new_net is None and patched_net is None:
                continue
            if new_net is None or patched_net is None:
                mismatches.append(f'{target}/{pin} is connected in one netlist only')
            elif not np.array_equal(new_values[new_net], patched_values[patched_net]):
                mismatches.append(f'{target}/{pin}')
    for name in sorted(sequential - expected):
        mismatches.append(f'{name} of the old netlist has no counterpart in the new netlist')
    ignored = [re.compile(pattern) for pattern in options.ignore_output]
    for port, direction in new.port_direction.items():
        if direction != 'output' or any(pattern.fullmatch(port) for pattern in ignored):
            continue
        compared += 1
        if not np.array_equal(new_values[port], patched_values[port]):
            mismatches.append(f'output {port}')
    return mismatches, compared


# output

def tcl_word(name):
    if re.fullmatch(r'[A-Za-z0-9_]+', name):
        return name
    if '{' in name or '}' in name or name.endswith('\\'):
        raise PatchError(f'name {name} cannot be written in braces')
    return '{' + name + '}'


def tcl_text(operations):
    order = ['add_cell', 'add_net', 'disconnect', 'connect', 'clock', 'remove_cell', 'remove_net']
    lines = []
    for kind in order:
        for operation in operations:
            if operation[0] != kind:
                continue
            arguments = ' '.join(tcl_word(str(argument)) for argument in operation[1:])
            lines.append(f'eco_{kind} {arguments}')
    return ''.join(line + '\n' for line in lines)


TCL_WORD = re.compile(r'\{([^{}]*)\}|([^\s{}]+)')


def read_tcl_text(text):
    operations = []
    for line in text.splitlines():
        words = [braced if braced else bare for braced, bare in TCL_WORD.findall(line)]
        if not words or not words[0].startswith('eco_'):
            raise PatchError(f'cannot read back the line "{line}"')
        operations.append(tuple([words[0][4:]] + words[1:]))
    return operations


def counts_by_master(names, masters):
    counts = defaultdict(int)
    for name in names:
        counts[masters[name]] += 1
    return dict(sorted(counts.items()))


def main():
    parser = argparse.ArgumentParser(description='functional patch from a routed netlist to a resynthesized one')
    parser.add_argument('--old', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--json', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--patterns', type=int, default=16384)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--rounds', type=int, default=6)
    parser.add_argument('--check-blocks', type=int, default=4)
    parser.add_argument('--exhaustive-inputs', type=int, default=25)
    parser.add_argument('--decision-blocks', type=int, default=16)
    parser.add_argument('--decision-block', type=int, default=65536)
    parser.add_argument('--cover-inputs', type=int, default=3)
    parser.add_argument('--cover-exclude', action='append',
                        default=[r'sg13g2_(buf|inv|dlygate|mux|xor|xnor|a|o)[0-9].*'])
    parser.add_argument('--max-fanout', type=int, default=8)
    parser.add_argument('--min-toggles', type=int, default=16)
    parser.add_argument('--ignore-output', action='append', default=[r'scan_out\[\d+\]'])
    parser.add_argument('--delay-cells', default=r'sg13g2_dlygate.*')
    parser.add_argument('--inverter', default='sg13g2_inv_1')
    parser.add_argument('--buffer', default='sg13g2_buf_1')
    parser.add_argument('--tie-high', default='sg13g2_tiehi')
    parser.add_argument('--tie-low', default='sg13g2_tielo')
    options = parser.parse_args()

    try:
        library = read_liberty(options.liberty)
        for master in (options.inverter, options.buffer, options.tie_high, options.tie_low):
            if master not in library:
                raise PatchError(f'cell {master} is in no Liberty file')
        old = read_verilog(options.old, library)
        new = read_verilog(options.new, library)
        locations = read_def_locations(options.def_file)
        missing = sorted(name for name, instance in old.instances.items()
                         if library[instance.master].kind != 'physical' and name not in locations)
        if missing:
            raise PatchError(f'{len(missing)} cells of the old netlist are not in the DEF, such as {missing[:3]}')
        seeds = [options.seed]
        examples = []
        banned = set()
        check_seed = options.seed
        cache = {}
        rounds = []
        while True:
            check_seed += 7919
            patcher = Patcher(options, library, old, new, locations, seeds, examples, cache, {}, banned)
            patcher.run()

            # The patch is computed again with each new register placed near its inputs, and again
            # without each reuse that failed on its own fan-in.
            hints = patcher.register_positions()
            for attempt in range(options.rounds):
                patcher = Patcher(options, library, old, new, locations, seeds, examples, cache, hints, banned)
                patcher.run()
                failed_decisions, proved_decisions = verify_decisions(patcher, options)
                print(f'reuses: {len(patcher.decisions)}, {proved_decisions} proved, {len(failed_decisions)} failed')
                if not failed_decisions:
                    break
                banned.update(failed_decisions)
            else:
                raise PatchError(f'reuses still fail after {options.rounds} attempts: {sorted(map(str, failed_decisions))[:5]}')

            # The check applies the script as written, in its own order, to a fresh copy of the old netlist.
            script = tcl_text(patcher.operations)
            patched, problems = apply_operations(old, patcher.new_cells, read_tcl_text(script), library)
            own, compared = compare(patched, new, library, options, seeds, patcher, examples)
            fresh = []
            failing_seeds = []
            for block in range(options.check_blocks):
                found, _ = compare(patched, new, library, options, [check_seed + 1000 * block], patcher)
                if found:
                    failing_seeds.append(check_seed + 1000 * block)
                fresh += [f'{item} (seed {check_seed + 1000 * block})' for item in found]
            proved, unproved, failed, counterexamples = exhaustive(
                patched, new, library, options, patcher, patch_targets(patched, new, library, patcher))
            fresh += [f'{item} (every input value)' for item in failed]
            rounds.append({'seeds': list(seeds), 'examples': len(examples), 'check_seeds':
                           [check_seed + 1000 * block for block in range(options.check_blocks)],
                           'changed_targets': len(patcher.changed), 'new_cells': len(patcher.new_cells),
                           'mismatches': len(problems) + len(own) + len(fresh)})
            print(f'round {len(rounds)}: seeds {seeds} and {len(examples)} counterexamples, '
                  f'{len(patcher.changed)} changed targets, {len(patcher.new_cells)} new cells, '
                  f'{len(own)} mismatches on its own patterns, {len(fresh)} on fresh ones')
            for item in (own + fresh)[:5]:
                print(f'    {item}')
            mismatches = problems + [f'{item} (own patterns)' for item in own]
            if mismatches or not fresh or len(rounds) == options.rounds:
                mismatches += fresh
                break

            # Inputs that tell the netlists apart join the patch's own patterns, and the patch is computed again.
            seeds += failing_seeds
            examples += counterexamples
    except PatchError as error:
        print(f'eco_patch: error: {error}', file=sys.stderr)
        return 2

    masters = {name: cell['master'] for name, cell in patcher.new_cells.items()}
    masters.update({name: old.instances[name].master for name in patcher.removed_cells})
    registers = [name for name, cell in patcher.new_cells.items() if cell['role'] in ('register', 'clock gate')]
    clocks = {operation[1]: operation[3] for operation in patcher.operations if operation[0] == 'clock'}
    _, patched_loads = patched.drivers_and_loads(library)
    new_nets = set(patcher.new_nets)
    overloaded = sorted(net for net in set(patcher.reused) | new_nets | set(patcher.rerouted)
                        if len(patched_loads.get(net, ())) > options.max_fanout)
    summary = {
        'old_netlist': options.old,
        'new_netlist': options.new,
        'patterns': patcher.patterns.count,
        'seeds': seeds,
        'new_cells': {
            'count': len(patcher.new_cells),
            'by_master': counts_by_master(patcher.new_cells, masters),
            'by_role': dict(sorted(Counter(cell['role'] for cell in patcher.new_cells.values()).items())),
            'cells': [{'name': cell['name'], 'master': cell['master'], 'role': cell['role'],
                       'near': list(cell['position']) if cell['position'] else None}
                      for cell in patcher.new_cells.values()],
        },
        'new_registers': {
            'count': len(registers),
            'registers': [{'name': name, 'master': masters[name], 'clock': clocks.get(name)} for name in registers],
        },
        'changed_targets': {
            'count': len(patcher.changed) + len(patcher.changed_outputs),
            'targets': [{'instance': instance, 'pin': pin, 'old_net': old_net}
                        for instance, pin, old_net, _ in patcher.changed]
            + [{'output': port} for port in patcher.changed_outputs],
        },
        'clock_changes': [{'instance': instance, 'pin': pin, 'old': before, 'new': after}
                          for instance, pin, before, after in patcher.clock_changes],
        'reused_nets': {'count': len(patcher.reused), 'nets': sorted(patcher.reused)},
        'reuses': [{'new_net': key[0] if isinstance(key, tuple) else key, 'kind': kind, 'old_nets': nets}
                   for key, kind, nets, _ in patcher.decisions],
        'rejected_reuses': sorted(str(item) for item in banned),
        'new_nets': {'count': len(new_nets)},
        'removed_cells': {
            'count': len(patcher.removed_cells),
            'by_master': counts_by_master(patcher.removed_cells, masters),
            'cells': patcher.removed_cells,
        },
        'removed_nets': {'count': len(patcher.removed_nets), 'nets': patcher.removed_nets},
        'rerouted_nets': {'count': len(patcher.rerouted), 'nets': patcher.rerouted},
        'fanout_over_limit': {'limit': options.max_fanout, 'count': len(overloaded), 'nets': overloaded},
        'old_registers_unmatched': patcher.unmatched_old,
        'undriven_nets': {'old': len(patcher.old_undriven), 'new': len(patcher.new_undriven)},
        'self_check': {'targets_compared': compared, 'rounds': rounds,
                       'patch_targets_proved': {'count': len(proved), 'targets': proved},
                       'patch_targets_random_only': {'count': len(unproved), 'targets': unproved},
                       'mismatches': mismatches, 'result': 'fail' if mismatches else 'pass'},
    }

    lines = [
        f'old netlist  {options.old}',
        f'new netlist  {options.new}',
        f'patterns     {patcher.patterns.count} from seeds {", ".join(map(str, seeds))} and {len(examples)} counterexamples',
        '',
        f'changed targets          {summary["changed_targets"]["count"]}',
        f'new cells                {len(patcher.new_cells)}',
    ]
    for master, count in summary['new_cells']['by_master'].items():
        lines.append(f'    {master:<24} {count}')
    lines += [
        f'new registers            {len(registers)}',
        f'reused existing nets     {len(patcher.reused)}',
        f'reuses rejected          {len(banned)}',
        f'new nets                 {len(new_nets)}',
        f'removed cells            {len(patcher.removed_cells)}',
    ]
    for master, count in summary['removed_cells']['by_master'].items():
        lines.append(f'    {master:<24} {count}')
    lines += [
        f'removed nets             {len(patcher.removed_nets)}',
        f'nets with changed pins   {len(patcher.rerouted)}',
        f'nets over fanout {options.max_fanout}       {len(overloaded)}',
        f'clock source changes     {len(patcher.clock_changes)}',
        f'undriven nets            {len(patcher.old_undriven)} old, {len(patcher.new_undriven)} new',
        '',
        'changed targets:',
    ]
    lines += [f'    {instance}/{pin}' for instance, pin, _, _ in patcher.changed]
    lines += [f'    output {port}' for port in patcher.changed_outputs]
    lines += ['', 'new registers:']
    lines += [f'    {name} ({masters[name]}), clock from {clocks.get(name)}' for name in registers]
    if overloaded:
        lines += ['', f'nets above fanout {options.max_fanout} after the patch:'] + [f'    {net}' for net in overloaded]
    check_patterns = options.check_blocks * options.patterns
    lines += ['', f'self-check: {compared} targets compared on the patch\'s own patterns and on {check_patterns} fresh ones, '
                  f'{len(rounds)} rounds, {len(mismatches)} mismatches, {"FAIL" if mismatches else "pass"}',
              f'patch targets proved over every input value: {len(proved)}; on random patterns only: {len(unproved)}']
    lines += [f'    random only: {item}' for item in unproved]
    lines += [f'    {item}' for item in mismatches[:50]]
    report = '\n'.join(lines) + '\n'

    with open(options.json, 'w') as handle:
        json.dump(summary, handle, indent=1)
        handle.write('\n')
    with open(options.report, 'w') as handle:
        handle.write(report)
    if mismatches:
        if os.path.exists(options.tcl):
            os.remove(options.tcl)
        print(report, end='')
        print(f'eco_patch: error: self-check failed on {len(mismatches)} targets', file=sys.stderr)
        return 1
    with open(options.tcl, 'w') as handle:
        handle.write(script)
    print(report, end='')
    return 0


if __name__ == '__main__':
    sys.setrecursionlimit(100000)
    sys.exit(main())
