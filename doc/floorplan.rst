=========
Floorplan
=========

The block is an L: a box whose northeast corner, the notch, belongs to the downconverter.
The notch lies outside the die, so it holds no row, cell, pin, wire or grid shape, and the abstract shows the L.
Routing blockages on every layer cover the notch as well, half a micron off its edges.
The engine sits between two columns of working banks in the west leg, with the kernel bank above it.
The output buffer and the two sample buffers stand in a row along the south edge, and the input path lies in the south leg below the notch.
This is the compact outline of release 1.4c. Releases 1.0 to 1.4 used a box 1.6 times as wide as high with the output buffer in the southwest corner, and they are built from their own release commits.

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

The cell and macro figures are those of the synthesized netlist of the current RTL.
The box meets the specification's die-area goal of at most 2,490,000 um2 and its compact-outline bound of at most 2,150,000 um2.


Outline
=======

The notch keeps release 1.4's size and corner, because the chip keeps the downconverter where it was.
The west leg's width W and the south leg's height S are the floorplan's choice, and they are fixed in ``flow/floorplan.tcl``.
With the margins, the L core has an area of (W + 972.48)(S + 604.80) - 614,762 um2, since the notch takes 991.68 x 619.92 um out of the core's box.
The cells after scan replacement and the macros fill at least 65% of it at the start of placement.
The cell area is that of the synthesized netlist with every flop counted as ``sg13g2_sdfrbpq_1`` (63.5 um2 against 49.0 um2 for ``sg13g2_dfrbpq_1``).
S is a whole number of row pairs (7.56 um) so that the notch's south edge falls on a row boundary, and W a whole number of sites (0.48 um).

The height S + 619.92 um has a floor that the macro arrangement sets, and at that floor 65% gives the widest west leg (section Release 1.4c).
The outline was fixed once, from the arrangement chosen there, and the placement check holds both legs, the notch and the utilization.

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
``u_kb`` faces the engine from above and ``u_ob`` from below, under the west column and the engine.
The sample buffers stand 20 um apart in the southeast corner, and ``u_ob`` leaves 180 um between itself and ``u_pp0`` for the south edge's pins.
That puts ``u_ob`` at x = 124.80 um and leaves a strip of the south leg 105 um wide west of it for the output stream.
The east column stands over the east end of ``u_ob`` and its pin channel, which sets the outline's height (section Release 1.4c).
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
``make check-pins`` checks every pin against this table and 1.4's order.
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
Sign-off's static analysis feeds each rail over all of its TopMetal1 pin shapes, as the chip grid on TopMetal2 would, and reads a drop of 0.039% (0.46 mV) at the workload's 8.7 mW in run signoff-07.
Fed only at the two ends of each strap, as by a chip grid that ran along the block's north and south edges alone, the same analysis reads 0.06% (0.78 mV), so the drop stays far inside the specification's 3% for any pitch of the chip grid.


Clocks
======

``clk`` and ``cfg_clk`` enter on the south edge, below the notch's inner corner, from where the trees reach the engine, the input path and the output buffer over similar distances.
The placer puts the register bridge beside these pins, so the ``cfg_clk`` tree and the register port's paths stay short.
Every gate of the design is an explicit ``sg13g2_slgcp_1`` from the RTL, and 2,786 of the 2,923 flops (95%) lie behind one.
Each memory wrapper gates its macro's clock with a gate of its own, so the nine SRAM clock pins (two on ``u_ob``) are leaves of the tree like the flops.


Clock trees
===========

The trees are built after detailed placement, from each clock port through the clock gates to the flops and the SRAM clock pins.
IHP's Liberty limits every net to a fanout of 8, clock nets included, so no leaf buffer drives more than eight sinks.
The skew is bounded at 0.25 ns, because the port budgets count from the registers' mean clock arrival and the registers at the ports must stay near it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``clk``
     - ``cfg_clk``
   * - sinks (flops and SRAM clock pins)
     - 2,898
     - 89
   * - buffers
     - 641
     - 19
   * - levels from the port to a sink
     - 8 to 10
     - 3
   * - mean arrival at the registers, slow corner
     - 1.47 ns
     - 0.50 ns

