===========
Integration
===========

Cortez-RBW is handed over as one hard block, ``rbw_filter``, in IHP SG13G2.
It is an L-shaped block with eight SRAM macros, full scan and two asynchronous clocks, ``clk`` at 125 MHz or 117.5 MHz by speed grade and ``cfg_clk`` at 40 MHz.
Its ports, registers and stream protocols are described in the Interface, and its outline, pins and grid in the Floorplan.

These notes describe release 1.4c (commit 297de7e), the layout that the sources build.
It is release 1.4's RTL laid out in a compact L, closed with ``clk`` at 8.000 ns and met at 8.51 ns, so one layout and one set of views serve both speed grades.
``VERSION`` reads 0x00000104, as in release 1.4 (Interface, section Registers).
Its figures come from the sign-off of this layout (run signoff-13) and from the release run (signoff-14, with the release bars of run release-07), which give the same figures.
Timing by class and the clock arrival come from run timing-03, power at both grades from run power-05, and the clock trees and cell counts from ``make layout-figures`` on a clean build of the head (run figures-01).
Each table or paragraph names its run.
A chip that held release 1.4 finds what it must change in section Changes from release 1.4, and the notes of the earlier releases follow that section.


Views
=====

``make views`` writes the hand-off views of the routed block into ``build/views``.
Those of the release run signoff-14 are the ones handed over, and the clean build of run figures-01 gives the same files, the three SPEFs but for their date line.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - content
   * - ``rbw_filter.gds``
     - The merged layout, with the kit's cells and SRAMs in place of their abstracts.
   * - ``rbw_filter.lef``
     - The abstract: the L as a polygon on the overlap layer, every signal pin with its layer, shape and antenna lines, the TopMetal1 straps as supply pins, and obstructions over the L on GatPoly and Metal1 to TopMetal1. The Metal2 obstruction leaves the gap between the input stream pins and the notch edge open. TopMetal2 is left free.
   * - ``rbw_filter_geometry.lef``
     - The abstract without its antenna lines, that is the pins, outline and obstructions alone, for comparing the drop-in geometry with another release's.
   * - ``rbw_filter.v``, ``rbw_filter_power.v``
     - The routed netlist without and with supply pins.
   * - ``rbw_filter.spef``
     - The nominal extraction of the routed layout with the platform's extraction rules, read with the kit's LEFs and their via resistance.
   * - ``rbw_filter_max.spef``, ``rbw_filter_min.spef``
     - Maximum and minimum RC, for the slow and the fast corner, from the same extraction: the ground and coupling capacitance times 1.12 and 0.88, the resistance kept.
   * - ``rbw_filter_slow.lib``, ``rbw_filter_typical.lib``, ``rbw_filter_fast.lib``
     - Timing views at ``slow_1p08V_125C`` with maximum RC, ``typ_1p20V_25C`` with nominal RC and ``fast_1p32V_m40C`` with minimum RC, each written in a session of its own from the functional constraints without their input drivers. The SRAMs have no -40 C view, so the fast view uses their -55 C one.
   * - ``rbw_filter_func.sdc``, ``rbw_filter_shift.sdc``
     - The constraints of both modes, with each port delay written against the clock pin of a register at the mean clock arrival, chosen at the slow corner with maximum RC and the fast corner with minimum RC. They read no other file, and their driving cells name no library, which is left to the reader.
   * - ``clock_insertion.txt``
     - The insertion delay of each clock at each corner, each with its corner's SPEF (section Clocks).

The timing views are written with ``clk`` at 8.000 ns, the 125 MHz grade, and serve the 117.5 MHz grade as well (section Timing budgets).
Views written from the same layout with ``clk`` and the three one-period bounds at 8.51 ns are equal to them byte for byte at the typical corner, and differ at the slow and the fast corner in one table value each, by 0.01 ps.
The minimum period of ``clk`` in the slow view is 7.717 ns, the period less the worst setup slack at slow (8.000 ns less 0.283 ns), below both periods.

``make checks`` holds the views to the routed block, and did so in the release run:

