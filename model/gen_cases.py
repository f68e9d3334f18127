#!/usr/bin/env python3
"""Writes the testbench cases, tests/cases/<run>.vec, from the reference model.

    python3 model/gen_cases.py [--width W] [--out DIR] [--runs NAME,...]
                               [--clk-ns 8.51] [--cfg-ns 25] [--rate 7.5]

The runs default to the twelve of the locked set; the runs of EXTRA_RUNS are
written with --runs into a folder of their own (tests/extra).

The clock pair and the full input rate (MS/s) set every clock-dependent figure of
the scenarios; the defaults write the 117.5 MHz set, and --clk-ns 8 --rate 8 the
125 MHz set.

Each case is a text file with one record per line. Lines that start with '#'
are comments. Numbers are decimal, except the fields marked hex. Cycles count
rising clk edges from the start of the simulation (the first is 1). The
testbench drives inputs and samples outputs at falling edges.

Run header:
    T end watchdog width seed   finish at cycle end, fail at cycle watchdog; seed
                                (hex) starts the word generator of the input beats

Register host, in order of execution (reg_addr, data and expected values hex):
    W start addr data                         write
    R start addr expect other group [care]    read; care (hex) picks the bits compared,
                                              all of them if left out
    Q start we addr data expect other group reset_kind delay_ps length_ps
    K start spacing file                      write the 512 kernel words of file
                                              (hex, one word a line, beside the case)
                                              from cycle start, one every spacing cycles

A transfer starts at the first cfg_clk falling edge after rising edge start.
Start 0 means as soon as the transfer before it has ended, -1 means 1 ns
after rst_n rises, and -2 means the falling edge after cfg_clk edge 3 that
follows the rise of cfg_rst_n. A read matches expect when group is 0. A
group above 0 accepts expect or other, and every record of the group must
take the same one of the two. A group of -1 leaves the read unchecked. Q
raises a reset (kind 1 rst_n, 2 cfg_rst_n, 3 both) delay_ps after reg_req
rises, for length_ps. When a Q record with kind 1 is acknowledged more than
length_ps after its reset, its group can only take other.

After every block that stands complete in the output buffer, a STATUS read
checks SATURATED and INPUT_SATURATED (care 00000018, less any bit still
open). Its edge is the first, after the block's I9, at which the register host
is free and every clip of the run has set its bit or cannot yet have, so the
next block's passes and samples may already be running. A clip's set edge is
exact for a dechirp output and bounded for an engine result, whose place in
its pass is the RTL's.

Input beats, at rising edge (previous + delta); flags (hex, 0 if left out):
bit 0 is s_axis_tuser, bit 1 starts a block_cycles measurement.
    I delta [flags]           the word is the next one of the generator
    D delta word [flags]      the word is given (hex)

The generator is xorshift32 (shifts 13, 17, 5) from the seed, and each
16-bit half of its value is shifted right by 2 bits, keeping the sign.

Detector stalls, resets and figures:
    S first last              m_axis_tready low at rising edges first..last
    X cycle kind length_ps offset_ps beats
                              a reset (kind as above) offset_ps after the falling
                              edge that follows rising edge cycle; beats is the
                              number of output beats sent before it, or -1
    F name cycle              print FIGURE name with the time of rising edge cycle (ns)

Expected output beats, in order (word hex; flags hex, 0 if left out: bit 0
tlast, bits 2:1 tuser, bit 3 ends a block_cycles measurement):
    E word [flags]
    A word flags other_word other_flags group
"""

import argparse
import copy
import math
import os
import sys
from dataclasses import replace

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rbw_model as model  # noqa: E402
from rbw_model import (Access, Reset, Stimulus, Simulation, Timing, AFTER_CFG_RESET,  # noqa: E402
                       AFTER_MAIN_RESET, ASAP, ADDR_CTRL, ADDR_STATUS, ADDR_IDLE_TIMEOUT, ADDR_VERSION, ADDR_PHASE,
                       ADDR_FREQ, ADDR_RATE, ADDR_PHASE_PENDING, ADDR_FREQ_PENDING,
                       ADDR_RATE_PENDING, ADDR_KERNEL, CTRL_ENABLE, CTRL_FLUSH, CTRL_ARM,
                       STATUS_OVERRUN, STATUS_QUEUE_FULL, STATUS_KERNEL_DROPPED, STATUS_SATURATED,
                       STATUS_INPUT_SATURATED)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RUNS = ["workload", "idle", "quarter", "regs", "resets", "sweeps", "arm", "kernel", "stall",
        "fullscale", "queue", "clips"]
# runs beside the twelve of the locked set, whose cases stand in tests/extra and tests/extra/125mhz
EXTRA_RUNS = ["lossflush"]



class Grade:
    """Clock pair and full input rate of a speed grade; the defaults are release 1.3's."""

    def __init__(self, clk_ns=8.51, cfg_ns=25.0, rate=7.5):
        self.clocks = model.Clocks(clk_ps=round(clk_ns * 1000), cfg_ps=round(cfg_ns * 1000))
        self.clk_ns, self.cfg_ns, self.rate = clk_ns, cfg_ns, rate
        # the grade's frequency as the Specification states it (8.51 ns is 117.5 MHz to 10 ps)
        self.clock_mhz = round(1000 / clk_ns, 1)
        self.full_rate = self.clock_mhz / rate
        self.block_period = round(model.NEW * self.full_rate)

    def kept_in_time(self, cycles):
        """Cycles that last as long as the given number of 8.51 ns cycles, for windows that hold register transfers."""
        return math.ceil(cycles * 8510 / self.clocks.clk_ps)

    def absorbed_stall(self):
        """Longest single output stall that the Specification absorbs at the full rate (section Output stall)."""
        engine = PROCESSING + model.NEW + I9_CYCLES + F1_CYCLES
        overlap = 2 * self.block_period + math.floor((OVERLAP_BEAT + 1) * self.full_rate)
        return overlap - engine - HAND_OVER

    def describe(self):
        return (f"clk {self.clk_ns:.3f} ns ({self.clock_mhz:.1f} MHz), cfg_clk {self.cfg_ns:.1f} ns, "
                f"{self.rate:.1f} MS/s")


# the Specification's bounds behind the absorbed stall, section Output stall
PROCESSING = 5700
I9_CYCLES = 392
F1_CYCLES = 520
OVERLAP_BEAT = 256
HAND_OVER = 62

GRADE = Grade()
CLOCKS = GRADE.clocks
FULL_RATE = GRADE.full_rate
SPACING = GRADE.kept_in_time(44)       # clk cycles between register transfers
PREAMBLE = GRADE.kept_in_time(40)      # first register transfer, after both power-on resets


def set_grade(grade):
    global GRADE, CLOCKS, FULL_RATE, SPACING, PREAMBLE
    GRADE = grade
    CLOCKS = grade.clocks
    FULL_RATE = grade.full_rate
    SPACING = grade.kept_in_time(44)
    PREAMBLE = grade.kept_in_time(40)


class Run:
    def __init__(self, name, width, seed):
        self.name = name
        self.width = width
        self.seed = 0x9E3779B9 ^ (seed * 0x01000193)
        self.generated = set()
        self.rng = np.random.default_rng(seed)
        self.stim = Stimulus()
        self.kernel_loads = {}     # first access index -> (count, spacing, file)
        self.kernel_files = {}
        self.measured = set()      # input beat indices that close measured blocks
        self.figures = []
        self.read_groups = {}      # access index -> group of its alternatives
        self.block_groups = {}     # block index -> group of its alternatives
        self.access_groups = {}    # cut transfer -> group that it decides
        self.options = []          # (access index, first settings, second settings)
        self.perturb = 2           # cycles by which timing constants may move
        self.measure_after = None
        self.post_check = None
        self.kernel = None
        self.groups = 0
        self.checks = set()        # access indices of the block-end clip checks
        self.check_misses = []

    # register host

    def access(self, start, write, addr, data=0, **options):
        self.stim.accesses.append(Access(start=start, write=write, addr=addr, data=data, **options))
        return len(self.stim.accesses) - 1

    def write(self, cycle, addr, data):
        self.access(cycle, True, addr, data)
        return cycle + SPACING

    def read(self, cycle, addr):
        kernel_in_traffic = ADDR_KERNEL <= addr < ADDR_KERNEL + model.BLOCK and self.kernel is not None
        self.access(cycle, False, addr, may_wait=kernel_in_traffic)
        return cycle + SPACING + (Timing().kernel_read_wait if kernel_in_traffic else 0)

    def load_kernel(self, cycle, words, file):
        first = len(self.stim.accesses)
        for k, word in enumerate(words):
            self.access(cycle + k * SPACING, True, ADDR_KERNEL + k, int(word))
        self.kernel_loads[first] = (len(words), SPACING, file)
        self.kernel_files[file] = [int(w) for w in words]
        self.kernel = list(words)
        return cycle + len(words) * SPACING

    def configure(self, cycle, phase, frequency, rate, enable=True):
        cycle = self.write(cycle, ADDR_PHASE, phase)
        cycle = self.write(cycle, ADDR_FREQ, frequency)
        cycle = self.write(cycle, ADDR_RATE, rate)
        cycle = self.write(cycle, ADDR_CTRL, CTRL_ARM | (CTRL_ENABLE if enable else 0))
        return cycle

    def random_set(self):
        return [int(v) for v in self.rng.integers(0, 2**32, 3, dtype=np.uint64)]

    # input stream

    def samples(self, count):
        """Words that the testbench draws from its own generator."""
        return [None] * count

    def fill_words(self):
        """Gives the generated words their values, in the order of the beats."""
        self.stim.beats.sort(key=lambda beat: beat[0])
        generated = [k for k, beat in enumerate(self.stim.beats) if beat[1] is None]
        words, _ = model.sample_words(self.seed, len(generated))
        for k, word in zip(generated, words):
            cycle, _, user = self.stim.beats[k]
            self.stim.beats[k] = (cycle, word, user)
        self.generated = set(generated)

    def stream(self, first_cycle, count, mean=None, jitter=4, words=None, starts=()):
        """Beats at a mean spacing with random jitter; returns the cycle of the last beat."""
        words = self.samples(count) if words is None else words
        mean = FULL_RATE if mean is None else mean
        cycles = []
        for k in range(count):
            cycle = first_cycle + int(round(k * mean)) + int(self.rng.integers(-jitter, jitter + 1))
            if cycles and cycle <= cycles[-1]:
                cycle = cycles[-1] + 1
            cycles.append(max(cycle, first_cycle))
        starts = set(starts)
        for k in range(count):
            self.stim.beats.append((cycles[k], words[k], 1 if k in starts else 0))
        return cycles[-1]

    def beat(self, cycle, word, user=0):
        self.stim.beats.append((cycle, word, user))

    # model

    def simulate(self, stim=None, timing=None):
        simulation = Simulation(self.width, timing=timing or CALIBRATED, clocks=CLOCKS)
        result = simulation.run(stim or self.stim)
        # a block-end check compares the clip bits alone
        others = model.MASK32 & ~(STATUS_SATURATED | STATUS_INPUT_SATURATED)
        for index in self.checks:
            result.read_unknown[index] = result.read_unknown.get(index, 0) | others
        return result

    def sort_accesses(self):
        if self.options or self.read_groups or self.kernel_loads.keys() - {0}:
            raise model.ModelError("accesses can only be sorted before they are referred to")
        kernel = [a for a in self.stim.accesses[:model.BLOCK]] if 0 in self.kernel_loads else []
        rest = sorted(self.stim.accesses[len(kernel):], key=lambda a: a.start)
        self.stim.accesses = kernel + rest

    def new_group(self):
        self.groups += 1
        return self.groups

    def option(self, index, first, second, group):
        self.options.append((index, first, second))
        self.access_groups[index] = group

    def variant(self, which):
        stim = copy.deepcopy(self.stim)
        for index, first, second in self.options:
            for key, value in (first if which == 0 else second).items():
                setattr(stim.accesses[index], key, value)
        return stim

    def result(self):
        if any(beat[1] is None for beat in self.stim.beats):
            self.fill_words()
        if self.options:
            base = self.simulate(self.variant(0))
            other = self.simulate(self.variant(1))
        else:
            base = other = self.simulate()
        if self.perturb:
            check_timing(self, base, other)
        if self.post_check:
            self.post_check(base)
        return base, other


