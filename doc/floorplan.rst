=========
Floorplan
=========

The block is an L: a box whose northeast corner, the notch, belongs to the downconverter.
The notch lies outside the die, so it holds no row, cell, pin, wire or grid shape, and the abstract shows the L.
Routing blockages on every layer cover the notch as well, half a micron off its edges.
The engine sits between two columns of working banks in the west leg, with the kernel bank above it.
The output buffer and the two sample buffers stand in a row along the south edge, and the input path lies in the south leg below the notch.
This is the layout of release 1.4c, which the sources build.
Releases 1.0 to 1.4 used a box 1.6 times as wide as high with the output buffer in the southwest corner, and they are built from their own release commits.
The sections from Release 1.0 on record how the floorplan came to be.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - box
     - 1,853.28 x 1,141.56 um (2,115,630 um2)
   * - notch
     - 991.68 x 619.92 um at the northeast corner, x > 861.60 um and y > 521.64 um
   * - west leg, south leg
     - 861.60 um wide, 521.64 um high
   * - core margin
     - 9.6 um at the sides, 7.56 um at the top and bottom
   * - L core
     - 1,451,219 um2
   * - standard cells after scan replacement
     - 359,033 um2
   * - macros
     - 587,764 um2
   * - utilization at the start of placement
     - 65.2%

The cell and macro areas are those of the synthesized netlist, as the floorplan stage reports them in run signoff-14.
The box meets the specification's die-area goal of at most 2,490,000 um2 and its compact-outline bound of at most 2,150,000 um2.


Outline
=======

The notch keeps release 1.4's size and corner, because the chip keeps the downconverter where it was.
The west leg's width W and the south leg's height S are the floorplan's choice, and they are fixed in ``flow/floorplan.tcl``.
With the margins, the L core has an area of (W + 972.48)(S + 604.80) - 614,762 um2, since the notch takes 991.68 x 619.92 um out of the core's box.
The cells after scan replacement and the macros take 946,797 um2 and must fill at least 65% of it at the start of placement, so the L core may be at most 1,456,611 um2.
The cell area is that of the synthesized netlist with every flop counted as ``sg13g2_sdfrbpq_1`` (63.5 um2 against 49.0 um2 for ``sg13g2_dfrbpq_1``).
S is a whole number of row pairs (7.56 um) so that the notch's south edge falls on a row boundary, and W a whole number of sites (0.48 um).

The arrangement of the macros sets the least height of the box, and at that height 65% gives the widest west leg.
Two arrangements were worked out:

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - arrangement
     - macros
     - least height
     - widest west leg at 65%
   * - A
     - release 1.4's: ``u_ob`` in the southwest corner under the west column, the sample buffers in the south leg
     - 1,202.04 um
     - 772.32 um (box 1,764.00 x 1,202.04 um)
   * - B
     - ``u_ob`` on the south edge beside the sample buffers, under the engine and the west end of the east column
     - 1,141.56 um
     - 865.92 um (box 1,857.60 x 1,141.56 um)

In A the west column's two turned banks and their gap (853.28 um), the halo under them (10 um), a strip of at least 60 um for ``stream_out`` and the output stream pins, ``u_ob`` with its pin channel (259.77 um) and the margins (15.12 um) add up to 1,198.17 um, which rounds up to 1,202.04 um.
In B the strip no longer lies under a column, so the east column over ``u_ob``'s east end and its channel set 1,138.17 um, which rounds up to 1,141.56 um.
The widest west leg follows from the core formula at that height. In B, with S = 521.64 um, W + 972.48 um may be at most (1,456,611 + 614,762) / 1,126.44 = 1,838.87 um, so W may be at most 866.39 um, and the last whole site below that is 865.92 um.

B is the layout.
At A's west leg of 772.32 um the engine between the columns' channels is 435.56 um wide, and ``u_kb`` with its halos takes 436.64 um of it, so the rows under the channels beside ``u_kb`` have no room for a spare cluster within the reach (section Spare cells), and the spare grid finds no pitch that covers them.
B gives the engine 525 um between the channels.
Its west leg is 861.60 um, nine sites (4.32 um) under the widest that 65% allows, which gives 65.24% and leaves 0.24 points of utilization in hand against a synthesis that comes out a little larger.
Placed and globally routed, the two did not differ in timing or routing by enough to decide (section Release 1.4c).
The legs stand in ``flow/floorplan.tcl``, in the sign-off configuration as the die area (2,115,630 um2, minimum and maximum) and in the placement check (``make check-place``), which was seen to fail on release 1.4's outline (run place-04).

The margins leave room for the pins at the die edge.
The block has no supply ring, because its TopMetal1 straps are its supply pins.


Macros
======

Every macro has its signal pins on one long edge (on Metal2) and its supply pins as Metal4 bars across its whole length.
The floorplan script finds each macro as the one instance of a block master under a memory wrapper (``u_pp0`` and so on), and places it by rules relative to the core and the notch.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 14 14

   * - instance
     - macro
     - place
     - orientation
     - pin edge
   * - ``u_wb0``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - west column, top, on the west core edge
     - R90
     - east
   * - ``u_wb2``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - west column, below ``u_wb0``
     - R90
     - east
   * - ``u_wb1``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - east column, top, against the notch
     - R270
     - west
   * - ``u_wb3``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - east column, below ``u_wb1``
     - R270
     - west
   * - ``u_kb``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - north edge, centred between the columns
     - R0
     - south
   * - ``u_ob``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - south edge, west of the south pin stretch
     - MX
     - north
   * - ``u_pp0``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - south edge, east of the south pin stretch
     - MX
     - north
   * - ``u_pp1``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - south edge, on the east core edge
     - MX
     - north

Each pair of working banks has one bank in each column, so every pass reads across the engine and writes back across it.
``u_kb`` faces the engine from above and ``u_ob`` from below, across the engine from the west column's edge to under the east column.
The sample buffers stand 20 um apart in the southeast corner, and ``u_ob`` leaves 180 um between itself and ``u_pp0`` for the south edge's pins.
That puts ``u_ob`` at x = 124.80 um and leaves a strip of the south leg 105 um wide west of it for the output stream.
The east column stands over the east end of ``u_ob`` and its pin channel, which sets the outline's height (section Outline).
The sample buffers' read data crosses the south leg to the engine through a register at the buffers and another at the engine.
Macros stand flush with the core edges, so that no thin row is left beside them.


Halos and channels
==================

No row lies within 10 um of a macro, and a hard placement blockage keeps cells out of a 40 um channel along each pin edge.
The gap between the two banks of a column is 20 um, one halo from each.

The channel width follows from the wires that turn along a pin edge.
A 256x32 bank has 186 signal pins on its 416.64 um edge, of which 76 carry the engine's address, data and controls and the rest are tied.
The output buffer has 86 live signals on its edge.
Those signals leave the pins across the channel and then run along it towards their logic, on the two layers parallel to the edge (Metal2 and Metal4 beside a turned bank, Metal3 and Metal5 beside the others) at a pitch of 0.42 to 0.48 um.
With about half the tracks free of the rails' via stacks and the tie cells' stubs, 86 wires need 86 x 0.48 um / 2 / 0.5 = 41 um, so the channel is 40 um.
The 10 um halo on the other edges leaves room for wires to turn around the corners and for the rails to end.

Each SRAM read-data pin drives one cell, a flop or a buffer.
After global placement that cell is moved next to its pin, one row outside the halo on the pin edge, and the legalizer settles it, because the wire to it counts in the memory's own output load and in the read path.
The global placement stage of run signoff-14 placed 256 such cells.


Pins
====

