# Cortez-RBW

Cortez-RBW is the chirp-matched resolution-bandwidth filter of a swept-analyzer IF ASIC, in IHP SG13G2 at 117.5 MHz.
It takes the decimated IQ stream of the downconverter, removes the sweep's quadratic phase, convolves each 512-sample overlap-save block with a programmable 512-point kernel spectrum in a radix-2 FFT engine, and returns 384 filtered samples a block to the trace detector.
The block holds about 20,000 standard cells and eight SRAM macros in an L-shaped outline whose notch is left to the downconverter, with full scan and two-level clock gating.

This is release 1.2.
It adds the read-only register `VERSION` at 0x003, which reads 0x00000102 so that firmware can tell a block of release 1.2 or later from 1.0 and 1.1 (which read 0 there), as a metal-only ECO on the routed layout of release 1.1.
Six of 1.1's spare cells take the change: no cell is added, removed, moved or resized, and only Metal1 to Metal3 with Via1 and Via2 change, so the base layers of 1.1 serve unchanged.
Release 1.1 added the sticky `STATUS` bits `SATURATED` and `INPUT_SATURATED` and 103 clusters of spare cells as an ECO on the routed layout of release 1.0.
The release run gives SIGNOFF PASS for 1.0, 1.1 and 1.2, and the release bars of 1.2 pass with nothing open, so release 1.2 is signed off.

<img src="doc/layout.png" alt="Routed layout of release 1.2" width="480">

## Releases

| release | commit | runs | rebuilt by |
|---|---|---|---|
| 1.0 | 32697fa | signoff-07, release-02 | `make signoff` on a checkout of 32697fa, then `signoff run signoff/rbw_filter.toml --release` |
| 1.1 | 06c1e90 | signoff-08, release-03 | `make signoff` on a checkout of 06c1e90, then `signoff run signoff/rbw_filter_saturation.toml --release` |
| 1.2 | 7ce5c7c | signoff-09, release-04 | `make signoff` on a checkout of 7ce5c7c, then `signoff run signoff/rbw_filter_version.toml --release` |

Release 1.0's RTL, testbench, scripts and `signoff/rbw_filter.toml` are unchanged in later commits, so `make gds` there still rebuilds the routed 1.0 database, which `make signoff` signs off before it applies the ECO.
Every change of 1.1 to RTL, model, testbench and cases is a patch in `eco/`, applied to a copy under `build/eco/src`, and the ECO has its own sign-off configuration `signoff/rbw_filter_saturation.toml` with the same locked limits, a `[frozen]` table against the 1.0 database and its own goals.
Release 1.2's changes are patches in `eco_version/`, applied after 1.1's to a copy under `build/version/src`, with its own make rules, design description, build folder and configuration `signoff/rbw_filter_version.toml`, whose `[frozen]` table starts on the routed 1.1 database; 1.1's rules apply only 1.1's patches.
The per-layer digests of the released 1.0 and 1.1 GDS and of their placed components are committed in `releases/`, from clean builds of the release commits, and `make signoff` fails if this checkout's rebuild differs.

## Targets and results

The figures come from the release run of 1.2 at commit 7ce5c7c ([runs/release-04.rst](runs/release-04.rst)): `make signoff` on a clean checkout (run signoff-09), then the 1.2 configuration's release bars. Later commits change only documents and run records. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and maximum RC, and at the fast corner with minimum RC, unless a corner is named. The 1.1 column repeats release-03; 1.0's figures are in [runs/release-02.rst](runs/release-02.rst).

