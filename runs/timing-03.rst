timing-03: the 1.4c layout at 8.000 and 8.51 ns
=================================================

The compact L of release 1.4c (run place-04) was built from 1.4's sources with the flow of 1.4 and its
new floorplan, and met 8.000 ns in every class on its first routed layout, so no repair, setting or
RTL change followed. This record gives its timing beside release 1.4's (run timing-02), the clock
arrival against 1.4's and the spare budget.

The layout is commit 46d0fb3, built by ``make gds views`` in one clock pass, and timed by ``make
timing-classes`` (``scripts/timing_baseline.tcl`` one corner a session on the routed database, with the
views' maximum-RC SPEF at slow and minimum-RC at fast, once with ``constraints/func.sdc`` at 8.000 ns
and once with a copy whose ``clk`` and three one-period bounds are 8.51 ns). Slacks are in ns.

By class
--------

==========  =========  =========  =========  =========  =========  =========
class       1.4 slow   1.4c slow  1.4c slow  1.4c fast  1.4 fast   1.4c fast
            setup      setup      hold       setup      hold       hold
==========  =========  =========  =========  =========  =========  =========
port        +0.613     +0.599     +0.265     +2.343     +0.136     +0.112
clock_gate  +1.103     +1.005     +0.645     +5.121     +0.199     +0.227
scan        +5.799     +4.994     +0.319     +6.735     +0.126     +0.106
sram_read   +0.471     +0.371     +4.646     +5.032     +1.659     +1.647
crossbar    +4.336     +4.152     +0.316     +6.354     +0.064     +0.075
control     +0.321     +0.283     +0.429     +4.762     +0.152     +0.155
products    +0.520     +0.314     +0.437     +4.838     +0.149     +0.147
others      +0.377     +0.292     +0.411     +4.759     +0.129     +0.140
all         +0.321     +0.283     +0.265     +2.343     +0.064     +0.075
==========  =========  =========  =========  =========  =========  =========

No endpoint fails in any class, and TNS is 0 at both corners. 1.4's slow hold and fast setup were
+0.294 and +2.366 ns. At 8.51 ns the same layout has +0.793 ns of setup at slow and +2.853 ns at fast,
and the same hold.

The worst setup endpoints at slow, 8.000 ns::

    +0.283  u_fft_engine.u_sequencer.source_b$_DFF_PN1_/Q to ...u_complex_multiplier.partial_high[3][24]$_DFF_P_/D
    +0.292  u_dechirp.operand_cosine[10]$_DFF_P_/Q to u_dechirp.partial_q_cosine_high[25]$_DFF_P_/D
    +0.314  u_fft_engine.u_kernel_port.kernel_word[5]$_DFF_P_/Q to ...u_complex_multiplier.partial_low[0][25]$_DFF_P_/D
    +0.371  u_pp1.u_macro/A_DOUT[2] to u_block_writer.read_data1[2]$_DFF_P_/D

and at fast::

    +2.343  m_axis_tready to u_stream_out.m_axis_tdata[27]$_DFFE_PN0P_/D

The worst path is still the sequencer's ``source_b`` into a partial product, 38 ps closer than in 1.4.
The products class lost most (0.21 ns), and its worst path now starts at the kernel port's word, where
1.4's started in the butterfly's partial products. The read of ``u_pp1`` into the block writer lost
0.10 ns. These paths were not traced further, since they meet 8.000 ns. Each layout was built once, and differences of about 0.1 ns between layouts are
not put down to one cause.

Sign-off
--------

Sign-off of this layout (run signoff-13, ``signoff run signoff/rbw_filter.toml --record``, 22 minutes at
``-j 8``) passed every check, its figures recorded in ``runs/signoff.csv``::

    PASS  slack        39 of 39 items passed, 226 s
    PASS  ir           2 of 2 items passed, 649 s
    PASS  lvs          12 of 12 items passed, 651 s
    PASS  drc          3 of 3 items passed, 1293 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS rbw_filter: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... die_area_um2=2.1156e+06 core_area_um2=2.066e+06 cell_area_um2=4.2414e+05 wire_length_um=1.3541e+06
             power_mw=8.2032 period_ns=8 setup_slack_ns=0.28326 hold_slack_ns=0.074681 ...

Its worst paths at both corners::

    slow setup  +0.2833  u_fft_engine.u_sequencer.source_b$_DFF_PN1_ -> ...u_complex_multiplier.partial_high[3][24]$_DFF_P_
    slow hold   +0.2656  scan_in[5] -> u_block_writer.read_data0[0]$_DFF_P_ (SCD)
    fast setup  +2.3423  m_axis_tready -> u_stream_out.m_axis_tdata[27]$_DFFE_PN0P_
    fast hold   +0.0747  u_block_writer.write_data[22]$_DFF_P_ -> u_pp0.u_macro (A_DIN[22])

