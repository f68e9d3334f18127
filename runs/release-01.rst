release-01: closing run and release bars
========================================

Both runs start from a clean clone of commit 7f32f7e, with an empty build folder. ``make signoff``
rebuilt the block from synthesis through routing, the GDS and the views, ran the whole sign-off
with the kit's main and extra DRC rules (run signoff-06 in the table), and then the placement check
and every own check. It took 20 minutes. ``signoff run signoff/rbw_filter.toml --release`` then
judged the same build by the release bars (run release-01), in 8.5 minutes::

    SIGNOFF PASS rbw_filter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    check: floorplan, keep-outs, pins, macros, scan and layers as planned
    checks: all passed

    SIGNOFF PASS rbw_filter: 30 passed; not applicable: frozen, rebuilt, levels, faults
            note: the kit's extra rules were not run: this is a release of over 10,000 cells

``signoff/pending`` is empty. The record check found all 18 figures within 2% of
``runs/signoff.csv`` in both runs, which the recording run signoff-05 on the same layout wrote.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - ``func`` setup slack
     - +0.856 ns
     - +2.127 ns
     - +2.781 ns
   * - ``func`` hold slack
     - +0.148 ns
     - +0.065 ns
     - +0.027 ns
   * - ``shift`` setup slack
     - +14.715 ns
     -
     - +18.052 ns
   * - ``shift`` hold slack
     - +0.148 ns
     -
     - +0.027 ns

The worst hold path at the fast corner runs from a butterfly result flop into ``u_wb0``'s write data.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die area (goal at most 2,490,000 um2)
     - 2,459,049 um2
   * - utilization of the L core at the start of placement
     - 52.7%
   * - cells after synthesis, placed (without decap and filler)
     - 20,234, 27,125
   * - cell area after the tree and repairs
     - 416,002 um2
   * - static IR drop
     - 0.039% (0.46 mV)
   * - DRC, LVS, antenna, router markers
     - 0, 0, 0, 0
   * - clock skew, port skew, clock slew (typical)
     - 0.192 ns, 0.126 ns, 62 ps
   * - mutants, control mutants, lines, branches
     - 28 of 30, 20 of 20, 99.8%, 99.7%
   * - sign-off ``power_mw`` (typical, whole workload run, SRAMs included)
     - 8.74 mW

The project's power figures, from ``make checks`` in the same run, on the routed netlist at the
typical corner over each run's traffic window::

    run        bench   window us   annotated pins  cells mW  sequential  combinational   clock  macros mW
    workload   pass        224.7   89637/89637       10.108       4.119          3.815   2.174      4.393
    idle       pass        170.2   89637/89637        0.563       0.108          0.003   0.453      0.001
    quarter    pass        462.4   89637/89637        3.472       1.393          1.123   0.956      0.278

Idle is 5.6% of the workload (limit 15%) and quarter rate 34.3% (limit 40%). The view checks::

    view timing against flat: PASS, 1360 comparisons within 10 ps and the view at most 5 ps more optimistic
    abstract against layout: PASS, 27 items (rbw_filter)

The largest difference between a timing view and flat timing is 1.7 ps (slow corner, output setup),
and no view is more optimistic than flat timing.

Not checked or left open: density and fill; the SRAMs inside their boundary; the extra DRC rules in
the release bars (they passed in the closing run); 393 of 10,411 compare points of sign-off's RTL
check rest on 20,000 random cycles rather than a proof. The continuous-integration run of this
commit failed one step, ``model-rtl``, whose Verilator build did not list the new multiplexer
model; the fix touches only that script, and the release was repeated on the fixed commit
(release-02).
