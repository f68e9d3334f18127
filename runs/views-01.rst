views-01: hand-off views and their checks
=========================================

``make views`` wrote the hand-off views of the routed block, and the project's two view checks compared
them with the routed layout. The layout is the flow's at commit f60e72f (reset ports buffered by name),
with 0.901 ns of setup slack at the slow corner and 0.035 ns of hold slack at the fast corner in the
sessions that wrote the timing views. The views took 12 s, the timing check 14 s and the abstract check
3 s. ``make checks`` ran both with the earlier checks, and all passed.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - ``rbw_filter.gds``
     - merged GDS of the routed block
   * - ``rbw_filter.lef``
     - abstract, the L on the overlap layer and on Metal1 to TopMetal1, TopMetal2 free, 34 openings on Metal2
   * - ``rbw_filter.v``, ``rbw_filter_power.v``
     - routed netlist without and with supply pins
   * - ``rbw_filter.spef``
     - the one nominal extraction
   * - ``rbw_filter_func.sdc``, ``rbw_filter_shift.sdc``
     - constraints of both modes, port delays written against a register clock pin
   * - ``rbw_filter_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing views, one session a corner, from the functional constraints without driving cells

Parasitics
----------

The kit's default OpenRCX rules, which the flow uses, describe one nominal corner. The kit also carries
a minimum, nominal and maximum set that its own flow configuration leaves switched off. On this layout
those gave 430.2, 488.3 and 544.7 pF of net capacitance, against 196.3 pF from the default rules, so
even their minimum lies far above the nominal extraction. The views therefore carry the nominal SPEF
alone, and every timing view is written from it.

Constraints
-----------

Each mode's constraints are read with the tree built and both corners loaded, and written back. Every
port delay then names the register clock pin nearest the mean arrival at both corners
(``u_fft_engine.u_sequencer.block_fill[3]`` for ``clk``, ``u_reg_bridge.reg_rdata[10]`` for
``cfg_clk``), so the files read no other file. With two corners loaded, each ``set_driving_cell`` was
also written with the slow library's name, which a session at the fast corner does not have::

    Error: rbw_filter_func.sdc, 454 STA-0115

The library name is now dropped from those lines, and the cell is found in whichever library is loaded.

Timing views against flat timing
--------------------------------

``check-view-timing`` builds a wrapper from the view's own port list, instantiates the view of the
corner in it, and times it against the routed netlist with the SPEF of the views, at the slow and fast
corners. Both sides read the same constraints, the functional SDC of the views with each reference pin
replaced by the clock arrival at that pin in the routed block (midway between early and late) and
without driving cells. For every port, each edge, setup and hold, and each pair of launching and
capturing clocks, the worst path is compared. A comparison fails where the slacks differ by more than
10 ps, or where the view is the more optimistic by more than 5 ps, and a path timed on one side only
fails as well.

.. list-table::
   :header-rows: 1

   * - corner
     - check
     - compared
     - largest difference
     - most optimistic
   * - slow
     - setup
     - 342
     - -1.7 ps, ``scan_out[4]`` rise
     - +0.0 ps
   * - slow
     - hold
     - 338
     - -1.0 ps, ``scan_out[1]`` rise
     - +0.0 ps
   * - fast
     - setup
     - 342
     - -1.2 ps, ``m_axis_tuser[0]`` rise
     - +0.0 ps
   * - fast
     - hold
     - 338
     - -0.6 ps, ``scan_out[1]`` rise
     - +0.0 ps

Inputs agree within 0.1 ps. Every difference above that is on an output, where the view's clock to
output reads up to 1.7 ps late. The head of the comparison table (slack, arrival and required time in
ns)::

    slow scan_out[4] output clk->clk rise setup       3.3612  3.3595  -1.7  2.3027  2.3045  5.6640  5.6640
    slow m_axis_tdata[10] output clk->clk rise setup  3.2366  3.2349  -1.7  2.4273  2.4290  5.6640  5.6640
    slow m_axis_tdata[0] output clk->clk rise setup   3.2937  3.2920  -1.7  2.3703  2.3720  5.6640  5.6640
    view timing against flat: PASS, 1360 comparisons within 10 ps and the view at most 5 ps more optimistic

