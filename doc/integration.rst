Integration notes
=================

``sedge_rad`` detects two-step random access for one 100 MHz sector, and the SoC places four copies. Each is a hard
block of 263.52 x 166.32 um, long side east-west. Samples from the front-end FFT enter on the west edge, symbols and
reports leave on the east edge towards the PUSCH decoder and the control processor's queue, the AHB-Lite port is on
the north edge, and the scan ports, ``clk_core`` and ``rst_core_n`` are on the south edge. This page gives what the
chip needs to place, connect, time, power and test the block. Every figure names its run in ``runs/``. r12 is the whole sign-off
build that the layout, sign-off and power figures come from, and r13 read back its views and measured its clocks
(``make views-check``, ``make clock-figures``).

Placement and pins
------------------

The pin edges follow the data flow, so the block is placed unrotated (R0). Its signal pins sit on the die edge, on M4
on the east and west edges and on M5 on the north and south edges, each 0.024 um wide and 0.084 um deep, with 0.096 um
between neighbouring pins. The bits of a bus run in ascending order, south to north on the west and east edges and
west to east on the north and south edges. Offsets in the table are pin centres, measured along the edge from the
south-west corner of the die, as read from the routed DEF of r12.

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
rail   block (r12)          left for the chip
=====  ===================  ==================
VSS    1.42% (9.9 mV)       1.58% (11.1 mV)
VDD    0.79% (5.5 mV)       2.21% (15.5 mV)
=====  ===================  ==================

The block's drop was computed at sign-off's 54.5 mW, which is well above the power at the specification's memory
figures (below), so the share holds with margin as long as the memories draw what the specification states.

Power
-----

Power is sign-off's figure for the sustained workload of the testbench (53.8 us at 1 GHz and 500 MHz, typical corner,
activity from a simulation without cell delays, so glitch power is left out).

==============================================================  ========  ======================================
part                                                            power     source
==============================================================  ========  ======================================
standard cells, dynamic                                         11.78 mW  r12 sign-off (3.41 mW of it in the
                                                                          clock network)
standard cells, leakage                                         0.19 mW   r12 sign-off
memories at the specification's 1.2 mW per 256x128 macro (6)    9.20 mW   the specification
and 0.5 mW per 128x64 macro (4)
block, at the specification's memory figures                    21.2 mW   sum of the above
sign-off's figure                                               54.5 mW   r12 sign-off
==============================================================  ========  ======================================

Sign-off's 54.5 mW counts each memory at its typical-only Liberty power (33.3 mW for the ten, 1.29 mW of it leakage)
plus the specification's figure, 42.5 mW in the memories in all. Both memory figures are estimates, and the chip's
power budget should use the 21.2 mW line unless the real memories are known to draw more.

Clocks
------

``clk_core`` (1.0 GHz) and ``clk_fabric`` (500 MHz) are asynchronous to each other. Each has its own tree of SLVT
buffers in the block, and the four unit clock gates (``u_cg_corr``, ``u_cg_peak``, ``u_cg_dmrs``, ``u_cg_comb``) are
branches of the ``clk_core`` tree, as are the clock gates that synthesis added. The fourteen memory clock pins hang on
leaves of the register tree, each behind a buffer of its own (the Sedge-RAD specification, section Clock trees).

The table gives the arrival at the sinks from the clock pin in ps, midway between early and late, at the slow corner
(SS libraries) and the fast corner (FF libraries), each timed in a session of its own on r12's routed layout with
sign-off's parasitics. Skew is the largest less the least arrival at the registers of a clock.

=====================================  ======  =======================  =======================
sinks                                  count   slow: least, mean,       fast: least, mean,
                                               largest                  largest
=====================================  ======  =======================  =======================
``clk_core`` registers                 14,290  230.1, 252.6, 270.6      150.5, 165.5, 180.0
behind ``u_cg_corr``                   1,968   234.4, 251.7, 269.6      153.9, 164.9, 178.2
behind ``u_cg_peak``                   1,390   234.8, 252.3, 270.6      150.5, 162.4, 174.6
behind ``u_cg_dmrs``                   4,474   232.8, 252.3, 269.2      153.7, 165.4, 180.0
behind ``u_cg_comb``                   2,916   230.1, 245.6, 267.4      153.0, 162.9, 176.7
behind no unit gate                    3,542   239.9, 259.3, 270.3      155.5, 169.5, 178.6
``clk_core`` memory clock pins         14      295.9, 302.0, 307.3      188.8, 192.5, 195.6
``clk_core`` skew at the registers     --      40.5                     29.5
``clk_fabric`` registers               414     95.8, 110.9, 126.3       58.0, 68.3, 78.1
``clk_fabric`` skew at the registers   --      30.5                     20.1
=====================================  ======  =======================  =======================

