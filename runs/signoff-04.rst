signoff-04: the whole sign-off with the extra DRC rules
=======================================================

``make signoff`` at commit f04c6bb, whose configuration keeps the kit's extra DRC rules on, rebuilt the
block from synthesis and ran the whole sign-off and the project's own checks in 25 minutes. The layout
is that of signoff-03, and every recorded figure matched. The verdict, with the notes left out::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    6 of 6 items passed, 21 s
    PASS  placement    3 of 3 items passed, 56 s
    PASS  antenna      1 of 1 items passed, 87 s
    PASS  bench        15 of 15 items passed, 103 s
    PASS  equiv        6 of 6 items passed, 113 s
    PASS  grid         7 of 7 items passed, 122 s
    PASS  crossings    7 of 7 items passed, 127 s
    PASS  coverage     3 of 3 items passed, 132 s
    PASS  parasitics   3 of 3 items passed, 155 s
    PASS  electrical   19 of 19 items passed, 156 s
    PASS  corners      12 of 12 items passed, 157 s
    PASS  slack        39 of 39 items passed, 159 s
    PASS  clocks       16 of 16 items passed, 237 s
    PASS  constrained  19 of 19 items passed, 237 s
    PASS  exceptions   3 of 3 items passed, 237 s
    PASS  sdc          21 of 21 items passed, 238 s
    PASS  gatesim      22 of 22 items passed, 291 s
    PASS  power        4 of 4 items passed, 346 s
    PASS  macros       15 of 15 items passed, 376 s
    PASS  routing      6 of 6 items passed, 382 s
    PASS  ir           2 of 2 items passed, 415 s
    PASS  mutants      2 of 2 items passed, 535 s
    PASS  lvs          12 of 12 items passed, 565 s
    PASS  rtl          7 of 7 items passed, 576 s
    PASS  drc          3 of 3 items passed, 1283 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rbw_filter: 30 passed; not applicable: frozen, rebuilt, levels, faults

The DRC took 21 minutes of the run. It did not look inside the kit's SRAM macros, and density was
not checked; the block has no metal fill. All of the project's own checks passed, with the same
figures as in signoff-03.