- ``make check-view-timing`` times the slow and the fast view in a wrapper under the block's own constraints, derates included, against flat timing of the routed block at the same RC. The 1,360 comparisons at the ports agree within 1.8 ps, and the view is never more optimistic by 0.1 ps or more, against bounds of 10 ps and 5 ps.
- ``make check-view-timing-nominal`` shows that check rejecting a slow view written at nominal RC.
- ``make check-abstract`` compares the abstract with the routed layout, and ``make check-release-lef`` holds its outline and pins to the Floorplan's plan and release 1.4's order.
- ``make liberty-delta`` compares every arc with release 1.4's views (section Changes from release 1.4).


Placement in the chip
=====================

The block is an L in a 1,853.28 x 1,141.56 um box, 2,115,630 um2, whose northeast corner is a notch of 991.68 x 619.92 um left to the downconverter (sign-off's die figures in signoff-14, and the abstract).
The coordinates below are the block's, with the origin at the southwest corner of the box.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - box
     - 1,853.28 x 1,141.56 um
   * - west leg, width
     - 861.60 um
   * - south leg, height
     - 521.64 um
   * - notch
     - x > 861.60 um, y > 521.64 um, 991.68 x 619.92 um
   * - inner corner of the notch
     - (861.60, 521.64) um

The legs are derived from the cell and macro areas in the Floorplan, section Outline.
The block draws nothing in the notch, not even its grid, and its abstract obstructs only the L, so the downconverter can be placed in the notch.
The downconverter should abut the block at the notch's south edge, where the input stream pins stand (section Pins).


Pins
====

The 172 signal pins stand in three stretches, each in release 1.4's order along its edge, at the anchors and pitches of the Floorplan, section Pins.
Every pin is 0.2 um wide.
The places are the centres of the pin shapes in the abstract of the release run signoff-14.

.. list-table::
   :header-rows: 1
   :widths: 22 18 8 30 22

   * - interface
     - edge, layer
     - pins
     - centres
     - shape
   * - input stream ``s_axis_*``
     - notch's south edge, Metal2
     - 34
     - x = 881.76 + 1.92 i um for i = 0 to 33, y = 517.83 um
     - 0.2 x 7.2 um, ending 0.21 um below the notch edge
   * - register port, clocks, resets, test
     - south edge, Metal2
     - 101
     - x = 828.48 + 1.44 i um for i = 0 to 100, y = 0.36 um
     - 0.2 x 0.72 um
   * - output stream ``m_axis_*``
     - west edge, Metal3
     - 37
     - x = 0.36 um, y = 190.26 + 0.84 i um for i = 0 to 36
     - 0.72 x 0.2 um

The first input stream pin lies 20.16 um east of the inner corner, facing the downconverter's outputs.
The south stretch lies between the output buffer ``u_ob`` and the sample buffer ``u_pp0``, with ``clk`` at (864.48, 0.36) um and ``cfg_clk`` at (865.92, 0.36) um, and the west stretch faces the trace detector.

The input stream pins stand one Metal2 spacing inside the notch edge because a router counts the notch as an obstruction, and a pin on its edge is then a violation that no wire can mend.
A wire from the downconverter reaches each pin by running 0.21 um into the block's outline on Metal2, through the opening in the abstract.
The supply pins are the TopMetal1 straps (section Supply).

The table gives the centre of every signal pin in um, for 1.4c and for release 1.4, and its move.
``make pin-table`` writes it from the abstract and release 1.4's (``releases/1.4``, from a clean build of 1.4's release commit), and fails if a pin is missing from either or has changed its edge, layer, shape or place in the order along its edge.
``make check-pins`` holds the placed pins to the anchors and pitches above.

.. include:: pins.rst


Clocks
======

Both clocks enter on the south edge, below the inner corner, and are buffered inside the block.
The ``clk`` tree reaches 2,904 sinks (2,895 flops and 9 SRAM clock pins) through 969 buffers and inverters and 111 clock gates, with one delay cell at its root, and the ``cfg_clk`` tree reaches 89 flops through 31 buffers and inverters and 3 clock gates, with two delay cells at its root (run figures-01).
Their design is in the Floorplan, section Clock trees.
The two clocks are asynchronous and need no phase relation.

