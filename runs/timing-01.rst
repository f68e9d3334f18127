timing-01: release 1.3's routed layout at 8.000 ns
==================================================

Release 1.4 closes ``clk`` at 125 MHz (8.000 ns). Its timing work starts from release 1.3's routed
database, built from commit 8d1b2cc in the release run signoff-10, timed with the functional
constraints at the new period. Those constraints are release 1.3's ``constraints/func.sdc``, read
from the tree of the rebuilt commit, with the ``clk`` period and the three bounds of one ``clk``
period (the reset assertion and both directions between ``clk`` and ``cfg_clk``) set to 8.000 ns. The rule that writes them fails unless it finds exactly one
period and three bounds at 8.51 ns and leaves no 8.51 behind. ``cfg_clk`` stays at 25 ns, and the
uncertainties (0.26 ns setup, 0.05 ns hold), the 5% derates and the port delays are the file's own.

``scripts/timing_baseline.tcl`` times the layout in the layout tool, one corner a session, as sign-off
does: the slow corner (1.08 V, 125 C) with the views' maximum-RC SPEF and the fast corner with the
minimum-RC SPEF, each at 8.000 and at 8.51 ns. It writes the worst path at every endpoint, the points
of each failing path, the worst path from each startpoint behind every failing endpoint, and the hold
slack at every SRAM input pin. ``scripts/timing_classes.py`` sorts the endpoints into classes and checks
its sums against the timer's worst slack and total. The whole run took 13 s::

    make baseline BASELINE_BUILD=<build of 1.3 holding layout/final.odb and views/>

Without ``BASELINE_BUILD`` the rule reads a rebuild of 1.3 from its commit (``make release-build
RELEASE=1.3``, or ``make rebuild-release RELEASE=1.3``, which also compares it with the digests). Such
a rebuild, equal to release 1.3's digests, gives the same class table to the last digit.

Setup against the release run
-----------------------------

At 8.51 ns the script gives the release run's figures (run release-05) within 1.3 ps, and
``make baseline`` fails if any of the three checked figures is more than 5 ps away:

===========  ======================  ===========
figure       release run (sign-off)  this script
===========  ======================  ===========
setup, slow  +0.226 ns               +0.2245 ns
hold, slow   +0.287 ns               +0.2874 ns
setup, fast  +2.743 ns               +2.7425 ns
hold, fast   +0.063 ns               +0.0638 ns
===========  ======================  ===========

