Integration notes
=================

``sedge_rad`` detects two-step random access for one 100 MHz sector, and the SoC places four copies. Each is a hard
block of 263.52 x 166.32 um, long side east-west. Samples from the front-end FFT enter on the west edge, symbols and
reports leave on the east edge towards the PUSCH decoder and the control processor's queue, the AHB-Lite port is on
the north edge, and the scan ports, ``clk_core`` and ``rst_core_n`` are on the south edge. This page gives what the
chip needs to place, connect, time, power and test the block. Every figure names its run in ``runs/``. r18 is the whole
sign-off build of release 1.2 that the layout, sign-off and power figures come from, and the same record gives its
views' read-back and its clock figures (``make views-check``, ``make clock-figures``). Release 1.2 replaces release
1.1 and has release 1.0's outline, pins, supply straps, port budgets and clock periods, as 1.1 had: its abstract was
compared with 1.0's pin by pin. The views that change are the netlist, parasitics, timing views, SDC files and scan
chain file. Release 1.3 adds speed grade 1G1 at 900 ps (r21), in the last section; the 1.0 GHz grade's
figures above stay those of release 1.2.

Placement and pins
------------------

The pin edges follow the data flow, so the block is placed unrotated (R0). Its signal pins sit on the die edge, on M4
on the east and west edges and on M5 on the north and south edges, each 0.024 um wide and 0.084 um deep, with 0.096 um
between neighbouring pins. The bits of a bus run in ascending order, south to north on the west and east edges and
west to east on the north and south edges. Offsets in the table are pin centres, measured along the edge from the
south-west corner of the die, as read from the routed DEF of r12 (release 1.0), and equal in r17 and r18.

=====  =====  ====  ==================  =============================================================
edge   layer  pins  offset (um)         ports, in order along the edge
=====  =====  ====  ==================  =============================================================
west   M4     131   63.180 to 75.660    ``sample_ready``, ``sample_last``, ``sample_valid``,
                                        ``sample_data[127:0]``
east   M4     66    113.676 to 119.916  ``rpt_ready``, ``rpt_valid``, ``rpt_data[63:0]``
east   M4     43    120.012 to 124.044  ``sym_ready``, ``sym_last``, ``sym_valid``, ``sym_data[39:0]``
north  M5     96    169.740 to 178.860  ``clk_fabric``, ``rst_fabric_n``, the ``ahb_*`` ports in
                                        alphabetical order, ``irq``
south  M5     40    159.468 to 163.212  ``scan_in[39:0]``
south  M5     4     163.308 to 163.596  ``scan_en``, ``rst_core_n``, ``clk_core``, ``scan_mode``
south  M5     40    163.692 to 167.436  ``scan_out[39:0]``
=====  =====  ====  ==================  =============================================================

The pin tracks start 0.012 um from the block's origin with a pitch of 0.048 um, as the platform's do, so with the same
tracks at the chip, an origin on a multiple of 0.048 um in both axes puts every pin on a chip track.

The block routes its signals on M2 to M7 and its supply mesh on M8 and M9. Its LEF abstract obstructs M1 to M7 over
the whole outline and, on M8 and M9, only the supply straps, so chip wiring may cross the block on M8 and M9 between
the straps and above M9. The chip's grid meets the block's M9 straps through V9.

Supplies
--------

``VDD`` and ``VSS`` are the block's M9 straps. There are 24 straps of each net, 1.6 um wide and 10.8 um apart, running
north-south from 2.15 um above the south edge to 1.36 um (``VDD``) or 2.15 um (``VSS``) below the north edge. Measured
from the west edge, ``VSS`` straps are centred at 7.56 um plus multiples of 10.8 um and ``VDD`` straps at 12.96 um
plus multiples of 10.8 um, so the nets alternate every 5.4 um with 3.8 um between neighbours. The block's M8 straps
run east-west at the same width, pitch and offsets in y. Outside the outline, a chip M9 grid with 10.8 um per net on
the same centres lines up with the block's straps, and chip straps on the Pad layer above the block land V9 cuts on
every strap they cross. The grid is built by ``flow/sedge_rad/pdn.tcl`` and derived in the Sedge-RAD specification,
section Power grid.

Sign-off's IR-drop run fed every M9 strap as an ideal source, so the chip must reach all 24 straps of each net. The
specification allows 3% static drop per rail (21 mV at 0.7 V), and the chip's drop to the straps adds to the block's,
which leaves the chip this share:

