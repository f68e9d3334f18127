power-04: power of the 1.4 layout at both clocks
================================================

Release 1.4 measures power by release 1.3's method (runs power-02 and power-03) on its routed database
at both speed grades: the 117.5 MHz case set with ``clk`` at 8.51 ns against the limits of the handheld,
and the 125 MHz set with ``clk`` at 8.000 ns, whose figures are reported with both ratios. The layout is
that of commit a3e7528 (run timing-02), whose routed DEF the later commits leave unchanged.

Method
------

``make power`` now runs ``power-117`` and ``power-125`` and fails if either does. Each runs the
``workload``, ``idle`` and ``quarter`` cases of its set on the routed netlist in the simulator with
``+period_ns`` at its period, reads the activity into the timer at the typical corner with the routed
parasitics, and writes ``build/checks/power_117.txt`` or ``power_125.txt``. As in 1.3, a run that fails
its bench or is cut, a window that is not the case file's and an unknown-net share over its limit each
fail the check, and now so does a run whose printed ``clk`` period is not the grade's.

The analysis takes the activity of the free-running clock tree from the constrained period, not from
the dump. Since the functional constraints carry 8.000 ns, each grade is analysed with a copy of them
whose ``clk`` period is the grade's. With the constraints as they stand, the 117.5 MHz idle run read
0.326 mW instead of 0.310 mW on an earlier layout of this release. The 125 MHz runs leave the same nets
unknown as the 117.5 MHz runs (442, 17,888 and 1,013 of 27,743), so both sets keep release 1.2's limits
plus half a point.

Results
-------

Standard-cell power with the clock trees, and the SRAM estimates, in mW::

    power: pass workload standard-cell power 9.112 mW, limit 9.364 mW
    power: pass idle standard-cell power 0.350 mW, limit 0.509 mW
    power: pass quarter standard-cell power 2.918 mW, limit 3.139 mW
    power: pass workload macro power 4.055 mW, limit 4.075 mW
    power: pass idle macro power 0.001 mW, limit 0.001 mW
    power: pass quarter macro power 0.181 mW, limit 0.186 mW

=====================================  ===============  ===============  ================
figure                                 1.3, 117.5 MHz   1.4, 117.5 MHz   1.4, 125 MHz
=====================================  ===============  ===============  ================
workload                               9.091            9.112            9.711
idle, and share of the workload        0.365, 4.0%      0.350, 3.8%      0.369, 3.8%
quarter rate, and share                2.926, 32.2%     2.918, 32.0%     3.108, 32.0%
SRAM estimates                         4.075, 0.001,    4.055, 0.001,    4.340, 0.001,
                                       0.186            0.181            0.193
sign-off ``power_mw``                  7.885            not run          8.159
=====================================  ===============  ===============  ================

At 117.5 MHz every limit holds: the workload is 0.252 mW under its 9.364 mW, idle and quarter rate under
1.3's targets, and the SRAM estimates under 1.3's. The 125 MHz set keeps the beats per cycle of the
117.5 MHz set, so its figures are the 117.5 MHz ones scaled by the clock, 8.51 / 8.000 = 1.064, within
0.2%. Sign-off's
``power_mw``, the whole 125 MHz workload run with the SRAMs counted among the cells, is 8.159 mW against
the goal of 8.64 mW (run signoff-11). 2,970 of 2,984 flops stand behind clock gates (99.5%), with 85 spare
flops not counted.

The first layout closed at 8.000 ns (layout b of run timing-02) met every standard-cell limit with
9.022, 0.309 and 2.854 mW, but its SRAM estimates came out at 4.0754 and 0.1865 mW against 1.3's 4.0745
and 0.1862 mW, from longer wires on the memories' outputs. Placing the first cell of each output at its
pin took them to 4.055 and 0.181 mW. The standard cells then carry those wires instead, and the workload
rose by 0.090 mW, idle by 0.041 mW and quarter rate by 0.064 mW, within the spread between layouts.

Against release 1.3
-------------------

``make power-breakdown`` with ``make power-breakdown-1.3`` on 1.3's release build and ``make
power-against-1.3`` set both layouts side by side by unit, at 117.5 MHz. The 1.3 breakdown gives 1.3's
release figures to the last digit. The units that moved by more than 5 uW in the workload (mW):

===========================  ======  ======  =======  ======  =======
unit                         1.3     1.4     change   idle    quarter
===========================  ======  ======  =======  ======  =======
butterfly                    5.475   5.539   +0.064   0.000   +0.020
clock tree ``cfg_clk``       0.021   0.028   +0.006   +0.006  +0.006
clock tree ``clk``           1.851   1.836   -0.015   -0.021  -0.021
kernel port                  0.051   0.044   -0.006   0.000   -0.002
bank wrappers ``u_wb1/2``    0.100   0.086   -0.014   0.000   -0.004
output buffer wrapper        0.055   0.029   -0.026   0.000   -0.007
all standard cells           9.091   9.112   +0.021   -0.015  -0.007
===========================  ======  ======  =======  ======  =======

The power given up for speed is the butterfly's, +0.064 mW in the workload, of which +0.051 mW is
sequential: with recovery working against 8.000 ns, fewer of its registers' and partial products'
cells were downsized. Every other unit moved by less than the 0.06 mW that layouts differing only in
placement details spread (run power-03), and the free-running ``clk`` tree, which idle pays for, is
0.021 mW lower. The handheld's workload limit of 9.364 mW lies 0.224 mW above 1.3's target of 9.140 mW
for one layout serving both grades, and this layout uses 0.021 mW of it over 1.3's figure.

Checks seen to fail
-------------------

On an earlier layout of this release, with limits below the measured figures
(``WORKLOAD_POWER_MAX_MW_117=9.000 IDLE_POWER_MAX=3 QUARTER_POWER_MAX=30``)::

    FAIL power: workload standard-cell power 9.022 mW, over 9.000 mW
    FAIL power: idle/workload at 3.4%, over 3%
    FAIL power: quarter/workload at 31.6%, over 30%

With a copy of the testbench that ignores ``+period_ns``, at the 125 MHz grade::

    FAIL power: workload: the run's clk period is 8.510 ns, not 8.000 ns

and with constraints that hold no ``clk`` clock, the check stops before any run. On layout b the
117.5 MHz quarter-rate SRAM limit failed on the real figure (0.187 mW, over 0.186 mW).

Not run
-------

The breakdown was run at 117.5 MHz only; the script takes the 125 MHz set as well. Glitches are not
counted, since the gate runs have no delays, and the SRAM figures rest on the memories' typical model.