The insertion delay is the arrival at the clock pins of the registers, clock gates and SRAMs, from the block's clock pin, without derates, at the RC of each corner.
The table is ``clock_insertion.txt`` of the release run signoff-14.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - corner, RC
     - ``clk`` min
     - ``clk`` max
     - ``clk`` spread
     - ``cfg_clk`` min
     - ``cfg_clk`` max
     - ``cfg_clk`` spread
   * - slow, maximum
     - 1.453 ns
     - 1.791 ns
     - 0.338 ns
     - 0.738 ns
     - 0.795 ns
     - 0.056 ns
   * - typical, nominal
     - 0.921 ns
     - 1.110 ns
     - 0.190 ns
     - 0.464 ns
     - 0.504 ns
     - 0.040 ns
   * - fast, minimum
     - 0.604 ns
     - 0.737 ns
     - 0.133 ns
     - 0.307 ns
     - 0.340 ns
     - 0.033 ns

The earliest ``clk`` sinks are SRAM clock pins (``u_ob`` at slow and typical, ``u_wb2`` at fast), and the latest are flops.
Between registers the spread is smaller, as sign-off's figures show (runs signoff-13 and signoff-14).

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - figure
     - value
     - what it measures, read from sign-off's timing of the layout
   * - ``clock_skew_ns``
     - 0.212 ns
     - The spread of ``clk``'s arrival over its 2,895 register clock pins at the slow corner, 1.579 to 1.791 ns.
   * - ``port_skew_ns``
     - 0.117 ns
     - The largest distance of a register on a port path from its clock's mean arrival, from which the port budgets count, at the slow corner: 1.579 ns against a mean of 1.696 ns on ``clk``, within sign-off's 0.5 ns. On ``cfg_clk`` it is 0.033 ns.
   * - ``clock_slew_ps``
     - 101.3 ps
     - The largest slew at a register's clock pin at the typical corner, within sign-off's 150 ps.

The clock arrival at the port registers of each interface, from the block's clock pin at sign-off's RC corners without derates, is given below (run timing-03, ``make check-clock-arrival``).
The tree aims the ``s_axis`` registers at release 1.4's mean arrival, so the downconverter's timing against 1.4 stands (section Changes from release 1.4).

.. list-table::
   :header-rows: 1
   :widths: 28 12 24 12 24

   * - port registers
     - slow mean
     - slow earliest to latest
     - fast mean
     - fast earliest to latest
   * - ``s_axis`` (34, ``clk``)
     - 1.7436 ns
     - 1.6546 to 1.7642 ns
     - 0.7276 ns
     - 0.6878 to 0.7367 ns
   * - ``m_axis`` (46, ``clk``)
     - 1.6446 ns
     - 1.5952 to 1.6890 ns
     - 0.6728 ns
     - 0.6542 to 0.6857 ns
   * - register port (79, ``cfg_clk``)
     - 0.7734 ns
     - 0.7460 to 0.7947 ns
     - 0.3300 ns
     - 0.3135 to 0.3399 ns

The timing views include these delays in their arcs.


Timing budgets
==============

Every port budget counts from the mean arrival of the block's clock at its registers, not from the clock pin.
The hand-off SDC writes each port delay against the clock pin of a register at that mean arrival (``-reference_pin``), so the reference follows the corner.
The budgets are those of the Interface, section Ports, in nanoseconds, and the same at both speed grades.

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
In the ``shift`` mode every data and scan port has 10 ns each way at 25 MHz.

The functional constraints, ``rbw_filter_func.sdc``, carry ``clk`` at 8.000 ns and ``cfg_clk`` at 25 ns (40 MHz), and bound the paths between the clocks and the assertion of each reset by one ``clk`` period, 8.000 ns.
For the 117.5 MHz grade the chip sets ``clk`` and those three bounds to 8.51 ns in its copy of the constraints, and keeps every port budget and the views.
The layout meets both grades.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - grade
     - ``clk``
     - setup, slow
     - setup, fast
     - run
   * - 125 MHz
     - 8.000 ns
     - +0.283 ns
     - +2.342 ns
     - signoff-13 and signoff-14
   * - 117.5 MHz
     - 8.51 ns
     - +0.793 ns
     - +2.853 ns
     - timing-03

