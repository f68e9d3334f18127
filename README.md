# Cortez-RBW

Cortez-RBW is the chirp-matched resolution-bandwidth filter of a swept-analyzer IF ASIC, in IHP SG13G2 at 117.5 MHz.
It takes the decimated IQ stream of the downconverter, removes the sweep's quadratic phase, convolves each 512-sample overlap-save block with a programmable 512-point kernel spectrum in a radix-2 FFT engine, and returns 384 filtered samples a block to the trace detector.
The block holds about 20,000 standard cells and eight SRAM macros in an L-shaped outline whose notch is left to the downconverter, with full scan and two-level clock gating.

This is release 1.3, a power recovery for the handheld's battery.
It lays release 1.2's function out anew on every mask, cycle for cycle the same at the ports, with `VERSION` reading 0x00000103, and it drops into the chip in place of 1.2: the outline, every pin and the mean clock arrival at the port registers are 1.2's.
Standard-cell power falls by 10.5% in the workload, 35.5% idle and 16.1% at quarter rate.
The sources now carry releases 1.1 (the `STATUS` clip bits and spare cells) and 1.2 (`VERSION`), which were ECOs on the routed layouts before them.
The release run gives SIGNOFF PASS, the release bars pass with nothing open, and the project's own checks pass, so release 1.3 is signed off.

Release 1.4, a 125 MHz speed grade of the same function, has begun: its first part adds `VERSION` 0x00000104, the case set for 125 MHz, port trace references at both clocks and the timing baseline of 1.3's layout at 8.000 ns, and its second part fixes the testbench's clear trials, so that every run of both case sets passes at both clocks (section Status).
The layout, its figures and the sign-off below are still release 1.3's.

<img src="doc/layout.png" alt="Routed layout of release 1.3" width="480">

## Releases

| release | commit | runs | rebuilt by |
|---|---|---|---|
| 1.0 | 32697fa | signoff-07, release-02 | `make rebuild-release RELEASE=1.0`; sign-off: `make signoff` on a checkout of 32697fa, then `signoff run signoff/rbw_filter.toml --release` |
| 1.1 | 06c1e90 | signoff-08, release-03 | `make rebuild-release RELEASE=1.1`; sign-off: `make signoff` on a checkout of 06c1e90, then `signoff run signoff/rbw_filter_saturation.toml --release` |
| 1.2 | 7ce5c7c | signoff-09, release-04 | `make rebuild-release RELEASE=1.2`; sign-off: `make signoff` on a checkout of 7ce5c7c, then `signoff run signoff/rbw_filter_version.toml --release` |
| 1.3 | 8d1b2cc | signoff-10, release-05 | `make rebuild-release RELEASE=1.3`; sign-off: `make signoff` on a checkout of 8d1b2cc, then `signoff run signoff/rbw_filter.toml --release` |

`make rebuild-release RELEASE=1.x` extracts the release commit from this repository's history into `build/rebuild/1.x`, beside a copy of the locked limits alone, builds that release's GDS with the commit's own rules, and compares it with the per-layer digests in `releases/`, which were taken from clean builds of each release commit.
It needs the history and fails plainly in a shallow clone, and it runs outside CI. In the release run of 1.3 all three earlier layouts equaled their digests (run rebuild-01, 1 to 4 minutes each), and release 1.3's digests come from a clean build of 8d1b2cc, which its rebuild and its release run's build both equal on all 37 entries (run rebuild-02, under 2 minutes with the views).
Releases 1.0 to 1.2 kept the 1.0 sources and applied later changes as patches; from 1.3 the sources are the current release.

## Targets and results

The figures come from the release run of 1.3 at commit 8d1b2cc ([runs/release-05.rst](runs/release-05.rst)): `make signoff` on a clean checkout (run signoff-10), then the configuration's release bars. The 1.2 column repeats release-04. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and maximum RC, and at the fast corner with minimum RC.

