r26: metal-only ECO 2 on the 1.0 GHz grade (``sedge_rad_eco2``)
================================================================

ECO 2 adds ``IRQ_STATUS[3]`` ACCESS_ERROR and ``IRQ_ENABLE[3]`` and moves ``REVISION`` to 0x02, on the metal layers
alone, from the spare cells that ECO 1 placed. This record covers the level built on release 1.4's routed
database of ``sedge_rad_eco1``, the rounds that led to it, and its sign-off in the working build. r27 is the same
for grade 1G1, and r28 the release runs.

The change
----------

==================  ============================================================================================
register            change (interface, sections Registers and Change levels)
==================  ============================================================================================
IRQ_STATUS (0x00C)  bit 3 ACCESS_ERROR, W1C, reset 0: set at the edge that ends the address phase of a NONSEQ or
                    SEQ transfer that gets ERROR; a set wins over a clear at the same edge
IRQ_ENABLE (0x010)  bit 3, RW, reset 0; ``irq`` is high while IRQ_STATUS & IRQ_ENABLE is not zero
REVISION (0x018)    reads 0x02 (0x01 on the ECO 1 levels)
==================  ============================================================================================

Base
----

The working build was made from an empty build folder on this machine: ``make ECO=eco1 final`` rebuilt the grade
from synthesis and ECO 1 on it. ``base-check`` found the grade equal to release 1.2 in 13 files, and the ECO 1 DEF
equal to r25's hash (``7d502a31...6771``), the first comparison of that hash with another build. The GDS carries its
write time, so it is held by ``make ECO=eco2 gds-xor`` instead: a second stream of the ECO 1 DEF, XOR'd with the
build's GDS on all 43 layers, differs on none (S5).

Registers of the change
-----------------------

