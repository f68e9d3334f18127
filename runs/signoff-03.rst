signoff-03: the frozen RTL
==========================

``make signoff`` rebuilt the block from synthesis at commit d624f7c, the RTL freeze, and ran the
whole sign-off and the project's own checks. The layout is the same as route-04's, cell for cell,
and every recorded figure matched. The sign-off's verdict, with its notes left out::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    6 of 6 items passed, 17 s
    PASS  bench        15 of 15 items passed, 43 s
    PASS  crossings    7 of 7 items passed, 58 s
    PASS  antenna      1 of 1 items passed, 59 s
    PASS  placement    3 of 3 items passed, 61 s
    PASS  grid         7 of 7 items passed, 74 s
    PASS  coverage     3 of 3 items passed, 81 s
    PASS  equiv        6 of 6 items passed, 92 s
    PASS  parasitics   3 of 3 items passed, 138 s
    PASS  electrical   19 of 19 items passed, 139 s
    PASS  corners      12 of 12 items passed, 139 s
    PASS  slack        39 of 39 items passed, 140 s
    PASS  clocks       16 of 16 items passed, 220 s
    PASS  constrained  19 of 19 items passed, 220 s
    PASS  exceptions   3 of 3 items passed, 220 s
    PASS  sdc          21 of 21 items passed, 221 s
    PASS  power        4 of 4 items passed, 258 s
    PASS  gatesim      22 of 22 items passed, 262 s
    PASS  macros       15 of 15 items passed, 297 s
    PASS  routing      6 of 6 items passed, 379 s
    PASS  ir           2 of 2 items passed, 382 s
    PASS  lvs          12 of 12 items passed, 540 s
    PASS  drc          3 of 3 items passed, 553 s
    PASS  mutants      2 of 2 items passed, 559 s
    PASS  rtl          7 of 7 items passed, 584 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rbw_filter: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks, from the same run::

    checks: all passed
    clock gating: 2964 of 2978 flops behind clock gates, 99.5% (limit 90%)
    power: idle/workload 4.1% of standard-cell power, within the limit of 15%
    power: quarter/workload 33.3% of standard-cell power, within the limit of 40%
    reset: control outputs known for 600 clk cycles after both resets, read data after a read
    scan shift: every chain passed
    topmetal2: nothing drawn on TopMetal2 or TopVia2

DRC ran with the kit's main rules. Its extra rules were left out (`[decks] extra_rules = false`), and
the block has no metal fill.