| target | limit | 1.2 | 1.3 |
|---|---|---|---|
| main clock `clk` | 117.5 MHz (8.51 ns), setup uncertainty 0.26 ns | setup +0.820 ns slow, +2.780 ns fast | setup +0.226 ns slow, +2.743 ns fast, TNS 0 |
| scan shift | 25 MHz on both clocks | setup +14.216 ns slow, +17.951 ns fast | setup +15.037 ns slow, +18.213 ns fast |
| hold, both modes | met at slow and fast, uncertainty 50 ps | +0.189 ns slow, +0.041 ns fast | +0.287 ns slow, +0.063 ns fast |
| port budgets | 3.4 ns in, 4.25 ns to and from the detector, 11 ns on the register port | met | met (sign-off `sdc`, `slack`) |
| block latency `block_cycles` | exactly 5,632 cycles (goal), at most 6,000 | 5,632 | 5,632 |
| port behaviour | every port, every cycle as 1.2 in all twelve runs | | RTL and routed netlist equal but for `VERSION` reads |
| workload power | at most 9.140 mW | 10.155 mW | 9.091 mW (10.5% lower) |
| idle power | at most 0.509 mW, and 15% of the workload | 0.566 mW, 5.6% | 0.365 mW, 4.0% |
| quarter-rate power | at most 3.139 mW, and 40% of the workload | 3.488 mW, 34.3% | 2.926 mW, 32.2% |
| SRAM power (workload, idle, quarter) | estimates no higher than 1.2's | 4.393, 0.001, 0.278 mW | 4.075, 0.001, 0.186 mW |
| sign-off `power_mw` | at most 8.78 mW (goal) | 8.78 mW | 7.885 mW |
| flops behind clock gates | at least 90% | 2,971 of 2,985, 99.5% | 2,970 of 2,984, 99.5%, 94 spare flops apart |
| outline, pins, pin order | 1.2's, every pin at its 1.2 place | | equal; abstract equal to 1.2's but for 507 antenna lines |
| clock arrival at the port registers | mean within 25 ps of 1.2's at slow and fast | `clk` 1.750 / 0.722 ns, `cfg_clk` 0.767 / 0.320 ns | `clk` 1.743 / 0.717 ns (-7.4 / -4.6 ps), `cfg_clk` 0.765 / 0.320 ns (-1.6 / -0.3 ps) |
| insertion delay of `clk` | reported | 1.507 to 1.811 ns slow, 0.611 to 0.748 ns fast | 1.487 to 1.792 ns slow, 0.622 to 0.739 ns fast |
| die area | at most 2,490,000 um2, 1.2's outline | 2,459,049 um2 | 2,459,049 um2 (goal met) |
| cells | at most 40,000, the locked ceiling (twice the planned 20,200) | 28,427 placed | 28,137 placed, 19,881 logic cells |
| static IR drop | 3% per rail | 0.039% | 0.025% |
| top layer | TopMetal1, nothing on TopMetal2 | met | met (sign-off `routing`, own TopMetal2 check) |
| DRC (main and extra rules), LVS, antennas, router | clean | 0, 0, 0, 0 | 0, 0, 0, 0 |
| scan | full scan | 8 chains, 2,985 flops | 8 chains, 2,984 flops, each shifted in simulation |
| spare cells | every row point within 140 um of a spare of each kind | 136.1 um over the 1,230 unused | 94 clusters, 1,128 cells, farthest point 137.0 um |
| spare cluster at the register map | a cluster within 140 um of a bit's read select and the decoder | 29 of 32 bits | 32 of 32 bits, the farthest at 139.7 um |
| timing views against flat timing | within 10 ps, view at most 5 ps optimistic | 2.3 ps, none optimistic | 1.3 ps, at most 0.1 ps optimistic |
| Liberty arcs against 1.2 at the same RC | reported | | all 346 moved; largest -3.67 ns (`cfg_clk` minimum pulse width, slow), +594 ps (`clk` minimum period, slow) |
| earlier releases rebuilt | equal to their digests | | 1.0, 1.1 and 1.2: all 37 entries equal (run rebuild-01) |

Power is standard-cell power with the clock trees, on the routed database at the typical corner, with the activity of the testbench runs on the routed netlist over their whole traffic windows; the check fails on a run that does not pass or is cut. The SRAM figures rest on the memories' typical model and are estimates. Sign-off's own `power_mw` averages the whole workload run and counts the SRAMs with the cells.

## Status

Release 1.4, first and second parts, at the commit that last changed this section (run records [cases-01](runs/cases-01.rst), [timing-01](runs/timing-01.rst) and [bench-01](runs/bench-01.rst)):