``make ECO=eco2 eco-registers`` (the doubly patched synthesis against ECO 1's, 131,072 random patterns) lists the
new ``u_regs.irq_enable[3]`` and ``u_regs.irq_status[3]`` and a changed next state on ``u_regs.irq``,
``u_regs.ahb_hrdata[0]``, ``[1]`` and ``[3]``, and on no other of the 14,703 registers.

Patch on spare types
--------------------

The new bits are held in spare scan flops, which have no reset and only QN, so each next state carries the fabric
reset in gates. ``flow/eco2/edits.tcl`` gives the patch, 12 gates and 2 flops on the 1.0 GHz grade, and
``scripts/eco_nets.py`` finds the release 1.4 nets it reuses by random simulation of the routed netlist:

=================  ==========================================================  ==============
function           what                                                        net
=================  ==========================================================  ==============
``status_write``   data phase of a write to IRQ_STATUS                         ``_039214_``
``enable_write``   data phase of a write to IRQ_ENABLE                         ``_052574_``
``status_read``    address phase decode of word 3                              ``_026445_``
``enable_read``    address phase decode of word 4                              ``_026447_``
refuse             HREADYOUT's next state as ECO 1 rebuilt it (S2)             ``eco1_net_readyout``
=================  ==========================================================  ==============

The fabric reset and ``ahb_hwdata[3]`` come from a copy behind their port buffers. The set term is ECO 1's
HREADYOUT next state, ``~(reset_n & refuse)``, so a read or write of REVISION, which ECO 1 answers OKAY, sets
nothing; the release 1.2 decode below it would have set the bit on every such read.

Bench
-----

``signoff run signoff/sedge_rad_eco2.toml --only lock,design,bench,coverage,mutants`` on the doubly patched RTL, in a
folder of its own: bench 16 of 16 (2,510 and 9,934 cycles, as before), lines 100%, branches 98.9%, mutants 29 of 30
and control 20 of 20; the survivor is the butterfly's positive clamp, as in every release. The grade's bench at
900 ps passes 16 of 16. A first run of coverage and mutants stopped during the bench with no verdict and no cause
found; the second passed. No mutant fell in the change's logic, so nine variants of ``srad_regs.sv`` were made by
hand and the ``ahb`` run failed on each: the release 1.2 decode as set term (S2), the flop clocked only on reads
(S3), clear winning over set, the set one cycle late, ``irq`` without bit 3, no reset on bit 3, the set without
``ahb_hsel``, the set without ``ahb_htrans``, and the clear from ``ahb_hwdata[2]``.

The patched bench on ECO 1's RTL (ECO 1's patches and only ECO 2's bench and model patches) fails as it must,
``FAIL bench 15 of 16 items passed``, first with::

  REVISION: register 018 read 00000001, expected 00000002 under mask ffffffff
  RW register: register 010 read 00000007, expected 0000000f under mask ffffffff
  IRQ_STATUS after ERROR transfers: register 00c read 00000004, expected 0000000c under mask ffffffff

Rounds
------

Each round rebuilt the three ECO stages from the edit (about 40 s in all) and read the flow's own timing of the
final database; the numbers are the flow's, at the slow corner, against 32.8 ps setup and 12.1 ps hold that the
same session gives on the ECO 1 database.

=====  ===============================================  ==============  ======================================
round  change                                           setup / hold    finding
=====  ===============================================  ==============  ======================================
1      nearest copy of the fabric reset by driver       11.1 / 12.1     the load went on ``net24270``, the
       place                                                            trunk of the copy that reaches the
                                                                        core's reset synchronizer: its
                                                                        max-delay path lost 21.7 ps
2      copies that feed no further buffer               17.8 / 12.1     ``_026932_`` is that path's leaf:
                                                                        still 15 ps lost
3      and a driver slack of 150 ps or more             32.8 / 12.1     ``_026936_`` taken; the rest of the
                                                                        patch has 197 ps or more
4      ``SE`` from a scan_en copy with the most slack   --              the router left 2 markers at anchors
       within 30 um                                                     beside old pins of the changed nets
5      anchors kept 0.5 um from old pins                32.1 / 12.1     router 0; the XOR lists V4 and M5:
                                                                        two stubs of leaving pins went up
                                                                        through V4
6      stubs stop below V4 and keep the wire their      32.7 / 12.1     router 0; masks V1, M2, V2, M3, V3,
       via lands on                                                     M4 only
=====  ===============================================  ==============  ======================================

Grade 1G1's rounds (r27) added three more rules to the same script: the scan enable of a new flop comes from the
nearest flop of its own clock whose SE pin has 100 ps of slack, a reused copy takes a load only below the fanout
limit of 32, and the branch route tries up to five further anchors for a net that it cannot close. Round 6's
database was built again with them; its assignment did not change.

Spare assignment
----------------

Each gate goes to the free spare of its type with the least wire to the nets it joins, flops first, then twice
more with the others placed. The wire is the routed branch length of the gate's output net; the slack is at the
gate's output in the final stage's timing (setup at SS, hold at FF).

=================  =====  ==============  =====  ============  ============  ==========  =========
cell               type   spare           group  place (um)    output wire   setup (ps)  hold (ps)
=================  =====  ==============  =====  ============  ============  ==========  =========
status flop        SDFH   ``spare_30_8``  30     172.0, 133.0  9.9 um        1446.5      30.8
enable flop        SDFH   ``spare_37_8``  37     146.2, 154.3  22.4 um       1463.1      36.9
status_kept        AOI21  ``spare_30_5``  30     170.8, 133.5  1.6 um        554.8       79.7
status_kept_n      NAND2  ``spare_30_3``  30     170.0, 134.3  21.6 um       348.4       98.5
status_next        NAND2  ``spare_23_3``  23     171.1, 113.8  67.9 um       220.0       98.5
enable_load_n      NAND2  ``spare_37_3``  37     144.6, 154.3  0.7 um        570.4       102.1
enable_value       OAI21  ``spare_37_6``  37     145.2, 153.8  73.8 um       570.4       102.1
enable_next_n      NAND2  ``spare_36_3``  36     118.3, 154.0  0.1 um        570.4       89.5
enable_next        INV    ``spare_36_1``  36     118.6, 154.0  28.5 um       570.4       89.5
irq_n              AOI21  ``spare_37_5``  37     145.3, 154.3  0.7 um        220.0       70.2
irq                INV    ``spare_37_1``  37     144.6, 154.6  28.8 um       220.0       70.2
read_3_terms       AO22   ``spare_30_7``  30     170.9, 134.1  0.7 um        557.0       79.7
read_3_n           NOR2   ``spare_30_4``  30     171.4, 133.5  1.0 um        197.2       79.7
read_3             INV    ``spare_30_1``  30     170.8, 133.2  32.0 um       197.2       79.7
=================  =====  ==============  =====  ============  ============  ==========  =========

Spares used: 14 (INV 3, NAND2 4, NOR2 1, AOI21 2, OAI21 1, AO22 1, SDFH 2). Left: INV 37, BUF 40, NAND2 36, NOR2
39, AOI21 38, OAI21 39, AO22 39, SDFH 38, TIEHI 40, and every group's tie.

Nets rerouted
-------------

The nets whose connections change, each of which keeps every wire and via it had and gains only branches (or, new,
is routed whole), in the order the edits touched them::

  eco2_net_status_next eco2_net_status_n clknet_leaf_16_clk_fabric net26638 _000185_ eco2_net_enable_next
  eco2_net_enable_n clknet_leaf_10_clk_fabric net26629 _008746_ _039214_ net23533 eco2_net_status_kept _026936_
  eco2_net_status_kept_n eco1_net_readyout _052574_ eco2_net_enable_load_n eco2_net_enable_value
  eco1_net__021861_ eco2_net_enable_next_n _064141_ eco2_net_irq_n eco2_net_irq _026445_ _026447_
  eco2_net_read_3_terms eco1_net_read_3 eco2_net_read_3_n eco2_net_read_3
  eco2_net_u_regs_u_revision_bits_0__u_low eco2_net_u_regs_u_revision_bits_1__u_high

The group tie nets that lost pins keep all their wire but the stubs of those pins, which stop below V4. Sign-off's
frozen check counts 38 nets rerouted: these, the tie nets that lost stubs and the two REVISION
tie nets that went with their last load.

Sign-off in the working build
-----------------------------

``make ECO=eco2 signoff-level SIGNOFF_FLAGS="-j 6"``: every own check
passed (fanout, SLVT share, shift through every chain, combiner latency, four-state reset, cells by class, the
changed cones' proof, the GDS XOR), then::

  PASS  frozen       14 of 14 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for sedge_rad_eco2: run once with --record, and commit it
  SIGNOFF FAIL sedge_rad_eco2 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The record check fails until a ``--record`` run writes the level's row, which the release runs did (r28). The
frozen check gives 0 changes on ports, pins, pin order, outline, placement, base layers, clock tree (with the two
used flops excepted), V4 and M5 to M9.

==========================  ==============  ==============  ==============
slack (ps)                  SS              TT              FF
==========================  ==============  ==============  ==============
setup, func                 +37.0           +181.6          +213.8
hold, func                  +26.6           +17.9           +11.1
setup, shift                +778.5          +856.8          +899.3
hold, shift                 +26.6           +17.9           +11.1
==========================  ==============  ==============  ==============

Power at the workload (typical corner): 53.83 mW in all, 42.55 mW of it in the memories at
their typical-only views (an estimate), 11.29 mW in the standard cells: clock network
3.13 mW, registers 4.09 mW, logic 4.07 mW; leakage 1.41 mW of the total.
IR drop 1.59% on VSS (11.1 mV). The worst slew at SS is 219.7 ps on ``eco1_read_3/B1``, a read-data gate of ECO 1 (limit 250 ps); fanout 32 at most on any pin (``_083426_/Y``, the reset copy that took one load, at the limit).

Clocks (``make clock-figures``, each corner in a session of its own, on this run's parasitics), against release
1.4 (integration notes, r24):

=====================================  ======================  ======================
figure, SS / FF                        ``sedge_rad_eco2``      release 1.4
=====================================  ======================  ======================
``clk_core`` registers, mean           244.6 / 164.0           244.6 / 164.0
``clk_core`` skew at the registers     30.0 / 22.7             30.0 / 22.7
``clk_fabric`` registers, mean         104.8 / 64.8            104.6 / 64.7
=====================================  ======================  ======================

The new flops' clock nets: ``spare_30_8`` (IRQ_STATUS[3]) on ``clknet_leaf_16_clk_fabric``, the leaf of ``u_regs.irq_status[0]``, and ``spare_37_8`` (IRQ_ENABLE[3]) on ``clknet_leaf_10_clk_fabric``, that of ``irq_status[1]`` and ``[2]``; no clock gate drives either. Chains: the 40 chains pass the shift through every chain; ``clk_fabric`` chains 38 and 39 hold 209 flops each and now invert (208 each in release 1.4), the longest chain 377 flops; the 38 unused spare flops are exempt by name.

The GDS XOR against release 1.4's GDS (``make gds-xor``, 43 layers, about 90 s) lists V1, M2, V2, M3, V3 and M4, and
a second stream of release 1.4's DEF has no difference from its build's GDS on any layer.

Not run on this level: the views in this record (r28 has them), and the own equivalence of the whole netlist, which the changed cones' proof replaces (``make eco-cone-proof``, 6 registers, 8 s).