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

| release | commit | runs | rebuilt by |
|---|---|---|---|
| 1.0 | 32697fa | signoff-07, release-02 | `make rebuild-release RELEASE=1.0`; sign-off: `make signoff` on a checkout of 32697fa, then `signoff run signoff/rbw_filter.toml --release` |
| 1.1 | 06c1e90 | signoff-08, release-03 | `make rebuild-release RELEASE=1.1`; sign-off: `make signoff` on a checkout of 06c1e90, then `signoff run signoff/rbw_filter_saturation.toml --release` |
| 1.2 | 7ce5c7c | signoff-09, release-04 | `make rebuild-release RELEASE=1.2`; sign-off: `make signoff` on a checkout of 7ce5c7c, then `signoff run signoff/rbw_filter_version.toml --release` |
| 1.3 | 8d1b2cc | signoff-10, release-05 | `make rebuild-release RELEASE=1.3`; sign-off: `make signoff` on a checkout of 8d1b2cc, then `signoff run signoff/rbw_filter.toml --release` |
| 1.4 | c5df7e0 | signoff-12, release-06 | `make rebuild-release RELEASE=1.4`; sign-off: `make signoff` on a checkout of c5df7e0, then `signoff run signoff/rbw_filter.toml --release` |

`make rebuild-release RELEASE=1.x` extracts the release commit from this repository's history into `build/rebuild/1.x`, beside a copy of the locked limits alone, builds that release's GDS with the commit's own rules, and compares it with the per-layer digests in `releases/`, which were taken from clean builds of each release commit.
It needs the history and fails plainly in a shallow clone, and it runs outside CI.
Release 1.4's digests come from a clean build of c5df7e0, which its release run's build equals on all 37 entries, and in the same run releases 1.0 to 1.3 were rebuilt equal to their digests (run rebuild-03).
Releases 1.0 to 1.2 kept the 1.0 sources and applied later changes as patches; from 1.3 the sources are the current release.

## Targets and results

The 1.4 figures come from the release run of 1.4 at commit c5df7e0 ([runs/release-06.rst](runs/release-06.rst)): `make signoff` on a clean checkout (run signoff-12), then the configuration's release bars. Its routed DEF is byte for byte that of runs signoff-11, timing-02 and power-04, which give the figures by class and the power breakdown. The 1.3 column repeats 1.3's release run (release-05) and, at 8.000 ns, run timing-01. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and maximum RC, and at the fast corner with minimum RC.

