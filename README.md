# Cortez-RBW

Cortez-RBW is the chirp-matched resolution-bandwidth filter of a swept-analyzer IF ASIC, in IHP SG13G2 at 117.5 MHz.
It takes the decimated IQ stream of the downconverter, removes the sweep's quadratic phase, convolves each 512-sample overlap-save block with a programmable 512-point kernel spectrum in a radix-2 FFT engine, and returns 384 filtered samples a block to the trace detector.
The block holds about 20,000 standard cells and eight SRAM macros in an L-shaped outline whose notch is left to the downconverter, with full scan and fine clock gating.

![Routed layout](doc/layout.png)

## Targets and results

The figures come from `make signoff` at commit d624f7c (run signoff-03, the same layout as route-04 in [runs/](runs/runs.csv)), at the slow corner (1.08 V, 125 C) with 5% OCV unless a corner is named.

| target | limit | measured |
|---|---|---|
| main clock `clk` | 117.5 MHz (8.51 ns), setup uncertainty 0.26 ns | setup slack +0.931 ns, TNS 0 |
| configuration clock `cfg_clk` and scan shift | 40 MHz; 25 MHz in `shift` | setup slack +14.23 ns in `shift` |
| hold, both modes | met at slow and fast, uncertainty 50 ps | +0.298 ns slow, +0.068 ns fast |
| port budgets | 3.4 ns in, 4.25 ns to and from the detector, 11 ns on the register port | met (sign-off `sdc`, `slack`) |
| block latency `block_cycles` | at most 6,000 cycles | 5,632 (bench `workload` and `quarter`) |
| butterfly latency | at most 8 cycles | 7 (RTL assertion, every run) |
| static IR drop | 3% per rail | 0.042% (0.50 mV) |
| top layer | TopMetal1, nothing on TopMetal2 | met (sign-off `routing`, own TopMetal2 check) |
| idle power | at most 15% of the workload's standard-cell power | 0.422 of 10.223 mW, 4.1% |
| quarter-rate power | at most 40% | 3.407 of 10.223 mW, 33.3% |
| macro power (workload, idle, quarter) | reported | 4.392, 0.001, 0.278 mW |
| flops behind clock gates | at least 90% | 2,964 of 2,978, 99.5% |
| utilization of the L core at the start of placement | 53% | 52.7% of 1,790,784 um2 (56.1% after the tree and repairs) |
| cells | about 31,000 (estimate); ceiling 62,000 | 18,472 at the first synthesis (`COEF_WIDTH` 16); 20,240 after synthesis at 18, 27,138 placed with tree and repair buffers |
| DRC, LVS, antennas, router | clean | 0, 0, 0, 0 |
| scan | full scan, 8 chains | 2,978 scan flops; chains of 412 or 413 flops on `clk` and 89 on `cfg_clk`, each shifted in simulation |

Power is standard-cell power with the clock tree on the routed database at the typical corner, with the activity of the testbench runs on the routed netlist (`make checks`); the macro figures rest on the memories' typical model and are estimates.

## Status

The RTL is frozen at commit d624f7c, as the specification states. A later RTL change needs a reason from a report, a review or a failing test.

Closed: the full-size RTL at `COEF_WIDTH` 18, its bit-exact model and the self-checking testbench (11 runs, bench, coverage and mutants pass in sign-off), the constraints of both modes, the flow from synthesis to a routed GDS and the hand-off views, and the whole sign-off of that layout. The project's own checks pass: scan shift through all chains, the four-state reset simulation, the gated-flop share, TopMetal2 and the three power figures.

Open:

- The cell count is 20,240 against the estimate of about 31,000, although `COEF_WIDTH` is at the top of its range. The estimate does not match the design as built; nothing is padded or cut.
- DRC runs the kit's main and extra rules (signoff-04), but not density, and the block has no metal fill. The SRAM macros are checked only at their boundary.
- The project's equivalence job lets an x that synthesis reports in the reference take any value. Sign-off's own `equiv` and `rtl` checks, which do not use that job, pass.
- Two of the 30 drawn mutants survive, within the bar of four: `u_fft_engine.u_sequencer.block_tag` never reset, which is loaded at every take before its only use, and `u_dechirp.partial_valid` never reset, which the unit gate, open during reset, loads with the reset value of the stage before it at the first edge of any reset. Neither shows at a port in any run.
- The hand-off SDC covers the functional mode, the SPEF is one nominal extraction, and the Liberty views were not checked against flat timing at a top level.
- A formal proof of the two-level clock gating against the RTL before it was inconclusive; the placed netlist is proved equal to the current RTL, and the port traces of every bench run are unchanged.
- The `arm` run accepts either the old or the new coefficient set for each trial near an ARM write, checks that it agrees with ARMED and that no set is mixed, but does not pin which trial meets the ARM write on the same edge.
- The rows of [doc/design_review.rst](doc/design_review.rst) marked open.

`make signoff` at commit f04c6bb, with the kit's extra DRC rules on, rebuilt the block from synthesis and gave SIGNOFF PASS rbw_filter: 30 passed (run signoff-04 in [runs/](runs/signoff-04.rst)), and every check of the project's own passed. The RTL and the layout are those of the freeze at d624f7c (signoff-03).

## Building and testing

The project needs the installed `signoff` command (the sign-off), the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator, Python 3 with NumPy, and the IHP SG13G2 PDK under `$PDK_ROOT`.
`build/` holds every result and is never committed.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through sign-off, the model checks, the flow through placement with its floorplan and scan check, equivalence of the placed netlist with the RTL, and the early sign-off of the placed layout |
| `make bench` | every bench run in the project's simulator (sign-off runs them in Verilator) |
| `make place` | synthesis, floorplan, scan swap, macros, pins, power grid, global placement, scan stitching and legalization |
| `make gds` | clock tree, routing and the merged GDS |
| `make views` | hand-off views: GDS, LEF abstract, Liberty for each corner, netlist, SPEF and SDC |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off and the project's own checks |
| `make checks` | the project's own checks alone: scan shift, four-state reset, gated-flop share, TopMetal2 and power |
| `make model-rtl` | the reference model against the RTL at `COEF_WIDTH` 14, 16 and 18 |

Flat timing across a hierarchy does not apply, because the block is a single level. The constraints set no slew limit on clock paths, so no clock-slew script of the project's own is needed; sign-off holds the clock pins to 150 ps at the typical corner (63 ps measured).

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `rbw_filter` |
| `tb/` | the self-checking testbench and a clock-gate model for own simulations |
| `model/` | bit-exact reference model, vector generator, floating-point and RTL comparisons |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | layout stages from floorplan to detailed routing and the hand-off views |
| `scripts/` | the project's own checks, GDS stream, abstract and picture |
| `tools/` | everything that names the team's tools, with their versions |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, floorplan, integration notes, design review |
| `runs/` | run table, sign-off figures and run records |
