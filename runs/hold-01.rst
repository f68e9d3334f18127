hold-01: the hold gain of 1.1 on the write data of u_wb0
========================================================

Release 1.1 changed no pin on the data path of the block's worst hold path, from
``u_fft_engine.u_butterfly.result[55]`` into ``u_wb0.u_macro/A_DIN[23]``, yet sign-off read its
slack as +0.148 ns at slow and +0.027 ns at fast for 1.0 (run signoff-07) against +0.189 ns and
+0.041 ns for 1.1 (run signoff-08). The path was traced arc by arc with ``scripts/trace_hold.tcl``
in OpenROAD, one corner a session, on the 1.0 and 1.1 sign-off folders of the build of signoff-08.
Each layout was read as sign-off exported it (``layout/final.odb``), with the SPEF that sign-off
extracted from it. Each session gives sign-off's slack to 0.1 ps (148.1, 189.0, 27.3 and 41.3 ps).

Cause
-----

The gain comes from the launch clock. The ECO hung ``eco_clock_leaf_1``, the leaf buffer of the
three new butterfly flags, on ``clknet_2_0__f__00312_``, the branch of the result gate's tree that
drives the leaves of ``result[55]`` and 31 other result flops. Because that net's pins changed, the
ECO router routed it again. In 1.0 it ran on a Metal5 trunk (147 um of wire, 114 um of it on
Metal5). In 1.1 it runs on Metal3 with Metal2 drops and a 75 um Metal4 spur south to the new buffer
(239 um), beside signal wires. Its wire capacitance at slow rose from 20.0 to 45.3 fF, 18.8 fF of
it coupling that sign-off counts as ground, and the new buffer's input adds 3.6 fF::

    1.0      4   34.5034    0.0490    0.1468    1.4585 ^ clkbuf_2_0__f__00312_/X (sg13g2_buf_8)
    1.1      5   63.4022    0.0696    0.1627    1.4855 ^ clkbuf_2_0__f__00312_/X (sg13g2_buf_8)
    1.0      8   33.2123    0.0752    0.1583    1.6199 ^ clkbuf_leaf_0__00312_/X (sg13g2_buf_4)
    1.1      8   34.4065    0.0772    0.1715    1.6608 ^ clkbuf_leaf_0__00312_/X (sg13g2_buf_4)

The branch buffer is 15.9 ps slower, and its slower edge (49 to 70 ps) makes the leaf buffer
13.2 ps slower. Past the point where the launch and capture clocks part (``clkbuf_leaf_0_clk``),
the launch clock reaches ``result[55]`` 32.2 ps later at slow and 9.9 ps later at fast, and the data
leaves with it.

The data path gained about 9 ps at slow, 8.6 ps of it in the flop's clock to output. The route of
the ``result[55]`` net is the same in both layouts, but ``u_fft_engine.bank_write_enable[3]``, which
gained a pin of ``eco_cell_62`` and was routed again, now runs beside it with 1.5 fF of coupling
(load 22.3 to 23.8 fF), and the flop's clock edge is slower. The ``clk`` port's net also has the
same route in both layouts but 3.7 fF more, 2.4 fF of it coupling to the tie net
``spare_6_2_low1`` of a spare cluster placed beside it. That delays every ``clk`` sink by about 9 ps
at slow, on this path at launch and capture alike, and clock reconvergence pessimism removal
cancels it to 0.1 ps. The capture clock path from ``clkbuf_leaf_0_clk`` to ``u_wb0``'s clock pin
and the SRAM's hold time did not move. The write data's slew changed by 0.2 ps, and the hold time
by 0.2 ps.

.. list-table::
   :header-rows: 1

   * - part of the check (ps)
     - 1.0 slow
     - 1.1 slow
     - change
     - 1.0 fast
     - 1.1 fast
     - change
   * - ``clk`` port to ``clkbuf_leaf_0_clk`` (shared), early
     - 455.7
     - 464.4
     - +8.7
     - 175.0
     - 178.4
     - +3.4
   * - ``u_fft_engine.u_unit_gate`` to ``clkbuf_0__00312_``
     - 850.8
     - 853.2
     - +2.4
     - 359.4
     - 360.2
     - +0.8
   * - wire and ``clkbuf_2_0__f__00312_``
     - 152.0
     - 167.9
     - +15.9
     - 59.8
     - 64.9
     - +5.1
   * - wire and ``clkbuf_leaf_0__00312_``
     - 161.4
     - 175.3
     - +13.9
     - 68.4
     - 72.4
     - +4.0
   * - wire to ``result[55]`` clock pin
     - 1.5
     - 1.5
     - 0.0
     - 1.5
     - 1.6
     - +0.1
   * - launch clock arrival
     - 1621.4
     - 1662.3
     - +40.9
     - 664.1
     - 677.4
     - +13.3
   * - ``result[55]`` clock to output
     - 395.5
     - 404.1
     - +8.6
     - 158.0
     - 160.7
     - +2.7
   * - ``rebuffer4167``, ``rebuffer4168`` and wires
     - 531.1
     - 531.5
     - +0.4
     - 201.4
     - 202.9
     - +1.5
   * - data arrival
     - 2548.0
     - 2598.0
     - +50.0
     - 1023.5
     - 1041.0
     - +17.5
   * - ``clk`` port to ``clkbuf_leaf_0_clk`` (shared), late
     - 503.6
     - 513.3
     - +9.7
     - 193.4
     - 197.2
     - +3.8
   * - ``clkbuf_2_1_0_clk`` to ``u_wb0.u_macro/A_CLK``
     - 1076.7
     - 1076.8
     - +0.1
     - 451.1
     - 451.2
     - +0.1
   * - uncertainty less reconvergence credit
     - 2.0
     - 1.1
     - -0.9
     - 31.6
     - 31.2
     - -0.4
   * - SRAM hold time
     - 817.5
     - 817.7
     - +0.2
     - 320.1
     - 320.1
     - 0.0
   * - slack
     - 148.1
     - 189.0
     - +40.9
     - 27.3
     - 41.3
     - +14.0