These figures are the clock-figure part of r13, ``make clock-figures`` with three threads, about three minutes
a corner. It reads ``build/sedge_rad/6_final.def`` and sign-off's ``SS.spef`` and ``FF.spef`` from
``build/signoff/sedge_rad/parasitics/``, and writes ``build/sedge_rad/clocks/clock_figures.txt``.

The means and the skew equal sign-off's figures for r12. Sign-off's clock skew of 41 ps is the largest register spread
over both clocks, both modes and all corners, which is ``clk_core`` at the slow corner (40.5 ps here). Like this run,
it leaves out the memory clock pins and the clock gates. Counted with the memory pins, the ``clk_core`` spread at the
slow corner would be 77.2 ps, because the memory pins arrive about 50 ps after the register mean. That lateness stays
inside the block, whose timing sign-off closed with it. Sign-off's port skew of 19 ps is a different figure, the
distance from the mean to the furthest port register (``clk_core``, slow corner), and its clock slew of 29 ps is the
slowest clock-pin transition at the typical corner, which this run does not measure.

Balancing the chip's tree
^^^^^^^^^^^^^^^^^^^^^^^^^

The block's port budgets (650 ps on the west edge, 450 ps on the east edge and 900 ps on the north edge, below) count
from the mean clock arrival at the block's registers, not from its clock pins, and the time left outside the block is
counted from the same edge at the neighbour's registers. The chip's tree must therefore make the mean arrival at the
block's registers equal to the arrival at the registers across each interface. It delivers ``clk_core`` to the block's
pin 252.6 ps earlier than to the neighbours' registers at the slow corner and 165.5 ps earlier at the fast corner, and
``clk_fabric`` 110.9 ps and 68.3 ps earlier. Where the chip's tree cannot track the block's between corners, the
difference comes out of the budgets, so it should be balanced at both corners. The port registers lie within 19 ps of
the mean (r12), and the spread of the other registers does not reach the ports. The Liberty views carry the block's
insertion delay in their arcs, so the chip's timing sees the result directly.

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

Both resets are active low. ``rst_core_n`` may be asserted at any time and for any width. The block synchronizes it on
``clk_core``, so the core reset takes effect at the first ``clk_core`` edge after the pin falls and ends on the second
edge after it rises. ``rst_fabric_n`` is the AHB HRESETn, must be released synchronously to ``clk_fabric`` and must
stay low for at least four ``clk_fabric`` cycles with ``clk_core`` running, so that the core side sees it.

A core reset alone clears the core units and holds ``sym_valid`` and ``rpt_valid`` low, and ``sample_ready`` stays low
until the registers have resent the configuration, so no beat is taken in reset. The registers keep their contents. A
fabric reset alone clears the registers, and the core finishes the msgA in flight and then waits for a new commit with
``sample_ready`` low. Both together are the power-up reset. The outcome of each case, and the first cycle after each
reset, are given in the Sedge-RAD interface, section Resets.

Test
----

The block has full scan with 40 chains of SDFH flops (r12): chains 0 to 37 hold 376 ``clk_core`` flops each and chains
38 and 39 hold 207 ``clk_fabric`` flops each, so a chain never mixes clocks. ``scan_in[n]`` and ``scan_out[n]`` belong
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

The timing views are written one corner a session, from the ``func`` constraints with ``scan_en`` free, so that the
scan ports keep their arcs, and without the port drivers, which belong to the chip. Their setup and hold checks
already hold the block's 5% derates, while their clock-to-output delays are nominal: the chip's own 5% derate on the
view's delays brings them to the block's flat timing. The view cannot carry a ``set_max_delay -ignore_clock_latency``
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
* The DRC result of r12, since the kit's deck samples 92 of the die's 459 windows in each run.
