r24: release 1.4 candidate, functional ECO 1 signed off on both grades
======================================================================

Release 1.4 is to be commit 2f371b3, which adds the levels ``sedge_rad_eco1`` (functional ECO 1 on release 1.2) and
``sedge_rad_1g1_eco1`` (on release 1.3). It was built in two clean clones with the locked files beside them, one for
each grade.

Runs
----

* ``make signoff SIGNOFF_BASE=skip SIGNOFF_FLAGS=--record`` (and the same with ``GRADE=1g1``): each grade rebuilt from
  synthesis in about 20 minutes, and ``make base-check`` found its routed DEF, synthesized netlist and eleven stage
  stamps equal to its release's (``base-check: PASS build/sedge_rad equals its release in 13 files``, and the same for
  ``build/sedge_rad_1g1``). The grades' own sign-off runs were therefore not repeated: release 1.2's (r18) and 1.3's
  (r21) stand for them. The ECO levels then built: synthesis of the patched RTL, the cones, the ECO stage, fill and
  the GDS. Their routed DEFs and netlists are byte for byte those of r22's round 4 in the working build.
* Every own check of the routed ECO databases passed in those runs:

  ===========================  ==================================  ==================================
  check                        ``sedge_rad_eco1``                  ``sedge_rad_1g1_eco1``
  ===========================  ==================================  ==================================
  combiner fanout              27 (limit 32)                       28
  SLVT share                   5.6% of 79,209 cells                7.8% of 80,765
  shift through every chain    PASS, 40 chains, 42 flops exempt    PASS, the same
                               by name (40 spare, 2 reset
                               synchronizer)
  combiner latency             15 cycles for each of 1,248         the same
                               symbols, routed netlist
  four-state reset             PASS                                PASS
  cells by class               PASS, 18 classes                    PASS
  ===========================  ==================================  ==================================

* The sign-off runs inside both ``make signoff`` calls were stopped by the kernel's out-of-memory killer, with two
  sign-off runs, two view builds and a views read-back on the machine at once. The release script went on to
  ``signoff run --release``: on the 1.0 GHz clone that run was stopped the same way; on grade 1G1's it ended
  ``SIGNOFF FAIL sedge_rad_1g1_eco1: 29 passed; failed: record``, the record failing only because
  ``runs/signoff.csv`` had no row for the level yet.
* ``signoff run signoff/NAME.toml --record -j 7`` on each clone's build, both at once, the ``make signoff``
  prerequisites having passed: ``SIGNOFF PASS sedge_rad_eco1: 29 passed`` in 4,156 s and ``SIGNOFF PASS sedge_rad_1g1_eco1: 29 passed`` in 4,267 s
  (the record check writes its rows and compares none). ``runs/signoff.csv`` now holds all four levels.
* ``signoff run signoff/NAME.toml --release`` on the recorded builds has not been run yet; it is the next
  step.

Figures against the targets
---------------------------

Sign-off's figures of the record runs above.

======================================  ==============================  ==============================
target                                  ``sedge_rad_eco1``              ``sedge_rad_1g1_eco1``
======================================  ==============================  ==============================
setup, func, SS (at least +34.7 /       +38.0 ps (release 1.2 +39.7)    +18.9 ps (release 1.3 +19.7)
+14.7 ps)
setup, func, TT / FF                    +182.2 / +213.6 ps              +93.9 / +121.9 ps
setup, shift, SS                        +778.6 ps                       +683.7 ps
hold, SS / TT / FF (FF at least         +26.6 / +17.9 / +11.1 ps        +24.8 / +16.9 / +11.3 ps
+9.4 ps), both modes
standard cells at the workload (at      11.28 mW                        13.10 mW
most 11.4 / 13.5 mW)
sign-off's total, memories              53.83 mW, 42.55 mW              59.21 mW, 46.11 mW
utilization (at most 56%)               54.0%                           54.3%
placed cells                            79,209                          80,765
register skew, ``clk_core``, SS         30.0 ps                         23.6 ps
port skew; clock slew                   12.6 ps; 29.6 ps                10.0 ps; 29.4 ps
IR drop, VSS / VDD (at most 3%)         1.59% / 0.75%                   1.63% / 0.84%
SLVT share (at most 35%)                5.6%                            7.8%
combiner fanout; latency                27; 15 cycles                   28; 15 cycles
bench cycles, payload / occasion        2,510 / 9,934                   2,510 / 9,934 (at 900 ps)
DRC; LVS                                no class beyond a stock         the same
                                        block's, router 0; passes
