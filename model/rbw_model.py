"""Bit-exact reference model of the RBW filter block.

Block framing, flushes, losses and the sweep-start queue depend on when the
engine is busy, so they are modelled per clk cycle from the constants in Timing.
"""

from collections import deque
from dataclasses import dataclass, field

import numpy as np

BLOCK = 512
OVERLAP = 128
NEW = 384
QUEUE_DEPTH = 32
MASK32 = 0xFFFFFFFF

ADDR_CTRL = 0x000
ADDR_STATUS = 0x001
ADDR_IDLE_TIMEOUT = 0x002
ADDR_VERSION = 0x003
ADDR_PHASE = 0x004
ADDR_FREQ = 0x005
ADDR_RATE = 0x006
ADDR_PHASE_PENDING = 0x008
ADDR_FREQ_PENDING = 0x009
ADDR_RATE_PENDING = 0x00A
ADDR_KERNEL = 0x200

CTRL_ENABLE = 1 << 0
CTRL_FLUSH = 1 << 1
CTRL_ARM = 1 << 2

STATUS_OVERRUN = 1 << 0
STATUS_QUEUE_FULL = 1 << 1
STATUS_KERNEL_DROPPED = 1 << 2
STATUS_SATURATED = 1 << 3
STATUS_INPUT_SATURATED = 1 << 4
STATUS_STICKY = STATUS_OVERRUN | STATUS_QUEUE_FULL | STATUS_KERNEL_DROPPED | STATUS_SATURATED | STATUS_INPUT_SATURATED
STATUS_IDLE = 1 << 8
STATUS_ARMED = 1 << 9
STATUS_ENGINE_BUSY = 1 << 10

IDLE_TIMEOUT_RESET = 1024

# release 1.2: major release in bits 15:8, minor in bits 7:0
VERSION = 0x00000104


# arithmetic

def rne(value, shift):
    value = np.asarray(value, dtype=np.int64)
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = np.int64(1) << (shift - 1)
    up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + up.astype(np.int64)


def sat16(value):
    return np.clip(value, -32768, 32767).astype(np.int64)


def clips(value):
    """True where SAT16 changes a rounded value."""
    value = np.asarray(value, dtype=np.int64)
    return bool(np.any((value > 32767) | (value < -32768)))


def coefficient(x, width):
    scale = 1 << (width - 1)
    return np.minimum(np.rint(np.asarray(x, dtype=np.float64) * scale), scale - 1).astype(np.int64)


def engine_width(coef_width):
    return max(coef_width, 16)


def bitrev9(index):
    index = np.asarray(index, dtype=np.int64)
    result = np.zeros_like(index)
    for bit in range(9):
        result |= ((index >> bit) & 1) << (8 - bit)
    return result


def split_word(word):
    word = np.asarray(word, dtype=np.int64) & MASK32
    real = word & 0xFFFF
    imag = (word >> 16) & 0xFFFF
    real = np.where(real >= 0x8000, real - 0x10000, real)
    imag = np.where(imag >= 0x8000, imag - 0x10000, imag)
    return real, imag


def join_word(real, imag):
    real = np.asarray(real, dtype=np.int64) & 0xFFFF
    imag = np.asarray(imag, dtype=np.int64) & 0xFFFF
    return (imag << 16) | real


def sample_words(seed, count):
    """Input words of the testbench's generator: xorshift32, each half shifted right by 2 bits."""
    state = seed & MASK32
    words = []
    for _ in range(count):
        state ^= (state << 13) & MASK32
        state ^= state >> 17
        state ^= (state << 5) & MASK32
        real, imag = split_word(state)
        words.append(int(join_word(int(real) >> 2, int(imag) >> 2)))
    return words, state


# tables