Sign-off reads 0.132 ns of skew between registers that share a path, 0.067 ns between the registers at the ports and their clock's mean, and at most 64 ps of slew at a register's clock pin at the typical corner.

Once the trees stand, the constraints are read again so that every port delay refers to the register nearest the mean arrival.
``scan_en`` has a delay on each of the two clocks, and the first line of a second reading would replace the other clock's, so both are removed before it.


Timing repair
=============

Setup and hold are repaired in one session with both corners loaded: the slow corner (``slow_1p08V_125C``) and the fast one (``fast_1p32V_m40C`` for the cells, ``fast_1p32V_m55C`` for the SRAMs, which have no -40 C view).
Hold into the SRAMs binds at the slow corner, where their input hold time is 0.92 to 1.04 ns against 0.36 to 0.40 ns at the fast one.
Hold is therefore repaired at both corners and with margin.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - stage
     - setup margin
     - hold margin
     - hold buffers added
   * - clock tree
     - 0.10 ns
     - 0.10 ns
     - 193
   * - global route
     - 0.05 ns
     - 0.15 ns
     - 434

The extracted wires took about 0.1 ns of hold from the SRAM inputs that the global routes had promised, which is why the margin rises at global route.
The functional constraints leave ``scan_en`` free, so the shift paths from each flop to the next one's scan input are repaired with the rest.
``scan_en`` itself is buffered as a tree of fanout 8 by the electrical repair of the placement stage, like any other net of high fanout.


Routing
=======

Signals are routed on Metal2 to Metal5.
Metal1 holds the rails, TopMetal1 the supply straps, and TopMetal2 is left to the chip.

The global router keeps part of each layer's capacity in reserve for the detailed router: half of Metal2, which carries the pin access of every row, half of Metal3, which carries the turns out of the macro channels, and 15% of Metal4 and Metal5.
With 35% to 45% of Metal2 available, one or two routing cell edges overflowed by a track, in the dechirp's multipliers (near x 1,224 um, y 450 um) and in the engine (near x 479 um, y 594 um), and with half of it no edge overflows.
The routes then use 21% of Metal2's capacity and 13 to 26% of the other layers'.
Any overflow stops the flow, after the first global route and after the incremental route that follows the repair.

Antennas are repaired on the global routes with 30% in hand below the kit's ratios, and the detailed router cures the rest as it routes.
Before detailed routing, 600 pF of decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) are inserted where the grid's static drop is highest, and the rows are then filled with ``sg13g2_fill_1`` to ``sg13g2_fill_8``.
Decap cells placed after routing can break the Metal1 spacing rule M1.b beside some neighbours, but placed ahead of the router they pass the kit's main and extra rules (run route-05).
Global placement weighs routability as well as timing, which cleared a single track of overflow in the dechirp's multipliers near x 1,160 um, y 435 um.

The detailed route of run signoff-07 has 1,361,345 um of wire and 191,493 vias, with no violation by sign-off's router check and no antenna violation.
Any marker that the router leaves stops the flow.


Final layout and views
======================

The routed database is saved as ``final.odb``, ``final.def`` and ``final.spef`` (nominal extraction).
The GDS is streamed from the DEF by KLayout's Python module with the kit's layer map, and the layouts of the kit's cells and SRAMs take the place of their abstracts.
The LEF files are named with their full paths, because a reader that looks for them beside the DEF leaves the vias out with only a warning, and the stream script stops if any kind of via of the DEF is missing from the GDS.
Pins are drawn on datatype 2 of their metal with their labels on datatype 25, as the kit's LVS expects.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - content
   * - ``rbw_filter.gds``
     - the merged layout
   * - ``rbw_filter.lef``
     - abstract with the L outline as a polygon on the overlap layer, obstructions on the L alone on every layer up to TopMetal1 with an opening on Metal2 from each input stream pin to the notch edge, supply pins on the TopMetal1 straps
   * - ``rbw_filter_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing views, each written in a session with only its own corner loaded
   * - ``rbw_filter.v``, ``rbw_filter_power.v``
     - netlist without and with supply pins
   * - ``rbw_filter.spef``
     - extracted parasitics
   * - ``rbw_filter_func.sdc``, ``rbw_filter_shift.sdc``
     - constraints of both modes with the port delays resolved against the built trees
   * - ``clock_insertion.txt``
     - insertion delay of both clocks at each corner

