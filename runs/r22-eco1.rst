r22: functional ECO 1, the patch and the ECO stage on both released layouts
===========================================================================

Functional ECO 1 adds ASSOC[12] SINGLE_ESTIMATE and the REVISION register (the interface, section Change levels). It is
made as an ECO on the routed databases of release 1.2 (level ``sedge_rad_eco1``) and release 1.3
(``sedge_rad_1g1_eco1``). This record covers the work up to the release run (r24): the patches and the bench, the
comparison of the synthesized netlists, the ECO stage and its three rounds, and the first sign-off runs.

Start databases
---------------

``make base-check`` holds a grade's routed DEF, synthesized netlist and eleven stage stamps to the release's
(``eco/releases.sha256``, written from the release builds of r18 and r21), and the ECO stage waits for it. In the
working build the 1.0 GHz grade was rebuilt from synthesis once, after a change to a file that every stage reads
(since moved to ``tools/eco_hooks.tcl``): its DEF and netlist came out byte-equal to release 1.2's, its GDS
differed in the date fields of its records only, so the GDS is not among the compared files. r24 rebuilds both
grades in clean clones and compares them.

Sources and bench
-----------------

``make ECO=eco1 eco-sources`` applies ``eco/eco1_rtl.patch``, ``eco1_model.patch`` and ``eco1_bench.patch`` to a copy
of ``rtl/``, ``tb/`` and ``model/`` in ``build/eco1/src``. The RTL patch puts ``single_estimate`` at the top of the
configuration word (bit 168), so every present register keeps its name, and takes REVISION from ``srad_revision``,
eight pairs of kept tie cells.

- The locked bench on the patched RTL, before the bench patch (``signoff run --only lock,design,bench``): 11 of its
  12 runs pass, ``outcomes``, ``windows`` and ``stress`` among them (finding E1); ``ahb`` fails on
  ``register 038 read 00001f37, expected 00000f37``, the mask that finding E2 expected.
- With the bench patch, both ECO configurations pass lock, design and bench (16 of 16 items, 2,510 and 9,934
  cycles). Coverage is 100% of lines and 98.9% of branches (the seven branches left are those of the releases), and
  mutants 29 of 30 and 20 of 20 (27 and 19 counting the bench proper alone). The first draw left one survivor in the
  changed logic, ``candidate_count >= 2'd2`` stuck at 1 in the new retry condition; the case ``strict_quality``
  (the outcomes msgAs with QUALITY at 0xFFFF) was added and catches it.
- The patched bench on the frozen RTL fails in ``ahb`` (0x018 answers ERROR, ASSOC reads 0xF37) and in ``outcomes``
  (``case single_estimate msgA 1 report 2: expected 241804000000be8a, got 2254180000020b97``).
- ``make ECO=eco1 eco-cases-check`` regenerates every case with the patched model: the eight frozen cases come out
  unchanged with the bit at 0, and ``single_estimate`` and ``strict_quality`` equal the committed ones (10 s).

Registers that changed
----------------------

The patched RTL synthesized with each grade's settings, against the frozen netlist, register by register
(``make ECO=eco1 eco-registers``: both netlists' next states simulated from shared states, 131,072 patterns with
the AHB inputs drawn mostly from the register map; a finding tool, not a proof). Cone is the count of cells behind
the register's data, reset and clock-gate enable, up to registers, ports and memories, in the 1.0 GHz grade's
netlists (grade 1G1 in brackets where it differs).

==============================  ==========  ====================  ==============  ==============
register                        clock       change                cone, frozen    cone, patched
==============================  ==========  ====================  ==============  ==============
``u_regs.shadow[168]``          clk_fabric  new                   --              11 [13]
``u_regs.snapshot[168]``        clk_fabric  new                   --              7 [6]
``u_regs.u_cfg_rx.cfg[168]``    clk_core    new                   --              12
``u_regs.ahb_hrdata[0..31]``    clk_fabric  next state            20 to 141       19 to 143
``u_regs.data_index[0..4]``     clk_fabric  next state            18 [23]         17 [16]
``u_regs.data_write``           clk_fabric  next state            18 [23]         19
``u_regs.ahb_hreadyout``        clk_fabric  next state            19 [28]         18
``u_regs.ahb_hresp``            clk_fabric  next state            16 [28]         18
``u_assoc.state[0]``, ``[2]``   clk_core    next state            77, 118         79, 121 [79, 118]
``u_assoc.rpt_valid``           clk_core    next state            105 [106]       108
==============================  ==========  ====================  ==============  ==============

No register went missing, and the other 14,661 showed no difference. The read data bits change because a read of
0x018 now loads them; the other AHB registers because 0x018 is now a legal address.

The ECO stage
-------------

``make ECO=eco1 final`` runs ``flow/lib/eco_stage.tcl`` in one session on the grade's ``6_final.odb``:

1. ``scripts/eco_cones.py`` lists the three new registers' fan-in cones from the patched netlist, ending at registers,
   ports and memories, with the sixteen REVISION tie cells: 30 cells on the 1.0 GHz grade, 32 on grade 1G1. The
   stage copies them, and each new register becomes a scan flop on the leaf clock net of its median neighbour of the
   same clock gate (``clknet_leaf_13_clk_fabric``, ``_015750_`` and ``_015884_`` on the 1.0 GHz grade).
