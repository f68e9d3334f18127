power-01: idle and quarter-rate power
=====================================

The first routed layout at 18 coefficient bits (route-03) failed both power ratios of the
specification. With the activity of the workload, idle and quarter runs on the routed netlist,
at the typical corner::

    run        cells mW  sequential  combinational   clock  macros mW
    workload     11.528       4.361          3.848   3.319      4.392
    idle          2.197       0.413          0.003   1.782      0.001
    quarter       5.043       1.681          1.123   2.238      0.278

Idle came to 19.1% of the workload (limit 15%) and quarter rate to 43.7% (limit 40%). In idle, 1.78 mW
was the clock tree and 0.41 mW the 137 flops on the free-running clocks. Every fine clock gate sat on
the free-running tree, so the tree from the root to about 100 gates, the nine memory gates and the
ungated flops, 152 buffers across the whole die, switched in every cycle.

Each unit that idles got one gate ahead of its fine gates, with the OR of their enables and of the
change conditions of the flops moved under it as its enable, and the memories were gated in three
groups. The free-running tree fell from 226 sinks and 152 buffers to 17 sinks and 13 buffers, and the
gated share rose from 95.4% to 99.5%. The port traces of all eleven bench runs are unchanged. After
the change (route-04)::

    run        cells mW  sequential  combinational   clock  macros mW
    workload     10.223       4.158          3.754   2.310      4.392
    idle          0.422       0.108          0.003   0.311      0.001
    quarter       3.407       1.407          1.106   0.894      0.278

.. list-table::
   :header-rows: 1

   * - figure
     - route-03
     - route-04
   * - idle / workload
     - 19.1%
     - 4.1%
   * - quarter / workload
     - 43.7%
     - 33.3%
   * - setup slack, slow corner
     - 0.935 ns
     - 0.931 ns
   * - hold slack, fast corner
     - 0.090 ns
     - 0.068 ns
   * - cells placed (without filler)
     - 27,022
     - 27,138

The figures come from zero-delay simulation, so glitches are not counted, and the macro power
rests on the memories' typical model. A formal proof of the new RTL against the previous one was
inconclusive; the equivalence of the placed netlist with the new RTL was proved.