=====  ===================  ==================
rail   block (r18)          left for the chip
=====  ===================  ==================
VSS    1.59% (11.1 mV)      1.41% (9.9 mV)
VDD    0.75% (5.3 mV)       2.25% (15.7 mV)
=====  ===================  ==================

The block's drop was computed at sign-off's 53.8 mW, which is well above the power at the specification's memory
figures (below), so the share holds with margin as long as the memories draw what the specification states.

Power
-----

Power is sign-off's figure for the sustained workload of the testbench (53.8 us at 1 GHz and 500 MHz, typical corner,
activity from a simulation without cell delays, so glitch power is left out).

==============================================================  ========  ======================================
part                                                            power     source
==============================================================  ========  ======================================
standard cells, dynamic                                         11.16 mW  r18 sign-off (3.13 mW of it in the
                                                                          clock network)
standard cells, leakage                                         0.12 mW   r18 sign-off
memories at the specification's 1.2 mW per 256x128 macro (6)    9.20 mW   the specification
and 0.5 mW per 128x64 macro (4)
block, at the specification's memory figures                    20.5 mW   sum of the above
sign-off's figure                                               53.8 mW   r18 sign-off
==============================================================  ========  ======================================

Sign-off's 53.8 mW counts each memory at its typical-only Liberty power (33.3 mW for the ten, 1.29 mW of it leakage)
plus the specification's figure, 42.5 mW in the memories in all. Both memory figures are estimates, and the chip's
power budget should use the 20.5 mW line unless the real memories are known to draw more. Release 1.0 drew 11.97 mW
in the standard cells and 54.5 mW at sign-off (r12), release 1.1 11.64 and 54.2 mW (r17); r18 gives the power of all
three by group.

Clocks
------

``clk_core`` (1.0 GHz) and ``clk_fabric`` (500 MHz) are asynchronous to each other. Each has its own tree of SLVT
buffers in the block, and the four unit clock gates (``u_cg_corr``, ``u_cg_peak``, ``u_cg_dmrs``, ``u_cg_comb``) are
branches of the ``clk_core`` tree, as are the clock gates that synthesis added. The fourteen memory clock pins hang on
branches of their own from the root of their tree, ahead of the registers (the Sedge-RAD specification, section Clock
trees): the six grid memories from the root buffer's net through one driver, the profile memories from the
correlator's unit clock gate through one driver beside it.

The table gives the arrival at the sinks from the clock pin in ps, midway between early and late, at the slow corner
(SS libraries) and the fast corner (FF libraries), each timed in a session of its own on r18's routed layout with
sign-off's parasitics. Skew is the largest less the least arrival at the registers of a clock.

=====================================  ======  =======================  =======================
sinks                                  count   slow: least, mean,       fast: least, mean,
                                               largest                  largest
=====================================  ======  =======================  =======================
``clk_core`` registers                 14,290  230.4, 244.5, 260.4      153.5, 164.0, 176.2
behind ``u_cg_corr``                   1,968   233.8, 247.0, 257.7      156.9, 165.7, 173.0
behind ``u_cg_peak``                   1,390   233.6, 246.8, 256.2      155.0, 163.5, 169.5
behind ``u_cg_dmrs``                   4,474   234.4, 246.5, 258.9      158.3, 166.0, 176.2
behind ``u_cg_comb``                   2,916   233.5, 242.8, 256.5      154.9, 163.2, 175.2
behind no unit gate                    3,542   230.4, 241.3, 260.4      153.5, 161.3, 171.9
``clk_core`` memory clock pins         14      160.5, 206.3, 239.9      101.3, 131.2, 152.8
``clk_core`` skew at the registers     --      30.0                     22.7
``clk_fabric`` registers               414     100.8, 104.3, 109.1      60.9, 64.5, 67.7
``clk_fabric`` skew at the registers   --      8.2                      6.8
=====================================  ======  =======================  =======================

These figures are ``make clock-figures`` on r18, three threads, about three minutes a corner. It reads
``build/sedge_rad/6_final.def`` and sign-off's ``SS.spef`` and ``FF.spef`` from
``build/signoff/sedge_rad/parasitics/``, and writes ``build/sedge_rad/clocks/clock_figures.txt``.