Signal pins are 0.2 um wide, on Metal2 on the south edge and the notch edge and on Metal3 on the west edge, at least two tracks apart.
Every pin keeps release 1.4's edge, layer, shape and order along its edge, read from 1.4's abstract (``releases/1.4/rbw_filter.lef``).
The notch edge need not fall on a boundary of the global router's 7.2 um cells, so the input stream pins reach 7.2 um into the die, or the router would find them in the blocked cell above the edge.
The router counts the notch as an obstruction, so a pin that touches the notch edge, or stands closer to it than the Metal2 spacing, is a violation that no wire can mend.
The input stream pins therefore end 0.21 um (the Metal2 spacing) below the notch edge, and the abstract leaves that gap open to the parent on Metal2.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - interface
     - ports
     - place
   * - input stream
     - ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tdata[31:0]`` (34)
     - notch's south edge, each at 1.4's offset from the inner corner: centres at x = 881.76 + 1.92 i um
   * - output stream
     - ``m_axis_*`` (37)
     - west edge, centres at y = 190.26 + 0.84 i um, 1.4's order from south to north
   * - register port, clocks, resets and test
     - ``reg_*``, ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]`` (101)
     - south edge between ``u_ob`` and ``u_pp0``, centres at x = 828.48 + 1.44 i um, 1.4's order from west to east

The input stream pins face the downconverter's outputs, so they move with the inner corner, by (-130.08, -98.28) um against release 1.4, and the abstract's pins on the notch edge equal 1.4's after that move.
The other stretches do not fit where 1.4 has them (its 101 south-edge pins span 405 um), so each has an anchor and a pitch, chosen to sit clear of the macros' halos.
The south stretch spans 144 um and leaves 8 um to each halo, and the west stretch spans 30 um in the strip west of ``u_ob``, below the west column.
``make check-pins`` checks every pin of the placed design against this table and 1.4's order, and the project's checks hold the abstract to it as well.
Every port but the two clocks gets a buffer next to its pin, ``test_mode`` included, which its constant in the functional mode would otherwise leave out.
The clock ports get theirs from the clock trees.


Power grid
==========

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - layer
     - shapes
     - connects
   * - Metal1
     - 0.44 um rails on the rows
     - cells; stacked vias up to TopMetal1 where rails and straps cross
   * - Metal5
     - 4 um stripes at a 20 um pitch over ``u_kb``, ``u_ob``, ``u_pp0`` and ``u_pp1``
     - the macros' Metal4 bars ``VDD!``, ``VDDARRAY!`` and ``VSS!`` below, TopMetal1 above
   * - TopMetal1
     - 4 um straps at a 60 um pitch, VDD and VSS alternating, over the whole L core
     - the block's supply pins (30 for VDD, 31 for VSS)
   * - TopMetal2
     - none
     - the chip's grid, which reaches the TopMetal1 straps from above

On the turned working banks the Metal4 bars run east to west, along Metal5, so no Metal5 stripe can cross them.
The TopMetal1 straps cross them instead and reach them through stacked vias, about four straps over each bank.
``VDDARRAY!`` joins VDD.
The grid is checked for unconnected pins when it is built, and the flow stops on one.

Sign-off's static analysis feeds each rail over all of its TopMetal1 pin shapes, as the chip grid on TopMetal2 would, at the power of the 125 MHz workload (``power_mw``, 8.203 mW).
It reads a worst drop of 0.026% (0.317 mV) on VDD and 0.028% (0.336 mV) on VSS, against the specification's 3% per rail (runs signoff-13 and signoff-14, which agree).


Clocks
======

``clk`` and ``cfg_clk`` enter on the south edge, next to each other at x = 864.48 and 865.92 um on the south stretch, just east of the notch's inner corner and so towards the middle of the L.
The placer puts the register bridge beside these pins, so the ``cfg_clk`` tree and the register port's paths stay short.
Every gate of the design is an explicit ``sg13g2_slgcp_1`` from the RTL, 111 on ``clk`` and 3 on ``cfg_clk`` (run figures-01).
Each memory wrapper gates its macro's clock with a gate of its own, so the nine SRAM clock pins (two on ``u_ob``) are leaves of the tree like the flops.

The project's gating check finds 2,970 of the 2,984 flops (99.5%) behind a gate, against the specification's 90% (the release run signoff-14, recorded in release-07).
The other 14 take their clock straight from the port: the synchronizer stages, the reset synchronizers, the register bridge's request flag and the input stream's three beat flags.
The 75 spare flops have a tied clock and are not counted (section Spare cells).


Clock trees
===========

The trees are built after detailed placement (``flow/clock_tree.tcl``), from each clock port through the clock gates to the flops and the SRAM clock pins.
IHP's Liberty limits every net to a fanout of 8, clock nets included, so the tree builder clusters at most eight sinks on a leaf buffer.
The leaf buffers are ``sg13g2_buf_2`` and a cluster spans at most 80 um, which drives the eight sinks within sign-off's slew limit at less clock power than the builder's own choice (section Release 1.3).
The builder's skew bound is 0.25 ns, because the port budgets count from the registers' mean clock arrival and the registers at the ports must stay near it.
The leaf buffer, the cluster span and the skew bound are passed to the builder by ``tools/clock_tree_hook.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (run figures-01)
     - ``clk``
     - ``cfg_clk``
   * - sinks
     - 2,904 (2,895 flops, 9 SRAM clock pins)
     - 89 flops
   * - buffers and inverters, root delay cells included
     - 969
     - 31
   * - clock gates
     - 111
     - 3
   * - levels from the port to a sink, buffers and gates
     - 7 to 12
     - 5 to 6
   * - mean arrival at the sinks, slow corner, maximum RC
     - 1.696 ns
     - 0.771 ns
   * - mean arrival at the sinks, fast corner, minimum RC
     - 0.700 ns
     - 0.328 ns

Sign-off reads these figures of the trees (run signoff-14, equal in signoff-13):

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - figure
     - value
     - what it is
   * - ``clock_skew_ns``
     - 0.212 ns
     - the spread of ``clk``'s arrival over its 2,895 register clock pins at the slow corner, 1.579 to 1.791 ns
   * - ``port_skew_ns``
     - 0.117 ns
     - the farthest that a register on a port path lies from its clock's mean arrival, ``clk`` at the slow corner (limit 0.5 ns)
   * - ``clock_slew_ps``
     - 101 ps
     - the largest slew at a register's clock pin, typical corner (limit 150 ps)

The downconverter in the notch was timed against release 1.4's capture of its stream, so the tree stage aims ``clk`` at 1.4's mean arrival at the ``s_axis`` registers, 1.7376 ns at the slow corner with maximum RC, and ``cfg_clk`` at that of the register port's registers, 0.7683 ns (``releases/1.4/clock_arrival_slow.txt``).
Once the tree stands, a ``sg13g2_buf_16`` beside the clock pin takes over the root wire, and further delay cells go in between the pin and it until the mean arrival at the port registers reaches the aim.
The sizes of the last cells, or one cell fewer, are then chosen for the mean nearest below the aim, and the leaf buffers of the port registers close the rest one size at a time, each step moving the mean by a few picoseconds, until the mean is within 3 ps of the aim or no step brings it nearer.
The stage's estimate of the wires misses the extracted layout by some tens of picoseconds, so ``make gds`` measures the routed layout at sign-off's maximum RC (``scripts/clock_arrival.tcl``).
A miss of more than 8 ps goes back to the tree stage as an offset on its aim (``scripts/clock_offsets.py``), and the stages from the tree on run again, in four passes at most.
``flow/clock_offsets.tcl`` holds the offsets that a clean build starts from, zero for this layout.

