eco-01: the clip status ECO on the routed 1.0 database
======================================================

The first runs of ``make eco`` on the routed database of release 1.0 (commit 32697fa), with the clip
status patch, spare cells and the held-net routing, up to commit 1f06fe4. Each run took under two
minutes, most of it in the patch computation.

The patch
---------

Synthesis of the patched RTL gave 20,200 cells against 1.0's 20,234, with seven new registers under
their own names. The patch computation found three changed targets and seven new registers::

    changed targets          3
        u_reg_file.bus_read_data\[3\]$_DFF_P_/D
        u_reg_file.bus_read_data\[4\]$_DFF_P_/D
        u_reg_file.u_unit_gate.u_cell/GATE
    new cells                77
    reused existing nets     87
    removed cells            14

The first versions reused old nets on their signatures alone, and two patches that passed 8,192
patterns were wrong in one or two of 65,536 (``result_clipped[0]`` and ``bus_read_data[4]``), which
equivalence found. Every reuse is now checked on its own input cone, six reuses are rejected on this
patch, and the routed ECO netlist is proved equal to the patched RTL.

Pins under held wires
---------------------

With new cells legalized into the filler's old sites, the router could not reach 123 pins::

    [ERROR DRT-0073] No access point for eco_cell_3/B2 (sg13g2_a22oi_1). 123 pins have none ...
    Fixed metal, fill, blockages, neighbours or the die's edge shut them in.

The held nets' Metal2 wires ran over the Metal1 pins of cells in what had been filler. A new step
moves each such cell to the nearest free site whose connected pins keep a Via1 landing 0.35 um clear
of held Metal1, Via1 and Metal2 shapes, and whose footprint holds no held Metal1. Searching up to
100 um and more left the spare flops up to 128 um from their clusters, which took the farthest row
point to 174 um from a spare flop against the reach of 140 um. The search now stops at 40 um, and
a cell with no open site there stays, with the held nets over its pins routed again: 244 cells
moved (at most 61 um), 16 stayed and 22 held nets joined the routing. Every row point is then within
136.1 um of a spare of each kind.

Clock of the new flops
----------------------

Every leaf of the block writer's data gate already drove eight sinks, and the first run hung a new
leaf buffer on the gate's root branch 647 um away, which grew that branch across the die. The slow
corner's ``clk`` insertion delay then spread from 1.498-1.802 ns to 1.281-1.946 ns at sign-off's
parasitics. The flops of one gate now share one leaf, the new leaf buffer hangs on a branch that
drives leaf buffers, and a branch more than 150 um away takes buffer and flops to its side.

Pin order of the abstract
-------------------------

The final database is read from the spliced DEF, whose PINS section lists the supply pins first, and
the abstract then listed ``VDD`` and ``VSS`` ahead of the signal pins, so the LEF differed from 1.0's
in 158 lines with the same shapes. The splice now writes the pins in the order of the placed
database, and the LEF equals 1.0's.

Figures
-------

The three layouts below each went through sign-off. The first had no exception list for ``frozen``,
the second spare flops up to 128 um from their clusters, and the third is the one released.

=====================================  ==============  ==============  ==============
figure                                 eco_try1        eco_run1        commit 1f06fe4
=====================================  ==============  ==============  ==============
nets routed / held                     608 / 27,367    613 / 27,341    635 / 27,319
``nets_rerouted`` (sign-off)           622             627             649
worst setup, slow (sign-off)           +0.820 ns       +0.832 ns       +0.820 ns
worst hold, fast (sign-off)            +0.039 ns       +0.041 ns       +0.041 ns
sign-off verdict                       FAIL (frozen)   PASS            see signoff-08
=====================================  ==============  ==============  ==============
