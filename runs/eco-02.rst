eco-02: the VERSION register as a metal-only ECO on the routed 1.1 database
===========================================================================

The runs of ``make version`` on the routed database of release 1.1 (commit 06c1e90), up to the release
commit of 1.2. Each took about 90 s, most of it in the router's scratch layout. The table below gives
the figures of the last layout, which the release run signoff-09 rebuilt byte for byte.

The plan
--------

``make version-plan`` read the routed 1.1 netlist and found 34 nets that depend on the held address
alone. The search over NAND2, NOR2 and inverter trees gave::

    0x003: 2 gates   NOR2(_01281_, NAND2(eco_net_33, u_reg_bridge.bus_address[0]))
    0x007: more than 2 gates
    0x00B: more than 2 gates
    0x00C: 2 gates   NOR2(_01568_, NAND2(_01567_, u_reg_bridge.bus_address[2]))
    0x00D: 2 gates   NOR2(_01573_, NAND2(eco_net_35, u_reg_bridge.bus_address[2]))
    0x00E: more than 2 gates
    0x00F: more than 2 gates

Each of the three addresses takes six spares with the OR into bits 1 and 8, and each plans 16 nets to
route. A first version of the plan broke the tie by the fewest spare-to-net distances over the 140 um
reach and chose 0x00D; its layout was routed, and equivalence with the RTL patch (which reads
``VERSION`` at 0x003) failed at ``spare_4_3_nor1``, as it should. The tie now goes to the lowest
address, 0x003, whose plan has one connection over the reach: 153.5 um from the decode NOR2 in
``spare_5_3`` to the bit 8 NOR2 in ``spare_4_3`` (the plan's report counts it at both ends). No cluster
lies within 140 um of both the decoder and the bit 8 read select.

The plan's report (``build/version/plan/plan.txt``, written before any routing), less the tie-break
lines::

    read value bit 1: _16964_ into _34101_/A1, proved over the 4,096 addresses and 8 registers (8 gates)
    read value bit 8: _17033_ into _34168_/A1, proved over the 4,096 addresses and 8 registers (8 gates)

    chosen: 0x003, NOR2(_01281_, NAND2(eco_net_33, u_reg_bridge.bus_address[0]))

    gate       spare                at (um)            inputs -> output, Manhattan distances to sources and sinks (um)
    decode0    spare_5_3_nand0        620.6   396.9   NAND2(eco_net_33, u_reg_bridge.bus_address[0]) -> version_decode0: eco_net_33 93.1, u_reg_bridge.bus_address[0] 47.3, decode1 0.0
    decode1    spare_5_3_nor1         634.1   393.1   NOR2(_01281_, version_decode0) -> version_decode1: _01281_ 127.3, decode0 0.0, clear1 0.0, clear8 153.5
    clear1     spare_5_3_nor0         618.7   396.9   NOR2(_16964_, version_decode1) -> version_clear1: _16964_ 81.1, decode1 0.0, read1 0.0
    read1      spare_5_3_inv1         615.4   396.9   INV(version_clear1) -> version_read1: _34101_ 113.3, clear1 0.0
    clear8     spare_4_3_nor1         493.4   359.1   NOR2(_17033_, version_decode1) -> version_clear8: _17033_ 32.2, decode1 153.5, read8 0.0
    read8      spare_4_3_inv1         522.7   359.1   INV(version_clear8) -> version_read8: _34168_ 33.7, clear8 0.0
    longest distance 153.5 um, reach 140 um

    nets to route: 6 new, 2 read value nets moved to a spare, 3 nets tapped by a branch (_01281_, eco_net_33, u_reg_bridge.bus_address[0]), 5 tie nets of the used spares: 16

The read value nets ``_16964_`` (bit 1) and ``_17033_`` (bit 8) were proved against the register map
over the 4,096 addresses and eight registers each, and the select into each read data flop over its
four inputs. ``u_reg_file.idle_status`` is held inverted in its flop, since it resets to 1, and the
proof takes that into account.

Routing
-------

The logic step connected the six spares and reported 13 nets to route anew and three branches
(``_01281_``, ``eco_net_33``, ``u_reg_bridge.bus_address[0]``). A trial that left the branch nets as
ordinary nets showed the router routing them again as a whole, Metal4 included (14 of 51 segments of
one net kept), so each branch is routed from its new pin to an old pin with the net's wires held.

In the first round the branch of ``bus_address[0]`` reached the ``D`` pin of
``u_reg_file.host_kb_addr[0]`` with a Metal1 spacing marker against ``u_reg_file.rate_pending[14]``;
the second round joined ``_18417_/A`` and routed clean::

    markers: 296 in the report, 1 on changed nets, 8 where a branch meets its own held wires
    markers: 293 in the report, 0 on changed nets, 6 where a branch meets its own held wires
    splice: 13 nets routed anew and 3 branches taken from the router

The other markers lie between held nets, whose shapes are grown to the grid in the scratch layout.
``check_antennas`` on the final database found no violation.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - 1.1
     - 1.2
   * - cells added, removed, moved, resized (``frozen``)
     -
     - 0, 0, 0, 0
   * - nets rerouted (``frozen``, goal at most 16)
     -
     - 16
   * - layers changed (per-layer XOR of the GDS)
     -
     - Metal1, Metal2, Metal3, Via1, Via2
   * - XOR area on Metal2 and Metal3
     -
     - 120.1 and 107.0 um2
   * - held address into the read data, through the new gates, slow
     -
     - +3.468 ns against the 8.51 ns bound
   * - held address into the read data, worst, slow
     - +2.935 ns
     - +2.726 ns (into ``bus_read_data[0]``, on the longer ``bus_address[0]``)
   * - shift setup, slow
     - +14.425 ns
     - +14.216 ns (the same path at 25 MHz)
   * - func setup, slow and fast
     - +0.820, +2.780 ns
     - +0.820, +2.780 ns
   * - hold into ``u_wb0`` write data, slow and fast
     - +0.189, +0.041 ns
     - +0.189, +0.041 ns
   * - largest move of a clock sink's arrival, slow and fast
     -
     - 0.29 and 0.09 ps (1.62 and 0.56 ps without the keep-out)

``frozen`` keeps ``base_layers`` and every layer from Metal4 up, so no wire above Metal3 moved. The
address branch adds about 17 fF to ``bus_address[0]``, which costs the worst address path 209 ps of
its 2.9 ns slack.

No clock net was routed. The first layouts still moved the arrival of clock sinks by up to 1.62 ps at
slow, because the extraction counts the coupling of new wires beside clock nets
(``clknet_leaf_3__00359_``, which clocks the dechirp's accumulators, gained 1.1 fF). The scratch layout
now keeps 0.6 um of room around every clock wire on its own layer, which left the largest move at
0.29 ps; the largest clock net gain is 0.11 fF, from crossings on the next layer. A keep-out on the
next layers as well left global routing congested, so crossings stay. The hand-off file of clock
insertion delays equals 1.1's.

The first layouts of 1.2 listed the supply pins first in the final DEF, so their abstract differed
from 1.0's in pin order only (``check-version-lef``). The logic step now writes the database's pin
order and the splice keeps it, as 1.1's stage does.

Not checked here: the chip's fill over the changed metals, crosstalk, and the longer decode wire's
antenna ratio beyond ``check_antennas`` and sign-off's ``antenna``.
