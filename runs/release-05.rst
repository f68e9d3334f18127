release-05: release run of 1.3 at commit 8d1b2cc
================================================

Release 1.3 lays release 1.2's function out anew for lower power, with ``VERSION`` at 0x00000103, and
drops into the chip in place of 1.2 (runs power-03 and place-03).

From a clean clone of 8d1b2cc with an empty build folder and the locked limits beside it,
``make signoff`` (run signoff-10, 25 minutes) synthesized the design, laid it out with the clock
arrival pass, wrote the views, ran the whole sign-off and the project's own checks::

    clock offsets: cfg_clk at the port registers 0.7653 ns against 0.7669 ns, -1.6 ps, offset +0.0000 ns
    clock offsets: clk at the port registers 1.7428 ns against 1.7502 ns, -7.4 ps, offset -0.0406 ns
    clock offsets: every mean within 8 ps
    SIGNOFF PASS rbw_filter: 31 passed; not applicable: frozen, levels, faults
    check: floorplan, keep-outs, pins, macros, scan and layers as planned
    checks: all passed
    make signoff exit 0 after 1522 s

The clean build needed one clock pass, and its routed DEF is byte for byte that of the working build
of run place-03. CI on the same commit (``.ci/run`` on a clean clone with ``CI=true`` and an empty
home): 11 passed, 0 failed, 13.5 minutes. Release bars (run release-05, 9.5 minutes)::

    SIGNOFF PASS rbw_filter: 31 passed; not applicable: frozen, levels, faults
            note: the kit's extra rules were not run: this is a release of over 10,000 cells

The extra rules passed in signoff-10.

``signoff/pending`` is empty. Releases 1.2, 1.0 and 1.1 were rebuilt in the same clone from their
release commits (run rebuild-01; 4, 1 and 3 minutes)::

    rebuild: release 1.2, make version at 7ce5c7c in build/rebuild/1.2/main, build/rebuild/1.2/make.log
    digest: PASS, all 37 entries equal releases/1.2.digests
    rebuild: release 1.0, make gds at 32697fa in build/rebuild/1.0/main, build/rebuild/1.0/make.log
    digest: PASS, all 37 entries equal releases/1.0.digests
    rebuild: release 1.1, make eco at 06c1e90 in build/rebuild/1.1/main, build/rebuild/1.1/make.log
    digest: PASS, all 37 entries equal releases/1.1.digests

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (release-04)
     - 1.3
   * - ``func`` setup slack, slow / typical / fast
     - +0.820 / +2.125 / +2.780 ns
     - +0.226 / +1.959 / +2.743 ns
   * - ``func`` hold slack, slow / typical / fast
     - +0.189 / +0.090 / +0.041 ns
     - +0.287 / +0.160 / +0.063 ns
   * - ``shift`` setup slack, slow / typical / fast
     - +14.216 / +16.716 / +17.951 ns
     - +15.037 / +17.110 / +18.213 ns
   * - ``shift`` hold slack, slow / fast
     - +0.189 / +0.041 ns
     - +0.287 / +0.063 ns
   * - workload, idle, quarter-rate power (standard cells)
     - 10.155, 0.566 (5.6%), 3.488 mW (34.3%)
     - 9.091, 0.365 (4.0%), 2.926 mW (32.2%)
   * - SRAM power estimates
     - 4.393, 0.001, 0.278 mW
     - 4.075, 0.001, 0.186 mW
   * - sign-off ``power_mw``
     - 8.78 mW
     - 7.885 mW
   * - block latency
     - 5,632 cycles
     - 5,632 cycles (goal: exactly 5,632)
   * - port traces against 1.2, RTL and routed netlist
     -
     - all twelve runs equal but for 229 (``regs``) and 1,057 (``kernel``) ``VERSION`` read cycles
   * - clock arrival at the port registers, slow / fast
     - ``clk`` 1.750 / 0.722 ns, ``cfg_clk`` 0.767 / 0.320 ns
     - ``clk`` 1.743 / 0.717 ns, ``cfg_clk`` 0.765 / 0.320 ns
   * - insertion delay of ``clk``, slow / fast
     - 1.507 to 1.811 / 0.611 to 0.748 ns
     - 1.487 to 1.792 / 0.622 to 0.739 ns
   * - clock slew at register pins, typical
     -
     - 125 ps (at most 150)
   * - cells placed, logic cells, cell area
     - 28,427, 20,234 synthesized
     - 28,137, 19,881, 423,104 um2
   * - flops behind clock gates
     - 2,971 of 2,985
     - 2,970 of 2,984, 94 spare flops apart
   * - static IR drop, VDD / VSS
     - 0.039%
     - 0.018% / 0.025%
   * - spare reach, register map
     - 136.1 um, 29 of 32 bits
     - 137.0 um, 32 of 32 bits (farthest 139.7 um)
   * - abstract against 1.2's
     - equal to 1.0's
     - pins, outline and obstructions equal; 507 antenna lines differ
   * - timing views against flat timing
     - 2.3 ps, none optimistic
     - 1.3 ps, at most 0.1 ps optimistic; nominal-RC view rejected (626 of 680 over)
   * - Liberty arcs against 1.2's views
     - 
     - all 346 moved, largest -3.67 ns (``cfg_clk`` minimum pulse width, slow), +594 ps (``clk`` minimum period, slow)
   * - coverage, mutants
     - 99.8% lines, 28 of 30
     - 99.8% lines, 99.7% branches, 28 of 30 and 20 of 20 in control
   * - DRC (main and extra rules), LVS, antennas, router
     - 0, 0, 0, 0
     - 0, 0, 0, 0

The setup slack given up at the slow corner, 0.594 ns, went to power recovery and the denser
placement; the worst path runs from ``u_fft_engine.u_sequencer.source_b`` into the butterfly's
partial products. The SRAM figures are estimates from the memories' typical model.

.. code-block:: text

    power: pass workload standard-cell power 9.091 mW, limit 9.140 mW
    power: pass idle standard-cell power 0.365 mW, limit 0.509 mW
    power: pass quarter standard-cell power 2.926 mW, limit 3.139 mW
    power: every run passed on the netlist and was measured over its whole traffic window
    lef: PASS, build/views/rbw_filter.lef equals release 1.2's abstract in every pin, the outline and the obstructions (1492 lines); 507 antenna lines differ
    clock arrival: PASS, every mean at the port registers within 25 ps of the reference
    traces: all 12 runs equal to the reference, bench passing in each