- Landed: the locked cases with `VERSION` 0x00000104, and `VERSION` 0x00000104 in the RTL, model, Specification and Interface (no other RTL change). The case generator takes the clock pair and the full input rate; with 1.3's pair it writes the locked set byte for byte, and with 8.000 ns, 25 ns and 8.0 MS/s the 125 MHz set in `tests/cases/125mhz`, both checked in CI. The model's register access follows the RTL's crossing at 8.000 ns.
- The `clips` miss is closed at both clocks. The testbench's clear trials drive a clipped sample 300 cycles before their write's edge but took a write slot only 100 cycles ahead, which at 8.000 ns, where both clocks' edges repeat every 25 cycles, always made the first trial late. Each trial now takes its slot 400 cycles ahead at least, and a trial, calibration burst or arm step whose first beat is already due stops before it drives anything (`make check-clear-lead-bad`, CI). Nothing else in the testbench changed. The testbench stands outside the lock for this change alone, and its lock is to be renewed with it.
- Runs of release 1.3's function (run bench-01): all 12 runs of the 117.5 MHz set at 8.51 ns and of the 125 MHz set at 8.000 ns pass on the RTL (`make bench`, `make bench-125`, both in CI) and in sign-off's bench and gate runs on the synthesized and routed netlists from its four starts (`make signoff-function` with sign-off's `gatesim`, `make signoff-function-125`). The locked 117.5 MHz set also passes all 12 at 8.000 ns. Coverage (99.8% lines, 99.7% branches) and mutants (28 of 30, 20 of 20 control, the same two survivors) equal release 1.3's at both clocks.
- Port trace references of the RTL for both sets (117.5 MHz set at 8.51 ns, 125 MHz set at 8.000 ns), with `clips` written again with the fixed testbench; the RTL (CI) and the routed netlist equal them in all 24 runs, with no listed miss.
- The Specification and the Interface state what depends on the clock for both grades (Specification, sections Speed grades and Output stall): 6,000 cycles a block at 8.0 MS/s, an absorbed stall of 8,957 cycles against the derived 9,019, and the one-period bounds at 8.000 ns with their reasons.
- Timing baseline: release 1.3's routed layout at 8.000 ns fails setup at slow by -0.285 ns at 25 endpoints (total -2.932 ns), 23 of them from the sequencer's `source_b` into the partial products and two in the dechirp's complex sums; nothing fails at fast, and hold is met at both corners (SRAM inputs at least +0.341 ns slow, +0.064 ns fast). Without 1.3's power recovery nothing fails (+0.327 ns).
- Release 1.3 rebuilds from its commit equal to its committed digests (`make rebuild-release RELEASE=1.3`).

Open in release 1.4:

- The testbench's lock is to be renewed with the clear trials' fix. Both case sets are locked.
- The timing work, the constraints at 8.000 ns with the 125 MHz set as sign-off's runs, power at both clocks (review row J3), hold at both corners on every SRAM input (J4), the views at 8.000 ns, the drop-in against 1.3 and the release remain.
- Outside both grades the testbench keeps weaknesses that the fix leaves alone: its power-on and test-mode reset pulses, its calibration burst and its phase bookkeeping hold only for `clk` periods of about 5.05 to 10.2 ns away from a few exact edge coincidences, and it can meet a repeat of both clocks' edges of at most 3,125 cycles, not the 5,000 it accepts (run bench-01).

Closed in 1.3: the fold of 1.1 and 1.2 into the sources with the locked testbench and cases, the power changes from the breakdown of 1.2 ([runs/power-02.rst](runs/power-02.rst), [runs/power-03.rst](runs/power-03.rst)), the port traces of all twelve runs against 1.2's for the RTL and the routed netlist, the drop-in at the chip (pins and outline from 1.2's abstract, clock arrival at the port registers set to 1.2's, [runs/place-03.rst](runs/place-03.rst)), spare clusters on the grid and at the register map, the views at sign-off's RC corners, the power check that fails on a broken run, and the digests and rebuild of every earlier release. Rows H1 to H5 of the change review are in [doc/design_review.rst](doc/design_review.rst).

Closed in earlier releases: 1.0's RTL, model, testbench, constraints, flow and sign-off; 1.1's clip status bits, spare cells and RC-corner views; 1.2's `VERSION` register as a metal-only ECO. Their records are in runs/ and in their release commits.

Open or not checked:

- The workload figure meets its 9.140 mW target by 0.049 mW, while layouts that differ only in placement details spread by up to 0.06 mW, almost all in the free-running clock tree ([runs/power-03.rst](runs/power-03.rst)). The committed flow gives this layout exactly, but any change to the layout must be measured again.
- The abstract equals 1.2's in every pin, the outline and the obstructions, but 507 of its antenna lines differ: they describe the wiring behind each pin, which every new layout changes. Sign-off's `rebuilt` compares the abstract without its antenna lines, and the project's LEF check reports their count. The chip must take 1.3's antenna data.
- Power recovery and the denser placement gave up 0.594 ns of setup slack at the slow corner (+0.820 to +0.226 ns); the minimum period arc of the slow view grew by 594 ps.
- Every Liberty arc moved against 1.2's views at the same RC corners, the largest by -3.67 ns (the `cfg_clk` minimum pulse width of the slow view), +594 ps (`clk` minimum period) and +426 ps (`m_axis_tready` hold), so the chip must time the block again ([doc/integration.rst](doc/integration.rst)).
- The clock arrival at the port registers is set by passes of the tree stage against a measurement at sign-off's RC; the committed offsets hold for this layout, and a layout that needs more than four passes goes on with the nearest result, which `check-clock-arrival` then judges against 25 ps. Single sinks moved by up to 141 ps against 1.2 (the tree is new), and the latest `clk` port register arrives at 1.792 ns against 1.767 ns in 1.2.
- The spare cluster nearest bit 30 of the register read data lies 139.7 um from its select, within the 140 um reach by 0.3 um.
- Power figures come from zero-delay gate runs, so glitches are not counted. The SRAM figures rest on the memories' typical model, which counts a single-port write as a read and a write. The check's limits on nets that stay unknown are fitted to 1.2 plus half a point ([runs/power-02.rst](runs/power-02.rst)).
- The port traces are sampled once a cycle of each clock, `scan_out` is not compared on the netlist (it carries the last flop of each chain there), and input words between beats are compared by a digest of each gap.
- The rebuild of an earlier release needs the repository's history and runs outside CI.
- The chip's fill must be generated again over the whole block, since every mask changes; the block's own fill and density are not checked. The SRAM macros are checked only at their boundary.
- Two of the 30 drawn mutants survive, as in 1.0: `u_fft_engine.u_sequencer.block_tag` and `u_dechirp.partial_valid`, both never reset and loaded before their only use.
- One coverage gap remains: a kernel access abandoned after a configuration reset (`reg_file.sv`, two lines).
- The timing-view check does not compare minimum period, pulse width, pin capacitances or removal arcs, and the typical view and the `shift` mode have no comparison. The abstract check reads the DEF, not the GDS.
- From 1.1: "a block later lost to an overrun" cannot occur here and is not tested, and a w1c write meeting a `SATURATED` set is not tested at an exact edge.

## Building and testing

The project needs the installed `signoff` command (the sign-off), the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), OpenROAD, KLayout, ngspice for the decap deck, Verilator, Python 3 with NumPy, and the IHP SG13G2 PDK under `$PDK_ROOT`.
`build/` holds every result and is never committed.