The ``clk_core`` skew at the registers is 30.0 ps at SS, within the specification's tree target of 40 ps (70.9 ps in
release 1.1, 40.5 ps in release 1.0). Sign-off's clock skew figure is 30 ps, and its port skew 12.6 ps, within its bar
of 50 ps. Against release 1.1 the chip's tree sees the mean arrival at ``clk_core``'s registers 10.6 ps earlier at SS
(244.5 against 255.1 ps) and 6.1 ps earlier at FF (164.0 against 170.1 ps), and at ``clk_fabric``'s 8.9 and 5.3 ps
earlier (104.3 and 64.5 ps). Against release 1.0 ``clk_core``'s mean comes 8.1 ps earlier at SS and 1.5 ps earlier
at FF, and ``clk_fabric``'s 6.6 and 3.8 ps earlier. A chip tree balanced to release 1.1 must take these differences
up. Sign-off's clock slew is 30 ps, the slowest clock-pin transition at the typical corner, which this run does not
measure.

Balancing the chip's tree
^^^^^^^^^^^^^^^^^^^^^^^^^

The block's port budgets (650 ps on the west edge, 450 ps on the east edge and 900 ps on the north edge, below) count
from the mean clock arrival at the block's registers, not from its clock pins, and the time left outside the block is
counted from the same edge at the neighbour's registers. The chip's tree must therefore make the mean arrival at the
block's registers equal to the arrival at the registers across each interface. It delivers ``clk_core`` to the block's
pin 244.5 ps earlier than to the neighbours' registers at the slow corner and 164.0 ps earlier at the fast corner, and
``clk_fabric`` 104.3 ps and 64.5 ps earlier. Where the chip's tree cannot track the block's between corners, the
difference comes out of the budgets, so it should be balanced at both corners. The port registers lie within 12.6 ps
of the mean (r18), and the spread of the other registers does not reach the ports. The Liberty views carry the
block's insertion delay in their arcs, so the chip's timing sees the result directly.

Timing budgets
--------------

=====================  =================  ======================================
interface              budget outside     left inside the block
=====================  =================  ======================================
samples in, ready out  650 ps each way    350 ps less uncertainty (1 ns clock)
symbols, reports       450 ps each way    550 ps less uncertainty (1 ns clock)
AHB-Lite               900 ps each way    1,100 ps less uncertainty (2 ns clock)
scan ports, shift      2,500 ps each way  7,500 ps less uncertainty (10 ns clock)
=====================  =================  ======================================

Each port is taken as driven by a BUFx2 and as loading 4 fF. ``sample_ready``, ``sym_valid``, ``rpt_valid`` and every
data output come straight from a flop. ``sym_ready`` and ``rpt_ready`` reach the port registers and queue pops through
a few gates, within the 520 ps left after the input delay and uncertainty. Each port is timed against one clock, and
the two clocks meet only inside the block, through synchronizers and held handshake words.

Resets
------

Both resets are active low. ``rst_core_n`` may be asserted at any time and for any width, and is synchronized on
``clk_core`` inside the block. ``rst_fabric_n`` is the AHB HRESETn, must be released synchronously to ``clk_fabric``
and must stay low for at least four ``clk_fabric`` cycles with ``clk_core`` running, so that the core side sees it.

A core reset alone clears the core units and keeps the registers' contents. A fabric reset alone clears the
registers, and the core finishes the msgA in flight and then waits for a new commit with ``sample_ready`` low. Both
together are the power-up reset. The Sedge-RAD interface, section Resets, gives the edges at which the handshake
outputs fall and the core logic enters and leaves reset, what becomes of the msgA in flight, and the first cycle
after each reset.

Test
----

The block has full scan with 40 chains of SDFH flops (r18): chains 0 to 37 hold 376 ``clk_core`` flops each and chains
38 and 39 hold 207 ``clk_fabric`` flops each, so a chain never mixes clocks. Each chain keeps release 1.0's flops and
ends, but its order follows the clock tree, so the scan chain file of release 1.2 replaces 1.1's and 1.0's; 2,148 of
its flops are SDFHx2 or SDFHx3, sized by the layout's repair. ``scan_in[n]`` and ``scan_out[n]`` belong
to chain ``n``. Both clocks shift at 100 MHz from the tester with ``scan_en`` at 1, and capture is timed by the
functional constraints. ``scan_en`` is also the test enable of every clock gate, so every gate is open during shift.
SDFH has only an inverted output, so the data inverts at every flop of a chain, and the scan chain description among
the views describes each chain.

