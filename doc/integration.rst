===========
Integration
===========

Cortez-RBW is handed over as one hard block, ``rbw_filter``, in IHP SG13G2.
It is an L-shaped block with eight SRAM macros, full scan and two asynchronous clocks, ``clk`` at 125 MHz or 117.5 MHz by speed grade and ``cfg_clk`` at 40 MHz.
Its ports, registers and stream protocols are described in the Interface, and its outline, pins and grid in the Floorplan.
The figures below are those of the release run release-02 (commit 32697fa) of release 1.0, recorded in runs/, except in the sections of later releases.
The make targets that the sections of releases 1.1 and 1.2 name are those of their release commits.


Release 1.4c
============

Release 1.4c is release 1.4 laid out anew in a smaller L, for a chip that keeps 1.4's downconverter in the same place beside the ADC pads but gives the block less area around it.
Its RTL, model, testbench and both case sets are 1.4's, so its function at the ports is 1.4's cycle for cycle, and one layout serves both speed grades as in 1.4.
Every mask changes, and so do the outline, the place of every pin and every view.
The figures in this section come from the views of the layout at commit 46d0fb3 and from ``make pin-table``, ``make liberty-delta``, ``make clock-insertion-delta`` and ``make check-clock-arrival`` on them.

The notch is still the downconverter's region, 991.68 x 619.92 um at the northeast corner, and both legs of the L are narrower.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.4
     - 1.4c
   * - box
     - 1,983.36 x 1,239.84 um
     - 1,853.28 x 1,141.56 um
   * - box area
     - 2,459,049 um2
     - 2,115,630 um2
   * - west leg, width
     - 991.68 um
     - 861.60 um
   * - south leg, height
     - 619.92 um
     - 521.64 um
   * - notch
     - x > 991.68 um, y > 619.92 um
     - x > 861.60 um, y > 521.64 um
   * - inner corner of the notch
     - (991.68, 619.92) um
     - (861.60, 521.64) um

The notch's inner corner moves by (-130.08, -98.28) um in the block's coordinates, whose origin is the southwest corner of the box.
The notch's northeast corner is the box's, so the whole notch moves by that amount.
Placed with its notch on the downconverter where 1.4's was, the block's origin therefore lies 130.08 um east and 98.28 um north of 1.4's in the chip, its west edge 130.08 um further east and its south edge 98.28 um further north.
The abstract shows the new L on the overlap layer and obstructs only the L, and the block still draws nothing in the notch, its grid included.

Every signal pin keeps its edge, its layer, its shape and 1.4's order along its edge.

.. list-table::
   :header-rows: 1
   :widths: 24 14 8 8 46

   * - interface
     - edge
     - layer
     - pins
     - place in 1.4c
   * - input stream ``s_axis_*``
     - notch's south edge
     - Metal2
     - 34
     - Each pin keeps 1.4's offset from the inner corner, from 20.16 um east of it, 1.92 um apart, ending 0.21 um below the notch edge. Every pin moves by the corner's (-130.08, -98.28) um.
   * - register port, clocks, resets, test
     - south edge
     - Metal2
     - 101
     - x = 828.48 + 1.44 i um for i = 0 to 100, in 1.4's order from west to east, between the output buffer and the sample buffers. The moves along the edge lie between -140.64 and +131.52 um.
   * - output stream ``m_axis_*``
     - west edge
     - Metal3
     - 37
     - y = 190.26 + 0.84 i um for i = 0 to 36, in 1.4's order from south to north. The moves along the edge lie between -134.82 and -103.74 um.

Both clocks stay on the south edge and move east along it:

- ``clk`` from (748.80, 0.36) um to (864.48, 0.36) um, by 115.68 um,
- ``cfg_clk`` from (749.76, 0.36) um to (865.92, 0.36) um, by 116.16 um.

With the block placed on the downconverter as above, ``clk`` lies 245.76 um east and 98.28 um north of 1.4's ``clk`` in the chip, and ``cfg_clk`` 246.24 um east and 98.28 um north of 1.4's ``cfg_clk``.
The coordinates of every signal pin are listed at the end of this section.

The chip must do the following for 1.4c:

