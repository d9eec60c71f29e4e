r25: release 1.4, the release bars on both ECO levels
=====================================================

Release 1.4 is commit 0d7cea8. It carries the same stage inputs, sign-off configurations and limits as 2f371b3, on
which r24's record runs were made; the commits between change documents, run records and pictures only.

Runs
----

Two clean clones of 0d7cea8, one for each grade, with the locked files beside them and nothing else on the machine
but the two runs, each at seven sign-off jobs:

* ``make signoff SIGNOFF_BASE=skip SIGNOFF_FLAGS="--release -j 7"`` and
  ``make GRADE=1g1 signoff SIGNOFF_BASE=skip SIGNOFF_FLAGS="--release -j 7"``. Each rebuilt its grade from synthesis,
  passed ``base-check: PASS build/sedge_rad equals its release in 13 files`` (and the same for
  ``build/sedge_rad_1g1``), so the grades' own sign-off runs were left out (release 1.2's r18 and release 1.3's r21
  stand for them), built the ECO level, passed every own check of its routed database (combiner fanout 27 and 28,
  SLVT 5.6% and 7.8%, latency 15 cycles for each of 1,248 symbols, the chains' shift, the four-state reset, cells by
  class) and then ran ``signoff run signoff/NAME.toml --release -j 7``. Both calls ended with exit 0 after 2,436 and
  2,445 s, sign-off included.
* Verdicts, the last lines of the two sign-off runs (sign-off 1.6d, ``release`` true and no check left out in each
  report)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sedge_rad_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sedge_rad_1g1_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

  The ``record`` check held the main figures to r24's rows of ``runs/signoff.csv``; both clones' files were unchanged
  after the runs (``git status`` empty). The four not-applicable checks have nothing to judge on this block: the kit
  has no antenna rules, and the configurations list no committed view to rebuild, no hardened macro and no fault of
  their own.
* Every figure of the two reports equals r24's: setup func SS / TT / FF +38.0 / +182.2 / +213.6 ps and +18.9 / +93.9 /
  +121.9 ps, shift at SS +778.6 and +683.7 ps; hold at FF +11.1 and +11.3 ps; standard-cell power 11.28 and 13.10 mW;
  utilization 54.0% and 54.3%; ``clk_core`` skew 30.0 and 23.6 ps; IR drop on VSS 1.59% and 1.63%; the frozen check
  425 and 427 cells added, 0 removed, 0 moved, 0 and 4 resized, 198 and 218 nets rerouted.
* The routed ECO databases, for a later rebuild to compare with (sha256)::

    7d502a31d2b1e60adb9cfdec068b6b09b462f60d3f6ce0ef665cd6fd32196771  build/sedge_rad_eco1/6_final.def
    558bce32870d50541504ad71bf6c030ee80ff8720a4cbcef4a54399b5f863886  build/sedge_rad_eco1/6_final.gds
    e3feaf0e47b9a84843da2046035c1146a15685b8c02c848475513ece800d12dc  build/sedge_rad_1g1_eco1/6_final.def
    fd78053ee252be8a77ccd52837a190523eb5e62fbccca90bb454d9df2698190e  build/sedge_rad_1g1_eco1/6_final.gds

  r24's builds were lost with their machine, so these hashes were not compared with theirs; the figures above were.

CI
--

``.ci/run`` on a third clean clone of 0d7cea8 with an empty HOME, after the two runs had ended: exit 0 in 480 s,
``check-selftest: 56 passed, 0 failed``.

Not done
--------

* The views of the ECO levels were not rebuilt in this run; r24's (12 of 12 on both levels, abstracts equal to
  release 1.0's) stand, on byte-equal inputs only if the DEFs above equal r24's, which was not checked.
* The ECO levels' own equivalence runs, which gave no answer in r22; sign-off's ``equiv`` and ``rtl`` stand.
