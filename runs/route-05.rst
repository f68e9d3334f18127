route-05: decoupling cells and the notch pins
=============================================

Two changes to the routing stages, on the RTL of commit f04745b (the equivalence and reset-bypass
changes) with routability-driven placement.

Router markers at the notch
---------------------------

Every earlier detailed route ended with 34 markers, one at each input stream pin, which the flow
set aside by a filter on their position::

    violation type: Short
        srcs: net:s_axis_tvalid obstruction:
        bbox = (1011.7400, 619.9190) - (1011.9400, 619.9210) on Layer Metal2
    [WARNING DRT-9950] 34 violations lie between ports or fixed metal and a notch of the die, which
    counts as an obstruction (first: s_axis_tdata[0]). No wire mends them.

The router counts the die's notch as an obstruction, so a pin that ends on the notch edge touches it.
The project's own routing blockages over the notch stand 0.5 um off the edge and were not the cause.
Pins that ended 5 nm below the edge still gave the same 34 markers (spacing), and pins that end one
Metal2 spacing (0.21 um) below it gave none. The pins now stand that far inside, the abstract leaves
the gap open on Metal2, and the filter is gone: any marker stops the flow. The placement check now
expects notch pins one spacing of their layer inside the edge; with the pins on the edge it reported
34 violations.

Decoupling cells
----------------

Earlier runs placed filler only, because decap cells placed with the filler had broken M1.b beside
some neighbours. The decap cells are now inserted before detailed routing, guided by the grid's
static drop, then the filler and the global connections follow::

    analyze_power_grid -net VDD -source_type STRAPS
    insert_decap -target_cap 600 -cells {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179} -net VDD
    [INFO DPL-0056] Placed 17915 decap cells. Total capacitance: 0.000600

The capacitances are the kit's SPICE models at the typical corner and 1.2 V (scripts/decap.sp, an ac
run at 1 MHz): 35.5 fF for ``sg13g2_decap_8`` and 17.9 fF for ``sg13g2_decap_4``, within 3% at the
slow and fast model corners. The target is about ten times the capacitance that the workload switches
each cycle (10.2 mW at 1.2 V and 117.5 MHz is about 60 pF).

The decks were run on this layout by sign-off's layout checks alone (main and extra DRC rules)::

    PASS  placement    3 of 3 items passed, 13 s
    PASS  routing      6 of 6 items passed, 254 s
    PASS  lvs          12 of 12 items passed, 428 s
    PASS  drc          3 of 3 items passed, 1023 s
            note: density was not checked

No rule breaks, so the decap stays.

.. list-table::
   :header-rows: 1

   * - figure
     - route-04 (d624f7c)
     - route-05
   * - router markers (set aside / stopping)
     - 34 / 0
     - 0 / 0
   * - decap cells
     - 0
     - 15,870 ``sg13g2_decap_8``, 2,045 ``sg13g2_decap_4``
   * - decap between VDD and VSS
     - 0
     - 600 pF
   * - setup slack, slow, own extraction
     - +0.931 ns (sign-off)
     - +1.007 ns
   * - hold slack, fast, own extraction
     - +0.068 ns (sign-off)
     - +0.074 ns
   * - DRC (main and extra), LVS, router check
     - 0, 0, 0
     - 0, 0, 0

The slack of route-05 is the flow's own timing on its extraction; sign-off's figures for the final
layout are in the closing run. Density was not checked.