Hold is +0.266 ns at slow and +0.075 ns at fast in sign-off, and the same at 8.51 ns (timing-03).
The timing views are written without the input drivers, so the parent's own drivers count once.
The reset pins are false paths for hold, and the views hold no recovery or removal arcs.


Resets and modes
================

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the register bridge on ``cfg_clk``.
Each is asserted asynchronously, must stay low for at least 100 ns, and is released through a two-flop synchronizer on its own clock.
They may be asserted in any order and either alone.
The Specification, section Resets, gives what each reset clears and keeps, and from which edge the block takes input again.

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

``test_mode`` may change only while both resets are asserted (Specification, section Clocks and modes).
In ``shift`` every clock gate is open through its test enable and each reset synchronizer passes its reset pin straight through one kit multiplexer cell.


Scan
====

Every flop is a scan flop (``sg13g2_sdfrbpq_1`` or ``_2``).
The 2,984 flops of the design stand on eight chains, and the 75 spare flops on none (run signoff-14, the scan check of the routed netlist).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - chains
     - clock
     - flops
     - ports
   * - 0, 2, 4
     - ``clk``
     - 413 each
     - ``scan_in[k]`` to ``scan_out[k]``
   * - 1, 3, 5, 6
     - ``clk``
     - 414 each
     - ``scan_in[k]`` to ``scan_out[k]``
   * - 7
     - ``cfg_clk``
     - 89
     - ``scan_in[7]`` to ``scan_out[7]``

To shift, hold both resets low while ``test_mode`` rises, then raise ``scan_en`` and both resets, and clock both clocks at 25 MHz.
The chains are ordered by position and have no lockup latch, because each chain stays on one clock.
No chain ends on the first stage of a synchronizer (Floorplan, section Scan chains).
``make check-scan`` shifts a pattern through every chain of the placed and the routed netlist, and every chain passed in the release run.

The ``shift`` mode's setup checks leave +15.299 ns at slow and +18.268 ns at fast (signoff-14).
Sign-off's figure ``setup_slack_shift_slow_1p08V_125C_ns`` counts recovery as well and reads 14.952 ns, the recovery of ``rst_n`` at a sequencer flop, and the fast figure 18.060 ns in the same way.


Supply
======

The block's supply pins are its TopMetal1 straps, 4 um wide and vertical, VSS and VDD alternating 30 um apart, so each net has a 60 um pitch.
They run over the whole L, in the south leg up to the notch edge, 31 of VSS and 30 of VDD in the abstract of signoff-14 (Floorplan, section Power grid).
The chip's grid on TopMetal2 must drop vias onto them, and the block draws nothing on TopMetal2.
Where the chip's TopMetal2 lines are wider than 5 um and run side by side for over 50 um, they must keep 5 um apart (the kit's rule TM2.bR), power straps included.

The block's own static drop at sign-off's power (8.19 mW in its analysis), with every strap fed from above, is 0.317 mV (0.026%) on VDD and 0.336 mV (0.028%) on VSS (runs signoff-13 and signoff-14).
The chip's grid adds its own drop, so the 3% limit per rail is shared between the two levels.

The block carries 600 pF of decoupling between VDD and VSS in 18,949 decap cells, 14,818 ``sg13g2_decap_8`` at 35.5 fF and 4,131 ``sg13g2_decap_4`` at 17.9 fF (run figures-01).
The capacitances are those of the kit's SPICE models at the typical corner, and 14,818 x 35.5 fF + 4,131 x 17.9 fF = 600 pF.
The cells are inserted before detailed routing where the grid's static drop is highest.


Density and fill
================

The block has no metal fill, and DRC of the block does not check density.
Density is a rule over windows of the whole die, which a block alone cannot meet or judge, so fill and its density check are left to the chip.
The block's empty areas are the SRAM halos and channels and the rows' filler cells.