Sign-off's timing checks were also run once at 8.000 ns on the same layout, from a copy of the
configuration whose ``func`` mode names the derived constraints (``--only timing``, a build of 8d1b2cc
whose routed DEF equals the release run's byte for byte). Only ``slack`` fails. ``clocks``, ``sdc``,
``constrained``, ``exceptions``, ``electrical``, ``corners`` and ``parasitics`` pass at 8.000 ns::

    fail setup/func/slow_1p08V_125C: -0.28418 ns (at least 0), u_fft_engine.u_sequencer.source_b$_DFF_PN1_/Q
        to u_fft_engine.u_butterfly.u_complex_multiplier.partial_low[0][25]$_DFF_P_/D; 25 of 9536 endpoints miss, by 2.911 ns in all

========================  ===================  =======================
figure at 8.000 ns        this script          sign-off, timing checks
========================  ===================  =======================
setup, slow               -0.2855 ns           -0.2842 ns
failing endpoints, total  25, -2.932 ns        25, -2.911 ns
setup, fast               +2.2325 ns           +2.2326 ns
hold, slow and fast       +0.2874, +0.0638 ns  +0.2875, +0.0635 ns
========================  ===================  =======================

Classes
-------

Every endpoint is put in the class of its worst path, by that path's launch and capture points. The
rules are tried in the order below and the first that holds takes the path. A path that meets none,
or a line that cannot be read, stops the classifier (``make check-timing-classes-bad`` plants both).

==========  ================================================================================================
class       launch and capture
==========  ================================================================================================
port        launch or capture at a port
clock_gate  capture at the enable (GATE) of a clock gate cell
scan        capture at the scan data or scan enable pin of a scan flop
sram_read   launch at an SRAM macro
crossbar    capture at an input pin of an SRAM macro
control     launch at a register of ``u_fft_engine.u_sequencer`` or a slot flag, capture in ``u_fft_engine``
products    launch in ``u_fft_engine``, capture at a register of ``u_fft_engine.u_butterfly``
others      launch and capture at any other register
==========  ================================================================================================

The slot flags are the one-bit registers that travel with each butterfly slot (``multiply_N``,
``negate_N``, ``b_bank_N`` and the like), so that ``b_bank_2``, which selects the operand of 64 muxes
as ``source_b`` selects the pair, is counted with the sequencer. The ``crossbar`` class takes every
SRAM input, the working banks' address, write data and enables as well as the write ports of
``u_kb``, ``u_ob`` and the sample buffers.

At 8.000 ns (ns; timed and failing endpoints, worst and total slack at slow setup, then the worst
slack of the other checks):

==========  ======  =======  ======  ======  =========  ==========  =========
class       timed   failing  worst   total   hold slow  setup fast  hold fast
==========  ======  =======  ======  ======  =========  ==========  =========
port        3,316   0        +0.072          +0.287     +2.232      +0.098
clock_gate  113     0        +0.989          +0.513     +5.096      +0.167
scan        2,976   0        +5.156          +0.369     +6.785      +0.105
sram_read   256     0        +0.172          +4.752     +4.992      +1.696
crossbar    358     0        +4.310          +0.341     +6.392      +0.064
control     572     23       -0.285  -2.868  +0.456     +4.569      +0.139
products    234     0        +0.179          +0.420     +4.667      +0.152
others      2,374   2        -0.046  -0.064  +0.411     +4.571      +0.133
all         10,199  25       -0.285  -2.932  +0.287     +2.232      +0.064
==========  ======  =======  ======  ======  =========  ==========  =========

Nothing fails at the fast corner, and no hold check fails at either corner. Hold does not depend on the
``clk`` period, so every hold figure is also the layout's at 8.51 ns.

Failing paths
-------------

23 of the 25 failing endpoints are the top bits (22 to 25) of the four partial products, and all 23
start at ``source_b``, which chooses the pair of working banks for the bank swap. The flop drives four
loads (50 fF), the swap muxes sit behind three inverters and a buffer, and the operand select and the
8 x 16 partial product follow. Its clock arrives 0.095 ns after the partial registers' clock, because
``source_b`` sits behind the sequencer's pass gate inside the engine's unit gate. Behind ``source_b``
at the same endpoints the worst other startpoints are the bank read registers
(``u_fft_engine.u_butterfly.g_bank[*].data``, -0.089 ns at 2 endpoints), ``b_bank_2`` (-0.086 ns at 2)
and ``kernel_word`` (-0.006 ns at 1). The three worst, with the first and last stages of each::

    -0.285 ns setup, u_fft_engine.u_sequencer.source_b$_DFF_PN1_/Q to u_fft_engine.u_butterfly.u_complex_multiplier.partial_low[0][25]$_DFF_P_/D
        clock at launch 1.728 ns, at capture 1.632 ns, pessimism removed 0.089 ns, library setup 0.329 ns
          2.217        v u_fft_engine.u_sequencer.source_b$_DFF_PN1_/Q (sg13g2_sdfrbpq_2)
          2.363  0.147 ^ _19586_/Y (sg13g2_inv_4)
          2.480  0.116 v rebuffer7293/Y (sg13g2_inv_8)
        ... 35 cells, 6.637 ns ...
          9.417  0.165 ^ _25158_/Y (sg13g2_xnor2_1)
          9.417  0.000 ^ u_fft_engine.u_butterfly.u_complex_multiplier.partial_low[0][25]$_DFF_P_/D (sg13g2_sdfrbpq_1)
          9.132 required
    -0.249 ns setup, u_fft_engine.u_sequencer.source_b$_DFF_PN1_/Q to u_fft_engine.u_butterfly.u_complex_multiplier.partial_high[2][24]$_DFF_P_/D
        clock at launch 1.728 ns, at capture 1.634 ns, pessimism removed 0.089 ns, library setup 0.329 ns
          2.217        v u_fft_engine.u_sequencer.source_b$_DFF_PN1_/Q (sg13g2_sdfrbpq_2)
          2.585  0.369 ^ _18343_/Y (sg13g2_inv_1)
          3.177  0.592 v _20584_/Y (sg13g2_a22oi_1)
        ... 27 cells, 5.807 ns ...
          9.382  0.207 ^ _26924_/X (sg13g2_xor2_1)
          9.383  0.000 ^ u_fft_engine.u_butterfly.u_complex_multiplier.partial_high[2][24]$_DFF_P_/D (sg13g2_sdfrbpq_1)
          9.134 required
    -0.209 ns setup, u_fft_engine.u_sequencer.source_b$_DFF_PN1_/Q to u_fft_engine.u_butterfly.u_complex_multiplier.partial_low[1][25]$_DFF_P_/D
        clock at launch 1.728 ns, at capture 1.607 ns, pessimism removed 0.089 ns, library setup 0.329 ns
          2.217        v u_fft_engine.u_sequencer.source_b$_DFF_PN1_/Q (sg13g2_sdfrbpq_2)
          2.363  0.147 ^ _19586_/Y (sg13g2_inv_4)
          2.548  0.185 v rebuffer8361/Y (sg13g2_inv_1)
        ... 33 cells, 6.376 ns ...
          9.316  0.202 ^ remap8671/X (sg13g2_xor2_1)
          9.316  0.000 ^ u_fft_engine.u_butterfly.u_complex_multiplier.partial_low[1][25]$_DFF_P_/D (sg13g2_sdfrbpq_1)
          9.107 required

The other two are the dechirp's complex sums, from its partial products into bit 33 of ``sum_i`` and
``sum_q``. Their launch clock arrives 0.18 to 0.19 ns after the capture clock::

    -0.046 ns setup, u_dechirp.partial_q_sine_low[0]$_DFF_P_/Q to u_dechirp.sum_i[33]$_DFF_P_/D
        clock at launch 1.789 ns, at capture 1.601 ns, pessimism removed 0.097 ns, library setup 0.332 ns
          2.211        ^ u_dechirp.partial_q_sine_low[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        ... 41 cells, 6.940 ns ...
          9.152  0.000 ^ u_dechirp.sum_i[33]$_DFF_P_/D (sg13g2_sdfrbpq_1)
          9.106 required
    -0.018 ns setup, u_dechirp.partial_i_sine_low[1]$_DFF_P_/Q to u_dechirp.sum_q[33]$_DFF_P_/D
        clock at launch 1.779 ns, at capture 1.600 ns, pessimism removed 0.097 ns, library setup 0.333 ns
          2.244        v u_dechirp.partial_i_sine_low[1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        ... 36 cells, 6.878 ns ...
          9.122  0.000 ^ u_dechirp.sum_q[33]$_DFF_P_/D (sg13g2_sdfrbpq_1)
          9.104 required

At 8.51 ns the worst path of 1.3 is the first of these, with 0.51 ns more::

    +0.225 ns setup, u_fft_engine.u_sequencer.source_b$_DFF_PN1_/Q to u_fft_engine.u_butterfly.u_complex_multiplier.partial_low[0][25]$_DFF_P_/D
        clock at launch 1.728 ns, at capture 1.632 ns, pessimism removed 0.089 ns, library setup 0.329 ns
          2.217        v u_fft_engine.u_sequencer.source_b$_DFF_PN1_/Q (sg13g2_sdfrbpq_2)
          2.363  0.147 ^ _19586_/Y (sg13g2_inv_4)
          2.480  0.116 v rebuffer7293/Y (sg13g2_inv_8)
          2.576  0.097 ^ _18345_/Y (sg13g2_inv_4)
          2.794  0.217 ^ rebuffer7237/X (sg13g2_buf_1)
          2.987  0.193 v _19921_/Y (sg13g2_a22oi_1)
          3.196  0.210 ^ _19922_/Y (sg13g2_inv_2)
          3.434  0.238 v _19925_/Y (sg13g2_a22oi_1)
        ... 25 cells, 4.966 ns ...
          8.936  0.194 ^ _25146_/Y (sg13g2_a21oi_1)
          9.116  0.181 v _25149_/Y (sg13g2_a21oi_1)
          9.252  0.136 ^ _25155_/Y (sg13g2_nor2b_1)
          9.417  0.165 ^ _25158_/Y (sg13g2_xnor2_1)
          9.417  0.000 ^ u_fft_engine.u_butterfly.u_complex_multiplier.partial_low[0][25]$_DFF_P_/D (sg13g2_sdfrbpq_1)
          9.642 required

The three worst endpoints of each class at slow setup, including the classes that pass::

    port        +0.072  scan_en to u_block_writer.write_data[28]$_DFF_P_/SCE (and bits 26, 24)
    clock_gate  +0.989  u_fft_engine.u_sequencer.busy$_DFF_PN0_/Q to u_block_writer.g_queue[31].u_gate.u_cell/GATE
                +0.991  the same to g_queue[15]
                +1.000  u_reg_file.idle_timeout[10]$_DFFE_PN1P_/Q to u_block_writer.u_unit_gate.u_cell/GATE
    scan        +5.156  u_dechirp.operand_data[11]$_DFF_P_/Q to u_dechirp.table_data[17]$_DFF_P_/SCD
                +5.573  u_dechirp.operand_data[9]$_DFF_P_/Q to u_dechirp.table_data[18]$_DFF_P_/SCD
                +5.597  u_dechirp.operand_data[5]$_DFF_P_/Q to u_dechirp.operand_data[9]$_DFF_P_/SCD
    sram_read   +0.172  u_kb.u_macro/A_DOUT[23] to u_fft_engine.u_kernel_port.kernel_word[23]$_DFF_P_/D
                +0.204  the same for bit 24, +0.206 for bit 20
    crossbar    +4.310  u_fft_engine.bank_write_enable[1]$_DFF_PN0_/Q to u_wb1.u_macro/A_DIN[19]
                +4.490  u_fft_engine.pp_rd_en$_DFF_PN0_/Q to u_pp1.u_macro/A_WEN
                +4.569  the same to u_pp1.u_macro/A_MEN
    control     -0.285, -0.249, -0.209  source_b into the partial products (above)
    products    +0.179  u_fft_engine.u_butterfly.u_complex_multiplier.carry_real$_DFF_P_/Q to ...sum_real[34]$_DFF_P_/D
                +0.216  the same to sum_real[35]
                +0.221  ...u_complex_multiplier.addend[2][0]$_DFF_P_/Q to ...sum_imag[34]$_DFF_P_/D
    others      -0.046, -0.018  the dechirp's complex sums (above)
                +0.007  u_stream_in.beat_start$_DFF_PN0_/Q to u_dechirp.phase_accumulator[31]$_DFF_PN0_/D

The same lists for hold at both corners, and setup at fast, are in ``classes.txt`` of the run.

Hold at the SRAM inputs
-----------------------

Worst hold slack per macro and pin group, slow / fast, in ns. The byte masks, the BIST pins, ``A_DLY``
and the unused enables and data of the output buffer's two ports are held by constants and have no
check.

=====  ====  ===============  ===============  ===============  ===============  ===============
macro  port  ADDR             DIN              MEN              WEN              REN
=====  ====  ===============  ===============  ===============  ===============  ===============
u_kb   A     +0.481 / +0.142  +0.353 / +0.093  +0.579 / +0.161  +0.632 / +0.182  +0.546 / +0.150
u_ob   A     +0.420 / +0.134  +0.347 / +0.064  +1.284 / +0.413  +1.284 / +0.415
u_ob   B     +0.464 / +0.142                   +0.698 / +0.214                   +0.664 / +0.203
u_pp0  A     +0.403 / +0.148  +0.367 / +0.133  +0.724 / +0.210  +0.444 / +0.118  +0.693 / +0.200
u_pp1  A     +0.586 / +0.154  +0.341 / +0.120  +0.816 / +0.237  +0.693 / +0.191  +0.783 / +0.227
u_wb0  A     +0.458 / +0.114  +0.437 / +0.100  +0.538 / +0.137  +1.588 / +0.536  +0.506 / +0.128
u_wb1  A     +0.414 / +0.115  +0.342 / +0.094  +0.667 / +0.186  +1.721 / +0.574  +0.725 / +0.208
u_wb2  A     +0.445 / +0.145  +0.471 / +0.105  +0.644 / +0.171  +0.757 / +0.186  +0.611 / +0.160
u_wb3  A     +0.392 / +0.137  +0.396 / +0.131  +0.605 / +0.167  +0.558 / +0.169  +0.572 / +0.156
=====  ====  ===============  ===============  ===============  ===============  ===============

The least margin is on write data: +0.341 ns at slow (``u_pp1``, ``A_DIN[15]``) and +0.064 ns at fast
(``u_ob``, ``A_DIN[27]``, the block's worst hold path).

What power recovery and density took
------------------------------------

Release 1.3 changed two settings for power: global placement at a density of 0.70 (0.60 before) and
power recovery with 0.35 ns of setup margin before detailed routing. Three more layouts were built from
8d1b2cc's sources with (a) no power recovery, (b) density 0.60 and (c) both reverted, each by
``make gds`` and the views' SPEFs in a clone of its own, and timed by the same rule. A fourth, unchanged
clone built a routed DEF equal to the release run's byte for byte, so the flow gives the same layout
from the same sources. Worst slack per class at slow setup, 8.000 ns, with the failing count and total
where some fail:

=======================  ==================  ===============  =================  ==============
class, slow setup        1.3                 a: no recovery   b: density 0.60    c: both
=======================  ==================  ===============  =================  ==============
port                     +0.072              +0.679           +0.444             +0.651
clock_gate               +0.989              +0.931           +1.327             +1.477
scan                     +5.156              +5.805           +5.953             +5.956
sram_read                +0.172              +0.447           +0.520             +0.522
crossbar                 +4.310              +4.376           +4.261             +4.310
control                  23, -0.285, -2.868  +0.327           6, -0.159, -0.511  +0.443
products                 +0.179              +0.496           +0.014             +0.485
others                   2, -0.046, -0.064   +0.415           1, -0.056, -0.056  +0.440
setup, slow, at 8.51 ns  +0.225              +0.837           +0.351             +0.950
hold, slow and fast      +0.287, +0.064      +0.286, +0.073   +0.225, +0.065     +0.225, +0.076
area with macros (um2)   1,010,867           1,014,796        1,012,328          1,015,454
=======================  ==================  ===============  =================  ==============

Power recovery took 0.61 ns from the sequencer control, 0.61 ns from the port paths, 0.46 ns from the
dechirp sums, 0.32 ns from the products and 0.28 ns from the SRAM reads, and less than 0.07 ns from the
clock-gate enables and the SRAM inputs. Without it nothing fails at 8.000 ns. The density change is
mixed: with recovery on, 0.60 gives the control paths 0.13 ns and the SRAM reads 0.35 ns but takes
0.17 ns from the products, and with recovery off it moves none of the four closest classes by more
than 0.12 ns. Each setting was built once, so differences of about 0.1 ns between these
layouts are not put down to the setting.

Candidate fixes
---------------

None is applied here. Gains are at slow setup, 8.000 ns, read from the paths above.

=========================================  ==========================================================
candidate                                  expected gain
=========================================  ==========================================================
power recovery against 8.000 ns, or less   up to variant (a): every class passes, worst +0.33 ns;
                                           recovery saved 0.10 mW of workload power (run power-03)
copies of ``source_b`` by the swap muxes   -0.285 to -0.089 ns, 25 to 5 failing endpoints,
                                           total -2.932 to -0.270 ns
copies of ``b_bank_2`` as well             4 failing endpoints, total -0.157 ns
bank read registers into partial products  -0.089 ns at 2 endpoints; recovery took 0.32 ns here
dechirp complex sums                       -0.046 ns at 2 endpoints; recovery took 0.46 ns here,
                                           and the launch clock is 0.19 ns late
placement density 0.60                     not a fix alone: control +0.13, products -0.17 ns,
                                           and 0.21 mW of workload power (run power-03)
=========================================  ==========================================================

Once the flow's constraints carry 8.000 ns, its own repair and recovery work against the new period,
so the first candidate is tried by rebuilding. Copies of ``source_b``, which changes only between
passes, and of ``b_bank_2`` that load at the same edges as the originals keep the butterfly's stages
and every port's cycle behaviour. A copy of ``source_b`` clocked ahead of the sequencer's pass gate
launches earlier, which also gains part of the 0.095 ns by which its clock trails the partial
registers'.

Close behind the failing classes at 8.000 ns are the ``scan_en`` input into the block writer's scan
enables under the one-period bound between the clocks (+0.072 ns, where recovery took 0.61 ns),
the kernel bank's read into ``kernel_word`` (+0.172 ns, the candidate of a first flop at the macro's
pins) and the product into the complex sum (+0.179 ns). The working banks' reads keep 1.5 ns and their
inputs 4.3 ns of setup, so a later bank clock has room on address and write data. Their inputs keep
as little as +0.342 ns of hold at slow (``u_wb1`` write data), and a later bank clock takes that first
(review finding J4).

Not run
-------

The script times the ``func`` mode only. The typical corner and the ``shift`` mode were timed only by
sign-off's cross-check (typical setup +1.449 ns, ``shift`` unchanged at +15.037 ns). Power was not
measured on the three variants: the costs above are run power-03's, where the changes were measured
in another order. Variant (a)'s clock passes ended with the mean ``clk`` arrival at the port registers
12.5 ps before release 1.2's, inside the 25 ps limit but outside the flow's 8 ps aim, so its clock tree
also differs from 1.3's by the offset. The other two settled in two passes. The spread between layouts
that differ only in placement details was not measured for timing.
