figures-01: the head built clean, equal to release 1.4c, and its figures for the documents
===========================================================================================

After 297de7e the head changes no RTL, constraint, testbench, case or layout setting. The study
switches of the arrangements left the flow (``ARRANGEMENT`` with arrangement A's branch in the macro
and pin stages, ``OUTLINE_LEGS`` and ``SPARES_OFF``), ``make congestion-map`` and ``make
stage-picture`` wait on the global route's database in place of its DEF, and the Floorplan and the
Integration notes were written again around the 1.4c layout. Their figures that no earlier run gave
come from the new report ``make layout-figures`` (``scripts/layout_figures.tcl``).

Build and sign-off
------------------

From a clean clone of commit 92698d2 with an empty build folder and the locked limits beside it,
``make signoff`` built the layout in one clock pass, wrote the views, ran the whole sign-off and the
project's own checks in 28 minutes::

    clock offsets: clk at the s_axis registers 1.7436 ns against 1.7376 ns, +6.0 ps, offset +0.0000 ns
    clock offsets: every mean within 8 ps
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rbw_filter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    check: floorplan, keep-outs, pins, macros, scan and layers as planned
    checks: all passed
    make signoff exit 0 after 1677 s

``make compare-release RELEASE=1.4c RELEASE_BUILD=...`` on that build::

    digest: PASS, all 37 entries equal releases/1.4c.digests

Its routed DEF is byte for byte that of the release run signoff-14, and so are its views but for the
date line of the three SPEF files. The record check found every recorded figure of signoff-13 again,
so every figure of runs signoff-13, signoff-14, timing-03 and power-05 holds for the head. A first
clean build of 600c148, the commit that removed the switches, gave the same digests and views.

Figures
-------

``make layout-figures`` on the same build counts the cells by role from their names at stages
``8_detail_place``, ``9_clock_tree``, ``10_global_route`` and the final layout, walks each clock tree
from its port through buffers, inverters and gates, times its sinks one corner a session at sign-off's
RC corners without derates, and takes the overflow and demand of the global routes from the stage's
log. Its output equals that of the first clean build. Excerpts::

    clock clk: 2904 sinks (2895 flops, 9 SRAM clock pins), 969 buffers and inverters, 111 gates, levels 7 to 12
    clock clk at slow: arrival at the sinks 1.453 to 1.791 ns, mean 1.696 ns
    clock cfg_clk: 89 sinks (89 flops, 0 SRAM clock pins), 31 buffers and inverters, 3 gates, levels 5 to 6
    clock clk at fast: arrival at the sinks 0.604 to 0.737 ns, mean 0.700 ns
    9_clock_tree: cells hold buffers: 227
    10_global_route: cells hold buffers: 710
    final: decap sg13g2_decap_8: 14818
    final: decap sg13g2_decap_4: 4131
    final: decap capacitance: 600.0 pF
    first routes, global routing: 1 gcell edges one track over the reserve, left to detailed routing
    after repair, global routing: 1 gcell edges one track over the reserve, left to detailed routing
    demand: Metal3          138659         47602           34.33%             1 /  0 /  1
    edge over the reserve after repair: bbox = (1216.8000, 403.2000) - (1224.0000, 410.4000) on Layer -

The sinks' extremes equal the insertion delay of ``clock_insertion.txt`` and the slow mean equals
sign-off's ``clock_arrival_clk_func_slow_1p08V_125C_ns`` (1.6964 ns), and 2,895 plus 89 flops are the
2,984 of the design. Roles are read from the names that the stages give (``hold``, ``rebuffer``,
``clkbuf_`` and so on), so a cell that a later flow names otherwise counts as other logic.

Documents
---------

``make check-doc-refs`` found 4 references that did not exist at the head once the documents had been
written again: the two judging targets above, a target of release 1.4's commit in the design review and
one there that needs release 1.3's rebuild first. After the fixes::

    doc refs (head): PASS, 426 references in 7 documents, 368 passed, 0 failed, 58 left to the release commits (make check-doc-refs-history), 1255 literals not references
    doc refs: rejected a made-up target, path and build result and a make command that does not parse, see build/checks/doc_refs/bad.log

``make check-doc-refs-history`` on the same clone failed only on the link to this record, which the
commit had not yet added, and passes with it.

CI on 92698d2 (``.ci/run`` on a clean clone with ``CI=true`` and an empty home): 18 passed, 0 failed,
13.4 minutes, while the sign-off above ran beside it.

Not run
-------

The release bars (``--release``) were not run again, since the layout and the sign-off configuration
are 1.4c's. No earlier release was rebuilt.