- take the new abstract and place the block with its notch on the downconverter;
- take every mask of the block and generate the chip's fill over it again;
- reload every view, since each one is new;
- route the detector stream, the register port, the resets, the test ports and both clocks to their moved pins, and time them again;
- time the block with ``clk`` at 125 MHz (8.000 ns) or 117.5 MHz (8.51 ns) with the new views and constraints;
- expect ``VERSION`` to read 0x00000104, as in 1.4;
- keep the output and input delays of the neighbours in nanoseconds as the port budgets assume (section Timing budgets).

``VERSION`` gives the release of the RTL, and 1.4 and 1.4c differ only in their layout and views, so the register cannot tell 1.4 from 1.4c (Interface, section Registers).

The input stream pins face the downconverter as before, and in the chip they stand where 1.4's stood.
The downconverter was timed against 1.4's capture of its stream, so the ``s_axis`` port registers' mean clock arrival stays within 25 ps of 1.4's at the slow and the fast corner, and their earliest and latest arrivals within 50 ps, at the RC corners of sign-off and without derates (``make check-clock-arrival``).
These arrivals count from the block's ``clk`` pin.
The chip must therefore bring ``clk`` to the moved pin with the arrival, against the downconverter's clock, that it gave 1.4's pin, or time the input stream again.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 25 25

   * - port registers, corner
     - 1.4 mean
     - 1.4c mean
     - 1.4 earliest to latest
     - 1.4c earliest to latest
   * - ``s_axis`` (34), slow
     - 1.7376 ns
     - 1.7436 ns
     - 1.6304 to 1.7661 ns
     - 1.6546 to 1.7642 ns
   * - ``s_axis`` (34), fast
     - 0.7252 ns
     - 0.7276 ns
     - 0.6753 to 0.7389 ns
     - 0.6878 to 0.7367 ns
   * - ``m_axis`` (46), slow
     - 1.7455 ns
     - 1.6446 ns
     - 1.6591 to 1.7743 ns
     - 1.5952 to 1.6890 ns
   * - ``m_axis`` (46), fast
     - 0.7275 ns
     - 0.6728 ns
     - 0.6905 to 0.7414 ns
     - 0.6542 to 0.6857 ns
   * - register port (79), slow
     - 0.7683 ns
     - 0.7734 ns
     - 0.7279 to 0.8029 ns
     - 0.7460 to 0.7947 ns
   * - register port (79), fast
     - 0.3325 ns
     - 0.3300 ns
     - 0.3077 to 0.3472 ns
     - 0.3135 to 0.3399 ns

Only the ``s_axis`` rows are held to 1.4's.
The ``m_axis`` and register port rows and the insertion delays are given for the chip's own timing of the moved pins.
The insertion delay of ``clk`` over all its sinks is 1.453 to 1.791 ns at slow and 0.604 to 0.737 ns at fast (1.4: 1.451 to 1.807 and 0.610 to 0.754 ns), and of ``cfg_clk`` 0.738 to 0.795 ns and 0.307 to 0.340 ns (1.4: 0.728 to 0.803 and 0.308 to 0.347 ns).

The timing views are written with ``clk`` at 8.000 ns at sign-off's RC corners, the slow view at maximum RC, the typical at nominal RC and the fast at minimum RC, as in 1.4, and are checked against sign-off's timing by ``make check-view-timing``.
The functional constraints, ``rbw_filter_func.sdc``, carry ``clk`` at 8.000 ns and bound the paths between the clocks and the assertion of each reset by one ``clk`` period, 8.000 ns.
The same views serve the 117.5 MHz grade, for which the chip sets ``clk`` and the three bounds to 8.51 ns in its copy of the constraints, as for 1.4.
Written from the 1.4c layout with ``clk`` and the three bounds at 8.51 ns, the typical view is equal byte for byte to the one written at 8.000 ns, and the slow and fast views differ from theirs in one table value each, by 0.01 ps in the last digit.
The minimum period of ``clk`` in the slow view is 7.717 ns, against 7.679 ns in 1.4's slow view.
The port budgets are 1.4's in nanoseconds (section Timing budgets).

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - change in 1.4c
   * - ``rbw_filter.lef``
     - The new L on the overlap layer and in the obstructions, every signal pin moved as listed below with its layer and shape kept, and the TopMetal1 straps over the new L as the supply pins.
   * - ``rbw_filter.gds``, ``rbw_filter.v``, ``rbw_filter_power.v``
     - A new layout on every mask.
   * - ``rbw_filter_max.spef``, ``rbw_filter.spef``, ``rbw_filter_min.spef``
     - New.
   * - ``rbw_filter_slow.lib``, ``rbw_filter_typical.lib``, ``rbw_filter_fast.lib``
     - Every arc compared with 1.4's views at the same RC corner. All 346 arcs moved at each corner. The largest moves at slow are +722 ps on the ``clk`` to ``scan_out[1]`` delay and -538 ps on ``cfg_clk`` to ``scan_out[7]``, because the scan pins moved away from the chains' last flops.
   * - ``rbw_filter_func.sdc``, ``rbw_filter_shift.sdc``
     - ``clk`` and the three one-period bounds at 8.000 ns in the functional mode as in 1.4, and port delays against the new port registers. The shift mode is unchanged at 25 MHz.
   * - ``clock_insertion.txt``
     - New figures, as above.

