release-02: release run of commit 32697fa
=========================================

Commit 32697fa adds two things to the commit of release-01: the model comparison now builds with
every cell model of the testbench, which the continuous-integration run of 7f32f7e had failed on,
and the documents and run records of release-01. Neither changes the RTL, constraints, flow or
checks, so the runs were repeated only to have the release on a commit whose CI passes.

From a clean clone of 32697fa with an empty build folder, ``make signoff`` (run signoff-07) took
20 minutes and ``signoff run signoff/rbw_filter.toml --release`` (run release-02) 9.5 minutes::

    SIGNOFF PASS rbw_filter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    check: floorplan, keep-outs, pins, macros, scan and layers as planned
    checks: all passed

    SIGNOFF PASS rbw_filter: 30 passed; not applicable: frozen, rebuilt, levels, faults
            note: the kit's extra rules were not run: this is a release of over 10,000 cells

Every figure of the release report equals that of release-01 but the simulator's run time, and the
project's power figures are the same to the last digit, so the tables of release-01 stand for this
run. ``signoff/pending`` is empty. The CI script on a clean clone of the same commit, with an empty
home folder, gave ``ci: 9 passed, 0 failed`` in 10.5 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``func`` setup slack, slow / fast
     - +0.856 / +2.781 ns
   * - ``func`` hold slack, slow / fast
     - +0.148 / +0.027 ns
   * - ``shift`` setup slack, slow / fast
     - +14.715 / +18.052 ns
   * - ``shift`` hold slack, slow / fast
     - +0.148 / +0.027 ns
   * - die area
     - 2,459,049 um2 (goal at most 2,490,000)
   * - utilization at the start of placement
     - 52.7%
   * - workload, idle, quarter-rate power (standard cells)
     - 10.108, 0.563 (5.6%), 3.472 mW (34.3%)
   * - timing views against flat timing, largest difference
     - 1.7 ps, none optimistic
   * - abstract against layout
     - 27 items, all pass

Not checked or left open: as in release-01.
