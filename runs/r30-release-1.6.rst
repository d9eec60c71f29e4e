r30: release 1.6 (metal-only ECO 3)
====================================

Release 1.6 is commit c42f5a9, the state that r29 signed off in the working build. Two clean clones of it ran side by
side on this machine, each with ``../shared`` beside it for the lock check:

* ``make ECO=eco3 signoff SIGNOFF_FLAGS="--record -j 6"`` in one, and the same with ``GRADE=1g1`` in the other,
  from an empty build folder (1,874 s and 1,837 s). Each rebuilt its grade, ECO 1 and ECO 2 levels, and
  ``base-check`` found them equal to releases 1.2 or 1.3, 1.4 and 1.5 (the grade in 13 files, the ECO 1 and ECO 2
  DEFs by hash). Each built ECO 3, passed the shift through every chain, the combiner latency, the four-state reset
  check, the cell classes and the GDS XOR (``43 layers, 6 differ: M2 V1 V2 M3 V3 M4``), and recorded
  ``SIGNOFF PASS sedge_rad_eco3: 29 passed`` and ``SIGNOFF PASS sedge_rad_1g1_eco3: 29 passed``. ``make
  reset-outputs`` then passed at both corners with the figures of r29.
* ``signoff run signoff/NAME.toml --release -j 6`` on each build (1,495 s and 1,318 s):
  ``SIGNOFF PASS sedge_rad_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults`` and
  ``SIGNOFF PASS sedge_rad_1g1_eco3: 30 passed``, with ``record 17 of 17`` and ``record 18 of 18``: every main
  figure equals ``runs/signoff.csv``. Both reports say release true and leave nothing not run. The record runs
  left ``runs/signoff.csv`` unchanged in the clones.

Each clone's ECO 3 DEF is byte-equal to the working build's, whose hashes now stand in ``eco/releases.sha256`` for a
later ECO's base check:

=========================  ==================================================================
level                      ``6_final.def`` sha256
=========================  ==================================================================
``sedge_rad_eco3``         ``33d5888f4d33d653258132bb204503c1e70c2ccd739815cc9d4f364e060c36c7``
``sedge_rad_1g1_eco3``     ``91b9a626ef94f4bfc44325697c750b4e10ef129bdb59dca917e2bbaba2b0e34e``
=========================  ==================================================================

The sign-off runs of the grades, ECO 1 and ECO 2 were not repeated, since their files equal releases 1.2, 1.3, 1.4
and 1.5 (base check). The views of the ECO 3 levels were built and read back in the working build on the same DEFs
(r29: 12 of 12, and 11 of 12 on grade 1G1), not in the clones. The project's own target of release 1.5's setup
less 3 ps stays missed on grade 1G1 (+2.4 ps against +15.9 ps), and the release goes on with it, since the locked
limits are met and nothing is open in sign-off.