| target | limit | 1.1 | 1.2 |
|---|---|---|---|
| main clock `clk` | 117.5 MHz (8.51 ns), setup uncertainty 0.26 ns | setup +0.820 ns slow, +2.780 ns fast | setup +0.820 ns slow, +2.780 ns fast, TNS 0 |
| scan shift | 25 MHz on both clocks | setup +14.425 ns slow, +17.951 ns fast | setup +14.216 ns slow, +17.951 ns fast |
| hold, both modes | met at slow and fast, uncertainty 50 ps | +0.189 ns slow, +0.041 ns fast | `func` +0.189 ns slow, +0.041 ns fast; `shift` +0.189 ns slow, +0.041 ns fast |
| port budgets | 3.4 ns in, 4.25 ns to and from the detector, 11 ns on the register port | met | met (sign-off `sdc`, `slack`) |
| held address through the new gates into the read data | 8.51 ns | | +3.468 ns slow, +6.704 ns fast |
| block latency `block_cycles` | at most 6,000 cycles | 5,632 | 5,632 |
| die area | at most 2,490,000 um2, later releases unchanged | 2,459,049 um2 | 2,459,049 um2 (goal met) |
| cells | planned 40,000, at most 1.5 times that | 28,427 placed without decap and filler | the same cells, six spares now in use |
| static IR drop | 3% per rail | 0.039% | 0.039% |
| top layer | TopMetal1, nothing on TopMetal2 | met | met (sign-off `routing`, own TopMetal2 check) |
| idle power | at most 15% of the workload's standard-cell power | 0.566 of 10.155 mW, 5.6% | 0.566 of 10.155 mW, 5.6% |
| quarter-rate power | at most 40% | 3.488 of 10.155 mW, 34.3% | 3.488 of 10.155 mW, 34.3% |
| SRAM power (workload, idle, quarter) | reported, estimate | 4.393, 0.001, 0.278 mW | 4.393, 0.001, 0.278 mW |
| flops behind clock gates | at least 90% | 2,971 of 2,985, 99.5% | 2,971 of 2,985, 99.5%, 103 spare flops apart |
| DRC (main and extra rules), LVS, antennas, router | clean | 0, 0, 0, 0 | 0, 0, 0, 0 |
| scan | full scan | 8 chains, 2,985 flops | 8 chains, 2,985 flops, each shifted in simulation |
| metal-only ECO against 1.1 (`frozen`) | no cell added, removed, moved or resized; base layers and Metal4 and above kept; `nets_rerouted` from the plan (16) | | 0, 0, 0, 0 cells; 16 nets rerouted |
| masks of 1.2 (per-layer XOR against 1.1) | only the plan's layers, Metal1 to Metal3, Via1, Via2 | | Metal1, Metal2, Metal3, Via1, Via2 |
| released layouts rebuilt | equal to the committed digests of 1.0 and 1.1 | | equal on every layer and in every placement |
| hold into `u_wb0` write data | lose at most 10 ps against the release before | +0.189 ns slow, +0.041 ns fast | +0.189 ns slow, +0.041 ns fast |
| insertion delay of `clk` | unchanged from 1.1 | 1.507 to 1.811 ns slow, 0.611 to 0.748 ns fast | 1.507 to 1.811 ns slow, 0.611 to 0.748 ns fast; every sink within 0.3 ps of 1.1 |
| spare cells | every point of the rows within 140 um of an unused spare of each kind | 136.1 um | 6 used, 1,230 left, farthest point 136.1 um |
| timing views against flat timing | within 10 ps, view at most 5 ps optimistic | 2.3 ps, none optimistic | 2.3 ps, none optimistic |
| abstract | equal to 1.0's | equal | equal |
| Liberty arcs against 1.1 | reported | | none of the 346 arcs moved by 0.1 ps or more |

Power is standard-cell power with the clock trees, on the routed database at the typical corner, with the activity of the testbench runs on the routed netlist over their traffic windows. The SRAM figures rest on the memories' typical model and are estimates. Sign-off's own `power_mw`, 8.78 mW for 1.2, is also at the typical corner, but it averages the whole workload run, reset and configuration included, and counts the SRAMs together with the cells. The insertion delays are those of the hand-off views at each corner's RC.

## Status

Closed in 1.0: the full-size RTL at `COEF_WIDTH` 18, its bit-exact model and the self-checking testbench, the constraints of both modes, the flow from synthesis to a routed GDS with decap, the hand-off views with their own checks, and the whole sign-off of that layout.

Closed in 1.1: the clip status bits in the specification, the interface, the patched RTL, model, cases and testbench (12 runs, a new `clips` run among them, with a `STATUS` check after every block; bench, gate-level runs, coverage and mutants pass in sign-off), the ECO stage on the routed 1.0 database with its own sign-off (`frozen` included, SIGNOFF PASS), the spare cells, and the views at sign-off's RC corners. The project's own checks pass on the ECO layout: scan shift through every chain, the four-state reset simulation, the gated-flop share, TopMetal2, the three power figures, the timing views against flat timing at each corner's RC and their rejection of a view characterized at nominal RC, the abstract against the layout, the LEF equal to 1.0's, the spare reach, the release comparison of hold and insertion delays, and equivalence of the routed ECO netlist with the patched RTL. Every row of [doc/design_review.rst](doc/design_review.rst) is closed, E1 to E5 of the change review among them.

