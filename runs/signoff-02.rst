signoff-02: the design at 18 coefficient bits
=============================================

The RTL moved to ``COEF_WIDTH`` 18, and synthesis gave 20,152 cells in place of 18,594. The outline
grew with the netlist to 1,983.36 x 1,239.84 um, and the unchanged flow took it from synthesis to GDS
in 43 s (route-03). The global route had no overflow, its tightest area in the dechirp's multipliers
at 90% of what the detailed router can fill, and the detailed route left no violation.

The whole sign-off run passed every check but the record of figures, which still held those of
route-02::

    FAIL  record       11 of 18 items passed, 0 s
            fail cell_area_um2: 4.1562e+05, recorded as 3.9409e+05 (within 7.88e+03)
            fail synth_cells: 20152, recorded as 18594 (within 372)
            fail wire_length_um: 1.3413e+06, recorded as 1.2627e+06 (within 2.53e+04)

The figures were recorded again from a whole run of the same layout, which ended with
``SIGNOFF PASS rbw_filter: 29 passed``.

.. list-table::
   :header-rows: 1

   * - figure
     - route-02 (16 bits)
     - route-03 (18 bits)
   * - setup slack, slow corner
     - 0.777 ns
     - 0.935 ns
   * - hold slack, slow corner
     - 0.256 ns
     - 0.292 ns
   * - hold slack, fast corner
     - 0.048 ns
     - 0.090 ns
   * - hold buffers (clock tree and global route)
     - 544
     - 627
   * - standard cell area
     - 394,088 um2
     - 415,616 um2
   * - cells placed (without filler)
     - 25,115
     - 27,022
   * - wire
     - 1,262,742 um
     - 1,341,333 um
   * - power of the workload
     - 9.68 mW
     - 10.41 mW
   * - static IR drop
     - 0.02%
     - 0.04%

At the typical corner the hold slack is 0.164 ns and the setup slack 2.331 ns. The shift mode has
the same hold slack as the functional mode at each corner and 15.4 ns of setup slack at the slow one.
The cells and macros fill 56.0% of the L core after scan replacement, the trees and the repairs.
A second analysis of the static drop, from a copy of the configuration that fed each TopMetal1 strap
at its two ends only, read 0.06% (0.78 mV). The DRC again ran without the extra and density rules, on
a block without metal fill.