The timing views are written from the functional constraints without their ``set_driving_cell`` lines, because a timer may count a driving cell into every arc of the view while the parent counts its own.
With several corners loaded, the fast view would take the slow corner's clock-to-output delays and hide hold misses at the top.
``make views`` writes them under ``build/views``.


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
     - 412 or 413 each, in seven stripes of equal count from west to east
   * - 7
     - ``cfg_clk``
     - 89

Each chain runs north through the west half of its stripe and back south through the east half, so both of its ends lie near the scan pins on the south edge.
No chain ends on the first stage of a synchronizer: where the order would end on one, the last other flop of the chain moves to the end.
The old tie of ``scan_out`` is removed when the port joins its chain's last flop.


Spare cells
===========

From release 1.1 the block carries spare cells for later changes that touch only the metal layers.
They stand in clusters on a regular grid over the whole standard-cell area, which covers the engine between the bank columns, the input path in the east leg and the output stream and register port in the southwest.
Each cluster holds two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, two ``sg13g2_inv_1``, one ``sg13g2_mux2_1`` and one ``sg13g2_sdfrbpq_1``.
Their inputs are tied through three ``sg13g2_tielo`` and one ``sg13g2_tiehi`` of the same cluster, with the flop's ``RESET_B`` high and every other input low, and no tie drives more than six pins against the library's fanout limit of 8.
Their outputs are left open, and every spare cell is dont_touch.
Cells and tie nets are named after their grid point as ``spare_<column>_<row>_<kind><n>`` (for example ``spare_3_6_nor1`` and its tie net ``spare_3_6_low0``), so ``get_cells spare_*`` finds them.

The pitch follows from how far a fix may reach at the slow corner.
The weakest spare output is the rising output of ``sg13g2_nor2_1``.
Its wire is taken at the worst values of Metal2 to Metal4 in the platform's wire RC, 2.54 ohm/um (Metal2) and 0.183 fF/um (Metal3), and ends on one input pin of 2.9 fF.
The spare's own input is driven by a cell of the same strength over the same length, so its input slew equals its output slew.
The spare's cell and wire together are allowed 0.5 ns, a little over half of release 1.0's worst setup slack (0.856 ns).
The NOR2 meets that budget up to 140 um, which is the reach.
The library's slew limit of 2.51 ns would allow about 940 um, so the delay budget decides.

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
The inverter, the multiplexer and the flop add about half as much delay per unit of load as the NOR2 (4.4 to 4.5 ns/pF against 9.1 ns/pF), so a wire of the same length costs them less.

``flow/spares.tcl`` takes the cell area from the database as the rows less the macros with their halos, the hard placement blockages and the notch.
A grid point that falls on a macro, a channel or the notch moves to the nearest row within half a pitch, or is dropped.
Each cluster is centred on the free stretch nearest its grid point that takes the flop, and is packed within 16 um either side over three rows, a window that grows where the rows are full.
Free sites are used first, and decap cells are removed only under the spare cells.
The pitch is the largest, in steps of 1 um from the reach down, at which every point of the cell area lies within the reach of a spare of every kind, measured from the placed cells in Manhattan distance.
Distances are taken straight across macros and channels, not around them.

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

The figures come from the script on the routed database of release 1.0 with its filler removed.

