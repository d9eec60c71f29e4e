r32: ECO 4, the combiner's clock gate in a core reset (``sedge_rad_eco4``, ``sedge_rad_1g1_eco4``)
=====================================================================================================

``sym_valid`` is the output register of the combiner's queue, on the combiner's gated clock. ECO 4 as r31 signed it
off cleared it with the early reset from the first edge after ``rst_core_n`` falls, but the gate opened only for the
logic's reset, two edges later. At power-up, with ``sym_valid`` up at 1, the combiner's request at 0 and the two
plain reset stages at 1, the gated clock gave no edge, so ``sym_valid`` was still 1 at edge 2 (sometimes also at edge
3) and a ready sink took a symbol that no msgA made. Before ECO 4 the gate opened with the synchronizer's output,
which falls with the pin. The mend opens the combiner's gate for the early reset in place of the logic's reset
(``eco/eco4_rtl.patch``). The other three unit gates are unchanged.

Test
----

``srad_power_up_tb`` (added by ``eco/eco4_bench.patch``) holds both resets low as at power-up, with ``rst_core_n``
falling 1 ps after the start and the sinks ready. It starts every flop of the block at random and requires
``sample_ready``, ``sym_valid`` and ``rpt_valid`` known and low from the second edge after the fall until the logic
has left reset. ``make ECO=eco4 check-power-up`` runs 1,024 start states, 256 at each of ``LANES`` 2 and 4 and 1.0 and
0.9 ns.

========================================================  ===================================================
RTL                                                       ``check-power-up``
========================================================  ===================================================
ECO 4, combiner gate on the early reset                   ``power_up: PASS 1024 of 1024 seeds``
ECO 4 of r31 (gate on the logic's reset)                  ``power_up: FAIL (79 of 1024 seeds) first sym_valid
                                                          high at edge 2, a transfer, seed 11, LANES 2, 1.0 ns``
========================================================  ===================================================

The check also runs a copy of the sources with the gate put back on the logic's reset and requires it to fail. A
four-state run from power-up passes on both RTLs, because an unknown gate enable gives an unknown gated clock, which
the simulator takes as an edge, so it cannot stand in for this test.

Layout forms
------------

=====  ====================================================================  ==========================================
form   design                                                                result
=====  ====================================================================  ==========================================
1      the old enable ORed with the early reset in front of the gate (spare  1.0 GHz: the NAND2 drawn at the east edge,
       INV and NAND2), the early reset from the east buffer                  123 um from the gate; 1G1: flow setup
                                                                             -242.7 ps at the gate's enable
2      form 1 with a spare buffer of its own from beside the synchronizer    1.0 GHz: NAND2 16 um from the gate; 1G1
                                                                             still -242.7 ps, since the old enable
                                                                             holds the logic's reset, whose tree
                                                                             reaches it at 784 ps
3      a new enable, start or busy or the early reset low, from a spare      1.0 GHz +37.0 ps, 1G1 +9.6 ps at SS
       AO22 (B inputs on the tie-low) and NAND2 with the buffer of form 2;   (sign-off ``slack``); final
       the old enable's gate is left without a load
=====  ====================================================================  ==========================================

On 1G1 the first try of form 3 stopped in the branch route: ``DRT-0073 No access point for spare_23_3/B``; that spare
is now avoided. The old enable's gate (``_115290_`` on 1G1, ``remap29916`` on the 1.0 GHz level) feeds nothing, which
the cell-class check first failed on 1G1 as logic that feeds no flop, memory or port; the targets now count it with
the patch's cells.

Runs
----

* ``make ECO=eco4 signoff SIGNOFF_FLAGS="--record -j 6"`` and the same with ``GRADE=1g1``, first time: ``SIGNOFF FAIL
  ...: 27 passed; failed: coverage, mutants`` on both. The clock-gate checker, bound into the design in those runs,
  still ended a unit's idle window only from the third edge after the fall: ``gate checks: u_cg_comb open at cycle
  815, 782 cycles after its unit went idle (idle rule, bound 16)``. The checker now ends every idle window from the
  first edge after the fall and keeps the reset rule's window. ``signoff-function`` then passed lock, design, bench,
  coverage and mutants on both levels.
* The same runs again: ``SIGNOFF PASS sedge_rad_eco4: 29 passed; not applicable: antenna, rebuilt, levels,
  faults, record`` (about 2 hours, beside the other runs), which wrote the level's rows of ``runs/signoff.csv``. The
  1G1 run was killed by the machine running out of memory while both ran beside a CI run. Run a third time, it had
  passed 24 checks and failed none (all but ``drc``, ``gatesim``, ``mutants``, ``rtl`` and ``goals``) when this record
  was committed. The level's rows of ``runs/signoff.csv`` are those of its first run, on the same final database.
* ``.ci/run`` on a clean clone of d1e5825 with an empty HOME: exit 0 in 1,683 s, beside the two sign-off runs.
* Own checks before each: chains, combiner latency, four-state reset (441 core cycles known), ``check-power-up``, cell
  classes, ``eco-cone-proof`` (``PASS 5 registers proved equal``; the gate's enable is no register and is proved only
  by sign-off's ``equiv``), ``gds-xor`` (``43 layers, 6 differ: M2 V1 V2 M3 V3 M4`` against release 1.5).
* ``make ECO=eco4 views views-check``: ``views-check: 12 parts passed, 0 failed``. With ``GRADE=1g1``: ``11 parts
  passed, 1 failed``, ``views_constraints_func_slow: FAIL (1 items) setup: -9.5 ps at u_assoc.rpt_valid$_DFFE_PP_/D``.
  The hand-off SPEF is the flow's own extraction, which times that reset-tree path at -9.5 ps (the flow's own report
  gives -9.4 ps), where sign-off's parasitics give +9.6 ps.

=====================================  ==========================  ==========================
figure (sign-off)                      ``sedge_rad_eco4``          ``sedge_rad_1g1_eco4``
=====================================  ==========================  ==========================
setup func SS / TT / FF, ps            +37.0 / +181.6 / +215.2     +9.6 / +93.8 / +122.1
setup shift SS, ps                     +778.5                      +683.8
hold SS / TT / FF, ps                  +26.6 / +17.9 / +11.1       +24.8 / +16.9 / +11.2
clk_core skew, mean at SS, ps          30.0, 244.6                 35.2, 244.3
spares used                            13                          16
IR drop VSS / VDD                      1.59% / 0.75%               1.63% / 0.84%
views read back                        12 of 12                    11 of 12
=====================================  ==========================  ==========================

The 1G1 timing is sign-off's ``slack`` check on the final database, alone and again inside the third recorded run.

Not done: release clones, ``--release`` runs and the DEF hashes of a release.