The comparisons above use the abstract, views and clock arrival of a clean build of 1.4's release commit, kept in ``releases/1.4``.
Release 1.4 is rebuilt from its release commit with ``make rebuild-release RELEASE=1.4`` (README, section Releases).

The table gives the centre of every signal pin's shape in um, in the block's coordinates, for 1.4c and for 1.4, and its move.
``make pin-table`` writes it from the abstract and 1.4's, and fails if a pin is missing from either or has changed its edge, layer, shape or place in the order along its edge.

.. include:: pins.rst


Release 1.4
===========

Release 1.4 is the 125 MHz speed grade of release 1.3's function, with ``clk`` at 8.000 ns (Specification, section Speed grades).
Its function at the ports is 1.3's, cycle for cycle, and ``VERSION`` reads 0x00000104 (Interface, section Registers).
The block is laid out anew, so every mask changes.
It drops into the chip in place of 1.3: the outline, the pins, their order, layers and shapes, and the obstructions of the abstract are 1.3's, which are 1.2's.
The same layout serves the 117.5 MHz grade.
The figures in this section come from the views of the layout at commit a3e7528, which the later commits leave unchanged, and from ``make liberty-delta`` and ``make check-clock-arrival`` on them.

The chip must do the following for 1.4:

- time the block with ``clk`` at 125 MHz (8.000 ns), with the new views and constraints;
- reload every view, the LEF included for its antenna lines;
- take every mask of the block and generate the chip's fill over it again;
- expect ``VERSION`` to read 0x00000104, where 1.3 reads 0x00000103;
- keep the output and input delays of the neighbours in nanoseconds as the port budgets assume (section Timing budgets).

The port budgets keep their values in nanoseconds at 125 MHz, so the 0.51 ns by which the cycle shortens is taken inside the block.
The downconverter must still deliver ``s_axis_*`` within 3.4 ns of its clock edge, and the trace detector must still take ``m_axis_*`` with at most 4.25 ns of its own delay before its capturing edge and drive ``m_axis_tready`` within 4.25 ns of its clock edge.
The register port keeps 11 ns each way on ``cfg_clk``, which does not change.

The functional constraints of the views, ``rbw_filter_func.sdc``, carry ``clk`` at 8.000 ns and bound the paths between the clocks and the assertion of each reset by one ``clk`` period, 8.000 ns.
The timing views hold no period of their own.
Written from one layout with ``clk`` and those three bounds at 8.51 ns and at 8.000 ns, the three views are equal byte for byte, on the 1.3 layout as on the 1.4 layout.
A chip of the 117.5 MHz grade therefore takes the same views and sets ``clk`` and the three bounds to 8.51 ns in its copy of the constraints.
The minimum period of ``clk`` in a view is the period less the worst setup slack at its corner, 7.678 ns at slow against 8.285 ns in 1.3, below both periods.

The mean clock arrival at the port registers of each clock is 1.3's within 25 ps at the slow and the fast corner, so the chip's clock balance and the stream and register interfaces need no change.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 26 26

   * - clock, corner
     - 1.3 mean
     - 1.4 mean
     - 1.3 earliest to latest
     - 1.4 earliest to latest
   * - ``clk``, slow
     - 1.743 ns
     - 1.742 ns
     - 1.619 to 1.792 ns
     - 1.630 to 1.774 ns
   * - ``clk``, fast
     - 0.717 ns
     - 0.727 ns
     - 0.665 to 0.728 ns
     - 0.675 to 0.741 ns
   * - ``cfg_clk``, slow
     - 0.765 ns
     - 0.768 ns
     - 0.729 to 0.807 ns
     - 0.728 to 0.803 ns
   * - ``cfg_clk``, fast
     - 0.320 ns
     - 0.333 ns
     - 0.304 to 0.336 ns
     - 0.308 to 0.347 ns

