views-02: timing views at sign-off's RC corners
===============================================

Sign-off times the slow corner at maximum RC and the fast corner at minimum RC, but the views of
release 1.0 carry one nominal SPEF and every timing view was written from it, so the slow view is
optimistic for setup and the fast view for hold. The view check of views-01 timed the block flat on
the same SPEF and could not see it. The views of release 1.1 are written at sign-off's corners.
The rules for them were developed on the routed 1.0 layout, which has the same form as the ECO
layout, and the figures below are of that layout.

How sign-off forms its corners
------------------------------

The parasitics step of the release run release-02 reads the routed DEF with the kit's LEFs, so that
the cut layers keep the technology LEF's resistances (Cont 22, Via1 to Via4 20, TopVia1 4 and
TopVia2 2.2 ohm). It extracts once with OpenROAD's extractor and the platform's rules, which hold a
single nominal model, and writes the SPEF three times, changing only the capacitance unit: 1 pF for
the typical corner, 1.12 pF for slow and 0.88 pF for fast. Resistance is kept. Each mode and
corner is then timed in a session of its own on its SPEF.

The flow's own SPEF, which 1.0 handed over, differs from that nominal in two ways. The layout
database carries the via resistances of the platform's estimate, a tenth of the LEF's, because the
flow sources the platform's RC settings before it extracts. And the layout tool's own extractor
gives 3.6% more capacitance than OpenROAD's on the same wires.

.. list-table::
   :header-rows: 1

   * - SPEF of the 1.0 layout
     - net capacitance
     - summed resistance
     - flat ``func`` setup slack, slow
     - flat ``func`` hold slack, fast
   * - the flow's, as handed over in 1.0
     - 196.33 pF
     - 977 kohm
     - 900.9 ps
     - 34.8 ps
   * - layout tool, LEF via resistance, capacitance x 1.12 and x 0.88
     - 219.89 / 172.77 pF
     - 4,424 kohm
     - 762.5 ps
     - 27.3 ps
   * - sign-off's (release-02), slow and fast
     - 212.14 / 166.68 pF
     - 4,441 kohm
     - 854.4 ps
     - 27.5 ps

The flat figures were timed by the layout tool with the functional constraints. On sign-off's own
SPEFs it reads 854.4 and 27.5 ps against sign-off's 855.9 and 27.3 ps, so the timer agrees and
the difference lies in the extraction. The layout tool's extraction was 92 ps pessimistic on the
worst slow setup path, and it has no command to scale an extraction, so OpenROAD extracts the corners.

The extraction script reads the DEF with the kit's LEFs, extracts once, writes the nominal SPEF, and
writes the maximum and minimum ones after scaling the ground and coupling capacitance by 1.12 and
0.88 (``adjust_rc``). Its nominal SPEF equals sign-off's typical one but for the date line. In the
other two every resistance and node is the same, and each capacitance lies within a relative 1e-5
of sign-off's, which is the rounding of the printed values. The extraction takes 12 s.

Views
-----

``make eco-views`` writes every view into the ECO's views folder. ``rbw_filter.spef`` is the
nominal extraction, ``rbw_filter_max.spef`` and ``rbw_filter_min.spef`` the corners. The slow view
is written at maximum RC, the typical at nominal and the fast at minimum, one corner a session. The
constraints of both modes resolve their reference pins with the slow corner at maximum RC and the
fast at minimum, and the clock insertion delays are read at each corner's RC. The netlists and the
abstract do not depend on the parasitics.

.. list-table::
   :header-rows: 1

   * - worst slack in the view's session
     - 1.0 views, flow's SPEF
     - sign-off's RC
   * - slow setup / hold
     - +0.901 / +0.077 ns
     - +0.854 / +0.148 ns
   * - typical setup / hold
     - +2.199 / +0.048 ns
     - +2.173 / +0.065 ns
   * - fast setup / hold
     - +2.809 / +0.035 ns
     - +2.807 / +0.028 ns

.. list-table::
   :header-rows: 1

   * - clock insertion, min to max
     - 1.0 views
     - sign-off's RC
   * - ``clk`` slow
     - 1.438 to 1.722 ns
     - 1.498 to 1.802 ns
   * - ``clk`` typical
     - 0.916 to 1.100 ns
     - 0.934 to 1.129 ns
   * - ``clk`` fast
     - 0.607 to 0.732 ns
     - 0.607 to 0.745 ns
   * - ``cfg_clk`` slow
     - 0.731 to 0.768 ns
     - 0.736 to 0.776 ns

The views took 16 s with two sessions at a time.

Views against flat timing
-------------------------

``check-eco-view-timing`` is the check of views-01 with flat timing of each corner on that corner's
SPEF: the slow view against maximum RC and the fast view against minimum RC, within the same 10 ps
either way and 5 ps of optimism::

    view timing: slow: rbw_filter_slow.lib against flat timing on rbw_filter_max.spef
    view timing: fast: rbw_filter_fast.lib against flat timing on rbw_filter_min.spef
    view timing against flat: PASS, 1360 comparisons within 10 ps and the view at most 5 ps more optimistic

