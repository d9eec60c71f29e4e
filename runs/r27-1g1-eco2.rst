r27: metal-only ECO 2 on grade 1G1 (``sedge_rad_1g1_eco2``)
=============================================================

The same ECO as r26, by the same script, on release 1.4's routed database of ``sedge_rad_1g1_eco1``. Only its
inputs (the nets that ``scripts/eco_nets.py`` finds in this grade's netlist) and the spares it chose differ.

Base
----

``make GRADE=1g1 ECO=eco1 final`` in the working build: ``base-check`` found the grade equal to release 1.3 in 13
files and the ECO 1 DEF equal to r25's hash (``e3feaf0e...12dc``). ``eco-registers`` lists the same two new and
four changed registers as on the 1.0 GHz grade.

Nets reused
-----------

=================  ==========================================================  ==================================
function           what                                                        net
=================  ==========================================================  ==================================
``status_write``   data phase of a write to IRQ_STATUS                         ``_052940_``
``enable_write``   data phase of a write to IRQ_ENABLE                         ``_035768_``
``status_read``    address phase decode of word 3                              ``_035833_``
``enable_read``    address phase decode of word 4                              none; built from ``_019992_``
                                                                               (HADDR[2], [3], [6] low) and
                                                                               ``_019881_`` (HADDR[4] high,
                                                                               [5] low) by a NAND2 and an INV
refuse             HREADYOUT's next state as ECO 1 rebuilt it                  ``eco1_net_readyout``
=================  ==========================================================  ==================================

Synthesis of this grade left the word-4 decode in two parts, so the patch takes two more spares here (16 in all).

Rounds
------

The flow's own timing of the ECO 1 database, read in a session of its own as the final stage reads it, is 9.7 ps
setup and 11.9 ps hold at the slow corner (the ECO 1 stage's in-session figure was 16.4 ps); every round below is
judged against that reading.

=====  ===============================================  ==============  ======================================
round  change                                           setup / hold    finding
=====  ===============================================  ==============  ======================================
1      r26's round 3 rules                              9.7 / 11.9      equal to the base; ``SE`` on the chain
                                                                        neighbour's scan_en copy
2      ``SE`` from the copy with the most driver        --              the router could not close
       slack within 30 um (r26 round 4)                                 ``_019092_``, which gained two pins
                                                                        26 um apart, nor ``net27351``, whose
                                                                        only shapes sit at its two old pins
3      a copy gains no second pin farther than 10 um;   -35.8 / 11.9    routed; the new flops' own ``SE`` pins
       five further anchors for a net the router                        miss the scan_en budget by 35.8 and
       cannot close                                                     30.8 ps: the drivers' 103 and 113 ps
                                                                        were towards ``clk_core`` flops
4      ``SE`` from the nearest flop of the same clock   9.7 / 11.9      routed, 0 markers; masks V1 to M4
       whose SE pin has 100 ps of slack                                 only
5      a reused copy takes a load only below the        9.7 / 11.9      sign-off's first run failed
       fanout limit of 32                                               ``electrical`` on ``_084701_/Y``, 33
                                                                        sinks; the reset copy ``_019093_`` now
=====  ===============================================  ==============  ======================================

Round 5's database was signed off (below); r26's level was built again with the same rules and did not change.

Spare assignment
----------------

Wire is the routed branch length of the cell's output net; slack at the cell's output in the final stage's timing
(setup at SS, hold at FF).

=================  =====  ==============  =====  ============  ============  ==========  =========
cell               type   spare           group  place (um)    output wire   setup (ps)  hold (ps)
=================  =====  ==============  =====  ============  ============  ==========  =========
status flop        SDFH   ``spare_36_8``  36     119.7, 153.5  8.8 um        1515.3      35.6
enable flop        SDFH   ``spare_37_8``  37     143.3, 153.8  32.4 um       1438.1      54.4
status_kept        AOI21  ``spare_36_5``  36     118.9, 154.6  1.7 um        630.7       75.6
status_kept_n      NAND2  ``spare_36_3``  36     119.7, 154.0  27.3 um       504.6       75.6
status_next        NAND2  ``spare_37_3``  37     144.9, 154.0  27.8 um       213.0       75.6
enable_load_n      NAND2  ``spare_29_3``  29     118.2, 134.3  21.5 um       550.3       122.5
enable_value       OAI21  ``spare_36_6``  36     120.0, 154.0  28.0 um       550.3       122.5
enable_next_n      NAND2  ``spare_35_3``  35     93.0, 154.0   0.4 um        550.3       98.7
enable_next        INV    ``spare_35_1``  35     92.8, 154.0   55.3 um       550.3       98.7
irq_n              AOI21  ``spare_37_5``  37     145.1, 153.8  0.2 um        213.0       76.9
irq                INV    ``spare_37_1``  37     144.8, 153.8  24.0 um       213.0       76.9
enable_read_n      NAND2  ``spare_22_3``  22     118.1, 113.5  0.5 um        332.2       176.9
enable_read        INV    ``spare_22_1``  22     118.4, 114.1  40.9 um       332.2       176.9
read_3_terms       AO22   ``spare_36_7``  36     118.6, 154.0  0.9 um        332.2       91.7
read_3_n           NOR2   ``spare_36_4``  36     119.6, 153.8  2.2 um        32.5        91.7
read_3             INV    ``spare_36_1``  36     118.2, 154.6  59.1 um       32.5        91.7
=================  =====  ==============  =====  ============  ============  ==========  =========

Spares used: 16 (INV 4, NAND2 5, NOR2 1, AOI21 2, OAI21 1, AO22 1, SDFH 2). Left: INV 36, BUF 40, NAND2 35, NOR2
39, AOI21 38, OAI21 39, AO22 39, SDFH 38, TIEHI 40, and every group's tie. ``read_3_n`` and ``read_3`` have the
least setup slack of the patch, 32.5 ps, on the read data path from HADDR with its 900 ps input budget.

Nets rerouted
-------------

The nets whose connections change, each of which keeps every wire and via it had and gains only branches (or, new,
is routed whole), in the order the edits touched them::

  eco2_net_status_next eco2_net_status_n clknet_leaf_19_clk_fabric net24448 _000124_ eco2_net_enable_next
  eco2_net_enable_n net27891 _008832_ _052940_ net21748 eco2_net_status_kept _019093_ eco2_net_status_kept_n
  eco1_net_readyout _035768_ eco2_net_enable_load_n eco2_net_enable_value net22485 eco2_net_enable_next_n
  _073391_ eco2_net_irq_n eco2_net_irq _019992_ _019881_ eco2_net_enable_read_n eco2_net_enable_read _035833_
  eco2_net_read_3_terms eco1_net_read_3 eco2_net_read_3_n eco2_net_read_3
  eco2_net_u_regs_u_revision_bits_0__u_low eco2_net_u_regs_u_revision_bits_1__u_high

The group tie nets that lost pins keep all their wire but the stubs of those pins, which stop below V4. Sign-off's
frozen check counts 41 nets rerouted: these, the tie nets that lost stubs and the two REVISION
tie nets that went with their last load.

Sign-off in the working build
-----------------------------

``make GRADE=1g1 ECO=eco2 signoff-level SIGNOFF_FLAGS="-j 6"``: every own check
passed (fanout, SLVT share, shift through every chain, combiner latency, four-state reset, cells by class, the
changed cones' proof, the GDS XOR), then::

  PASS  frozen       14 of 14 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for sedge_rad_1g1_eco2: run once with --record, and commit it
  SIGNOFF FAIL sedge_rad_1g1_eco2 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The record check fails until a ``--record`` run writes the level's row, which the release runs did (r28). The
frozen check gives 0 changes on ports, pins, pin order, outline, placement, base layers, clock tree (with the two
used flops excepted), V4 and M5 to M9.

==========================  ==============  ==============  ==============
slack (ps)                  SS              TT              FF
==========================  ==============  ==============  ==============
setup, func                 +18.9           +93.7           +122.2
hold, func                  +24.8           +16.9           +11.1
setup, shift                +683.8          +760.1          +798.7
hold, shift                 +24.8           +16.9           +11.1
==========================  ==============  ==============  ==============

Power at the workload (typical corner): 59.22 mW in all, 46.11 mW of it in the memories at
their typical-only views (an estimate), 13.10 mW in the standard cells: clock network
3.98 mW, registers 4.62 mW, logic 4.51 mW; leakage 1.44 mW of the total.
IR drop 1.63% on VSS (11.4 mV). The worst slew at SS is 236.2 ps on ``eco1_read_5/B1``, ECO 1's read-data gate, against 233.8 ps in release 1.4 and the 250 ps limit: the patch's own read gate is ``spare_36_1``, whose output wire to ``u_regs.ahb_hrdata[3]`` is 59 um. Fanout 32 at most on any pin.

Clocks (``make clock-figures``, each corner in a session of its own, on this run's parasitics), against release
1.4 (integration notes, r24):

=====================================  ======================  ======================
figure, SS / FF                        ``sedge_rad_1g1_eco2``  release 1.4
=====================================  ======================  ======================
``clk_core`` registers, mean           244.3 / 163.1           244.3 / 163.1
``clk_core`` skew at the registers     23.6 / 18.1             23.6 / 18.1
``clk_fabric`` registers, mean         119.5 / 81.1            119.3 / 81.0
=====================================  ======================  ======================

The new flops' clock nets: ``spare_36_8`` (IRQ_STATUS[3]) and ``spare_37_8`` (IRQ_ENABLE[3]) both on ``clknet_leaf_19_clk_fabric``, the leaf of ``u_regs.irq_status[0]`` to ``[2]``, which no clock gate drives. Chains: the 40 chains pass the shift through every chain; the ``clk_fabric`` chains hold 208 and 210 flops, the longest chain 377; the 38 unused spare flops are exempt by name.

The GDS XOR against release 1.4's GDS (``make gds-xor``, 43 layers, about 90 s) lists V1, M2, V2, M3, V3 and M4, and
a second stream of release 1.4's DEF has no difference from its build's GDS on any layer.

Not run on this level: the views in this record (r28 has them).