CALIBRATED = Timing()


def check_timing(run, base, other):
    """The expected outputs must not depend on timing constants within the perturbation."""
    stims = [run.variant(0), run.variant(1)] if run.options else [run.stim]
    for name in ("dechirp_latency", "take_latency", "release_cycles", "i9_ready_cycles",
                 "i9_cycles", "output_latency", "reg_sync", "reg_sync_floor", "arm_offset"):
        for delta in (-run.perturb, run.perturb):
            value = getattr(CALIBRATED, name) + delta
            if value < 0:
                continue
            for stim in stims:
                moved = run.simulate(stim, timing=replace(CALIBRATED, **{name: value}))
                mismatch = compare_results(base, moved, other)
                if mismatch:
                    raise model.ModelError(f"run {run.name} depends on {name} {delta:+d}: {mismatch}")


def compare_results(one, two, other=None):
    """Differences of two against one, where other gives the accepted alternatives."""
    other = other or one
    if len(one.beats) != len(two.beats):
        return f"{len(one.beats)} against {len(two.beats)} output beats"
    for k, (a, b) in enumerate(zip(one.beats, two.beats)):
        c = other.beats[k]
        if (b.word, b.last, b.user) not in ((a.word, a.last, a.user), (c.word, c.last, c.user)):
            return f"output beat {k} (block {a.block})"
    for index in one.reads:
        if not any(same_read(two, index, result) for result in (one, other)):
            return f"read {index}"
    if one.beats_before_reset != two.beats_before_reset:
        return "beats before a reset"
    return None


def same_read(one, index, two):
    """Two reads agree on every bit that both know."""
    if index not in one.reads or index not in two.reads:
        return False
    unknown = one.read_unknown.get(index, 0) | two.read_unknown.get(index, 0)
    return not (one.reads[index] ^ two.reads[index]) & ~unknown


# output

def merge_alternatives(run, base, other):
    """Per output beat and read: [first, second, group]."""
    if len(base.beats) != len(other.beats):
        raise model.ModelError(f"run {run.name}: the alternatives differ in their number of output beats")
    beats = []
    for a, b in zip(base.beats, other.beats):
        first = (a.word, a.last, a.user)
        second = (b.word, b.last, b.user)
        group = 0
        if first != second:
            group = run.block_groups.get(a.block)
            if group is None or a.block != b.block:
                raise model.ModelError(f"run {run.name}: block {a.block} differs without a group")
        beats.append([first, second, group])
    reads = {}
    for index, value in base.reads.items():
        second = other.reads.get(index)
        unknown = base.read_unknown.get(index, 0) | other.read_unknown.get(index, 0)
        group = 0
        if not same_read(base, index, other):
            group = run.read_groups.get(index)
            if group is None:
                raise model.ModelError(f"run {run.name}: read {index} differs without a group")
        reads[index] = [value & ~unknown, second & ~unknown, group, ~unknown & model.MASK32]
    return beats, reads


# clip checks at block ends

CHECK_SEARCH = 3000    # cycles after a block's I9 in which its check read is placed


def block_ends(result):
    """Cycle at which each block stands complete in the output buffer."""
    ends = {}
    for cycle, text in result.log:
        if text.startswith("block ") and text.endswith(" complete"):
            ends[int(text.split()[1])] = cycle
    return ends


def insert_access(run, position, access):
    """Inserts an access and moves every index that refers to the ones behind it."""
    for first, (count, _, _) in run.kernel_loads.items():
        if first < position < first + count:
            raise model.ModelError("an access cannot go inside a kernel load")
    run.stim.accesses.insert(position, access)

    def moved(index):
        return index + 1 if index >= position else index
    run.read_groups = {moved(k): v for k, v in run.read_groups.items()}
    run.access_groups = {moved(k): v for k, v in run.access_groups.items()}
    run.kernel_loads = {moved(k): v for k, v in run.kernel_loads.items()}
    run.options = [(moved(k), first, second) for k, first, second in run.options]
    run.checks = {moved(k) for k in run.checks}


def add_block_checks(run):
    """A STATUS read after every block's I9, at an edge where both clip bits are settled.

    The read goes into a gap of the register host and moves no other access. Its
    edge must leave every set window of the run, moved by the perturbation of the
    register timing, so that both bits are known; the next block's passes and
    samples may already run. Blocks without such an edge are counted as misses.
    """
    if any(beat[1] is None for beat in run.stim.beats):
        run.fill_words()
    stim = run.variant(0)
    simulation = Simulation(run.width, timing=CALIBRATED, clocks=CLOCKS)
    result = simulation.run(stim)
    schedule, main_resets, cfg_resets = simulation._schedule(stim)
    clocks, timing = simulation.clocks, simulation.timing
    resets = [(first - 200000, last + 300000) for first, last in main_resets + cfg_resets]
    chained = {k for k, a in enumerate(stim.accesses) if a.start <= 0}
    busy = [(entry["drive"], entry["end"]) for entry in schedule]
    inserts = []
    misses = []
    for block, end in sorted(block_ends(result).items()):
        found = None
        for start in range(end + 2, end + CHECK_SEARCH, 3):
            drive = clocks.cfg_falling_after(clocks.edge(start))
            act = timing.access_edge(clocks, drive)
            finish = clocks.edge(act) + timing.host_tail_cfg * clocks.cfg_ps
            if any(first < finish + 30000 and drive < last + 30000 for first, last in busy):
                continue
            if any(first < finish and drive < last for first, last in resets):
                continue
            position = sum(1 for first, _ in busy[:len(schedule)] if first < drive)
            if position in chained:
                continue
            epoch = result.clips.epoch_at(act)
            seen = {result.clips.status(act + delta, epoch) for delta in range(-run.perturb, run.perturb + 1)}
            if len(seen) != 1 or next(iter(seen))[1]:
                continue
            found = (position, start, drive, finish)
            break
        if found is None:
            misses.append(block)
            continue
        position, start, drive, finish = found
        busy.append((drive, finish))
        inserts.append((position, start))
    for position, start in sorted(inserts, reverse=True):
        insert_access(run, position, Access(start=start, write=False, addr=ADDR_STATUS))
        run.checks.add(position)
    schedule_of(run)
    run.check_misses = misses
    return len(inserts), misses


