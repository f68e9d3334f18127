release-04: release run of 1.2 at commit 7ce5c7c
================================================

Release 1.2 is the read-only ``VERSION`` register, taken into the routed database of release 1.1 as
a metal-only ECO on six spare cells (run eco-02).

From a clean clone of 7ce5c7c with an empty build folder and the locked limits beside it,
``make signoff`` (run signoff-09, 89 minutes) rebuilt 1.0 to its GDS and signed it off, rebuilt and
signed off 1.1 with its own checks, compared both rebuilt layouts with the committed digests, applied
the 1.2 ECO, built its views, signed it off and ran its own checks.
``signoff run signoff/rbw_filter_version.toml --release`` on that build is run release-04::

    SIGNOFF PASS rbw_filter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    check: floorplan, keep-outs, pins, macros, scan and layers as planned
    SIGNOFF PASS rbw_filter_saturation: 31 passed; not applicable: rebuilt, levels, faults
    eco checks: all passed
    digest: PASS, all 37 entries equal releases/1.0.digests
    digest: PASS, all 37 entries equal releases/1.1.digests
    SIGNOFF PASS rbw_filter_version: 31 passed; not applicable: rebuilt, levels, faults
    version checks: all passed
    make signoff exit 0 after 5321 s

Release bars (run release-04, 8.5 minutes)::

    SIGNOFF PASS rbw_filter_version: 31 passed; not applicable: rebuilt, levels, faults
            note: the kit's extra rules were not run: this is a release of over 10,000 cells

The extra rules passed in signoff-09 for 1.0, 1.1 and 1.2.

``signoff/pending`` is empty. The 1.2 DEF of this run is byte for byte the one of the working build
of run eco-02.

Two earlier release runs were stopped. The first, at a00d810, ran without the locked limits beside the
clone, so 1.0's ``lock`` check was not applicable, and it was stopped to take in the clock keep-out of
eco-02. The second, at 4e0836f, reached 1.2's sign-off before the patched sources and their synthesis
existed, because the metal-only ECO needs neither: 1.2's ``design``, ``bench``, ``equiv``, ``rtl`` and
the checks that depend on them failed, as did the project's reset check. Commit 7ce5c7c makes them
prerequisites; the layout was the same.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (release-03)
     - 1.2
   * - ``func`` setup slack, slow / typical / fast
     - +0.820 / +2.125 / +2.780 ns
     - +0.820 / +2.125 / +2.780 ns
   * - ``func`` hold slack, slow / typical / fast
     - +0.189 / +0.090 / +0.041 ns
     - +0.189 / +0.090 / +0.041 ns
   * - ``shift`` setup slack, slow / typical / fast
     - +14.425 / +16.716 / +17.951 ns
     - +14.216 / +16.716 / +17.951 ns
   * - ``shift`` hold slack, slow / fast
     - +0.189 / +0.041 ns
     - +0.189 / +0.041 ns
   * - held address through the new gates into the read data, slow / fast
     -
     - +3.468 / +6.704 ns (8.51 ns bound)
   * - ``frozen``: cells added, removed, moved, resized
     - 1,316, 14, 0, 0 (against 1.0)
     - 0, 0, 0, 0 (against 1.1)
   * - ``frozen``: nets rerouted
     - 648
     - 16 (goal at most 16)
   * - masks changed (per-layer XOR against 1.1)
     -
     - Metal1 (0.72 um2), Metal2 (120.06 um2), Metal3 (106.96 um2), Via1 (0.77 um2), Via2 (2.94 um2)
   * - die area
     - 2,459,049 um2
     - 2,459,049 um2
   * - static IR drop
     - 0.039%
     - 0.039%
   * - workload, idle, quarter-rate power (standard cells)
     - 10.155, 0.566 (5.6%), 3.488 mW (34.3%)
     - 10.155, 0.566 (5.6%), 3.488 mW (34.3%)
   * - SRAM power, workload, idle, quarter (estimate)
     - 4.393, 0.001, 0.278 mW
     - 4.393, 0.001, 0.278 mW
   * - spares
     - 1,236, farthest point 136.1 um
     - 6 used, 1,230 left, farthest point from an unused spare of each kind 136.1 um
   * - timing views against flat timing, largest difference
     - 2.3 ps, none optimistic
     - 2.3 ps, none optimistic
   * - Liberty arcs against 1.1
     -
     - none of 346 moved by 0.1 ps or more
   * - abstract
     - 27 items pass, LEF equal to 1.0's
     - 27 items pass, LEF equal to 1.0's
   * - clock insertion delays (hand-off file)
     - slow 1.507 to 1.811 ns, fast 0.611 to 0.748 ns
     - equal to 1.1's

Release comparison, at sign-off's parasitics of each corner (``make version-compare``)::

    slow  hold into u_wb0 write data         +0.189 -> +0.189 ns
    slow  held address into the read data    +2.935 -> +2.726 ns   bus_address[2] -> bus_read_data[0]
    slow  through the VERSION gates                    +3.468 ns   bus_address[5] -> bus_read_data[8]
    slow  clock arrival at 2994 timed sinks: largest move 0.29 ps, 0 over 0.5 ps
    fast  hold into u_wb0 write data         +0.041 -> +0.041 ns
    fast  through the VERSION gates                    +6.704 ns
    fast  clock arrival at 2994 timed sinks: largest move 0.09 ps, 0 over 0.5 ps
    release comparison: PASS, hold on the named path within 10 ps, every clock arrival within 0.5 ps

Own checks on 1.2 (``make version-checks``): scan shift through all eight chains (2,985 flops), the
four-state reset check with six used spares as logic and its rejection of the netlist without the
list, gated share 99.5%, nothing on TopMetal2, the three power figures, the views against flat timing
and the rejection of a slow view at nominal RC, the abstract, the LEF, the Liberty comparison, the
release comparison, equivalence of the routed netlist with the patched RTL (exit 0), the spare reach,
the mask list and its rejection of a GDS with one cell moved (Activ, GatPoly, Cont, pSD), the digest
check's rejection of such a 1.1 GDS, and 41 of 44 hand mutants caught with the three survivors listed.

Not checked: the chip's fill over the changed metals, density, and crosstalk.
