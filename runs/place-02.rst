place-02: input stream pins and the global router
=================================================

A trial global route of a placement (route-trial-01, outside the flow, on Metal2 to Metal5 with 0.3 of
each layer held back) ended with congestion at the input stream pins alone. Its congestion report named
four routing cells just below the notch's south edge, each with no capacity and one to four of the
input stream nets, such as ``s_axis_tdata[0]`` to ``[2]`` and ``s_axis_tuser`` in the cell from
(1000.8, 604.8) to (1008.0, 612.0).

The notch's south edge lay at y = 612.36 um, 0.36 um above a boundary of the router's 7.2 um cells.
The 0.72 um pins had their centres on that boundary, so the router placed them in the cell above,
which the notch's blockages leave without capacity. The pins now reach 7.2 um into the die, so that
each one has its centre in a cell with room, whatever the height of the outline.

.. list-table::
   :header-rows: 1

   * - figure
     - 0.72 um pins
     - 7.2 um pins
   * - global-route overflow
     - 8 (4 cells)
     - 0
   * - setup slack after global route
     - 0.592 ns
     - 0.665 ns

Both columns are of the current RTL, whose 18,587 cells (2,923 flops) place in a box of
1,959.36 x 1,224.72 um at 52.9%. At placement setup meets with 0.500 ns to spare at the slow corner,
with no negative slack, and hold reads -0.415 ns before repair. The worst path now runs through the
dechirp's sum of partial products, 42 levels of adder logic::

    u_dechirp.partial_i_cosine_low[0]$_DFF_P_/Q     0.417
    ... a21o and a21oi carry chain, 0.08 to 0.24 ns a level ...
    u_dechirp.sum_i[31]$_DFF_P_/D                   7.382
    slack (MET)                                     0.500

The other paths within 1 ns of the clock are the complex multiplier's partial products (0.69 to
0.86 ns to spare), the sample buffer read data into ``block_writer`` (6.77 ns of access time, 0.995 ns
to spare) and ``scan_en`` into the scan enables behind its buffer tree (0.596 ns, with the 4.25 ns
input budget that the constraints give ``scan_en``).

Global routing is not a stage of this flow yet, so the overflow figure rests on the trial only. Static
IR drop, the clock trees and hold repair were not run.