The project's checks count the spares apart.
The scan check reports the spare flops, which stand on no chain, and fails if a chain passes through one or if any other scan flop is on no chain.
The gated-flop share leaves out spare flops as long as their clock pin is tied.
The four-state reset check reports how many spare cells the netlist holds and does not check them, and it fails on a spare cell with a pin on a net outside its own cluster.
A fix that takes a spare cell into use keeps its name, because a renamed cell counts as removed and added and breaks the base layers of a metal-only change.
The fix's stage lists the spares that it used instead, and every check takes that list (``USED_SPARES``): a listed spare counts as logic in the scan, gating and reset checks, and the spare reach is measured over the unused spares only.


Release 1.3
===========

Release 1.3 lays the folded sources out anew with the stages below, changed as follows for power and
for the drop-in at the chip. The figures are those of run place-03 and the release run release-05.

Pins
----

``flow/pins.tcl`` reads release 1.2's released abstract (``releases/1.2/rbw_filter.lef``) and places
each of the 172 signal pins on its layer with its first rectangle, so pins, pin order and pin shapes are
1.2's. The stage fails if any signal port is left without a pin.

Placement and spares
--------------------

Global placement aims at a density of 0.70, up from 0.60, which keeps the butterfly's wires and its
clock branches shorter (2% of the workload's power in run power-03). The setup slack after routing
stays above 0.2 ns at sign-off.

The grid of spare clusters is planned and placed ahead of global placement, on the empty rows, and
its cells are fixed, so the placer flows round them and every point of the rows stays within the reach
of a spare of each kind (84 clusters on a pitch of 138 um). After legal placement, clusters are added at
the register map: for every bit of the register read data whose read select and nearest cell of the
held address's decoder have no cluster within 110 um of both, a cluster goes halfway between them.
Ten were added in the release layout. ``make spare-sites`` checks that each of the 32 bits has a
cluster within the 140 um reach of both its select and the decoder, and fails at a reach of 100 um on the
same layout. Release 1.2 had no such cluster for bit 8 (section ECO of release 1.2).

Clock trees
-----------

The tree builder takes ``sg13g2_buf_2`` for the leaf buffers and clusters of at most 80 um. The
leaves drive up to eight flops at a slew of up to 160 ps at the slow corner, within sign-off's limits.

The chip balanced its tree and the stream interfaces against 1.2's clock arrival at the port registers,
which is 1.750 ns (``clk``) and 0.767 ns (``cfg_clk``) at the slow corner with maximum RC. After the
tree is built, each clock gets delay at its root until the mean arrival at its port registers reaches
that figure. The first cell stands beside the clock pin and drives the root wire, further cells go
between the pin and it, and the sizes of the last cells are chosen for the mean nearest below the aim.
The leaf buffers of the port registers then close the rest, one size at a time, each step moving the
mean by a few picoseconds. The stage's estimate of the wires misses the extracted layout by tens of
picoseconds, so the routed layout is measured at sign-off's maximum RC (``scripts/clock_arrival.tcl``),
and a miss over 8 ps goes back to the tree stage as an offset on its aim for another pass, four passes at
most (``scripts/clock_offsets.py``). The offsets that the release layout needed are committed in
``flow/clock_offsets.tcl``, so a clean build meets them in one pass. ``make check-clock-arrival``
compared the mean, earliest and latest arrival at the port registers of both clocks at the slow and
the fast corner with 1.2's and failed beyond 25 ps (from release 1.4 it compares with 1.3's).

The register bridge's hold and read gates open only while its unit gate is open too, so from 1.3 they
take ``cfg_clk`` directly. One gate less ahead of the register port's registers lets ``cfg_clk`` arrive
early enough to be delayed to 1.2's arrival.

Repair
------

Before detailed routing, cells on paths with slack are downsized while 0.35 ns of setup slack is kept
against the global routes (``repair_timing -recover_power``), and hold is repaired again after it. A
margin of 0.2 ns left one path 16 ps short at sign-off's maximum RC. Global routing leaves up to four
gcell edges that are one track over the reserve to detailed routing, whose markers stop the flow.


Release 1.4
===========

Release 1.4 closes the same floorplan, pins, spare grid and stages at 125 MHz, with the changes below.
The figures are those of run timing-02.