The port registers are the same 80 registers of ``clk`` and 79 of ``cfg_clk`` as in 1.3.
The insertion delay of ``clk`` over all its sinks is 1.451 to 1.807 ns at slow and 0.610 to 0.754 ns at fast (1.3: 1.487 to 1.792 and 0.622 to 0.739 ns), and of ``cfg_clk`` 0.728 to 0.803 ns and 0.308 to 0.347 ns.
The earliest sinks of ``clk`` at slow are the clock pins of the working banks and the kernel bank, at 1.451 to 1.457 ns.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - change in 1.4
   * - ``rbw_filter.lef``
     - Pins, outline and obstructions as in 1.3 and 1.2. 591 antenna lines of the pins differ from 1.3's.
   * - ``rbw_filter.gds``, ``rbw_filter.v``, ``rbw_filter_power.v``
     - A new layout on every mask.
   * - ``rbw_filter_max.spef``, ``rbw_filter.spef``, ``rbw_filter_min.spef``
     - New.
   * - ``rbw_filter_slow.lib``, ``rbw_filter_typical.lib``, ``rbw_filter_fast.lib``
     - All 346 arcs moved against 1.3's views at the same RC corners. At the slow corner the largest moves are the setup of ``scan_en`` (-907 ps against ``cfg_clk``, -675 ps against ``clk``), the minimum period of ``clk`` (-607 ps) and of ``cfg_clk`` (-345 ps), and the hold of ``s_axis_tvalid`` (-374 ps); its setup rises most, by +339 ps. At the fast corner the setup of ``scan_en`` moves by -345 ps and the minimum period of ``clk`` by -165 ps, and the setup of ``s_axis_tdata[8]`` rises most, by +199 ps.
   * - ``rbw_filter_func.sdc``, ``rbw_filter_shift.sdc``
     - ``clk`` and the three one-period bounds at 8.000 ns in the functional mode, and port delays against the new port registers. The shift mode is unchanged at 25 MHz.
   * - ``clock_insertion.txt``
     - New figures, as above.

Release 1.4 is rebuilt from its release commit with ``make rebuild-release RELEASE=1.4``, and release 1.3 from its own with ``RELEASE=1.3`` (README, section Releases).


Release 1.3
===========

Release 1.3 is laid out anew from release 1.2's function, for lower power, and every mask changes.
It drops into the chip in place of 1.2: the outline, the pins, their order, layers and shapes are 1.2's, and the abstract equals 1.2's in every line but the pins' antenna lines, which describe the new wiring behind each pin.
``VERSION`` reads 0x00000103 (Interface, section Registers).
Its figures come from the release run release-05, recorded in runs/.

The mean clock arrival at the port registers of each clock is 1.2's within 25 ps at the slow and the fast corner, so the chip's clock balance and the stream and register interfaces need no change.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 26 26

   * - clock, corner
     - 1.2 mean
     - 1.3 mean
     - 1.2 earliest to latest
     - 1.3 earliest to latest
   * - ``clk``, slow
     - 1.750 ns
     - 1.743 ns
     - 1.644 to 1.767 ns
     - 1.619 to 1.792 ns
   * - ``clk``, fast
     - 0.722 ns
     - 0.717 ns
     - 0.677 to 0.730 ns
     - 0.665 to 0.728 ns
   * - ``cfg_clk``, slow
     - 0.767 ns
     - 0.765 ns
     - 0.737 to 0.777 ns
     - 0.729 to 0.807 ns
   * - ``cfg_clk``, fast
     - 0.320 ns
     - 0.320 ns
     - 0.301 to 0.324 ns
     - 0.304 to 0.336 ns

The port registers are the 80 registers of ``clk`` and the 79 of ``cfg_clk`` that a data input reaches, or that reach a data output, through logic alone (``releases/1.2/README.rst``).
The insertion delay of ``clk`` over all its sinks is 1.487 to 1.792 ns at slow and 0.622 to 0.739 ns at fast (1.2: 1.507 to 1.811 and 0.611 to 0.748 ns), and of ``cfg_clk`` 0.729 to 0.807 ns and 0.304 to 0.336 ns.

