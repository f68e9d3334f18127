place-03: pins, spares and clock arrival of release 1.3
=======================================================

Release 1.3 must drop into the chip in place of release 1.2: the same outline, pins and pin order,
every pin where 1.2 has it, and the mean clock arrival at the port registers of each clock within
25 ps of 1.2's at the slow and the fast corner (review finding H1). This record covers the layout work
behind that and behind the spare cells.

Pins
----

The first layouts of 1.3 placed the pins with 1.0's constraints, and the pin placer put 129 of the 172
signal pins elsewhere within their edge stretches than in 1.2, because the netlist had changed. The
stage now places every signal pin from 1.2's released abstract. The built abstract then equals 1.2's
in every line but the antenna lines of the pins (1,011 of 2,520 lines), which describe the wiring
behind each pin and follow the new layout.

Clock arrival
-------------

The clock trees of the new layouts came out earlier than 1.2's at the port registers of ``clk``, by
50 to 200 ps at the slow corner depending on the leaf buffers, and within about 40 ps either way for
``cfg_clk``. A delay at each clock's root brings the mean to 1.2's. Three ways of setting it were
tried:

=============================================================  ================================================
method                                                         result at sign-off's RC, slow corner
=============================================================  ================================================
cells at the pin, aim from the tree stage's estimate           clk +15, +11, -20, -38 ps; cfg_clk up to +35 ps
cells beside the tree's root, the port drives the root wire     clk +22, -53, +47 ps in three passes
cells at the pin, sizes chosen, miss fed back as an offset      clk -9, +50, -7 ps; cfg_clk within 3 ps
=============================================================  ================================================

The estimate of the tree stage misses the extracted layout by tens of picoseconds, most of it on the
380 um root wire from the pin at (800.6, 0.4) um to the tree's root: under the port's modelled
``buf_4`` driver the estimate and the extraction of that wire parted by up to 70 ps. A strong cell at
the pin takes that wire, and the routed layout is measured at sign-off's maximum RC after each pass.
``cfg_clk`` came out late, beyond any delay, in some placements, because the register port's registers
sat behind two levels of gates. The register bridge's hold and read gates now take ``cfg_clk``
directly (they open only inside the unit gate's window), which leaves about 200 ps for delay.

The passes settle in three here. Their result is deterministic, so the committed offsets
(``flow/clock_offsets.tcl``: ``clk`` -0.0406 ns, ``cfg_clk`` 0) give the same layout in one pass from a
clean build, which the release run showed (run release-05).

================  ========  ========  =======  =================  =================
clock, corner     1.2 mean  1.3 mean  change   1.2 span           1.3 span
================  ========  ========  =======  =================  =================
clk, slow         1.7502    1.7428    -7.4 ps  1.6435 to 1.7673   1.6191 to 1.7923
clk, fast         0.7215    0.7169    -4.6 ps  0.6774 to 0.7301   0.6645 to 0.7277
cfg_clk, slow     0.7669    0.7653    -1.6 ps  0.7366 to 0.7770   0.7292 to 0.8074
cfg_clk, fast     0.3198    0.3195    -0.3 ps  0.3012 to 0.3243   0.3044 to 0.3361
================  ========  ========  =======  =================  =================

The figures are ns at sign-off's RC corners (``make check-clock-arrival``), the same in the release run release-05.

Spares
------

At a density of 0.70 the placement leaves few gaps that take a cluster, and placing the grid in the
gaps of the legal placement searched pitches for over ten minutes without finishing. The grid is now
planned on the empty rows and fixed ahead of global placement (84 clusters on a pitch of 138 um,
farthest row point 139.1 um from a spare of each kind), and the clusters at the register map follow the
legal placement (10 clusters). In 1.2's layout three read data bits had no cluster within 140 um of
both their select and the decoder (bit 8 the worst at 152 um), so ``make spare-sites`` fails there.

Not checked
-----------

The offsets hold for this layout. A change that moves the placement needs new passes, which the flow
runs by itself; if four passes do not settle within 8 ps, the flow goes on and ``check-clock-arrival``
judges the result against 25 ps.
