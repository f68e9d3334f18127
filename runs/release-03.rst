release-03: release run of 1.1 at commit 06c1e90
================================================

Release 1.1 is the clip status bits, the spare cells and the views at sign-off's RC corners, taken
into the routed database of release 1.0 by the ECO stage (runs eco-01 and views-02).

From a clean clone of 06c1e90 with an empty build folder, ``make signoff`` (run signoff-08, 47 minutes) rebuilt
1.0 to its GDS, signed it off, applied the ECO, built the views, signed off the ECO and ran the own
checks on it. ``signoff run signoff/rbw_filter_saturation.toml --release`` on that build is run
release-03 (10.5 minutes)::

    SIGNOFF PASS rbw_filter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    check: floorplan, keep-outs, pins, macros, scan and layers as planned
    SIGNOFF PASS rbw_filter_saturation: 31 passed; not applicable: rebuilt, levels, faults
    eco checks: all passed

    SIGNOFF PASS rbw_filter_saturation: 31 passed; not applicable: rebuilt, levels, faults
            note: the kit's extra rules were not run: this is a release of over 10,000 cells

``signoff/pending`` is empty. The ECO's DEF of this run is byte for byte the one of the working
build, so the release figures below equal those of the ECO runs recorded in eco-01.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (release-02)
     - 1.1
   * - ``func`` setup slack, slow / typical / fast
     - +0.856 / +2.127 / +2.781 ns
     - +0.820 / +2.125 / +2.780 ns
   * - ``func`` hold slack, slow / typical / fast
     - +0.148 / +0.065 / +0.027 ns
     - +0.189 / +0.090 / +0.041 ns
   * - ``shift`` setup slack, slow / typical / fast
     - +14.715 / not recorded / +18.052 ns
     - +14.425 / +16.716 / +17.951 ns
   * - ``shift`` hold slack, slow / fast
     - +0.148 / +0.027 ns
     - +0.189 / +0.041 ns
   * - ``frozen``: cells added, removed, moved, resized
     -
     - 1,316, 14, 0, 0
   * - ``frozen``: nets rerouted
     -
     - 648
   * - die area
     - 2,459,049 um2
     - 2,459,049 um2
   * - cell area (sign-off, without decap and filler)
     - 416,002 um2
     - 432,435 um2
   * - static IR drop
     - 0.039%
     - 0.039%
   * - workload, idle, quarter-rate power (standard cells)
     - 10.108, 0.563 (5.6%), 3.472 mW (34.3%)
     - 10.155, 0.566 (5.6%), 3.488 mW (34.3%)
   * - flops behind clock gates
     - 2,964 of 2,978
     - 2,971 of 2,985, 103 spare flops apart
   * - timing views against flat timing, largest difference
     - 1.7 ps at nominal RC
     - 2.3 ps at each corner's RC, none optimistic
   * - slow view at nominal RC against flat timing at maximum RC
     -
     - rejected: 556 of 680 comparisons, up to +121.1 ps optimistic
   * - abstract
     - 27 items pass
     - 27 items pass, LEF equal to 1.0's

Release comparison, at sign-off's parasitics of each corner (``make eco-compare``)::

    slow  hold into u_wb0 write data             +0.148 -> +0.189 ns
    slow  setup into the butterfly results       +1.283 -> +1.154 ns
    slow  setup into the butterfly clip flags      none -> +0.819 ns
    slow  insertion delay of clk                    1.498-1.802 -> 1.507-1.811 ns   (+9.0 / +9.0 ps)
    fast  hold into u_wb0 write data             +0.028 -> +0.041 ns
    fast  setup into the butterfly results       +5.475 -> +5.426 ns
    fast  insertion delay of clk                    0.607-0.745 -> 0.611-0.748 ns   (+4.0 / +3.0 ps)
    release comparison: PASS, hold on the named path within 10 ps

The worst setup path of 1.1 runs from ``u_fft_engine.u_butterfly.fill_5`` through the result stage's
adder and the copied saturation compare into the new flop ``result_clipped[1]``. The hold path into
``u_wb0``'s write data gained 41 ps at slow and 13 ps at fast; the cause of the gain was not traced.
No timing repair was run and no buffer was
added to an existing path.

Liberty arcs against 1.0's views: all 346 arcs moved, most by the change from nominal to sign-off's
RC corners, up to +139.6 ps at slow (``scan_out[1]`` clock to output), +72.1 ps at typical and
-57.6 ps at fast (minimum period of ``clk``). Against views of the 1.0 layout at the same RC corners,
built by the same scripts in a scratch folder, the ECO alone moved 322 arcs at slow, at most 32.4 ps
(minimum period of ``clk``) and 16.8 ps on a port arc (``scan_out[1]``).

Not checked or left open: as in the README's list of open points.