The ``shift`` mode has +15.299 ns of setup at slow and +18.268 ns at fast. The goals hold the die area
at 2,115,630 um2 (at least and at most), ``period_clk_ns`` at 8.000 ns and ``power_mw`` at 8.203 mW.

Hold at the SRAM inputs
-----------------------

Worst hold slack per macro and pin group, slow / fast, in ns. The byte masks, the BIST pins, ``A_DLY``
and the unused enables and data of the output buffer's two ports are held by constants and have no
check. No bank clock was moved.

=====  ====  ===============  ===============  ===============  ===============  ===============
macro  port  ADDR             DIN              MEN              WEN              REN
=====  ====  ===============  ===============  ===============  ===============  ===============
u_kb   A     +0.477 / +0.127  +0.332 / +0.076  +0.677 / +0.202  +0.640 / +0.180  +0.644 / +0.192
u_ob   A     +0.424 / +0.144  +0.419 / +0.107  +0.621 / +0.201  +0.621 / +0.202
u_ob   B     +0.443 / +0.140                   +0.626 / +0.183                   +0.593 / +0.174
u_pp0  A     +0.471 / +0.145  +0.338 / +0.075  +0.706 / +0.208  +0.777 / +0.240  +0.671 / +0.199
u_pp1  A     +0.899 / +0.242  +0.316 / +0.106  +1.023 / +0.300  +0.753 / +0.206  +0.991 / +0.291
u_wb0  A     +0.393 / +0.085  +0.444 / +0.103  +0.822 / +0.255  +2.043 / +0.728  +0.789 / +0.245
u_wb1  A     +0.418 / +0.107  +0.355 / +0.079  +0.644 / +0.197  +1.527 / +0.555  +0.611 / +0.187
u_wb2  A     +0.440 / +0.150  +0.413 / +0.108  +0.568 / +0.177  +0.857 / +0.297  +0.536 / +0.167
u_wb3  A     +0.421 / +0.148  +0.363 / +0.120  +0.441 / +0.142  +0.569 / +0.188  +0.560 / +0.184
=====  ====  ===============  ===============  ===============  ===============  ===============

The least margin is +0.316 ns at slow (``u_pp1``, ``A_DIN[17]``) and +0.075 ns at fast (``u_pp0``,
``A_DIN[22]``), against 1.4's +0.326 and +0.064 ns.

Clock arrival
-------------

``make check-clock-arrival`` at sign-off's RC corners, against ``releases/1.4`` (ns, and the move in
ps). Only the ``s_axis`` rows are judged.

===============  ===========================  ===========================
port registers   slow: mean, earliest, latest  fast: mean, earliest, latest
===============  ===========================  ===========================
``s_axis`` (34)  1.7436 (+6.0), 1.6546         0.7276 (+2.4), 0.6878
                 (+24.2), 1.7642 (-1.9)       (+12.5), 0.7367 (-2.3)
``m_axis`` (46)  1.6446 (-101.0), 1.5952       0.6728 (-54.7), 0.6542
                 (-63.8), 1.6890 (-85.3)      (-36.3), 0.6857 (-55.7)
register port    0.7734 (+5.1), 0.7460         0.3300 (-2.6), 0.3135
(79)             (+18.1), 0.7947 (-8.2)       (+5.8), 0.3399 (-7.2)
===============  ===========================  ===========================

The ``clk`` tree's insertion delay is 1.453 to 1.791 ns at slow and 0.604 to 0.737 ns at fast (1.4: 1.451
to 1.807 and 0.610 to 0.754 ns), and ``cfg_clk``'s 0.738 to 0.795 and 0.307 to 0.340 ns (1.4: 0.728 to
0.803 and 0.308 to 0.347 ns), from ``make clock-insertion-delta``. The ``m_axis`` registers sit near the
tree's root, below the inner corner, and come 101 ps earlier than 1.4's; the chip times that interface
again at its moved pins.

Spare budget
------------

``make spare-budget`` at slow, 8.000 ns, maximum RC::

    group            registers   launched   captured  budget_ns  reach_um
    register_map           396      3.298      3.810      1.927       140
    engine_control          57      0.283      2.484      0.165        28
    stream_in               36      0.469      4.330      0.274        64
    stream_out             275      1.217      2.839      0.711       140
    block_writer           682      1.060      2.929      0.619       140
    spare budget: PASS, the register map's slack allows the reach of 140 um

With ``SPARE_REACH_UM=150`` the same target fails. ``make spare-reach`` finds every row point within
135.7 um of a spare of each kind, and ``make spare-sites`` 32 of 32 read data bits served at the
register map.

Not run
-------

The typical corner and the ``shift`` mode are timed only by sign-off.