| target | limit | 1.3 | 1.4 |
|---|---|---|---|
| main clock `clk` at 125 MHz | 8.000 ns (goal on sign-off's `period_clk_ns`; the locked bar is 8.51 ns), setup uncertainty 0.26 ns | setup -0.285 ns slow at 25 endpoints, +2.233 ns fast (timing-01) | setup +0.323 ns slow, +2.366 ns fast, TNS 0 |
| main clock `clk` at 117.5 MHz | 8.51 ns | setup +0.226 ns slow, +2.743 ns fast | setup +0.832 ns slow, +2.876 ns fast (timing-02) |
| scan shift | 25 MHz on both clocks | setup +15.037 ns slow, +18.213 ns fast | setup +14.703 ns slow, +18.068 ns fast |
| hold, both modes | met at slow and fast, uncertainty 50 ps | +0.287 ns slow, +0.063 ns fast | +0.294 ns slow, +0.063 ns fast |
| hold at the SRAM inputs | met at both corners, every macro and pin group | +0.341 ns slow, +0.064 ns fast (timing-01) | +0.326 ns slow, +0.064 ns fast (timing-02) |
| port budgets | 3.4 ns in, 4.25 ns to and from the detector, 11 ns on the register port, in ns at both grades | met | met (sign-off `sdc`, `slack`) |
| block latency `block_cycles` | exactly 5,632 cycles (goal), at most 6,000 | 5,632 | 5,632 |
| port behaviour | every port, every cycle as 1.3 in all twelve runs of both sets | | RTL and routed netlist equal in all 24 runs |
| workload power, 117.5 MHz | at most 9.364 mW | 9.091 mW | 9.112 mW |
| idle power, 117.5 MHz | at most 0.509 mW, and 15% of the workload | 0.365 mW, 4.0% | 0.350 mW, 3.8% |
| quarter-rate power, 117.5 MHz | at most 3.139 mW, and 40% of the workload | 2.926 mW, 32.2% | 2.918 mW, 32.0% |
| SRAM power, 117.5 MHz (workload, idle, quarter) | estimates no higher than 1.3's | 4.075, 0.001, 0.186 mW | 4.055, 0.001, 0.181 mW |
| power at 125 MHz (workload, idle, quarter) | reported, 15% and 40% of the workload | | 9.711, 0.369 (3.8%), 3.108 mW (32.0%); SRAM 4.340, 0.001, 0.193 mW |
| sign-off `power_mw` | at most 8.64 mW at 125 MHz (goal) | 7.885 mW at 117.5 MHz | 8.159 mW |
| flops behind clock gates | at least 90% | 2,970 of 2,984, 99.5% | 2,970 of 2,984, 99.5%, 85 spare flops apart |
| outline, pins, pin order | 1.3's, which are 1.2's | | equal; abstract equal to 1.2's but for 710 antenna lines |
| clock arrival at the port registers | mean within 25 ps of 1.3's at slow and fast | `clk` 1.743 / 0.717 ns, `cfg_clk` 0.765 / 0.320 ns | `clk` 1.742 / 0.727 ns (-0.7 / +9.6 ps), `cfg_clk` 0.768 / 0.333 ns (+3.0 / +13.0 ps) |
| insertion delay of `clk` | reported | 1.487 to 1.792 ns slow, 0.622 to 0.739 ns fast | 1.451 to 1.807 ns slow, 0.610 to 0.754 ns fast |
| die area | at most 2,490,000 um2, 1.3's outline | 2,459,049 um2 | 2,459,049 um2 (goal met) |
| cells | at most 40,000, the locked ceiling | 28,137 placed, 19,881 logic cells | 28,237 placed, 20,029 logic cells |
| static IR drop | 3% per rail, judged at 125 MHz | 0.025% | 0.021% |
| top layer | TopMetal1, nothing on TopMetal2 | met | met (sign-off `routing`, own TopMetal2 check) |
| DRC (main and extra rules), LVS, antennas, router | clean | 0, 0, 0, 0 | 0, 0, 0, 0 |
| scan | full scan | 8 chains, 2,984 flops | 8 chains, 2,984 flops, each shifted in simulation |
| spare cells | every row point within 140 um of a spare of each kind | 94 clusters, 1,128 cells, farthest point 137.0 um | 85 clusters, 1,020 cells, farthest point 137.0 um |
| spare cluster at the register map | a cluster within 140 um of a bit's read select and the decoder | 32 of 32 bits, the farthest at 139.7 um | 32 of 32 bits, the farthest at 105.9 um |
| timing views against flat timing | within 10 ps, view at most 5 ps optimistic | 1.3 ps, at most 0.1 ps optimistic | 1.3 ps, at most 0.0 ps optimistic |
| Liberty arcs against 1.3 at the same RC | reported | | all 346 moved; largest -907 ps (`scan_en` setup on `cfg_clk`, slow), -607 ps (`clk` minimum period, slow) |

Power is standard-cell power with the clock trees, on the routed database at the typical corner, with the activity of the testbench runs on the routed netlist over their whole traffic windows, each grade with its own case set and `clk` period; the check fails on a run that does not pass, is cut or runs at the wrong period. The SRAM figures rest on the memories' typical model and are estimates. Sign-off's own `power_mw` averages the whole 125 MHz workload run and counts the SRAMs with the cells.

## Status

Release 1.4 is signed off at c5df7e0: the release run gives SIGNOFF PASS, the release bars pass with nothing pending, and the project's own checks and CI pass (run records [cases-01](runs/cases-01.rst), [timing-01](runs/timing-01.rst), [bench-01](runs/bench-01.rst), [timing-02](runs/timing-02.rst), [power-04](runs/power-04.rst) and [release-06](runs/release-06.rst)). This section was last changed with the release's digests, after c5df7e0.

- Closed in 1.4: the 125 MHz case set, locked with the testbench's clear-trial fix; the port traces of both sets against 1.3's function, equal for the RTL (CI) and the routed netlist in all 24 runs; the constraints and design description at 8.000 ns with the 125 MHz set as sign-off's twelve runs; timing at 8.000 ns in every class, from the flow's own repair and power recovery against the new period, with no RTL change; hold at both corners on every SRAM input; power at both grades, with the first cell of each SRAM output placed at its pin; the 117.5 MHz set passing all twelve runs on the routed netlist at 8.51 ns through sign-off's gate runs (`make signoff-function-117`); the drop-in against 1.3 (outline, pins, abstract, clock arrival) and the views at 8.000 ns compared with 1.3's; the period goal seen to fail on the layout timed at 8.51 ns (run timing-02). Rows J1 to J5 of the change review are in [doc/design_review.rst](doc/design_review.rst).
- The release: `make signoff` from a clean checkout of c5df7e0 with SIGNOFF PASS, the release bars with SIGNOFF PASS, CI with 14 of 14 steps in 14.3 minutes, 1.4's per-layer digests, and release 1.3 rebuilt equal to its digests.

Closed in earlier releases: 1.0's RTL, model, testbench, constraints, flow and sign-off; 1.1's clip status bits, spare cells and RC-corner views; 1.2's `VERSION` register as a metal-only ECO; 1.3's power recovery, the fold of 1.1 and 1.2 into the sources and the drop-in against 1.2. Their records are in runs/ and in their release commits.

Open or not checked:

- The candidates of the baseline that the paths no longer called for were not applied: copies of the sequencer's `source_b` and `b_bank_2`, and the bank read registers and the dechirp's complex sums folded into their products. The worst path is still `source_b` into a partial product, at +0.32 ns.
- At 117.5 MHz the workload is 0.252 mW under its limit of 9.364 mW, which lies 0.224 mW over 1.3's target of 9.140 mW: that is what the handheld gives up for one layout serving both grades. This layout uses 0.021 mW of it, in the butterfly, whose cells power recovery downsized less against 8.000 ns ([runs/power-04.rst](runs/power-04.rst)). Layouts that differ only in placement details spread by up to 0.06 mW in the workload and 0.1 mW idle, so any change to the layout must be measured again.
- The quarter-rate SRAM estimate at 117.5 MHz is 0.005 mW under 1.3's. It depends on the wires on the memories' outputs, which the placement of the first cell at each pin keeps short; without it the first closed layout missed 1.3's by 0.27 uW.
- The clock arrival at the fast corner moved by +9.6 ps (`clk`) and +13.0 ps (`cfg_clk`) against 1.3's, within 25 ps; the passes aim at the slow corner only. Single sinks moved by up to 150 ps (the tree is new).
- The abstract equals 1.2's (and 1.3's) in every pin, the outline and the obstructions, but 710 of its antenna lines differ from 1.2's; the chip must take 1.4's antenna data.
- Every Liberty arc moved against 1.3's views at the same RC corners, so the chip must time the block again at 125 MHz or at 117.5 MHz with the same views ([doc/integration.rst](doc/integration.rst)).
- Outside both grades the testbench keeps weaknesses that the clear-trial fix left alone: its power-on and test-mode reset pulses, its calibration burst and its phase bookkeeping hold only for `clk` periods of about 5.05 to 10.2 ns away from a few exact edge coincidences, and it can meet a repeat of both clocks' edges of at most 3,125 cycles, not the 5,000 it accepts (run bench-01).
- Power figures come from zero-delay gate runs, so glitches are not counted. The SRAM figures rest on the memories' typical model, which counts a single-port write as a read and a write. The check's limits on nets that stay unknown are fitted to 1.2 plus half a point ([runs/power-02.rst](runs/power-02.rst)); the 125 MHz runs leave the same nets unknown. The power breakdown was run at 117.5 MHz only.
- The port traces are sampled once a cycle of each clock, `scan_out` is not compared on the netlist (it carries the last flop of each chain there), and input words between beats are compared by a digest of each gap.
- The rebuild of an earlier release needs the repository's history and runs outside CI.
- The chip's fill must be generated again over the whole block, since every mask changes; the block's own fill and density are not checked. The SRAM macros are checked only at their boundary.
- Two of the 30 drawn mutants survive, as in 1.0: `u_fft_engine.u_sequencer.block_tag` and `u_dechirp.partial_valid`, both never reset and loaded before their only use.
- One coverage gap remains: a kernel access abandoned after a configuration reset (`reg_file.sv`, two lines).
- The timing-view check does not compare minimum period, pulse width, pin capacitances or removal arcs, and the typical view and the `shift` mode have no comparison. The views hold no period, so the check cannot tell at which period they were written. The abstract check reads the DEF, not the GDS.
- From 1.1: "a block later lost to an overrun" cannot occur here and is not tested, and a w1c write meeting a `SATURATED` set is not tested at an exact edge.