def write_case(run, folder, command):
    checks, misses = add_block_checks(run)
    print(f"{run.name}: {checks} block-end clip checks" + (f", blocks without one: {misses}" if misses else ""))
    base, other = run.result()
    if run.measure_after is not None:
        first_out = {}
        for beat in base.beats:
            if beat.first_of_block:
                first_out[beat.block] = beat.cycle
        run.measured = {block.closing_beat for block in base.blocks
                        if block.closing_beat >= 0 and first_out.get(block.index, 0) > run.measure_after}
    beats, reads = merge_alternatives(run, base, other)
    stim = run.stim
    last_output = base.beats[-1].cycle if base.beats else 0
    end = max(stim.end, last_output + 10)
    lines = [f"# generated by model/gen_cases.py ({command}); do not edit",
             f"T {end} {end + 20000} {run.width} {run.seed:08x}"]
    for name, cycle in run.figures:
        lines.append(f"F {name} {cycle}")

    skip = 0
    for index, access in enumerate(stim.accesses):
        if skip:
            skip -= 1
            continue
        if index in run.kernel_loads:
            count, spacing, file = run.kernel_loads[index]
            lines.append(f"K {access.start} {spacing} {file}")
            skip = count - 1
            continue
        if access.reset_kind:
            if access.write:
                expect, other, group = 0, 0, run.access_groups.get(index, -1)
            else:
                expect, other, group, care = reads.get(index, [None, None, -1, model.MASK32])
                if care != model.MASK32:
                    raise model.ModelError(f"run {run.name}: read {index}, cut by a reset, meets a clip")
                if expect is None or other is None:
                    expect, other, group = 0, 0, -1
                elif group == 0 and index in run.access_groups:
                    group = run.access_groups[index]
            lines.append(f"Q {access.start} {int(access.write)} {access.addr:03x} {access.data:08x} "
                         f"{expect:08x} {other:08x} {group} {access.reset_kind} "
                         f"{access.reset_delay_ps} {access.reset_length_ps}")
        elif access.write:
            lines.append(f"W {access.start} {access.addr:03x} {access.data:08x}")
        else:
            expect, other, group, care = reads.get(index, [None, None, -1, model.MASK32])
            if expect is None:
                lines.append(f"R {access.start} {access.addr:03x} 00000000 00000000 -1")
            else:
                lines.append(f"R {access.start} {access.addr:03x} {expect:08x} {other:08x} {group}"
                             + (f" {care:08x}" if care != model.MASK32 else ""))

    previous = 0
    for index, (cycle, word, user) in enumerate(stim.beats):
        flags = user | (2 if index in run.measured else 0)
        if index in run.generated:
            lines.append(f"I {cycle - previous}" + (f" {flags:x}" if flags else ""))
        else:
            lines.append(f"D {cycle - previous} {word:08x}" + (f" {flags:x}" if flags else ""))
        previous = cycle
    for first, last in stim.stalls:
        lines.append(f"S {first} {last}")
    for reset, count in zip(stim.resets, base.beats_before_reset):
        count = count if (reset.check_beats and count is not None) else -1
        lines.append(f"X {reset.cycle} {reset.kind} {reset.length_ps} {reset.offset_ps} {count}")

    measured_blocks = {b.block for b in base.beats if b.first_of_block and b.closing_beat in run.measured}
    for k, ((w1, l1, u1), (w2, l2, u2), group) in enumerate(beats):
        mark = 8 if (base.beats[k].first_of_block and base.beats[k].block in measured_blocks) else 0
        if group == 0:
            flags = l1 | (u1 << 1) | mark
            lines.append(f"E {w1:08x}" + (f" {flags:x}" if flags else ""))
        else:
            lines.append(f"A {w1:08x} {l1 | (u1 << 1) | mark:x} {w2:08x} {l2 | (u2 << 1) | mark:x} {group}")

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, f"{run.name}.vec"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for file, words in run.kernel_files.items():
        with open(os.path.join(folder, file), "w") as handle:
            handle.write(f"// generated by model/gen_cases.py ({command}); do not edit\n")
            handle.write("\n".join(f"{w:08x}" for w in words) + "\n")
    return base


# kernels

def nominal_kernel(rng, gain=0.85):
    bins = np.arange(512)
    centred = np.where(bins < 256, bins, bins - 512)
    magnitude = gain * np.exp(-(centred / 90.0) ** 2) + 0.02 * rng.random(512)
    phase = np.pi * 0.004 * centred ** 2 + 0.3 * rng.standard_normal(512)
    spectrum = magnitude * np.exp(1j * phase)
    real = np.clip(np.rint(spectrum.real * 32768), -32768, 32767).astype(np.int64)
    imag = np.clip(np.rint(spectrum.imag * 32768), -32768, 32767).astype(np.int64)
    return [int(w) for w in model.join_word(real, imag)]


def preamble(run, cycle=None, kernel=True, timeout=None, enable=True, kernel_file="kernel_nominal.hex"):
    cycle = PREAMBLE if cycle is None else cycle
    if kernel:
        cycle = run.load_kernel(cycle, nominal_kernel(np.random.default_rng(7)), kernel_file)
    if timeout is not None:
        cycle = run.write(cycle, ADDR_IDLE_TIMEOUT, timeout)
    return run.configure(cycle, *run.random_set(), enable=enable)


# runs

def run_workload(width):
    run = Run("workload", width, seed=11)
    cycle = preamble(run)
    first = cycle + 300
    count = 4 * model.NEW + 150
    last = run.stream(first, count, starts=(0, 768))
    run.figures += [("traffic_start_ns", first), ("traffic_end_ns", last)]

    # detector stalls while the first two blocks leave
    stall_cycle = first + 11000
    while stall_cycle < first + 19000:
        length = int(run.rng.integers(5, 300))
        run.stim.stalls.append((stall_cycle, stall_cycle + length))
        stall_cycle += length + int(run.rng.integers(20, 900))
    run.measure_after = stall_cycle + 50

    cycle = last + 13000
    cycle = run.read(cycle, ADDR_STATUS)
    cycle = run.read(cycle, ADDR_CTRL)
    run.stim.end = cycle + 100
    return run


def run_idle(width):
    run = Run("idle", width, seed=12)
    cycle = run.write(PREAMBLE, ADDR_CTRL, CTRL_ENABLE)
    quiet = cycle + 200
    run.figures += [("traffic_start_ns", quiet), ("traffic_end_ns", quiet + 20000)]
    for cycle in range(quiet + 2000, quiet + 20000, 6000):
        cycle = run.read(cycle, ADDR_STATUS)
        cycle = run.read(cycle, ADDR_CTRL)
    cycle = run.write(quiet + 20100, ADDR_CTRL, 0)
    cycle = run.read(cycle, ADDR_STATUS)
    run.stim.end = cycle + 100
    return run


def run_quarter(width):
    run = Run("quarter", width, seed=13)
    cycle = preamble(run)
    first = cycle + 300
    count = 2 * model.NEW + 100
    last = run.stream(first, count, mean=4 * FULL_RATE, jitter=12, starts=(0, 500))
    run.figures += [("traffic_start_ns", first), ("traffic_end_ns", last)]
    run.measure_after = 0
    cycle = run.read(last + 8000, ADDR_STATUS)
    run.stim.end = cycle + 100
    return run


UNMAPPED = (0x007, 0x00B, 0x00C, 0x00D, 0x00E, 0x00F, 0x010, 0x0FF, 0x100, 0x1FF, 0x400, 0x7FF, 0x800, 0xC00,
            0xFFF)


