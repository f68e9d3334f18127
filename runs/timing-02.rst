timing-02: the 1.4 layout closed at 8.000 ns
============================================

Release 1.4 closes ``clk`` at 125 MHz from release 1.3's sources. The baseline (run timing-01) found
release 1.3's layout 0.285 ns short at the slow corner at 8.000 ns, at 25 endpoints, and every class
passing in a variant built without power recovery. This run takes the candidates in the order the
paths called for and stops where none is left.

Every layout below was built by ``make gds`` and ``make views`` and timed by ``make timing-classes``,
which runs ``scripts/timing_baseline.tcl`` one corner a session on the routed database with the
views' maximum-RC (slow) and minimum-RC (fast) SPEF, once with ``constraints/func.sdc`` at 8.000 ns
and once with a copy whose ``clk`` and three one-period bounds are 8.51 ns. Slacks are in ns.

Constraints at 8.000 ns
-----------------------

The first candidate was the flow's own repair and power recovery against 8.000 ns. The functional
constraints and the design description now carry ``clk`` at 8.000 ns with the three one-period bounds
(commit b489d13), so synthesis maps for 8.000 ns, the repairs after the tree and on the global routes
work against it, and power recovery keeps its 0.35 ns of setup slack against 8.000 ns instead of
8.51 ns. No setting of the flow changed. Synthesis reported 20,521 cells against 20,405 for 1.3, and
the design area after routing was within 0.1% of 1.3's.

That layout (layout b below) met 8.000 ns in every class, with +0.309 ns at slow. The clock tree
stage's aim moved to release 1.3's arrival in the same step (commit 864f10a), and the layout reached it
in two passes.

The worst path is still the sequencer's ``source_b`` into the top bits of a partial product, which
now keeps 0.31 ns where 1.3's layout missed by 0.285 ns: recovery no longer downsized the cells on it.
Since no path failed, the next candidates were not applied: copies of ``source_b`` and ``b_bank_2`` by
the swap muxes, the bank read registers and the dechirp's complex sums into their products. No RTL
changed.

SRAM outputs
------------

Power at 117.5 MHz on layout b (run power-04) met every standard-cell limit, but two SRAM estimates
came out above release 1.3's, the workload's 4.0754 against 4.0745 mW and the quarter rate's 0.1865
against 0.1862 mW. The memories' internal power was 1.3's to the digit, and the difference lay wholly
in the switching of their output nets, whose wires are longer at the busy banks in this placement.
``scripts/sram_output_nets.py`` sums the capacitance of the nets on each macro's read-data pins in the
nominal-RC SPEF::

    1.3:      u_kb A 0.235, u_ob B 0.253, u_pp0 A 0.227, u_pp1 A 0.445, u_wb0 A 0.429, u_wb1 A 0.370, u_wb2 A 0.419, u_wb3 A 0.407 pF; total 2.786 pF
    layout b: u_kb A 0.27,  u_ob B 0.18,  u_pp0 A 0.21,  u_pp1 A 0.27,  u_wb0 A 0.42,  u_wb1 A 0.43,  u_wb2 A 0.40,  u_wb3 A 0.43 pF;  total 2.62 pF
    1.4:      u_kb A 0.193, u_ob B 0.163, u_pp0 A 0.189, u_pp1 A 0.258, u_wb0 A 0.212, u_wb1 A 0.249, u_wb2 A 0.202, u_wb3 A 0.250 pF; total 1.716 pF

Each read-data pin drives exactly one cell, a read flop or a buffer that synthesis put in front of
several. After global placement the flow now moves that cell next to its pin, one row outside the
macro's halo on the pin edge, and the legalizer settles it (commit a3e7528, section Release 1.4 of the
Floorplan). This is the plan's candidate of each SRAM read's first flop at the macro's pins. It took
the output nets to 1.716 pF, the SRAM estimates to 4.055, 0.001 and 0.181 mW, and the read class's
worst setup slack from +0.420 to +0.471 ns. The offsets of the new layout's last clock pass are
committed, and a build from the committed files gives the same routed DEF byte for byte in one pass.

Results by class
----------------

Worst slack per class at 8.000 ns, with timing-01's figures for release 1.3's layout. No endpoint fails
in any column.

==========  ================  ===============  ===============  ===============  ===============
class       1.3 slow setup    b: slow setup    1.4 slow setup   1.4 hold slow    1.4 fast setup
==========  ================  ===============  ===============  ===============  ===============
port        +0.072            +0.808           +0.613           +0.294           +2.366
clock_gate  +0.989            +1.130           +1.103           +0.595           +5.183
scan        +5.156            +5.822           +5.799           +0.390           +6.980
sram_read   +0.172            +0.420           +0.471           +4.613           +5.078
crossbar    +4.310            +4.459           +4.336           +0.326           +6.440
control     -0.285 (23)       +0.309           +0.321           +0.441           +4.829
products    +0.179            +0.595           +0.520           +0.470           +4.810
others      -0.046 (2)        +0.377           +0.377           +0.382           +4.734
all         -0.285, -2.932    +0.309           +0.321           +0.294           +2.366
==========  ================  ===============  ===============  ===============  ===============

Hold at fast is +0.136 (port), +0.199 (clock_gate), +0.126 (scan), +1.659 (sram_read), +0.064
(crossbar), +0.152 (control), +0.149 (products) and +0.129 ns (others), +0.0635 ns at the worst. Hold
does not depend on the period. At 8.51 ns the same layout has +0.832 ns of setup at slow and +2.876 ns
at fast.

