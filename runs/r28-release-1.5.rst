r28: release 1.5, metal-only ECO 2 signed off on both ECO 1 levels
===================================================================

Release 1.5 is commit 7fe1876. It adds the levels ``sedge_rad_eco2`` (ECO 2 on release 1.4's ``sedge_rad_eco1``) and
``sedge_rad_1g1_eco2`` (on ``sedge_rad_1g1_eco1``). Two clean clones of 7fe1876, with the locked files beside them,
ran side by side, one for each grade, seven sign-off jobs each.

Runs
----

* ``make ECO=eco2 signoff SIGNOFF_FLAGS="--record -j 7"`` and the same with ``GRADE=1g1``: each clone rebuilt its
  grade from synthesis and ECO 1 on it. ``make base-check`` found the grade equal to its release in 13 files and
  the ECO 1 DEF equal to r25's hash (``base-check: PASS build/sedge_rad_eco1 equals its release in 1 files``, and the
  same for ``build/sedge_rad_1g1_eco1``). The sign-off runs of the grades and of ECO 1 were not repeated: releases
  1.2, 1.3 and 1.4 (r18, r21, r24 and r25) stand for them, since their files equal theirs.
* ECO 2 then built in about a minute on each clone, and its routed DEF is byte for byte the working build's of r26
  and r27 (sha256 ``2b4bf9ad...`` and ``dcf52dc2...``). Every own check passed on both levels:

  ===========================  ==================================  ==================================
  check                        ``sedge_rad_eco2``                  ``sedge_rad_1g1_eco2``
  ===========================  ==================================  ==================================
  combiner fanout              27 (limit 32)                       28
  SLVT share                   5.6% of 79,209 cells                7.8% of 80,765
  shift through every chain    PASS, 40 chains, 40 flops exempt    PASS, the same
                               by name (38 unused spares, 2 reset
                               synchronizer)
  combiner latency             15 cycles for each of 1,248         the same
                               symbols, routed netlist
  four-state reset             PASS                                PASS
  cells by class               PASS, 18 classes                    PASS
  changed cones' proof         PASS, 6 registers                   PASS, 6 registers
  GDS stream of ECO 1's DEF    0 of 43 layers differ               0 of 43 layers differ
  GDS XOR against release 1.4  6 differ: M2 V1 V2 M3 V3 M4         6 differ: M2 V1 V2 M3 V3 M4
  ===========================  ==================================  ==================================

* The record runs inside them: ``SIGNOFF PASS sedge_rad_eco2: 29 passed`` and ``SIGNOFF PASS sedge_rad_1g1_eco2: 29
  passed`` (not applicable: antenna, rebuilt, levels, faults, record), 2,900 s and 2,878 s for the whole ``make``.
  ``runs/signoff.csv`` now holds all six levels: each clone's file with the other's new rows.
* ``signoff run signoff/NAME.toml --release -j 7`` on each build: ``SIGNOFF PASS sedge_rad_eco2: 30 passed`` in 2,633 s
  and ``SIGNOFF PASS sedge_rad_1g1_eco2: 30 passed`` in 2,712 s (not applicable: antenna, rebuilt, levels, faults),
  the record check holding 17 and 18 figures to ``runs/signoff.csv``; the reports say ``release: true`` and nothing
  not run. At the release bars the mutants are 27 of 30 and 19 of 20 with the four survivors of every release
  since 1.2 (the core reset synchronizer's term in ``u_cg_peak``'s enable, the butterfly's clamp, the DMRS clock
  request, and ``u_corr.read_done[3]`` in the control set), none in ECO 2's logic.

Every figure of the record runs equals r26's and r27's: setup func at SS +37.0 and +18.9 ps, hold at FF +11.1 ps on
both, power 53.83 and 59.22 mW (11.29 and 13.10 mW in the standard cells), 29 checks each.

Views
-----

The views were built and read back in the working build on the same inputs (the ECO 2 DEFs above and ECO 1's,
equal to r25's hashes), not in the clones: ``make ECO=eco2 views views-check`` and the same for ``GRADE=1g1``,
``ECO=eco1`` and ``GRADE=1g1 ECO=eco1``, four threads each. Every level read back 12 of 12 parts
(``views-check: 12 parts passed, 0 failed``), about five minutes a level. ``scripts/compare_abstracts.py`` finds
each ECO 2 level's LEF equal to its ECO 1 level's (``PASS outline 263.52 x 166.32 um, 422 pins (2 supply) with the
same direction, use, layers and shapes``), whose abstracts r24 found equal to release 1.0's; release 1.0's LEF was
not built again for this run. These are the ECO 1 levels' views that r25 left out.

CI
--

``.ci/run`` on a clean clone of 8f78457 with an empty HOME, beside the first start of these release runs: exit 0
in 923 s, ``check-selftest: 56 passed, 0 failed``. The commits after it change only which prerequisites ``make
signoff`` takes for an ECO level, and documents.

Not done
--------

* The first start of these runs, on commit 8f78457, stopped in ``make signoff``: on a clean clone nothing had made
  the ECO 2 sources, which a metal-only layout does not need, before the four-state check read them. Commit 7fe1876
  makes them and their synthesis first; the runs above are on it.
* The views were not built in the release clones (above).