The bounds between the clocks and from the reset ports (``set_max_delay -ignore_clock_latency``) leave
out the clock latency that every check arc of the view contains. The ports and pairs of clocks that
they cover are therefore compared in a second pass with the exceptions removed on both sides: the
recovery of ``rst_n`` and ``cfg_rst_n``, and ``scan_en`` into the registers of the clock other than its
delay's. All of these agreed within 0.1 ps. The scan ports are compared like the other ports in the
functional mode, with their 4.25 ns budgets.

The first version of the check kept the constraints' ``sg13g2_buf_4`` on every input. It failed 258
comparisons, with the view up to 6.2 ps optimistic on input setup and output hold at the slow corner.
The driver on ``clk`` reaches the view's clock pin 4.1 ps later than the clock port of the flat block
(0.0727 against 0.0686 ns), because the view shows the port as one 60.2 fF load where flat timing sees
the resistance of the port's net. The check now leaves the driving cells out on both sides, as the
views were written. A parent that drives ``clk`` from a cell will see the block's clock some 4 ps later
than flat timing of the two would.

Bad views
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - view
     - result
   * - written with the driving cells left in
     - identical to the view, byte for byte, at both corners, PASS
   * - written without parasitics
     - FAIL, 1336 of 1360, up to +1084.3 ps (``scan_out[1]`` setup, slow)
   * - written from the constraints before the tree is resolved (ideal clocks)
     - FAIL, 1360 of 1360, up to +1683.0 ps (``m_axis_tuser[0]`` setup, slow)

The layout tool leaves the port drivers out of its models, so the filter of ``set_driving_cell`` lines
changes nothing with it. A fast view written in a session with both corners loaded differed from the
right one only in the ``minimum_period`` of its clock pins (2.581 against 1.329 ns on ``cfg_clk``,
7.612 against 3.308 ns on ``clk``), which the check does not compare.

Not compared: the minimum period, pulse width and clock tree arcs of ``clk`` and ``cfg_clk``, pin
capacitances, ``test_mode`` (held at 0), the removal of both resets (the constraints remove every hold
check from those ports, so the view has no arc for them), the typical view, and the shift mode, which
has no timing view.

Abstract against the layout
---------------------------

``check-abstract`` reads the abstract and the routed DEF and compares the box size and origin, the L on
the overlap layer, every signal pin with its direction, layer and rectangle, the side that it faces,
the supply pins against the TopMetal1 straps of the DEF, and the obstruction on each routing layer
against the L less one opening for each pin that stands inside a notch edge, as wide as the pin and
one spacing each side. Nothing may lie on TopMetal2, and a pin inside an outer edge fails::

    abstract: pins by edge: notch south 34, south 101, west 37
    abstract: 34 pins stand inside the notch edges and need a way out on Metal2, the rest touch the outline
    abstract against layout: PASS, 27 items (rbw_filter)

.. list-table::
   :header-rows: 1

   * - abstract
     - result
   * - ``s_axis_tdata[5]`` moved 0.48 um east
     - FAIL, the pin at 1025.660 to 1025.860 um against 1025.180 to 1025.380 um in the DEF
   * - Metal2 closed over the openings
     - FAIL, obstruction on Metal2 differs over 4.427 um2 from (1011.530 619.710) to (1075.510 619.920)
   * - the layout tool's abstract before the outline is cut
     - FAIL, 19 faults, among them the overlap layer, every layer over the notch and TopMetal2

A scratch parent of the block's size, with 34 pins on its north edge above the input stream pins, was
routed on Metal2 to Metal5 around the abstract. All 34 nets reached their pins through the openings,
each ending on Metal2 inside the pin, and detailed routing ended with no violation. With Metal2 closed
over the openings the router stopped::

    [ERROR DRT-0073] No access point for u_block/s_axis_tdata[0] (rbw_filter). 29 pins have none

The abstract check does not read the GDS. That the openings hold no metal of another net follows from
the block's DRC. The antenna figures of the pins are not compared.
