r29: metal-only ECO 3 on both ECO 2 levels (``sedge_rad_eco3``, ``sedge_rad_1g1_eco3``)
==========================================================================================

The three handshake outputs were registered with a synchronous reset, so they stayed high from the fall of
``rst_core_n`` until the edge at which the core reset acts. A sender could see a transfer at that edge while the
reset cleared the logic behind the port. A sample beat offered to an idle block was then taken at the reset's first
edge and dropped, and the sender's next beat started a msgA of 1,482 beats that ended as a framing error. ECO 3
gates ``sample_ready``, ``sym_valid`` and ``rpt_valid`` with the synchronized core reset, on the metal layers alone,
on release 1.5's routed databases of both grades. This record covers the rebuild of the base on this machine, the
layout rounds, and the sign-off of both levels in the working build.

Base
----

The build folder was empty. ``make ECO=eco2 final`` and ``make GRADE=1g1 ECO=eco2 final`` rebuilt each grade, its
ECO 1 level and its ECO 2 level from the committed files in about 15 minutes each, side by side. ``base-check``
found each grade equal to its release in 13 files and each ECO 1 DEF equal to r25's hash. Each ECO 2 DEF equals the
hash prefix that r28 gives (``2b4bf9ad...`` and ``dcf52dc2...``), and its full hash now stands in
``eco/releases.sha256``, against which every ECO 3 build checks its base. The edit stage's scripts changed for
ECO 3, so each ECO 2 level was built again by them several times in this run; its DEF stayed equal to release 1.5's
each time.

RTL and bench
-------------

``eco/eco3_rtl.patch`` gates the three outputs at the top with ``rst_core_sync_n`` and adds the assertion
``release_quiet``: at the edge where the synchronized reset rises, the three output registers are low.
``eco/eco3_bench.patch`` adds the trials of the ``core_reset`` run that ``tb/README.rst`` lists. With them the run
grows from 104,614 to 170,380 core cycles at 1.0 GHz.

On ECO 2's RTL the patched bench fails at the five existing resets and at the first trial::

    core reset falling at 804.700 ns: sample_ready 1, sym_valid 0, rpt_valid 0 1 ps after rst_core_n fell, all must be low
    core reset falling at 804.700 ns: transfer at the edge where the core reset first acts, port(s) sample (beat 701 of msgA 0)
    first beat of msgA 2 to an idle block, rst_core_n falling 300 ps before the edge, low for 300 ps: transfer at the
      edge where the core reset first acts, port(s) sample (beat 1 of msgA 2)

With only the first trial kept, in a scratch copy, the failing run goes on to the framing error:
``msgA 2 report 2: expected 1cb07d84005080d2, got 2a00000000000000``, then 1,248 symbols and one report missing.
On the ECO 3 sources the bench passes all twelve runs at 1.0 GHz and at 900 ps
(``make ECO=eco3 signoff-bench``: bench 16 of 16, and the same with ``GRADE=1g1``).

Layout rounds
-------------

Each round changed ``flow/eco3/edits.tcl`` or the spare assignment and was judged by the flow's timing on the
extracted layout, then by sign-off's ``slack`` (and ``electrical``) where it came close. The scripts of rounds 3 and
6 are not kept.

=====  ===================================================================  ===========================================
round  design of the change                                                 result
=====  ===================================================================  ===========================================
1      an AO22 before each port buffer, its reset from the nearest copy     the synchronizer register's paths to the
       of the reset tree                                                     ports miss by 366 ps (1.0 GHz) and 398 ps
                                                                             (1G1), flow; the pin-to-port fall 699 ps
2      a chain of spares on the synchronizer's output (inverter, buffers),  1.0 GHz: sign-off passes but for the
       the gates' wire to their port buffer counted four times, and the     record; 1G1: ``sample_ready`` misses its
       register's release paths to the ports false for setup (T3)           port budget by 39.3 ps (sign-off)
3      1G1: a NOR2 in the place of the inverter in front of the port        -101.4 ps, flow
       buffer