Closed in 1.2: `VERSION` in the Interface, the patched RTL, model and cases (checks in the `regs` and `kernel` runs, since sign-off takes at most twelve runs; the testbench itself needed no change), 41 of 44 hand mutants of the new lines caught (`make version-mutants`), the plan of the patch from the routed 1.1 netlist (Floorplan, section ECO of release 1.2), the metal-only ECO stage with its own sign-off (`frozen` with `base_layers` and every layer from Metal4 up, SIGNOFF PASS), the digests of the released layouts, the mask list, the views, and the cause of 1.1's hold gain on the named path ([runs/hold-01.rst](runs/hold-01.rst)). The project's own checks pass on the 1.2 layout with its six used spares taken as logic, and the reset check is seen to reject the netlist without that list. Rows G1 to G3 of the change review are closed.

Open or not checked:

- The decode of `VERSION` lies 153.5 um from the bit 8 NOR2, 10% beyond the 140 um reach of a spare, because no spare cluster lies within the reach of both the decoder and the bit 8 read select. The path keeps over 3 ns of slack to its 8.51 ns bound. Cluster `spare_5_3` gave both of its NOR2 cells for the same reason.
- 0x003, 0x00C and 0x00D each take two decode gates; the tie goes to the fewest nets to route and then to the lowest address. An earlier rule chose 0x00D, whose layout failed equivalence against the RTL patch as it should ([runs/eco-02.rst](runs/eco-02.rst)).
- No clock wire changed, and new wires keep 0.6 um from clock wires on their own layer, but they may still cross clock wires on the next layer, so the extracted arrival of a clock sink moves by up to 0.29 ps at slow (1.62 ps without the keep-out). The hand-off insertion delays equal 1.1's at their 1 ps resolution, and the project's comparison allows 0.5 ps a sink.
- The branch onto `u_reg_bridge.bus_address[0]` costs the worst held-address path 209 ps (+2.935 to +2.726 ns at slow), and the `shift` setup figure at slow moves from +14.425 to +14.216 ns on the same path.
- Three hand mutants of `VERSION` survive: alias labels for 0x001, 0x002 and 0x203, which earlier case items or the kernel window always take. Sign-off's own draw put no mutant on the new lines.
- The chip's fill on Metal1 to Metal3 must be generated again over the block; the block's own fill and density are not checked.
- 1.1's insertion-delay comparison gave only the earliest and latest arrival; per sink, 1.1 moved `clk` arrivals by up to 66 ps at slow against 1.0 ([runs/hold-01.rst](runs/hold-01.rst)). 1.2's comparison is per sink.
- Density was not checked and the block has no metal fill, which is left to the chip ([doc/integration.rst](doc/integration.rst)). The SRAM macros are checked only at their boundary.
- The plan of release 1.1 took the first forward pass as unable to clip. It can, at a - b = 65535, which rounds to 32768 and is clipped, so F1 counts towards `INPUT_SATURATED` (Specification, section Clip status).
- A block is lost to an overrun at its first sample, so its samples are never written and never set `INPUT_SATURATED`; "a block later lost to an overrun" does not occur in this design and is not tested.
- A w1c write meeting a `SATURATED` set on one edge is not tested at an exact edge, because an engine result's write edge is seen at the ports only within a window. The meeting rule is tested on `INPUT_SATURATED` at every alignment from -2 to +2 edges, and a hand mutant in which the clear wins over a `SATURATED` set survives the bench.
- The plan connected the clip flags to the routed netlist's saturation selects. No routed net equals the RTL's overflow select in every case, so the flag of `result_clipped[0]` copies about 30 gates of the compare. The new flags sit on the new worst setup path, +0.819 ns at slow into `result_clipped[1]`.
- The ECO's patch rests on simulation for 6 of its 17 targets until equivalence proves the routed netlist, which `make eco-equivalence` and sign-off's `equiv` and `rtl` do.
- 244 new cells were moved up to 61 um to sites whose pins the held wires leave open, and 22 held nets over the pins of 16 cells were routed again ([runs/eco-01.rst](runs/eco-01.rst)).
- Two of the 30 drawn mutants survive, within the bar of four, as in 1.0: `u_fft_engine.u_sequencer.block_tag` never reset, loaded at every take before its only use, and `u_dechirp.partial_valid` never reset, cleared at the first `clk` edge of any reset through the open unit gate.
- The `arm` case file steps the sweep start in uneven offsets around the ARM write; the bench's own stepped trials cover every offset from -3 to +3.
- One coverage gap remains: a kernel access abandoned after a configuration reset (`reg_file.sv`, two lines).
- The timing-view check does not compare minimum period, pulse width, pin capacitances or the views' removal arcs, and the typical view and the `shift` mode have no comparison. The abstract check reads the DEF, not the GDS, and compares no antenna data. The Liberty comparison reads each table's largest move only.
- Sign-off's RTL check proves 10,039 of its 10,432 compare points on the ECO; the other 393, in the dechirp's partial products, rest on 20,000 random cycles.
- The release bars leave out the kit's extra DRC rules at this size; they passed in the closing `make signoff` of the same commit, for 1.0 and for the ECO.
- The spare flops are dont_touch, which stops the tree builder if the clock tree is ever built again.