def run_regs(width):
    run = Run("regs", width, seed=14)
    cycle = PREAMBLE

    # reset values and unused addresses
    for addr in (ADDR_CTRL, ADDR_STATUS, ADDR_IDLE_TIMEOUT, ADDR_VERSION, ADDR_PHASE, ADDR_FREQ, ADDR_RATE,
                 ADDR_PHASE_PENDING, ADDR_FREQ_PENDING, ADDR_RATE_PENDING) + UNMAPPED:
        cycle = run.read(cycle, addr)

    # every bit of the read-write registers
    for addr in (ADDR_IDLE_TIMEOUT, ADDR_PHASE, ADDR_FREQ, ADDR_RATE):
        for value in (0xFFFFFFFF, 0xA5A5A5A5, 0x5A5A5A5A, 0x00000000, 0x80000001):
            cycle = run.write(cycle, addr, value)
            cycle = run.read(cycle, addr)

    # read-only and unused addresses ignore writes
    for addr in (ADDR_VERSION, ADDR_PHASE_PENDING, ADDR_FREQ_PENDING, ADDR_RATE_PENDING) + UNMAPPED:
        cycle = run.write(cycle, addr, 0xFFFFFFFF)
        cycle = run.read(cycle, addr)
    for addr in (ADDR_CTRL, ADDR_STATUS, ADDR_IDLE_TIMEOUT, ADDR_PHASE, ADDR_FREQ, ADDR_RATE):
        cycle = run.read(cycle, addr)

    # arming copies the staging set at once
    cycle = run.write(cycle, ADDR_PHASE, 0x12345678)
    cycle = run.write(cycle, ADDR_FREQ, 0x9ABCDEF0)
    cycle = run.write(cycle, ADDR_RATE, 0x0F1E2D3C)
    cycle = run.write(cycle, ADDR_CTRL, CTRL_ARM)
    for addr in (ADDR_CTRL, ADDR_STATUS, ADDR_PHASE_PENDING, ADDR_FREQ_PENDING, ADDR_RATE_PENDING):
        cycle = run.read(cycle, addr)
    cycle = run.write(cycle, ADDR_PHASE, 0x0BADF00D)
    cycle = run.read(cycle, ADDR_PHASE_PENDING)

    # control bits
    cycle = run.write(cycle, ADDR_CTRL, 0xFFFFFFFF)
    cycle = run.read(cycle, ADDR_CTRL)
    cycle = run.read(cycle, ADDR_STATUS)
    cycle = run.write(cycle, ADDR_CTRL, CTRL_FLUSH)
    cycle = run.read(cycle, ADDR_CTRL)

    # the kernel while idle, and a dropped write while enabled
    words = {0x000: 0x7FFF8000, 0x001: 0x80007FFF, 0x0AA: 0x12345678, 0x155: 0xFFFFFFFF,
             0x1FE: 0x00000000, 0x1FF: 0xDEADBEEF}
    cycle = run.read(cycle, ADDR_STATUS)
    for k, word in words.items():
        cycle = run.write(cycle, ADDR_KERNEL + k, word)
    for k in words:
        cycle = run.read(cycle, ADDR_KERNEL + k)
    run.partial_kernel = True
    cycle = run.write(cycle, ADDR_CTRL, CTRL_ENABLE)
    cycle = run.write(cycle, ADDR_KERNEL + 0x0AA, 0x55555555)
    cycle = run.read(cycle, ADDR_KERNEL + 0x0AA)
    cycle = run.read(cycle, ADDR_STATUS)
    cycle = run.write(cycle, ADDR_STATUS, 0xFFFFFEF8)
    cycle = run.read(cycle, ADDR_STATUS)
    cycle = run.write(cycle, ADDR_STATUS, STATUS_KERNEL_DROPPED)
    cycle = run.read(cycle, ADDR_STATUS)
    cycle = run.write(cycle, ADDR_CTRL, 0)
    cycle = run.read(cycle, ADDR_STATUS)

    # VERSION ignores writes of any value
    cycle = run.write(cycle, ADDR_KERNEL + 3, 0xA5A5A5A5)
    for value in (0xFFFFFFFF, 0x00000000, 0xFFFFFEFD, 0x00000102, 0x5A5A5A5A):
        cycle = run.write(cycle, ADDR_VERSION, value)
        cycle = run.read(cycle, ADDR_VERSION)
        cycle = run.read(cycle, ADDR_CTRL)
    for addr in (ADDR_CTRL, ADDR_STATUS, ADDR_IDLE_TIMEOUT, ADDR_PHASE, ADDR_FREQ, ADDR_RATE, ADDR_PHASE_PENDING,
                 ADDR_FREQ_PENDING, ADDR_RATE_PENDING, ADDR_KERNEL + 3):
        cycle = run.read(cycle, addr)

    # full decode: addresses one bit away from VERSION read their own value
    for bit in range(12):
        cycle = run.read(cycle, ADDR_VERSION ^ (1 << bit))
    for addr in (0xFFC, 0x0F3, 0xF03, 0x3FF):
        cycle = run.read(cycle, addr)

    # back to back with other transfers and kernel accesses
    run.access(ASAP, False, ADDR_VERSION)
    run.access(ASAP, True, ADDR_IDLE_TIMEOUT, 0x00000103)
    run.access(ASAP, False, ADDR_VERSION)
    run.access(ASAP, False, ADDR_KERNEL + 3)
    run.access(ASAP, False, ADDR_VERSION)
    run.access(ASAP, True, ADDR_KERNEL + 3, 0x00000102)
    run.access(ASAP, False, ADDR_VERSION)
    run.access(ASAP, True, ADDR_VERSION, 0x0000A5A5)
    run.access(ASAP, False, ADDR_KERNEL + 3)
    run.access(ASAP, False, ADDR_IDLE_TIMEOUT)
    cycle += 12 * SPACING

    # an access in the first cycle after each reset ends
    cycle = run.write(cycle, ADDR_IDLE_TIMEOUT, 0x0000BEEF)
    run.stim.resets.append(Reset(cycle=cycle + 20, kind=2, offset_ps=1500))
    run.access(AFTER_CFG_RESET, False, ADDR_IDLE_TIMEOUT)
    cycle += GRADE.kept_in_time(120)
    cycle = run.write(cycle, ADDR_CTRL, CTRL_ENABLE)
    run.stim.resets.append(Reset(cycle=cycle + 20, kind=1, offset_ps=2500))
    run.access(AFTER_MAIN_RESET, False, ADDR_IDLE_TIMEOUT)
    cycle += GRADE.kept_in_time(120)
    cycle = run.read(cycle, ADDR_CTRL)
    cycle = run.read(cycle, ADDR_KERNEL + 0x1FF)
    cycle = run.write(cycle, ADDR_PHASE, 0x00C0FFEE)
    run.stim.resets.append(Reset(cycle=cycle + 20, kind=3, offset_ps=3500))
    run.access(AFTER_CFG_RESET, False, ADDR_PHASE)
    cycle += GRADE.kept_in_time(120)
    cycle = run.write(cycle, ADDR_FREQ, 0x13579BDF)
    run.stim.resets.append(Reset(cycle=cycle + 20, kind=1, offset_ps=4500))
    run.access(AFTER_MAIN_RESET, True, ADDR_RATE, 0x2468ACE0)
    cycle += GRADE.kept_in_time(120)
    cycle = run.read(cycle, ADDR_FREQ)
    cycle = run.read(cycle, ADDR_RATE)
    cycle = run.read(cycle, ADDR_STATUS)

    # VERSION first after each reset
    for kind, offset_ps, start in ((2, 5500, AFTER_CFG_RESET), (1, 6500, AFTER_MAIN_RESET), (3, 7500, AFTER_CFG_RESET)):
        run.stim.resets.append(Reset(cycle=cycle + 20, kind=kind, offset_ps=offset_ps))
        run.access(start, False, ADDR_VERSION)
        run.access(ASAP, False, ADDR_STATUS)
        cycle += GRADE.kept_in_time(160)
    run.stim.end = cycle + 100
    return run


def schedule_of(run):
    simulation = Simulation(run.width, timing=CALIBRATED, clocks=CLOCKS)
    schedule, _, _ = simulation._schedule(run.stim)
    return schedule


def clear_beats(run, first, last):
    run.stim.beats = [b for b in run.stim.beats if not first <= b[0] <= last]


def beats_after_release(run, reset, count=4):
    """Beats at the first rising edges after a reset pin rises."""
    clocks = CLOCKS
    release = clocks.falling(reset.cycle) + reset.offset_ps + reset.length_ps
    edge = clocks.edge_after(release)
    clear_beats(run, edge - 2, edge + count + 2)
    for k in range(count):
        run.beat(edge + k, run.samples(1)[0], 1 if k == 0 else 0)
    return edge


def run_resets(width):
    run = Run("resets", width, seed=15)
    cycle = preamble(run)

    # main reset alone in mid-traffic, between two outputs
    first = cycle + 300
    run.stream(first, 1150, starts=(0, 400))
    reset = Reset(cycle=first + 13000, kind=1, offset_ps=3100)
    run.stim.resets.append(reset)
    edge = beats_after_release(run, reset)
    cycle = run.configure(edge + GRADE.kept_in_time(40), *run.random_set())
    enable = schedule_of(run)[-1]["act"]
    clear_beats(run, enable - 8, enable + 8)
    later = [k for k, b in enumerate(sorted(run.stim.beats)) if b[0] > enable + 8]
    run.stim.beats.sort()
    cycle_start, word, _ = run.stim.beats[later[0]]
    run.stim.beats[later[0]] = (cycle_start, word, 1)

    # cfg reset alone in mid-traffic, then an access at its first cycle
    cfg_reset = Reset(cycle=enable + 2500, kind=2, offset_ps=2700)
    run.stim.resets.append(cfg_reset)
    run.access(AFTER_CFG_RESET, False, ADDR_CTRL)
    traffic_end = run.stim.beats[-1][0]

    # a cfg reset in every cycle of a write, during traffic
    cycle = enable + 3000
    for k in range(10):
        run.access(cycle if k == 0 else ASAP, True, ADDR_PHASE, 0x22220000 + k)
        index = run.access(ASAP, True, ADDR_PHASE, 0x11110000 + k, reset_kind=2,
                           reset_delay_ps=k * CLOCKS.cfg_ps + 5000, reset_length_ps=100000)
        group = run.new_group()
        run.option(index, {"outcome": "dropped"}, {"outcome": "taken"}, group)
        read = run.access(AFTER_CFG_RESET, False, ADDR_PHASE)
        run.read_groups[read] = group

    # rst_n in every clk cycle of a write and of a read, with no traffic
    cycle = traffic_end + 9000
    run.access(cycle, True, ADDR_CTRL, 0)
    run.access(cycle + 8000, True, ADDR_IDLE_TIMEOUT, 0x1234)
    steps = GRADE.kept_in_time(30)
    for k in range(steps):
        index = run.access(ASAP, True, ADDR_PHASE, 0x33330000 + k, reset_kind=1,
                           reset_delay_ps=k * CLOCKS.clk_ps + 3000, reset_length_ps=100000)
        group = run.new_group()
        run.option(index, {"outcome": "before"}, {"outcome": "after"}, group)
        read = run.access(ASAP, False, ADDR_PHASE)
        run.read_groups[read] = group
    for k in range(0, steps, 3):
        run.access(ASAP, True, ADDR_IDLE_TIMEOUT, 0x1234)
        index = run.access(ASAP, False, ADDR_IDLE_TIMEOUT, reset_kind=1,
                           reset_delay_ps=k * CLOCKS.clk_ps + 4000, reset_length_ps=100000)
        group = run.new_group()
        run.option(index, {"outcome": "before"}, {"outcome": "after"}, group)
        run.read_groups[index] = group

    # both resets in every cfg cycle of a write
    for k in range(10):
        run.access(ASAP, True, ADDR_FREQ, 0x44440000 + k)
        run.access(ASAP, True, ADDR_FREQ, 0x55550000 + k, reset_kind=3,
                   reset_delay_ps=k * CLOCKS.cfg_ps + 6000, reset_length_ps=100000, outcome="dropped")
        run.access(AFTER_CFG_RESET, False, ADDR_FREQ)
    cycle = schedule_of(run)[-1]["act"] + 2000

    # both resets together in mid-traffic, from a busy state
    cycle = run.configure(cycle, *run.random_set())
    first = cycle + 200
    run.stream(first, 700, starts=(0, 150, 390))
    both = Reset(cycle=first + 13000, kind=3, offset_ps=4100)
    run.stim.resets.append(both)
    edge = beats_after_release(run, both)
    run.access(AFTER_CFG_RESET, False, ADDR_STATUS)
    cycle = run.configure(edge + GRADE.kept_in_time(120), *run.random_set())
    enable = schedule_of(run)[-1]["act"]
    clear_beats(run, enable - 8, enable + 8)
    run.stim.beats.sort()
    last = run.stream(enable + 20, 420, starts=(0, 200))
    cycle = run.read(last + 13000, ADDR_STATUS)

    # rst_n cuts the first block after a reset once its sweep start at position 37 is queued, and
    # the first block after that reset starts a sweep at the same position, which is marked again
    for count in (130, 420):
        reset = Reset(cycle=cycle + 300, kind=1, offset_ps=5300)
        run.stim.resets.append(reset)
        edge = beats_after_release(run, reset)
        run.access(AFTER_MAIN_RESET, False, ADDR_STATUS)
        run.configure(edge + GRADE.kept_in_time(120), *run.random_set())
        enable = schedule_of(run)[-1]["act"]
        clear_beats(run, enable - 8, enable + 8)
        run.stim.beats.sort()
        cycle = run.stream(enable + 20, count, starts=(37,))
    cycle = run.read(cycle + 13000, ADDR_STATUS)

    # rst_n with the last beat at each stage of the dechirp pipeline, and once just written. The block
    # after each reset is sent whole, so a sample left over from the pipeline would show in it.
    settle = model.IDLE_TIMEOUT_RESET + 5700 + 600     # idle flush, block time and the outputs
    checked = []
    for depth in range(8):
        cycle = run.configure(cycle, *run.random_set())
        enable = schedule_of(run)[-1]["act"]
        last = run.stream(enable + 20, 24, starts=(0,))
        checked.append(last)
        last = run.stream(last + settle, 24, starts=(0, 10))
        reset = reset_at(last + depth, 1500 if depth % 2 else 6000)
        run.stim.resets.append(reset)
        cycle = release_edge(reset) + GRADE.kept_in_time(40)

    # rst_n while the detector stalls a block after 120 of its beats, with the next block in the engine
    cycle = run.configure(cycle, *run.random_set())
    enable = schedule_of(run)[-1]["act"]
    first = enable + 20
    run.stream(first, model.NEW + 300, starts=(0, 200, 500))
    sent = output_start(run, first)
    run.stim.stalls.append((sent - 30, sent + 40))
    stalled = Reset(cycle=sent + 200, kind=1, offset_ps=2000)
    run.stim.resets.append(stalled)
    release = release_edge(stalled)
    run.stim.stalls.append((sent + 161, release + 150))
    cycle = run.configure(release + GRADE.kept_in_time(200), *run.random_set())
    enable = schedule_of(run)[-1]["act"]
    last = run.stream(enable + 20, model.NEW + 50, starts=(0, 383))
    cycle = run.read(last + 13000, ADDR_STATUS)
    run.stim.end = cycle + 100

    def check(result):
        before = [b for b in result.beats if b.cycle < reset_edge(stalled)]
        cut = [b for b in before if b.block == before[-1].block]
        if len(cut) != 120 or cut[-1].last:
            raise model.ModelError("resets: the stalled block is not cut after 120 beats")
        for last in checked:
            block = next(b for b in result.blocks if b.close_cycle > last)
            beats = [b for b in result.beats if b.block == block.index]
            if len(block.samples) != 24 or len(beats) != 24 or not beats[-1].last:
                raise model.ModelError("resets: a block after a reset in the dechirp pipeline is not sent whole")
    run.post_check = check
    return run