In run signoff-14 one pass sufficed.
``clk`` has one delay cell at its root (``sg13g2_buf_8``) and took ten one-size steps on its leaf buffers, ``cfg_clk`` two cells (``sg13g2_buf_16`` and ``sg13g2_buf_2``) and nine steps, and the routed layout puts the ``s_axis`` registers' mean at 1.7436 ns (+6.0 ps) and the register port's at 0.7734 ns (+5.1 ps).
``make check-clock-arrival`` holds the ``s_axis`` registers' mean within 25 ps of 1.4's and their earliest and latest within 50 ps, at slow and fast, against ``releases/1.4``, and reports the other interfaces beside 1.4's (run timing-03).

Once the trees stand, the constraints are read again so that every port delay refers to the register nearest the mean arrival.
``scan_en`` has a delay on each of the two clocks, and the first line of a second reading would replace the other clock's, so both are removed before it.


Timing repair
=============

Setup and hold are repaired in one session with both corners loaded: the slow corner (``slow_1p08V_125C``) and the fast one (``fast_1p32V_m40C`` for the cells, ``fast_1p32V_m55C`` for the SRAMs, which have no -40 C view).
Hold into the SRAMs binds at the slow corner, where their input hold time is 0.92 to 1.04 ns against 0.36 to 0.40 ns at the fast one.
Hold is therefore repaired at both corners and with margin, and the margin rises at global route because the extracted wires take hold from the SRAM inputs that the global routes promised.

After the repairs on the global routes, cells on paths with slack are downsized to save power while 0.35 ns of setup slack is kept against the global routes, and hold is repaired again after them.
The margin dates from release 1.3, where 0.2 ns left a path short at sign-off's maximum RC (section Release 1.3).
All repairs work against the functional constraints, so ``clk`` is timed at 8.000 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 24 18 28

   * - stage
     - setup margin
     - hold margin
     - hold buffers after the stage
   * - clock tree (``flow/clock_tree.tcl``)
     - 0.10 ns
     - 0.10 ns
     - 227
   * - global route (``flow/global_route.tcl``)
     - 0.05 ns, then 0.35 ns kept by the power recovery
     - 0.15 ns, twice
     - 710 (483 added)

The hold buffers are counted by name in each stage's database (run figures-01), and detailed routing adds none.
The functional constraints leave ``scan_en`` free, so the shift paths from each flop to the next one's scan input are repaired with the rest.
``scan_en`` itself is buffered as a tree of fanout 8 by the electrical repair of the placement stage, like any other net of high fanout.


Routing
=======

Signals are routed on Metal2 to Metal5.
Metal1 holds the rails, TopMetal1 the supply straps, and TopMetal2 is left to the chip.

Global placement aims at a density of 0.70, which keeps the butterfly's wires and its clock branches short, and weighs routability with timing.
It swells cells where the routes' demand exceeds 0.9 of the capacity (``flow/global_place.tcl``), because at 65% the dechirp's lookup logic in the south leg packed tighter than the detailed router can fill (section Release 1.4c).

The global router keeps part of each layer's capacity in reserve for the detailed router (``flow/global_route.tcl``): half of Metal2, which carries the pin access of every row, half of Metal3, which carries the turns out of the macro channels, and 15% of Metal4 and Metal5.
After the first global route, and again after the incremental route that follows the repair, up to four gcell edges one track over the reserve are left to detailed routing, whose markers stop the flow.
More edges, or an edge more than one track over, stop the flow at global route.
In this layout one edge is one track over after the first routes, on Metal3, and one horizontal edge after the repair, in the south leg at (1,216.8, 403.2) to (1,224.0, 410.4) um, 21 wires on 20 tracks (run figures-01).
The tightest area of the first routes, (648.0, 576.0) to (676.8, 604.8) um in the engine, comes to 101% of what detailed routing can fill.

.. list-table::
   :header-rows: 1
   :widths: 16 20 32 32

   * - layer
     - reserve
     - demand of the first global routes, share of the capacity outside the reserve (figures-01)
     - detailed-route wire (signoff-14)
   * - Metal2
     - 50%
     - 27.9%
     - 272,794 um
   * - Metal3
     - 50%
     - 34.3%
     - 448,960 um
   * - Metal4
     - 15%
     - 27.0%
     - 305,317 um
   * - Metal5
     - 15%
     - 18.6%
     - 327,048 um
   * - all
     -
     - 24.8%
     - 1,354,120 um

Sign-off counts 202,278 vias on the signal nets of the detailed route (``vias``), with no violation by its router check and no antenna violation (run signoff-14).

Antennas are repaired on the global routes with 30% in hand below the kit's ratios, and the detailed router cures the rest as it routes.
Before detailed routing, 600 pF of decap cells are inserted where the grid's static drop is highest: 14,818 ``sg13g2_decap_8`` and 4,131 ``sg13g2_decap_4``, 18,949 cells at the capacitances of the kit's SPICE models at the typical corner (run figures-01).
The rows are then filled with ``sg13g2_fill_1`` to ``sg13g2_fill_8`` (12,586 cells).
Decap cells placed after routing can break the Metal1 spacing rule M1.b beside some neighbours, but placed ahead of the router they pass the kit's main and extra rules (run route-05).
Any marker that the router leaves stops the flow.


Scan chains
===========

After the floorplan every flop becomes a ``sg13g2_sdfrbpq_1`` under its own name, its scan enable joined to ``scan_en``.
Timing repair may later choose the ``_2`` size of the same cell.
After global placement the flops are traced to their clock port through the clock gates and stitched by place.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - chains
     - clock
     - flops
   * - 0 to 6
     - ``clk``
     - 413 or 414 each, 2,895 in all, in seven stripes of equal count from west to east
   * - 7
     - ``cfg_clk``
     - 89

The chains hold 2,984 flops, and the 75 spare flops stand on none (run signoff-14, the scan check on the routed layout).
Each chain runs north through the west half of its stripe and back south through the east half, so both of its ends lie near the scan pins on the south edge.
No chain ends on the first stage of a synchronizer: where the order would end on one, the last other flop of the chain moves to the end.
The old tie of ``scan_out`` is removed when the port joins its chain's last flop.


Spare cells
===========

The block carries spare cells for later changes that touch only the metal layers.
They stand in clusters on a regular grid over the whole standard-cell area, which covers the engine between the bank columns, the input path in the south leg, the register bridge and the port buffers below the inner corner, and the output stream west of ``u_ob``.
One more cluster stands at the register map.
Each cluster holds two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, two ``sg13g2_inv_1``, one ``sg13g2_mux2_1`` and one ``sg13g2_sdfrbpq_1``.
Their inputs are tied through three ``sg13g2_tielo`` and one ``sg13g2_tiehi`` of the same cluster, with the flop's ``RESET_B`` high and every other input low, and no tie drives more than six pins against the library's fanout limit of 8.
Their outputs are left open, and every spare cell is dont_touch.
Cells and tie nets are named after their grid point as ``spare_<column>_<row>_<kind><n>`` (for example ``spare_3_6_nor1`` and its tie net ``spare_3_6_low0``), the cluster at the register map as ``spare_register_0``, so ``get_cells spare_*`` finds them.

Reach
-----

The pitch follows from how far a fix may reach at the slow corner.
The weakest spare output is the rising output of ``sg13g2_nor2_1``.
Its wire is taken at the worst values of Metal2 to Metal4 in the platform's wire RC, 2.54 ohm/um (Metal2) and 0.183 fF/um (Metal3), and ends on one input pin of 2.9 fF.
The spare's own input is driven by a cell of the same strength over the same length, so its input slew equals its output slew.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - wire
     - ``sg13g2_nor2_1`` delay
     - ``sg13g2_nor2_1`` slew
     - ``sg13g2_nand2_1`` delay
     - ``sg13g2_nand2_1`` slew
   * - 100 um
     - 0.379 ns
     - 0.326 ns
     - 0.296 ns
     - 0.239 ns
   * - 140 um
     - 0.497 ns
     - 0.432 ns
     - 0.391 ns
     - 0.315 ns
   * - 200 um
     - 0.674 ns
     - 0.585 ns
     - 0.529 ns
     - 0.429 ns

