signoff-01: first routed layout and sign-off
============================================

The placement of place-02 was taken through the clock trees, timing repair, global and detailed routing
and the GDS stream, and the whole sign-off ran on it (route-01). The layout stages took 6 s for the
trees and repair, 3 s for global routing and 5 s for detailed routing, and the sign-off run about
8 minutes on 8 cores. Every check passed but the record of figures, which did not exist yet::

    PASS  slack        39 of 39 items passed, 95 s
    PASS  clocks       16 of 16 items passed, 179 s
    PASS  routing      6 of 6 items passed, 320 s
    PASS  lvs          12 of 12 items passed, 455 s
    PASS  drc          3 of 3 items passed, 467 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL rbw_filter (not signed off): 29 passed; failed: record

Two figures were thin. Hold at the fast corner passed with 0.022 ns, although the global routes had
promised 0.10 ns after repair with a margin of 0.10 ns. The flow's own timing on the extracted wires
read 0.036 ns there and 0.081 ns at the slow corner, against 0.101 and 0.214 ns on the global routes, so
the extracted wires took up to 0.13 ns of hold that the estimate had promised. The hold margin of the
repair at global route was raised to 0.15 ns, which took about 260 more hold buffers.

The global route had also left one routing cell edge a track over its adjusted capacity, with 55% of
Metal2 held back. The edge lies in the dechirp's multipliers, at x 1,137.6 to 1,144.8 um and y 417.6 to
424.8 um, where eight nets crossed a capacity of seven. The router reported free tracks there and the
detailed route was clean, but the stage now stops on any overflow. With half of Metal2 held back the
global route has none (route-02). Trials with 60% and 65% held back had the same single edge.

.. list-table::
   :header-rows: 1

   * - figure
     - route-01
     - route-02
   * - setup slack, slow corner
     - 0.878 ns
     - 0.777 ns
   * - hold slack, slow corner
     - 0.128 ns
     - 0.256 ns
   * - hold slack, fast corner
     - 0.022 ns
     - 0.048 ns
   * - global-route overflow
     - 1 edge
     - 0
   * - router violations (sign-off's check)
     - 0
     - 0
   * - DRC markers, LVS faults
     - 0, 0
     - 0, 0
   * - standard cell area
     - 391,798 um2
     - 394,088 um2
   * - cells placed (without filler)
     - 24,841
     - 25,115

Route-02 signed off with every check passing (``SIGNOFF PASS rbw_filter: 29 passed``), and its figures
were recorded in ``runs/signoff.csv``, until those of route-03 replaced them (signoff-02). Shift mode has the same hold slack as the functional mode and
about 14 ns of setup slack at the slow corner.

The DRC ran without the kit's extra rules and without the density rules, and the block has no metal
fill. The static IR drop (0.02%) was computed with each rail fed over all of its TopMetal1 straps.
The router counts 34 markers of no area where the input stream pins meet the notch edge, which
sign-off's router check and the DRC deck do not see.
