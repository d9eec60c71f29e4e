r09: M2 rails and signals from M2 (the two extra DRC classes)
=============================================================

Sign-off DRC had marked two rule classes that stock blocks do not break since r04: V1.S.3 (84 markers in r07,
65 in r08) and V0.M1.AUX.3 (2 and 1). The router's own checker found nothing in any run, because the technology
LEF holds neither rule.

V1.S.3 is the deck's ``v1.edges.not_interacting(m2ovlp5v1).space(30.nm, euclidian)``: two V1 cuts must be 30 nm
apart corner to corner when neither has M2 running on more than 5 nm past it. The core grid joined its M1 rails to
the M5 straps with three-cut V1 arrays (cuts at -36, 0 and +36 nm) under an M2 landing from -50 to +50 nm, so the
outer cuts had exactly 5 nm of M2 beyond them, which the deck does not count as an end cap. A via on the first M2
track, 45 nm from the rail, then sat 28.5 nm corner to corner from the rail cut. Every sampled marker lies at
x = 3.51 + k * 2.7 um, plus or minus 45 nm, against one cut of a rail stack. A run of the deck's two rules alone on
the whole r07 die found 262 such pairs, 139 against the router's pin vias and 123 against the scan flops' own V1.

.. code-block:: none

    r07 (157.455, 148.19): VDD rail stack at (157.410, 148.230), right cut 157.437-157.455, against the
                           VIA12 of net11093 at (157.473, 148.185), whose M2 starts 5 nm before the cut
    r07 (73.755, 126.86):  VSS rail stack at (73.710, 126.900), against the V1 of an SDFHx1's SE pin

V0.M1.AUX.3 wants the M1 around a V0 no wider than the V0 on two opposite sides. All five on the whole r07 die are
the router stepping between two M2 tracks 36 nm apart through an M1 wire that crosses a cell pin's V0 tab. Only a
design that routes signals on M1 can do that.

The fix follows the platform's own grid: M2 followpin rails over the M1 rails, cut together along their length (so
every rail cut has M2 beyond it), and signal routing from M2 to M7. A copy of the technology LEF with a 30 nm V1
spacing was not used, since it would also forbid diagonal pin vias that the deck allows and cannot move the scan
flops' own V1 cuts.

Trials, DRC from ``signoff run --only drc`` (the deck samples the same 92 of the die's 459 windows each time):

====================================================  ===========  ============  ==================  =========
trial                                                 V1.S.3       V0.M1.AUX.3   flow setup / hold   DRC run
====================================================  ===========  ============  ==================  =========
r07 as routed                                         84           2             +22.0 / +12.4 ps    --
r07 routed, M2 rails added, router repairs            0            2             not reported        21 min
r07 from global route, M2 rails, routing on M2-M7     0            0             +14.6 / +12.3 ps    23 min
r07 from global route, committed flow (noise check)   --           --            +22.0 / +12.4 ps    --
r08's netlist, whole flow with the change             0            0             +14.8 / +11.5 ps    28 min
====================================================  ===========  ============  ==================  =========

.. code-block:: none

    PASS  drc          3 of 3 items passed, 1674 s
            note: the deck ran on 92 of the die's 459 windows; --seed draws others
            note: 32888 markers lie in 14 rules that stock blocks break too, and are not judged

Every trial ended with no router violation. The rails take one of the seven M2 tracks of each row, which cost 4 to
7 ps of the flow's setup slack; the noise check shows that the loss is the change's. Wire moved up from M1 and M2
(M2 108.7 to 92.3 mm), and the stock classes M4.S.5 and M5.S.5 rose while V1.S.4, M1.S.4-5 and M1.S.6 fell to
zero. The DRC run grew from 21 to 28 minutes with 3.2 million rail cuts. Slack, routing, grid, IR and LVS were not
run on these trials; the whole sign-off run r10 covers them.