Delays are the worst of both inputs and both edges in the slow Liberty, with the wire's Elmore delay added (under 6 ps at 140 um).
The NOR2's delay is 0.084 ns plus 2.95 ps per um of wire.
The inverter, the multiplexer and the flop add about half as much delay per unit of load as the NOR2 (4.4 to 4.5 ns/pF against 9.1 ns/pF), so a wire of the same length costs them less.
The library's slew limit of 2.51 ns would allow about 940 um, so the delay budget decides.

The metal changes of this block have landed in the register map and its control and status bits (releases 1.1 and 1.2), so the spare's cell and wire are allowed a share of the setup slack at 8.000 ns of the paths that the register map's registers (``u_reg_file`` and ``u_reg_bridge``) launch or capture.
The share is 0.5 / 0.856, the budget of 0.5 ns that release 1.0 gave a spare against its worst setup slack (section Release 1.0).
The reach is then (budget - 0.084 ns) / 2.95 ps per um, at most 140 um, the reach for which the grid is built.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - registers
     - worst slack launched
     - worst slack captured
     - budget
     - reach
   * - register map (396)
     - 3.298 ns
     - 3.810 ns
     - 1.927 ns
     - 140 um (ceiling)
   * - engine sequencer (57)
     - 0.283 ns
     - 2.484 ns
     - 0.165 ns
     - 28 um
   * - input stream (36)
     - 0.469 ns
     - 4.330 ns
     - 0.274 ns
     - 64 um

The slacks are those of ``make spare-budget`` on the routed layout at the slow corner with maximum RC (run signoff-14, equal in timing-03).
The register map allows far more than the ceiling, so the reach is 140 um, and ``make spare-budget`` fails if the register map's slack allows less than the reach (it fails at a reach of 150 um, run timing-03).
A metal change on the engine's sequencing or on the input stream's first stages could not take a spare at full reach, since their own slack allows 28 and 64 um.

Placement
---------

``flow/spares.tcl`` places the grid ahead of global placement, on the empty rows, as fixed cells that the placer flows round.
It takes the cell area from the database as the rows less the macros with their halos, the hard placement blockages and the notch.
A grid point that falls on a macro, a channel or the notch moves to the nearest row within half a pitch, or is dropped.
Each cluster is centred on the free stretch nearest its grid point that takes the flop, and is packed within 16 um either side over three rows, a window that grows where the rows are full.
The pitch is the largest, in steps of 1 um from the reach down, at which every point of the cell area lies within the reach of a spare of every kind, measured from the placed cells in Manhattan distance.
Distances are taken straight across macros and channels, not around them.
A row that is still out of reach at a pitch under half the reach lies beyond every grid point, and the script stops and names it.

After legal placement, clusters are added at the register map.
A change there joins a bit's read select to the held address's decoder, so every bit of the register read data whose read select and nearest decoder cell have no cluster within 110 um of both gets a cluster halfway between them.
``make spare-sites`` checks that each of the 32 bits has a cluster within the reach of both its select and the decoder.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - figure (run signoff-14)
     - value
   * - pitch
     - 131 um
   * - clusters
     - 74 on the grid, 1 at the register map
   * - cells
     - 900 (150 of each gate and inverter, 75 multiplexers, 75 flops, 225 ``sg13g2_tielo``, 75 ``sg13g2_tiehi``)
   * - cell area
     - 11,295 um2 (0.8% of the L core)
   * - farthest row point from a spare of each kind (``make spare-reach``)
     - 135.7 um, from a NAND2, at (334.6, 238.1) um
   * - read data bits served at the register map (``make spare-sites``)
     - 32 of 32, the farthest (bit 27, by ``spare_7_3``) 58.5 um from its select and 113.3 um from the decoder

The grid, the cells and the area are those that the global and detailed placement stages report.
``make spare-reach`` samples every row at 5 um steps from the cells' origins on the routed layout, while the placement stages measure the same distance exactly from the cells' centres and read 138.3 um.
Both are within the reach.

The project's checks count the spares apart.
The scan check reports the spare flops, which stand on no chain, and fails if a chain passes through one or if any other scan flop is on no chain.
The gated-flop share leaves out spare flops as long as their clock pin is tied.
The four-state reset check reports how many spare cells the netlist holds and does not check them, and it fails on a spare cell with a pin on a net outside its own cluster.
A fix that takes a spare cell into use keeps its name, because a renamed cell counts as removed and added and breaks the base layers of a metal-only change.
The fix's stage lists the spares that it used instead, and every check takes that list (``USED_SPARES``): a listed spare counts as logic in the scan, gating and reset checks, and the spare reach is measured over the unused spares only.


Layout stages
=============

Each stage reads the database of the one before and saves its own database and DEF, so that a change reruns only the stages behind it.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - database
     - script
     - content
   * - ``1_floorplan``
     - ``flow/floorplan.tcl``
     - outline, rows, tracks, notch blockages
   * - ``2_scan_swap``
     - ``flow/scan_swap.tcl``
     - scan flops
   * - ``3_macros``
     - ``flow/macros.tcl``
     - macros, halos, pin channels
   * - ``4_pins``
     - ``flow/pins.tcl``
     - pins by edge
   * - ``5_power_grid``
     - ``flow/power_grid.tcl``
     - supply connections and grid
   * - ``6_global_place``
     - ``flow/global_place.tcl``, ``flow/spares.tcl``
     - tie cells at their loads, spare grid, global placement, first cell of each SRAM output at its pin
   * - ``7_scan_stitch``
     - ``flow/scan_stitch.tcl``
     - scan chains
   * - ``8_detail_place``
     - ``flow/detail_place.tcl``, ``flow/spares.tcl``
     - port buffers, electrical repair, legal placement, untimed-path check, spare clusters at the register map, timing report, netlist
   * - ``9_clock_tree``
     - ``flow/clock_tree.tcl``
     - clock trees, delay at the roots and leaf sizes for the arrival aim, constraints read again, setup and hold repair
   * - ``10_global_route``
     - ``flow/global_route.tcl``
     - global routes, repair and power recovery on them, antenna repair
   * - ``11_detail_route``
     - ``flow/detail_route.tcl``
     - decap, filler, detailed routes, netlist, extracted parasitics

``make gds`` runs the stages and the clock arrival passes (section Clock trees), copies the last stage to ``final.odb``, ``final.def``, ``final.v`` and ``final.spef`` and streams ``final.gds``.
``make picture`` draws ``final.png`` and copies it to ``doc/layout.png``, the README's picture, ``make views`` writes the hand-off views of this layout (section Final layout and views), and ``make layout-figures`` reports the clock trees, the cells by role at each stage from legal placement on, and the global routes' overflow and demand.
``make signoff`` builds the GDS and the views, runs the whole sign-off (``signoff run signoff/rbw_filter.toml -j 8 --out build/signoff/full``), and then the placement check (``make check-place``) and the project's own checks (``make checks``).
Every step runs, and the target fails at the end if any of them failed.
The release bars are judged afterwards on the same build by ``signoff run signoff/rbw_filter.toml --release``.

The flow stops on a constraint that prints a complaint when read, such as a pattern that matches nothing, on a path left untimed, on an illegal placement, on an unconnected supply pin, on global-route overflow beyond what section Routing allows and on a router or antenna violation.
``scripts/check_place.py`` then holds the placed design to this document: the L outline and its utilization, the empty notch, halos and channels, macro orientation and pin edges, pin edges by interface, scan flops and chains, and the routing and grid layers.


