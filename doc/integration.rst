===========
Integration
===========

Cortez-RBW is handed over as one hard block, ``rbw_filter``, with the views that ``make views`` writes under ``build/views``: the merged GDS, an abstract (LEF), timing views for the slow, typical and fast corners, the netlist with and without supply pins, the extracted parasitics and the functional constraints.
The ports, registers and their timing are described in the Interface, and the outline, pins and grid in the Floorplan.


Placement in the chip
=====================

The block is an L in a 1,983.36 x 1,239.84 um box whose northeast quarter (x > 991.68 um, y > 619.92 um) is left for the downconverter.
The abstract states the L as a polygon on the overlap layer and obstructs only the L, so the downconverter can be placed in the notch.
The block draws nothing in the notch, not even its grid.

The input stream pins lie on the notch's south edge, next to the inner corner, so the downconverter should abut the block there.
The output stream leaves on the west edge towards the trace detector, and the register port, clocks, resets and test pins lie on the south edge.


Supply
======

The block's supply pins are its TopMetal1 straps (4 um wide, 60 um pitch, VDD and VSS alternating), which run over the whole L.
The chip's grid on TopMetal2 must drop vias onto them.
The block draws nothing on TopMetal2.
Where the chip's TopMetal2 lines are wider than 5 um and run side by side for over 50 um, they must keep 5 um apart (the kit's rule TM2.bR), power straps included.

The block's own static drop is 0.04% of the supply at its workload power, with every strap fed from above.
The chip's grid adds its own drop to this, so the 3% limit per rail is shared between the two levels.


Clocks, resets and test
=======================

``clk`` (117.5 MHz) and ``cfg_clk`` (40 MHz) are asynchronous to each other and need no phase relation.
The timing views contain the block's clock trees, whose insertion delay on ``clk`` is about 1.6 ns by sign-off's clock latency figure.
``rst_n`` and ``cfg_rst_n`` are asserted asynchronously and must each stay low for at least 100 ns.
In the functional mode ``scan_en`` and ``test_mode`` must be held at 0.
For scan shift both clocks run at 25 MHz with ``scan_en`` and ``test_mode`` at 1, and the eight chains run from ``scan_in[k]`` to ``scan_out[k]``: chains 0 to 6 on ``clk`` (412 or 413 flops each) and chain 7 on ``cfg_clk`` (89 flops).


Timing budgets
==============

The block meets its port budgets against the mean clock arrival at its registers.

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

Each input is budgeted as driven by ``sg13g2_buf_4``, and each output as loaded with 10 fF.


Power
=====

Standard-cell power at the typical corner, with the clock trees, is 10.2 mW for the sustained workload at 7.5 MS/s, 0.42 mW while idle with the clocks running and 3.4 mW at a quarter of the rate.
The memories add 4.4 mW at full rate, by their typical model.
These figures come from run signoff-03 and are recorded in the run table.