4      a NOR2 in the place of ``sample_ready``'s first inverter, the        1G1 -10.1 ps (sign-off); 1.0 GHz: worst
       register's output on its A input; AO22s on the east edge, where a    setup +37.0 ps, on another path
       NOR2 branch had shorted an old pin
5      round 4 with the register's output on the NOR2's B input             1G1 -4.9 ps (sign-off)
6      1G1: a NAND2 in the place of the second inverter, first by moving    the branch route left a minimum-area
       the next cell's input, then by taking over the inverter's output     marker on the cut stub; then -23.7 ps
       net                                                                  (sign-off)
7      round 5, with the east reset copy through a buffer of its own        1G1: slews at the AO22 inputs 299.6 and
       before its inverter                                                  298.7 ps fell within 250 ps; 1.0 GHz final
8      1G1: round 7, with ``sample_ready``'s register moved to the          port path +8.2 ps, the register's input
       neighbouring leaf clock net of ``u_ingress.wr_en``, clocked 10.6 ps  +2.4 ps, hold +11.3 ps (sign-off); final
       earlier (``flow/sedge_rad_1g1/eco3_edits.tcl``)
=====  ===================================================================  ===========================================

In round 1 the reset tree reached the west gate through five cells, and the gate stood beside the register, 75 um
from the port buffer. The clocked paths from the synchronizer's register to the ports carry only the reset's
release, at an edge where the three output registers are low, so they were made false for setup with that
assertion. The fall comes through the synchronizer's clear, which the timer passes by; ``make reset-outputs`` now
times it.

Grade 1G1's ``sample_ready`` path had 20.8 ps of slack in release 1.5 at 900 ps (flow's timing). Every spare that
can join it stands 20 um or more from its cells, and each spare is a slow x1 cell, so each form of the gate cost more
than that. The best, round 5, has the register's weak output drive a 20.6 um branch to the NOR2 (QN 80.4 ps against
53.9 ps before), and the NOR2 takes 42.4 ps where the inverter took 21.5 ps::

    u_ingress.sample_ready$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)   0.0804   0.3458
    spare_14_4/Y (NOR2x1_ASAP7_75t_R)                         0.0424   0.3883
    rebuffer26566/Y (INVx2_ASAP7_75t_SL)                      0.0329   0.4212
    rebuffer26567/Y (INVx3_ASAP7_75t_SL)                      0.0239   0.4451
    output22031/Y (BUFx2_ASAP7_75t_L)                         0.0441   0.4892
    output external delay                                               0.4853
    slack (VIOLATED)                                                   -0.0049

