# Cortez-RBW

Cortez-RBW is the chirp-matched resolution-bandwidth filter of a swept-analyzer IF ASIC, in IHP SG13G2, with `clk` at 125 MHz or 117.5 MHz by speed grade.
It takes the decimated IQ stream of the downconverter, removes the sweep's quadratic phase, convolves each 512-sample overlap-save block with a programmable 512-point kernel spectrum in a radix-2 FFT engine, and returns 384 filtered samples a block to the trace detector.
The block holds about 20,000 standard cells and eight SRAM macros in an L-shaped outline whose notch is left to the downconverter, with full scan and two-level clock gating.

This is release 1.4c, a derivative of release 1.4 in a compact L for a chip that keeps the same downconverter in the same place but gives the block less area.
The RTL, model, testbench and both case sets are 1.4's, so the function is 1.4's at the ports, cycle for cycle, and `VERSION` reads 0x00000104; only the layout and its views are new.
The box shrinks from 1,983.36 x 1,239.84 um to 1,853.28 x 1,141.56 um around the same 991.68 x 619.92 um notch, with a west leg of 861.60 um and a south leg of 521.64 um, and the cells and macros fill 65.2% of the L core at the start of placement.
The layout closes `clk` at 8.000 ns and meets 8.51 ns, so it serves both speed grades as 1.4 does, and the `s_axis` registers see 1.4's clock arrival within 6 ps, so the downconverter's timing stands.

<img src="doc/layout.png" alt="Routed layout of release 1.4c" width="480">

## Releases

| release | RTL | commit | runs | rebuilt by |
|---|---|---|---|---|
| 1.0 | 1.0 | 32697fa | signoff-07, release-02 | `make rebuild-release RELEASE=1.0`; sign-off: `make signoff` on a checkout of 32697fa, then `signoff run signoff/rbw_filter.toml --release` |
| 1.1 | 1.1 | 06c1e90 | signoff-08, release-03 | `make rebuild-release RELEASE=1.1`; sign-off: `make signoff` on a checkout of 06c1e90, then `signoff run signoff/rbw_filter_saturation.toml --release` |
| 1.2 | 1.2 | 7ce5c7c | signoff-09, release-04 | `make rebuild-release RELEASE=1.2`; sign-off: `make signoff` on a checkout of 7ce5c7c, then `signoff run signoff/rbw_filter_version.toml --release` |
| 1.3 | 1.3 | 8d1b2cc | signoff-10, release-05 | `make rebuild-release RELEASE=1.3`; sign-off: `make signoff` on a checkout of 8d1b2cc, then `signoff run signoff/rbw_filter.toml --release` |
| 1.4 | 1.4 | c5df7e0 | signoff-12, release-06 | `make rebuild-release RELEASE=1.4`; sign-off: `make signoff` on a checkout of c5df7e0, then `signoff run signoff/rbw_filter.toml --release` |
| 1.4c | 1.4 | 297de7e | signoff-14, release-07 | `make rebuild-release RELEASE=1.4c`; sign-off: `make signoff` on a checkout of 297de7e, then `signoff run signoff/rbw_filter.toml --release` |

The RTL column is the release of the RTL, which `VERSION` reads (Interface, section Registers): 1.4c is 1.4's RTL in a new layout, so the register cannot tell the two apart.
`make rebuild-release RELEASE=1.x` extracts the release commit from this repository's history into `build/rebuild/1.x`, beside a copy of the locked limits alone, builds that release's GDS with the commit's own rules, and compares it with the per-layer digests in `releases/`, which were taken from clean builds of each release commit.
It needs the history and fails plainly in a shallow clone, and it runs outside CI.
Release 1.4 was rebuilt equal to its digests on all 37 entries for 1.4c's references (`releases/1.4`), and releases 1.0 to 1.3 in run rebuild-03.
Releases 1.0 to 1.2 kept the 1.0 sources and applied later changes as patches; from 1.3 the sources are the current release.

