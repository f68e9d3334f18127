power-03: baseline and power changes of release 1.3
=====================================================

Release 1.3 lays out release 1.2's function anew and must bring the workload, idle and quarter-rate
standard-cell power to at most 9.140, 0.509 and 3.139 mW. This record gives the baseline of the folded
sources, each change with its measured gain, the attempts that were dropped, and the figures of the
layout that went into sign-off.

Method
------

Every figure is the power check's (``make power``): the routed database with its extracted
parasitics at the typical corner, and the activity of the workload, idle and quarter runs of the locked
testbench on the routed netlist, each over its whole traffic window. The flow from synthesis to a
routed layout takes under two minutes here, so every change was measured on a routed layout rather
than at placement. Layouts that differ only in placement details (a few cells more or less, another
pass of the clock stage) move the workload figure by up to 0.06 mW and the idle figure by up to
0.1 mW, almost all of it in the free-running part of the clock tree. Gains below that are not claimed.

Baseline
--------

The folded sources laid out with release 1.2's flow settings (commit f66184e, spare clusters placed in
the gaps of the legal placement as in 1.1):

============  =========  ========  ==========  ========
figure        1.2        baseline  difference  within 1%
============  =========  ========  ==========  ========
workload      10.155 mW  10.146    -0.1%       yes
idle          0.566 mW   0.520     -8.1%       no
quarter rate  3.488 mW   3.445     -1.2%       no
============  =========  ========  ==========  ========

A second baseline layout, with global routing's overflow rule of the fold, read 10.210, 0.538 and
3.482 mW. The idle difference lies in the free-running part of ``clk``, from the port to the unit
gates, which sets the idle figure: release 1.2 has 22 buffers there (five ``buf_16``, eight ``buf_8``)
at 0.341 mW (run power-02), the baseline 15 at 0.281 mW. The tree is built anew from a placement of a
slightly different netlist (1.1's clip flags and 1.2's decode synthesized in place of the patched
cells), and release 1.1's ECO also hung a clock leaf on a rerouted branch (run hold-01). The quarter-rate
difference, 1.2%, has the same cause; the flops and the combinational logic read within 0.5% of 1.2's
in both runs.

Changes
-------

Gains are against the layout before the change, in mW, for workload, idle and quarter rate.

=====================================================================  ======  ======  ======
change                                                                 work    idle    quarter
=====================================================================  ======  ======  ======
``stream_in``: the input word loads only with a beat                   -0.25   -0.19   -0.29
clock tree: leaf buffers of size 2                                     -0.35   -0.06   -0.15
dechirp: operands hold between beats instead of loading zero          -0.25   +0.02   -0.05
power recovery on paths with slack before detailed routing             -0.10   0.00    -0.03
delay at the clock roots to set the port-register arrival (H1)         +0.03   +0.05   +0.05
results reach a memory's data pins only while it writes                -0.05   -0.01   -0.03
placement density 0.70 in place of 0.60                                -0.21   -0.13   -0.16
clock tree: leaf clusters of up to 80 um                               -0.12   -0.11   n/m
idle counter: upper twelve bits on their own gate                      -0.02   0.00    -0.06
sequencer counts: upper five bits on their own gate                    -0.05   +0.01   0.00
=====================================================================  ======  ======  ======

n/m: not measured in that run. The first three are the breakdown's candidates 3, 1 and 4 (run power-02).
The data gating of the memories also took the SRAM estimate of the workload from 4.382 to 4.074 mW and
of the quarter run from 0.275 to 0.186 mW. The clock root delay is a cost, not a gain: the chip's clock
balance needs the port registers' arrival of 1.2 (review finding H1). The register bridge's hold and
read gates were moved from the unit clock to ``cfg_clk`` for the same reason, so that ``cfg_clk`` can be
delayed to 1.2's arrival rather than arrive late; its power change is below 0.001 mW.

Dropped
-------

================================================================  ==========================================
attempt                                                           result
================================================================  ==========================================
synthesis with a weight on power and a workload dump              +0.03 mW against the plain synthesis
synthesis at high and at maximum effort                           -0.10 and +0.09 mW: within the noise
unit gates moved beside the clock pin and held there              workload +0.02, idle -0.09 mW
clock tree of buffers up to ``buf_4``                             -0.28 mW, but every sink 350 ps later
clock tree without ``buf_16``                                     +0.12 mW
leaf buffers of size 1                                            +0.11 mW, leaf slew 198 ps
no non-default rule on the clock nets                             no change
leaf clusters of up to 30 um                                      +0.36 mW
placement density 0.50, 0.75 and 0.80                             +0.10, +0.08 and -0.04 mW against 0.70
placement without timing weights                                  no change
power recovery keeping 0.1 ns of setup slack                      no change against 0.2 ns
================================================================  ==========================================

The tree of ``buf_4`` and smaller would have needed the port registers' arrival 250 ps earlier than the
rest of the tree, which no delay at the root can give.

Result
------

The layout of commit 85bc8a6 reads 9.091 mW in the workload, 0.365 mW idle (4.0%) and 2.926 mW at
quarter rate (32.2%), with SRAM estimates of 4.075, 0.001 and 0.186 mW. The release run's figures are
in run release-05. The workload target is met by 0.05 mW, about the spread between layouts, so a later
change to the layout must be measured again.

Not measured
------------

Glitches: the gate-level runs are zero-delay. The SRAM figures rest on the memories' typical model,
which counts a single-port write as a read and a write (run power-02).
