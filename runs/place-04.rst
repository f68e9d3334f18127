place-04: arrangements of the compact L of release 1.4c
=======================================================

Release 1.4c needs a starting utilization of at least 65% in an L around the unchanged notch, with a
box of at most 2,150,000 um2 and its legs fixed once, early. Two arrangements were sketched from the
cell and macro areas (Floorplan, section Outline) and judged at placement and global route, with a
third sketch to separate the L's shape from the arrangement.

=====  ================================================  ==========================  ===========
name   macros                                            box                         utilization
=====  ================================================  ==========================  ===========
A      release 1.4's, ``u_ob`` in the southwest corner    1,764.00 x 1,202.04 um      65.0%
B      ``u_ob`` on the south edge beside the sample       1,853.28 x 1,141.56 um      65.2%
       buffers
C      B's macros in A's box                             1,764.00 x 1,202.04 um      65.0%
=====  ================================================  ==========================  ===========

Spare grid
----------

A stopped in global placement: the spare grid's pitch search stepped from 140 um down to a few um
without covering the rows at (138.7, 1,103.8) um. At a west leg of 772.32 um, ``u_kb`` and its halos
take 436.64 um of the engine's 435.56 um between the columns' channels, so the rows under the channels
beside it have no free site for a cluster within 140 um. C stopped the same way. The spare script now
stops with that message when a row is still out of reach at half the reach. A and C were then judged
with the spares left out (``SPARES_OFF=1``), B with its grid of 74 clusters at a pitch of 131 um.

Global route
------------

Figures of the global route stage (gcell edges over the reserve after the first route and after the
repairs, and its own two-corner report) and of ``make timing-classes-global`` (one corner a session,
on the parasitics of the global routes):

=======================================  ==========  ==========  ==========
figure                                   A           B           C
=======================================  ==========  ==========  ==========
gcell edges one track over the reserve   1, 1        1, 1        3, 1
worst setup, slow, stage report          +0.442 ns   +0.422 ns   +0.415 ns
worst setup, fast, stage report          +2.255 ns   +2.316 ns   +2.246 ns
worst hold, slow / fast                  +0.306 / +0.150  +0.288 / +0.150  +0.264 / +0.150
sram_read, slow                          +0.413 ns   +0.442 ns   +0.426 ns
control, slow                            +0.361 ns   +0.324 ns   +0.333 ns
products, slow                           +0.348 ns   +0.325 ns   +0.332 ns
others, slow                             +0.343 ns   +0.322 ns   +0.221 ns
clock_gate, slow                         +1.175 ns   +0.893 ns   +0.476 ns
levels of the ``clk`` tree               12          11          14
=======================================  ==========  ==========  ==========

No class fails in any of them, at either corner, for setup or hold. The slow corner's worst class
lies within 0.12 ns across the three, so timing did not decide.

Routing demand by layer (``make congestion-map``, wires over the layer's tracks in 7.2 um gcells;
gcells at 50% or more and at 70% or more), with the east column and its channel first:

=================  ======  ===========  ===========
region             layer   A            B
=================  ======  ===========  ===========
east column        Metal2  6 / 0        18 / 0
east column        Metal3  21 / 0       6 / 0
east column        Metal4  74 / 3       105 / 8
east column        Metal5  0 / 0        1 / 0
inner corner       Metal3  77 / 4       64 / 3
inner corner       Metal4  38 / 3       119 / 5
engine             Metal3  637 / 56     756 / 75
engine             Metal4  1,323 / 202  1,002 / 189
=================  ======  ===========  ===========

The regions are the east column with its channel (x 604 to 773 um in A, 693 to 862 um in B, from the
column's foot to the top), the inner corner (320 x 272 um below and west of it) and the engine between
the channels. In B the register bridge and the south pins' buffers sit below the inner corner, which
raises Metal4 there, and no gcell of either arrangement reaches 90% on any layer. The pictures are
``place-04/placement_A.png``, ``placement_B.png`` and the demand maps ``demand_Metal3_*.png`` and
``demand_Metal4_*.png``.

B was chosen: it holds the spare grid, gives the engine 525 um between the channels against 436 um,
and leaves 0.24 points of utilization in hand at a west leg of 861.60 um.

B's first full layout
---------------------

B's first layout had the south pin stretch in the southwest corner. Routed, it met 8.000 ns (worst
+0.283 ns at slow), but the ``clk`` tree reached the ``s_axis`` registers at 1.7660 ns at slow with
maximum RC, 28.4 ps after release 1.4's mean, with no delay cell at its root and 14 levels deep. The
clock pass can only add delay at the root, and its second and third passes, with the aim lowered by
28 and 57 ps, gave the same 1.7660 ns. ``u_ob`` moved west to leave
180 um between it and ``u_pp0`` for the stretch, which brings ``clk`` in below the inner corner. The
tree then has 11 levels, and one ``buf_8`` at the root brings the ``s_axis`` mean to 1.7436 ns in one
pass (+6.0 ps). That layout's global route figures are column B above.

At 65% the dechirp's lookup logic packed to 94% of what the detailed router can fill, near
(1,195, 370) um, and one placement left five gcell edges one track over the reserve, which stops the
flow. Global placement's routability aim at 0.9 of the capacity spread it, and that placement routed
with at most one such edge (93%).

Runs
----

A and B were run at commit 46d0fb3, B with ``make global-route timing-classes-global congestion-map
stage-picture``, and A with ``SPARES_OFF=1 ARRANGEMENT=A OUTLINE_LEGS="772.32 582.12"`` and the region
boxes given above in ``CONGESTION_REGIONS``. C was run on an uncommitted tree before commit 03fab56, with
``u_ob`` abutting ``u_pp0``'s gap and the south stretch in the southwest corner, and its congestion map
was not kept. B's first full layout is commit 7fbb70f.

The frozen outline
------------------

The legs of B stand in ``flow/floorplan.tcl``, the die area in the sign-off configuration's goals and
both legs, the notch and at least 65% in ``make check-place``. On release 1.4's placed build (its
rebuild from c5df7e0), ``make check-place-1.4-bad`` gave::

    FAIL west leg is 991.68 um wide, planned 861.60 um
    FAIL south leg is 619.92 um high, planned 521.64 um
    FAIL box is 1983.36 x 1239.84 um, planned 1853.28 x 1141.56 um
    utilization at the start of placement: 52.87% of 1790784 um2
    FAIL utilization 52.87% at the start of placement, planned at least 65%
    FAIL u_ob stands 425.39 um west of u_pp0, planned 180.00 um
    check: 5 violations
    placement check on 1.4: rejected on the legs, the box and the utilization, see build/checks/place_1.4.log
