r05: fixes from the first whole sign-off
========================================

The fixes listed in r04 (port nets kept after placement, a leaf of its own for each memory clock pin, ``scan_en``
held low in sign-off's functional mode, the crossing entry of the fabric reset, the two-row power vias, a comment of
its own on each exception) were made, and the flow was run again in its own build folder on the same RTL. Sign-off
was then run on the checks that had failed or that the changes touch:
``--only crossings,clocks,electrical,exceptions,slack,drc``.

==================  =============================  =============================
check               r04                            r05
==================  =============================  =============================
crossings           rst_fabric_n entry failed      pass (6 of 6)
electrical          ahb_hwdata[0] unbuffered       pass (19 of 19)
exceptions          1 of 11 without a reason       pass
clocks, port skew   59.2 ps (at most 50)           pass
clocks, slew at TT  139.6 ps, 95 pins over 60      77.3 ps, 28 pins over 60
drc                 M6.W.2 145, V1.S.3 86,         V1.S.3 74, V0.M1.AUX.3 1
                    V7.M7.EN.1 22, V0.M1.AUX.3 1
setup, hold         +24.0 ps, +10.8 ps             +25.7 ps, +11.7 ps
==================  =============================  =============================

.. code-block:: none

    PASS  crossings    6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  exceptions   3 of 3 items passed
    FAIL  clocks       slew/func/TT: 77.279 ps (at most 60), u_grid.bank_en[1]$_DFF_P_/CLK; 28 of 14696 pins over
    FAIL  drc          rule/V1.S.3: 74; rule/V0.M1.AUX.3: 1

The leaves that still fail the slew limit are those that carry a grid memory's clock pin: one 25 fF pin still slows a
leaf's edges past 60 ps. The next step gives each memory pin a buffer of its own on its leaf (r06).

The remaining DRC markers are V1 cut pairs closer than 30 nm corner to corner without an M2 end cap, spread over the
standard-cell area, and one V0 whose width differs from its M1's. The router's rules in the technology LEF do not hold
the first; a router setting or a post-route repair for it was not tried. IR drop, power and the rest were not run on
r05.