Of the 40.9 ps at slow, 32.2 ps come from the launch clock's own branch (15.9 and 13.9 ps in the
two stages that drive the changed branch net and the leaf) and about 9 ps from the data path, while
the shared clock, the capture branch and the hold time together take back about 0.3 ps. At fast
the same parts give 9.9, 4.2 and -0.1 ps. The release comparison, which times the flow's databases
in the layout tool, read 1.0's fast slack as +0.028 ns, so it printed a gain of 13 ps where sign-off
reads 14.0 ps.

Parasitics
----------

Both sides were timed on parasitics that sign-off extracted itself from the DEF of its own layout,
with the same extraction script (only its paths differ), the same rules file and via resistances,
the same coupling threshold (0.1 fF) and the same corner scaling of capacitance (1.12 at slow, 0.88
at fast), by OpenROAD 26Q2 in both runs. Neither side used the flow's own SPEF. Every net of the
path but ``clknet_2_0__f__00312_`` has the same route in both DEFs, and the changes in their
capacitance come from the new neighbours named above. The two sides were therefore not timed on
differently made parasitics, and the gain is a real effect of the ECO's wiring.

One mismatch of that kind exists in the working build. Its ``build/signoff/eco`` was last written by
the sign-off of ``eco_run1`` (run eco-01, worst setup +0.832 ns), before the layout of commit
1f06fe4 replaced ``build/eco/layout``, and ``make eco-compare`` would time the current 1.1 database
with that folder's SPEF. The old SPEF annotates every loaded net of the new layout, because both
layouts have the same nets, and gives +0.1877 and +0.0409 ns for the named path instead of +0.1890
and +0.0413 ns. The release figures come from the clean build of signoff-08, where database and
SPEF belong together. The 1.1 row of ``runs/signoff.csv`` carries that earlier run's hold slack
(0.040856 ns) and power (8.78047 mW), where signoff-08 reads 0.041275 ns and 8.7763 mW.

Other clock sinks
-----------------

The same effects moved the early clock arrival (with the 5% derate) of most ``clk`` sinks. At slow,
2,242 sinks moved by 2 to 12 ps (the port net), and 563 by 12.5 to 28 ps on branches with new
wires beside them, such as that of ``u_dechirp.u_partial_gate``, along which the new patch net
``eco_net_67`` runs with 15.9 fF of coupling. A further 32 sinks moved by 29 to 31 ps under the
branch of ``eco_clock_leaf_0`` (``u_block_writer.u_data_gate``), 32 by 38 to 43 ps under
``clknet_2_0__f__00312_`` and 29 by 56 to 60 ps under the branch of ``eco_clock_leaf_2``
(``u_reg_file.u_unit_gate``). The 89 sinks that moved by less than 2 ps are those of ``cfg_clk``.
At fast the largest move is 21.9 ps. The release comparison reports only the earliest and the latest
insertion delay over all sinks (+9.0 and +9.0 ps at slow), and these moves stayed between them, so
they went unreported.

Running the trace
-----------------

From the checkout, with ``PLATFORM_DIR`` and ``PDK_ROOT`` as the Makefile sets them, one corner
a session::

    DATABASE=build/signoff/full/layout/final.odb \
    PARASITICS=build/signoff/full/parasitics/slow_1p08V_125C.spef \
    TRACE_CORNER=slow openroad -no_init -no_splash -threads 4 -exit scripts/trace_hold.tcl \
    > trace_1.0_slow.log

``TRACE_CORNER`` is ``slow`` or ``fast``. ``DATABASE`` may also be a DEF, which is then read with
the kit's LEF views. ``TRACE_FROM`` and ``TRACE_TO`` name another launch clock pin and end pin. The
log holds the full clock-expanded report with slew, load and nets, the totals of each part of the
check (``trace:`` lines), the pin and wire load of every net on the three paths (``net:``) and the
early and late clock arrival at every register and memory (``sink:``), so that two logs can be
compared line by line. The script stops on a path pin without parasitics, but a SPEF of another
layout with the same nets passes unseen. A session takes about 15 seconds. The script also runs in
the layout tool that make uses for its timing sessions, on the flow's own databases, where it reads
148.3 ps for 1.0 at slow.

Not checked
-----------

The ``shift`` mode (the same path and figures) and the typical corner (+0.065 to +0.090 ns) were not
traced. Coupling is grounded as sign-off does it, so crosstalk on the rerouted branch net was not
analysed. Setup of the paths that start at the flops under the moved branches, which launch up to
60 ps later, was not examined beyond sign-off's pass of 1.1. No change was made to 1.1.