The chip must reload every view, the LEF for its antenna lines, and time the block again with the new Liberty views, whose arcs moved against 1.2's at the same RC corners as given below.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - change in 1.3
   * - ``rbw_filter.lef``
     - Pins, outline and obstructions as in 1.2. 507 antenna lines of the pins differ.
   * - ``rbw_filter.gds``, ``rbw_filter.v``, ``rbw_filter_power.v``
     - A new layout on every mask.
   * - ``rbw_filter_max.spef``, ``rbw_filter.spef``, ``rbw_filter_min.spef``
     - New.
   * - ``rbw_filter_slow.lib``, ``rbw_filter_typical.lib``, ``rbw_filter_fast.lib``
     - All 346 arcs moved. The largest moves at the slow corner are the ``cfg_clk`` minimum pulse width (-3.67 ns), the ``clk`` minimum period (+594 ps), the hold of ``m_axis_tready`` (+426 ps) and the clock to ``reg_rdata`` (+335 ps); at the fast corner the hold of ``m_axis_tready`` (+211 ps) and the ``clk`` minimum period (+181 ps) (``make liberty-delta``).
   * - ``rbw_filter_func.sdc``, ``rbw_filter_shift.sdc``
     - Port delays against the new port registers.
   * - ``clock_insertion.txt``
     - New figures, as above.

Standard-cell power on the 1.3 layout at the typical corner is 9.091 mW in the workload run, 0.365 mW idle (4.0%) and 2.926 mW at quarter rate (32.2%), against 10.155, 0.566 and 3.488 mW in 1.2, with SRAM estimates of 4.075, 0.001 and 0.186 mW; sign-off's ``power_mw`` is 7.885 mW.
The spare cells stand in 84 clusters on a 138 um grid and in 10 clusters at the register map, 1,128 cells, and every point of the cell rows lies within 137.0 um of a spare of each kind (Floorplan, section Release 1.3).

An earlier release is rebuilt from its release commit with ``make rebuild-release RELEASE=1.0``, ``1.1`` or ``1.2``, which compares the rebuilt GDS and placement with the digests of the released layout (README, section Releases).


Release 1.1
===========

Release 1.1 adds the ``STATUS`` bits ``SATURATED`` and ``INPUT_SATURATED`` (Interface, section Registers) and spare cells, as an ECO on the routed layout of 1.0.
Outline, pins, pin order, the supply straps, the place of every 1.0 cell and the clock tree's cells stay, so the chip's floorplan needs no rework, and the abstract equals 1.0's line for line.
Its figures come from the release run release-03, recorded in runs/.

The views of 1.1 are written by ``make eco-views`` into ``build/eco/views``, and they are now characterized at sign-off's RC corners: the slow view at maximum RC, the fast view at minimum RC and the typical view at nominal RC.
The 1.0 views were characterized on the flow's own nominal extraction, which was up to 134 ps optimistic on slow setup and 51 ps on fast hold against sign-off's corners.
Integration must reload every view but the LEF.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - change in 1.1
   * - ``rbw_filter.lef``
     - None. It equals 1.0's.
   * - ``rbw_filter.gds``, ``rbw_filter.v``, ``rbw_filter_power.v``
     - The ECO's cells and nets and the spare cells.
   * - ``rbw_filter_max.spef``, ``rbw_filter_min.spef``
     - New: parasitics at maximum and minimum RC, for the slow and the fast corner, formed as sign-off forms them (the nominal capacitance times 1.12 and 0.88).
   * - ``rbw_filter.spef``
     - The nominal extraction, now OpenROAD's with the LEF's via resistance, as sign-off takes it.
   * - ``rbw_filter_slow.lib``, ``rbw_filter_typical.lib``, ``rbw_filter_fast.lib``
     - Characterized at the RC of their corner. Against 1.0's views every one of the 346 arcs moved. Against views of the 1.0 layout at the same RC corners, the ECO alone moves port arcs by at most 17 ps (slow, ``scan_out[1]`` clock to output) and the minimum period of ``clk`` by 32 ps.
   * - ``rbw_filter_func.sdc``, ``rbw_filter_shift.sdc``
     - Reference pins chosen again at the RC corners. The budgets are unchanged.
   * - ``clock_insertion.txt``
     - Taken at the RC of each corner. See the table below.

