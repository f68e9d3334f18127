power-05: power of the 1.4c layout at both clocks
=================================================

Release 1.4c measures power by release 1.4's method (run power-04) on the routed database of its
compact L, commit 46d0fb3 (run timing-03), at both speed grades: the 117.5 MHz set with ``clk`` at
8.51 ns against 1.4's limits, and the 125 MHz set with ``clk`` at 8.000 ns, reported with both ratios.
No setting of the power method changed.

Results
-------

``make power`` on the routed layout, standard-cell power with the clock trees, and the SRAM estimates::

    power: pass workload standard-cell power 9.196 mW, limit 9.364 mW
    power: pass idle standard-cell power 0.341 mW, limit 0.509 mW
    power: pass quarter standard-cell power 2.946 mW, limit 3.139 mW
    power: pass workload macro power 4.055 mW, limit 4.075 mW
    power: pass idle macro power 0.001 mW, limit 0.001 mW
    power: pass quarter macro power 0.181 mW, limit 0.186 mW

=====================================  ===============  ===============  ===============  ===============
figure, mW                             1.4, 117.5 MHz   1.4c, 117.5 MHz  1.4, 125 MHz     1.4c, 125 MHz
=====================================  ===============  ===============  ===============  ===============
workload                               9.112            9.196            9.711            9.802
idle, and share of the workload        0.350, 3.8%      0.341, 3.7%      0.369, 3.8%      0.360, 3.7%
quarter rate, and share                2.918, 32.0%     2.946, 32.0%     3.108, 32.0%     3.139, 32.0%
SRAM estimates                         4.055, 0.001,    4.055, 0.001,    4.340, 0.001,    4.339, 0.001,
                                       0.181            0.181            0.193            0.193
sign-off ``power_mw``                  not run          not run          8.159            8.203
=====================================  ===============  ===============  ===============  ===============

Every limit holds at 117.5 MHz: the workload is 0.168 mW under 9.364 mW, idle and quarter rate under
their targets, and the SRAM estimates equal 1.4's to the microwatt, since the first cell of each read
output stands at its pin as in 1.4. Both ratios hold at both grades. Sign-off's ``power_mw``, the
whole 125 MHz workload run with the SRAMs counted among the cells, is 8.203 mW against the goal of
8.64 mW (run signoff-13). 2,970 of 2,984 flops stand behind clock gates (99.5%), with 75 spare flops
not counted.

Against release 1.4
-------------------

``make power-breakdown-1.4`` on the release build of 1.4 (its rebuild from c5df7e0, equal to its
digests), ``make power-breakdown`` and ``make power-against-1.4`` set both layouts side by side at
117.5 MHz. The 1.4 breakdown gives 1.4's release figures to the last digit (9.112, 0.350, 2.918 mW).

By component over cells and macros, in mW (switching is the power of the wires and input pins that
each cell drives, so it carries the wires' share)::

    component  workload 1.4  1.4c    change   idle change  quarter change
    internal   9.247         9.213   -0.034   -0.031       -0.035
    switching  3.900         4.018   +0.118   +0.023       +0.063
    leakage    0.020         0.020    0.000    0.000        0.000

The units that moved by more than 5 uW in the workload (mW):

===========================  ======  ======  =======  ======  =======
unit                         1.4     1.4c    change   idle    quarter
===========================  ======  ======  =======  ======  =======
butterfly                    5.539   5.595   +0.056   0.000   +0.015
input stream                 0.108   0.124   +0.017   0.000   +0.018
dechirp                      0.532   0.544   +0.013   0.000   +0.003
bank wrapper ``u_wb2``       0.037   0.047   +0.010   0.000   +0.003
block writer                 0.167   0.176   +0.009   0.000   +0.002
bank wrapper ``u_wb1``       0.049   0.055   +0.006   0.000   +0.002
twiddle table                0.174   0.180   +0.006   0.000   +0.002
clock tree ``cfg_clk``       0.028   0.021   -0.006   -0.006  -0.006
kernel port                  0.044   0.037   -0.007   0.000   -0.002
clock tree ``clk``           1.836   1.822   -0.014   -0.003  -0.006
all standard cells           9.112   9.196   +0.085   -0.009  +0.028
===========================  ======  ======  =======  ======  =======

The workload rose by 0.085 mW, all of it in switching: the cells' own internal power fell by 0.034 mW
and the wires and pins they drive rose by 0.118 mW. Most of it is in the butterfly's combinational
logic (+0.044 mW) and the input stream (+0.017 mW), whose nets were not traced further, while the
``clk`` tree, 11 levels from a root below the inner corner, takes 0.014 mW less. Idle, which pays
for the free-running trees alone, fell by 0.009 mW. The rise is within the 0.06 to 0.1 mW that layouts
differing only in placement details spread (run power-03), and the handheld's limit still holds
0.168 mW in hand.

Not run
-------

The breakdown was run at 117.5 MHz only. Glitches are not counted, since the gate runs have no delays,
and the SRAM figures rest on the memories' typical model.