A launch from one level up the clock tree would gain 44 ps there, but the register's own input had only about 13 ps
of setup slack. Two leaf nets of the tree pass within 8 um of the register, clocked 10.6 and 10.7 ps before its own
(``clknet_leaf_89_clk_core`` and ``_90_``, flow's timing), and within the port-register window of 30 ps from the
mean. Round 8 moves the register's clock pin to the first, by a redirect in the grade's own part of the edits; the
branch to it is 6.9 um on M2, and the old leaf loses only that pin's stub. The paths that the register starts keep
at least +11.3 ps of hold at FF. The port path then has +8.2 ps and the register's input +2.4 ps, the level's worst
setup, which meets the limit of 0 but not the ECO's target of release 1.5 less 3 ps.

Sign-off
--------

``make ECO=eco3 signoff SIGNOFF_FLAGS="--record -j 6"`` on round 7 (24 minutes), and the same with ``GRADE=1g1`` on
round 7 and then on round 8 (23 minutes each):

* ``SIGNOFF PASS sedge_rad_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``
* round 7: ``SIGNOFF FAIL sedge_rad_1g1_eco3 (not signed off): 28 passed; failed: slack``, with the line
  ``fail output_setup/func/SS: -0.004914 ns (at least 0), u_ingress.sample_ready$_DFF_P_/QN to sample_ready; 1 of
  183 endpoints miss``
* round 8: ``SIGNOFF PASS sedge_rad_1g1_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``

The record rows of ``runs/signoff.csv`` were written by the passing runs. Round 8's edit of the shared scripts left
the 1.0 GHz level's DEF byte-equal to the one signed off (``33d5888f...``), so its run stands. The own checks before them passed on both levels:
the base check, the shift through every chain, the combiner latency (15 cycles), the four-state reset check, the cell
classes and the GDS XOR (``43 layers, 6 differ: M2 V1 V2 M3 V3 M4`` against release 1.5, and none between release
1.5's GDS and a stream of its DEF).

==============================================  ==========================  ==========================
figure (sign-off unless named)                  ``sedge_rad_eco3``          ``sedge_rad_1g1_eco3``
==============================================  ==========================  ==========================
setup func SS / TT / FF, ps                     +37.0 / +127.9 / +178.4     +2.4 / +70.6 / +105.9
setup shift SS, ps                              +778.5                      +683.8
hold SS / TT / FF, ps                           +26.6 / +17.9 / +11.1       +24.8 / +16.9 / +11.3
standard-cell power at the workload, mW         11.29                       13.11
``clk_core`` skew, mean insertion at SS, ps     30.0, 244.6                 23.6, 244.3
port skew, ps                                   12.6                        10.0
cells added, removed, moved, resized            0, 0, 0, 0                  0, 0, 0, 0
nets rerouted (sign-off's count)                20                          22
frozen                                          13 of 13                    14 of 14 (one register listed)
IR drop, VSS                                    1.59%                       1.63%
utilization                                     54.0%                       54.3%
fall after ``rst_core_n`` at SS, ps (1)         611.4 / 579.9 / 584.5       626.6 / 580.7 / 580.0
the same at FF, ps (1)                          301.2 / 279.3 / 281.1       310.5 / 281.8 / 280.7
==============================================  ==========================  ==========================

(1) ``make reset-outputs``, for ``sample_ready``, ``sym_valid`` and ``rpt_valid`` in turn.

At TT and FF the worst path of the 1.0 GHz level is now ``sample_ready``'s (+127.9 ps at TT); at SS another path
stays the worst, so the figure equals release 1.5's. Each level's reset check ran after its passing sign-off, on its
parasitics.

Views
-----

``make ECO=eco3 views views-check`` passed 12 of 12 parts on the 1.0 GHz level after two fixes found by its first
run (9 of 12). The SDC views of func had been written from the grade's constraints, without ECO 3's false path
(``setup -161.8 ps at sample_ready``), and they now take the level's own. The timing model's writer does not apply
that false path, so the Liberty views gave the three outputs the release path as their clock-to-output arc
(``rpt_valid late to core_clk: view 702.6 ps, flat 526.6 ps``). The model session now reads the level's
``constraints/LEVEL_model.sdc``, which disables the synchronizer register's launch arc. On grade 1G1 the read-back
passes 11 of 12: ``views_constraints_func_slow: FAIL (1 items) setup: -11.1 ps at u_ingress.sample_ready$_DFF_P_/D``.
The views' SPEF is the flow's own extraction, which reads that path 13.5 ps slower than sign-off's.

``make reset-outputs`` was seen to fail three ways on the 1.0 GHz level's parasitics of an earlier round: with
bounds of 400 ps (``reset_outputs: FAIL (3 items) sample_ready: 663.4 ps from rst_core_n at the slow corner, bound
400 ps``), on ECO 2's DEF, where no path joins the pin to the ports (``FAIL sample_ready no path from
rst_core_n``), and with targets that set no bounds (``FAIL (cannot run)``).

Not run
-------

* Runs from clean clones: r29 is the working build's; r30 repeats the sign-off in clean clones for release 1.6.
* A cone proof: ECO 3 changes no register. ``make ECO=eco3 eco-registers`` (after ``make ECO=eco2 synth``) found
  ``0 new registers, 0 registers missing, 0 registers with a changed next state, 131072 patterns``, and sign-off's
  ``equiv`` and ``rtl`` prove each ECO 3 netlist against the patched RTL and its synthesis.
* The silicon window that T5 of the design review describes is not tested: the bench runs in zero delay.