.. list-table::
   :header-rows: 1

   * - corner
     - check
     - compared
     - largest difference
     - most optimistic
   * - slow, maximum RC
     - setup
     - 342
     - -2.2 ps, ``scan_out[4]`` rise
     - +0.0 ps
   * - slow, maximum RC
     - hold
     - 338
     - -1.2 ps, ``scan_out[1]`` rise
     - +0.0 ps
   * - fast, minimum RC
     - setup
     - 342
     - -1.5 ps, ``scan_out[0]`` fall
     - +0.0 ps
   * - fast, minimum RC
     - hold
     - 338
     - -0.7 ps, ``scan_out[1]`` rise
     - +0.0 ps

``check-eco-view-timing-nominal`` writes a slow view at nominal RC and runs the same check on it
against maximum RC. It passes only when the check rejects that view on its comparisons::

    view timing: slow setup: 342 compared, largest difference +119.3 ps at scan_out[1] output clk->clk rise setup, most optimistic +119.3 ps at scan_out[1] output clk->clk rise setup
    view timing: slow hold: 338 compared, largest difference -109.9 ps at scan_out[1] output clk->clk rise hold, most optimistic +50.1 ps at s_axis_tdata[5] input clk->clk fall hold
    view timing against flat: FAIL, 555 of 680 comparisons over 10 ps, or the view over 5 ps more optimistic, or unmatched

.. list-table::
   :header-rows: 1

   * - views checked at sign-off's RC
     - result
     - most optimistic setup
     - most optimistic hold
   * - 1.1 rules
     - PASS, 1360
     - +0.0 ps
     - +0.0 ps
   * - slow view at nominal RC
     - FAIL, 555 of 680
     - +119.3 ps, ``scan_out[1]``, slow
     - +50.1 ps, ``s_axis_tdata[5]``, slow
   * - fast view at nominal RC
     - FAIL, 443 of 680
     - +24.3 ps, ``rst_n``, fast
     - +44.7 ps, ``scan_out[1]``, fast
   * - the released 1.0 views
     - FAIL, 806 of 1360
     - +134.4 ps, ``scan_out[6]``, slow
     - +97.7 ps, ``s_axis_tdata[7]``, slow; +51.3 ps, ``s_axis_tuser``, fast

The released views are off by more than the nominal-RC view, since their SPEF also has the low via
resistance and the other extractor.

With its defaults, each script that was extended gives 1.0's results unchanged: the three timing
views and both constraint files written from the 1.0 layout equal those of the release byte for
byte, and ``check-view-timing`` on the 1.0 views gives the comparison table of the release run.

Liberty against 1.0
-------------------

``eco-liberty-delta`` reads each corner's view of 1.0 and of 1.1, reads every table of the later
view at the breakpoints of the earlier one (these follow the slews and loads at the ports), and lists the largest moves with a count. On the 1.0 layout every arc moved,
because only the parasitics changed::

    liberty delta slow: 346 arcs (998 tables) compared, 346 arcs (998 tables) moved by 0.1 ps or more, 830 tables grew and 168 shrank, 0 tables only in the old view, 0 only in the new
    liberty delta slow:     +130.6 ps  scan_out[6] from clk rising_edge cell_rise
    liberty delta typical: 346 arcs (998 tables) compared, 346 arcs (998 tables) moved by 0.1 ps or more, 711 tables grew and 287 shrank, 0 tables only in the old view, 0 only in the new
    liberty delta typical:      +65.4 ps  s_axis_tuser from clk hold_rising rise_constraint
    liberty delta fast: 346 arcs (998 tables) compared, 346 arcs (998 tables) moved by 0.1 ps or more, 608 tables grew and 390 shrank, 0 tables only in the old view, 0 only in the new
    liberty delta fast:      -58.7 ps  clk from clk minimum_period fall_constraint

Abstract
--------

``check-eco-lef`` compares the new abstract with 1.0's line by line and fails on any difference.
On the 1.0 layout the two are equal (2,521 lines). With one pin of ``s_axis_tdata[5]`` moved by
0.48 um it failed::

    lef: FAIL, the abstract differs from release 1.0's in 2 lines

``check-eco-abstract`` runs the abstract check of views-01 on the new abstract and layout and passed
its 27 items.

Not compared
------------

The typical view is written but not compared with flat timing, and the shift mode has no timing
view. The minimum period, pulse width and clock tree arcs and the removal of both resets stay
outside the check, as in views-01. Coupling capacitance is grounded on both sides of the check, as
in sign-off, so crosstalk is not judged. The factors 1.12 and 0.88 are sign-off's, since the kit
gives no corner rules for this extractor. The figures above are of the 1.0 layout. The ECO layout's
views, its Liberty deltas and its abstract comparison come from its own run.