The three worst endpoints at slow setup, 8.000 ns::

    +0.321  u_fft_engine.u_sequencer.source_b$_DFF_PN1_/Q to u_fft_engine.u_butterfly.u_complex_multiplier.partial_high[0][24]$_DFF_P_/D
    +0.340  the same to partial_high[2][24]
    +0.366  the same to partial_high[3][24]

and of the next classes::

    +0.377  u_dechirp.operand_data[9]$_DFF_P_/Q to u_dechirp.partial_i_sine_high[24]$_DFF_P_/D
    +0.471  u_pp1.u_macro/A_DOUT[3] to u_block_writer.read_data1[3]$_DFF_P_/D
    +0.520  u_fft_engine.u_butterfly.u_complex_multiplier.partial_low[2][8]$_DFF_P_/Q to ...addend[2][34]$_DFF_P_/D

Sign-off
--------

Sign-off of this layout (run signoff-11, ``signoff run signoff/rbw_filter.toml --record``, about 30 minutes at
``-j 8``) passed every check, its figures recorded in ``runs/signoff.csv``::

    PASS  slack        39 of 39 items passed, 119 s
    PASS  drc          3 of 3 items passed, 1133 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS rbw_filter: 30 passed; not applicable: frozen, levels, faults, record
    figures: ... power_mw=8.1589 period_ns=8 setup_slack_ns=0.32251 hold_slack_ns=0.063476 ...

Its worst paths at both corners::

    slow setup  +0.3225  u_fft_engine.u_sequencer.source_b$_DFF_PN1_ -> ...u_complex_multiplier.partial_high[0][24]$_DFF_P_
                         launch clock 1.783 ns, capture 1.644 ns (behind the partial products' gate), library setup 0.332 ns
    slow hold   +0.2941  reg_wdata[4] -> u_reg_bridge.bus_write_data[4]$_DFF_P_
    fast setup  +2.3656  m_axis_tready -> u_stream_out.m_axis_tdata[10]$_DFFE_PN0P_
    fast hold   +0.0635  u_fft_engine.g_bank[1].address[2]$_DFF_P_ -> u_wb1.u_macro (A_ADDR[2])

The configuration's goal of at most 8.000 ns on ``period_clk_ns`` was seen to fail once. A copy of the
configuration with the design description at 8.51 ns and the functional mode on the constraints with
``clk`` and its three bounds at 8.51 ns (``build/timing/func_8.51.sdc``), run with ``--only
sdc,slack,goals``, gave::

    FAIL  goals        0 of 6 items passed, 0 s
            fail period_clk_ns: 8.51 (at most 8)
    figures: period_ns=8.51 setup_slack_ns=0.83252 hold_slack_ns=0.063476

The other goals had no figure in that partial run. Its setup slack at 8.51 ns, +0.833 ns, is the
layout's slack at the 117.5 MHz grade.

Hold at the SRAM inputs
-----------------------

Worst hold slack per macro and pin group, slow / fast, in ns. The byte masks, the BIST pins, ``A_DLY``
and the unused enables and data of the output buffer's two ports are held by constants and have no
check. No bank clock was moved.

=====  ====  ===============  ===============  ===============  ===============  ===============
macro  port  ADDR             DIN              MEN              WEN              REN
=====  ====  ===============  ===============  ===============  ===============  ===============
u_kb   A     +0.377 / +0.085  +0.343 / +0.078  +0.773 / +0.221  +0.699 / +0.195  +0.741 / +0.211
u_ob   A     +0.409 / +0.137  +0.452 / +0.125  +1.162 / +0.378  +1.169 / +0.380
u_ob   B     +0.480 / +0.174                   +0.517 / +0.156                   +0.629 / +0.195
u_pp0  A     +0.426 / +0.179  +0.393 / +0.149  +0.747 / +0.261  +0.464 / +0.157  +0.713 / +0.252
u_pp1  A     +0.478 / +0.141  +0.406 / +0.152  +1.026 / +0.355  +0.690 / +0.231  +0.991 / +0.344
u_wb0  A     +0.513 / +0.129  +0.433 / +0.088  +0.864 / +0.243  +1.972 / +0.688  +0.830 / +0.232
u_wb1  A     +0.326 / +0.064  +0.359 / +0.066  +0.738 / +0.203  +1.390 / +0.455  +0.704 / +0.192
u_wb2  A     +0.464 / +0.150  +0.499 / +0.121  +0.625 / +0.169  +0.796 / +0.217  +0.593 / +0.159
u_wb3  A     +0.410 / +0.133  +0.415 / +0.133  +0.602 / +0.161  +0.961 / +0.279  +0.569 / +0.151
=====  ====  ===============  ===============  ===============  ===============  ===============

The least margin is +0.326 ns at slow (``u_wb1``, ``A_ADDR[2]``) and +0.064 ns at fast (``u_wb1``,
``A_ADDR[2]``), against timing-01's +0.341 and +0.064 ns for release 1.3. The flow repairs hold at both
corners at once with a margin of 0.1 ns after the tree and 0.15 ns on the global routes, and the slow
corner's SRAM input hold sets the repairs there.

Not run
-------

Each layout was built once, so differences of about 0.1 ns between layouts b and 1.4 are not put down
to the change. The typical corner and the ``shift`` mode are timed only by sign-off.