======================================  ==============================  ==============================


Cells, from ``make ECO=eco1 eco-changes`` against each grade's release (``scripts/eco_changes.py`` on the clones'
tables):

===================  ==============================  ==============================
class                ``sedge_rad_eco1``              ``sedge_rad_1g1_eco1``
===================  ==============================  ==============================
patch (function)     73 added                        75 added
spare cells          400 added                       400 added
repair               none added                      4 resized to a faster threshold
                                                     voltage (2 logic, 1 inverter
                                                     beside a flop, 1 setup buffer)
removed, moved       none                            none
all                  78,736 to 79,209                80,290 to 80,765
===================  ==============================  ==============================

Sign-off's frozen check: ports, pins, pin order, outline, placement, clock tree (the three new registers and the 40
spare flops listed), M8 and M9 all unchanged; sign-off's figures are 425 and 427 cells added (its count leaves out tie cells), 0 removed, 0 moved, 0 and 4 resized,
and 198 and 218 nets rerouted.

Standard-cell power by group at the workload, in mW (``scripts/power_groups.py`` on sign-off's power of each
instance):

========================  ========================  ========================  ============  ============
group                     ``sedge_rad_eco1``        ``sedge_rad_1g1_eco1``    release 1.2   release 1.3
========================  ========================  ========================  ============  ============
clock network             3.131                     3.975                     3.130         3.98
registers                 4.087                     4.615                     4.087         4.62
inverters beside flops    0.437                     0.580                     0.437         0.58
logic                     2.856                     3.236                     2.856         3.24
repair buffers            0.773                     0.694                     0.773         0.69
ECO patch                 0.001                     0.001                     --            --
spare cells               0.00004                   0.00004                   --            --
standard cells            11.284                    13.101                    11.283        13.10
========================  ========================  ========================  ============  ============


Clocks (``make ECO=eco1 clock-figures`` on each level's layout with its sign-off parasitics), mean arrival at the
registers and skew at SS / FF, in ps: ``sedge_rad_eco1`` ``clk_core`` 244.6 / 164.0 (release 1.2 244.5 / 164.0), skew
30.0 / 22.7 (30.0 / 22.7), ``clk_fabric`` 104.6 / 64.7 (104.3 / 64.5); ``sedge_rad_1g1_eco1`` ``clk_core`` 244.3 /
163.1 (release 1.3 244.3 / 163.1), skew 23.6 / 18.1 (23.6 / 18.0), ``clk_fabric`` 119.3 / 81.0 (119.2 / 81.0). The
mean insertion delay moved by 0.3 ps at most.

Views
-----

``make ECO=eco1 views`` and ``make GRADE=1g1 ECO=eco1 views`` on the same layouts, then ``views-check``: 12 of 12
parts on both levels, once the chain part exempted the spare flops (before that it failed with ``coverage: 40 of 14745
scan flops are on no chain, first spare_0_8``). The libraries are ``sedge_rad_eco1_slow`` and ``_fast`` and
``sedge_rad_1g1_eco1_slow`` and ``_fast``, cell ``sedge_rad``; grade 1G1's slow view raised three input checks to
path timing (``sym_ready`` by 13.5 and 7.7 ps, ``rpt_ready`` by 2.8 ps), the 1.0 GHz level's none.
``scripts/compare_abstracts.py`` against release 1.0's LEF, rebuilt for this run from commit 1120f5e: ``PASS outline
263.52 x 166.32 um, 422 pins (2 supply) with the same direction, use, layers and shapes`` for both levels.

CI
--

``.ci/run`` on a clean clone of 2f371b3 with an empty HOME passed in 1,003 s, with both release clones' flows running
beside it; ``check-selftest`` 56 passed, 0 failed, and the ECO's source checks (lock, design, bench, coverage, mutants,
the cases against the patched model, the four-state reset and the bench at 900 ps) passed.

Not done
--------

* The release-bar runs of the two ECO levels.
* The ECO levels' own equivalence runs, which gave no answer in r22; sign-off's ``equiv`` and ``rtl`` stand.
