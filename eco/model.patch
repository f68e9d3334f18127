diff -ruN a/model/compare_rtl.py b/model/compare_rtl.py
--- a/model/compare_rtl.py	2026-12-25 22:06:03.194824742 +0000
+++ b/model/compare_rtl.py	2026-12-25 22:29:20.719586567 +0000
@@ -20,7 +20,7 @@
 SRAM_MODELS = ["RM_IHPSG13_1P_512x32_c2_bm_bist.v", "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
                "RM_IHPSG13_2P_512x32_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
-RUNS = "workload,quarter,regs,resets,sweeps,arm,kernel,stall,fullscale,queue"
+RUNS = "workload,quarter,regs,resets,sweeps,arm,kernel,stall,fullscale,queue,clips"
 
 
 def bench_copy(width, folder):
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-25 22:06:03.194883722 +0000
+++ b/model/gen_cases.py	2026-12-25 22:50:30.038624985 +0000
@@ -14,7 +14,8 @@
 
 Register host, in order of execution (reg_addr, data and expected values hex):
     W start addr data                         write
-    R start addr expect other group           read
+    R start addr expect other group [care]    read; care (hex) picks the bits compared,
+                                              all of them if left out
     Q start we addr data expect other group reset_kind delay_ps length_ps
     K start spacing file                      write the 512 kernel words of file
                                               (hex, one word a line, beside the case)
@@ -30,6 +31,14 @@
 rises, for length_ps. When a Q record with kind 1 is acknowledged more than
 length_ps after its reset, its group can only take other.
 
+After every block that stands complete in the output buffer, a STATUS read
+checks SATURATED and INPUT_SATURATED (care 00000018, less any bit still
+open). Its edge is the first, after the block's I9, at which the register host
+is free and every clip of the run has set its bit or cannot yet have, so the
+next block's passes and samples may already be running. A clip's set edge is
+exact for a dechirp output and bounded for an engine result, whose place in
+its pass is the RTL's.
+
 Input beats, at rising edge (previous + delta); flags (hex, 0 if left out):
 bit 0 is s_axis_tuser, bit 1 starts a block_cycles measurement.
     I delta [flags]           the word is the next one of the generator
@@ -67,11 +76,12 @@
                        AFTER_MAIN_RESET, ASAP, ADDR_CTRL, ADDR_STATUS, ADDR_IDLE_TIMEOUT, ADDR_PHASE,
                        ADDR_FREQ, ADDR_RATE, ADDR_PHASE_PENDING, ADDR_FREQ_PENDING,
                        ADDR_RATE_PENDING, ADDR_KERNEL, CTRL_ENABLE, CTRL_FLUSH, CTRL_ARM,
-                       STATUS_OVERRUN, STATUS_QUEUE_FULL, STATUS_KERNEL_DROPPED)
+                       STATUS_OVERRUN, STATUS_QUEUE_FULL, STATUS_KERNEL_DROPPED, STATUS_SATURATED,
+                       STATUS_INPUT_SATURATED)
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 RUNS = ["workload", "idle", "quarter", "regs", "resets", "sweeps", "arm", "kernel", "stall",
-        "fullscale", "queue"]
+        "fullscale", "queue", "clips"]
 
 SPACING = 44           # clk cycles between register transfers
 FULL_RATE = 117.5 / 7.5
@@ -99,6 +109,8 @@
         self.post_check = None
         self.kernel = None
         self.groups = 0
+        self.checks = set()        # access indices of the block-end clip checks
+        self.check_misses = []
 
     # register host
 
@@ -171,7 +183,12 @@
 
     def simulate(self, stim=None, timing=None):
         simulation = Simulation(self.width, timing=timing or CALIBRATED)
-        return simulation.run(stim or self.stim)
+        result = simulation.run(stim or self.stim)
+        # a block-end check compares the clip bits alone
+        others = model.MASK32 & ~(STATUS_SATURATED | STATUS_INPUT_SATURATED)
+        for index in self.checks:
+            result.read_unknown[index] = result.read_unknown.get(index, 0) | others
+        return result
 
     def sort_accesses(self):
         if self.options or self.read_groups or self.kernel_loads.keys() - {0}:
@@ -239,13 +256,21 @@
         if (b.word, b.last, b.user) not in ((a.word, a.last, a.user), (c.word, c.last, c.user)):
             return f"output beat {k} (block {a.block})"
     for index in one.reads:
-        if two.reads.get(index) not in (one.reads[index], other.reads.get(index)):
+        if not any(same_read(two, index, result) for result in (one, other)):
             return f"read {index}"
     if one.beats_before_reset != two.beats_before_reset:
         return "beats before a reset"
     return None
 
 
