r07: a buffer for each memory clock pin
=======================================

In r05 the register clock pins that still broke the 60 ps slew limit at the typical corner sat on the leaves that
carry a grid memory's 25 fF clock pin. The clock stage now hangs each memory clock pin behind a buffer of its own
(BUFx4 SLVT) on its chosen leaf. The run was made with r06's denser M8 and M9 mesh still in the grid script, which was
taken out afterwards; the committed flow is r05's grid with these buffers. Sign-off ran
``--only clocks,slack,electrical,drc,routing,power,ir``.

=================  =============================  =============================
figure             r05                            r07
=================  =============================  =============================
flow setup, hold   +17.5 ps, +12.6 ps             +22.0 ps, +12.4 ps
placed cells       86,770                         88,274
clocks, slew TT    77.3 ps, 28 pins over 60       pass: 32.0 ps worst
drc                V1.S.3 74, V0.M1.AUX.3 1       V1.S.3 84, V0.M1.AUX.3 2
ir                 not run                        6.02% (VDD), 6.72% (VSS)
=================  =============================  =============================

.. code-block:: none

    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    FAIL  drc          rule/V0.M1.AUX.3: 2; rule/V1.S.3: 84
    FAIL  ir           drop/VDD: 6.0221 % (at most 3), 42.2 mV at u_prof.u_pair0_odd.u_macro (257.18, 19.104)
                       drop/VSS: 6.7184 % (at most 3), 47 mV at u_prof.u_pair0_odd.u_macro (257.18, 18.72)

Sign-off's setup slack was +26.6 ps and hold +12.2 ps, clock skew 42 ps, port skew 15.6 ps and insertion delay
249 ps. The clock fix holds with either grid, since the mesh above M7 does not touch the tree.

The own checks of the routed database passed on r07 (``make check-routed``): combiner fanout 15 at most, SLVT 10.4%
of 88,274 cells, and a shift through all 40 chains of the routed netlist.

The ECO stage (``make eco``) was tried on r07's database: with a hold repair at a 20 ps margin as its edit it
inserted 3,342 buffers and routed with no marker, hold slack +20.2 ps and setup unchanged; the trial database was not
kept. A first version that legalized every cell after the edit left 9,212 router markers, so unchanged cells are now
locked during legalization.