.. list-table:: Insertion delay of ``clk`` in 1.1, in ns
   :header-rows: 1
   :widths: 25 25 25 25

   * - corner
     - RC
     - 1.0 layout at this RC
     - 1.1
   * - slow
     - maximum
     - 1.498 to 1.802
     - 1.507 to 1.811
   * - typical
     - nominal
     - 0.934 to 1.129
     - 0.940 to 1.135
   * - fast
     - minimum
     - 0.607 to 0.745
     - 0.611 to 0.748

The insertion delay of ``cfg_clk`` is 0.736 to 0.777 ns at slow and 0.301 to 0.324 ns at fast, within 1 ps of 1.0's.
The figures for the 1.0 layout come from the same scripts run on it (run views-02), and those of 1.1 from the views of the release run release-03.

The block carries 103 clusters of spare cells on a 119 um grid over the whole standard-cell area, named ``spare_<column>_<row>_<kind><n>`` (Floorplan, section Spare cells).
Each holds two NAND2, two NOR2, two inverters, a multiplexer and a scan flop, with tied inputs and open outputs, for changes that touch only the metal layers.
Every point of the cell rows lies within 136 um of a spare of each kind.
The spare flops stand on no scan chain and their clocks are tied.

The seven new flops are scan flops on the existing chains, whose lengths are now 412 to 418 flops on ``clk`` and 89 on ``cfg_clk``.
Standard-cell power on the ECO layout at the typical corner is 10.155 mW in the workload run, 0.566 mW idle (5.6%) and 3.488 mW at quarter rate (34.3%), with the SRAMs at 4.393, 0.001 and 0.278 mW beside them (estimates from their typical model).


Release 1.2
===========

Release 1.2 adds the read-only register ``VERSION`` at 0x003, which reads 0x00000102 (Interface, section Registers), as a metal-only change on the routed layout of 1.1.
Releases 1.0 and 1.1 read 0 there, so firmware tells a block of 1.2 or later by a value other than 0.
No cell is added, removed, moved or resized, every filler and decap cell keeps its place, and the base layers of 1.1 serve unchanged.
Its figures come from the release run release-04, recorded in runs/.

The masks that change are Metal1, Metal2, Metal3, Via1 and Via2, from a per-layer XOR of the 1.1 and 1.2 layouts (``make version-masks``).
Every other layer, Metal4 and above included, equals 1.1's.
The chip's metal fill on Metal1 to Metal3 must be generated again over the block, because the new wires may lie where 1.1's fill was drawn.

The views of 1.2 are written by ``make version-views`` into ``build/version/views``, at the same RC corners as 1.1's.
Integration must reload every view but the LEF.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - change in 1.2
   * - ``rbw_filter.lef``
     - None. It equals 1.0's and 1.1's.
   * - ``rbw_filter.gds``, ``rbw_filter.v``, ``rbw_filter_power.v``
     - Six spare cells connected and 16 nets routed again on Metal1 to Metal3.
   * - ``rbw_filter_max.spef``, ``rbw_filter.spef``, ``rbw_filter_min.spef``
     - The changed nets and their neighbours' coupling.
   * - ``rbw_filter_slow.lib``, ``rbw_filter_typical.lib``, ``rbw_filter_fast.lib``
     - None of the 346 arcs moved by 0.1 ps or more against 1.1's views.
   * - ``rbw_filter_func.sdc``, ``rbw_filter_shift.sdc``
     - No change in content.
   * - ``clock_insertion.txt``
     - None. No clock wire or cell changed, and the new wires keep 0.6 um from clock wires on their own layer, so every clock sink's arrival at sign-off's parasitics is within 0.3 ps of 1.1's.

The spares used are ``spare_5_3_nand0``, ``spare_5_3_nor0``, ``spare_5_3_nor1``, ``spare_5_3_inv1``, ``spare_4_3_nor1`` and ``spare_4_3_inv1`` (Floorplan, section ECO of release 1.2).
They keep their names and dont_touch, and the stage lists them in ``used_spares.txt``.
The other 1,230 spare cells are left, and every point of the cell rows still lies within 136.1 um of an unused spare of each kind.
Standard-cell power on the 1.2 layout at the typical corner is 10.155 mW in the workload run, 0.566 mW idle (5.6%) and 3.488 mW at quarter rate (34.3%), as in 1.1.


Views
=====