Every core register resets synchronously, so the chains control the reset like any other data. The two flops of the
core reset synchronizer are the only ones left off the chains. The shift constraints assume that the tester holds
``scan_en`` and ``scan_mode`` high and both resets inactive (high) while it shifts. ``scan_mode`` is read by no logic
in the block and only selects the shift mode in the constraints. The memories have no built-in self-test in this
block.

Views
-----

``make views`` builds the hand-off views from the routed database into ``build/sedge_rad/views/``, and ``make
views-check`` reads each one back. The record of that read-back in ``runs/`` gives its figures and the differences that
a view cannot model.

===============================  ==================================================================================
file                             contents
===============================  ==================================================================================
``sedge_rad.gds``                merged layout with fill; the memories are empty cells, since the kit has no layout
                                 for them
``sedge_rad.lef``                abstract: signal pins, M1 to M7 blocked over the whole block, the M8 supply straps
                                 as obstructions, ``VDD`` and ``VSS`` pins on the M9 straps
``sedge_rad_slow.lib``           timing view at SS, 0.63 V, 100 C
``sedge_rad_fast.lib``           timing view at FF
``sedge_rad.v``                  routed netlist, without fill, decap and tap cells
``sedge_rad.spef``               parasitics of the routed block, for both corners (the kit has one set of rules)
``sedge_rad_MODE_CORNER.sdc``    constraints of ``func`` and ``shift`` at ``slow`` and ``fast``, as sign-off times them
``sedge_rad_scan_chains.txt``    each chain's clock, length, ports, flop order and inversions
===============================  ==================================================================================