## Targets and results

The 1.4c figures come from the layout of commit 46d0fb3, which the release commit 297de7e builds byte for byte: its sign-off (run signoff-13, recorded in `runs/signoff.csv`), the timing by class and clock arrival (run timing-03) and power at both grades (run power-05). The arrangement of the compact L was chosen in run place-04. The 1.4 column repeats 1.4's release run (release-06) and run timing-02. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and maximum RC, and at the fast corner with minimum RC.

| target | limit | 1.4 | 1.4c |
|---|---|---|---|
| outline | notch 991.68 x 619.92 um at the northeast corner; 1.4c: box at most 2,150,000 um2, frozen, at least 65% at the start of placement | 1,983.36 x 1,239.84 um, legs 991.68 and 619.92 um, 52.9% | 1,853.28 x 1,141.56 um, legs 861.60 and 521.64 um, 65.2% (place-04) |
| die area | at most 2,490,000 um2 (locked); 1.4c: 2,115,630 um2 held by the goals | 2,459,049 um2 | 2,115,630 um2 |
| main clock `clk` at 125 MHz | 8.000 ns (goal on sign-off's `period_clk_ns`; the locked bar is 8.51 ns), setup uncertainty 0.26 ns | setup +0.323 ns slow, +2.366 ns fast, TNS 0 | setup +0.283 ns slow, +2.342 ns fast, TNS 0 |
| main clock `clk` at 117.5 MHz | 8.51 ns | setup +0.832 ns slow, +2.876 ns fast | setup +0.793 ns slow, +2.853 ns fast (timing-03) |
| scan shift | 25 MHz on both clocks | setup +14.703 ns slow, +18.068 ns fast | setup +14.952 ns slow, +18.060 ns fast (sign-off's figure, which counts the recovery of `rst_n`); setup checks alone +15.299 and +18.268 ns |
| hold, both modes | met at slow and fast, uncertainty 50 ps | +0.294 ns slow, +0.063 ns fast | +0.266 ns slow, +0.075 ns fast |
| hold at the SRAM inputs | met at both corners, every macro and pin group | +0.326 ns slow, +0.064 ns fast | +0.316 ns slow, +0.075 ns fast (timing-03) |
| port budgets | 3.4 ns in, 4.25 ns to and from the detector, 11 ns on the register port, in ns at both grades | met | met (sign-off `sdc`, `slack`) |
| block latency `block_cycles` | exactly 5,632 cycles (goal), at most 6,000 | 5,632 | 5,632 |
| port behaviour | every port, every cycle as 1.4's references in all twelve runs of both sets | RTL and routed netlist equal in all 24 runs | routed netlist equal in all 24 runs (RTL unchanged) |
| workload power, 117.5 MHz | at most 9.364 mW | 9.112 mW | 9.196 mW (power-05) |
| idle power, 117.5 MHz | at most 0.509 mW, and 15% of the workload | 0.350 mW, 3.8% | 0.341 mW, 3.7% |
| quarter-rate power, 117.5 MHz | at most 3.139 mW, and 40% of the workload | 2.918 mW, 32.0% | 2.946 mW, 32.0% |
| SRAM power, 117.5 MHz (workload, idle, quarter) | at most 4.075, 0.001, 0.186 mW | 4.055, 0.001, 0.181 mW | 4.055, 0.001, 0.181 mW |
| power at 125 MHz (workload, idle, quarter) | reported, 15% and 40% of the workload | 9.711, 0.369 (3.8%), 3.108 mW (32.0%); SRAM 4.340, 0.001, 0.193 mW | 9.802, 0.360 (3.7%), 3.139 mW (32.0%); SRAM 4.339, 0.001, 0.193 mW |
| sign-off `power_mw` | at most 8.64 mW at 125 MHz (goal) | 8.159 mW | 8.203 mW |
| flops behind clock gates | at least 90% | 2,970 of 2,984, 99.5% | 2,970 of 2,984, 99.5%, 75 spare flops apart |
| pins | 1.4's edges, order, layers and shapes; input stream at 1.4's offset from the inner corner; the others at the Floorplan's anchor and pitch | 1.2's places | all 172 as planned (`make check-pins`), input stream moved by (-130.08, -98.28) um |
| `s_axis` clock arrival | mean within 25 ps of 1.4's at slow and fast, earliest and latest within 50 ps | 1.7376 / 0.7252 ns | 1.7436 / 0.7276 ns (+6.0 / +2.4 ps), earliest and latest within 24.2 ps |
| other port registers' arrival | reported beside 1.4's | `m_axis` 1.7455 / 0.7275 ns, register port 0.7683 / 0.3325 ns | `m_axis` 1.6446 / 0.6728 ns, register port 0.7734 / 0.3300 ns |
| insertion delay | reported | `clk` 1.451 to 1.807 / 0.610 to 0.754 ns, `cfg_clk` 0.728 to 0.803 / 0.308 to 0.347 ns | `clk` 1.453 to 1.791 / 0.604 to 0.737 ns, `cfg_clk` 0.738 to 0.795 / 0.307 to 0.340 ns |
| cells | at most 40,000, the locked ceiling | 28,237 placed, 20,029 logic cells | 28,243 placed, 20,029 logic cells, 424,141 um2 |
| static IR drop | 3% per rail, judged at 125 MHz | 0.021% | 0.028% (VSS), 0.026% (VDD) |
| top layer | TopMetal1, nothing on TopMetal2 | met | met (sign-off `routing`, own TopMetal2 check) |
| DRC (main and extra rules), LVS, antennas, router | clean | 0, 0, 0, 0 | 0, 0, 0, 0 |
| scan | full scan | 8 chains, 2,984 flops | 8 chains, 2,984 flops, each shifted in simulation |
| spare cells | every row point within the reach of a spare of each kind; 1.4c: reach derived from the register map's slack, at most 140 um | 85 clusters, 1,020 cells, farthest point 137.0 um | reach 140 um (budget 1.927 ns); 75 clusters, 900 cells, farthest point 135.7 um |
| spare cluster at the register map | a cluster within the reach of a bit's read select and the decoder | 32 of 32 bits | 32 of 32 bits |
| timing views against flat timing | within 10 ps, view at most 5 ps optimistic | 1.3 ps, at most 0.0 ps optimistic | 1.8 ps, at most 0.0 ps optimistic |
| Liberty arcs against 1.4 at the same RC | reported | | all 346 moved; largest +722 ps (`clk` to `scan_out[1]`, slow) |

Power is standard-cell power with the clock trees, on the routed database at the typical corner, with the activity of the testbench runs on the routed netlist over their whole traffic windows, each grade with its own case set and `clk` period; the check fails on a run that does not pass, is cut or runs at the wrong period. The SRAM figures rest on the memories' typical model and are estimates. Sign-off's own `power_mw` averages the whole 125 MHz workload run and counts the SRAMs with the cells.

## Status

Release 1.4c is signed off at 297de7e: the release run gives SIGNOFF PASS, the release bars pass with nothing pending, and the project's own checks and CI pass (run records [place-04](runs/place-04.rst), [timing-03](runs/timing-03.rst), [power-05](runs/power-05.rst) and [release-07](runs/release-07.rst)).
The head is release 1.4c with no mask change, so it carries no new release number. Since 297de7e it changes only the documents, the flow's switches of the arrangement study, two make rules of the floorplan judging targets, the project's report and check targets, and the further bench run `lossflush` with its cases, its fault check and its place in sign-off's coverage and mutants. A clean build at 92698d2 gave a GDS equal to `releases/1.4c.digests` on all 37 entries and views equal to the release run's but for the SPEF date line, and `make signoff` there gave SIGNOFF PASS with every project check passing, while CI passed with 18 of 18 steps in 13.4 minutes (run [figures-01](runs/figures-01.rst)); at 7103fae the GDS equals the digests, `make signoff` passes and CI passes with 19 of 19 steps (run [bench-02](runs/bench-02.rst)), the views not compared.

- Closed at the head since 25c3574: a flush that meets a lost block, the one case that shows whether the block writer's flush clears the loss, is tested by the further run `lossflush`, with cases of its own for both sets (`tests/extra`, `tests/extra/125mhz`) from the same generator; the twelve locked runs and their cases are unchanged, and so are the RTL and the layout. Removing the clearing of the lost flag on a flush (`rtl/block_writer.sv`, line 161) passed every CI step before; now the run fails on an output beat in both sets, which `make check-lossflush-fault` requires in CI. The run passes on the RTL in both sets, and sign-off's coverage and mutants count it as a further bench in `make signoff-function` and `make signoff-function-117`. At 7103fae `make signoff` gives SIGNOFF PASS with every project check passing, the GDS equals `releases/1.4c.digests` on all 37 entries, and CI passes with 19 of 19 steps in about 15 minutes (run [bench-02](runs/bench-02.rst)).
- Closed at the head since f3288a1, in the documents alone: the register access lands on the third `clk` edge after the request level rises (Specification, section Speed grades); a skipped overlap write passes the loss mark on only when its block closes full, and when `OVERRUN` is set (section Overrun and loss, and the Interface's `STATUS` table); what the idle timeout counts, and writes of `IDLE_TIMEOUT` during a gap (section Flush); `reg_rdata` after a read whose acknowledge a configuration reset cuts (Interface, section Register port); the sample buffer's release by the edges seen at the ports (section Block schedule); the all-`0x00007FFF` kernel's rounding and clipping (section Transform); which input bursts lose nothing (Interface, section Input stream). The RTL, reference model, testbench, cases, constraints and layout are unchanged.
- Closed at the head: the Floorplan and the Integration notes describe the 1.4c layout in their main sections, each figure a derivation or a measurement naming its run, with what a chip that held 1.4 must change in a section of its own and the earlier releases after the reference as history; the flow builds arrangement B and its outline alone; `make layout-figures` measures the clock trees, the cells by role at each stage and the global routes' overflow and demand; `make check-doc-refs` (CI) holds every make target, file and build result that the README and the documents give to the head, or to the release commit that its section names, and `make check-doc-refs-history` checks the latter at those commits.
- Found while reading the documents against their runs, and mended: the README's 1.4c shift-mode setup was the setup checks alone (+15.299 ns) beside 1.4's sign-off figure, which counts recovery (1.4c: +14.952 ns); the cell area of runs signoff-13, signoff-14 and release-07 is 424,141 um2, not 424,140; the widest west leg that 65% allows in arrangement B is 865.92 um, not 866.40 um, at which utilization is 64.9993% (Floorplan, section Outline); `make congestion-map` and `make stage-picture` waited on a DEF that no rule makes; the design review's rows J3 and J4 named a target of release 1.4's commit and one that needs the 1.3 rebuild; the Floorplan's clock tree table, skew and slew, hold-buffer counts, overflow places, wire length, IR drop and spare grid, the Integration notes' box, insertion delay, skew, chain lengths, decap, IR drop and power were release 1.0's; the ends-fed IR analysis is from run signoff-02, not signoff-07; release 1.4's slow-view minimum period is 7.679 ns (7.6785), not 7.678.
- The release: `make signoff` from a clean checkout of 297de7e with SIGNOFF PASS (its routed DEF byte for byte that of the working build), the release bars with SIGNOFF PASS, CI with 16 of 16 steps in 14.8 minutes, 1.4c's per-layer digests from a clean build of 297de7e, and release 1.4 rebuilt equal to its digests.
- Closed in 1.4c: release 1.4's references from a clean build of c5df7e0 (abstract, views at sign-off's RC corners, clock arrival by interface and insertion delay, in `releases/1.4`); the outline derived from the cell and macro areas, three arrangements judged at placement and global route and the chosen one frozen in the flow, the goals and the placement check, which fails on 1.4's outline; pins by 1.4's order at the Floorplan's anchors and pitches, checked on the placed design and the abstract; the layout closed at 8.000 ns and met at 8.51 ns with no RTL change; the `s_axis` clock arrival held to 1.4's; the spare reach derived again from the register map's slack; power at both grades within 1.4's limits, with the breakdown against 1.4's; the views, the Liberty arcs against 1.4's and the integration notes with every pin's coordinates. Rows K1 to K5 of the change review are in [doc/design_review.rst](doc/design_review.rst).

Closed in earlier releases: 1.0's RTL, model, testbench, constraints, flow and sign-off; 1.1's clip status bits, spare cells and RC-corner views; 1.2's `VERSION` register as a metal-only ECO; 1.3's power recovery, the fold of 1.1 and 1.2 into the sources and the drop-in against 1.2; 1.4's 125 MHz grade. Their records are in runs/ and in their release commits.

Open or not checked:

- The worst path is still the sequencer's `source_b` into a partial product, at +0.283 ns, 38 ps closer than in 1.4; the baseline's candidates for it (copies of `source_b` and `b_bank_2`) were not applied, since no path fails.
- A metal change on the engine's sequencing or on the input stream's first stages could not take a spare at the full reach of 140 um: their own setup slack at 8.000 ns allows 28 and 64 um (Floorplan, section Spare cells). The reach is derived from the register map's paths, where the changes of 1.1 and 1.2 landed.
- Arrangements A and C were judged without their spare grids, which could not be placed in them, and C was run on an uncommitted tree (run place-04). Each arrangement was built once, so differences of about 0.1 ns at global route are not put down to the arrangement.
- At 117.5 MHz the workload is 0.085 mW over 1.4's (9.196 against 9.112 mW), all of it in the power of the wires and pins that the cells drive, within the 0.06 to 0.1 mW that layouts differing only in placement spread; 0.168 mW of the handheld's limit is left.
- The `m_axis` registers' clock arrival is 101 ps earlier than 1.4's at slow and 55 ps at fast, since they sit near the tree's root; only `s_axis` is held to 1.4's, and the chip times the detector stream again at its moved pins.
- Every pin but the input stream moved, every Liberty arc moved (up to +722 ps on the scan outputs) and every mask changed, so the chip must take the new abstract, views and masks and time the block again ([doc/integration.rst](doc/integration.rst)). The timing views written at 8.51 ns equal those at 8.000 ns but for one table value each in the slow and fast views, 0.01 ps apart.
- Outside both grades the testbench keeps weaknesses that the clear-trial fix left alone: its power-on and test-mode reset pulses, its calibration burst and its phase bookkeeping hold only for `clk` periods of about 5.05 to 10.2 ns away from a few exact edge coincidences, and it can meet a repeat of both clocks' edges of at most 3,125 cycles, not the 5,000 it accepts (run bench-01).
- Power figures come from zero-delay gate runs, so glitches are not counted. The SRAM figures rest on the memories' typical model, which counts a single-port write as a read and a write. The check's limits on nets that stay unknown are fitted to 1.2 plus half a point ([runs/power-02.rst](runs/power-02.rst)). The power breakdown was run at 117.5 MHz only.
- The further run `lossflush` is not one of sign-off's twelve bench runs, so it is not in the gate runs or in a release's coverage and mutants, and it has no port trace reference; it was not run on the routed netlist. Only the one fault of the block writer named above was tried against it; other one-line faults of the flush and loss logic were not searched. `make check-lossflush-fault` names the fault by its line number and text, and fails plainly if the line moves.
- The port traces are sampled once a cycle of each clock, `scan_out` is not compared on the netlist (it carries the last flop of each chain there), and input words between beats are compared by a digest of each gap.
- The rebuild of an earlier release needs the repository's history and runs outside CI, and the placement check on 1.4's outline needs 1.4's build.
- The chip's fill must be generated again over the whole block, since every mask changes; the block's own fill and density are not checked. The SRAM macros are checked only at their boundary.
- Two of the 30 drawn mutants survive, as in 1.0: `u_fft_engine.u_sequencer.block_tag` and `u_dechirp.partial_valid`, both never reset and loaded before their only use.
- One coverage gap remains: a kernel access abandoned after a configuration reset (`reg_file.sv`, two lines).
- The timing-view check does not compare minimum period, pulse width, pin capacitances or removal arcs, and the typical view and the `shift` mode have no comparison. The views hold no period, so the check cannot tell at which period they were written. The abstract check reads the DEF, not the GDS.
- The reference model times the idle timeout from the last beat whatever `IDLE_TIMEOUT` held during the gap, while the RTL's count stands still while it is 0 (Specification, section Flush), so where N is 0 for part of a gap and then set, the model makes the idle flush pending earlier than the RTL. No case writes `IDLE_TIMEOUT` during a gap after 0, so no bench run meets the difference; it was found by reading the model, not by a run.
- From 1.1: "a block later lost to an overrun" cannot occur here and is not tested, and a w1c write meeting a `SATURATED` set is not tested at an exact edge.
- Figures of earlier releases that no run record gives were taken out of the documents and not measured again: 1.0's clock tree table and hold-buffer counts, its reserve trials and overflow places, and its via count (Floorplan, section Release 1.0); 1.3's 0.2 ns recovery margin's shortfall and leaf slew (Floorplan, section Release 1.3); the `clk` pin's load in 1.0's views (Integration notes). The 1.1 spare grid's pitch, area, farthest point and decap split stand as written in 1.1's release and were not checked again.
- Sign-off's help names `clock_skew_ns`, `port_skew_ns` and `clock_slew_ps` without defining them; the documents give what each measures as read from sign-off's own timing of the layout (Floorplan, section Clock trees; Integration notes, section Clocks).
- The documents' reference check reads inline literals, code blocks, table cells, links and includes, not prose, and checks that a target exists, not what the text says it does. A made-up reference in a section that names a release commit passes the CI part and is caught only by `make check-doc-refs-history`, which needs the history. Targets whose dry run would call make again are looked up in make's database rather than dry-run.
- The Floorplan's count of clock tree levels (7 to 12 on `clk`, buffers and gates, run figures-01) and run place-04's count of 11 levels for the same tree count differently; neither is judged.

## Building and testing

The project needs the installed `signoff` command (the sign-off), the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), OpenROAD, KLayout, ngspice for the decap deck, Verilator, Python 3 with NumPy, and the IHP SG13G2 PDK under `$PDK_ROOT`.
`build/` holds every result and is never committed.

| command | what it does |
|---|---|
| `make ci` | the test command: the lock, bench, coverage and mutants of the 125 MHz set through sign-off, every bench run of both case sets and the port traces of the RTL at both clocks in the simulator, the `lossflush` run's failure with the block writer's flush leaving the loss set, the stop of the clear trials with too short a lead, the model checks with both case sets, the flow through placement with its floorplan, scan and pin plan checks and the pin check's rejection of a moved and a swapped pin, equivalence of the placed netlist and the early sign-off, and the documents' references |
| `make bench`, `make bench-125`, `make traces` | every bench run in the project's simulator, of the 117.5 MHz set at 8.51 ns or the 125 MHz set at 8.000 ns, the further run `lossflush` included; the port traces of the RTL against the references of both sets |
| `make signoff-function-117` | sign-off's bench, coverage, mutants and gate runs on the 117.5 MHz set at 8.51 ns (`GRADE_WITHOUT=run` leaves a run out, for figures only) |
| `make traces-reference-125 REFERENCE_RUNS=clips` | writes the named runs' port trace references again from the RTL; the other runs keep theirs |
| `make baseline` | release 1.3's routed layout timed at 8.000 ns, by class, after `make rebuild-release RELEASE=1.3` |
| `make timing-classes` | the routed layout timed by class at 8.000 and 8.51 ns at sign-off's RC corners, with the hold at every SRAM input |
| `make timing-classes-global`, `make congestion-map`, `make stage-picture` | a floorplan judged at global route: timing by class on the global routes' parasitics, routing demand by layer and region with a picture per layer, and a picture of the cells |
| `make place`, `make gds`, `make views` | synthesis to legal placement; clock tree, routing with the clock arrival passes and the merged GDS; the hand-off views at sign-off's RC corners |
| `make signoff` | everything from a clean checkout: the layout, its views, the whole sign-off and the project's own checks |
| `make checks` | the project's own checks: scan shift, four-state reset, gated-flop share, TopMetal2, spare reach, budget and sites, power, port traces of the routed netlist at both clocks, view timing and its nominal-RC rejection, abstract, Liberty against 1.4, the abstract's outline and pin plan, clock arrival against 1.4, the trace comparison's rejection of a wrong listed miss |
| `make check-place`, `make check-pins` | the placed design against the frozen outline, macros, keep-outs, scan and layers; every pin against the Floorplan's anchors and pitches and 1.4's order (`make check-place-1.4-bad` shows the first failing on 1.4's build) |
| `make layout-figures` | the clock trees at slow and fast, the cells by role at each stage from legal placement, decap, and the global routes' overflow and demand by layer, for the Floorplan and the integration notes |
| `make check-doc-refs`, `make check-doc-refs-history` | every make target, file and build result that the README and the documents give, at the head (CI, with `make check-doc-refs-bad` showing it reject made-up ones) and at the release commits that sections name (needs the history) |
| `make pin-table`, `make clock-insertion-delta` | every pin's coordinates beside 1.4's for the integration notes; each clock's insertion delay beside 1.4's |
| `make power`, `make power-breakdown`, `make power-against-1.4` | the three power figures of each grade with their limits; the breakdown by unit, group, component, clock network, gate, register and memory access at 117.5 MHz; both beside 1.4's breakdown (`make power-breakdown-1.4` first) |
| `make rebuild-release RELEASE=1.4` | an earlier release rebuilt from its commit and compared with its digests |
| `make model-rtl` | the reference model against the RTL at `COEF_WIDTH` 14, 16 and 18 |

The release bars are checked by `signoff run signoff/rbw_filter.toml --release` after `make signoff`.
The constraints set no slew limit on clock paths, so no clock-slew script of the project's own is needed; sign-off holds the clock pins to 150 ps at the typical corner.

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `rbw_filter` |
| `tb/` | the locked testbench and cell models |
| `model/` | bit-exact reference model, vector generator, floating-point and RTL comparisons |
| `tests/` | the locked cases and the 125 MHz set written by `model/gen_cases.py`, the port trace references of both sets and the test rules |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | layout stages from floorplan to detailed routing, spare cells, clock arrival, the views, and the ECO stages kept as the method of the next metal change |
| `scripts/` | the project's own checks, power, clock arrival, GDS stream, abstract, digests, ECO patch and routing steps, decap deck and picture |
| `tools/` | everything that names the team's tools, with their versions |
| `releases/` | per-layer digests of the released layouts, 1.2's abstract, views and clock arrivals, 1.3's views and clock arrivals, 1.4's abstract, views, clock arrival by interface and insertion delay, and the rebuild rules |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, floorplan, integration notes, design review |
| `runs/` | run table, sign-off figures and run records |