``make views`` writes the views of the routed block into ``build/views``.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - content
   * - ``rbw_filter.gds``
     - The merged layout, with the kit's cells and SRAMs in place of their abstracts.
   * - ``rbw_filter.lef``
     - The abstract: the L as a polygon on the overlap layer, signal pins with their layers, the TopMetal1 straps as supply pins, and obstructions over the L on Metal1 to TopMetal1. TopMetal2 is left free.
   * - ``rbw_filter.v``, ``rbw_filter_power.v``
     - The routed netlist without and with supply pins.
   * - ``rbw_filter.spef``
     - Parasitics of the routed block, one nominal extraction with the platform's extraction rules, which give one corner. The kit's separate minimum, nominal and maximum rule set gave 430 to 545 pF of net capacitance on this layout against 196 pF from those rules, so it was not used (run views-01).
   * - ``rbw_filter_slow.lib``, ``rbw_filter_typical.lib``, ``rbw_filter_fast.lib``
     - Timing views at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, each written in a session of its own from the nominal parasitics. The SRAMs have no -40 C view, so the fast view uses their -55 C one.
   * - ``rbw_filter_func.sdc``, ``rbw_filter_shift.sdc``
     - The constraints of both modes, with each port delay written against the clock pin of a register at the mean clock arrival. They read no other file.
   * - ``clock_insertion.txt``
     - The insertion delay of each clock at each corner, read from the routed tree.

The timing views were compared with flat timing of the routed block, and the abstract with the routed layout, by the project's own checks in ``make checks`` (run views-01).


Placement in the chip
=====================

The block is an L in a 1,983.36 x 1,239.84 um box whose northeast quarter (x > 991.68 um, y > 619.92 um) is left to the downconverter.
The block draws nothing in the notch, not even its grid, and its abstract obstructs only the L, so the downconverter can be placed in the notch.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - interface
     - edge
     - note
   * - input stream ``s_axis_*``
     - notch's south edge, from 20.16 um east of the inner corner, 1.92 um apart
     - Metal2, 0.2 x 7.2 um, ending 0.21 um below the notch edge. The abstract leaves that gap open on Metal2, and the downconverter should abut the block here.
   * - output stream ``m_axis_*``
     - west edge
     - Metal3, towards the trace detector
   * - register port, clocks, resets, test
     - south edge, between ``u_ob`` and ``u_pp0``
     - Metal2

The input stream pins stand one Metal2 spacing inside the notch edge because a router counts the notch as an obstruction, and a pin on its edge is then a violation that no wire can mend.
A wire from the downconverter reaches each pin by running 0.21 um into the block's outline on Metal2, through the opening in the abstract.


Clocks
======

Both clocks enter on the south edge and are buffered inside the block.
The insertion delay is the arrival at the clock pins of the registers, clock gates and SRAMs, from the block's clock pin, without derates, from the routed tree with its extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - corner
     - ``clk`` min
     - ``clk`` max
     - ``clk`` spread
     - ``cfg_clk`` min
     - ``cfg_clk`` max
     - ``cfg_clk`` spread
   * - slow
     - 1.438 ns
     - 1.722 ns
     - 0.284 ns
     - 0.731 ns
     - 0.768 ns
     - 0.037 ns
   * - typical
     - 0.916 ns
     - 1.100 ns
     - 0.184 ns
     - 0.466 ns
     - 0.493 ns
     - 0.027 ns
   * - fast
     - 0.607 ns
     - 0.732 ns
     - 0.124 ns
     - 0.309 ns
     - 0.326 ns
     - 0.018 ns

The spread includes the clock gates, whose pins the tree reaches early on purpose.
Between registers joined by a path the skew is smaller, and sign-off gives it as 0.192 ns at the slow corner.
The timing views include these delays in their arcs.
The two clocks are asynchronous and need no phase relation.


Timing budgets
==============

Every port budget counts from the mean arrival of the block's clock at its registers, not from the clock pin.
The hand-off SDC writes each port delay against the clock pin of a register at that mean arrival (``-reference_pin``), so the reference follows the corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - interface
     - input
     - output
   * - ``s_axis_*`` (downconverter, abutting)
     - 3.4 ns
     -
   * - ``m_axis_*`` (trace detector, across the die)
     - 4.25 ns
     - 4.25 ns
   * - ``reg_*`` (register port, on ``cfg_clk``)
     - 11 ns
     - 11 ns
   * - scan ports in the functional mode
     - 4.25 ns
     - 4.25 ns

Each input is budgeted as driven by ``sg13g2_buf_4``, and each output as loaded with 10 fF.
Hold is checked with 0.1 ns of input delay and 0 ns of output delay.