2. ``flow/eco1/edits.tcl`` turns each changed register's old next state into the new one with 40 gates: a decode of a
   transfer to 0x018 (seven), the data-phase and response registers (seven), the read data (REVISION's eight bits
   from their ties through AO22 cells, ASSOC[12] from the shadow bit's next state, and the read register's clock-gate
   enable; fifteen), and the association (eight), where the old next state enters at most two more gates. For the
   wide read data cone this is the change alone; the data-phase cones are small, but the old ones stay in use by
   the read data, so the change alone is smaller than a copy there too.
3. Gates that nothing reads any more are swept back from the nets that lost a load; none did, so no start cell was
   removed. Both ties of every REVISION bit are kept.
4. 400 spare cells in 40 groups of ten (INVx1, BUFx2, NAND2x1, NOR2x1, AOI21x1, OAI21x1, AO22x1, SDFHx1, TIEHIx1
   and the group's TIELOx1, which ties every input and clock pin of the group) at points spread over the rows, under
   dont_touch.
5. The new registers go into the chain of the nearest scan flop of their clock: chain 22 (``clk_core``) and chains
   38 and 39 (``clk_fabric``) gain a flop each, at 377 and 208 flops.
6. New cells are legalized with every start cell locked, the touched nets lose their wires, the incremental global
   route and the detailed route lay them, and a repair round follows on extracted wires, with sizes kept within the
   footprint and no cell moved. Then fill and the GDS, about five minutes in all.

Rounds
------

==================================================  ============================  ============================
round                                               flow, global route / final    found
==================================================  ============================  ============================
1. association edits on the old next state, three   -54.2 / +18.5 ps              the three association ends
   gates deep (1.0 GHz)                                                           behind 180 ps of new gates
2. the condition on the state taken from register   +23.4 / +32.8 ps              sign-off: 23 checks pass;
   outputs (1.0 GHz; 1G1: -32.6 / +16.4 ps)                                       equiv and rtl: rpt_valid
                                                                                  differs
3. report valid takes the state clock gate's        -- / +27.1 ps                 rpt_valid at +27.1 ps in the
   enable                                                                         flow, under the target
4. state bit 2 left out of the condition (bit 0     +23.5 / +32.8 ps (1G1: -21.9  sign-off: equiv and rtl pass
   set with bit 1 clear marks DECIDE from           / +16.4 ps)                   on both grades
   ESTIMATE)
==================================================  ============================  ============================

The flow's worst setup slack before the ECO is +32.8 ps on the 1.0 GHz grade and +16.4 ps on grade 1G1; round 4 keeps
both; the global route's estimate reads the three association ends lower than the extracted wires do. On grade 1G1
they missed by up to 16.9 ps after the detailed route, and the repair round
swapped four start cells in the old next state's cone to a faster threshold voltage (same footprint, no move).

Round 2's sign-off equivalence proved 14,707 of 14,708 registers and found ``u_assoc.rpt_valid`` different: the
report-valid flop loads in every cycle, while the state's data, which its term read, is of use only when the
state's clock gate opens. Round 3 adds the gate's enable to that term.

Sign-off before the release run
-------------------------------

- Round 2 on the 1.0 GHz grade (``build/signoff/dev_eco1``): every check passed but ``equiv`` and ``rtl`` (the register
  above), the bench checks (no bench patch yet) and ``record``. Setup func +37.6 ps at SS (worst path
  ``rst_fabric_n`` into the core's reset synchronizer), hold +11.1 ps at FF, standard-cell power 11.29 mW.
- The first ``frozen`` run failed ``clock_tree`` on 43 added sinks, the 40 spare flops and the three new registers;
  the configurations list them under ``except``, with the reason. ``placement`` passed: fill, which the stage takes out
  and puts back, is not among the start cells that it holds.
- Round 4: sign-off's ``equiv`` and ``rtl`` pass on the 1.0 GHz grade (``rtl`` with 2,314 of 45,683 compare points
  resting on 20,000 random cycles, as for the releases), and grade 1G1's whole run passed every check but the bench
  checks and ``record`` (``build/signoff/dev_1g1_eco1``).
- On round 2's layout, ``make ECO=eco1 check-routed check-fourstate cell-classes`` passed: combiner fanout 27, SLVT
  5.6%, the shift through every chain, 15 cycles of combiner latency, the four-state reset, and 79,207 cells in 18
  classes, of which 71 of the patch and 400 spare (round 4 has 73 of the patch on the 1.0 GHz grade and 75 on
  grade 1G1).

What did not work
-----------------

- The equivalence checker's own run on the ECO netlist (``make ECO=eco1 equivalence``) ended with no answer twice:
  after 20 minutes with the patched synthesis's hints and after 27 minutes with the grade's, both on round 2's netlist
  (``no relation between the registers was found``). Sign-off's ``equiv`` and ``rtl`` take its place for the ECO
  levels.
- A register-by-register comparison of the two netlists by the equivalence checker (``--paired``) gave no answer in
  171 s and a misleading list of differing points, so the comparison above is by simulation.
- The first ECO netlist named one patch cell and one patch net alike, which the database allows and the Verilog reader
  of sign-off's ``frozen`` check refused. Patch nets carry ``_net_`` in their names since.