def reset_at(edge, delay_ps, kind=1):
    """A reset that falls delay_ps after rising clk edge number edge."""
    clocks = CLOCKS
    fall = clocks.edge(edge) + delay_ps
    cycle = fall // clocks.clk_ps
    return Reset(cycle=cycle, kind=kind, offset_ps=fall - clocks.falling(cycle))


def reset_edge(reset):
    """First rising clk edge inside a reset."""
    clocks = CLOCKS
    return clocks.edge_after(clocks.falling(reset.cycle) + reset.offset_ps)


def release_edge(reset):
    """First rising clk edge after a reset pin rises."""
    clocks = CLOCKS
    return clocks.edge_after(clocks.falling(reset.cycle) + reset.offset_ps + reset.length_ps)


def sweep(run, first, length, retrace, mean=None, jitter=3):
    """One sweep that starts at cycle first; returns the cycle of the next sweep."""
    last = run.stream(first, length, mean=mean, jitter=jitter, starts=(0,))
    return last + retrace


def run_sweeps(width):
    run = Run("sweeps", width, seed=16)
    cycle = preamble(run, timeout=100)

    # 80-sample sweeps with 200-cycle retraces and a timeout of 100
    start = cycle + 300
    for k in range(10):
        start = sweep(run, start, 80, 200)

    # the last sweep of a series, then sweeps of 768, 383 and 385 samples with long retraces
    start = sweep(run, start, 150, 7000)
    run.write(start - 6000, ADDR_IDLE_TIMEOUT, 300)
    start = sweep(run, start, 384, 6500)
    start = sweep(run, start, 383, 700)
    start = sweep(run, start, 385, 6500)

    # starts at positions 0, 130, 256, 300 and 383 of a block that follows a flush
    last = run.stream(start, 500, starts=(0, 130, 256, 300, 383, 384 + 60))

    # a FLUSH write and a cleared ENABLE in gaps of the stream, with blocks in flight
    start = last + 150
    last = run.stream(start, 250, starts=(0,))
    flush = last + 90
    run.write(flush - 6, ADDR_CTRL, CTRL_ENABLE | CTRL_FLUSH)
    start = last + 180
    last = run.stream(start, 100, starts=(40,))
    run.write(last + 100 - 6, ADDR_CTRL, 0)
    dropped = run.stream(last + 180, 150)
    run.write(dropped + 100 - 6, ADDR_CTRL, CTRL_ENABLE)
    last = run.stream(dropped + 250, 300, starts=(0, 299))

    # a FLUSH write that closes the block of tag 15, with a sweep start on the next beat, which
    # reaches the writer together with the flush marker and is queued with the wrapped tag
    first = last + 3000
    last = run.stream(first, 3 * model.NEW + 260, starts=(0,))
    run.stim.beats.sort()
    segment = [k for k, beat in enumerate(run.stim.beats) if beat[0] >= first]
    flush = run.access(run.stim.beats[segment[3 * model.NEW + 150]][0] - 20, True, ADDR_CTRL,
                       CTRL_ENABLE | CTRL_FLUSH)
    act = schedule_of(run)[flush]["act"]

    # The write is held at the RTL's edge under the timing perturbations, because the case needs
    # the start exactly one edge behind it.
    run.stim.accesses[flush].act_override = act
    behind = min(segment, key=lambda k: abs(run.stim.beats[k][0] - act - 1))
    if not run.stim.beats[behind - 1][0] < act + 1 < run.stim.beats[behind + 1][0]:
        raise model.ModelError("sweeps: no room for the beat behind the FLUSH write")
    run.stim.beats[behind] = (act + 1, run.stim.beats[behind][1], 1)
    cycle_later, word, _ = run.stim.beats[behind + 60]
    run.stim.beats[behind + 60] = (cycle_later, word, 1)

    cycle = run.read(last + 14000, ADDR_STATUS)
    run.stim.end = cycle + 100

    def check(result):
        if result.lost_blocks:
            raise model.ModelError("sweeps: a block is lost")
        closed = [b for b in result.blocks if b.close_cycle == act + CALIBRATED.dechirp_latency]
        if len(closed) != 1 or closed[0].tag != 15:
            raise model.ModelError("sweeps: the FLUSH write with a start behind it does not close tag 15")
        opened = next(beat for beat in result.beats if beat.block == closed[0].index + 1)
        if not opened.user & 1:
            raise model.ModelError("sweeps: the start behind the FLUSH write is not marked")
    run.post_check = check
    return run


def regular_beats(run, first, count, mean=None, jitter=2, words=None):
    words = run.samples(count) if words is None else words
    mean = FULL_RATE if mean is None else mean
    beats = []
    for k in range(count):
        cycle = first + int(round(k * mean)) + int(run.rng.integers(-jitter, jitter + 1))
        beats.append([cycle, words[k], 0])
    return beats


def place_beat(beats, cycle):
    """Moves the beat nearest to cycle onto it; returns its index."""
    index = min(range(len(beats)), key=lambda k: abs(beats[k][0] - cycle))
    lower = beats[index - 1][0] if index > 0 else -1
    upper = beats[index + 1][0] if index + 1 < len(beats) else cycle + 1
    if not lower < cycle < upper:
        raise model.ModelError(f"no room for a beat at cycle {cycle}")
    beats[index][0] = cycle
    return index