Final layout and views
======================

The routed database is saved as ``final.odb``, ``final.def``, ``final.v`` and ``final.spef`` (nominal extraction).
The GDS is streamed from the DEF by KLayout's Python module with the kit's layer map, and the layouts of the kit's cells and SRAMs take the place of their abstracts.
The LEF files are named with their full paths, because a reader that looks for them beside the DEF leaves the vias out with only a warning, and the stream script stops if any kind of via of the DEF is missing from the GDS.
Pins are drawn on datatype 2 of their metal with their labels on datatype 25, as the kit's LVS expects.

``make views`` writes the hand-off views under ``build/views``.
The parasitics come from one extraction of the routed DEF at nominal RC, whose capacitances are scaled by 1.12 for maximum RC and by 0.88 for minimum RC with the resistances kept, and each corner is timed at its own RC: slow at maximum, typical at nominal and fast at minimum, the RC corners at which sign-off times the block.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - view
     - content
   * - ``rbw_filter.gds``
     - the merged layout
   * - ``rbw_filter.lef``
     - abstract with the L outline as a polygon on the overlap layer, obstructions on the L alone on every layer up to TopMetal1 with an opening on Metal2 from each input stream pin to the notch edge, supply pins on the TopMetal1 straps, nothing on TopMetal2
   * - ``rbw_filter_geometry.lef``
     - the abstract without its antenna lines: pins, outline and obstructions alone
   * - ``rbw_filter_slow.lib``, ``rbw_filter_typical.lib``, ``rbw_filter_fast.lib``
     - timing views, each written in a session with only its own corner loaded, at that corner's RC
   * - ``rbw_filter.v``, ``rbw_filter_power.v``
     - netlist without and with supply pins
   * - ``rbw_filter_max.spef``, ``rbw_filter.spef``, ``rbw_filter_min.spef``
     - extracted parasitics at maximum, nominal and minimum RC
   * - ``rbw_filter_func.sdc``, ``rbw_filter_shift.sdc``
     - constraints of both modes with the port delays resolved against the built trees, slow at maximum RC and fast at minimum
   * - ``clock_insertion.txt``
     - insertion delay of both clocks at the slow, typical and fast corners, each at its RC

The timing views are written from the functional constraints, with ``clk`` at 8.000 ns, without their ``set_driving_cell`` lines, because a timer may count a driving cell into every arc of the view while the parent counts its own.
With several corners loaded, the fast view would take the slow corner's clock-to-output delays and hide hold misses at the top.


Release 1.0
===========

Release 1.0 is commit 32697fa, signed off in run signoff-07 with its release bars in run release-02, which repeat the figures of runs signoff-06 and release-01 on the same layout.
Its box was 1.6 times as wide as high, 1,983.36 x 1,239.84 um (2,459,049 um2), and the notch was its northeast quarter (x > 991.68 um and y > 619.92 um).
Releases 1.1 to 1.4 kept this outline.
The floorplan script sized the box from the synthesized netlist for 53% at the start of placement.
The height for 53%, 1,236.4 um, was rounded up to two rows, 1,239.84 um, which gave 52.7% of an L core of 1,790,784 um2.
The west column set a floor of 1,202.04 um on the height, as it does for arrangement A (section Outline).
The output buffer stood in the southwest corner under the west column, and the sample buffers and the input path in the east half of the south leg.

The input stream pins started 20 um east of the inner corner, 1.92 um apart.
The output stream stood on the west edge between the output buffer's channel and the west column, and the register port, clocks, resets and test pins on the south edge between ``u_ob`` and ``u_pp0``, where the pin placer ordered them for the shortest wires.
Release 1.3 froze the pins at 1.2's places (section Release 1.3).
The views of 1.0 were written at nominal RC, and release 1.1 wrote them at sign-off's RC corners.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure (runs release-01 and release-02)
     - value
   * - flops behind clock gates
     - 2,964 of 2,978
   * - ``clock_skew_ns``, ``port_skew_ns``, ``clock_slew_ps``
     - 0.192 ns, 0.126 ns, 62 ps
   * - static IR drop, at sign-off's ``power_mw`` of 8.74 mW
     - 0.039% (0.46 mV)
   * - wire length after detailed routing
     - 1.36135 x 10^6 um

A second analysis of the static drop in run signoff-02, on this outline before the release, fed each TopMetal1 strap at its two ends only, as a chip grid that ran along the block's north and south edges alone would.
It read 0.06% (0.78 mV), so the drop stayed far inside the specification's 3% for any pitch of the chip grid.
That analysis was not repeated on later layouts.

The reach of the spare cells was derived for release 1.1 on this layout.
The spare's cell and wire were allowed 0.5 ns, a little over half of 1.0's worst setup slack of 0.856 ns (run signoff-07), and the NOR2 meets that budget up to 140 um (section Spare cells).
The ECO of release 1.1 placed the first grid on the routed database of 1.0 with its filler removed (run signoff-08):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - pitch
     - 119 um
   * - clusters
     - 103
   * - cells
     - 1,236 (206 of each gate and inverter, 103 multiplexers, 103 flops, 309 ``sg13g2_tielo``, 103 ``sg13g2_tiehi``)
   * - cell area
     - 15,511 um2 (0.9% of the L core)
   * - farthest point of the cell area from a spare of each kind
     - 132.3 um
   * - decap cells removed under spare cells
     - 249 (230 ``sg13g2_decap_8``, 19 ``sg13g2_decap_4``), 8.5 pF


ECO of release 1.1
==================

This section and the next describe the metal changes of releases 1.1 and 1.2 as they were built.
Their make rules (``make eco``, ``make eco-views``, ``make eco-equivalence``, ``make version-plan`` and the others), patch folders (``eco/``, ``eco_version/``), build folders and sign-off configurations are those of their release commits, 06c1e90 for 1.1 and 7ce5c7c for 1.2 (README, section Releases), and the head has none of them.
Their scripts stay in ``flow/`` and ``scripts/`` as the method of the next metal change.
The figures of 1.1 come from run eco-01 and its release run signoff-08 (release bars release-03), those of 1.2 from run eco-02 and its release run signoff-09 (release bars release-04).

Release 1.1 (commit 06c1e90) takes the clip status bits into the routed database of release 1.0 by a scripted ECO, so that pins, outline, the place of every cell and the clock tree of 1.0 stay.
``make eco`` applies the patches in ``eco/`` to a copy of the sources under ``build/eco/src``, synthesizes the patched RTL with 1.0's script and constraints, and runs the stages below on ``11_detail_route`` of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - result
     - script
     - content
   * - ``patch.tcl``
     - ``scripts/eco_patch.py``
     - the changed registers' and clock-gate enables' fan-in cones, as cells and connections on the nets of the routed 1.0 netlist
   * - ``1_eco_logic``
     - ``flow/eco_logic.tcl``
     - patch, clock and scan of the new flops, spare cells, legal places for new cells with every old cell locked
   * - ``2_eco_place``
     - ``scripts/eco_sites.py``, ``flow/eco_fill.tcl``
     - open sites for new cells whose pins lie under held wires, decap and filler
   * - ``4_eco_spliced.def``
     - ``scripts/eco_route.py``, ``flow/eco_route.tcl``
     - the changed nets routed with every other net held, spliced into the database's DEF
   * - ``final``
     - ``flow/eco_final.tcl``
     - database, netlist, antenna check and extracted parasitics