| command | what it does |
|---|---|
| `make ci` | the test command: the lock, bench, coverage and mutants through sign-off, every bench run of both case sets and the port traces of the RTL at both clocks in the simulator, the stop of the clear trials with too short a lead, the model checks with both case sets, the flow through placement with its floorplan and scan check, equivalence of the placed netlist and the early sign-off |
| `make bench`, `make bench-125`, `make traces` | every bench run in the project's simulator, of the 117.5 MHz set at 8.51 ns or the 125 MHz set at 8.000 ns; the port traces of the RTL against the references of both sets |
| `make signoff-function-125` | sign-off's bench, coverage, mutants and gate runs on the 125 MHz set at 8.000 ns (`GRADE_WITHOUT=run` leaves a run out, for figures only) |
| `make traces-reference-125 REFERENCE_RUNS=clips` | writes the named runs' port trace references again from the RTL; the other runs keep theirs |
| `make baseline` | release 1.3's routed layout timed at 8.000 ns, by class, after `make rebuild-release RELEASE=1.3` |
| `make place`, `make gds`, `make views` | synthesis to legal placement; clock tree, routing with the clock arrival passes and the merged GDS; the hand-off views at sign-off's RC corners |
| `make signoff` | everything from a clean checkout: the layout, its views, the whole sign-off and the project's own checks |
| `make checks` | the project's own checks: scan shift, four-state reset, gated-flop share, TopMetal2, spare reach and sites, power, port traces of the routed netlist at both clocks, view timing and its nominal-RC rejection, abstract, Liberty against 1.2, abstract against 1.2, clock arrival against 1.2, the trace comparison's rejection of a wrong listed miss |
| `make power`, `make power-breakdown` | the three power figures with their limits; the breakdown by unit, group, clock network, gate, register and memory access |
| `make rebuild-release RELEASE=1.3` | an earlier release rebuilt from its commit and compared with its digests |
| `make model-rtl` | the reference model against the RTL at `COEF_WIDTH` 14, 16 and 18 |

The release bars are checked by `signoff run signoff/rbw_filter.toml --release` after `make signoff`.
The constraints set no slew limit on clock paths, so no clock-slew script of the project's own is needed; sign-off holds the clock pins to 150 ps at the typical corner.

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `rbw_filter` |
| `tb/` | the testbench (its lock to be renewed with the clear trials' fix) and the locked cell models |
| `model/` | bit-exact reference model, vector generator, floating-point and RTL comparisons |
| `tests/` | the locked cases and the 125 MHz set written by `model/gen_cases.py`, the port trace references of both sets and the test rules |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | layout stages from floorplan to detailed routing, spare cells, clock arrival, the views, and the ECO stages kept as the method of the next metal change |
| `scripts/` | the project's own checks, power, clock arrival, GDS stream, abstract, digests, ECO patch and routing steps, decap deck and picture |
| `tools/` | everything that names the team's tools, with their versions |
| `releases/` | per-layer digests of the released 1.0 to 1.3 layouts, 1.2's abstract, views and clock arrivals, and the rebuild rules |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, floorplan, integration notes, design review |
| `runs/` | run table, sign-off figures and run records |
