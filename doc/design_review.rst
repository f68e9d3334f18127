=============
Design review
=============

The architecture plan was reviewed before design work, and every fault was reported with a failing case worked through the plan.
Rows R1 to R11 are the findings of the plan's review, and rows C1 to C5 the cases of a second review of the plan.
Every fix is part of the Specification, the Interface or the Floorplan.
The status column gives the result of the testbench runs, the project's own scripts and the closing sign-off run signoff-07 (commit 32697fa), recorded in runs/.

The plan's review also checked and found sound the parity bank map in every pass, the pass order and the overlap-save result, the block schedule against 6,000 and 6,016 cycles, the timing of the overlap write, the hand-over through the two-port output buffer, the SRAM read paths at the slow corner, the port budgets, the pin counts on each edge, macro and cell area against the outline, the estimated power ratios and gated-flop share, IR drop with the planned grid, and the scan plan by clock domain.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 18 12

   * - id
     - failing case
     - severity
     - fix or the reason for none
     - test or run
     - status
   * - R1
     - A sweep of 100,000 samples ends in a 1 ms retrace with 160 samples in a block that never fills. They leave a millisecond late, and after the last sweep never. The dechirp, gated by the input valid, also keeps its last samples. At quarter rate every block waits 300 to 440 cycles for further beats, which takes it past 6,000 cycles.
     - serious
     - A flush closes the partial block. Its sources are the ``FLUSH`` bit, the clearing of ``ENABLE`` and an input gap longer than ``IDLE_TIMEOUT``. Unfilled places read as zero, only the filled places are sent with ``m_axis_tlast`` on the last, and the next block is zero-overlap. Every dechirp stage is gated by its own valid bit.
     - ``sweeps``, ``quarter``
     - passes
   * - R2
     - Sweeps of 167 samples put two or three starts into the 384 new samples of one block. With one recorded position per block the others are lost, and the detector joins sweeps.
     - serious
     - ``block_writer`` passes the block tag and position of every start to ``stream_out`` through a queue. A start that finds it full is dropped and sets ``QUEUE_FULL``. The queue was planned at 16 entries and has 32 (C4).
     - ``sweeps``, ``queue``
     - passes
   * - R3
     - A sweep start falls between the writes of the frequency and the chirp rate, and a whole sweep runs with the new phase and frequency and the old rate.
     - serious
     - Coefficients are written to a staging set that an ``ARM`` write copies to a pending set in one cycle. The next sweep start loads the pending set and clears ``ARMED``. An ``ARM`` write that meets a sweep start on one edge leaves the old set in use and ``ARMED`` set.
     - ``arm``, which also steps the sweep start one edge at a time from three edges before the ``ARM`` write's arrival to three after it and checks the one outcome at each step
     - passes
   * - R4
     - Reloading the 512 kernel words takes 51 to 64 us at 7.5 MS/s, while a K pass starts every 51.2 us, so some block always uses a spliced kernel.
     - minor
     - Kernel writes are carried out only while the block is IDLE (narrowed by C3). Other kernel writes are dropped and set ``KERNEL_DROPPED``. Kernel reads wait while a K pass runs.
     - ``kernel``
     - passes
   * - R5
     - A beat at the first or second ``clk`` edge after ``rst_n`` rises is lost in the reset synchronizer, though the plan said every beat is taken, so a testbench counts block 0 one sample off.
     - minor
     - The Specification numbers the edges after the reset. Beats are sampled from edge 3, and since ``ENABLE`` resets to 0 none is taken until it is written.
     - ``resets``
     - passes
   * - R6
     - At ``COEF_WIDTH`` 14 the kernel word 0x3FFF enters the shared product as 0x3FFC, and every bin differs from a model that uses the 16-bit kernel.
     - serious
     - The engine's coefficient operand is ``ENGINE_COEF_WIDTH`` bits wide, the larger of ``COEF_WIDTH`` and 16.
     - model against RTL at ``COEF_WIDTH`` 14, 16 and 18 (own script)
     - passes (30 of 30 runs)
   * - R7
     - A detector stall long enough for the writer to lose a block leaves the detector with the blocks before and after the gap and nothing to mark it, so it places the rest of the sweep 384 samples early.
     - serious
     - ``m_axis_tuser[1]`` marks the first output after lost input, ``OVERRUN`` is set, and a start in the lost block is carried to that output.
     - ``stall``
     - passes
   * - R8
     - F1, read one word a cycle through two registers and then through the product stages, writes back nine cycles after its first read address, over the limit of eight. A twiddle of 1 is also not exact in Q1.15.
     - minor
     - F1 skips the product stages, since all its twiddles are 1, and adds exactly.
     - RTL assertion on pass latency
     - holds in every run
   * - R9
     - SRAM input hold is 0.92 to 1.04 ns at the slow corner against 0.36 to 0.40 ns at the fast one. A write-data path repaired for fast hold only, with a flop and one delay cell, has -0.04 ns at the slow corner. The SRAMs have no -40 C view.
     - serious
     - Hold is met and repaired at both corners with 5% OCV, and the SRAMs' fast view is ``fast_1p32V_m55C``.
     - sign-off slack at both corners in both modes
     - met: hold 0.148 ns slow, 0.027 ns fast, in both modes
   * - R10
     - Sizing the outline before the scan swap leaves out 14.5 um2 per flop, about 35,000 um2 for 2,400 flops, which takes the utilization from 53% to about 55%.
     - minor
     - The outline is sized at RTL freeze from the cell area after scan replacement.
     - utilization script on the placed design
     - 52.7% at the start of placement
   * - R11
     - ``u_kb`` faced the back of the ``u_wb0`` and ``u_wb1`` strip, so its 76 signals and the engine's write bus to ``u_ob`` had to cross the banks, where only TopMetal1, the supply layer, runs north to south.
     - minor
     - The working banks stand in two columns, turned so that their pins face the engine. ``u_kb`` lies above the engine and ``u_ob`` below it, both facing it.
     - floorplan script and its CI check, and the global-route congestion map
     - passes, no overflow
   * - C1
     - Every retrace flush cost a full engine run, so short sweeps overran at a legal input rate.
     - serious
     - The idle flush waits until the engine is idle and no closed block waits. A beat that comes first cancels it, and the block continues.
     - ``sweeps``
     - passes
   * - C2
     - An asynchronous reset of one domain could corrupt a register access that was already crossing between the clocks.
     - serious
     - Address, write data, write flag and read data are held in registers without reset that change only while no transfer is outstanding. Only the request and acknowledge control is reset.
     - ``resets``
     - passes
   * - C3
     - Kernel writes were accepted between two blocks that were still to be filtered.
     - minor
     - Kernel writes are carried out, and ``IDLE`` is shown, only when the filter is disabled, the dechirp is empty, no block is open or closed and the engine is idle.
     - ``kernel``, and an RTL assertion that checks every kernel write in every run
     - passes
   * - C4
     - The 16-entry sweep-start queue overflows within the stall that the block absorbs.
     - serious
     - The queue has 32 entries. The test runs sweeps of 80 samples with the longest absorbed stall at several start positions.
     - ``stall``
     - passes
   * - C5
     - A flush with no new samples had two conflicting outcomes.
     - minor
     - It starts no block and sends no output, but makes the next block zero-overlap. The test uses sweep lengths that are multiples of 384.
     - ``sweeps``
     - passes