The timing views are written without the input drivers, so the parent's own drivers count once.
The view's check arcs already hold the block's 5% derate for variation, and its delay arcs take the parent's derate.
A cell that drives ``clk`` sees the view's clock pin as one load of 60 fF and arrives about 4 ps later than in flat timing of the block (run views-01).
The resets are false paths for hold, so the views have no removal arcs for them.


Resets and modes
================

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the register bridge on ``cfg_clk``.
Each is asserted asynchronously, must stay low for at least 100 ns, and is released through a two-flop synchronizer on its own clock.
They may be asserted in any order and either alone.
The Specification gives what each reset clears and keeps, and from which edge the block takes input again.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 125 MHz or 117.5 MHz, ``cfg_clk`` 40 MHz
   * - ``shift``
     - 1
     - 1
     - both 25 MHz

``test_mode`` may change only while both resets are asserted.
In ``shift`` every clock gate is open through its test enable and each reset synchronizer passes its reset pin straight through one kit multiplexer cell.


Scan
====

Every flop is a scan flop (``sg13g2_sdfrbpq_1``), 2,978 in eight chains.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - chains
     - clock
     - flops
     - ports
   * - 0 to 6
     - ``clk``
     - 412 or 413 each
     - ``scan_in[k]`` to ``scan_out[k]``
   * - 7
     - ``cfg_clk``
     - 89
     - ``scan_in[7]`` to ``scan_out[7]``

To shift, hold both resets low while ``test_mode`` rises, then raise ``scan_en`` and both resets, and clock both clocks at 25 MHz.
The chains are ordered by position and have no lockup latch, because each chain stays on one clock.
No chain ends on the first stage of a synchronizer.
``make checks`` shifts a pattern through every chain of the placed and routed netlists.


Supply
======

The block's supply pins are its TopMetal1 straps (4 um wide, 60 um pitch, VDD and VSS alternating), which run over the whole L.
The chip's grid on TopMetal2 must drop vias onto them, and the block draws nothing on TopMetal2.
Where the chip's TopMetal2 lines are wider than 5 um and run side by side for over 50 um, they must keep 5 um apart (the kit's rule TM2.bR), power straps included.

The block's own static drop at its workload power, with every strap fed from above, is 0.039% of the supply (0.46 mV).
The chip's grid adds its own drop, so the 3% limit per rail is shared between the two levels.

The block carries 600 pF of decoupling between VDD and VSS in 17,915 decap cells (15,870 ``sg13g2_decap_8`` at 35.5 fF and 2,045 ``sg13g2_decap_4`` at 17.9 fF, by the kit's SPICE models at the typical corner), placed where the grid drops most.
That is about ten times the capacitance that the workload switches in a cycle.


Density and fill
================

The block has no metal fill, and DRC of the block does not check density.
Density is a rule over windows of the whole die, which a block alone cannot meet or judge, so fill and its density check are left to the chip.
The block's empty areas are the SRAM halos and channels and the rows' filler cells, which the chip's fill can use on every metal above Metal1.


Power
=====

Power is given for standard cells with the clock trees, on the routed database with extracted parasitics at the typical corner, with the activity of three testbench runs on the routed netlist over their traffic windows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - standard cells
     - SRAMs (estimate)
   * - workload, 7.5 MS/s sustained
     - 10.108 mW
     - 4.393 mW
   * - idle, clocks running
     - 0.563 mW (5.6%)
     - 0.001 mW
   * - quarter of the sample rate
     - 3.472 mW (34.3%)
     - 0.278 mW

The SRAM figures come from the memories' typical model and are estimates.

Sign-off gives a single figure, ``power_mw``, of 8.74 mW.
It differs from the workload figure above in what it averages and what it counts.
It averages the whole workload run of 533 us, reset, configuration and the gaps between sweeps included, where the project's figure takes only the traffic window of 225 us, and it adds the SRAMs' power (1.34 mW over the whole run) to the cells' (7.40 mW).
Both are at the typical corner on extracted parasitics.
The idle and quarter-rate ratios of the Specification are taken on the project's figures, which compare like windows.


Not checked
===========

- Density, and the chip's fill around the block.
- The SRAMs inside their boundary, which DRC and LVS take as black boxes.
- Timing of the block inside a real chip: the views were compared with flat timing of the block alone under its own budgets.
- Hold of the chip's paths into the block's ports beyond the 0.1 ns of input delay that the budgets assume.