The patch is computed as the subsection Patch computation below describes.
On this change three targets differ (``bus_read_data`` bits 3 and 4 and the enable of the register file's unit gate) and seven registers are new.
The patch has 77 cells, seven of them flops, reuses 87 nets of 1.0 and removes 14 gates of the read multiplexer and the gate enable.
Of its 72 signature reuses, 48 are proved over every input value and the rest pass about a million patterns each, and six other reuses were rejected on the way.
The flag of ``result_clipped[0]`` copies about 30 gates of the saturation compare, because the routed netlist holds no net that equals the RTL's overflow select in every case.
Eleven of the 17 patch targets are proved over every input value, and the enable of the unit gate and the data inputs of the five flags rest on random patterns in the script.
The routed ECO netlist is proved equal to the patched RTL (``make eco-equivalence``).

New flops become scan flops under their own names.
The flops of one clock gate share the nearest leaf of that gate's tree with room for them under the fanout limit of 8, or a new leaf buffer of the leaves' size on the nearest branch that drives leaf buffers.
A branch more than 150 um away takes the buffer and the flops to its side, so that no branch of the tree grows across the die.
Three leaf buffers were added (``eco_clock_leaf_0`` to ``eco_clock_leaf_2``), and ``u_dechirp.sample_clipped`` joined a leaf of four sinks.
Each new flop enters the chain ahead of the nearest chain flop of its clock, and takes the scan enable from the nearest branch of its buffer tree with room, so no chain end moves.

New cells first go to the middle of the placed cells they connect to, and are legalized into the sites that the filler leaves with every old cell locked.
A cell whose Metal1 pins lie under held Metal2 or Via1 shapes, or whose footprint holds a held Metal1 shape, moves to the nearest free site within 40 um whose pins keep a Via1 landing 0.35 um clear.
Where there is none, it stays and the held nets over its pins are routed again.
The 249 decap cells that the spare clusters displace come back as cells of the same size in the nearest free sites, so the block keeps its 600 pF.

The router takes only the nets whose pins changed.
Every other routed net is written as a special net whose wires and vias are its old shapes, so that the router treats them as fixed metal in a scratch layout, and the routed nets are spliced back into the database's DEF.
The final database is read from that DEF with the pins in 1.0's order, so that the abstract equals 1.0's.
Any router marker on a routed net stops the flow.
The held nets' own split shapes give markers of no account in the scratch layout, and are not counted.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - cells added: patch, leaf buffers, spare cells
     - 77, 3, 1,236
   * - decap cells moved aside for spare cells and placed again
     - 249 (8.5 pF)
   * - gates removed by the patch
     - 14
   * - new cells moved to open sites, at most
     - 244, 61 um
   * - new cells left in place, held nets over their pins routed again
     - 16, 22
   * - nets routed, nets held
     - 635, 27,319
   * - router markers on routed nets
     - 0

The stage has no timing repair step.
The routed ECO met setup and hold in both modes at both corners at sign-off with no repair, and the hold slack of every path it touched stayed within the comparison's bound, so no buffer was added to an existing path.
A repair would add its buffers as new cells and route their nets by the same held-net step.

The figures come from the ECO stage of run signoff-08, and sign-off's ``frozen`` check compares the result with the 1.0 database.

Patch computation
-----------------

``scripts/eco_patch.py`` computes the patch from two flat gate-level netlists, the routed netlist of release 1.0 and the synthesized netlist of the patched RTL, and writes it as edits of the routed netlist.
It works on the logic alone.
From the Liberty it takes each cell's pins, functions, class and area, and no delay, load or slew enters its choices except the library's fanout limit of 8 on a reused net.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - option
     - file, as ``eco/eco.mk`` passes it
   * - ``--old``
     - the routed 1.0 netlist, ``build/layout/11_detail_route.v``
   * - ``--def``
     - the DEF of the same stage, for the place of every cell
   * - ``--new``
     - the synthesized netlist of the patched RTL, ``build/eco/synth/rbw_filter.v``
   * - ``--liberty``
     - the slow Liberty of the standard cells and of each SRAM
   * - ``--tcl``
     - ``build/eco/patch.tcl``, the edits, written only when the self-check passes
   * - ``--json``
     - ``build/eco/patch.json``, every decision and figure
   * - ``--report``
     - ``build/eco/patch.txt``, the summary, which the log ``patch.log`` repeats

The rule leaves every other option at its default, and the figures below are those defaults.

Each register, clock gate and macro of the new netlist is paired with the old cell of the same name or, where there is none, with the one old register whose name is the same without synthesis's cell suffix (such as ``$_DFF_P_``).
The outputs of a paired cell take one variable in both netlists, as the input ports do, and undriven nets get variables of their own.
Both netlists are simulated on the same patterns, 64 to a machine word, through their combinational cells in topological order.
Each variable's patterns come from a hash of the seed and the variable's name, so a run repeats exactly.
Half of the words are uniform.
The others lean towards 0 or 1 (1/8, 1/4, 3/4 or 7/8 ones), per variable or for all variables together, or give each bus a small number from 0 to 15, its complement or a one-hot value in bits 0 to 3, so that wide decodes and rare conjunctions are also seen true.
A seed gives 16,384 patterns, and a net's values over them are its signature.

A target is every input of a paired register, clock gate or macro other than its clock, and every output port except ``scan_out``.
A target whose signature differs between the two netlists is changed, so that a clock-gate enable is found in the same way as a register's data input.
A changed target is cut from its old net and joined to a net that the patch builds for it, and a changed output port gets a new ``sg13g2_buf_1``.
A register of the new netlist without a partner is added under its own name with its synthesized cell (the layout stage makes it a scan flop), and its inputs become targets too.
Each register's clock is traced back through buffers and inverters to a clock gate or a port, and a paired register whose source differs is moved to the new one.

For each net that a target needs, the script takes the first of these that applies:

#. a constant gets a new tie cell for each pin that uses it
#. an input port or an output of a paired register, clock gate or macro is taken from its old net, or from a non-inverting buffer of that net, whichever lies nearest with room under the fanout limit
#. an old net with the same signature is reused
#. an old net with the complement of the signature is reused through a new ``sg13g2_inv_1``
#. an output of an unpaired register comes from the added register
#. an OR or AND of two or three old nets or their complements that gives the signature is built from one gate
#. the driving cell of the new netlist is copied with its own master, and its inputs are built in the same way

Clock nets (traced back from clock pins through buffers and inverters, and every gate's output), undriven nets and nets whose signature holds fewer than 16 ones or 16 zeros are never reused.
A new net with so rare a value is not matched either, so the logic of rare conditions is copied.
Among old nets with the same signature, ordinary nets are taken before outputs of delay cells, and those before ports. The driver nearest the point where the new logic goes, and then the lowest fanout, decide among the rest.
A cover (step 6) is sought only for a net that is true on 1/64 to 63/64 of the patterns, by a greedy choice of literals, and built only from single-output gates of two or three inputs other than buffers, inverters, delay cells, multiplexers, XOR, XNOR and AND-OR cells, the smallest for the truth table.
It is not sought where every input of the driving cell is at hand already, because one copied cell costs as little.

A reuse of step 3, 4 or 6 rests on signatures alone until it is checked on its own fan-in cone.
The cones of the new net and of the old nets are traced back to free variables.
Where they reach at most 25 variables together, both are evaluated over every input value, which proves the reuse for the pairing of registers.
A wider cone is evaluated on 16 blocks of 65,536 fresh random patterns (about a million), which tests the reuse but does not prove it.
A reuse that differs anywhere is banned and the patch is computed again without it, up to six times, after which the script stops with an error.
The script runs no formal proof.
The whole patch is proved by the equivalence check of the routed ECO netlist against the patched RTL (``make eco-equivalence``) and by sign-off's equivalence and RTL checks.

The script places no cell.
Each new cell gets a point, the place in the DEF of the cell whose target it serves or, for an added register, the median x and y of the old drivers that its copied fan-in reaches, and the patch is computed once more with those points.
The point only steers the choice among equal old nets and is written into the JSON as ``near``.
The layout stage places the new cells as described above.

Old combinational cells that the patch leaves without a load are removed, starting from the drivers of nets that lost a pin and working back through their inputs, and the antenna diodes on their outputs go with them.
Logic that had no load before the patch stays, and no register is removed.
Nets left without a pin are removed, and every other old net whose pins changed is listed in the JSON.

Before it writes the patch, the script reads its own Tcl text back and applies it to a fresh copy of the old netlist, which must meet no missing cell, no pin connected twice, no open input of a new cell and no removal of a net in use.
The result is compared with the new netlist at every input of a register, clock gate or macro, at every clock source and at every output, on the patch's own patterns and on 65,536 fresh ones from four other seeds.
Each target whose cone reaches at most 25 variables is also compared over every input value, and the report lists the others as random only.
A fresh seed or an input value that tells the netlists apart joins the patterns and the patch is computed again, for at most six rounds.
A difference on the patch's own patterns, or one left after the last round, fails the run, and no ``patch.tcl`` is written.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - output
     - content
   * - ``patch.tcl``
     - one edit a line, grouped in the order ``eco_add_cell`` (name and master), ``eco_add_net``, ``eco_disconnect``, ``eco_connect``, ``eco_clock`` (a clock pin to the net of a named gate or port), ``eco_remove_cell`` and ``eco_remove_net``, commands that ``flow/eco_logic.tcl`` defines
   * - ``patch.json``
     - new cells with master, role and point, added registers with their clock source, changed targets, moved clocks, reuses with their kind and old nets, rejected reuses, removed cells and nets, nets with changed pins, nets over the fanout limit, unpaired old registers, undriven nets, and the self-check with its rounds and proved targets
   * - ``patch.txt``
     - the counts by master and role, the changed targets, the added registers, the targets on random patterns only and the self-check's verdict
   * - exit status
     - 0 with the patch written, 1 when the self-check fails, 2 on a netlist the script cannot read or a patch it cannot build

New cells are named ``eco_cell_``, ``eco_inv_``, ``eco_tie_`` or ``eco_buf_`` with a number, new nets ``eco_net_`` or ``eco_clock_``, and added registers keep their names from synthesis.

The method has these limits:

* Registers are paired by name. A renamed, merged, split or retimed register finds no partner, so it is added as new while the old one stays, and the self-check fails on the old one. A register can be added but not removed, and every other register must keep its name and encoding.
* Both netlists must be flat and structural, with the same ports. An inout port, an assign statement, a parameter, a constant with x or z and a new macro stop the script.
* An added or moved register's clock must reach a clock gate or a port through buffers and inverters with no net inversion. Any other clock stops the script, and clock nets are never reused, so logic inside the clock network cannot be patched.
* The match is combinational under the pairing of registers. A cone of more than 25 variables is decided on random patterns alone (about a million for a reuse, the patch's own and 65,536 fresh ones for a target) and rests on the equivalence check for its proof.
* A net with a rare value is copied, never matched, which can copy a large cone. A cover stops at three literals in one simple gate, so a net that equals an AND-OR, a multiplexer or an XOR of old nets is copied too. Cells with several outputs are copied whole and never used as covers.
* The script knows no timing. Copies keep the synthesized sizes, a reuse may load a critical net within the fanout limit, and no buffer is added for drive or hold. Where every copy of a port's or register's net is at the limit, the least loaded one is taken and listed.
* Scan is left out. ``scan_out`` is not compared, and the layout stage stitches the added flops into the chains.
* Each pin that needs a constant gets a tie cell of its own.


ECO of release 1.2
==================

Release 1.2 (commit 7ce5c7c, runs eco-02, signoff-09 and release-04) adds the read-only ``VERSION`` register (Interface, section Registers) to the routed database of release 1.1 with spare cells and wiring alone.
No cell is added, removed, moved or resized, every filler and decap cell keeps its place, and only Metal1 to Metal3 with Via1 and Via2 change.
The stage has its own patches (``eco_version/``, applied after those of 1.1), make rules (``eco_version/version.mk``), build folder (``build/version``) and sign-off configuration (``signoff/rbw_filter_version.toml``), so that the rules of 1.1 still build 1.1 exactly as released.

Plan
----

``scripts/version_plan.py`` writes the plan from the routed 1.1 netlist before anything is routed (``make version-plan``, ``build/version/plan/plan.txt``).
It takes every net whose cone reaches only the held address ``u_reg_bridge.bus_address`` (34 nets) and its truth table over all 4,096 addresses, which is a proof of what the net decodes.
For each free address it then searches every tree of ``sg13g2_nand2_1``, ``sg13g2_nor2_1`` and ``sg13g2_inv_1`` over those nets in order of gate count, in both polarities, until the decode appears.
0x003, 0x00C and 0x00D each take two gates and the others more.
Each decode with the fewest gates is planned whole, and a tie goes to the fewest nets to route, then to the lowest address, so ``VERSION`` sits at 0x003.

The read value is ORed in ahead of the kernel read select, so that a kernel read abandoned by the register port can never sample an address that is changing.
In the routed netlist each read data flop's ``D`` is an inverter after an ``sg13g2_a22oi_1`` whose ``A1`` pin carries the register read value of its bit and whose other pins select the kernel word in the ``KERNEL`` state.
The script proves both facts for bits 1 and 8 by evaluating the cones exhaustively: the read value against the register map over the 4,096 addresses and the eight registers of the bit, and the select over its four inputs.
Each bit then takes a NOR2 of its read value and the decode and an inverter into ``A1``.

.. list-table::
   :header-rows: 1
   :widths: 16 18 36 30

   * - gate
     - spare
     - function
     - Manhattan distance to its nets (um)
   * - decode, first
     - ``spare_5_3_nand0``
     - NAND2 of ``eco_net_33`` (address not 0x001) and ``bus_address[0]``
     - 93.1 and 47.3
   * - decode
     - ``spare_5_3_nor1``
     - NOR2 of ``_01281_`` (upper ten address bits not all 0) and the NAND2
     - 127.3 from ``_01281_``, 153.5 to the bit 8 NOR2
   * - bit 1
     - ``spare_5_3_nor0``
     - NOR2 of the read value ``_16964_`` and the decode
     - 81.1
   * - bit 1
     - ``spare_5_3_inv1``
     - inverter into ``_34101_/A1``
     - 113.3
   * - bit 8
     - ``spare_4_3_nor1``
     - NOR2 of the read value ``_17033_`` and the decode
     - 32.2, and 153.5 from the decode
   * - bit 8
     - ``spare_4_3_inv1``
     - inverter into ``_34168_/A1``
     - 33.7

Distances run from the spare to the nearest pin of a net it joins.
The decoder lies near x = 660 um and the two read selects 60 um apart further west, and no cluster lies within 140 um of both the decoder and the bit 8 select, so the one wire from the decode to the bit 8 NOR2 is 153.5 um, 10% over the reach (section Spare cells).
The path has over 3 ns of slack against its 8.51 ns bound, so the longer wire costs nothing.
Cluster ``spare_5_3`` gives both of its NOR2 cells, because a NOR2 from any other cluster would put a second wire beyond the reach.
Every other cluster keeps one gate of each kind, and the multiplexers and flops stay unused.

The router takes 16 nets: the six spares' output nets, the two read value nets, which move from the selects to the NOR2 cells, the three decoder nets that gain a pin (``_01281_``, ``eco_net_33``, ``u_reg_bridge.bus_address[0]``), and five tie nets that lose spare inputs.
``nets_rerouted`` is held to 16 in the sign-off configuration.
The plan needs Metal1 to Metal3 with Via1 and Via2, and every layer above stays as released.

Stage
-----

``flow/version_logic.tcl`` reads the routed 1.1 database, lifts dont_touch on the six planned spares only, moves their inputs from the tie nets to their sources, connects their outputs and moves the two ``A1`` pins, and sets dont_touch again.
It refuses any edit that is not a planned spare or select pin and writes ``used_spares.txt``.
Nets whose pins moved lose their wires.
A net that only gains a pin keeps its wires, because ``bus_address[0]`` runs on Metal4 and Metal5 and a new route would change those masks.

``scripts/version_route.py`` builds a scratch layout in which every other routed net is fixed metal, as in release 1.1.
A branch net's old wires are fixed metal too, under a name of their own, and the router joins the new pin to the nearest old pin of that net.
Global and detailed routing run on Metal2 and Metal3 only, without antenna repair, which would add cells.
Held clock wires are grown by 0.6 um on their own layer in the scratch layout, so that no new wire runs beside them and the clock arrivals stay as in 1.1 (within 0.3 ps at each sink).
A marker on a changed net fails the stage, except where a branch touches its own old wires.
When the access to a branch's old pin leaves a marker, the next round joins the next nearest pin, for at most four rounds (two were needed: the pin of ``u_reg_file.host_kb_addr[0]`` gave a Metal1 spacing marker and ``_18417_/A`` routed clean).
The splice writes the 13 new routes in place of their nets and adds the three branches to their nets' old wires, and ``flow/version_final.tcl`` reads the result, checks the antenna rules (no violation), and writes the database, netlist and parasitics.

The stage takes about 90 s (run eco-02).


Release 1.3
===========

Release 1.3 (commit 8d1b2cc) laid the folded sources out anew in 1.0's outline, changed as follows for power and for the drop-in at the chip.
The figures are those of runs place-03 and power-03 and of the release run signoff-10 with its release bars release-05.

``flow/pins.tcl`` read release 1.2's abstract (``releases/1.2/rbw_filter.lef``) and placed each of the 172 signal pins on its layer with its first rectangle, so pins, pin order and pin shapes were 1.2's.
The stage fails if any signal port is left without a pin, as it still does.

Global placement went from a density of 0.60 to 0.70, which kept the butterfly's wires and its clock branches shorter (2% of the workload's power in run power-03).
The leaf buffers became ``sg13g2_buf_2`` on clusters of at most 80 um, which drive up to eight flops within sign-off's slew limits at less clock power than the builder's own choice (run power-03).
Before detailed routing, cells on paths with slack were downsized while 0.35 ns of setup slack was kept against the global routes, and hold was repaired again after them, because a margin of 0.2 ns had left a path short at sign-off's maximum RC.
Global routing from then on left up to four gcell edges one track over the reserve to detailed routing.
These settings stand in the current flow (sections Clock trees, Timing repair and Routing).

The grid of spare clusters was planned and fixed ahead of global placement from this release on (84 clusters on a pitch of 138 um), and the clusters at the register map were added after legal placement, ten in the release layout.
Release 1.2 had had no cluster within the reach of both the decoder and the bit 8 select (section ECO of release 1.2), and ``make spare-sites``, which checks that every bit has one, failed at a reach of 100 um on the same layout.

The chip had balanced its tree and the stream interfaces against 1.2's clock arrival at the port registers, 1.750 ns (``clk``) and 0.767 ns (``cfg_clk``) at the slow corner with maximum RC.
Release 1.3 therefore aimed each clock's mean arrival at its port registers at 1.2's, with the delay at the roots, the leaf sizes and the passes on the routed layout that section Clock trees describes, and committed the offsets that its layout needed in ``flow/clock_offsets.tcl``.
``make check-clock-arrival`` compared the mean, earliest and latest arrival at the port registers of both clocks, at the slow and the fast corner, with 1.2's and failed beyond 25 ps.

The register bridge's hold and read gates open only while its unit gate is open too, so from 1.3 they take ``cfg_clk`` directly.
One gate less ahead of the register port's registers lets ``cfg_clk`` arrive early enough to be delayed to 1.2's arrival.


Release 1.4
===========

Release 1.4 (commit c5df7e0, runs timing-02, signoff-12 and release-06) closed the same outline, pins, spare grid and stages at 125 MHz.
The functional constraints carry ``clk`` at 8.000 ns from this release on, so synthesis, every repair and the power recovery work against the new period, and with that alone every path class of release 1.3's baseline met 8.000 ns at sign-off's slow corner.

The first cell behind each SRAM read-data pin was moved next to its pin from this release on (section Halos and channels).
The nets on the memories' outputs then totalled 1.716 pF in the nominal-RC parasitics, against 2.786 pF in release 1.3, which kept the SRAM power estimates below 1.3's and gave the read paths a little setup (run timing-02).

The clock tree stage aimed at release 1.3's mean arrival at the port registers, 1.743 ns (``clk``) and 0.765 ns (``cfg_clk``) at the slow corner with maximum RC, and ``make check-clock-arrival`` compared with 1.3's arrival files in ``releases/1.3``.


Release 1.4c
============

Release 1.4c (commit 297de7e) lays release 1.4's sources out anew in the compact L of the main sections.
Its layout is that of commit 46d0fb3, which the release commit builds byte for byte.
The arrangements were judged in run place-04, the layout was timed in run timing-03 and its power measured in run power-05, and it was signed off in runs signoff-13 and signoff-14, the latter the release run, with its release bars in run release-07.

Arrangement study
-----------------

Arrangements A and B of section Outline were placed and globally routed, with a third sketch, C, that took B's macros into A's outline to separate the shape of the L from the arrangement.
In A and C the spare grid's pitch search found no pitch that covered the rows under the channels beside ``u_kb`` and went on stepping down without end, so both were judged without their spare grids.
The spare script has stopped with a message on such rows since.
At global route the three were within 0.03 ns of each other at the slow corner and routed with at most three gcell edges one track over the reserve, so timing did not decide, and B was chosen for the reasons in section Outline, which also derives its legs.
The flow at the head builds B alone, and run place-04 names the commits and settings with which A and C were built.

Pins and clock trees
--------------------

The first full layout of B had the south stretch in the southwest corner, west of ``u_ob``.
From there the tree reached the ``s_axis`` registers at 1.766 ns at the slow corner with no delay at its root, 28.4 ps after release 1.4's mean, and 14 levels deep, and the clock pass, which can only add delay, could not bring it back.
With ``u_ob`` moved west to leave the stretch between ``u_ob`` and ``u_pp0``, ``clk`` enters below the inner corner.
The tree is then 11 levels deep by run place-04's count, and one delay cell at the root brings the ``s_axis`` registers to 1.4's mean within 6 ps in one pass.
From this release the tree stage aims at 1.4's arrival at the ``s_axis`` and register port registers alone, and ``make check-clock-arrival`` judges the ``s_axis`` registers and reports the others (section Clock trees).

Placement
---------

At 65% the dechirp's lookup logic in the south leg packed to 94% of what the detailed router can fill, and the global route left five gcell edges one track over the reserve, one more than the flow lets through.
Global placement has since swelled cells where the routes' demand exceeds 0.9 of the capacity, and the same placement then routed with at most one such edge.

Spare reach
-----------

Up to release 1.4 the reach of 140 um came from a budget of 0.5 ns, a little over half of release 1.0's worst setup slack (section Release 1.0).
Release 1.4c takes the budget from the setup slack of the register map's paths with the same share, because the metal changes of this block have landed there (section Spare cells).
The register map keeps the reach at 140 um, while the engine's sequencing and the input stream's first stages would allow a spare only 28 and 64 um of wire, which ``make spare-budget`` reports beside it.
