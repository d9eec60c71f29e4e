r03: first route of the first RTL
=================================

The same RTL as r02 was taken through the clock tree, global and detailed routing on M1 to M7, fill and the GDS merge
(``make final``, about eight minutes on 8 threads), and part of the sign-off was run on it.

==========  ==========  =========
stage       setup WNS   hold WNS
==========  ==========  =========
3_place     +18.8 ps    -8.6 ps
4_cts       +27.9 ps    +9.9 ps
5_1_grt     +13.9 ps    +8.3 ps
5_route     +16.8 ps    +10.2 ps
6_final     +16.5 ps    +10.1 ps
==========  ==========  =========

Sign-off, on that database with extracted parasitics, gave:

.. code-block:: none

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  routing      6 of 6 items passed
    figures: die_area_um2=50729 core_area_um2=48751 cell_area_um2=17160 setup_slack_ns=0.038692 hold_slack_ns=0.012037

The run showed that the flow reaches a clean route at 1.0 GHz on this floorplan, with setup slack about 20 ps better
after extraction than the flow's own estimate. Its early sign-off failed the port-budget check because the sign-off
configuration did not yet state the budgets, drivers and loads that the specification leaves to the project
(fabric reset, scan ports, shift mode); those entries were added.
