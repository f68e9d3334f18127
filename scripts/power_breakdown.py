import argparse
import collections
import concurrent.futures
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power
import power_dump
import power_tables
from power_tables import clock_gate, flop, macro, register_name

CFG_CLK_PERIOD_NS = 25.0


def mw(watts):
    return 1000.0 * watts


def table(header, rows, formats):
    cells = [header] + [[format(value, spec) if spec else str(value) for value, spec in zip(row, formats)] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def rises_per_cycle(design, pin, clock, periods):
    density = design.activity.get(pin, (0.0, 0.0, ""))[0]
    return density / 2.0 * periods[clock] * 1e-9


def analyse(design, window_ns, periods):
    result = {"window_ns": window_ns}

    # groups and units
    groups = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    unit_cells = collections.Counter()
    for instance, (internal, switching, leakage) in design.power.items():
        group = design.group(instance)
        for index, value in enumerate((internal, switching, leakage)):
            groups[group][index] += value
        unit = design.unit[instance]
        unit_cells[unit] += 1
        units[unit][group] += internal + switching + leakage
        units[unit]["internal"] += internal
        units[unit]["switching"] += switching
        units[unit]["leakage"] += leakage
    result["groups"] = {group: [mw(value) for value in values] for group, values in groups.items()}
    result["units"] = {unit: {key: mw(value) for key, value in values.items()} for unit, values in units.items()}
    result["unit_cells"] = dict(unit_cells)

    # clock network
    network = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    for instance in design.clock_of:
        region = (design.clock_of[instance], design.region(instance))
        for index, value in enumerate(design.power[instance]):
            network[region][index] += value
    per_flop = {}
    for instance, (clock, depth, gate) in design.sink_gate.items():
        if not flop(design.master[instance]):
            continue
        edge_power = design.clock_edges.get(instance, 0.0)
        region = (clock, "flop clock pins, free-running" if depth == 0 else "flop clock pins, gated")
        network[region][0] += edge_power
        rises = rises_per_cycle(design, f"{instance}/CLK", clock, periods)
        changes = design.activity.get(f"{instance}/Q", (0.0, 0.0, ""))[0] * periods[clock] * 1e-9
        idle_share = max(0.0, 1.0 - changes / rises) if rises > 0 else 0.0
        per_flop[instance] = {"clock": clock, "gate": gate, "rises": rises, "changes": changes,
                              "edge_mw": mw(edge_power), "wasted_mw": mw(edge_power) * idle_share,
                              "total_mw": mw(sum(design.power[instance]))}
    result["network"] = {f"{clock}|{region}": [mw(value) for value in values] for (clock, region), values in network.items()}
    decap = [0.0, 0.0, 0.0]
    for instance, values in design.power.items():
        if design.unit[instance] == "decap and taps":
            for index, value in enumerate(values):
                decap[index] += value
    result["decap_mw"] = mw(sum(decap))

    # clock gates
    below = collections.defaultdict(list)
    for instance, data in per_flop.items():
        gate = data["gate"]
        while gate is not None:
            below[gate].append(instance)
            gate = design.gate_above[gate]
    gates = {}
    for gate in design.clock_of:
        if not clock_gate(design.master[gate]):
            continue
        clock = design.clock_of[gate]
        direct = [instance for instance, data in per_flop.items() if data["gate"] == gate]
        gates[gate] = {
            "clock": clock,
            "level": design.gate_depth[gate],
            "duty": design.activity.get(f"{gate}/GATE", (0.0, 0.0, ""))[1],
            "opens": rises_per_cycle(design, f"{gate}/GCLK", clock, periods),
            "direct": len(direct),
            "flops": len(below[gate]),
            "flop_mw": sum(per_flop[instance]["total_mw"] for instance in below[gate]),
            "edge_mw": sum(per_flop[instance]["edge_mw"] for instance in below[gate]),
            "wasted_mw": sum(per_flop[instance]["wasted_mw"] for instance in direct),
            "gate_mw": mw(sum(design.power[gate])),
            "branch_mw": mw(sum(sum(design.power[instance]) for instance in design.clock_of
                                if design.gate_above[instance] == gate and not clock_gate(design.master[instance]))),
        }
    result["gates"] = gates

    # registers
    registers = collections.defaultdict(lambda: {"bits": 0, "rises": 0.0, "changes": 0.0, "edge_mw": 0.0, "wasted_mw": 0.0})
    for instance, data in per_flop.items():
        register = registers[register_name(instance)]
        register["bits"] += 1
        register["rises"] += data["rises"]
        register["changes"] += data["changes"]
        register["edge_mw"] += data["edge_mw"]
        register["wasted_mw"] += data["wasted_mw"]
        register["gate"] = data["gate"] or "none"
    result["registers"] = {name: dict(values) for name, values in registers.items()}
    result["flops"] = per_flop

    # nets by switching power of their drivers
    nets = []
    for instance, (internal, switching, leakage) in design.power.items():
        if switching <= 0.0:
            continue
        outputs = design.output_nets(instance)
        nets.append((mw(switching), outputs[0] if outputs else "-", instance, design.master[instance], design.unit[instance],
                     sum(len(design.loads.get(net, [])) for net in outputs),
                     design.activity.get(design.driver.get(outputs[0], ""), (0.0,))[0] * periods["clk"] * 1e-9 if outputs else 0.0))
    nets.sort(reverse=True)
    result["nets"] = nets[:40]

    # macros as the analysis sees them
    result["macros"] = {instance: mw(sum(design.power[instance])) for instance in design.power if macro(design.master[instance])}
    return result


def memory_ports(design):
    ports = {}
    for instance, master in design.master.items():
        if not macro(master):
            continue
        for side in "AB":
            if f"{instance}/{side}_CLK" not in design.net_of:
                continue
            pins = design.pins_of[instance]
            address = sorted((pin for pin in pins if pin.rsplit("/", 1)[1].startswith(f"{side}_ADDR[")),
                             key=lambda pin: int(re.search(r"\[(\d+)\]", pin).group(1)))
            ports[f"{instance} {side}"] = {
                "master": master,
                "clock": design.net_of[f"{instance}/{side}_CLK"],
                "enable": design.net_of[f"{instance}/{side}_MEN"],
                "write": design.net_of[f"{instance}/{side}_WEN"],
                "read": design.net_of[f"{instance}/{side}_REN"],
                "address": [design.net_of[pin] for pin in address],
            }
    return ports


def run_analysis(base, run, window_ps, step_ns, periods):
    design = power_tables.Design(base)
    begin, end = window_ps
    window_ns = (end - begin) * step_ns
    result = analyse(design, window_ns, periods)
    result["cycles"] = window_ns / periods["clk"]
    ports = memory_ports(design)
    counts = power_dump.count_accesses(base + ".vcd", ports, begin, end)
    gate_clock = {}
    for gate in result["gates"]:
        gate_clock[gate] = design.net_of[f"{gate}/GCLK"]
    for clock in power_tables.CLOCKS:
        gate_clock[clock] = clock
    bits = collections.defaultdict(list)
    for instance, data in result["flops"].items():
        q = design.net_of.get(f"{instance}/Q", "-")
        if q != "-":
            bits[(register_name(instance), data["gate"] or data["clock"])].append((instance, q))
    registers = {f"{name}|{gate}": (gate, [net for instance, net in members]) for (name, gate), members in bits.items()}
    edges, dead = power_dump.count_dead_edges(base + ".vcd", gate_clock, registers, begin, end)
    for key, (gate, members) in registers.items():
        name = key.split("|")[0]
        flops = [instance for instance, net in bits[(name, gate)]]
        edge_mw = sum(result["flops"][instance]["edge_mw"] for instance in flops)
        share = dead[key] / edges[key] if edges[key] else 0.0
        register = result["registers"][name]
        register["edges"] = register.get("edges", 0) + edges[key]
        register["dead_edges"] = register.get("dead_edges", 0) + dead[key]
        register["dead_mw"] = register.get("dead_mw", 0.0) + edge_mw * share
    for gate, data in result["gates"].items():
        data["dead_mw"] = sum(register.get("dead_mw", 0.0) for name, register in result["registers"].items()
                              if register["gate"] == gate)

    # logic ahead of each gate's registers, and its toggles in cycles after which the gate stays shut
    design.assign_registers()
    register_gate = {}
    for instance, data in result["flops"].items():
        if data["gate"] is not None and data["clock"] == "clk":
            register_gate[register_name(instance)] = data["gate"]
    cones = collections.defaultdict(list)
    cone_mw = collections.defaultdict(float)
    for instance, master in design.master.items():
        if instance in design.clock_of or flop(master) or macro(master):
            continue
        gate = register_gate.get(design.register.get(instance))
        if gate is None:
            continue
        cones[gate] += design.output_nets(instance)
        cone_mw[gate] += mw(sum(design.power[instance]))
    gate_nets = {gate: design.net_of[f"{gate}/GCLK"] for gate in cones}
    used, unused = power_dump.count_cone_toggles(base + ".vcd", "clk", gate_nets, cones, begin, end)
    for gate, data in result["gates"].items():
        toggles = used[gate] + unused[gate]
        data["cone_mw"] = cone_mw.get(gate, 0.0)
        data["cone_unused_share"] = unused[gate] / toggles if toggles else 0.0
        data["cone_unused_mw"] = data["cone_mw"] * data["cone_unused_share"]

    result["memories"] = {}
    for key, tally in counts.items():
        energy = power_dump.ENERGY_PJ[ports[key]["master"]]
        joules = sum(tally[kind] * energy[kind] for kind in ("read", "write", "both")) * 1e-12
        result["memories"][key] = dict(tally, counted_mw=mw(joules / (window_ns * 1e-9)),
                                       same_net=ports[key]["enable"] == ports[key]["read"])
    return result


def report(results, runs):
    text = []

    # groups
    rows = []
    for group in ("sequential", "combinational", "clock", "macro"):
        row = [group]
        for run in runs:
            values = results[run]["groups"].get(group, [0.0, 0.0, 0.0])
            row += [values[0], values[1], values[2], sum(values)]
        rows.append(row)
    header = ["group"] + [f"{run} {part}" for run in runs for part in ("int", "sw", "leak", "total")]
    text.append("Power by group (mW)\n\n" + table(header, rows, [""] + [".3f"] * (4 * len(runs))))
    for run in runs:
        cells = sum(sum(values) for group, values in results[run]["groups"].items() if group != "macro")
        text.append(f"{run}: standard cells {cells:.3f} mW over {results[run]['cycles']:.0f} clk cycles\n")

    # units
    for run in runs:
        units = results[run]["units"]
        order = sorted(units, key=lambda unit: -(units[unit]["internal"] + units[unit]["switching"] + units[unit]["leakage"]))
        rows = []
        for unit in order:
            values = units[unit]
            rows.append([unit, values.get("sequential", 0.0), values.get("combinational", 0.0), values.get("clock", 0.0),
                         values.get("macro", 0.0), values["internal"], values["switching"], values["leakage"],
                         values["internal"] + values["switching"] + values["leakage"]])
        text.append(f"Power by unit, {run} (mW)\n\n" + table(
            ["unit", "sequential", "combinational", "clock", "macro", "internal", "switching", "leakage", "total"],
            rows, [""] + [".3f"] * 8))

    # clock network
    regions = sorted({key for run in runs for key in results[run]["network"]})
    rows = []
    for key in regions:
        clock, region = key.split("|")
        row = [clock, region]
        for run in runs:
            values = results[run]["network"].get(key, [0.0, 0.0, 0.0])
            row += [values[0], values[1], sum(values)]
        rows.append(row)
    row = ["both", "decap and tap leakage"]
    for run in runs:
        row += [0.0, 0.0, results[run]["decap_mw"]]
    rows.append(row)
    text.append("Clock network (mW)\n\n" + table(
        ["clock", "part"] + [f"{run} {part}" for run in runs for part in ("int", "sw", "total")],
        rows, ["", ""] + [".3f"] * (3 * len(runs))))

    # gates
    gates = results[runs[0]]["gates"]
    order = sorted(gates, key=lambda gate: (gates[gate]["clock"], gates[gate]["level"], -gates[gate]["flop_mw"]))
    rows = []
    for gate in order:
        row = [gate.replace(".u_cell", ""), gates[gate]["clock"], gates[gate]["level"], gates[gate]["direct"], gates[gate]["flops"]]
        for run in runs:
            data = results[run]["gates"][gate]
            row += [data["duty"], data["opens"]]
        for run in runs:
            data = results[run]["gates"][gate]
            row += [data["gate_mw"] + data["branch_mw"], data["flop_mw"], data["dead_mw"]]
        rows.append(row)
    text.append("Clock gates: enable duty and clock rises per cycle of the gated clock; power of the gate with "
                "the branch it drives, of every flop below it, and of its own flops' clock pins on edges at which "
                "their register keeps its value (mW)\n\n" + table(
                    ["gate", "clock", "level", "own flops", "flops below"]
                    + [f"{run} {part}" for run in runs for part in ("duty", "rises")]
                    + [f"{run} {part}" for run in runs for part in ("gate+branch", "flops", "dead")],
                    rows, ["", "", "d", "d", "d"] + [".3f"] * (2 * len(runs)) + [".4f"] * (3 * len(runs))))

    # registers
    registers = results[runs[0]]["registers"]
    order = sorted(registers, key=lambda name: -registers[name].get("dead_mw", 0.0))[:20]
    rows = []
    for name in order:
        row = [name, registers[name]["bits"], registers[name]["gate"].replace(".u_cell", "")]
        for run in runs:
            data = results[run]["registers"][name]
            edges = data.get("edges", 0)
            row += [edges / results[run]["cycles"], 100.0 * data.get("dead_edges", 0) / edges if edges else 0.0,
                    data.get("dead_mw", 0.0)]
        row.append(registers[name]["wasted_mw"])
        rows.append(row)
    text.append("Registers with the most clock power on edges at which no bit changes (first run's order): edges "
                "per clk cycle, share of edges without a change, their clock-pin power (mW), and the first run's "
                "clock-pin power on every bit that keeps its value\n\n" + table(
                    ["register", "bits", "gate"] + [f"{run} {part}" for run in runs for part in ("edges", "dead %", "dead mW")]
                    + [f"{runs[0]} bit mW"],
                    rows, ["", "d", ""] + [".3f", ".1f", ".4f"] * len(runs) + [".4f"]))

    # logic cones
    gates = results[runs[0]]["gates"]
    order = sorted(gates, key=lambda gate: -gates[gate].get("cone_unused_mw", 0.0))[:20]
    rows = []
    for gate in order:
        row = [gate.replace(".u_cell", "")]
        for run in runs:
            data = results[run]["gates"][gate]
            row += [data.get("cone_mw", 0.0), 100.0 * data.get("cone_unused_share", 0.0), data.get("cone_unused_mw", 0.0)]
        rows.append(row)
    text.append("Logic ahead of each gate's registers: its power, the share of its toggles in cycles after which the "
                "gate stays shut, and that share of its power (mW)\n\n" + table(
                    ["gate"] + [f"{run} {part}" for run in runs for part in ("cone", "unused %", "unused")],
                    rows, [""] + [".4f", ".1f", ".4f"] * len(runs)))

    # memories
    rows = []
    for key in sorted(results[runs[0]]["memories"]):
        row = [key]
        for run in runs:
            data = results[run]["memories"][key]
            row += [data.get("edges", 0), data.get("read", 0), data.get("write", 0), data.get("both", 0),
                    data.get("enabled idle", 0), data.get("repeated", 0), data["counted_mw"]]
        rows.append(row)
    text.append("Memory ports: clock edges and accesses in the window, and the power of the counted accesses at the "
                "Liberty energies (mW)\n\n" + table(
                    ["port"] + [f"{run} {part}" for run in runs
                                for part in ("edges", "read", "write", "both", "idle", "same address", "mW")],
                    rows, [""] + ["d", "d", "d", "d", "d", "d", ".3f"] * len(runs)))
    rows = []
    for instance in sorted(results[runs[0]]["macros"]):
        row = [instance]
        for run in runs:
            counted = sum(data["counted_mw"] for key, data in results[run]["memories"].items() if key.split()[0] == instance)
            row += [results[run]["macros"][instance], counted]
        rows.append(row)
    rows.append(["all"] + [value for run in runs for value in (sum(results[run]["macros"].values()),
                                                               sum(data["counted_mw"] for data in results[run]["memories"].values()))])
    text.append("Macros: the analysis' figure against the counted accesses (mW)\n\n" + table(
        ["macro"] + [f"{run} {part}" for run in runs for part in ("analysis", "counted")], rows, [""] + [".3f"] * (2 * len(runs))))

    # nets
    for run in runs:
        rows = [[net, instance, master, unit, loads, toggles, power] for power, net, instance, master, unit, loads, toggles
                in results[run]["nets"][:20]]
        text.append(f"Nets with the most switching power, {run}\n\n" + table(
            ["net", "driver", "cell", "unit", "loads", "toggles per clk cycle", "mW"], rows, ["", "", "", "", "d", ".3f", ".4f"]))
    return "\n".join(text)


# Two breakdowns side by side, each figure with its change from the first to the second. Units are
# ordered by the change of the first run's standard-cell power, largest rise first.
def comparison(before, after, labels, runs):
    old, new = labels
    parts = [f"{old}", f"{new}", "change"]
    text = []

    def columns(run_parts):
        return [f"{run} {part}" for run in runs for part in run_parts]

    def cell_power(values):
        return sum(values.get(group, 0.0) for group in ("sequential", "combinational", "clock"))

    # a change that rounds to zero prints without a sign
    def change(first, second):
        difference = second - first
        return difference if abs(difference) >= 0.0005 else 0.0

    # groups
    rows = []
    for group in ("sequential", "combinational", "clock", "macro"):
        row = [group]
        for run in runs:
            first = sum(before[run]["groups"].get(group, [0.0]))
            second = sum(after[run]["groups"].get(group, [0.0]))
            row += [first, second, change(first, second)]
        rows.append(row)
    row = ["standard cells"]
    for run in runs:
        first = sum(sum(before[run]["groups"].get(group, [0.0])) for group in ("sequential", "combinational", "clock"))
        second = sum(sum(after[run]["groups"].get(group, [0.0])) for group in ("sequential", "combinational", "clock"))
        row += [first, second, change(first, second)]
    rows.append(row)
    text.append(f"Power by group, {old} against {new} (mW)\n\n"
                + table(["group"] + columns(parts), rows, [""] + [".3f"] * (3 * len(runs))))

    # Switching power is that of the wires and input pins that each cell drives, so it carries the wires'
    # share; a macro's own output wires count with the macros.
    rows = []
    for component in ("internal", "switching", "leakage"):
        row = [component]
        for run in runs:
            first = sum(values.get(component, 0.0) for values in before[run]["units"].values())
            second = sum(values.get(component, 0.0) for values in after[run]["units"].values())
            row += [first, second, change(first, second)]
        rows.append(row)
    text.append(f"Power by component, cells and macros, {old} against {new} (mW)\n\n"
                + table(["component"] + columns(parts), rows, [""] + [".3f"] * (3 * len(runs))))

    # units
    units = sorted(set(before[runs[0]]["units"]) | set(after[runs[0]]["units"]))
    rows = []
    for unit in units:
        row = [unit, before[runs[0]].get("unit_cells", {}).get(unit, 0), after[runs[0]].get("unit_cells", {}).get(unit, 0)]
        for run in runs:
            first = cell_power(before[run]["units"].get(unit, {}))
            second = cell_power(after[run]["units"].get(unit, {}))
            row += [first, second, change(first, second)]
        rows.append(row)
    rows.sort(key=lambda row: -row[5])
    total = ["all units", sum(row[1] for row in rows), sum(row[2] for row in rows)]
    for index in range(3, len(rows[0]), 3):
        first, second = sum(row[index] for row in rows), sum(row[index + 1] for row in rows)
        total += [first, second, change(first, second)]
    rows.append(total)
    text.append(f"Standard-cell power by unit, {old} against {new}: cells and power (mW), macros apart\n\n"
                + table(["unit", f"{old} cells", f"{new} cells"] + columns(parts), rows,
                        ["", "d", "d"] + [".3f"] * (3 * len(runs))))

    # units by group in the first run
    rows = []
    for unit in sorted(units, key=lambda unit: -(cell_power(after[runs[0]]["units"].get(unit, {}))
                                                  - cell_power(before[runs[0]]["units"].get(unit, {})))):
        row = [unit]
        for group in ("sequential", "combinational", "clock"):
            first = before[runs[0]]["units"].get(unit, {}).get(group, 0.0)
            second = after[runs[0]]["units"].get(unit, {}).get(group, 0.0)
            row += [first, second, change(first, second)]
        rows.append(row)
    text.append(f"Standard-cell power by unit and group, {runs[0]}, {old} against {new} (mW)\n\n"
                + table(["unit"] + [f"{group} {part}" for group in ("sequential", "combinational", "clock") for part in parts],
                        rows, [""] + [".3f"] * 9))

    # clock network
    rows = []
    for key in sorted({key for run in runs for results in (before, after) for key in results[run]["network"]}):
        clock, region = key.split("|")
        row = [clock, region]
        for run in runs:
            first = sum(before[run]["network"].get(key, [0.0]))
            second = sum(after[run]["network"].get(key, [0.0]))
            row += [first, second, change(first, second)]
        rows.append(row)
    text.append(f"Clock network, {old} against {new} (mW)\n\n"
                + table(["clock", "part"] + columns(parts), rows, ["", ""] + [".3f"] * (3 * len(runs))))

    # macros
    rows = []
    for instance in sorted(set(before[runs[0]]["macros"]) | set(after[runs[0]]["macros"])):
        row = [instance]
        for run in runs:
            first = before[run]["macros"].get(instance, 0.0)
            second = after[run]["macros"].get(instance, 0.0)
            row += [first, second, change(first, second)]
        rows.append(row)
    text.append(f"Macros as the analysis sees them, {old} against {new} (mW)\n\n"
                + table(["macro"] + columns(parts), rows, [""] + [".3f"] * (3 * len(runs))))
    return "\n".join(text)


def measure(run, stage, spef, arguments):
    base, activity, status, text = power.simulate(run, stage, arguments.models, arguments.bench, arguments.cases,
                                                  arguments.period_ns, arguments.work)
    try:
        header, step, first, last = power.checked_window(run, status, text, arguments.cases, arguments.period_ns, activity)
        power.analyse(run, base, stage, spef, arguments.sdc, activity, "rbw_filter_tb/dut", first, last,
                      "scripts/power_breakdown.tcl")
        return run_analysis(base, run, (first, last), step, {"clk": arguments.period_ns, "cfg_clk": CFG_CLK_PERIOD_NS})
    finally:
        if os.path.exists(activity) and not arguments.keep_activity:
            os.remove(activity)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout")
    parser.add_argument("--models", nargs="+")
    parser.add_argument("--bench")
    parser.add_argument("--cases")
    parser.add_argument("--period-ns", type=float)
    parser.add_argument("--constraints", default="constraints/func.sdc")
    parser.add_argument("--runs", nargs="+", default=["workload", "idle", "quarter"])
    parser.add_argument("--work")
    parser.add_argument("--report", required=True)
    parser.add_argument("--keep-activity", action="store_true")
    parser.add_argument("--compare", nargs=2, metavar=("BEFORE", "AFTER"), help="breakdown.json of two layouts")
    parser.add_argument("--labels", nargs=2, default=["before", "after"])
    arguments = parser.parse_args()

    # two finished breakdowns side by side
    if arguments.compare:
        breakdowns = []
        for path in arguments.compare:
            with open(path) as data:
                breakdowns.append(json.load(data))
        missing = [run for run in arguments.runs if any(run not in breakdown for breakdown in breakdowns)]
        if missing:
            sys.exit(f"power breakdown: the run {missing[0]} is not in both breakdowns")
        with open(arguments.report, "w") as output:
            output.write(comparison(*breakdowns, arguments.labels, arguments.runs))
        print(f"power breakdown: {arguments.labels[0]} against {arguments.labels[1]} in {arguments.report}")
        return

    needed = ["layout", "models", "bench", "cases", "period_ns", "work"]
    missing = [name for name in needed if getattr(arguments, name) is None]
    if missing:
        parser.error("a breakdown needs --" + ", --".join(name.replace("_", "-") for name in missing))
    arguments.cases = os.path.abspath(arguments.cases)
    os.makedirs(arguments.work, exist_ok=True)

    try:
        stage, spef = power.find_stage(arguments.layout)
        arguments.sdc = power.grade_constraints(arguments.constraints, arguments.period_ns, arguments.work)
    except (power.Failure, OSError) as error:
        sys.exit(f"power breakdown: {error}")
    print(f"power breakdown: database {stage}.odb, parasitics {spef or 'estimated'}, typical corner {power.CORNER}, "
          f"runs of {arguments.cases} with clk at {arguments.period_ns:.3f} ns")

    results = {}
    failures = []
    with concurrent.futures.ProcessPoolExecutor(max_workers=len(arguments.runs)) as pool:
        jobs = {run: pool.submit(measure, run, stage, spef, arguments) for run in arguments.runs}
        for run, job in jobs.items():
            try:
                results[run] = job.result()
            except (power.Failure, RuntimeError, OSError, KeyError, ValueError, IndexError) as error:
                failures.append(str(error))
    for failure in failures:
        print("FAIL power breakdown: " + failure)
    if failures:
        sys.exit(1)

    with open(os.path.join(arguments.work, "breakdown.json"), "w") as data:
        json.dump(results, data, indent=1)
    with open(arguments.report, "w") as output:
        output.write(report(results, arguments.runs))
    print(f"power breakdown: tables in {arguments.report}")


if __name__ == "__main__":
    main()