The functional constraints carry ``clk`` at 8.000 ns, so synthesis, every repair and the power recovery
before detailed routing work against the new period. Recovery still keeps 0.35 ns of setup slack
against the global routes, now of 8.000 ns, and with that alone every path class of release 1.3's
baseline meets 8.000 ns at sign-off's slow corner.

After global placement, the one cell that each SRAM read-data pin drives, a flop or a buffer, is moved
next to its pin, one row outside the macro's halo on the pin edge, and the legalizer settles it. The
nets on the memories' outputs then total 1.72 pF in the nominal-RC parasitics, against 2.79 pF in
release 1.3, which keeps the SRAM power estimates below 1.3's and gives the read paths a little setup. The cells behind
them are placed by the timing-driven placer as before.

The clock tree stage aims at release 1.3's mean arrival at the port registers, 1.743 ns (``clk``) and
0.765 ns (``cfg_clk``) at the slow corner with maximum RC, and ``make check-clock-arrival`` compares with
1.3's arrival files in ``releases/1.3``. The pass method of release 1.3 is unchanged.


Release 1.4c
============

Release 1.4c lays release 1.4's sources out anew in a compact L around the same notch, with the same
stages and settings but for the changes below. The arrangements were judged at placement and global
route in run place-04.

Outline and arrangement
-----------------------

The cells after scan replacement and the macros take 946,797 um2, so 65% allows an L core of at most
1,456,611 um2. With the core formula of section Outline, each height of the box gives the widest west
leg that 65% allows, and the arrangement of the macros sets the least height.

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
     - ``u_ob`` on the south edge beside the sample buffers, under the east end of the engine and the east column
     - 1,141.56 um
     - 866.40 um (box 1,858.08 x 1,141.56 um)

In A the west column's two turned banks and their gap (853.28 um), the halo under them (10 um), a strip
of at least 60 um for ``stream_out`` and the output stream pins, ``u_ob`` with its pin channel (259.77 um)
and the margins (15.12 um) add up to 1,198.17 um, which rounds up to 1,202.04 um. In B the strip is no
longer under a column, so the east column over ``u_ob``'s east end and its channel set 1,138.17 um, which
rounds up to 1,141.56 um. A third sketch, C, took B's macros into A's outline, to separate the shape of
the L from the arrangement.

At a west leg of 772.32 um the engine between the columns' channels is 435.56 um wide, and ``u_kb`` with
its halos takes 436.64 um of it. A and C therefore leave the rows under the columns' channels beside
``u_kb`` with no room for a spare cluster within 140 um, and the spare grid finds no pitch that covers
them. At global route the three were within 0.03 ns of each other at the slow corner and routed with at
most three gcell edges one track over the reserve. B gives the engine 525 um between the channels, places
the spare grid at a pitch of 131 um, and was chosen. Its west leg is 861.60 um, 4.8 um under the widest
that 65% allows, which leaves 0.24 points of utilization in hand against a synthesis that comes out a
little larger. The legs of 861.60 um and 521.64 um are frozen in ``flow/floorplan.tcl``, in the sign-off
configuration as the die area (2,115,630 um2, minimum and maximum) and in the placement check, which was
seen to fail on release 1.4's outline.

Pins and clock trees
--------------------

The first full layout of B had the south stretch in the southwest corner, west of ``u_ob``. From there
the tree reached the ``s_axis`` registers at 1.766 ns at the slow corner with no delay at its root, 28.4 ps
after release 1.4's mean, and 14 levels deep. With ``u_ob`` moved west to leave the stretch between
``u_ob`` and ``u_pp0``, ``clk`` enters below the inner corner. The tree is then 11 levels deep, and one
delay cell at the root brings the ``s_axis`` registers to 1.4's mean within 6 ps in one pass.