Power
=====

Power is given for standard cells with the clock trees, on the routed database with extracted parasitics at the typical corner, with the activity of three testbench runs on the routed netlist over their traffic windows.
Each grade runs its own case set at its own ``clk`` period (run power-05).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - run
     - 117.5 MHz, cells
     - 117.5 MHz, SRAMs
     - 125 MHz, cells
     - 125 MHz, SRAMs
   * - workload, 7.5 MS/s sustained
     - 9.196 mW
     - 4.055 mW
     - 9.802 mW
     - 4.339 mW
   * - idle, clocks running
     - 0.341 mW (3.7%)
     - 0.001 mW
     - 0.360 mW (3.7%)
     - 0.001 mW
   * - quarter of the sample rate
     - 2.946 mW (32.0%)
     - 0.181 mW
     - 3.139 mW (32.0%)
     - 0.193 mW

The SRAM figures come from the memories' typical model and are estimates.
At 117.5 MHz every figure is within the power check's limits (9.364, 0.509 and 3.139 mW for the cells, 4.075, 0.001 and 0.186 mW for the SRAMs), and both ratios hold at both grades.

Sign-off gives a single figure, ``power_mw``, of 8.203 mW at 125 MHz (runs signoff-13 and signoff-14).
It differs from the workload figure above in what it averages and what it counts.
It averages the whole 125 MHz workload run of 512.9 us, reset, configuration and the gaps between sweeps included, where the project's figure takes only the traffic window of 210.6 us (196.756 to 407.388 us in the release run signoff-14), and it adds the SRAMs' power (1.130 mW over the whole run) to the cells' (7.073 mW).
Both are at the typical corner on extracted parasitics.
The idle and quarter-rate ratios of the Specification are taken on the project's figures, which compare like windows.


Not checked
===========

- Density, and the chip's fill over and around the block.
- The SRAMs inside their boundary, which DRC and LVS take as black boxes.
- Timing of the block inside a real chip: the views were compared with flat timing of the block alone under its own budgets, at slow and fast in the functional mode. The typical view and the ``shift`` mode have no comparison, and the comparison leaves out minimum period, pulse width and pin capacitances.
- Hold of the chip's paths into the block's ports beyond the 0.1 ns of input delay that the budgets assume.
- Glitch power, since the power runs have no delays.


Changes from release 1.4
========================

Release 1.4c is release 1.4 laid out anew in a smaller L, for a chip that keeps 1.4's downconverter in the same place beside the ADC pads but gives the block less area around it.
Its RTL, model, testbench and both case sets are 1.4's, so its function at the ports is 1.4's cycle for cycle, and ``VERSION`` reads 0x00000104 in both, so the register cannot tell them apart (Interface, section Registers).
Every mask changes, and so do the outline, the place of every pin and every view.
The comparisons below are made against the abstract, views, clock arrival and insertion delay of a clean build of 1.4's release commit, kept in ``releases/1.4`` (``make rebuild-release RELEASE=1.4``, README, section Releases), by ``make pin-table``, ``make liberty-delta``, ``make clock-insertion-delta`` and ``make check-clock-arrival`` on the views of the release run signoff-14.

A chip that held release 1.4 must do the following for 1.4c:

- Take the new abstract and place the block with its notch on the downconverter.
- Take every mask of the block and generate the chip's fill over it again.
- Reload every view, since each one is new.
- Route the detector stream, the register port, the resets, the test ports and both clocks to their moved pins, and time them again.
- Time the block with ``clk`` at 125 MHz (8.000 ns) or 117.5 MHz (8.51 ns) with the new views and constraints.
- Keep the output and input delays of the neighbours in nanoseconds, as the port budgets assume. They are 1.4's (section Timing budgets).

The notch is still the downconverter's region, 991.68 x 619.92 um at the northeast corner, and both legs of the L are narrower.
Release 1.4's outline is read from its abstract in ``releases/1.4``.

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
   * - inner corner of the notch
     - (991.68, 619.92) um
     - (861.60, 521.64) um