Found during design
===================

These faults were found while the specification, the RTL and the tests were written, and are kept here with the review's findings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 12 10

   * - id
     - failing case
     - severity
     - fix or the reason for none
     - test or run
     - status
   * - D1
     - A detector stall of about 9,100 to 11,000 cycles at 7.5 MS/s makes the writer skip the overlap writes of one block. That block was filtered with zero overlap and carried no mark, so the detector could not see the error.
     - serious
     - A skipped overlap write sets ``OVERRUN``. If its block closes full, the skip counts as lost input and the next kept block carries the loss mark.
     - ``stall`` (a 10,000-cycle stall)
     - passes
   * - D2
     - The test-mode bypass of each reset synchronizer is a multiplexer built of gates, which can glitch while ``test_mode`` changes.
     - minor
     - The bypass is one kit multiplexer cell in the wrapper, kept whole by synthesis and layout, and ``test_mode`` may change only while both resets are asserted, when both multiplexer inputs are low.
     - the reset check of ``make checks``, which finds one ``sg13g2_mux2_1`` as each bypass in the placed and routed netlists, and the ``resets`` run
     - closed
   * - D3
     - A simulator that applies an asynchronous reset only at its falling edge leaves flops behind stopped clock gates at their power-up values when the reset is low from time zero.
     - minor
     - None in the design, where the reset acts on its level. The testbench raises ``test_mode`` and then asserts both resets after time zero, so the reset reaches every flop in simulation.
     - every testbench run from random start states
     - passes
   * - D4
     - The clock tree that ran while the block idled reached every fine clock gate and the flops on the free-running clocks across the die, so idle power came to 19.1% and quarter-rate power to 43.7% of the workload's on the first routed layout.
     - serious
     - One gate in each unit that idles stands ahead of its fine gates, with the OR of their enables and of the change conditions of the flops moved under it as its enable, and the memories are gated in three groups. The change to the clock structure was reviewed before it was accepted: its enables were read against every moved flop, and 27 random co-simulations of up to a million cycles against the design with the unit gates held open matched at every port in every cycle.
     - ``make checks`` (power), runs power-01 and signoff-07
     - passes: 5.6% and 34.3%