The downconverter was timed against release 1.4's capture of its stream, so the tree stage aims ``clk``
at 1.4's mean arrival at the ``s_axis`` registers, 1.7376 ns at the slow corner with maximum RC, and
``cfg_clk`` at that of the register port's registers, 0.7683 ns. The pass method of release 1.3 is
unchanged. ``make check-clock-arrival`` holds the ``s_axis`` registers' mean within 25 ps of 1.4's and
their earliest and latest within 50 ps, at slow and fast (``releases/1.4``), and reports the other
interfaces beside 1.4's.

Placement
---------

At 65% the dechirp's lookup logic in the south leg packed to 94% of what the detailed router can fill,
and the global route left five gcell edges one track over the reserve, one more than the flow lets
through. Global placement now swells cells where the routes' demand exceeds 0.9 of the capacity
(``-routability_target_rc_metric 0.9``), and the same placement then routed with at most one such edge.

Spare reach
-----------

The reach of 140 um came from a budget of 0.5 ns, a little over half of release 1.0's worst setup slack,
for a spare NOR2 and its wire (section Spare cells). Metal changes of this block have landed in the
register map and its control and status bits (releases 1.1 and 1.2), so the budget is now taken from
the setup slack at 8.000 ns of the paths launched or captured by the register map's registers
(``u_reg_file`` and ``u_reg_bridge``), with the same share of 0.5 / 0.856, and the NOR2's delay of
0.084 ns plus 2.95 ps per um of wire from the table of that section.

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

The register map allows far more than the ceiling, so the reach stays 140 um. ``make spare-budget``
derives it again from the routed layout and fails if the register map's slack allows less than the
reach. A metal change on the engine's sequencing or on the input stream's first stages could not take
a spare at full reach: their own slack allows 28 and 64 um. The grid holds 74 clusters on a pitch of
131 um, one more cluster stands at the register map, and together they serve all 32 read data bits
within 140 um of both the read select and the decoder (900 cells, 11,295 um2).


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
     - tie cells at their loads, timing-driven global placement, first cell of each SRAM output at its pin
   * - ``7_scan_stitch``
     - ``flow/scan_stitch.tcl``
     - scan chains
   * - ``8_detail_place``
     - ``flow/detail_place.tcl``
     - port buffers, electrical repair, legal placement, timing report, netlist
   * - ``9_clock_tree``
     - ``flow/clock_tree.tcl``
     - clock trees, constraints read again, setup and hold repair
   * - ``10_global_route``
     - ``flow/global_route.tcl``
     - global routes, repair on them, antenna repair
   * - ``11_detail_route``
     - ``flow/detail_route.tcl``
     - filler, detailed routes, netlist, extracted parasitics

``make gds`` copies the last stage to ``final.odb``, ``final.def`` and ``final.spef`` and streams ``final.gds``, ``make picture`` draws ``final.png`` and ``make views`` writes the hand-off views of release 1.0. ``make signoff`` runs the sign-off command on this layout and the placement check, and then builds and signs off the ECO of release 1.1 (section ECO of release 1.1).
The flow stops on a constraint that prints a complaint when read, such as a pattern that matches nothing, on a path left untimed, on an illegal placement, on an unconnected supply pin, on global-route overflow and on a router or antenna violation.
``scripts/check_place.py`` then holds the placed design to this document: the L outline and its utilization, the empty notch, halos and channels, macro orientation and pin edges, pin edges by interface, scan flops and chains, and the routing and grid layers.


ECO of release 1.1
==================

This section and the next describe the ECOs of releases 1.1 and 1.2 as they were built, with the make rules, patch folders and configurations of their release commits (README, section Releases). Their scripts stay in ``flow/`` and ``scripts/`` as the method of the next metal change on the routed layout of 1.3.

Release 1.1 takes the clip status bits into the routed database of release 1.0 by a scripted ECO, so that pins, outline, the place of every cell and the clock tree of 1.0 stay.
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

The figures come from the ECO stage of the release run of 1.1, and sign-off's ``frozen`` check compares the result with the 1.0 database.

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

Release 1.2 adds the read-only ``VERSION`` register (Interface, section Registers) to the routed database of release 1.1 with spare cells and wiring alone.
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

The stage takes about 90 s.
