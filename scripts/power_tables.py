import collections
import re

CLOCKS = ("clk", "cfg_clk")


def flop(master):
    return re.match(r"sg13g2_s?dfr", master) is not None


def clock_gate(master):
    return master.startswith("sg13g2_slgcp")


def macro(master):
    return master.startswith("RM_IHPSG13")


def passes_clock(master):
    return re.match(r"sg13g2_(buf|inv|dlygate)", master) is not None


def register_name(instance):
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", instance)
    return re.sub(r"\[\d+\]$", "", name)


class Design:
    def __init__(self, prefix):
        self.power = {}
        self.master = {}
        with open(prefix + ".instances") as table:
            for line in table:
                name, master, internal, switching, leakage = line.rstrip("\n").split("\t")
                self.master[name] = master
                self.power[name] = (float(internal), float(switching), float(leakage))

        self.activity = {}
        self.net_of = {}
        self.pins_of = collections.defaultdict(list)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        with open(prefix + ".pins") as table:
            for line in table:
                pin, direction, net, density, duty, origin = line.rstrip("\n").split("\t")
                self.activity[pin] = (float(density), float(duty), origin)
                self.net_of[pin] = net
                if "/" not in pin:
                    if direction == "input":
                        self.driver[net] = pin
                    else:
                        self.loads[net].append(pin)
                    continue
                instance = pin.rsplit("/", 1)[0]
                self.pins_of[instance].append(pin)
                if net == "-":
                    continue
                if direction == "output":
                    self.driver[net] = pin
                elif direction == "input":
                    self.loads[net].append(pin)

        self.clock_edges = {}
        with open(prefix + ".clock_edges") as table:
            for line in table:
                name, internal, switching, leakage = line.rstrip("\n").split("\t")
                self.clock_edges[name] = float(internal)

        self.trace_clocks()
        self.assign_units()

    def output_nets(self, instance):
        nets = []
        for pin in self.pins_of[instance]:
            if pin in self.activity and self.net_of[pin] != "-" and self.driver.get(self.net_of[pin]) == pin:
                nets.append(self.net_of[pin])
        return nets

    # Clock network from each clock port: buffers above the first gate are free-running, and each
    # gate and buffer below keeps the number of gates above it.
    def trace_clocks(self):
        self.clock_of = {}
        self.gate_depth = {}
        self.gate_above = {}
        self.sink_gate = {}
        for clock in CLOCKS:
            pending = [(clock, 0, None)]
            while pending:
                net, depth, gate = pending.pop()
                for load in self.loads.get(net, []):
                    if "/" not in load:
                        continue
                    instance, pin_name = load.rsplit("/", 1)
                    master = self.master.get(instance, "")
                    if instance in self.clock_of:
                        continue
                    if clock_gate(master) and pin_name == "CLK":
                        self.clock_of[instance] = clock
                        self.gate_depth[instance] = depth + 1
                        self.gate_above[instance] = gate
                        for output in self.output_nets(instance):
                            pending.append((output, depth + 1, instance))
                    elif passes_clock(master):
                        self.clock_of[instance] = clock
                        self.gate_depth[instance] = depth
                        self.gate_above[instance] = gate
                        for output in self.output_nets(instance):
                            pending.append((output, depth, gate))
                    elif flop(master) and pin_name == "CLK" or macro(master) and pin_name.endswith("_CLK"):
                        self.sink_gate[instance] = (clock, depth, gate)

    def region(self, instance):
        master = self.master[instance]
        if instance not in self.clock_of:
            return None
        depth = self.gate_depth[instance]
        if clock_gate(master):
            return "unit gates" if depth == 1 else "register gates"
        if depth == 0:
            return "free-running buffers"
        return "branches below unit gates" if depth == 1 else "branches below register gates"

    # Cells without signal pins (decap and taps) fall into the analysis' clock group, as they do here.
    def group(self, instance):
        master = self.master[instance]
        if macro(master):
            return "macro"
        if instance in self.clock_of or self.unit[instance] == "decap and taps":
            return "clock"
        if flop(master) or clock_gate(master):
            return "sequential"
        return "combinational"

    # Cells without a unit in their name take the unit that most of their loads belong to, so logic
    # ahead of a register counts with it. Output buffers take their driver's unit.
    def assign_units(self):
        self.unit = {}
        named = re.compile(r"^(u_[a-z0-9_]+(?:\.[A-Za-z0-9_\[\]]+)*?)\.")
        for instance, master in self.master.items():
            if instance in self.clock_of:
                self.unit[instance] = f"clock tree {self.clock_of[instance]}"
            elif instance.startswith("spare_"):
                self.unit[instance] = "spares"
            elif master.startswith(("sg13g2_decap", "sg13g2_fill")) or instance.startswith(("TAP", "DECAP", "FILL", "PHY")):
                self.unit[instance] = "decap and taps"
        order = sorted(self.master)
        for instance in order:
            if instance in self.unit:
                continue
            if instance.startswith("u_"):
                self.unit[instance] = self.name_unit(instance)
        for instance in order:
            if instance not in self.unit:
                self.follow(instance, self.unit)

    # the same for registers, so that a register's logic cone can be measured
    def assign_registers(self):
        self.register = {}
        for instance, master in self.master.items():
            if instance in self.clock_of:
                self.register[instance] = "clock"
            elif flop(master):
                self.register[instance] = register_name(instance)
            elif macro(master) or self.unit[instance] in ("spares", "decap and taps"):
                self.register[instance] = self.unit[instance]
        for instance in sorted(self.master):
            if instance not in self.register:
                self.follow(instance, self.register)

    def name_unit(self, instance):
        parts = instance.split(".")
        if parts[0] in ("u_fft_engine",) and len(parts) > 2 and parts[1].startswith("u_"):
            return ".".join(parts[:2])
        return parts[0]

    def follow(self, start, label):
        stack = [start]
        visiting = set()
        while stack:
            instance = stack[-1]
            if instance in label:
                stack.pop()
                continue
            visiting.add(instance)
            waiting = False
            votes = collections.Counter()
            for net in self.output_nets(instance):
                for load in self.loads.get(net, []):
                    if "/" not in load:
                        votes["ports"] += 1
                        continue
                    target = load.rsplit("/", 1)[0]
                    if target in label:
                        votes[label[target]] += 1
                    elif target not in visiting:
                        stack.append(target)
                        waiting = True
            if waiting:
                continue
            stack.pop()
            votes.pop("decap and taps", None)
            if votes and set(votes) != {"ports"}:
                votes.pop("ports", None)
            if not votes or set(votes) == {"ports"}:
                votes = collections.Counter()
                for pin in self.pins_of[instance]:
                    net = self.net_of.get(pin, "-")
                    source = self.driver.get(net)
                    if source and "/" in source and source.rsplit("/", 1)[0] in label:
                        votes[label[source.rsplit("/", 1)[0]]] += 1
            label[instance] = votes.most_common(1)[0][0] if votes else "other"
