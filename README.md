# Cortez-RBW

Cortez-RBW is the chirp-matched resolution-bandwidth filter of a swept-analyzer IF ASIC, in IHP SG13G2 at 117.5 MHz.
It takes the decimated IQ stream of the downconverter, removes the sweep's quadratic phase, convolves each 512-sample overlap-save block with a programmable 512-point kernel spectrum in a radix-2 FFT engine, and returns 384 filtered samples a block to the trace detector.
The block holds about 20,000 standard cells and eight SRAM macros in an L-shaped outline whose notch is left to the downconverter, with full scan and two-level clock gating.

This is release 1.0.
The release run gives SIGNOFF PASS with nothing open, so the block is signed off.

<img src="doc/layout.png" alt="Routed layout" width="480">

## Targets and results

The figures come from the release run release-02 at commit 32697fa ([runs/release-02.rst](runs/release-02.rst)): `make signoff` on a clean checkout (run signoff-07), then the sign-off's release bars. Later commits change only documents and run records. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV unless a corner is named.

| target | limit | measured |
|---|---|---|
| main clock `clk` | 117.5 MHz (8.51 ns), setup uncertainty 0.26 ns | setup slack +0.856 ns slow, +2.781 ns fast, TNS 0 |
| scan shift | 25 MHz on both clocks | setup slack +14.715 ns slow, +18.052 ns fast |
| hold, both modes | met at slow and fast, uncertainty 50 ps | `func` +0.148 ns slow, +0.027 ns fast; `shift` +0.148 ns slow, +0.027 ns fast |
| port budgets | 3.4 ns in, 4.25 ns to and from the detector, 11 ns on the register port | met (sign-off `sdc`, `slack`) |
| block latency `block_cycles` | at most 6,000 cycles | 5,632 |
| die area | at most 2,490,000 um2 | 2,459,049 um2 (1,983.36 x 1,239.84 um box, L outline) |
| utilization of the L core at the start of placement | 53% | 52.7% of 1,790,784 um2 |
| cells | planned 40,000, at most 1.5 times that | 20,234 after synthesis, 27,125 placed with tree and repair buffers (without decap and filler) |
| static IR drop | 3% per rail | 0.039% |
| top layer | TopMetal1, nothing on TopMetal2 | met (sign-off `routing`, own TopMetal2 check) |
| idle power | at most 15% of the workload's standard-cell power | 0.563 of 10.108 mW, 5.6% |
| quarter-rate power | at most 40% | 3.472 of 10.108 mW, 34.3% |
| SRAM power (workload, idle, quarter) | reported, estimate | 4.393, 0.001, 0.278 mW |
| flops behind clock gates | at least 90% | 2,964 of 2,978, 99.5% |
| DRC (main and extra rules), LVS, antennas, router | clean | 0, 0, 0, 0 |
| scan | full scan | 2,978 scan flops in 8 chains: 412 or 413 flops on `clk` and 89 on `cfg_clk`, each shifted in simulation |
| decoupling | | 600 pF in 17,915 decap cells |
| timing views against flat timing | within 10 ps, view at most 5 ps optimistic | largest difference 1.7 ps, none optimistic |

Power is standard-cell power with the clock trees, on the routed database at the typical corner, with the activity of the testbench runs on the routed netlist over their traffic windows (`make checks`). The SRAM figures rest on the memories' typical model and are estimates. Sign-off's own `power_mw`, 8.74 mW, is also at the typical corner, but it averages the whole workload run, reset and configuration included, where the project's figure takes only the traffic window (225 of 533 us), and it counts the SRAMs (1.34 mW over the whole run) together with the cells.

## Status

Closed: the full-size RTL at `COEF_WIDTH` 18, its bit-exact model and the self-checking testbench (11 runs; bench, coverage and mutants pass in sign-off), the constraints of both modes, the flow from synthesis to a routed GDS with decap, the hand-off views with their own checks, and the whole sign-off of that layout. The project's own checks pass: placement and floorplan, equivalence of the placed netlist with the RTL with no free x, scan shift through every chain, the four-state reset simulation with the bypass multiplexers, the gated-flop share, TopMetal2, the three power figures, the timing views against flat timing, and the abstract against the layout. Every row of [doc/design_review.rst](doc/design_review.rst) is closed.