def run_arm(width):
    run = Run("arm", width, seed=17)
    cycle = preamble(run)
    first = cycle + 300
    arm_offset = CALIBRATED.arm_offset

    # one trial a block: an ARM write meets the sweep start S1, S2 follows 60 samples later
    offsets = list(range(-3, 4))
    blocks = len(offsets) + 2
    beats = regular_beats(run, first, blocks * model.NEW)
    for trial, delta in enumerate(offsets):
        base = trial * model.NEW
        beats[base][2] = 1
        run.write(beats[base + 8][0], ADDR_PHASE, int(run.rng.integers(0, 2**32)))
        run.write(beats[base + 11][0], ADDR_FREQ, int(run.rng.integers(0, 2**32)))
        run.write(beats[base + 14][0], ADDR_RATE, int(run.rng.integers(0, 2**32)))
        index = run.access(beats[base + 50][0], True, ADDR_CTRL, CTRL_ENABLE | CTRL_ARM)
        act = schedule_of(run)[index]["act"]
        s1 = place_beat(beats, act + delta - arm_offset)
        beats[s1][2] = 1
        beats[s1 + 60][2] = 1
        group = run.new_group()
        load = beats[s1][0] + arm_offset
        run.option(index, {"act_override": load}, {"act_override": load - 1}, group)
        read = run.access(beats[s1 + 20][0], False, ADDR_STATUS)
        run.read_groups[read] = group
        run.block_groups[trial] = group
    for k in range(len(offsets) * model.NEW, blocks * model.NEW, 96):
        beats[k][2] = 1

    # a wider window with the ARMED bit only: the samples between S1 and S2 are zero
    start = len(offsets) * model.NEW + 20
    position = start
    for delta in range(-8, 9):
        run.write(beats[position][0], ADDR_PHASE, int(run.rng.integers(0, 2**32)))
        index = run.access(beats[position + 3][0], True, ADDR_CTRL, CTRL_ENABLE | CTRL_ARM)
        act = schedule_of(run)[index]["act"]
        s1 = place_beat(beats, act + delta - arm_offset)
        beats[s1][2] = 1
        for k in range(s1, s1 + 12):
            beats[k][1] = 0
        beats[s1 + 12][2] = 1
        group = run.new_group()
        load = beats[s1][0] + arm_offset
        run.option(index, {"act_override": load}, {"act_override": load - 1}, group)
        read = run.access(beats[s1 + 3][0], False, ADDR_CTRL)
        run.read_groups[read] = group
        position = s1 + 16
        if position + 20 > blocks * model.NEW:
            raise model.ModelError("arm trials overrun the stream")

    run.stim.beats = [tuple(b) for b in beats]
    cycle = run.read(beats[-1][0] + 13000, ADDR_STATUS)
    run.stim.end = cycle + 100
    return run


def run_kernel(width):
    run = Run("kernel", width, seed=18)
    cycle = preamble(run, timeout=400)
    first = cycle + 300
    count = 3 * model.NEW + 200
    last = run.stream(first, count, starts=(0,))

    # reads placed inside the K passes of the first blocks (K starts about 2,640 cycles after a take)
    k_reads = [first + (block + 1) * GRADE.block_period + 2700 for block in range(2)]
    for block, at in enumerate(k_reads):
        run.read(at, ADDR_KERNEL + 3 * block + 1)

    # writes and reads during traffic
    status_done = False
    for at in range(first + 500, last - 500, 1400):
        if any(-700 < at - k_read < 800 for k_read in k_reads):
            continue
        address = int(run.rng.integers(0, model.BLOCK))
        run.write(at, ADDR_KERNEL + address, int(run.rng.integers(0, 2**32)))
        run.read(at + SPACING, ADDR_KERNEL + address)
        if not status_done:
            run.read(at + 2 * SPACING + 600, ADDR_STATUS)
            run.write(at + 3 * SPACING + 600, ADDR_STATUS, STATUS_KERNEL_DROPPED)
            run.read(at + 4 * SPACING + 600, ADDR_STATUS)
            status_done = True

    # clearing ENABLE with a block in flight: a write just after it is dropped
    stop = last + 80
    run.write(stop - 6, ADDR_CTRL, 0)
    run.write(stop + 200, ADDR_KERNEL + 5, 0x01234567)
    run.read(stop + 200 + SPACING, ADDR_STATUS)
    run.read(stop + 200 + 2 * SPACING, ADDR_KERNEL + 5)

    # IDLE again: new kernel words are taken
    cycle = stop + 13000
    cycle = run.read(cycle, ADDR_STATUS)
    cycle = run.write(cycle, ADDR_STATUS, STATUS_KERNEL_DROPPED)
    cycle = run.read(cycle, ADDR_STATUS)
    rng = np.random.default_rng(19)
    kernel = list(run.kernel)
    for address in sorted(rng.choice(model.BLOCK, 48, replace=False)):
        word = int(rng.integers(0, 2**32))
        kernel[address] = word
        cycle = run.write(cycle, ADDR_KERNEL + int(address), word)
    run.kernel = kernel
    for address in (0, 5, 255, 511):
        cycle = run.read(cycle, ADDR_KERNEL + address)
    idle = cycle
    cycle = run.write(cycle + 6 * SPACING, ADDR_CTRL, CTRL_ENABLE)
    filling = cycle + 200
    last = run.stream(filling, 500, starts=(0, 300))
    cycle = run.read(last + 13000, ADDR_STATUS)
    run.stim.end = cycle + 100
    run.sort_accesses()

    # VERSION beside kernel accesses, in IDLE, while a block fills and inside a K pass
    insert_chain(run, idle, [(True, ADDR_KERNEL + 7, 0xC3C35A5A), (False, ADDR_VERSION), (False, ADDR_KERNEL + 7),
                             (False, ADDR_VERSION), (True, ADDR_VERSION, 0xFFFFFFFF), (False, ADDR_KERNEL + 7)])
    insert_chain(run, filling + 1000, [(False, ADDR_VERSION), (True, ADDR_VERSION, 0xFFFFFFFF), (False, ADDR_STATUS),
                                       (True, ADDR_KERNEL + 7, 0x00000102), (True, ADDR_VERSION, 0xFFFFFFFF),
                                       (False, ADDR_STATUS), (False, ADDR_VERSION), (False, ADDR_CTRL)])
    k_pass = k_passes(run)[-1]
    insert_chain(run, k_pass[0] + 60, [(False, ADDR_VERSION), (False, ADDR_KERNEL + 7), (False, ADDR_VERSION)],
                 k_pass=k_pass)
    return run


def k_passes(run):
    """First and last issue cycle of the K pass of every block that the engine takes."""
    stim = run.variant(0)
    stim.beats = sorted((c, 0 if w is None else w, u) for c, w, u in stim.beats)
    result = run.simulate(stim)
    lead = sum(length + CALIBRATED.pass_gap for _, length in model.PASSES[:model.PASSES.index(("K", 512))])
    takes = [cycle for cycle, text in result.log if text.startswith("take block ")]
    return [(take + lead, take + lead + 511) for take in takes]


def insert_chain(run, start, transfers, k_pass=None):
    """Transfers back to back from cycle start, each (write, addr[, data]).

    With k_pass, every read before the first kernel read must act inside that
    pass, and the kernel read too, so that it waits for the pass to end.
    """
    position = next((k for k, access in enumerate(run.stim.accesses) if access.start > start),
                    len(run.stim.accesses))
    first = position
    for transfer in transfers:
        write, addr, data = (transfer + (0,))[:3]
        kernel = ADDR_KERNEL <= addr < ADDR_KERNEL + model.BLOCK
        access = Access(start=start if position == first else ASAP, write=write, addr=addr, data=data,
                        may_wait=kernel and not write and k_pass is not None)
        insert_access(run, position, access)
        position += 1
    if k_pass is not None:
        schedule = schedule_of(run)
        for index in range(first, position):
            act = schedule[index]["act"]
            if not k_pass[0] + 20 <= act <= k_pass[1] - 200:
                raise model.ModelError(f"run {run.name}: access {index} acts at cycle {act}, outside the K pass "
                                       f"{k_pass[0]} to {k_pass[1]}")
            if run.stim.accesses[index].may_wait:
                break


def sweep_starts(count, length=80, first=0):
    return tuple(range(first, count, length))


def output_start(run, after, nth=1):
    """First output cycle of the nth block that closes after cycle, without further stalls."""
    stim = run.variant(0)
    stim.beats = sorted((c, 0 if w is None else w, u) for c, w, u in stim.beats)
    stim.end = stim.beats[-1][0] + 20000
    result = run.simulate(stim)
    closing = [b for b in result.blocks if b.close_cycle > after]
    block = closing[nth - 1].index
    return next(beat.cycle for beat in result.beats if beat.block == block)


def run_stall(width):
    run = Run("stall", width, seed=20)
    cycle = preamble(run, timeout=0)
    segment = cycle + 300

    # the longest absorbed stall, starting with the output of a block and later in it,
    # each followed by an input gap in which the engine catches up
    length = GRADE.absorbed_stall()
    absorbed = []
    for offset in (0, 1500, 3500):
        count = 5 * model.NEW + 20
        last = run.stream(segment, count, jitter=3, starts=sweep_starts(count, first=int(run.rng.integers(0, 80))))
        stall = output_start(run, segment) + offset
        run.stim.stalls.append((stall, stall + length - 1))
        absorbed.append(len(run.stim.beats))
        segment = last + 9000
    run.read(segment - 3000, ADDR_STATUS)

    # a stall that costs one block its overlap but loses no block
    count = 6 * model.NEW
    last = run.stream(segment, count, jitter=3, starts=sweep_starts(count, first=50))
    stall = output_start(run, segment)
    run.stim.stalls.append((stall, stall + 9999))
    cycle = run.read(last + 2000, ADDR_STATUS)
    cycle = run.write(cycle, ADDR_STATUS, STATUS_OVERRUN)
    segment = cycle + 12000

    # a stall long enough to lose a block
    count = 6 * model.NEW
    last = run.stream(segment, count, jitter=3, starts=sweep_starts(count, first=30))
    stall = output_start(run, segment)
    run.stim.stalls.append((stall, stall + 13999))
    cycle = run.read(last + 2000, ADDR_STATUS)
    cycle = run.write(cycle, ADDR_STATUS, STATUS_OVERRUN)
    cycle = run.read(cycle, ADDR_STATUS)
    cycle = run.write(cycle, ADDR_IDLE_TIMEOUT, 1024)
    cycle = run.read(cycle + 16000, ADDR_STATUS)
    run.stim.end = cycle + 100

    def check(result):
        kept = [b for b in result.blocks if b.closing_beat >= 0 and b.closing_beat < absorbed[-1]]
        if any(b.zero_overlap for b in kept[1:]):
            raise model.ModelError(f"stall: a {length}-cycle stall made a zero-overlap block")
        if result.lost_blocks != 1:
            raise model.ModelError(f"stall: {result.lost_blocks} blocks lost, not 1")
        if sum(1 for b in result.blocks if b.lost_mark) < 2:
            raise model.ModelError("stall: a skipped overlap left no loss mark")
    run.post_check = check
    return run