+def same_read(one, index, two):
+    """Two reads agree on every bit that both know."""
+    if index not in one.reads or index not in two.reads:
+        return False
+    unknown = one.read_unknown.get(index, 0) | two.read_unknown.get(index, 0)
+    return not (one.reads[index] ^ two.reads[index]) & ~unknown
+
+
 # output
 
 def merge_alternatives(run, base, other):
@@ -265,16 +290,102 @@
     reads = {}
     for index, value in base.reads.items():
         second = other.reads.get(index)
+        unknown = base.read_unknown.get(index, 0) | other.read_unknown.get(index, 0)
         group = 0
-        if value != second:
+        if not same_read(base, index, other):
             group = run.read_groups.get(index)
             if group is None:
                 raise model.ModelError(f"run {run.name}: read {index} differs without a group")
-        reads[index] = [value, second, group]
+        reads[index] = [value & ~unknown, second & ~unknown, group, ~unknown & model.MASK32]
     return beats, reads
 
 
+# clip checks at block ends
+
+CHECK_SEARCH = 3000    # cycles after a block's I9 in which its check read is placed
+
+
+def block_ends(result):
+    """Cycle at which each block stands complete in the output buffer."""
+    ends = {}
+    for cycle, text in result.log:
+        if text.startswith("block ") and text.endswith(" complete"):
+            ends[int(text.split()[1])] = cycle
+    return ends
+
+
+def insert_access(run, position, access):
+    """Inserts an access and moves every index that refers to the ones behind it."""
+    for first, (count, _, _) in run.kernel_loads.items():
+        if first < position < first + count:
+            raise model.ModelError("an access cannot go inside a kernel load")
+    run.stim.accesses.insert(position, access)
+
+    def moved(index):
+        return index + 1 if index >= position else index
+    run.read_groups = {moved(k): v for k, v in run.read_groups.items()}
+    run.access_groups = {moved(k): v for k, v in run.access_groups.items()}
+    run.kernel_loads = {moved(k): v for k, v in run.kernel_loads.items()}
+    run.options = [(moved(k), first, second) for k, first, second in run.options]
+    run.checks = {moved(k) for k in run.checks}
+
+
+def add_block_checks(run):
+    """A STATUS read after every block's I9, at an edge where both clip bits are settled.
+
+    The read goes into a gap of the register host and moves no other access. Its
+    edge must leave every set window of the run, moved by the perturbation of the
+    register timing, so that both bits are known; the next block's passes and
+    samples may already run. Blocks without such an edge are counted as misses.
+    """
+    if any(beat[1] is None for beat in run.stim.beats):
+        run.fill_words()
+    stim = run.variant(0)
+    simulation = Simulation(run.width, timing=CALIBRATED)
+    result = simulation.run(stim)
+    schedule, main_resets, cfg_resets = simulation._schedule(stim)
+    clocks, timing = simulation.clocks, simulation.timing
+    resets = [(first - 200000, last + 300000) for first, last in main_resets + cfg_resets]
+    chained = {k for k, a in enumerate(stim.accesses) if a.start <= 0}
+    busy = [(entry["drive"], entry["end"]) for entry in schedule]
+    inserts = []
+    misses = []
+    for block, end in sorted(block_ends(result).items()):
+        found = None
+        for start in range(end + 2, end + CHECK_SEARCH, 3):
+            drive = clocks.cfg_falling_after(clocks.edge(start))
+            act = clocks.edge_after(clocks.cfg_edge_after(drive)) + timing.reg_sync
+            finish = clocks.edge(act) + timing.host_tail_cfg * clocks.cfg_ps
+            if any(first < finish + 30000 and drive < last + 30000 for first, last in busy):
+                continue
+            if any(first < finish and drive < last for first, last in resets):
+                continue
+            position = sum(1 for first, _ in busy[:len(schedule)] if first < drive)
+            if position in chained:
+                continue
+            epoch = result.clips.epoch_at(act)
+            seen = {result.clips.status(act + delta, epoch) for delta in range(-run.perturb, run.perturb + 1)}
+            if len(seen) != 1 or next(iter(seen))[1]:
+                continue
+            found = (position, start, drive, finish)
+            break
+        if found is None:
+            misses.append(block)
+            continue
+        position, start, drive, finish = found
+        busy.append((drive, finish))
+        inserts.append((position, start))
+    for position, start in sorted(inserts, reverse=True):
+        insert_access(run, position, Access(start=start, write=False, addr=ADDR_STATUS))
+        run.checks.add(position)
+    schedule_of(run)
+    run.check_misses = misses
+    return len(inserts), misses
+
+
 def write_case(run, folder, command):