Open or not checked:

- Density was not checked and the block has no metal fill, which is left to the chip ([doc/integration.rst](doc/integration.rst)). The SRAM macros are checked only at their boundary.
- The views carry one nominal SPEF. The kit's separate minimum, nominal and maximum extraction rules gave more than twice the nominal capacitance on this layout and were not used (run views-01).
- Two of the 30 drawn mutants survive, within the bar of four: `u_fft_engine.u_sequencer.block_tag` never reset, which is loaded at every take before its only use, and `u_dechirp.partial_valid` never reset, which the unit gate, open during reset, clears at the first `clk` edge of any reset. The second shows only with `test_mode` high and a reset pulse while `clk` is stopped, which the specification's minimum reset length in `clk` periods rules out.
- The `arm` case file steps the sweep start in uneven offsets around the ARM write (its generator's timing differs from the RTL's by one edge at 6 of 24 phases); the bench's own stepped trials cover every offset from -3 to +3.
- One coverage gap remains: a kernel access abandoned after a configuration reset (`reg_file.sv`, two lines).
- A formal proof of the two-level clock gating against the RTL before it was inconclusive; the placed netlist is proved equal to the current RTL.
- The timing-view check does not compare minimum period, pulse width, pin capacitances or the views' removal arcs (the resets are false paths for hold), and the typical view and the `shift` mode have no comparison. The abstract check reads the DEF, not the GDS, and compares no antenna data.
- Sign-off's RTL check proves 10,018 of its 10,411 compare points; the other 393, in the dechirp's partial products, rest on 20,000 random cycles.
- The release bars leave out the kit's extra DRC rules at this size; they passed in the closing `make signoff` of the same commit.
- Hold at the fast corner has 27 ps of slack, on a path from a butterfly result flop into `u_wb0`'s write data.

## Building and testing

The project needs the installed `signoff` command (the sign-off), the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), OpenROAD, KLayout, ngspice for the decap deck, Verilator, Python 3 with NumPy, and the IHP SG13G2 PDK under `$PDK_ROOT`.
`build/` holds every result and is never committed.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through sign-off, the model checks, the flow through placement with its floorplan and scan check, equivalence of the placed netlist with the RTL, and the early sign-off of the placed layout |
| `make bench` | every bench run in the project's simulator (sign-off runs them in Verilator) |
| `make place` | synthesis, floorplan, scan swap, macros, pins, power grid, global placement, scan stitching and legalization |
| `make gds` | clock tree, routing with decap and filler, and the merged GDS |
| `make views` | hand-off views: GDS, LEF abstract, netlists, SPEF, constraints of both modes, Liberty for each corner and the clock insertion delays |
| `make signoff` | everything from a clean checkout to GDS and views, then the whole sign-off and the project's own checks |
| `make checks` | the project's own checks alone: scan shift, four-state reset, gated-flop share, TopMetal2, power, timing views and abstract |
| `make model-rtl` | the reference model against the RTL at `COEF_WIDTH` 14, 16 and 18 |

The release bars are checked by `signoff run signoff/rbw_filter.toml --release` after `make signoff`.
The constraints set no slew limit on clock paths, so no clock-slew script of the project's own is needed; sign-off holds the clock pins to 150 ps at the typical corner (62 ps measured).

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `rbw_filter` |
| `tb/` | the self-checking testbench and cell models for own simulations |
| `model/` | bit-exact reference model, vector generator, floating-point and RTL comparisons |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | layout stages from floorplan to detailed routing and the hand-off views |
| `scripts/` | the project's own checks, GDS stream, abstract, clock insertion, decap deck and picture |
| `tools/` | everything that names the team's tools, with their versions |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, floorplan, integration notes, design review |
| `runs/` | run table, sign-off figures and run records |