def full_scale_word(rng):
    values = np.array([-32768, 32767])
    return int(model.join_word(rng.choice(values), rng.choice(values)))


def run_fullscale(width):
    run = Run("fullscale", width, seed=21)
    rng = run.rng
    extremes = [0x7FFF7FFF, 0x80008000, 0x80007FFF, 0x7FFF8000, 0x00008000, 0x80000000, 0x00007FFF, 0x7FFF0000]
    kernel = [extremes[k % len(extremes)] if k % 3 else int(rng.integers(0, 2**32)) for k in range(model.BLOCK)]
    cycle = run.load_kernel(PREAMBLE, kernel, "kernel_fullscale.hex")
    cycle = run.write(cycle, ADDR_IDLE_TIMEOUT, 300)
    cycle = run.configure(cycle, 0x1FFFFFFF, 0, 0)

    # constant full scale at a phase just short of 45 degrees
    first = cycle + 300
    words = [0x80008000] * 200 + [0x7FFF7FFF] * 184
    last = run.stream(first, len(words), words=words, starts=(0,))

    # random full-scale values under extreme chirp values
    run.write(last - 3000, ADDR_PHASE, 0xFFFFFFFF)
    run.write(last - 3000 + SPACING, ADDR_FREQ, 0x80000000)
    run.write(last - 3000 + 2 * SPACING, ADDR_RATE, 0x7FFFFFFF)
    run.write(last - 3000 + 3 * SPACING, ADDR_CTRL, CTRL_ENABLE | CTRL_ARM)
    words = [full_scale_word(rng) for _ in range(384)]
    last = run.stream(last + 16, len(words), words=words, starts=(0,))

    # an impulse and alternating signs, then a sparse partial block
    run.write(last - 3000, ADDR_PHASE, 0x80000000)
    run.write(last - 3000 + SPACING, ADDR_FREQ, 0xFFFFFFFF)
    run.write(last - 3000 + 2 * SPACING, ADDR_RATE, 0x80000001)
    run.write(last - 3000 + 3 * SPACING, ADDR_CTRL, CTRL_ENABLE | CTRL_ARM)
    words = [0x7FFF7FFF] + [0] * 191 + [0x7FFF8000 if k % 2 else 0x80007FFF for k in range(192)]
    last = run.stream(last + 16, len(words), words=words, starts=(0,))
    words = [0x00010001, 0, 0, 0xFFFFFFFF, 0, 0x00008000, 0x80000000, 0, 0x00030003, 0]
    last = run.stream(last + 16, len(words), words=words)

    cycle = run.read(last + 13000, ADDR_STATUS)
    run.stim.end = cycle + 100
    return run


def run_queue(width):
    run = Run("queue", width, seed=22)
    cycle = preamble(run, timeout=0)
    first = cycle + 300

    # 51 starts in the first block fill the queue; early starts of the next one are dropped
    count = 3 * model.NEW + 100
    starts = list(range(0, 204, 4)) + [model.NEW + 10, model.NEW + 20, 2 * model.NEW - 1]
    starts += list(range(2 * model.NEW, 2 * model.NEW + 300, 9))
    last = run.stream(first, count, starts=starts)
    cycle = run.read(first + 3000, ADDR_STATUS)
    cycle = run.write(first + 9000, ADDR_STATUS, STATUS_QUEUE_FULL)
    cycle = run.read(cycle, ADDR_STATUS)
    cycle = run.write(last + 300, ADDR_IDLE_TIMEOUT, 1024)
    cycle = run.read(last + 14000, ADDR_STATUS)
    run.stim.end = cycle + 100
    return run


def dechirp_word(tables, target, phase=0):
    """An input word that the dechirp at a fixed phase turns into target, or nearest to it, unclipped."""
    sin, cos = tables.reference(phase)
    scale = 1 << (tables.coef_width - 1)
    square = cos * cos + sin * sin
    real, imag = target
    guess_real = round((cos * real - sin * imag) * scale / square)
    guess_imag = round((sin * real + cos * imag) * scale / square)
    best = None
    for delta_real in range(-4, 5):
        for delta_imag in range(-4, 5):
            word = int(model.join_word(min(max(guess_real + delta_real, -32768), 32767),
                                       min(max(guess_imag + delta_imag, -32768), 32767)))
            output, clipped = tables.dechirp_clipped(word, phase)
            if clipped:
                continue
            out_real, out_imag = (int(v) for v in model.split_word(output))
            error = abs(out_real - real) + abs(out_imag - imag)
            if best is None or error < best[0]:
                best = (error, word)
    if best is None:
        raise model.ModelError(f"no input word gives {target} at phase {phase:#x}")
    return best[1]


# The kernel passes every bin but bin 0, which it turns by 45 degrees and scales by the square root of 2,
# so the output is the input plus j times its mean, and bin 0 alone can clip in K.
CLIP_KERNEL = [0x7FFF7FFF] + [0x00007FFF] * (model.BLOCK - 1)
# Q clips in the dechirp, and I keeps the output clear of the bound through the transform noise.
CLIP_SAMPLE = 0x7FFFB1E0
CLIP_PERIOD = 7600     # cycles from one block's first beat to the next's
CLIP_WIDTH = 18        # the width at which each block clips exactly the sources it names

FORWARD_PATTERN = [(32000, -32000), (-32000, 32000), (32000, 32000), (-32000, -32000),
                   (32000, 32000), (32000, -32000), (-32000, 32000), (-32000, 32000)]


def edge_word(tables, imaginary):
    """An input word whose dechirp output, rounded, lies one step past the range in one part alone."""
    sin, cos = tables.reference(0)
    shift = tables.coef_width - 1
    for near in range(32700, 32768):
        for other in range(19900, 20100):
            if imaginary:
                real, imag = other, -near
                if int(model.rne(imag * cos - real * sin, shift)) == -32769:
                    return int(model.join_word(real, imag))
            elif int(model.rne(near * cos + other * sin, shift)) == 32768:
                return int(model.join_word(near, other))
    raise model.ModelError("no input word rounds one step past the range")


def clip_blocks(tables):
    """Blocks of the clips run: name, 384 input words, whether a flush comes first, and the clipped sources."""

    def fill(*parts):
        words = []
        for target, count in parts:
            words += [dechirp_word(tables, target)] * count
        return words

    def sparse(places):
        words = [0] * model.NEW
        for position, value in places.items():
            words[position] = value
        return words

    # a constant block of 512 points puts its value into bin 0 alone
    inverse_overlap = (-15000, -28000)
    inverse_value = (28000, -10000)
    exact = (-16384, 16385)
    kernel_value = (8000, -26000)
    # the overlap of the discard block is large, and the rest cancels j times its mean
    large = (30000, 0)
    half = (-15000, 0)
    cancel = (-3600, -4800)
    # a QPSK pattern at points 63 + 64 k turns onto an axis in F3 alone; its first two points are the
    # overlap, written by the block before
    pattern = [dechirp_word(tables, value) for value in FORWARD_PATTERN]
    setup_forward = {63 + 256: pattern[0], 127 + 256: pattern[1]}
    main_forward = {63 + 64 * k - 128: pattern[k] for k in range(2, 8)}
    # F1 pairs points p and p + 256, and its difference clips on 32767 - (-32768); point 200 puts the
    # result into a bank of parity 0, point 132 into one of parity 1
    top, bottom = dechirp_word(tables, (32767, 0)), dechirp_word(tables, (-32768, 0))
    top_imag, bottom_imag = dechirp_word(tables, (0, 32767)), dechirp_word(tables, (0, -32768))
    # DC and a tone of bin 17 over all 512 points clip only in I9, because the two halves that I8
    # adds cancel the tone
    points = np.arange(2 * model.NEW)
    tone = complex(8000, -8000) + 17700 * np.exp(2j * np.pi * 17 * points / model.BLOCK)
    tone = [dechirp_word(tables, (int(round(v.real)), int(round(v.imag)))) for v in tone]
    return [
        ("inverse setup", fill(((0, 0), 256), (inverse_overlap, 128)), True, set()),
        ("inverse", fill((inverse_value, 384)), False, {"I8", "I9"}),
        ("exact setup", fill((exact, 384)), True, set()),
        ("exact", fill((exact, 384)), False, set()),
        ("kernel setup", fill((kernel_value, 384)), False, set()),
        ("kernel", fill((kernel_value, 384)), False, {"K"}),
        ("discard setup", fill((half, 256), (large, 128)), True, set()),
        ("discard", fill((cancel, 384)), False, {"discarded"}),
        ("dechirp", sparse({100: CLIP_SAMPLE}), True, {"dechirp"}),
        ("forward setup", sparse(setup_forward), True, set()),
        ("forward", sparse(main_forward), False, {"F3"}),
        ("first pass", sparse({72: top, 328: bottom}), True, {"F1"}),
        ("first pass odd", sparse({4: top, 260: bottom}), True, {"F1"}),
        ("first pass imaginary", sparse({4: top_imag, 260: bottom_imag}), True, {"F1"}),
        ("dechirp edge", sparse({100: edge_word(tables, False)}), True, {"dechirp"}),
        ("dechirp imaginary edge", sparse({100: edge_word(tables, True)}), True, {"dechirp"}),
        ("last pass setup", tone[:model.NEW], True, set()),
        ("last pass", tone[model.NEW:], False, {"I9", "discarded"}),
    ]