class Tables:
    def __init__(self, coef_width=16):
        if not 14 <= coef_width <= 18:
            raise ValueError("COEF_WIDTH must lie in 14..18")
        self.coef_width = coef_width
        self.engine_width = engine_width(coef_width)
        angle = np.pi / 4 * (np.arange(256) + 0.5) / 256
        self.sine = coefficient(np.sin(angle), coef_width)
        self.cosine = coefficient(np.cos(angle), coef_width)
        turn = 2 * np.pi * np.arange(256) / BLOCK
        shift = self.engine_width - coef_width
        self.twiddle_real = coefficient(np.cos(turn), coef_width) << shift
        self.twiddle_imag = coefficient(np.sin(turn), coef_width) << shift

    def reference(self, phase):
        octant = (phase >> 29) & 7
        index = (phase >> 21) & 255
        if octant & 1:
            index = 255 - index
        s = int(self.sine[index])
        c = int(self.cosine[index])
        return ((s, c), (c, s), (c, -s), (s, -c), (-s, -c), (-c, -s), (-c, s), (-s, c))[octant]

    def dechirp_sample(self, word, phase):
        return self.dechirp_clipped(word, phase)[0]

    def dechirp_clipped(self, word, phase):
        """The dechirped word, and whether either part was clipped."""
        xi, xq = (int(v) for v in split_word(word))
        sin, cos = self.reference(phase)
        shift = self.coef_width - 1
        ri = int(rne(xi * cos + xq * sin, shift))
        rq = int(rne(xq * cos - xi * sin, shift))
        yi = int(sat16(ri))
        yq = int(sat16(rq))
        return int(join_word(yi, yq)), (yi != ri or yq != rq)


class Dechirp:
    def __init__(self, tables):
        self.tables = tables
        self.phase = 0
        self.frequency = 0
        self.rate = 0
        self.clipped = False

    def load(self, phase, frequency, rate):
        self.phase = phase & MASK32
        self.frequency = frequency & MASK32
        self.rate = rate & MASK32

    def step(self, word):
        result, self.clipped = self.tables.dechirp_clipped(word, self.phase)
        self.phase = (self.phase + self.frequency) & MASK32
        self.frequency = (self.frequency + self.rate) & MASK32
        return result


# transform

