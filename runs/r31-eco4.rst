r31: metal-only ECO 4 on both ECO 2 levels (``sedge_rad_eco4``, ``sedge_rad_1g1_eco4``)
==========================================================================================

Every core register sampled the synchronized core reset, which falls with the pin at any point in the cycle, so the
three handshake registers fell at the edge where the logic behind them entered reset. A peer that sees
``sample_ready`` through 650 ps, or ``sym_valid`` and ``rpt_valid`` through 450 ps, counted a transfer at that edge.
ECO 3 (release 1.6) gated the outputs with the reset, which a peer with those budgets cannot see in time. ECO 4
takes its place on release 1.5's ECO 2 databases: two plain stages behind the synchronizer reset the logic two edges
later, and the outputs take the AND of the three stages and fall at the first edge.

Forms tried
-----------

=====  ===================================================================  ===========================================
form   design                                                               result
=====  ===================================================================  ===========================================
1      two spare stages behind the synchronizer; outputs on the first,      ECO 2's bench fails ``core_reset``:
       falling at the third edge                                            ``sample_ready high 1 cycle(s) after the
                                                                             core reset ended`` (short pulses)
2      outputs on the synchronizer itself; tree moved to the second spare   1G1 setup -77.0 ps at SS, 47 endpoints
       stage, 40 um from the tree's first cell                              (sign-off ``slack``)
3      only the first stage cleared by the pin, its output in the AND       1G1 +18.8 ps; ``crossings`` fails: ``stage
                                                                             1 of 2 (u_rst_core_sync.meta_n) must feed
                                                                             one flip-flop ... and nothing else``
4      both stages cleared as before, two plain stages behind, the last     1.0 GHz +37.0 ps; 1G1 -30.5, then -10.6
       beside the tree; on 1G1 clocked one buffer up                        ps at SS (``slack``)
5      form 4, 1G1: last stage two buffers up                               +7.2 ps, but register skew 53.9 ps at SS
6      form 4, 1G1: one buffer up, ECO 1's inverter moved off the stage,    +9.8 ps setup, hold +10.5 ps at FF, skew
       the first new stage on a neighbouring ungated leaf                   35.2 ps; final
=====  ===================================================================  ===========================================

Runs
----

* ``make ECO=eco4 signoff-function``: ``PASS lock, design, bench 16 of 16, coverage 3 of 3, mutants 2 of 2``. The
  bench's reset checker first failed in the mutant runs, which read the design flat and so have no net
  ``rst_core_sync_n``; it now takes the logic's reset from a probe bound into the synchronizer.
* ``signoff run ... --only`` (every check but bench, coverage, mutants, record) on both final databases: 24 passed;
  ``frozen`` failed (``clock_tree: 1 changes: spare_24_8``, and ``spare_22_8`` on 1G1, the exception list then named
  one flop only) and ``goals`` has no bench figures in such a run.
* The bench's reset checker on ECO 2's RTL, in a scratch build with its probe on ECO 2's ``rst_sync_n`` and no gate
  checks: ``reset checks: transfer on port(s) sample at cycle 806, where the core logic is in reset``.
* The first recorded sign-off run of the 1.0 GHz level stopped in the project's four-state check: the units'
  assertions fired on the logic's reset while it was still unknown, now that it comes from flops without a clear.
  The RTL patch disables them while that reset is not known high, and the check passes (441 core cycles known).
* ``make eco-cone-proof`` on both levels: ``PASS 5 registers proved equal``.
* ``make clock-figures``: 1.0 GHz core_clk mean 244.6 ps, skew 30.0 ps at SS; 1G1 244.3 ps, 35.2 ps.

=====================================  ==========================  ==========================
figure (sign-off)                      ``sedge_rad_eco4``          ``sedge_rad_1g1_eco4``
=====================================  ==========================  ==========================
setup func SS / TT / FF, ps            +37.0 / +181.6 / +214.8     +9.8 / +94.0 / +122.8
setup shift SS, ps                     +778.5                      +683.8
hold SS / TT / FF, ps                  +26.6 / +17.9 / +11.1       +24.8 / +16.9 / +10.5
cells added, removed, moved, resized   0, 0, 0, 0                  0, 0, 0, 0
nets rerouted                          21                          27
IR drop                                1.59%                       1.63%
=====================================  ==========================  ==========================

``make ECO=eco4 signoff SIGNOFF_FLAGS="--record -j 6"``, after the four-state mend: ``SIGNOFF PASS sedge_rad_eco4: 29
passed; not applicable: antenna, rebuilt, levels, faults, record``, with the own checks before it (chains, latency,
four-state, cell classes, cone proof, GDS XOR) passing; it wrote the level's rows of ``runs/signoff.csv``.

The same with ``GRADE=1g1`` (``-j 8``): ``SIGNOFF PASS sedge_rad_1g1_eco4: 29 passed``.

Not done in this record: the release clones and ``--release`` runs, the views and their read-back, and the layout pictures.
