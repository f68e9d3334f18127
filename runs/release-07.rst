release-07: release run of 1.4c at commit 297de7e
=================================================

Release 1.4c lays release 1.4's RTL out anew in the compact L frozen in run place-04, closed at
8.000 ns and met at 8.51 ns (run timing-03), within 1.4's power limits at both grades (run power-05),
with the ``s_axis`` registers' clock arrival held to 1.4's.

From a clean clone of 297de7e with an empty build folder and the locked limits beside it,
``make signoff`` (run signoff-14, 31 minutes) synthesized the design, laid it out with the clock
arrival pass, wrote the views, ran the whole sign-off and the project's own checks::

    clock offsets: cfg_clk at the reg registers 0.7734 ns against 0.7683 ns, +5.1 ps, offset +0.0000 ns
    clock offsets: clk at the s_axis registers 1.7436 ns against 1.7376 ns, +6.0 ps, offset +0.0000 ns
    clock offsets: every mean within 8 ps
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rbw_filter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    check: floorplan, keep-outs, pins, macros, scan and layers as planned
    checks: all passed
    make signoff exit 0 after 1843 s

The clean build needed one clock pass, and its routed DEF is byte for byte that of the working build
of runs timing-03, power-05 and signoff-13, so every figure of those runs is the release's. The record
check compared the run's figures with those that signoff-13 committed to ``runs/signoff.csv``. The
project's checks passed at both grades::

    spare budget: PASS, the register map's slack allows the reach of 140 um
    power: pass workload standard-cell power 9.196 mW, limit 9.364 mW
    power: pass workload macro power 4.055 mW, limit 4.075 mW
    traces: all 12 runs equal to the reference, bench passing in each
    traces: all 12 runs equal to the reference, bench passing in each
    view timing against flat: PASS, 1360 comparisons within 10 ps and the view at most 5 ps more optimistic
    pin plan: PASS, 16 items in build/views/rbw_filter.lef
    clock arrival: PASS, the s_axis registers' mean within 25 ps and their earliest and latest within 50 ps of the reference, 2 comparisons at slow and fast

The log's other FAIL lines are those of the checks' own bad inputs, each rejected as it must be: the
slow view at nominal RC, an abstract with ``clk`` moved by 0.2 um and one with ``clk`` and ``cfg_clk``
swapped, the reference arrivals with the ``s_axis`` registers 30 ps later and with the latest 60 ps
later, and a wrongly listed trace miss. Sign-off's DRC ran the kit's TopMetal2 rules (TM2.a, TM2.b and
TM2.bR among them) with no marker, and the project's own check finds nothing drawn on TopMetal2 or
TopVia2 in the DEF and the GDS.

CI on the same commit (``.ci/run`` on a clean clone with ``CI=true`` and an empty home): 16 passed,
0 failed, 14.8 minutes. Release bars (``signoff run signoff/rbw_filter.toml --release`` on the build of signoff-14,
8.7 minutes)::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rbw_filter: 30 passed; not applicable: frozen, rebuilt, levels, faults
            note: the kit's extra rules were not run: this is a release of over 10,000 cells

The extra rules ran in signoff-14 with the full deck. ``signoff/pending`` is empty.

Digests and rebuilds
--------------------

``make release-digests RELEASE=1.4c`` extracted 297de7e into ``build/rebuild/1.4c``, built ``make gds
views`` there and wrote ``releases/1.4c.digests`` (34 layers, 37 entries). The release run's build
and the working build of signoff-13 are equal to them on all 37 entries (``make compare-release
RELEASE=1.4c RELEASE_BUILD=...``).

Release 1.4 was rebuilt from c5df7e0 by ``make rebuild-release RELEASE=1.4`` before this release's
references were taken from it::

    rebuild: release 1.4, make gds views at c5df7e0 in build/rebuild/1.4/main, build/rebuild/1.4/make.log
    digest: PASS, all 37 entries equal releases/1.4.digests

Its abstract, views, clock arrival by interface and insertion delay are ``releases/1.4``.

Not run
-------

Releases 1.0 to 1.3 were not rebuilt for this release; run rebuild-03 rebuilt them at 1.4.
