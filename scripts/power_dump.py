import collections

# Liberty energy of a clock rise at the typical corner in pJ, by access: read, write, both
ENERGY_PJ = {
    "RM_IHPSG13_1P_256x32_c2_bm_bist": {"read": 26.0060, "write": 33.4496, "both": 37.7280},
    "RM_IHPSG13_1P_512x32_c2_bm_bist": {"read": 36.0099, "write": 42.3165, "both": 47.6101},
    "RM_IHPSG13_2P_512x32_c2_bm_bist": {"read": 36.0099, "write": 42.3165, "both": 47.6101},
}


def dump_names(path):
    names = {}
    depth = 0
    with open(path, errors="replace") as dump:
        for line in dump:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                depth += 1
            elif words[0] == "$upscope":
                depth -= 1
            elif words[0] == "$var" and depth == 2:
                name = words[4].lstrip("\\")
                if len(words) > 6 and words[5].startswith("["):
                    continue
                names[name] = words[3]
            elif words[0] == "$enddefinitions":
                break
    return names


# Each port of a macro is sampled at its clock's rising edge, with the values held just before the
# edge, since in a zero-delay run the flops that drive them change at the same time stamp.
def count_accesses(path, ports, begin, end):
    names = dump_names(path)
    watched = {}
    for key, port in ports.items():
        for signal in ("clock", "enable", "write", "read"):
            net = port[signal]
            if net not in names:
                raise RuntimeError(f"net {net} of {key} is not in {path}")
            watched.setdefault(names[net], []).append((key, signal))
        for bit, net in enumerate(port["address"]):
            if net in names:
                watched.setdefault(names[net], []).append((key, f"a{bit}"))
    value = collections.defaultdict(lambda: "x")
    counts = {key: collections.Counter() for key in ports}
    last = {key: None for key in ports}
    changes = []
    time = 0

    def settle():
        rising = set()
        for code, new in changes:
            for key, signal in watched[code]:
                if signal == "clock" and value[code] == "0" and new == "1":
                    rising.add(key)
        if begin <= time < end:
            for key in rising:
                port = ports[key]
                enable, write, read = (value[names[port[name]]] for name in ("enable", "write", "read"))
                tally = counts[key]
                tally["edges"] += 1
                if enable != "1":
                    tally["disabled"] += 1
                    continue
                address = "".join(value[names[net]] for net in port["address"] if net in names)
                if write == "1" and read == "1":
                    tally["both"] += 1
                    last[key] = None
                elif write == "1":
                    tally["write"] += 1
                    last[key] = None
                elif read == "1":
                    tally["read"] += 1
                    if last[key] == address:
                        tally["repeated"] += 1
                    last[key] = address
                else:
                    tally["enabled idle"] += 1
        for code, new in changes:
            value[code] = new
        changes.clear()

    with open(path, errors="replace") as dump:
        for line in dump:
            if line.startswith("$enddefinitions"):
                break
        for line in dump:
            first = line[:1]
            if first == "#":
                settle()
                time = int(line[1:])
            elif first in "01xz":
                code = line[1:].rstrip("\n")
                if code in watched:
                    changes.append((code, first))
            elif first == "b":
                bits, code = line[1:].split()
                if code in watched:
                    changes.append((code, bits[-1]))
        settle()
    return counts


# Edges of a gate's clock at which no bit of a register behind it changes: loads of the same value.
# Every flop behind one gate sees the gate's edge at the same time stamp in a zero-delay run.
def count_dead_edges(path, clocks, registers, begin, end):
    names = dump_names(path)
    clock_code = {}
    for clock, net in clocks.items():
        if net not in names:
            raise RuntimeError(f"clock net {net} is not in {path}")
        clock_code[names[net]] = clock
    register_codes = {}
    for register, (clock, nets) in registers.items():
        codes = {names[net] for net in nets if net in names}
        if not codes:
            raise RuntimeError(f"no output of {register} is in {path}")
        register_codes[register] = (clock, codes)
    by_clock = collections.defaultdict(list)
    for register, (clock, codes) in register_codes.items():
        by_clock[clock].append(register)
    watched = set(clock_code)
    for clock, codes in register_codes.values():
        watched |= codes
    value = {}
    edges = collections.Counter()
    dead = collections.Counter()
    changed = {}
    time = 0

    def settle():
        if begin <= time < end:
            for code, new in changed.items():
                if code in clock_code and value.get(code) == "0" and new == "1":
                    clock = clock_code[code]
                    for register in by_clock[clock]:
                        edges[register] += 1
                        if not any(bit in changed and changed[bit] != value.get(bit) for bit in register_codes[register][1]):
                            dead[register] += 1
        value.update(changed)
        changed.clear()

    with open(path, errors="replace") as dump:
        for line in dump:
            if line.startswith("$enddefinitions"):
                break
        for line in dump:
            first = line[:1]
            if first == "#":
                settle()
                time = int(line[1:])
                if time >= end:
                    break
            elif first in "01xz":
                code = line[1:].rstrip("\n")
                if code in watched:
                    changed[code] = first
            elif first == "b":
                bits, code = line[1:].split()
                if code in watched:
                    changed[code] = bits[-1]
        settle()
    return edges, dead


# Toggles of the logic ahead of each gate's registers, split by whether the gate opens at the end of
# the cycle in which they happen. Toggles in a cycle after which the gate stays shut feed no register.
def count_cone_toggles(path, clock, gates, cones, begin, end):
    names = dump_names(path)
    if clock not in names:
        raise RuntimeError(f"clock {clock} is not in {path}")
    clock_code = names[clock]
    gate_code = {}
    for gate, net in gates.items():
        if net not in names:
            raise RuntimeError(f"clock net {net} of {gate} is not in {path}")
        gate_code[names[net]] = gate
    cone_code = {}
    for gate, nets in cones.items():
        for net in nets:
            if net in names:
                cone_code[names[net]] = gate
    value = {}
    pending = collections.Counter()
    used = collections.Counter()
    unused = collections.Counter()
    changed = {}
    time = 0

    def settle():
        if changed.get(clock_code) == "1" and value.get(clock_code) == "0" and begin <= time < end:
            opened = {gate_code[code] for code, new in changed.items()
                      if code in gate_code and new == "1" and value.get(code) == "0"}
            for gate, count in pending.items():
                if gate in opened:
                    used[gate] += count
                else:
                    unused[gate] += count
            pending.clear()
        if begin <= time < end:
            for code, new in changed.items():
                if code in cone_code and value.get(code) in ("0", "1") and new != value.get(code):
                    pending[cone_code[code]] += 1
        value.update(changed)
        changed.clear()

    watched = set(gate_code) | set(cone_code) | {clock_code}
    with open(path, errors="replace") as dump:
        for line in dump:
            if line.startswith("$enddefinitions"):
                break
        for line in dump:
            first = line[:1]
            if first == "#":
                settle()
                time = int(line[1:])
                if time >= end:
                    break
            elif first in "01xz":
                code = line[1:].rstrip("\n")
                if code in watched:
                    changed[code] = first
            elif first == "b":
                bits, code = line[1:].split()
                if code in watched:
                    changed[code] = bits[-1]
        settle()
    return used, unused