+    checks, misses = add_block_checks(run)
+    print(f"{run.name}: {checks} block-end clip checks" + (f", blocks without one: {misses}" if misses else ""))
     base, other = run.result()
     if run.measure_after is not None:
         first_out = {}
@@ -306,7 +417,9 @@
             if access.write:
                 expect, other, group = 0, 0, run.access_groups.get(index, -1)
             else:
-                expect, other, group = reads.get(index, [None, None, -1])
+                expect, other, group, care = reads.get(index, [None, None, -1, model.MASK32])
+                if care != model.MASK32:
+                    raise model.ModelError(f"run {run.name}: read {index}, cut by a reset, meets a clip")
                 if expect is None or other is None:
                     expect, other, group = 0, 0, -1
                 elif group == 0 and index in run.access_groups:
@@ -317,11 +430,12 @@
         elif access.write:
             lines.append(f"W {access.start} {access.addr:03x} {access.data:08x}")
         else:
-            expect, other, group = reads.get(index, [None, None, -1])
+            expect, other, group, care = reads.get(index, [None, None, -1, model.MASK32])
             if expect is None:
                 lines.append(f"R {access.start} {access.addr:03x} 00000000 00000000 -1")
             else:
-                lines.append(f"R {access.start} {access.addr:03x} {expect:08x} {other:08x} {group}")
+                lines.append(f"R {access.start} {access.addr:03x} {expect:08x} {other:08x} {group}"
+                             + (f" {care:08x}" if care != model.MASK32 else ""))
 
     previous = 0
     for index, (cycle, word, user) in enumerate(stim.beats):
@@ -1025,6 +1139,189 @@
     return run
 
 