Change review of release 1.1
============================

The plan of release 1.1, the clip status bits taken into the routed layout of 1.0 as an ECO with spare cells and views at sign-off's RC corners, was reviewed before design work in the same way.
Rows E1 to E5 are its findings.
The status column gives the result of the release run of 1.1, signoff-08, recorded in runs/, and the make targets that it names are those of commit 06c1e90.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 18 12

   * - id
     - failing case
     - severity
     - fix or the reason for none
     - test or run
     - status
   * - E1
     - The last inverse slot of a block clips. A flag flop beside the result flops, on their valid-gated clock and without reset, holds its value, so a w1c write in IDLE is undone at the next edge and the bit survives a main reset. A kernel slot's unused second result and the 128 discarded inverse outputs set it although nothing stored or sent clipped.
     - serious
     - The bits count only stored or sent results. Each flag is a flop with a reset, qualified by the registered write enable of the port that takes its result (``bank_write_enable``, the ``u_ob`` write enable, the sample buffer's write), and OR'ed into the sticky bit a stage later.
     - ``clips`` (w1c in IDLE after a clipped last slot, a stored kernel component of -32768 with no set, only discarded outputs clipping, main resets around a set), every run's STATUS check after each block, sign-off's gate-level runs from random and all-ones starts
     - passes
   * - E2
     - Full-scale input at 45 degrees of the reference clips in the dechirp and in forward passes 2 to 9 in every block, so one bit tied to the kernel gain would set every sweep.
     - serious
     - Two bits: ``SATURATED`` for kernel products and inverse results, ``INPUT_SATURATED`` for dechirp outputs and forward results, the input bit set at the sample's write. The plan left the first forward pass out as unable to clip, but a - b = 65535 rounds to 32768 there, so F1 counts towards ``INPUT_SATURATED`` and the Specification derives every source's bound (section Clip status).
     - ``clips`` (each source alone), ``fullscale`` with the model's bits
     - passes
   * - E3
     - With ``rtl/`` changed, ``make`` can no longer rebuild the released database, ``frozen`` compares with a layout that already holds the change, and 1.0's configuration can no longer run.
     - serious
     - 1.0's RTL, testbench, scripts and ``signoff/rbw_filter.toml`` stay as released. RTL, model, testbench and case changes are patches in ``eco/`` applied to a copy under ``build/eco/src``, and the ECO has its own configuration ``signoff/rbw_filter_saturation.toml`` with the same locked limits, a ``[frozen]`` table and its own goals.
     - ``make signoff`` from a clean checkout: 1.0's sign-off, then the ECO's with ``frozen``
     - passes
   * - E4
     - Copying each changed register's fan-in cone duplicates the butterfly's adders, the unit gate's enable is no register input and is left out, and swept gates fail ``frozen``.
     - serious
     - The patch reuses the routed netlist's nets wherever each reuse is checked on its own cone (87 nets), includes the unit gate's enable, and the 14 removed gates are listed under ``frozen``'s exceptions. The flag of ``result_clipped[0]`` copies about 30 gates of the saturation compare, since no routed net equals the RTL's overflow select in every case. No adder is copied.
     - ``frozen`` against the plan's bounds, ``equiv`` and ``rtl`` on the ECO database, ``make eco-equivalence``
     - passes: 1,316 cells added, 14 removed, 0 moved
   * - E5
     - Rerouting moves neighbouring nets and clock trunks, the hold slack of 27 ps from a butterfly result into ``u_wb0`` can vanish, a new flop on a full leaf breaks the fanout limit, and the insertion delays handed to integration change unseen.
     - serious
     - Only nets whose pins changed are routed, every other net held as fixed metal. New flops get a leaf with room or a leaf buffer of their own, listed. The named hold path and the insertion delays are compared with 1.0 at both corners, with a hold loss of at most 10 ps.
     - ``frozen`` (``nets_rerouted``), ``make eco-checks`` (release comparison)
     - passes: 648 nets rerouted, hold +0.189 and +0.041 ns against +0.148 and +0.028 ns, ``clk`` insertion 9 ps later at most


Change review of release 1.2
============================

The plan of release 1.2, a metal-only ECO on the routed 1.1 database that adds the read-only ``VERSION`` register from spare cells, was reviewed against the requirements and the project as released at 1.1.
Rows G1 to G3 are its findings.
The status column gives the result of the release run of 1.2, signoff-09 and release-04, recorded in runs/, and the make targets that it names are those of commit 7ce5c7c.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 18 12

   * - id
     - failing case
     - severity
     - fix or the reason for none
     - test or run
     - status
   * - G1
     - The rules of 1.1 apply every patch in ``eco/`` to 1.1's source copy, so a 1.2 patch there would put ``VERSION`` into 1.1's resynthesis, fail 1.1's ``cells_added`` goal, and make 1.2's ``[frozen]`` start already hold the change.
     - serious
     - 1.2 has its own patch folder (``eco_version/``), make rules (``eco_version/version.mk``), design description, build folder (``build/version``) and configuration ``signoff/rbw_filter_version.toml``. Its sources are 1.1's patches and then its own, and 1.1's rules take only ``eco/*.patch``.
     - ``make signoff`` from a clean checkout: 1.0, 1.1 and 1.2 each signed off, ``frozen`` of 1.1 and of 1.2
     - passes: 1.1's ``frozen`` and goals as released (1,316 added, 14 removed, 648 nets), 1.2 SIGNOFF PASS
   * - G2
     - The project's checks find spares by name, so a used spare that keeps its name fails the four-state reset check and still counts as free for the reach. Renaming it counts as a removed and an added cell and fails ``frozen``. The spares' dont_touch stops the reconnection.
     - serious
     - Used spares keep their names. dont_touch is lifted on the six planned spares only and set again, the stage writes ``used_spares.txt``, and the scan, gating and reset checks take the listed spares as logic while the reach is measured over the unused ones. NAND2, NOR2 and inverters are used, no multiplexer or flop, and one cluster gives both NOR2 cells to keep its wires within reach (Floorplan, section ECO of release 1.2).
     - ``make version-checks`` (scan, gating, reset with the list, the reset check rejecting the netlist without it, spare reach over the unused spares), ``frozen``
     - passes: 6 spares used under their names, reach 136.1 um over the 1,230 left
   * - G3
     - ``frozen`` compares 1.2 with whatever the checkout rebuilds for 1.1, so a tool or script change can move the base away from the taped-out one unseen, GDS-only differences go unseen, and the chip's fill may sit where the new wires go.
     - serious
     - The per-layer digests of the 1.0 and 1.1 GDS and of their placed components, taken from clean builds of the release commits, are committed with their script (``releases/``), and a rebuild that differs fails. The masks of 1.2 come from a per-layer XOR of the 1.1 and 1.2 GDS, which fails on any layer outside Metal1 to Metal3, Via1 and Via2. The integration notes say that the chip's fill on the changed metals is generated again.
     - ``make check-release-digests``, ``make version-masks``, each seen to fail on a GDS with one cell moved
     - passes: both rebuilds equal on all 37 entries, masks Metal1 to Metal3, Via1, Via2


Change review of release 1.3
============================

The plan of release 1.3, a power recovery on a new layout of 1.2's function that must drop into the chip in place of 1.2, was reviewed against the requirements and the project as released at 1.2.
Rows H1 to H5 are its findings.
The status column gives the result of the release run of 1.3, signoff-10 and release-05, recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 18 12

   * - id
     - failing case
     - severity
     - fix or the reason for none
     - test or run
     - status
   * - H1
     - A reshaped clock tree moves every insertion delay (one level less moves a sink by about 0.17 ns at slow and 0.07 ns at fast), while the chip balanced its tree and the stream interfaces, with 0.1 ns of minimum input delay, against 1.2.
     - serious
     - Delay at each clock's root and the sizes of the port registers' leaf buffers set the mean arrival at the port registers to 1.2's, measured on the routed layout at sign-off's RC and fed back to the tree stage until it is within 8 ps at slow (Floorplan, section Release 1.3). The register bridge's hold and read gates take ``cfg_clk`` directly, so that clock arrives early enough to be delayed.
     - ``make check-clock-arrival`` (mean, earliest and latest of both clocks at slow and fast against 1.2's in release 1.3, 1.3's from 1.4, fails beyond 25 ps, seen to fail on a reference shifted by 30 ps), run place-03
     - passes: means -7.4 / -4.6 ps (clk) and -1.6 / -0.3 ps (cfg_clk) at slow / fast
   * - H2
     - The locked bench checks data, order and handshakes but not the cycle of each event, so a gate that opens a cycle late would pass bench, gate runs, mutants and the record check.
     - serious
     - The port traces of all twelve runs are compared cycle by cycle with release 1.2's RTL, for 1.3's RTL and for its routed netlist; the only allowed difference is ``VERSION`` read as 0x00000103 in place of 0x00000102. ``bench_block_cycles`` is a goal of exactly 5,632 in 1.3's configuration.
     - ``make traces`` (CI), ``make traces-gates`` (sign-off), each seen to fail on an RTL copy with a read acknowledge or an output stream one cycle late; sign-off ``goals``
     - passes: all twelve runs equal but for 229 and 1,057 ``VERSION`` read cycles, RTL and routed netlist; 5,632 cycles
   * - H3
     - The fold names only sources, so after it the views would be written from nominal parasitics again, up to 134 ps optimistic on slow setup and 51 ps on fast hold, and the view check could not see it.
     - serious
     - The main view rules write the SPEF at nominal, maximum and minimum RC with sign-off's scaling and each corner's view in a session of its own at its RC, the check rejects a slow view written at nominal RC, spare cells are placed by the flow, and the clock arrival is compared per register with 1.2's. Liberty arcs are compared with 1.2's released views at the same RC.
     - ``make check-view-timing``, ``check-view-timing-nominal``, ``liberty-delta``, ``spare-reach``, ``spare-sites``, ``check-clock-arrival``
     - passes: views within 1.3 ps of flat timing, nominal-RC view rejected (626 of 680 over), reach 137.0 um, 32 of 32 bits served, every arc reported
   * - H4
     - The power script measured a run that failed on the routed netlist and cut its window at the end of the dump with a note, so an enable left unknown in a four-state gate run would read as a large saving.
     - serious
     - The power check fails unless each of the three runs passes its bench on the routed netlist, prints its window, and the dump covers that whole window, and it fails on any clock net, gated clock or gate enable that is unknown in the window. The method is otherwise 1.2's, so 1.2's figures read as before (10.156 mW with 1.2's own cases).
     - ``make power``, seen to fail on an inverted output, a stopped run, a window past the dump and an undriven gate enable (run power-02)
     - passes: all three runs pass and are measured over their whole windows; 9.091, 0.365, 2.926 mW
   * - H5
     - Unlocked ``VERSION`` cases and generator let a broken read or w1c clear pass through a matching model edit; the power targets stood only in the plan; the pending row ``*`` lets a failing locked bench land as an open item.
     - serious
     - Every case file is locked, and the generator must write them unchanged (``make model-cases``). The power targets are limits of the project's power check and ``power_mw`` a goal of 1.3's configuration, not locked limits. The ``*`` row stays in the locked pending list, and every miss is listed in the README.
     - ``make lock``, ``make model-cases`` (CI), ``make power``, sign-off ``goals``
     - passes: lock, cases and goals pass; every miss listed in the README


Change review of release 1.4
============================

The plan of release 1.4, a 125 MHz speed grade of 1.3's function that must drop into the chip in place of 1.3, was reviewed against the requirements and the project as released at 1.3.
Rows J1 to J5 are its findings.
The first part of the release writes the 125 MHz case set and measures the timing baseline, the second fixes the testbench's clear trials (J5), and the third closes the layout at 125 MHz, so the status column gives the runs of all three, recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 18 12

   * - id
     - failing case
     - severity
     - fix or the reason for none
     - test or run
     - status
   * - J1
     - Sign-off runs the bench at the design description's period, so at 125 MHz it would run the locked cases, whose register crossings and reset steps the model computed for 8.51 ns against 25 ns, at 8.000 ns, and a case that holds only at that ratio fails the bench, the gate runs, the mutant draw and the power check.
     - serious
     - The case generator takes the clock pair and the full input rate, and writes the 125 MHz set from the same scenarios, with the workload at 8 beats in 125 cycles, the stall run at the absorbed 8,957 cycles and the model's access edge taken from the RTL's crossing (Specification, sections Output stall and Speed grades). Both sets are checked against the generator. The 125 MHz set becomes sign-off's runs once it is locked.
     - ``make model-cases`` (CI), ``make bench-125`` (CI), ``make signoff-function`` (CI), ``make signoff``, runs cases-01, bench-01 and signoff-11
     - passes: the 125 MHz set is sign-off's twelve runs with the constraints at 8.000 ns, and bench, gate runs, coverage, mutants and power pass on the 1.4 layout (SIGNOFF PASS, run signoff-11); the 117.5 MHz set passes all 12 on its gate runs at 8.51 ns (``make signoff-function-117``)
   * - J2
     - A ``cfg_clk`` cycle holds four ``clk`` edges only at 8.000 ns, so traces at 8.51 ns cannot show a request taken a cycle late in such a cycle, and at 8.000 ns only the bench, which does not check cycles, would judge.
     - serious
     - Reference port traces of release 1.3's function are committed for both sets, the 117.5 MHz set at 8.51 ns and the 125 MHz set at 8.000 ns, and the RTL and the routed netlist are compared with both cycle by cycle.
     - ``make traces`` (CI), ``make traces-gates`` (in ``make checks``), runs cases-01 and release-06
     - passes: 1.4's RTL and routed netlist equal to the references in all 24 runs
   * - J3
     - Limits of 3% over 1.3's idle and quarter-rate figures lie inside the spread between layouts, so meeting them would be chance.
     - serious
     - At 117.5 MHz idle and quarter rate are held to 1.3's targets (0.509 and 3.139 mW) and the workload to 9.364 mW, 0.224 mW over 1.3's target, which the handheld gives up for one layout serving both grades.
     - ``make power`` at both grades (in ``make checks``), ``make power-against-1.3`` of release 1.4 (commit c5df7e0), run power-04
     - passes: at 117.5 MHz 9.112, 0.350 and 2.918 mW, SRAM 4.055, 0.001 and 0.181 mW; at 125 MHz 9.711, 0.369 and 3.108 mW with both ratios, and sign-off's ``power_mw`` 8.159 mW
   * - J4
     - SRAM input hold is about 0.85 ns at slow against 0.34 ns at fast, so a driver upsized for setup or a later bank clock can leave hold met at fast and missed at slow.
     - serious
     - Hold is repaired at both corners, slow first on every SRAM input, keeping each repaired path's setup margin, and a bank's clock moves only with its input hold at slow and its read path checked. The baseline gives the hold at every SRAM input of 1.3 at both corners.
     - ``make baseline`` after ``make rebuild-release RELEASE=1.3`` (run timing-01), ``make timing-classes`` (run timing-02), sign-off ``slack``
     - passes: worst SRAM input hold +0.326 ns slow and +0.064 ns fast, every macro and pin group positive, no bank clock moved, setup +0.323 ns
   * - J5
     - The ``clips`` run's clear trials take a write slot at least 100 cycles ahead, at the phase of both clocks at which a write was calibrated, and drive their first clipped sample 300 cycles before that slot's write edge. The slot lies at most one repeat of both clocks' edges beyond the 100 cycles: 2,500 cycles at 8.51 ns, where the runs passed by where their slots fell, and 25 at 8.000 ns, where the first trial always starts late, so ``clips`` and with it sign-off's bench, gate runs, coverage and mutants fail at 125 MHz on either case set.
     - serious
     - Each clear trial takes its slot 400 cycles ahead at least (the 300-cycle lead and the bench's 100-cycle margin), so its first sample is at least 100 cycles ahead at any clock pair the bench accepts. Before a trial, calibration burst or arm step drives anything, the bench stops with the reason if its first beat is already due. Nothing else in the bench changed, and the bench was read for other places that rely on the clocks' repeat or on counts from 8.51 ns.
     - ``make bench``, ``make bench-125`` and ``make check-clear-lead-bad`` (CI), ``make signoff-function`` (the 125 MHz set from the third part), ``make signoff-function-117``, ``make traces`` and ``make traces-gates``, run bench-01
     - passes: all 12 runs of both sets on the RTL, both netlists from every start, coverage and mutants as in 1.3, the 117.5 MHz set also at 8.000 ns; the copy with the old lead stops at once. The testbench is locked again with this change


Change review of release 1.4c
=============================

The plan of release 1.4c, release 1.4's RTL laid out anew in a compact L around the same notch, was reviewed against the requirements and the project as released at 1.4.
Rows K1 to K5 are its findings, and the status column gives the runs of the 1.4c layout, recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 18 12

   * - id
     - failing case
     - severity
     - fix or the reason for none
     - test or run
     - status
   * - K1
     - Only the box area was bounded, so very different L shapes pass: 1,765.44 x 1,194.48 um (65.3%) and 1,853.28 x 1,141.56 um (65.0%) differ by 88 um in the west leg and 53 um in the south leg, and 1,853.28 x 1,156.68 um (63.8%) passes the 2,150,000 um2 bound while missing the target. The chip cannot place its neighbours against an outline that moves.
     - serious
     - The outline is fixed once, from the arrangement that the Floorplan chose after judging three at placement and global route: a west leg of 861.60 um and a south leg of 521.64 um (box 1,853.28 x 1,141.56 um, 65.2%). Both legs stand in ``flow/floorplan.tcl``, in the sign-off configuration as the die area (minimum and maximum) and in the placement check with the notch's size and place and the utilization of at least 65%, and the integration notes give them.
     - ``make check-place`` (CI), ``make check-place-1.4-bad`` on 1.4's build, sign-off ``goals``, run place-04
     - passes: 65.2% in the frozen L; the check fails on 1.4's outline on both legs, the box and the utilization (52.9%)
   * - K2
     - "Other pins move with their edges" cannot be met: 1.4's 101 south-edge pins fill the 405 um between ``u_ob`` and ``u_pp0``, and with a west leg of 773.76 um keeping each pin's x from either end puts 29 pins in front of ``u_pp0`` or 85 in front of ``u_ob``. The rule could then be checked only for edge and order.
     - serious
     - Each stretch has an anchor and a pitch in the Floorplan (south edge from 828.48 um at 1.44 um, west edge from 190.26 um at 0.84 um), the input stream pins keep 1.4's offset from the inner corner, and every pin is checked against them with 1.4's order, layer and shape, on the placed design and on the abstract. The integration notes list every pin's coordinates and both clock pins' moves.
     - ``make check-pins`` and ``make check-pins-bad`` (CI), ``make check-release-lef`` and ``-bad`` (in ``make checks``), ``make pin-table``
     - passes: all 172 pins at their places; a pin moved by 0.2 um and two pins swapped are rejected
   * - K3
     - The pooled mean arrival over all port registers can stay within 25 ps while the ``s_axis`` registers move 60 ps (in 1.3, 34 ``s_axis`` registers average 1.7175 ns and 46 ``m_axis`` registers 1.7616 ns at slow), and ``s_axis`` is the only interface that the unchanged downconverter sees.
     - serious
     - The clock arrival files name each port register's interface, the clock tree stage aims ``clk`` at 1.4's mean over the ``s_axis`` registers, and the check holds their mean within 25 ps of 1.4's and their earliest and latest within 50 ps at slow and fast. The other interfaces' arrivals and each clock's insertion delay are reported beside 1.4's (``releases/1.4``).
     - ``make check-clock-arrival`` and ``-bad`` (in ``make checks``), ``make clock-insertion-delta``, run timing-03
     - passes: ``s_axis`` mean +6.0 ps at slow and +2.4 ps at fast, earliest and latest within 24.2 ps; both bad references rejected
   * - K4
     - The plan said that ``VERSION`` names the function's release, but 1.3 and 1.4 each kept the function at the ports and still changed it, and the Interface defines bits 7:0 as the minor release.
     - serious
     - ``VERSION`` is defined as the release of the RTL; the README's release table maps 1.4c to RTL 1.4, and the Interface and the integration notes say that the register cannot tell 1.4 from 1.4c.
     - the Interface, section Registers; the integration notes, sections Pins and Changes from release 1.4; the README, section Releases
     - done: documents only, the RTL is 1.4's
   * - K5
     - The spares' 140 um reach came from a 0.5 ns budget (a NOR2 driving 140 um takes 0.497 ns) set at a little over half of 1.0's 0.856 ns slack; 1.4's worst slack at 8.000 ns is 0.323 ns, and a denser layout adds none, so a metal ECO through a spare at full reach can fail timing.
     - serious
     - The Floorplan derives the budget again from the setup slack at 8.000 ns of the paths launched or captured by the register map's registers, where the metal changes of 1.1 and 1.2 landed, with 1.0's share of 0.5 / 0.856. Their worst slack of 3.298 ns allows far more than 140 um, so the reach stays at the ceiling, and a check holds the reach to that budget. The engine's sequencer (0.283 ns, 28 um) and the input stream's first stages (0.469 ns, 64 um) could not take a spare at full reach, which the Floorplan states.
     - ``make spare-budget``, ``make spare-reach``, ``make spare-sites`` (in ``make checks``), run timing-03
     - passes: reach 140 um, farthest row point 135.7 um; the register map's cluster serves 32 of 32 bits; the budget check fails at a reach of 150 um