def run_clips(width):
    run = Run("clips", width, seed=23)
    tables = model.Tables(width)
    cycle = run.load_kernel(PREAMBLE, CLIP_KERNEL, "kernel_clips.hex")
    cycle = run.write(cycle, ADDR_IDLE_TIMEOUT, 0)
    cycle = run.configure(cycle, 0, 0, 0)

    # one block a period, checked at its end and then cleared in idle
    blocks = clip_blocks(tables)
    first = cycle + 300
    for number, (name, words, flush, sources) in enumerate(blocks):
        start = first + number * CLIP_PERIOD
        if flush and number:
            run.write(start - 200, ADDR_CTRL, CTRL_ENABLE | CTRL_FLUSH)
        for k, word in enumerate(words):
            run.beat(start + 2 * k, word, 1 if number == 0 and k == 0 else 0)

        # each bit is cleared alone, the other one first, so that a write clears only its own bit
        cycle = start + CLIP_PERIOD - 900
        if name == "last pass":
            # SATURATED stays set into the main resets below
            continue
        if not sources:
            run.write(cycle, ADDR_STATUS, STATUS_SATURATED | STATUS_INPUT_SATURATED)
            continue
        input_side = sources & {"dechirp", "F1", "F3"}
        own = STATUS_INPUT_SATURATED if input_side else STATUS_SATURATED
        other = STATUS_SATURATED if input_side else STATUS_INPUT_SATURATED
        cycle = run.write(cycle, ADDR_STATUS, other)
        cycle = run.read(cycle, ADDR_STATUS)
        cycle = run.write(cycle, ADDR_STATUS, own)
        cycle = run.read(cycle, ADDR_STATUS)
        if name == "inverse":
            # the last inverse slot clipped, and the write in idle must leave the bit clear
            run.read(cycle + 200, ADDR_STATUS)
    cycle = first + len(blocks) * CLIP_PERIOD

    # a main reset half a cycle before the set edge of a clipped sample, and one just after it, with
    # SATURATED set before the first and INPUT_SATURATED before the second
    run.write(cycle - 200, ADDR_CTRL, CTRL_ENABLE | CTRL_FLUSH)
    for before, delay_ps in ((1, CLOCKS.clk_ps // 2), (0, 1000)):
        run.beat(cycle, CLIP_SAMPLE)
        edge = cycle + CALIBRATED.dechirp_latency + CALIBRATED.sample_set
        reset = reset_at(edge - before, delay_ps)
        run.stim.resets.append(reset)
        run.access(AFTER_MAIN_RESET, False, ADDR_STATUS)
        cycle = release_edge(reset) + GRADE.kept_in_time(60)
        cycle = run.write(cycle, ADDR_IDLE_TIMEOUT, 0)
        cycle = run.write(cycle, ADDR_CTRL, CTRL_ENABLE)
        cycle += 300
    cycle = run.read(cycle + 100, ADDR_STATUS)
    run.stim.end = cycle + 100

    def check(result):
        if width != CLIP_WIDTH:
            return
        kept = [b for b in result.blocks if b.samples]
        for block, (name, _, flush, sources) in zip(kept, blocks):
            clipped = {source for source, value in block.clipped.items()
                       if (value is True and source != "last output") or source == "dechirp"}
            if clipped != sources or block.zero_overlap != flush:
                raise model.ModelError(f"clips: block {name} clips {sorted(clipped)}, zero overlap "
                                       f"{block.zero_overlap}")
            if name == "exact" and block.clipped["kernel_lowest"] != -32768:
                raise model.ModelError("clips: no stored kernel component is -32768")
            if name == "inverse" and not block.clipped["last output"]:
                raise model.ModelError("clips: the last output of the inverse block is not clipped")
    run.post_check = check
    return run


# runs beside the locked set, written to their own folder

def lose_block(run, segment, keep):
    """Beats at the full rate into a detector stall that loses a block, ended keep beats into the
    lost block; returns the cycle of the last beat and the stall's last cycle."""
    begin = len(run.stim.beats)
    count = 6 * model.NEW
    run.stream(segment, count, jitter=3, starts=sweep_starts(count, first=30))
    stall = output_start(run, segment)
    run.stim.stalls.append((stall, stall + 13999))
    stim = run.variant(0)
    stim.beats = sorted((c, 0 if w is None else w, u) for c, w, u in stim.beats)
    stim.end = stim.beats[-1][0] + 30000
    lost = [cycle for cycle, text in run.simulate(stim).log if text == "block lost" and cycle > segment]
    if not lost:
        raise model.ModelError(f"{run.name}: the stall at {stall} loses no block")
    first = lost[0] - CALIBRATED.dechirp_latency
    index = next(k for k in range(begin, len(run.stim.beats)) if run.stim.beats[k][0] == first)
    del run.stim.beats[index + keep:]
    return run.stim.beats[-1][0], stall + 13999


def run_lossflush(width):
    """A flush that meets a lost block, from a FLUSH write and from the idle timeout: the block
    after it is kept, with the loss mark and zero overlap."""
    run = Run("lossflush", width, seed=23)
    cycle = preamble(run, timeout=0)
    flushes = []

    # a FLUSH write 120 beats into a lost block, then two full blocks once the engine has drained
    last, stall_end = lose_block(run, cycle + 300, 120)
    flushes.append(last + CALIBRATED.dechirp_latency)
    run.write(last + 100, ADDR_CTRL, CTRL_ENABLE | CTRL_FLUSH)
    first = stall_end + 12000
    last = run.stream(first, 2 * model.NEW, jitter=3, starts=(0, 200))
    cycle = run.read(last + 200, ADDR_STATUS)
    cycle = run.write(cycle, ADDR_STATUS, STATUS_OVERRUN)
    cycle = run.read(cycle, ADDR_STATUS)
    cycle = run.write(cycle, ADDR_IDLE_TIMEOUT, 1024)

    # the idle timeout 200 beats into a lost block, then two full blocks and a partial one that
    # the idle timeout closes
    last, stall_end = lose_block(run, cycle + 300, 200)
    flushes.append(last + CALIBRATED.dechirp_latency)
    first = stall_end + 14000
    last = run.stream(first, 2 * model.NEW + 100, jitter=3, starts=(0, 500))
    cycle = run.read(last + 14000, ADDR_STATUS)
    cycle = run.write(cycle, ADDR_STATUS, STATUS_OVERRUN)
    cycle = run.read(cycle, ADDR_STATUS)
    run.stim.end = cycle + 100

    def check(result):
        lost = [cycle for cycle, text in result.log if text == "block lost"]
        if len(lost) != 2 or not all(cycle < flush for cycle, flush in zip(lost, flushes)):
            raise model.ModelError(f"lossflush: blocks lost at {lost}, not one before each flush at {flushes}")
        flushed = [min(cycle for cycle, text in result.log if text.startswith("flush") and cycle > lost_cycle)
                   for lost_cycle in lost]
        for flush in flushed:
            after = [b for b in result.blocks if b.close_cycle > flush]
            if not after or not (after[0].zero_overlap and after[0].lost_mark):
                raise model.ModelError(f"lossflush: the block after the flush at {flush} is not kept with "
                                       "the loss mark and zero overlap")
    run.post_check = check
    return run


BUILDERS = {
    "workload": run_workload,
    "idle": run_idle,
    "quarter": run_quarter,
    "regs": run_regs,
    "resets": run_resets,
    "sweeps": run_sweeps,
    "arm": run_arm,
    "kernel": run_kernel,
    "stall": run_stall,
    "fullscale": run_fullscale,
    "queue": run_queue,
    "clips": run_clips,
    "lossflush": run_lossflush,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--width", type=int, default=18, help="COEF_WIDTH of the design under test")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--runs", default=",".join(RUNS))
    parser.add_argument("--clk-ns", type=float, default=8.51, help="clk period of the testbench")
    parser.add_argument("--cfg-ns", type=float, default=25.0, help="cfg_clk period of the testbench")
    parser.add_argument("--rate", type=float, default=7.5, help="full input rate in MS/s")
    args = parser.parse_args()
    if args.cfg_ns != 25.0:
        parser.error("the testbench runs cfg_clk at 25 ns only")
    set_grade(Grade(args.clk_ns, args.cfg_ns, args.rate))

    command = "python3 model/gen_cases.py"
    if args.width != 16:
        command += f" --width {args.width}"
    if (args.clk_ns, args.cfg_ns, args.rate) != (8.51, 25.0, 7.5):
        command += f" --clk-ns {args.clk_ns:g} --cfg-ns {args.cfg_ns:g} --rate {args.rate:g}"
    if args.runs != ",".join(RUNS):
        command += f" --runs {args.runs}"
    out = os.path.abspath(args.out)
    if out != os.path.join(ROOT, "tests", "cases"):
        command += f" --out {args.out}"
    print(f"cases for {GRADE.describe()}: {FULL_RATE:.4f} cycles a beat, block period {GRADE.block_period}, "
          f"register transfers {SPACING} cycles apart, absorbed stall {GRADE.absorbed_stall()} cycles")
    for name in args.runs.split(","):
        run = BUILDERS[name](args.width)
        base = write_case(run, out, command)
        print(f"{name}: {len(run.stim.beats)} input beats, {len(base.beats)} output beats, "
              f"{len(run.stim.accesses)} register transfers, {run.stim.end} cycles")


if __name__ == "__main__":
    main()