def _stage(real, imag, stage, inverse, tables, stored=None):
    width = tables.engine_width
    half = 1 << (stage - 1)
    index = np.arange(BLOCK)
    top = index[(index & half) == 0]
    bottom = top + half
    twiddle = (top & (half - 1)) * (256 // half)
    tr = tables.twiddle_real[twiddle]
    ti = tables.twiddle_imag[twiddle]
    ar, ai = real[top] << (width - 1), imag[top] << (width - 1)
    br, bi = real[bottom], imag[bottom]
    if inverse:
        pr = br * tr - bi * ti
        pi = bi * tr + br * ti
        shift = width - 1
    else:
        pr = br * tr + bi * ti
        pi = bi * tr - br * ti
        shift = width
    out_real = np.empty_like(real)
    out_imag = np.empty_like(imag)
    out_real[top] = rne(ar + pr, shift)
    out_imag[top] = rne(ai + pi, shift)
    out_real[bottom] = rne(ar - pr, shift)
    out_imag[bottom] = rne(ai - pi, shift)
    keep = slice(None) if stored is None else stored
    clipped = clips(out_real[keep]) or clips(out_imag[keep])
    return sat16(out_real), sat16(out_imag), clipped


def transform_block(block_words, kernel_words, tables, clipped=None):
    """Returns the 512 words y of one block; the valid outputs are y[128:512].

    clipped, a dict, receives whether a stored result was clipped, by pass:
    "F1" to "F9", "K" and "I1" to "I9". K stores one result a slot, and I9
    only y[128:512], so the unused second result of a kernel slot and the
    outputs that overlap-save discards never count. For the testbench's cases
    it also receives "discarded" (a clip in y[0:128]), "last output" (a clip
    in y[511]) and "kernel_lowest", the lowest stored component of K.
    """
    report = {} if clipped is None else clipped
    width = tables.engine_width
    real, imag = split_word(np.asarray(block_words, dtype=np.int64))
    order = bitrev9(np.arange(BLOCK))
    real, imag = real[order], imag[order]

    # F1 adds without a product
    a_real, a_imag = real[0::2], imag[0::2]
    b_real, b_imag = real[1::2], imag[1::2]
    real = np.empty(BLOCK, dtype=np.int64)
    imag = np.empty(BLOCK, dtype=np.int64)
    real[0::2] = rne(a_real + b_real, 1)
    imag[0::2] = rne(a_imag + b_imag, 1)
    real[1::2] = rne(a_real - b_real, 1)
    imag[1::2] = rne(a_imag - b_imag, 1)
    report["F1"] = clips(real) or clips(imag)
    real, imag = sat16(real), sat16(imag)

    for stage in range(2, 10):
        real, imag, report[f"F{stage}"] = _stage(real, imag, stage, False, tables)

    # K
    hr, hi = split_word(np.asarray(kernel_words, dtype=np.int64))
    hr = hr << (width - 16)
    hi = hi << (width - 16)
    zr = rne(real * hr - imag * hi, width - 1)
    zi = rne(real * hi + imag * hr, width - 1)
    report["K"] = clips(zr) or clips(zi)
    real, imag = sat16(zr)[order], sat16(zi)[order]

    for stage in range(1, 10):
        stored = slice(OVERLAP, BLOCK) if stage == 9 else None
        if stage == 9:
            report["discarded"] = _stage(real, imag, stage, True, tables, slice(0, OVERLAP))[2]
            report["last output"] = _stage(real, imag, stage, True, tables, slice(BLOCK - 1, BLOCK))[2]
        real, imag, report[f"I{stage}"] = _stage(real, imag, stage, True, tables, stored)
    report["kernel_lowest"] = int(min(zr.min(), zi.min()))
    return join_word(real, imag)


# clocks of the testbench, in picoseconds

@dataclass(frozen=True)
class Clocks:
    clk_ps: int = 8510
    cfg_ps: int = 25000
    cfg_phase_ps: int = 7300

    def edge(self, cycle):
        """Time of clk rising edge number cycle (the first is 1)."""
        return self.clk_ps // 2 + (cycle - 1) * self.clk_ps

    def falling(self, cycle):
        """Time of the clk falling edge that follows rising edge cycle."""
        return cycle * self.clk_ps

    def edge_after(self, time_ps):
        """First clk rising edge strictly after time_ps."""
        first = self.clk_ps // 2
        if time_ps < first:
            return 1
        return (time_ps - first) // self.clk_ps + 2

    def cfg_edge_after(self, time_ps):
        if time_ps < self.cfg_phase_ps:
            return self.cfg_phase_ps
        count = (time_ps - self.cfg_phase_ps) // self.cfg_ps + 1
        return self.cfg_phase_ps + count * self.cfg_ps

    def cfg_falling_after(self, time_ps):
        first = self.cfg_phase_ps + self.cfg_ps // 2
        if time_ps < first:
            return first
        count = (time_ps - first) // self.cfg_ps + 1
        return first + count * self.cfg_ps


# timing of the implementation, in clk cycles

# The defaults are the RTL's, as the testbench measures them (block_cycles 5632).
@dataclass(frozen=True)
class Timing:
    # port edge of a beat to the edge at which a sweep start loads the accumulators
    arm_offset: int = 1
    # port edge of a beat to the edge at which the writer stores the sample
    dechirp_latency: int = 7
    # closing write to the engine taking the block
    take_latency: int = 3
    # take to the release of the sample buffer (F1 complete)
    release_cycles: int = 518
    # take to the first cycle at which I9 may start
    i9_ready_cycles: int = 5228
    # I9 start to the block standing complete in the output buffer
    i9_cycles: int = 390
    # block complete to its first output beat being valid
    output_latency: int = 4
    # the output buffer counts as free this many beats before the last transfer
    ob_free_lead: int = 0
    # The bridge raises its request level two cfg edges after it samples reg_req, and the access acts
    # reg_sync clk edges after that, through the two-flop synchronizer. The cases of 1.3 were written
    # with a fixed reg_sync_floor edges after the sample, one edge late in about one phase in eight at
    # 8.51 ns, which they allow for; it stays as a lower bound so that the 117.5 MHz set is unchanged.
    reg_sync: int = 2
    reg_sync_floor: int = 8
    # rst_n release to the first clk edge at which a waiting access can act
    reset_ready: int = 12
    # an access occupies the host this long after it acts (cfg cycles)
    host_tail_cfg: int = 9
    # extra wait of a kernel read that meets a K pass
    kernel_read_wait: int = 520
    # writer's store of a clipped sample to the edge at which INPUT_SATURATED is set
    sample_set: int = 1
    # cycles between the issue of one pass and the next, beyond its own issue cycles
    pass_gap: int = 6
    # a stored result's read address to the edge at which its STATUS bit is set
    result_set: int = 9
    # slack of every set edge of an engine result, and of a sample's
    pass_slack: int = 16
    sample_slack: int = 2

    def access_edge(self, clocks, drive_ps):
        """clk edge at which a register access driven at drive_ps acts."""
        sample = clocks.cfg_edge_after(drive_ps)
        return max(clocks.edge_after(sample) + self.reg_sync_floor,
                   clocks.edge_after(sample + 2 * clocks.cfg_ps) + self.reg_sync)


# stimulus

@dataclass
class Access:
    start: int                # clk cycle; AFTER_CFG_RESET, AFTER_MAIN_RESET, or ASAP after the one before
    write: bool
    addr: int
    data: int = 0
    reset_kind: int = 0       # reset raised during the transfer (1 rst_n, 2 cfg_rst_n, 3 both)
    reset_delay_ps: int = 0   # from the rise of reg_req
    reset_length_ps: int = 100000
    outcome: str = "auto"     # cut by cfg_rst_n: "taken" or "dropped"; cut by rst_n alone: "before" or "after"
    act_override: int = 0     # forces the clk edge at which the access acts (alternatives of the ARM rule)
    may_wait: bool = False    # a kernel read that can meet a K pass


AFTER_CFG_RESET = -2
AFTER_MAIN_RESET = -1
ASAP = 0


@dataclass
class Reset:
    cycle: int                # asserted at the falling clk edge after this rising edge, plus offset
    kind: int                 # 1 rst_n, 2 cfg_rst_n, 3 both
    length_ps: int = 100000
    offset_ps: int = 0
    check_beats: bool = True


@dataclass
class Stimulus:
    beats: list = field(default_factory=list)     # (cycle, word, user)
    accesses: list = field(default_factory=list)  # Access, in order
    stalls: list = field(default_factory=list)    # (first, last) cycles with m_axis_tready low
    resets: list = field(default_factory=list)    # Reset
    end: int = 0


@dataclass
class OutBeat:
    word: int
    last: int
    user: int
    cycle: int
    block: int
    first_of_block: bool
    closing_beat: int          # index of the input beat that closed a full block, else -1


@dataclass
class Result:
    beats: list
    reads: dict                # access index -> value
    access_cycles: dict        # access index -> (drive_ps, act_cycle, end_ps)
    beats_before_reset: list   # for each Reset
    blocks: list               # per kept block: dict
    lost_blocks: int
    log: list
    read_unknown: dict = field(default_factory=dict)   # access index -> STATUS bits that a set may reach
    clips: object = None       # ClipRecord of the run


class ModelError(Exception):
    pass


# clip status bits

PASSES = [("F1", 512)] + [(f"F{s}", 256) for s in range(2, 10)] + [("K", 512)] + \
    [(f"I{s}", 256) for s in range(1, 9)]


class ClipRecord:
    """Set windows and clears of SATURATED and INPUT_SATURATED.

    A clip sets its bit at one edge that lies in the window [first, last]. Edges
    inside the engine's passes are bounded rather than exact, because the order
    of butterflies in a pass is the RTL's. A main reset clears both bits and
    voids every window before it.
    """

    def __init__(self):
        self.events = []       # (bit, first, last, epoch, block, source)
        self.clears = {STATUS_SATURATED: [], STATUS_INPUT_SATURATED: []}
        self.epoch = 0
        self.resets = []

    def epoch_at(self, cycle):
        return sum(1 for reset in self.resets if reset <= cycle)

    def reset(self, cycle):
        self.resets.append(cycle)
        self.epoch += 1
        for bit in self.clears:
            self.clears[bit].append((cycle, self.epoch))

    def clear(self, bit, cycle):
        self.clears[bit].append((cycle, self.epoch))

    def add(self, bit, first, last, block, source):
        self.events.append((bit, first, last, self.epoch, block, source))

    def status(self, cycle, epoch=None):
        """Bits known set, and bits unknown, for a read performed at edge cycle."""
        epoch = self.epoch if epoch is None else epoch
        value = 0
        unknown = 0
        for bit, clears in self.clears.items():
            since = max((c for c, e in clears if e == epoch and c <= cycle), default=0)
            known = maybe = False
            for event_bit, first, last, event_epoch, _, _ in self.events:
                if event_bit != bit or event_epoch != epoch:
                    continue
                if first >= since and last < cycle:
                    known = True
                elif last >= since and first < cycle:
                    maybe = True
            if known:
                value |= bit
            elif maybe:
                unknown |= bit
        return value, unknown


# simulation

class Block:
    def __init__(self, tag, buffer, zero_overlap, lost_mark, overlap):
        self.tag = tag
        self.buffer = buffer
        self.zero_overlap = zero_overlap
        self.lost_mark = lost_mark
        self.overlap = overlap
        self.samples = []
        self.overlap_skipped = False
        self.closing_beat = -1
        self.close_cycle = 0
        self.take_cycle = 0
        self.output = None
        self.index = 0
        self.clipped = {}


class Simulation:
    def __init__(self, coef_width=16, timing=None, clocks=None, kernel=None):
        self.tables = Tables(coef_width)
        self.timing = timing or Timing()
        self.clocks = clocks or Clocks()
        self.kernel = None if kernel is None else [int(k) & MASK32 for k in kernel]

    # host side

    def _schedule(self, stim):
        """Times of every register access as the testbench host drives them."""
        clocks, timing = self.clocks, self.timing
        main_resets = []
        cfg_resets = []
        for reset in stim.resets:
            start = clocks.falling(reset.cycle) + reset.offset_ps
            if reset.kind & 1:
                main_resets.append((start, start + reset.length_ps))
            if reset.kind & 2:
                cfg_resets.append((start, start + reset.length_ps))
        schedule = []
        host_free = 0
        last_drive = 0
        for index, access in enumerate(stim.accesses):
            if access.start == AFTER_CFG_RESET:
                # reg_req must be sampled low at cfg edge 3 after the release and high at edge 4
                later = sorted(r for r in cfg_resets if r[1] > last_drive)
                if not later:
                    raise ModelError(f"access {index} follows a cfg reset that is not there")
                drive = clocks.cfg_falling_after(clocks.cfg_edge_after(later[0][1]) + 2 * clocks.cfg_ps)
            elif access.start == AFTER_MAIN_RESET:
                later = sorted(r for r in main_resets if r[1] > last_drive)
                if not later:
                    raise ModelError(f"access {index} follows a main reset that is not there")
                drive = later[0][1] + 1000
            elif access.start == ASAP:
                drive = clocks.cfg_falling_after(host_free)
            else:
                drive = clocks.cfg_falling_after(clocks.edge(access.start))
            if drive < host_free:
                raise ModelError(f"access {index} at cycle {access.start} meets the one before it, "
                                 f"busy to cycle {host_free / clocks.clk_ps:.0f}")
            last_drive = drive
            act = timing.access_edge(clocks, drive)
            cut = None
            if access.reset_kind:
                assert_ps = drive + access.reset_delay_ps
                release_ps = assert_ps + access.reset_length_ps
                if access.reset_kind & 1:
                    main_resets.append((assert_ps, release_ps))
                if access.reset_kind & 2:
                    cfg_resets.append((assert_ps, release_ps))
                cut = (assert_ps, release_ps, access.reset_kind)
            for first, last in main_resets:
                ready = clocks.edge_after(last) + timing.reset_ready
                if cut is not None and first == cut[0]:
                    continue
                if clocks.edge(act) >= first and act < ready:
                    act = ready
            end = clocks.edge(act) + timing.host_tail_cfg * clocks.cfg_ps
            if access.may_wait:
                end += timing.kernel_read_wait * clocks.clk_ps
            if cut is not None:
                if cut[2] & 2:
                    end = cut[1]
                else:
                    # carried out after the reset, and possibly also before it
                    ready = clocks.edge_after(cut[1]) + timing.reset_ready
                    if access.outcome == "after":
                        act = ready
                    else:
                        act = min(act, clocks.edge_after(cut[0]) - 1)
                    end = clocks.edge(ready) + timing.host_tail_cfg * clocks.cfg_ps
            if access.act_override:
                act = access.act_override
            host_free = end
            schedule.append(dict(drive=drive, act=act, end=end, cut=cut))
        return schedule, main_resets, cfg_resets

    def run(self, stim):
        clocks, timing = self.clocks, self.timing
        schedule, main_resets, cfg_resets = self._schedule(stim)

        # main resets as ranges of rising edges held in reset
        reset_edges = []
        for first, last in main_resets:
            reset_edges.append((clocks.edge_after(first), clocks.edge_after(last) - 1, first))
        stalled = set()
        for first, last in stim.stalls:
            stalled.update(range(first, last + 1))

        acts = {}
        for index, entry in enumerate(schedule):
            acts.setdefault(entry["act"], []).append(index)
        beats_at = {}
        for index, (cycle, word, user) in enumerate(stim.beats):
            if cycle in beats_at:
                raise ModelError(f"two beats at cycle {cycle}")
            beats_at[cycle] = (index, word, user)

        self.stim = stim
        self.schedule = schedule
        self.reads = {}
        self.outputs = []
        self.blocks = []
        self.lost_blocks = 0
        self.log = []
        self.beats_before_reset = []
        self.read_unknown = {}
        self.clips = ClipRecord()
        self.cycle = 0
        self._reset_state()

        in_reset = False
        cycle = 0
        while True:
            cycle += 1
            self.cycle = cycle
            if cycle > stim.end and self._drained():
                break
            if cycle > stim.end + 40000:
                raise ModelError("the block does not drain after the end of the stimulus")

            # main reset
            held = False
            for first_edge, last_edge, assert_ps in reset_edges:
                if first_edge <= cycle <= last_edge:
                    held = True
                    if not in_reset:
                        self.beats_before_reset.append((assert_ps, len(self.outputs)))
                        self._reset_state()
                        self.clips.reset(cycle)
                        self.log.append((cycle, "reset"))
            in_reset = held
            if held:
                for index in acts.get(cycle, []):
                    cut = schedule[index]["cut"]
                    if cut is None or not cut[2] & 2:
                        raise ModelError(f"access {index} acts at cycle {cycle} inside a main reset")
                continue

            self._dechirp_loads()
            self._port(beats_at.get(cycle))
            for index in acts.get(cycle, []):
                self._access(index)
            self._idle_timer()
            self._writer()
            self._engine()
            self._stream_out(cycle not in stalled)

        # match resets to the order they were given in
        resets_out = []
        for reset in stim.resets:
            start = clocks.falling(reset.cycle) + reset.offset_ps
            found = [count for time, count in self.beats_before_reset if time == start]
            resets_out.append(found[0] if found else None)
        return Result(beats=self.outputs, reads=self.reads,
                      access_cycles={i: (s["drive"], s["act"], s["end"]) for i, s in enumerate(schedule)},
                      beats_before_reset=resets_out, blocks=self.blocks,
                      lost_blocks=self.lost_blocks, log=self.log, read_unknown=self.read_unknown,
                      clips=self.clips)

    def _drained(self):
        return (not self.loads and not self.pipe and not self.closed and self.engine_block is None
                and self.out_block is None and not self.idle_pending)

    # state

    def _reset_state(self):
        self.enable = False
        self.idle_timeout = IDLE_TIMEOUT_RESET
        self.staging = [0, 0, 0]
        self.pending = [0, 0, 0]
        self.armed = False
        self.status = 0
        self.dechirp = Dechirp(self.tables)
        self.loads = deque()
        self.pipe = deque()
        self.last_accept = None
        self.beat_since_flush = False
        self.idle_raised = False
        self.idle_pending = False
        self.mode = "none"
        self.open = None
        self.lost_count = 0
        self.target = 0
        self.next_zero = True
        self.loss_mark = False
        self.kept = 0
        self.owner = [None, None]
        self.overlap = [[0] * OVERLAP, [0] * OVERLAP]
        self.closed = deque()
        self.engine_block = None
        self.out_block = None
        self.queue = deque()
        self.last_entry = None

    def _dechirp_loads(self):
        while self.loads and self.loads[0]["cycle"] + self.timing.arm_offset <= self.cycle:
            record = self.loads.popleft()
            if record["user"]:
                self.dechirp.load(*self.pending)
                self.armed = False
            record["sample"] = self.dechirp.step(record["word"])
            record["clipped"] = self.dechirp.clipped

    def _port(self, beat):
        if beat is None or not self.enable:
            return
        index, word, user = beat
        record = dict(index=index, word=word, user=user, cycle=self.cycle, sample=None, clipped=False)
        self.loads.append(record)
        self.pipe.append((self.cycle + self.timing.dechirp_latency, "sample", record))
        self.last_accept = self.cycle
        self.beat_since_flush = True
        self.idle_raised = False
        self.idle_pending = False

    def _flush(self):
        self.pipe.append((self.cycle + self.timing.dechirp_latency, "flush", None))
        self.beat_since_flush = False
        self.idle_pending = False

    def _idle(self):
        return (not self.enable and not self.pipe and not self.loads and self.mode == "none"
                and not self.closed and self.engine_block is None)

    def _status(self):
        value = self.status | self.clips.status(self.cycle)[0]
        if self._idle():
            value |= STATUS_IDLE
        if self.armed:
            value |= STATUS_ARMED
        if self.engine_block is not None:
            value |= STATUS_ENGINE_BUSY
        return value

    def _access(self, index):
        access = self.stim.accesses[index]
        cut = self.schedule[index]["cut"]
        if cut is not None and cut[2] & 2:
            # the host abandons the transfer, so only a write can leave a trace
            if access.outcome not in ("taken", "dropped"):
                raise ModelError(f"access {index} is cut by a cfg reset and has no stated outcome")
            if access.outcome == "dropped" or not access.write or cut[2] & 1:
                return
        if cut is not None and cut[2] == 1 and access.outcome not in ("before", "after"):
            raise ModelError(f"access {index} is cut by a main reset and has no stated outcome")
        addr = access.addr & 0xFFF
        if access.write:
            self._write(addr, access.data & MASK32)
        else:
            self.reads[index] = self._read(addr)
            if addr == ADDR_STATUS:
                self.read_unknown[index] = self.clips.status(self.cycle)[1]

    def _read(self, addr):
        if addr == ADDR_CTRL:
            return (CTRL_ENABLE if self.enable else 0) | (CTRL_ARM if self.armed else 0)
        if addr == ADDR_STATUS:
            return self._status()
        if addr == ADDR_IDLE_TIMEOUT:
            return self.idle_timeout
        if addr == ADDR_VERSION:
            return VERSION
        if addr in (ADDR_PHASE, ADDR_FREQ, ADDR_RATE):
            return self.staging[addr - ADDR_PHASE]
        if addr in (ADDR_PHASE_PENDING, ADDR_FREQ_PENDING, ADDR_RATE_PENDING):
            return self.pending[addr - ADDR_PHASE_PENDING]
        if ADDR_KERNEL <= addr < ADDR_KERNEL + BLOCK:
            if self.kernel is None:
                raise ModelError("kernel read before the kernel was written")
            return self.kernel[addr - ADDR_KERNEL]
        return 0

    def _write(self, addr, data):
        if addr == ADDR_CTRL:
            enable = bool(data & CTRL_ENABLE)
            if self.enable and not enable:
                self._flush()
                self.log.append((self.cycle, "flush enable"))
                data &= ~CTRL_FLUSH
            if enable and not self.enable:
                self.next_zero = True
                self.last_accept = None
                self.idle_raised = False
            self.enable = enable
            if data & CTRL_FLUSH:
                self._flush()
                self.log.append((self.cycle, "flush bit"))
            if data & CTRL_ARM:
                self.pending = list(self.staging)
                self.armed = True
        elif addr == ADDR_STATUS:
            self.status &= ~(data & (STATUS_OVERRUN | STATUS_QUEUE_FULL | STATUS_KERNEL_DROPPED))
            for bit in (STATUS_SATURATED, STATUS_INPUT_SATURATED):
                if data & bit:
                    self.clips.clear(bit, self.cycle)
        elif addr == ADDR_IDLE_TIMEOUT:
            self.idle_timeout = data & 0xFFFF
        elif addr in (ADDR_PHASE, ADDR_FREQ, ADDR_RATE):
            self.staging[addr - ADDR_PHASE] = data
        elif ADDR_KERNEL <= addr < ADDR_KERNEL + BLOCK:
            if self._idle():
                if self.kernel is None:
                    self.kernel = [None] * BLOCK
                self.kernel[addr - ADDR_KERNEL] = data
            else:
                self.status |= STATUS_KERNEL_DROPPED
                self.log.append((self.cycle, "kernel write dropped"))

    def _idle_timer(self):
        if (self.enable and self.beat_since_flush and not self.idle_raised and self.idle_timeout
                and self.last_accept is not None and self.cycle - self.last_accept >= self.idle_timeout):
            self.idle_raised = True
            self.idle_pending = True
        if self.idle_pending and self.engine_block is None and not self.closed:
            self._flush()
            self.log.append((self.cycle, "flush idle"))

    # writer

    def _enqueue(self, tag, position):
        entry = (tag, position)
        if entry == self.last_entry:
            return
        if len(self.queue) >= QUEUE_DEPTH:
            self.status |= STATUS_QUEUE_FULL
            self.log.append((self.cycle, f"start dropped {entry}"))
            return
        self.queue.append(entry)
        self.last_entry = entry

    def _close(self, block, full):
        self.last_entry = None
        self.owner[block.buffer] = "closed"
        block.close_cycle = self.cycle
        self.closed.append(block)
        self.target = 1 - block.buffer
        self.mode = "none"
        self.open = None
        if not full or block.overlap_skipped:
            self.next_zero = True
        if full and block.overlap_skipped:
            self.loss_mark = True
        self.log.append((self.cycle, f"close block {block.index} fill {len(block.samples)}"))

    def _writer(self):
        while self.pipe and self.pipe[0][0] <= self.cycle:
            _, kind, record = self.pipe.popleft()
            if kind == "flush":
                if self.mode == "kept":
                    self._close(self.open, False)
                elif self.mode == "lost":
                    self.mode = "none"
                else:
                    self.next_zero = True
                continue
            sample = record["sample"]
            if self.mode == "none":
                buffer = self.target
                if self.owner[buffer] is not None:
                    self.mode = "lost"
                    self.lost_count = 0
                    self.status |= STATUS_OVERRUN
                    self.loss_mark = True
                    self.lost_blocks += 1
                    self.log.append((self.cycle, "block lost"))
                else:
                    zero = self.next_zero or self.loss_mark
                    block = Block(self.kept % 16, buffer, zero, self.loss_mark,
                                  None if zero else list(self.overlap[buffer]))
                    block.index = len(self.blocks)
                    self.blocks.append(block)
                    self.kept += 1
                    self.loss_mark = False
                    self.next_zero = False
                    self.owner[buffer] = "open"
                    self.open = block
                    self.mode = "kept"
            if self.mode == "lost":
                if record["user"]:
                    self._enqueue(self.kept % 16, 0)
                self.lost_count += 1
                if self.lost_count == NEW:
                    self.mode = "none"
                continue
            block = self.open
            position = len(block.samples)
            block.samples.append(sample)
            if record["clipped"]:
                edge = self.cycle + self.timing.sample_set
                slack = self.timing.sample_slack
                self.clips.add(STATUS_INPUT_SATURATED, edge - slack, edge + slack, block.index, "dechirp")
                block.clipped.setdefault("dechirp", []).append(position)
            if record["user"]:
                self._enqueue(block.tag, position)
            if position >= NEW - OVERLAP:
                other = 1 - block.buffer
                if self.owner[other] is None:
                    self.overlap[other][position - (NEW - OVERLAP)] = sample
                else:
                    block.overlap_skipped = True
                    self.status |= STATUS_OVERRUN
            if position + 1 == NEW:
                block.closing_beat = record["index"]
                self._close(block, True)

    # engine and output

    def _engine(self):
        timing = self.timing
        if self.engine_block is None and self.closed and self.cycle >= self.closed[0].close_cycle + timing.take_latency:
            block = self.closed.popleft()
            block.take_cycle = self.cycle
            if self.kernel is None or any(k is None for k in self.kernel):
                raise ModelError(f"block {block.index} meets a kernel that was not written")
            words = [0] * BLOCK
            if not block.zero_overlap:
                words[:OVERLAP] = block.overlap
            words[OVERLAP:OVERLAP + len(block.samples)] = block.samples
            report = {}
            block.output = transform_block(words, self.kernel, self.tables, report)[OVERLAP:]
            block.clipped.update(report)
            block.i9_start = None
            start = self.cycle
            for name, length in PASSES:
                if report[name]:
                    bit = STATUS_INPUT_SATURATED if name.startswith("F") else STATUS_SATURATED
                    first = start + timing.result_set - timing.pass_slack
                    last = start + length + timing.result_set + timing.pass_slack
                    self.clips.add(bit, first, last, block.index, name)
                start += length + timing.pass_gap
            self.engine_block = block
            self.log.append((self.cycle, f"take block {block.index}"))
        block = self.engine_block
        if block is None:
            return
        if self.cycle == block.take_cycle + timing.release_cycles:
            self.owner[block.buffer] = None
        if block.i9_start is None and self.cycle >= block.take_cycle + timing.i9_ready_cycles and self._ob_free():
            block.i9_start = self.cycle
            if block.clipped["I9"]:
                self.clips.add(STATUS_SATURATED, self.cycle + timing.result_set - timing.pass_slack,
                               self.cycle + timing.i9_cycles + timing.pass_slack, block.index, "I9")
        if block.i9_start is not None and self.cycle == block.i9_start + timing.i9_cycles:
            block.sent = 0
            block.out_start = self.cycle + timing.output_latency
            self.out_block = block
            self.engine_block = None
            self.log.append((self.cycle, f"block {block.index} complete"))

    def _ob_free(self):
        block = self.out_block
        return block is None or block.sent >= len(block.samples) - self.timing.ob_free_lead

    def _stream_out(self, ready):
        block = self.out_block
        if block is None or self.cycle < block.out_start or not ready:
            return
        position = block.sent
        fill = len(block.samples)
        last = position == fill - 1
        mark = False
        while self.queue and self.queue[0] == (block.tag, position):
            self.queue.popleft()
            mark = True
        if last:
            while self.queue and self.queue[0][0] == block.tag and self.queue[0][1] > position:
                self.queue.popleft()
                mark = True
        user = (1 if mark else 0) | (2 if (position == 0 and block.lost_mark) else 0)
        self.outputs.append(OutBeat(word=int(block.output[position]), last=int(last), user=user,
                                    cycle=self.cycle, block=block.index, first_of_block=(position == 0),
                                    closing_beat=block.closing_beat))
        block.sent += 1
        if block.sent == fill:
            self.out_block = None
