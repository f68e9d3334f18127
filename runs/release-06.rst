release-06: release run of 1.4 at commit c5df7e0
================================================

Release 1.4 closes release 1.3's function at 125 MHz, with ``VERSION`` at 0x00000104, in one layout
that serves both speed grades and drops into the chip in place of 1.3 (runs timing-02 and power-04).

From a clean clone of c5df7e0 with an empty build folder and the locked limits beside it,
``make signoff`` (run signoff-12, 34 minutes) synthesized the design, laid it out with the clock
arrival pass, wrote the views, ran the whole sign-off and the project's own checks::

    clock offsets: cfg_clk at the port registers 0.7683 ns against 0.7653 ns, +3.0 ps, offset +0.0000 ns
    clock offsets: clk at the port registers 1.7422 ns against 1.7428 ns, -0.6 ps, offset -0.0127 ns
    clock offsets: every mean within 8 ps
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rbw_filter: 31 passed; not applicable: frozen, levels, faults
    check: floorplan, keep-outs, pins, macros, scan and layers as planned
    checks: all passed
    make signoff exit 0 after 2054 s

The clean build needed one clock pass, and its routed DEF is byte for byte that of the working build
of runs timing-02 and signoff-11, so every figure of those runs is the release's. The record check
compared the run's figures with those that signoff-11 committed to ``runs/signoff.csv``. The
project's checks passed at both grades::

    power: pass workload standard-cell power 9.112 mW, limit 9.364 mW
    power: pass quarter macro power 0.181 mW, limit 0.186 mW
    traces: all 12 runs equal to the reference, bench passing in each
    traces: all 12 runs equal to the reference, bench passing in each
    view timing against flat: PASS, 1360 comparisons within 10 ps and the view at most 5 ps more optimistic
    lef: PASS, build/views/rbw_filter.lef equals release 1.2's abstract in every pin, the outline and the obstructions (1492 lines); 710 antenna lines differ
    clock arrival: PASS, every mean at the port registers within 25 ps of the reference

CI on the same commit (``.ci/run`` on a clean clone with ``CI=true`` and an empty home): 14 passed,
0 failed, 14.3 minutes. Release bars (run release-06, 10.4 minutes)::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rbw_filter: 31 passed; not applicable: frozen, levels, faults
            note: the kit's extra rules were not run: this is a release of over 10,000 cells

The extra rules passed in signoff-12. Nothing is pending: the configuration has no pending list, and
the locked one holds only its ``*`` row. The 117.5 MHz set passed all twelve runs in sign-off's gate runs at 8.51 ns on the
same layout (``make signoff-function-117``: bench, coverage, mutants and gatesim, 24 of 24 items).

Digests and rebuilds (run rebuild-03): ``make release-digests RELEASE=1.4`` built c5df7e0 again in a
clean extract and wrote ``releases/1.4.digests``, and the release run's build equals them. Release 1.3
was rebuilt from its commit::

    digest: PASS, all 37 entries equal releases/1.4.digests
    rebuild: release 1.3, make gds views at 8d1b2cc in build/rebuild/1.3/main, build/rebuild/1.3/make.log
    digest: PASS, all 37 entries equal releases/1.3.digests

Releases 1.2, 1.0 and 1.1 were rebuilt from their release commits in the same checkout, each equal to
its digests on all 37 entries.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 (release-05)
     - 1.4
   * - ``func`` setup slack at 8.000 ns, slow / typical / fast
     - -0.285 / not run / +2.233 ns (timing-01)
     - +0.323 / +1.731 / +2.366 ns
   * - ``func`` setup slack at 8.51 ns, slow / fast
     - +0.226 / +2.743 ns
     - +0.832 / +2.876 ns (timing-02)
   * - ``func`` hold slack, slow / typical / fast
     - +0.287 / +0.160 / +0.063 ns
     - +0.294 / +0.160 / +0.063 ns
   * - ``shift`` setup slack, slow / typical / fast
     - +15.037 / +17.110 / +18.213 ns
     - +14.703 / +16.916 / +18.068 ns
   * - standard-cell power at 117.5 MHz, workload, idle, quarter rate
     - 9.091, 0.365 (4.0%), 2.926 mW (32.2%)
     - 9.112, 0.350 (3.8%), 2.918 mW (32.0%)
   * - SRAM power estimates at 117.5 MHz
     - 4.075, 0.001, 0.186 mW
     - 4.055, 0.001, 0.181 mW
   * - standard-cell power at 125 MHz, and SRAM estimates
     - not run
     - 9.711, 0.369 (3.8%), 3.108 mW (32.0%); 4.340, 0.001, 0.193 mW
   * - sign-off ``power_mw``
     - 7.885 mW (117.5 MHz set)
     - 8.159 mW (125 MHz set; goal at most 8.64)
   * - block latency
     - 5,632 cycles
     - 5,632 cycles (goal: exactly 5,632)
   * - port traces against 1.3's function, RTL and routed netlist
     -
     - all 24 runs of both sets equal
   * - clock arrival at the port registers, slow / fast
     - ``clk`` 1.743 / 0.717 ns, ``cfg_clk`` 0.765 / 0.320 ns
     - ``clk`` 1.742 / 0.727 ns, ``cfg_clk`` 0.768 / 0.333 ns
   * - insertion delay of ``clk``, slow / fast
     - 1.487 to 1.792 / 0.622 to 0.739 ns
     - 1.451 to 1.807 / 0.610 to 0.754 ns
   * - clock slew at register pins, typical
     - 125 ps (at most 150)
     - 106 ps
   * - cells placed, logic cells, cell area
     - 28,137, 19,881, 423,104 um2
     - 28,237, 20,029, 424,767 um2
   * - static IR drop
     - 0.025%
     - 0.021% (125 MHz workload)
   * - spare clusters, cells, farthest row point
     - 94, 1,128, 137.0 um
     - 85, 1,020, 137.0 um

Not run
-------

The kit's extra rules ran in signoff-12, not in the release bars, which leave them out at this size.
