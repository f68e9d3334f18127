drc-01: the kit's extra rules
=============================

Run signoff-03 checked the GDS with the kit's main DRC rules only. The same GDS (layout of commit
d624f7c) was then checked by sign-off's DRC alone with the extra rules on, from a copy of the
configuration that differed only in ``[decks] extra_rules``::

    PASS  drc          3 of 3 items passed, 1056 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

Every extra deck came back without a marker, so the configuration now keeps the extra rules on.
Density was not checked, and the block has no metal fill.
