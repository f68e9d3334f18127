=========
Floorplan
=========

The block is an L: a box 1.6 times as wide as it is high, whose northeast quarter belongs to the downconverter.
That quarter, the notch, lies outside the die, so it holds no row, cell, pin, wire or grid shape, and the abstract shows the L.
Routing blockages on every layer cover the notch as well, half a micron off its edges.
The engine sits between two columns of working banks in the west half, the output buffer in the southwest corner, and the sample buffers with the input path in the east half of the south leg.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - box
     - 1,959.36 x 1,224.72 um
   * - notch
     - x > 979.68 um and y > 612.36 um
   * - core margin
     - 9.6 um at the sides, 7.56 um at the top and bottom
   * - L core
     - 1,746,901 um2
   * - standard cells after scan replacement
     - 337,177 um2 (18,579 cells, 2,923 of them flops)
   * - macros
     - 587,764 um2
   * - utilization at the start of placement
     - 52.9%

The figures are those of the netlist of the current RTL.
Until RTL freeze the floorplan script sizes the outline from the synthesized netlist, and the outline is then fixed.


Outline
=======

For a core of height h with margins m_x and m_y the L core has an area of 1.2 h^2 - 2 (1.6 m_y + m_x) h + 4 m_x m_y.
The cells after scan replacement and the macros fill 53% of it at the start of placement.
The cell area is that of the synthesized netlist with every flop counted as ``sg13g2_sdfrbpq_1`` (63.5 um2 against 49.0 um2 for ``sg13g2_dfrbpq_1``).
The height is rounded up to two rows (7.56 um), so that the notch's south edge falls on a row boundary, and half the width is rounded to the site width (0.48 um).

The height has a floor of 1,202.04 um, set by the west column.
Two turned banks and their gap take 853.28 um, the output buffer and its pin channel 259.77 um, the halo below the column 10 um, the strip for ``stream_out`` at least 60 um, and the margins 15.12 um.
Below that floor the outline would stay at the floor and the utilization would fall under 53%, which the placement check reports.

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
     - southwest corner
     - MX
     - north
   * - ``u_pp0``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - south edge, east half, west of ``u_pp1``
     - MX
     - north
   * - ``u_pp1``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - south edge, east half, on the east core edge
     - MX
     - north

Each pair of working banks has one bank in each column, so every pass reads across the engine and writes back across it.
``u_kb`` faces the engine from above and ``u_ob`` from below.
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


Pins
====

Signal pins are 0.2 um wide, on Metal2 on the south edge and the notch edge and on Metal3 on the west edge, at least two tracks apart.
The notch edge need not fall on a boundary of the global router's 7.2 um cells, so the input stream pins reach 7.2 um into the die, or the router would find them in the blocked cell above the edge.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - interface
     - ports
     - edge
   * - input stream
     - ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tdata[31:0]``
     - notch's south edge, from 20 um east of the inner corner, 1.92 um apart, in that order
   * - output stream
     - ``m_axis_*``
     - west edge, between the output buffer's channel and the west column
   * - register port
     - ``reg_*``
     - south edge, between ``u_ob`` and ``u_pp0``
   * - clocks and resets
     - ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``
     - south edge, in the same stretch
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south edge, in the same stretch

The notch's west edge is the back of the east column, so the input stream uses the south edge of the notch only, beside ``stream_in`` in the south leg.
Within its stretch the pin placer orders the pins for the shortest wires.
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
     - the block's supply pins
   * - TopMetal2
     - none
     - the chip's grid, which reaches the TopMetal1 straps from above

On the turned working banks the Metal4 bars run east to west, along Metal5, so no Metal5 stripe can cross them.
The TopMetal1 straps cross them instead and reach them through stacked vias, about four straps over each bank.
``VDDARRAY!`` joins VDD.
The grid is checked for unconnected pins when it is built, and the flow stops on one.
Static IR drop has not yet been analysed.


Clocks
======

``clk`` and ``cfg_clk`` enter on the south edge.
The placer puts the register bridge beside these pins (its cells lie within 120 um of the south edge), so the ``cfg_clk`` tree and the register port's paths stay short.
Every gate of the design is an explicit ``sg13g2_slgcp_1`` from the RTL, and 2,786 of the 2,923 flops (95%) lie behind one.
The clock trees are built after placement.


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
     - 404 or 405 each, in seven stripes of equal count from west to east
   * - 7
     - ``cfg_clk``
     - 89

Each chain runs north through the west half of its stripe and back south through the east half, so both of its ends lie near the scan pins on the south edge.
No chain ends on the first stage of a synchronizer: where the order would end on one, the last other flop of the chain moves to the end.
The old tie of ``scan_out`` is removed when the port joins its chain's last flop.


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
     - ``flow/global_place.tcl``
     - tie cells at their loads, timing-driven global placement
   * - ``7_scan_stitch``
     - ``flow/scan_stitch.tcl``
     - scan chains
   * - ``8_detail_place``
     - ``flow/detail_place.tcl``
     - port buffers, electrical repair, legal placement, timing report, netlist

The flow stops on a constraint that prints a complaint when read, such as a pattern that matches nothing, on a path left untimed, on an illegal placement and on an unconnected supply pin.
``scripts/check_place.py`` then holds the placed design to this document: the L outline and its utilization, the empty notch, halos and channels, macro orientation and pin edges, pin edges by interface, scan flops and chains, and the routing and grid layers.