The notch's inner corner moves by (-130.08, -98.28) um in the block's coordinates, and since the notch's northeast corner is the box's, the whole notch moves by that amount.
Placed with its notch on the downconverter where 1.4's was, the block's origin therefore lies 130.08 um east and 98.28 um north of 1.4's in the chip, its west edge 130.08 um further east and its south edge 98.28 um further north.

Every signal pin keeps its edge, its layer, its shape and 1.4's order along its edge, and the table in section Pins gives each pin's move.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - interface
     - pins
     - move in the block's coordinates
   * - input stream ``s_axis_*``
     - 34
     - Every pin by the inner corner's (-130.08, -98.28) um, so that each keeps 1.4's offset from the corner and stands in the chip where 1.4's stood.
   * - register port, clocks, resets, test
     - 101
     - Along the south edge, by -140.64 to +131.52 um.
   * - output stream ``m_axis_*``
     - 37
     - Along the west edge, by -134.82 to -103.74 um.

Both clocks stay on the south edge and move east along it.
``clk`` moves from (748.80, 0.36) um to (864.48, 0.36) um, by 115.68 um, and ``cfg_clk`` from (749.76, 0.36) um to (865.92, 0.36) um, by 116.16 um.

With the block placed on the downconverter as above, ``clk`` lies 245.76 um east and 98.28 um north of 1.4's ``clk`` in the chip (115.68 + 130.08 um), and ``cfg_clk`` 246.24 um east and 98.28 um north of 1.4's ``cfg_clk``.

The downconverter was timed against 1.4's capture of its stream, so the ``s_axis`` port registers' mean clock arrival stays within 25 ps of 1.4's at the slow and the fast corner, and their earliest and latest arrivals within 50 ps, at the RC corners of sign-off and without derates (``make check-clock-arrival``, run timing-03).
These arrivals count from the block's ``clk`` pin.
The chip must therefore bring ``clk`` to the moved pin with the arrival, against the downconverter's clock, that it gave 1.4's pin, or time the input stream again.
The ``m_axis`` registers sit near the tree's root and see ``clk`` 101 ps earlier than in 1.4 at slow and 55 ps earlier at fast, so the chip times the detector stream again at its moved pins.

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
The insertion delay over all sinks moved as follows (``make clock-insertion-delta``).

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - corner
     - ``clk``, 1.4
     - ``clk``, 1.4c
     - ``cfg_clk``, 1.4
     - ``cfg_clk``, 1.4c
   * - slow
     - 1.451 to 1.807 ns
     - 1.453 to 1.791 ns
     - 0.728 to 0.803 ns
     - 0.738 to 0.795 ns
   * - typical
     - 0.913 to 1.134 ns
     - 0.921 to 1.110 ns
     - 0.456 to 0.509 ns
     - 0.464 to 0.504 ns
   * - fast
     - 0.610 to 0.754 ns
     - 0.604 to 0.737 ns
     - 0.308 to 0.347 ns
     - 0.307 to 0.340 ns

Both releases write their views with ``clk`` at 8.000 ns at sign-off's RC corners, and the chip of the 117.5 MHz grade sets ``clk`` and the three one-period bounds to 8.51 ns in its copy of the constraints for either.
The minimum period of ``clk`` in the slow view is 7.717 ns, against 7.679 ns in 1.4's.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - change in 1.4c
   * - ``rbw_filter.lef``, ``rbw_filter_geometry.lef``
     - The new L on the overlap layer and in the obstructions, every signal pin moved as above with its layer and shape kept, and the TopMetal1 straps over the new L as the supply pins.
   * - ``rbw_filter.gds``, ``rbw_filter.v``, ``rbw_filter_power.v``
     - A new layout on every mask.
   * - ``rbw_filter_max.spef``, ``rbw_filter.spef``, ``rbw_filter_min.spef``
     - New.
   * - ``rbw_filter_slow.lib``, ``rbw_filter_typical.lib``, ``rbw_filter_fast.lib``
     - Every arc compared with 1.4's views at the same RC corner. All 346 arcs moved by 0.1 ps or more at each corner. The largest moves are on the scan outputs: at slow +722 ps on the ``clk`` to ``scan_out[1]`` delay and -538 ps on ``cfg_clk`` to ``scan_out[7]``, at typical +418 ps on ``scan_out[1]``, and at fast +239 ps on ``scan_out[1]``, with the setup of ``s_axis_tdata[2]`` and ``s_axis_tdata[8]`` moving by +214 and -205 ps.
   * - ``rbw_filter_func.sdc``, ``rbw_filter_shift.sdc``
     - ``clk`` and the three one-period bounds at 8.000 ns in the functional mode as in 1.4, and port delays against the new port registers. The shift mode is unchanged at 25 MHz.
   * - ``clock_insertion.txt``
     - New figures, as above.