Each Liberty file holds the cell ``sedge_rad`` in a library named after the level and the corner
(``sedge_rad_slow`` and ``sedge_rad_fast`` here). The timing views are written one corner a session, from the ``func`` constraints with ``scan_en`` free, so that the
scan ports keep their arcs, and without the port drivers, which belong to the chip. Their setup and hold checks
already hold the block's 5% derates, while their clock-to-output delays are nominal: the chip's own 5% derate on the
view's delays brings them to the block's flat timing. The timing model leaves out paths through an arc between two outputs of one
cell (an adder's carry to its sum), so each input check that falls short of the worst path timed in the same session
is raised to it; on release 1.3's views that raised ``sym_ready``'s setup by up to 13.5 ps (r23). The view cannot carry a ``set_max_delay -ignore_clock_latency``
bound. ``rst_fabric_n`` into the core's reset synchronizer and ``scan_en`` into the other clock's flops stand in it as
plain setup checks, and ``rst_core_n``'s recovery check as a setup check, so the chip should give those paths the
block's own exceptions.

Each SDC file is the block's source constraints as sign-off reads them for that mode, written out with the port
budgets resolved. Port delays count from one register's clock pin, the one nearest the mean clock arrival at that
corner, so the slow and fast files name different pins.

In the scan chain file, position 1 is nearest ``scan_in``. A flop marked as inverted holds the complement of the bit
that entered ``scan_in``, and a chain marked as inverting gives that complement at ``scan_out``.

Estimates
---------

The following figures rest on incomplete models or samples and are estimates:

* Every path and figure that touches a memory, including the memory clock pins' arrivals above. The memories have
  typical-only Liberty views, timed with a 10% derate at every corner.
* The memories' power, and with it the block's power and IR drop, taken from those views plus the specification's
  figures.
* The standard cells' power, whose activity comes from a simulation without cell delays.
* The DRC result of r18, since the kit's deck samples 92 of the die's 459 windows in each run.

Speed grade 1G1
---------------

``sedge_rad_1g1`` is the same block with ``clk_core`` closed at 900 ps (1.11 GHz) at SS, 0.63 V, 100 C. Its outline,
pins, supply straps, layers, port budgets, drivers and loads are the 1.0 GHz grade's, so everything above about
placement, pins, supplies, resets and test holds for it. ``scripts/compare_abstracts.py`` finds its LEF abstract
equal to release 1.0's in outline and all 422 pins (r21). Its views come from ``make GRADE=1g1 views`` into
``build/sedge_rad_1g1/views/`` under the same file names. The cell is ``sedge_rad`` in both grades and the Liberty
library takes the level's name and the corner (``sedge_rad_slow``, ``sedge_rad_1g1_fast``), so a chip takes one
grade's views or the other's. The chip must feed it a 900 ps ``clk_core``; the fabric
clock and scan shift are unchanged.

=====================================  ======================  ======================
figure (r21, sign-off)                 1G1                     1.0 GHz (r18)
=====================================  ======================  ======================
IR drop, VSS                           1.63% (11.4 mV)         1.59% (11.1 mV)
IR drop, VDD                           0.84% (5.9 mV)          0.75% (5.3 mV)
left for the chip, VSS / VDD           1.37% / 2.16%           1.41% / 2.25%
standard cells at the workload         13.10 mW                11.28 mW
of it the clock network                3.98 mW                 3.13 mW
standard-cell leakage                  0.15 mW                 0.12 mW
sign-off's total                       59.2 mW                 53.8 mW
block at the specification's memory    22.3 mW                 20.5 mW
figures
=====================================  ======================  ======================

The memories draw 46.1 mW at sign-off (typical-only views plus the specification's figures, an estimate), against
9.2 mW by the specification. The chip's power budget should use the 22.3 mW line unless the real memories are known to
draw more.

Mean clock arrival at the registers in ps from the clock pin, at the slow and fast corners (``make GRADE=1g1
clock-figures`` on r21 with sign-off's parasitics):

=====================================  ===================  ===================  ====================
sinks                                  1G1, SS / FF         1.0 GHz, SS / FF     1G1 less 1.0 GHz
=====================================  ===================  ===================  ====================
``clk_core`` registers, mean           244.3 / 163.1        244.5 / 164.0        -0.2 / -0.9
``clk_core`` skew at the registers     23.6 / 18.0          30.0 / 22.7          --
``clk_fabric`` registers, mean         119.2 / 81.0         104.3 / 64.5         +14.9 / +16.5
``clk_fabric`` skew at the registers   12.7 / 12.7          8.2 / 6.8            --
=====================================  ===================  ===================  ====================

A chip tree balanced to the 1.0 GHz grade needs no change on ``clk_core`` for the grade, within 1 ps, but must deliver
``clk_fabric`` to the grade's pin 14.9 ps (SS) and 16.5 ps (FF) earlier than to the 1.0 GHz grade's. The port
registers lie within 10.0 ps of the mean. Inside the block the grade keeps 100 ps less for each core port path than
the 1.0 GHz grade: 250 ps for ``sample_*`` and 450 ps for ``sym_*`` and ``rpt_*``, less uncertainty. Its worst
setup path at sign-off is ``sym_ready`` into the symbol queue's count, with +19.7 ps.

Functional ECO 1
----------------

``sedge_rad_eco1`` and ``sedge_rad_1g1_eco1`` are releases 1.2 and 1.3 with functional ECO 1 made on their routed
databases (run records r22 and r24). Outline, pins and their order, the supply straps on M8 and M9, the clock trees,
the port budgets, drivers and loads are those of their releases, so everything above holds for them but what this
section says. Sign-off's frozen check holds the ports, pins, pin order, outline, the place of every start cell and
M8 and M9 to the release, and the clock tree but for the sinks listed below. ``scripts/compare_abstracts.py`` finds
both levels' LEF abstracts equal to release 1.0's in outline and all 422 pins (r24).

Registers and revision
^^^^^^^^^^^^^^^^^^^^^^

The ECO levels add ``REVISION`` at 0x018 and ``ASSOC[12]`` SINGLE_ESTIMATE (the interface, section Change levels). A
read of 0x018 tells the levels apart: releases 1.2 and 1.3 answer ERROR there, the ECO levels OKAY with 0x00000001.
Driver code that writes 0 to the unused bits of ASSOC sees no change in behaviour.

REVISION's eight bits come from the cells ``u_regs.u_revision.bits[N].u_high`` (TIEHIx1) and ``.u_low`` (TIELOx1),
placed side by side, both kept. Bit N of the read register takes its value through pin A2 of the AO22 cell
``eco1_read_N``, which is wired to ``u_high`` for bit 0 and to ``u_low`` for bits 1 to 7. A later metal-only change
sets another level by moving those A2 connections from one tie of the pair to the other, on the signal layers alone.
Bits 31 to 8 read 0.

Scan chains
^^^^^^^^^^^

The three new registers are scan flops, each stitched in front of the nearest chained flop of its clock, so three
chains gain one flop and their inversion changes. Test patterns must be made again from each ECO level's scan chain
file.

==============================  =================================  =================================
new register                    ``sedge_rad_eco1``                 ``sedge_rad_1g1_eco1``
==============================  =================================  =================================
``u_regs.u_cfg_rx.cfg[168]``    chain 22, position 297             chain 16, position 132
``u_regs.shadow[168]``          chain 38, position 182             chain 39, position 70
``u_regs.snapshot[168]``        chain 39, position 126             chain 39, position 3
chains after the ECO            22: 377 flops, inverting;          16: 377 flops, inverting;
                                38 and 39: 208 flops, not          39: 209 flops, inverting
                                inverting
==============================  =================================  =================================

Each takes its clock from the leaf clock net of a neighbour of the same clock gate or clock (``clk_fabric`` leaf
nets for the shadow bit, the snapshot's and the core copy's clock gate outputs for the others); these are the only
sinks that the clock trees gain, besides the spare flops' tied clock pins.

Spare cells
^^^^^^^^^^^

Each ECO level holds 400 spare cells for later metal-only changes, about 0.5% of its cells, in 40 groups of ten
named ``spare_G_K``:

====  ===============  ====================================================================
K     cell             use
====  ===============  ====================================================================
1     INVx1            inverter
2     BUFx2            buffer
3     NAND2x1          two-input NAND
4     NOR2x1           two-input NOR
5     AOI21x1          and-or-invert
6     OAI21x1          or-and-invert
7     AO22x1           2:1 multiplexer, with the group's inverter on the select (the kit has
                       no multiplexer cell)
8     SDFHx1           scan flop
9     TIEHIx1          constant 1
tie   TIELOx1          constant 0; its net ``spare_G_low`` ties every input and clock pin of
                       the group
====  ===============  ====================================================================

The groups stand at 40 of the 80 points of a 10 by 8 grid over the core, leaving out the points within 5 um of a
memory, each legalized into free sites around its point; ``runs/layout_eco1.png`` and ``runs/layout_1g1_eco1.png``
show them in magenta. The spare cells are under dont_touch in the database, so repair leaves them alone, and their
outputs are open. A metal-only change takes the pins of the cells it needs off ``spare_G_low`` and wires them to the
logic on M1 to M7; a spare flop takes its clock from the nearest leaf clock net of its domain and ``SE`` from the
``scan_en`` tree, and joins a chain if it must be scanned. The spares draw leakage only, 0.04 uW on each level at the workload (r24).

The chain check and the views' read-back exempt the ``spare_`` prefix, since the spare flops are on no chain until a
change uses them.

Clocks and figures
^^^^^^^^^^^^^^^^^^

Mean clock arrival and register skew in ps (``make ECO=eco1 clock-figures``, each corner in a session of its own, with
the parasitics of sign-off runs on r24's layouts), against the releases (r18, r21):

=====================================  ======================  ======================  ======================  ======================
figure, SS / FF                        ``sedge_rad_eco1``      release 1.2             ``sedge_rad_1g1_eco1``  release 1.3
=====================================  ======================  ======================  ======================  ======================
``clk_core`` registers, mean           244.6 / 164.0           244.5 / 164.0           244.3 / 163.1           244.3 / 163.1
``clk_core`` skew at the registers     30.0 / 22.7             30.0 / 22.7             23.6 / 18.1             23.6 / 18.0
``clk_fabric`` registers, mean         104.6 / 64.7            104.3 / 64.5            119.3 / 81.0            119.2 / 81.0
=====================================  ======================  ======================  ======================  ======================

A chip tree balanced to a release needs no change for its ECO level. Power, IR drop and the other figures are in
the README's tables and r24.

Views
^^^^^

``make ECO=eco1 views`` (``GRADE=1g1`` for the grade) writes each ECO level's views under the same file names into
its own build folder. Every level's Liberty library carries its name and the corner, ``sedge_rad_eco1_slow`` or
``sedge_rad_1g1_eco1_fast`` for instance, and the cell stays ``sedge_rad``, so a chip takes any level's views in
place of another's.

Metal-only ECO 2
----------------

``sedge_rad_eco2`` and ``sedge_rad_1g1_eco2`` are release 1.4's ECO 1 levels with metal-only ECO 2 made on their
routed databases (run records r26 and r27). No cell is added, removed, moved or resized, the fill is the same, and
the change is drawn on V1, M2, V2, M3, V3 and M4 alone: an XOR of every GDS layer against release 1.4's finds those
six layers and no other, so a wafer held before V1 can be finished with the ECO's masks. Everything above and in
the section on functional ECO 1 holds for the ECO 2 levels but what this section says.

Registers and revision
^^^^^^^^^^^^^^^^^^^^^^

``IRQ_STATUS[3]`` ACCESS_ERROR and ``IRQ_ENABLE[3]`` are new, and ``REVISION`` reads 0x00000002 (the interface,
sections Registers and Change levels). A refused transfer, which gets ERROR, sets ACCESS_ERROR at the edge where
``ahb_hresp`` rises; software clears it with a write of 1 to bit 3. A driver that writes 0x7 to ``IRQ_ENABLE``
sees no change; one that writes all ones also enables ACCESS_ERROR. The read of 0x018 tells the three levels apart:
ERROR on releases 1.2 and 1.3, 0x00000001 on the ECO 1 levels, 0x00000002 on the ECO 2 levels.

REVISION's bits 0 and 1 changed by moving pin A2 of ``eco1_read_0`` from ``u_regs.u_revision.bits[0].u_high`` to
``.u_low``, and that of ``eco1_read_1`` from ``bits[1].u_low`` to ``.u_high``. The two ties left without a load
keep their cells and places.

Spare cells used and left
^^^^^^^^^^^^^^^^^^^^^^^^^

=========================  ===================================  ===================================
                           ``sedge_rad_eco2``                   ``sedge_rad_1g1_eco2``
=========================  ===================================  ===================================
``IRQ_STATUS[3]``          ``spare_30_8``                       ``spare_36_8``
``IRQ_ENABLE[3]``          ``spare_37_8``                       ``spare_37_8``
spare cells used           14, in groups 23, 30, 36 and 37      16, in groups 22, 29, 35, 36 and 37
left, by type              INV 37, BUF 40, NAND2 36, NOR2 39,   INV 36, BUF 40, NAND2 35, NOR2 39,
                           AOI21 38, OAI21 39, AO22 39,         AOI21 38, OAI21 39, AO22 39,
                           SDFH 38, TIEHI 40                    SDFH 38, TIEHI 40
=========================  ===================================  ===================================

The used spares stand in the north half, beside the register block; ``runs/layout_eco2.png`` and
``runs/layout_1g1_eco2.png`` mark them in yellow and the spares left in magenta. Every group keeps its tie and
its TIEHI cell, and the unused pins of every group stay on ``spare_G_low``. The build's ``eco/spares_used.txt``
and ``eco/spares_left.txt`` list them by name.

Scan chains
^^^^^^^^^^^

The two new registers are spare scan flops with only an inverted output, each stitched in front of the nearest
chained flop of its leaf clock net. On ``sedge_rad_eco2`` ``spare_30_8`` goes in front of ``u_regs.msga_count[4]``
and ``spare_37_8`` in front of ``u_regs.shadow[45]``, so the ``clk_fabric`` chains 38 and 39 hold 209 flops each
and invert. On ``sedge_rad_1g1_eco2`` they go in front of ``u_regs.shadow[3]`` and ``u_regs.shadow[160]``, and the
``clk_fabric`` chains hold 208 and 210 flops. Test patterns must be made again from each ECO 2 level's scan chain
file.

Clocks
^^^^^^

Both new flops take their clock from a leaf net of ``IRQ_STATUS[0]`` to ``[2]``, which no clock gate drives:
``clknet_leaf_16_clk_fabric`` and ``clknet_leaf_10_clk_fabric`` on ``sedge_rad_eco2``, ``clknet_leaf_19_clk_fabric``
for both on ``sedge_rad_1g1_eco2``. They are the only sinks that the clock trees gain. The branches to them are
on M2 to M4, and every old clock wire, M4 to M7 included, is as release 1.4 drew it. The clock figures equal
release 1.4's within 0.3 ps (README, r26, r27), so a chip tree balanced to release 1.4 needs no change.

Views
^^^^^

``make ECO=eco2 views`` (``GRADE=1g1`` for the grade) writes the ECO 2 levels' views as for ECO 1, with the Liberty
libraries ``sedge_rad_eco2_slow`` and so on. Their LEF abstracts equal ECO 1's in outline and all 422 pins (r28).

Metal-only ECO 4
----------------

``sedge_rad_eco4`` and ``sedge_rad_1g1_eco4`` are release 1.5's ECO 2 levels with metal-only ECO 4 made on their
routed databases (run records r31 and r32). They replace release 1.6's ECO 3 levels. As for ECO 2, no cell is added,
removed, moved or resized, and the change is drawn on V1, M2, V2, M3, V3 and M4 alone. Everything above holds for
the ECO 4 levels but what this section says. ``REVISION`` still reads 0x00000002, so software cannot tell an ECO 4
level from an ECO 2 level.

Core reset
^^^^^^^^^^

Two plain stages follow the core reset synchronizer, and the core logic enters reset two edges after the
synchronizer falls. ``sample_ready``, ``sym_valid`` and ``rpt_valid`` fall at the first edge, through their
registers, so their fall is timed like any other output and keeps the port budgets. The combiner's clock gate,
which clocks ``sym_valid``, opens at that edge too, so the three outputs fall there at power-up as well, whatever
state the flops come up in. The interface description,
section Resets, gives the edges. The Liberty views still carry no arc from ``rst_core_n``, which is asynchronous.

Spare cells used and left
^^^^^^^^^^^^^^^^^^^^^^^^^

=========================  ===================================  ===================================
                           ``sedge_rad_eco4``                   ``sedge_rad_1g1_eco4``
=========================  ===================================  ===================================
two plain stages           SDFH ``spare_24_8`` (``seen_n``),    SDFH ``spare_22_8`` (``seen_n``),
                           ``spare_23_8`` (``rst_logic_n``),    ``spare_15_8`` (``rst_logic_n``),
                           INV ``spare_23_1``, ``spare_24_1``   INV ``spare_15_1``, ``spare_23_1``
AND of the three stages    NAND2 ``spare_24_3``, NOR2           NAND2 ``spare_16_3``, NOR2
                           ``spare_23_4``                       ``spare_16_4``
copies to the edges        BUF ``spare_23_2``, ``spare_14_2``   BUF ``spare_16_2``, ``spare_14_2``
                           (west), ``spare_24_2``,              (west), ``spare_30_2``,
                           ``spare_25_2`` (east)                ``spare_32_2`` (east)
handshake registers        on the reset pins of their next      INV ``spare_14_1`` for
                           state                                ``sample_ready``'s, AO22
                                                                ``spare_32_7`` in front of
                                                                ``rpt_valid``'s data input
combiner's clock gate      BUF ``spare_16_2``, AO22             BUF ``spare_23_2``, AO22
enable                     ``spare_23_7``, NAND2 ``spare_15_3`` ``spare_23_7``, NAND2 ``spare_15_3``
ECO 1's reset inverter     on ``rst_logic_n``                   INV ``spare_16_1`` from the tree's
                                                                first net
spare cells used           13                                   16
=========================  ===================================  ===================================

``runs/layout_eco4.png`` and ``runs/layout_1g1_eco4.png`` mark the spares used by ECO 4 in yellow and those left in
magenta. The build's ``eco/spares_used.txt`` and ``eco/spares_left.txt`` list them by name.

Scan chains and clocks
^^^^^^^^^^^^^^^^^^^^^^

The two new stages are spare scan flops whose scan pins stay on their group's tie, so the scan chains are ECO 2's.
They join no chain, like the synchronizer's two stages, and the core reset reaches the registers through four flops
outside the chains, which test generation must treat as sequential depth on the reset. The flops take their clock
from ungated nets of the core clock tree: both from the synchronizer's leaf net ``clknet_leaf_47_clk_core`` on
``sedge_rad_eco4``, and on ``sedge_rad_1g1_eco4`` the last stage from ``clknet_leaf_46_clk_core``, one buffer above
the synchronizer's leaf, and the other from ``clknet_leaf_103_clk_core``. They are the only sinks that the clock
trees gain. The mean insertion delays stay as release 1.5's and so does the skew of the 1.0 GHz level, so a chip
tree balanced to release 1.5 needs no change. On grade 1G1 the early stage is the earliest sink, and the register
skew of ``clk_core`` at SS grows from 23.6 to 35.2 ps (README, r31).

Views
^^^^^

``make ECO=eco4 views`` (``GRADE=1g1`` for the grade) writes the ECO 4 levels' views as for ECO 2, with the Liberty
libraries ``sedge_rad_eco4_slow`` and so on. ``make views-check`` reads back 12 of 12 parts on ``sedge_rad_eco4``
and 11 of 12 on ``sedge_rad_1g1_eco4`` (r32). On the grade the hand-off SPEF, which is the flow's own extraction,
times the core reset tree's path to ``u_assoc.rpt_valid`` at -9.5 ps at the slow corner with the functional
constraints, where sign-off's parasitics give +9.6 ps. A chip that times the block flat with that SPEF sees this
path fail, and should take sign-off's figure or extract the block again.