## Building and testing

The project needs the installed `signoff` command (the sign-off), the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), OpenROAD, KLayout, ngspice for the decap deck, Verilator, Python 3 with NumPy, and the IHP SG13G2 PDK under `$PDK_ROOT`.
`build/` holds every result and is never committed.

| command | what it does |
|---|---|
| `make ci` | the test command: the lock, bench, coverage and mutants of the 125 MHz set through sign-off, every bench run of both case sets and the port traces of the RTL at both clocks in the simulator, the stop of the clear trials with too short a lead, the model checks with both case sets, the flow through placement with its floorplan and scan check, equivalence of the placed netlist and the early sign-off |
| `make bench`, `make bench-125`, `make traces` | every bench run in the project's simulator, of the 117.5 MHz set at 8.51 ns or the 125 MHz set at 8.000 ns; the port traces of the RTL against the references of both sets |
| `make signoff-function-117` | sign-off's bench, coverage, mutants and gate runs on the 117.5 MHz set at 8.51 ns (`GRADE_WITHOUT=run` leaves a run out, for figures only) |
| `make traces-reference-125 REFERENCE_RUNS=clips` | writes the named runs' port trace references again from the RTL; the other runs keep theirs |
| `make baseline` | release 1.3's routed layout timed at 8.000 ns, by class, after `make rebuild-release RELEASE=1.3` |
| `make timing-classes` | the routed layout timed by class at 8.000 and 8.51 ns at sign-off's RC corners, with the hold at every SRAM input |
| `make place`, `make gds`, `make views` | synthesis to legal placement; clock tree, routing with the clock arrival passes and the merged GDS; the hand-off views at sign-off's RC corners |
| `make signoff` | everything from a clean checkout: the layout, its views, the whole sign-off and the project's own checks |
| `make checks` | the project's own checks: scan shift, four-state reset, gated-flop share, TopMetal2, spare reach and sites, power, port traces of the routed netlist at both clocks, view timing and its nominal-RC rejection, abstract, Liberty against 1.3, abstract against 1.2, clock arrival against 1.3, the trace comparison's rejection of a wrong listed miss |
| `make power`, `make power-breakdown`, `make power-against-1.3` | the three power figures of each grade with their limits; the breakdown by unit, group, clock network, gate, register and memory access at 117.5 MHz; both beside 1.3's breakdown (`make power-breakdown-1.3` first) |
| `make rebuild-release RELEASE=1.3` | an earlier release rebuilt from its commit and compared with its digests |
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
| `releases/` | per-layer digests of the released 1.0 to 1.4 layouts, 1.2's abstract, views and clock arrivals, 1.3's views and clock arrivals, and the rebuild rules |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, floorplan, integration notes, design review |
| `runs/` | run table, sign-off figures and run records |