+def dechirp_word(tables, target, phase=0):
+    """An input word that the dechirp at a fixed phase turns into target, or nearest to it, unclipped."""
+    sin, cos = tables.reference(phase)
+    scale = 1 << (tables.coef_width - 1)
+    square = cos * cos + sin * sin
+    real, imag = target
+    guess_real = round((cos * real - sin * imag) * scale / square)
+    guess_imag = round((sin * real + cos * imag) * scale / square)
+    best = None
+    for delta_real in range(-4, 5):
+        for delta_imag in range(-4, 5):
+            word = int(model.join_word(min(max(guess_real + delta_real, -32768), 32767),
+                                       min(max(guess_imag + delta_imag, -32768), 32767)))
+            output, clipped = tables.dechirp_clipped(word, phase)
+            if clipped:
+                continue
+            out_real, out_imag = (int(v) for v in model.split_word(output))
+            error = abs(out_real - real) + abs(out_imag - imag)
+            if best is None or error < best[0]:
+                best = (error, word)
+    if best is None:
+        raise model.ModelError(f"no input word gives {target} at phase {phase:#x}")
+    return best[1]
+
+
+# The kernel passes every bin but bin 0, which it turns by 45 degrees and scales by the square root of 2,
+# so the output is the input plus j times its mean, and bin 0 alone can clip in K.
+CLIP_KERNEL = [0x7FFF7FFF] + [0x00007FFF] * (model.BLOCK - 1)
+# Q clips in the dechirp, and I keeps the output clear of the bound through the transform noise.
+CLIP_SAMPLE = 0x7FFFB1E0
+CLIP_PERIOD = 7600     # cycles from one block's first beat to the next's
+CLIP_WIDTH = 18        # the width at which each block clips exactly the sources it names
+
+FORWARD_PATTERN = [(32000, -32000), (-32000, 32000), (32000, 32000), (-32000, -32000),
+                   (32000, 32000), (32000, -32000), (-32000, 32000), (-32000, 32000)]
+
+
+def edge_word(tables, imaginary):
+    """An input word whose dechirp output, rounded, lies one step past the range in one part alone."""
+    sin, cos = tables.reference(0)
+    shift = tables.coef_width - 1
+    for near in range(32700, 32768):
+        for other in range(19900, 20100):
+            if imaginary:
+                real, imag = other, -near
+                if int(model.rne(imag * cos - real * sin, shift)) == -32769:
+                    return int(model.join_word(real, imag))
+            elif int(model.rne(near * cos + other * sin, shift)) == 32768:
+                return int(model.join_word(near, other))
+    raise model.ModelError("no input word rounds one step past the range")
+
+
+def clip_blocks(tables):
+    """Blocks of the clips run: name, 384 input words, whether a flush comes first, and the clipped sources."""
+
+    def fill(*parts):
+        words = []
+        for target, count in parts:
+            words += [dechirp_word(tables, target)] * count
+        return words
+
+    def sparse(places):
+        words = [0] * model.NEW
+        for position, value in places.items():
+            words[position] = value
+        return words
+
+    # a constant block of 512 points puts its value into bin 0 alone
+    inverse_overlap = (-15000, -28000)
+    inverse_value = (28000, -10000)
+    exact = (-16384, 16385)
+    kernel_value = (8000, -26000)
+    # the overlap of the discard block is large, and the rest cancels j times its mean
+    large = (30000, 0)
+    half = (-15000, 0)
+    cancel = (-3600, -4800)
+    # a QPSK pattern at points 63 + 64 k turns onto an axis in F3 alone; its first two points are the
+    # overlap, written by the block before
+    pattern = [dechirp_word(tables, value) for value in FORWARD_PATTERN]
+    setup_forward = {63 + 256: pattern[0], 127 + 256: pattern[1]}
+    main_forward = {63 + 64 * k - 128: pattern[k] for k in range(2, 8)}
+    # F1 pairs points p and p + 256, and its difference clips on 32767 - (-32768); point 200 puts the
+    # result into a bank of parity 0, point 132 into one of parity 1
+    top, bottom = dechirp_word(tables, (32767, 0)), dechirp_word(tables, (-32768, 0))
+    top_imag, bottom_imag = dechirp_word(tables, (0, 32767)), dechirp_word(tables, (0, -32768))
+    # DC and a tone of bin 17 over all 512 points clip only in I9, because the two halves that I8
+    # adds cancel the tone
+    points = np.arange(2 * model.NEW)
+    tone = complex(8000, -8000) + 17700 * np.exp(2j * np.pi * 17 * points / model.BLOCK)
+    tone = [dechirp_word(tables, (int(round(v.real)), int(round(v.imag)))) for v in tone]
+    return [
+        ("inverse setup", fill(((0, 0), 256), (inverse_overlap, 128)), True, set()),
+        ("inverse", fill((inverse_value, 384)), False, {"I8", "I9"}),
+        ("exact setup", fill((exact, 384)), True, set()),
+        ("exact", fill((exact, 384)), False, set()),
+        ("kernel setup", fill((kernel_value, 384)), False, set()),
+        ("kernel", fill((kernel_value, 384)), False, {"K"}),
+        ("discard setup", fill((half, 256), (large, 128)), True, set()),
+        ("discard", fill((cancel, 384)), False, {"discarded"}),
+        ("dechirp", sparse({100: CLIP_SAMPLE}), True, {"dechirp"}),
+        ("forward setup", sparse(setup_forward), True, set()),
+        ("forward", sparse(main_forward), False, {"F3"}),
+        ("first pass", sparse({72: top, 328: bottom}), True, {"F1"}),
+        ("first pass odd", sparse({4: top, 260: bottom}), True, {"F1"}),
+        ("first pass imaginary", sparse({4: top_imag, 260: bottom_imag}), True, {"F1"}),
+        ("dechirp edge", sparse({100: edge_word(tables, False)}), True, {"dechirp"}),
+        ("dechirp imaginary edge", sparse({100: edge_word(tables, True)}), True, {"dechirp"}),
+        ("last pass setup", tone[:model.NEW], True, set()),
+        ("last pass", tone[model.NEW:], False, {"I9", "discarded"}),
+    ]
+
+
+def run_clips(width):
+    run = Run("clips", width, seed=23)
+    tables = model.Tables(width)
+    cycle = run.load_kernel(PREAMBLE, CLIP_KERNEL, "kernel_clips.hex")
+    cycle = run.write(cycle, ADDR_IDLE_TIMEOUT, 0)
+    cycle = run.configure(cycle, 0, 0, 0)
+
+    # one block a period, checked at its end and then cleared in idle
+    blocks = clip_blocks(tables)
+    first = cycle + 300
+    for number, (name, words, flush, sources) in enumerate(blocks):
+        start = first + number * CLIP_PERIOD
+        if flush and number:
+            run.write(start - 200, ADDR_CTRL, CTRL_ENABLE | CTRL_FLUSH)
+        for k, word in enumerate(words):
+            run.beat(start + 2 * k, word, 1 if number == 0 and k == 0 else 0)
+
+        # each bit is cleared alone, the other one first, so that a write clears only its own bit
+        cycle = start + CLIP_PERIOD - 900
+        if name == "last pass":
+            # SATURATED stays set into the main resets below
+            continue
+        if not sources:
+            run.write(cycle, ADDR_STATUS, STATUS_SATURATED | STATUS_INPUT_SATURATED)
+            continue
+        input_side = sources & {"dechirp", "F1", "F3"}
+        own = STATUS_INPUT_SATURATED if input_side else STATUS_SATURATED
+        other = STATUS_SATURATED if input_side else STATUS_INPUT_SATURATED
+        cycle = run.write(cycle, ADDR_STATUS, other)
+        cycle = run.read(cycle, ADDR_STATUS)
+        cycle = run.write(cycle, ADDR_STATUS, own)
+        cycle = run.read(cycle, ADDR_STATUS)
+        if name == "inverse":
+            # the last inverse slot clipped, and the write in idle must leave the bit clear
+            run.read(cycle + 200, ADDR_STATUS)
+    cycle = first + len(blocks) * CLIP_PERIOD
+
+    # a main reset half a cycle before the set edge of a clipped sample, and one just after it, with
+    # SATURATED set before the first and INPUT_SATURATED before the second
+    run.write(cycle - 200, ADDR_CTRL, CTRL_ENABLE | CTRL_FLUSH)
+    for before, delay_ps in ((1, model.Clocks().clk_ps // 2), (0, 1000)):
+        run.beat(cycle, CLIP_SAMPLE)
+        edge = cycle + CALIBRATED.dechirp_latency + CALIBRATED.sample_set
+        reset = reset_at(edge - before, delay_ps)
+        run.stim.resets.append(reset)
+        run.access(AFTER_MAIN_RESET, False, ADDR_STATUS)
+        cycle = release_edge(reset) + 60
+        cycle = run.write(cycle, ADDR_IDLE_TIMEOUT, 0)
+        cycle = run.write(cycle, ADDR_CTRL, CTRL_ENABLE)
+        cycle += 300
+    cycle = run.read(cycle + 100, ADDR_STATUS)
+    run.stim.end = cycle + 100
+
+    def check(result):
+        if width != CLIP_WIDTH:
+            return
+        kept = [b for b in result.blocks if b.samples]
+        for block, (name, _, flush, sources) in zip(kept, blocks):
+            clipped = {source for source, value in block.clipped.items()
+                       if (value is True and source != "last output") or source == "dechirp"}
+            if clipped != sources or block.zero_overlap != flush:
+                raise model.ModelError(f"clips: block {name} clips {sorted(clipped)}, zero overlap "
+                                       f"{block.zero_overlap}")
+            if name == "exact" and block.clipped["kernel_lowest"] != -32768:
+                raise model.ModelError("clips: no stored kernel component is -32768")
+            if name == "inverse" and not block.clipped["last output"]:
+                raise model.ModelError("clips: the last output of the inverse block is not clipped")
+    run.post_check = check
+    return run
+
+
 BUILDERS = {
     "workload": run_workload,
     "idle": run_idle,
@@ -1037,6 +1334,7 @@
     "stall": run_stall,
     "fullscale": run_fullscale,
     "queue": run_queue,
+    "clips": run_clips,
 }
 
 
diff -ruN a/model/rbw_model.py b/model/rbw_model.py
--- a/model/rbw_model.py	2026-12-25 22:06:03.195000050 +0000
+++ b/model/rbw_model.py	2026-12-25 22:38:32.560709245 +0000
@@ -33,6 +33,9 @@
 STATUS_OVERRUN = 1 << 0
 STATUS_QUEUE_FULL = 1 << 1
 STATUS_KERNEL_DROPPED = 1 << 2
+STATUS_SATURATED = 1 << 3
+STATUS_INPUT_SATURATED = 1 << 4
+STATUS_STICKY = STATUS_OVERRUN | STATUS_QUEUE_FULL | STATUS_KERNEL_DROPPED | STATUS_SATURATED | STATUS_INPUT_SATURATED
 STATUS_IDLE = 1 << 8
 STATUS_ARMED = 1 << 9
 STATUS_ENGINE_BUSY = 1 << 10
@@ -55,6 +58,12 @@
     return np.clip(value, -32768, 32767).astype(np.int64)
 
 
+def clips(value):
+    """True where SAT16 changes a rounded value."""
+    value = np.asarray(value, dtype=np.int64)
+    return bool(np.any((value > 32767) | (value < -32768)))
+
+
 def coefficient(x, width):
     scale = 1 << (width - 1)
     return np.minimum(np.rint(np.asarray(x, dtype=np.float64) * scale), scale - 1).astype(np.int64)
@@ -126,12 +135,18 @@
         return ((s, c), (c, s), (c, -s), (s, -c), (-s, -c), (-c, -s), (-c, s), (-s, c))[octant]
 
     def dechirp_sample(self, word, phase):
+        return self.dechirp_clipped(word, phase)[0]
+
+    def dechirp_clipped(self, word, phase):
+        """The dechirped word, and whether either part was clipped."""
         xi, xq = (int(v) for v in split_word(word))
         sin, cos = self.reference(phase)
         shift = self.coef_width - 1
-        yi = int(sat16(rne(xi * cos + xq * sin, shift)))
-        yq = int(sat16(rne(xq * cos - xi * sin, shift)))
-        return int(join_word(yi, yq))
+        ri = int(rne(xi * cos + xq * sin, shift))
+        rq = int(rne(xq * cos - xi * sin, shift))
+        yi = int(sat16(ri))
+        yq = int(sat16(rq))
+        return int(join_word(yi, yq)), (yi != ri or yq != rq)
 
 
 class Dechirp:
@@ -140,6 +155,7 @@
         self.phase = 0
         self.frequency = 0
         self.rate = 0
+        self.clipped = False
 
     def load(self, phase, frequency, rate):
         self.phase = phase & MASK32
@@ -147,7 +163,7 @@
         self.rate = rate & MASK32
 
     def step(self, word):
-        result = self.tables.dechirp_sample(word, self.phase)
+        result, self.clipped = self.tables.dechirp_clipped(word, self.phase)
         self.phase = (self.phase + self.frequency) & MASK32
         self.frequency = (self.frequency + self.rate) & MASK32
         return result
@@ -155,7 +171,7 @@
 
 # transform
 
-def _stage(real, imag, stage, inverse, tables):
+def _stage(real, imag, stage, inverse, tables, stored=None):
     width = tables.engine_width
     half = 1 << (stage - 1)
     index = np.arange(BLOCK)
@@ -176,15 +192,26 @@
         shift = width
     out_real = np.empty_like(real)
     out_imag = np.empty_like(imag)
-    out_real[top] = sat16(rne(ar + pr, shift))
-    out_imag[top] = sat16(rne(ai + pi, shift))
-    out_real[bottom] = sat16(rne(ar - pr, shift))
-    out_imag[bottom] = sat16(rne(ai - pi, shift))
-    return out_real, out_imag
-
-
-def transform_block(block_words, kernel_words, tables):
-    """Returns the 512 words y of one block; the valid outputs are y[128:512]."""
+    out_real[top] = rne(ar + pr, shift)
+    out_imag[top] = rne(ai + pi, shift)
+    out_real[bottom] = rne(ar - pr, shift)
+    out_imag[bottom] = rne(ai - pi, shift)
+    keep = slice(None) if stored is None else stored
+    clipped = clips(out_real[keep]) or clips(out_imag[keep])
+    return sat16(out_real), sat16(out_imag), clipped
+
+
+def transform_block(block_words, kernel_words, tables, clipped=None):
+    """Returns the 512 words y of one block; the valid outputs are y[128:512].
+
+    clipped, a dict, receives whether a stored result was clipped, by pass:
+    "F1" to "F9", "K" and "I1" to "I9". K stores one result a slot, and I9
+    only y[128:512], so the unused second result of a kernel slot and the
+    outputs that overlap-save discards never count. For the testbench's cases
+    it also receives "discarded" (a clip in y[0:128]), "last output" (a clip
+    in y[511]) and "kernel_lowest", the lowest stored component of K.
+    """
+    report = {} if clipped is None else clipped
     width = tables.engine_width
     real, imag = split_word(np.asarray(block_words, dtype=np.int64))
     order = bitrev9(np.arange(BLOCK))
@@ -195,24 +222,32 @@
     b_real, b_imag = real[1::2], imag[1::2]
     real = np.empty(BLOCK, dtype=np.int64)
     imag = np.empty(BLOCK, dtype=np.int64)
-    real[0::2] = sat16(rne(a_real + b_real, 1))
-    imag[0::2] = sat16(rne(a_imag + b_imag, 1))
-    real[1::2] = sat16(rne(a_real - b_real, 1))
-    imag[1::2] = sat16(rne(a_imag - b_imag, 1))
+    real[0::2] = rne(a_real + b_real, 1)
+    imag[0::2] = rne(a_imag + b_imag, 1)
+    real[1::2] = rne(a_real - b_real, 1)
+    imag[1::2] = rne(a_imag - b_imag, 1)
+    report["F1"] = clips(real) or clips(imag)
+    real, imag = sat16(real), sat16(imag)
 
     for stage in range(2, 10):
-        real, imag = _stage(real, imag, stage, False, tables)
+        real, imag, report[f"F{stage}"] = _stage(real, imag, stage, False, tables)
 
     # K
     hr, hi = split_word(np.asarray(kernel_words, dtype=np.int64))
     hr = hr << (width - 16)
     hi = hi << (width - 16)
-    zr = sat16(rne(real * hr - imag * hi, width - 1))
-    zi = sat16(rne(real * hi + imag * hr, width - 1))
-    real, imag = zr[order], zi[order]
+    zr = rne(real * hr - imag * hi, width - 1)
+    zi = rne(real * hi + imag * hr, width - 1)
+    report["K"] = clips(zr) or clips(zi)
+    real, imag = sat16(zr)[order], sat16(zi)[order]
 
     for stage in range(1, 10):
-        real, imag = _stage(real, imag, stage, True, tables)
+        stored = slice(OVERLAP, BLOCK) if stage == 9 else None
+        if stage == 9:
+            report["discarded"] = _stage(real, imag, stage, True, tables, slice(0, OVERLAP))[2]
+            report["last output"] = _stage(real, imag, stage, True, tables, slice(BLOCK - 1, BLOCK))[2]
+        real, imag, report[f"I{stage}"] = _stage(real, imag, stage, True, tables, stored)
+    report["kernel_lowest"] = int(min(zr.min(), zi.min()))
     return join_word(real, imag)
 
 
@@ -282,6 +317,15 @@
     host_tail_cfg: int = 9
     # extra wait of a kernel read that meets a K pass
     kernel_read_wait: int = 520
+    # writer's store of a clipped sample to the edge at which INPUT_SATURATED is set
+    sample_set: int = 1
+    # cycles between the issue of one pass and the next, beyond its own issue cycles
+    pass_gap: int = 6
+    # a stored result's read address to the edge at which its STATUS bit is set
+    result_set: int = 9
+    # slack of every set edge of an engine result, and of a sample's
+    pass_slack: int = 16
+    sample_slack: int = 2
 
 
 # stimulus
@@ -343,12 +387,72 @@
     blocks: list               # per kept block: dict
     lost_blocks: int
     log: list
+    read_unknown: dict = field(default_factory=dict)   # access index -> STATUS bits that a set may reach
+    clips: object = None       # ClipRecord of the run
 
 
 class ModelError(Exception):
     pass
 
 
+# clip status bits
+
+PASSES = [("F1", 512)] + [(f"F{s}", 256) for s in range(2, 10)] + [("K", 512)] + \
+    [(f"I{s}", 256) for s in range(1, 9)]
+
+
+class ClipRecord:
+    """Set windows and clears of SATURATED and INPUT_SATURATED.
+
+    A clip sets its bit at one edge that lies in the window [first, last]. Edges
+    inside the engine's passes are bounded rather than exact, because the order
+    of butterflies in a pass is the RTL's. A main reset clears both bits and
+    voids every window before it.
+    """
+
+    def __init__(self):
+        self.events = []       # (bit, first, last, epoch, block, source)
+        self.clears = {STATUS_SATURATED: [], STATUS_INPUT_SATURATED: []}
+        self.epoch = 0
+        self.resets = []
+
+    def epoch_at(self, cycle):
+        return sum(1 for reset in self.resets if reset <= cycle)
+
+    def reset(self, cycle):
+        self.resets.append(cycle)
+        self.epoch += 1
+        for bit in self.clears:
+            self.clears[bit].append((cycle, self.epoch))
+
+    def clear(self, bit, cycle):
+        self.clears[bit].append((cycle, self.epoch))
+
+    def add(self, bit, first, last, block, source):
+        self.events.append((bit, first, last, self.epoch, block, source))
+
+    def status(self, cycle, epoch=None):
+        """Bits known set, and bits unknown, for a read performed at edge cycle."""
+        epoch = self.epoch if epoch is None else epoch
+        value = 0
+        unknown = 0
+        for bit, clears in self.clears.items():
+            since = max((c for c, e in clears if e == epoch and c <= cycle), default=0)
+            known = maybe = False
+            for event_bit, first, last, event_epoch, _, _ in self.events:
+                if event_bit != bit or event_epoch != epoch:
+                    continue
+                if first >= since and last < cycle:
+                    known = True
+                elif last >= since and first < cycle:
+                    maybe = True
+            if known:
+                value |= bit
+            elif maybe:
+                unknown |= bit
+        return value, unknown
+
+
 # simulation
 
 class Block:
@@ -365,6 +469,7 @@
         self.take_cycle = 0
         self.output = None
         self.index = 0
+        self.clipped = {}
 
 
 class Simulation:
@@ -475,6 +580,9 @@
         self.lost_blocks = 0
         self.log = []
         self.beats_before_reset = []
+        self.read_unknown = {}
+        self.clips = ClipRecord()
+        self.cycle = 0
         self._reset_state()
 
         in_reset = False
@@ -495,6 +603,7 @@
                     if not in_reset:
                         self.beats_before_reset.append((assert_ps, len(self.outputs)))
                         self._reset_state()
+                        self.clips.reset(cycle)
                         self.log.append((cycle, "reset"))
             in_reset = held
             if held:
@@ -522,7 +631,8 @@
         return Result(beats=self.outputs, reads=self.reads,
                       access_cycles={i: (s["drive"], s["act"], s["end"]) for i, s in enumerate(schedule)},
                       beats_before_reset=resets_out, blocks=self.blocks,
-                      lost_blocks=self.lost_blocks, log=self.log)
+                      lost_blocks=self.lost_blocks, log=self.log, read_unknown=self.read_unknown,
+                      clips=self.clips)
 
     def _drained(self):
         return (not self.loads and not self.pipe and not self.closed and self.engine_block is None
@@ -566,12 +676,13 @@
                 self.dechirp.load(*self.pending)
                 self.armed = False
             record["sample"] = self.dechirp.step(record["word"])
+            record["clipped"] = self.dechirp.clipped
 
     def _port(self, beat):
         if beat is None or not self.enable:
             return
         index, word, user = beat
-        record = dict(index=index, word=word, user=user, cycle=self.cycle, sample=None)
+        record = dict(index=index, word=word, user=user, cycle=self.cycle, sample=None, clipped=False)
         self.loads.append(record)
         self.pipe.append((self.cycle + self.timing.dechirp_latency, "sample", record))
         self.last_accept = self.cycle
@@ -589,7 +700,7 @@
                 and not self.closed and self.engine_block is None)
 
     def _status(self):
-        value = self.status
+        value = self.status | self.clips.status(self.cycle)[0]
         if self._idle():
             value |= STATUS_IDLE
         if self.armed:
@@ -614,6 +725,8 @@
             self._write(addr, access.data & MASK32)
         else:
             self.reads[index] = self._read(addr)
+            if addr == ADDR_STATUS:
+                self.read_unknown[index] = self.clips.status(self.cycle)[1]
 
     def _read(self, addr):
         if addr == ADDR_CTRL:
@@ -652,6 +765,9 @@
                 self.armed = True
         elif addr == ADDR_STATUS:
             self.status &= ~(data & (STATUS_OVERRUN | STATUS_QUEUE_FULL | STATUS_KERNEL_DROPPED))
+            for bit in (STATUS_SATURATED, STATUS_INPUT_SATURATED):
+                if data & bit:
+                    self.clips.clear(bit, self.cycle)
         elif addr == ADDR_IDLE_TIMEOUT:
             self.idle_timeout = data & 0xFFFF
         elif addr in (ADDR_PHASE, ADDR_FREQ, ADDR_RATE):
@@ -744,6 +860,11 @@
             block = self.open
             position = len(block.samples)
             block.samples.append(sample)
+            if record["clipped"]:
+                edge = self.cycle + self.timing.sample_set
+                slack = self.timing.sample_slack
+                self.clips.add(STATUS_INPUT_SATURATED, edge - slack, edge + slack, block.index, "dechirp")
+                block.clipped.setdefault("dechirp", []).append(position)
             if record["user"]:
                 self._enqueue(block.tag, position)
             if position >= NEW - OVERLAP:
@@ -770,8 +891,18 @@
             if not block.zero_overlap:
                 words[:OVERLAP] = block.overlap
             words[OVERLAP:OVERLAP + len(block.samples)] = block.samples
-            block.output = transform_block(words, self.kernel, self.tables)[OVERLAP:]
+            report = {}
+            block.output = transform_block(words, self.kernel, self.tables, report)[OVERLAP:]
+            block.clipped.update(report)
             block.i9_start = None
+            start = self.cycle
+            for name, length in PASSES:
+                if report[name]:
+                    bit = STATUS_INPUT_SATURATED if name.startswith("F") else STATUS_SATURATED
+                    first = start + timing.result_set - timing.pass_slack
+                    last = start + length + timing.result_set + timing.pass_slack
+                    self.clips.add(bit, first, last, block.index, name)
+                start += length + timing.pass_gap
             self.engine_block = block
             self.log.append((self.cycle, f"take block {block.index}"))
         block = self.engine_block
@@ -781,6 +912,9 @@
             self.owner[block.buffer] = None
         if block.i9_start is None and self.cycle >= block.take_cycle + timing.i9_ready_cycles and self._ob_free():
             block.i9_start = self.cycle
+            if block.clipped["I9"]:
+                self.clips.add(STATUS_SATURATED, self.cycle + timing.result_set - timing.pass_slack,
+                               self.cycle + timing.i9_cycles + timing.pass_slack, block.index, "I9")
         if block.i9_start is not None and self.cycle == block.i9_start + timing.i9_cycles:
             block.sent = 0
             block.out_start = self.cycle + timing.output_latency