Release 1.4
===========

Release 1.4 (commit c5df7e0, runs signoff-12 and release-06) is the 125 MHz speed grade of release 1.3's function, with ``clk`` at 8.000 ns (Specification, section Speed grades).
Its function at the ports is 1.3's, cycle for cycle, and ``VERSION`` reads 0x00000104 (Interface, section Registers).
The block is laid out anew, so every mask changes.
It drops into the chip in place of 1.3: the outline, the pins, their order, layers and shapes, and the obstructions of the abstract are 1.3's, which are 1.2's.
The same layout serves the 117.5 MHz grade.
The figures in this section come from the views of the layout at commit a3e7528, which the later commits leave unchanged, and from ``make liberty-delta`` and ``make check-clock-arrival`` on them, as those targets stood at the release commit, where they compared with release 1.3's views.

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
The minimum period of ``clk`` in the slow view is 7.679 ns against 8.285 ns in 1.3, below both periods.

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
Its release commit is 8d1b2cc and its figures come from its sign-off and release runs, signoff-10 and release-05, recorded in runs/.
The make targets named in this section are those of the release commit, where ``make liberty-delta`` compared with release 1.2's views.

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


Release 1.2
===========

Release 1.2 adds the read-only register ``VERSION`` at 0x003, which reads 0x00000102 (Interface, section Registers), as a metal-only change on the routed layout of 1.1.
Releases 1.0 and 1.1 read 0 there, so firmware tells a block of 1.2 or later by a value other than 0.
No cell is added, removed, moved or resized, every filler and decap cell keeps its place, and the base layers of 1.1 serve unchanged.
Its release commit is 7ce5c7c and its figures come from its sign-off and release runs, signoff-09 and release-04, recorded in runs/.
The make targets, build folders and files named in this section are those of the release commit. ``make version-masks`` and ``make version-views`` no longer exist at the head.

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


Release 1.1
===========

Release 1.1 adds the ``STATUS`` bits ``SATURATED`` and ``INPUT_SATURATED`` (Interface, section Registers) and spare cells, as an ECO on the routed layout of 1.0.
Outline, pins, pin order, the supply straps, the place of every 1.0 cell and the clock tree's cells stay, so the chip's floorplan needs no rework, and the abstract equals 1.0's line for line.
Its release commit is 06c1e90 and its figures come from its sign-off and release runs, signoff-08 and release-03, recorded in runs/.
The make targets, build folders and files named in this section are those of the release commit. ``make eco-views`` no longer exists at the head.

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

The block carries 103 clusters of spare cells on a 119 um grid over the whole standard-cell area, named ``spare_<column>_<row>_<kind><n>`` (Floorplan, sections Spare cells, Release 1.0 and ECO of release 1.1).
Each holds two NAND2, two NOR2, two inverters, a multiplexer and a scan flop, with tied inputs and open outputs, for changes that touch only the metal layers.
Every point of the cell rows lies within 136 um of a spare of each kind.
The spare flops stand on no scan chain and their clocks are tied.

The seven new flops are scan flops on the existing chains, whose lengths are now 412 to 418 flops on ``clk`` and 89 on ``cfg_clk``.
Standard-cell power on the ECO layout at the typical corner is 10.155 mW in the workload run, 0.566 mW idle (5.6%) and 3.488 mW at quarter rate (34.3%), with the SRAMs at 4.393, 0.001 and 0.278 mW beside them (estimates from their typical model).