## Building and testing

The project needs the installed `signoff` command (the sign-off), the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), OpenROAD, KLayout, ngspice for the decap deck, Verilator, Python 3 with NumPy, and the IHP SG13G2 PDK under `$PDK_ROOT`.
`build/` holds every result and is never committed.

| command | what it does |
|---|---|
| `make ci` | the test command: for 1.0, bench, coverage and mutants through sign-off, the model checks, the flow through placement with its floorplan and scan check, equivalence of the placed netlist and the early sign-off; for 1.1, the patched bench, coverage and mutants through sign-off and in the simulator, the patched cases, the ECO, its equivalence and its early sign-off; for 1.2 the same up to its equivalence, then the mask list and the digests of the rebuilt 1.0 and 1.1 |
| `make bench` | every 1.0 bench run in the project's simulator (sign-off runs them in Verilator) |
| `make place`, `make gds`, `make views` | 1.0: synthesis to legal placement, clock tree to the merged GDS, and 1.0's hand-off views |
| `make eco-sources` | 1.0's sources with `eco/*.patch` applied, in `build/eco/src` |
| `make eco` | the 1.1 ECO on the routed 1.0 database: patched synthesis, patch, placement of new and spare cells, held-net routing and the merged GDS |
| `make eco-views` | 1.1's hand-off views at sign-off's RC corners: GDS, LEF, netlists, SPEF at nominal, maximum and minimum RC, constraints of both modes, Liberty for each corner and the clock insertion delays |
| `make signoff` | everything from a clean checkout: 1.0 to its GDS and its whole sign-off, the 1.1 ECO, its views, its whole sign-off and the project's own checks on it, the digests of both, then the 1.2 ECO, its views, its whole sign-off and its own checks |
| `make eco-checks` | the project's own checks on the ECO alone: scan shift, four-state reset, gated-flop share, TopMetal2, power, view timing, abstract, LEF, Liberty moves, release comparison, equivalence and spare reach |
| `make eco-bench` | every run of the patched bench in the project's simulator |
| `make model-rtl` | the reference model against the RTL at `COEF_WIDTH` 14, 16 and 18 (1.0) |
| `make version` | the 1.2 metal-only ECO on the routed 1.1 database: the plan, the spares' connections, the routing of 16 nets on Metal2 and Metal3 with every other wire held, and the merged GDS |
| `make version-plan` | the plan of the patch alone, in `build/version/plan/plan.txt` |
| `make version-views`, `make version-checks`, `make version-signoff` | 1.2's hand-off views, the project's own checks on it and its whole sign-off |
| `make check-release-digests`, `make version-masks` | the rebuilt 1.0 and 1.1 GDS against the committed digests, and the masks of 1.2 from a per-layer XOR against 1.1 |

The release bars of 1.2 are checked by `signoff run signoff/rbw_filter_version.toml --release` after `make signoff`, and those of 1.1 by the same command on `signoff/rbw_filter_saturation.toml`.
The constraints set no slew limit on clock paths, so no clock-slew script of the project's own is needed; sign-off holds the clock pins to 150 ps at the typical corner (62 ps measured).

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `rbw_filter` |
| `tb/` | the self-checking testbench and cell models for own simulations |
| `model/` | bit-exact reference model, vector generator, floating-point and RTL comparisons |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | layout stages from floorplan to detailed routing, the ECO stages, spare cells and the hand-off views |
| `scripts/` | the project's own checks, the ECO's patch, site and routing steps, GDS stream, abstract, clock insertion, decap deck and picture |
| `tools/` | everything that names the team's tools, with their versions |
| `eco/` | the patches of release 1.1 to RTL, model, testbench and cases, the ECO's design description and its make rules |
| `eco_version/` | the patches of release 1.2, its design description, make rules, views rules and hand mutants |
| `releases/` | the per-layer digests of the released 1.0 and 1.1 layouts and the rules that check them and list 1.2's masks |
| `signoff/` | sign-off configurations of 1.0, 1.1 and 1.2, and the locked limits |
| `doc/` | specification, interface, floorplan, integration notes, design review |
| `runs/` | run table, sign-off figures and run records |
