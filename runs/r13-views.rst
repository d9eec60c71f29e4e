r13: hand-off views of release 1.0, their read-back, and the clock figures
==========================================================================

The views were built from the routed database of r12 in its own build folder, after ``make signoff`` had built and
signed off that layout (the same bytes as r10's, which r11 signed off). ``make views views-check VIEW_THREADS=4`` took
803 s: seven sessions of the place-and-route tool wrote the views (one for the layout views, one for each corner's
Liberty view, one for each mode at each corner), and the read-back passed all 12 of its parts. The same commands on
r10's build, while the scripts were written, gave the same figures. ``make clock-figures`` then measured the clocks on
r12's database with sign-off's parasitics of r12.

=============================  =====================================================  ===================================
view                           holds                                                  read back by
=============================  =====================================================  ===================================
``sedge_rad.gds``              the merged, filled layout, the same bytes that         KLayout, ``check_views_gds.py``
                               sign-off's DRC and LVS read in r12
``sedge_rad.lef``              420 signal pins, obstructions, supply pins             OpenROAD, on a scratch design
``sedge_rad_slow.lib``,        one cell: 806 port arcs at each corner, clock tree     OpenSTA, on a scratch design,
``sedge_rad_fast.lib``         paths, pulse widths, minimum period                    against flat timing
``sedge_rad.v``                88,849 instances, no fill, decap or tap cells          OpenROAD and OpenSTA; sign-off's
                                                                                      gate simulation
``sedge_rad.spef``             the flow's extraction of the routed block              OpenSTA, with the netlist
``sedge_rad_MODE_CORNER.sdc``  func and shift at slow and fast                        OpenSTA, with the netlist and SPEF
``sedge_rad_scan_chains.txt``  40 chains, 14,702 flops in shift order                 OpenROAD, on the netlist
=============================  =====================================================  ===================================

Abstract
--------

The LEF was read into a session of its own with the technology LEF, and a scratch design holding one instance of the
block was linked from the netlist's port list. Every port bit of the netlist has a pin, every pin lies on the edge and
layer that the pin table of the integration notes gives it, and there is no other pin but the two supplies.

=====  ===========================================  =====  =====
edge   ports                                        layer  pins
=====  ===========================================  =====  =====
west   ``sample_*``                                 M4     131
east   ``sym_*``, ``rpt_*``                         M4     109
north  ``ahb_*``, ``irq``, ``clk_fabric``,          M5     96
       ``rst_fabric_n``
south  ``scan_*``, ``clk_core``, ``rst_core_n``     M5     84
=====  ===========================================  =====  =====

M1 to M7 are blocked over the whole block. The abstract as the place-and-route tool writes it also blocked M8 and M9 over the whole
block, the M9 supply pins included, against the integration notes, which let the chip route across the block between
the supply straps. The views stage now gives those two layers back: M8 keeps its supply straps as obstructions (28% of
the area), and M9 holds only the ``VDD`` and ``VSS`` pins, 24 straps each.

Scan chains
-----------

The description is traced forward on the routed database by the views stage and read back on the netlist view,
backwards from each flop's SI pin, through buffers and inverters, to the flop or port before it. All 40 chains and all
14,702 scan flops of the netlist agree with it, flop order and inversions included: 38 chains of 376 flops on the rising
edge of ``clk_core``, which do not invert, and 2 of 207 flops on ``clk_fabric``, which do. Every flop's SE comes from
``scan_en``.

Constraints
-----------

Each SDC file is the mode's source constraints read as sign-off reads them, with the port budgets resolved against the
routed clock tree. Against the constraints that sign-off wrote out in r12 (``timing/MODE/CORNER/effective.sdc``), all
1,281 lines of ``func`` and 1,276 of ``shift`` are the same at both corners, but for the register whose clock pin the
core ports count from. The flow picks ``u_corr.lane_datapath[0].u_cmul.ir_low[24]`` at SS and ``ir_low[22]`` at FF,
where sign-off picked ``u_corr.peak_high[62]`` and ``u_grid.bank_wdata[394]``. The clock reaches the two registers
of a corner within 0.6 ps of each other at SS and 0.4 ps at FF, midway between early and late.

Read on the netlist view with the SPEF, every file matched every name, and every driver with loads had parasitics:

=====  ======  ========  ========  ====================================
mode   corner  setup ps  hold ps   sign-off r12, same mode and corner
=====  ======  ========  ========  ====================================
func   slow    +16.0     +31.8     setup +24.2, hold +31.2
func   fast    +208.6    +10.1     setup +208.0, hold +9.4
shift  slow    +814.0    +53.8     setup +773.7, hold +31.2
shift  fast    +912.7    +16.7     setup +898.1, hold +9.4
=====  ======  ========  ========  ====================================

The func setup figure is the flow's own (+15.9 ps at 6_final). Sign-off extracts the layout afresh, with its own via
resistances, so it reads 8 ps more. The shift figures cover less than sign-off's. In the shift mode OpenSTA passes no
rising edge through a clock gate whose SE is held at 1, so 25,428 pins of the gates and of the registers behind them
go untimed here, and 1,142 more that are fed only from them. The check counts those apart and fails on any other
unconstrained endpoint. Sign-off times them.

Liberty views
-------------

Each view was read by OpenSTA into a scratch design that holds one instance of the block, with the constraints that
the view was made from less what names the inside of the block. Its port arcs were then set against flat timing of the
netlist view with the SPEF, under the same constraints, at the same corner. An arc is the data delay from the port plus
the check's margin less the capture clock's latency (setup and hold), or the port's arrival from the clock's edge
(clock-to-output, late and early). All 806 arcs of flat timing are in each view, and no other. The largest difference,
view less flat timing, of each interface:

=========  ========  =======  ==========  ==========  ========  =======  ==========  ==========
interface  SS setup  SS hold  SS late     SS early    FF setup  FF hold  FF late     FF early
=========  ========  =======  ==========  ==========  ========  =======  ==========  ==========
samples    +0.0      -0.0     +0.4        -0.1        +0.0      -0.0     +0.2        -0.1
symbols    -0.0      +0.1     +0.5        -0.0        +0.0      +0.0     +0.3        -0.1
reports    +0.1      -0.1     +0.6        -0.2        +0.1      +0.0     +0.3        -0.2
AHB        +12.8     +1.0     +0.5        -0.1        +6.3      +0.5     +0.3        -0.0
scan       +2.9      +0.1     +0.7        -0.4        +3.7      -0.1     +0.4        -0.3
resets     +0.1      +0.0     --          --          +0.0      -0.0     --          --
=========  ========  =======  ==========  ==========  ========  =======  ==========  ==========

.. code-block:: none

    AHB      setup     ahb_hwdata[2]      fabric_clk    325.0    312.2     +12.8   +34.3 (ahb_hwdata[2])
    samples  setup     sample_data[2]     core_clk      -84.5    -84.5      +0.0   +18.3 (sample_data[78])
    symbols  late      sym_data[23]       core_clk      454.5    454.0      +0.5   +0.5 (sym_data[23])
    bounded by an exception, not held to the tolerance: scan_en setup to fabric_clk: view 217.1 ps, flat 214.1 ps
    PASS  tolerance              802 arcs within 5 ps optimistic and 15 ps pessimistic of flat timing, 4 bounded by exceptions
    views_model_slow: PASS

The check fails an arc that is more than 5 ps optimistic (a smaller check or late delay, a larger early delay) or more
than 15 ps pessimistic. Both figures stand in ``scripts/targets.tcl``.

Differences that a view cannot model, and others found on the way:

- Derates. The views' setup and hold checks hold the block's 5% derates, so without derates on either side every
  check stands 3.8 to 38.2 ps above flat timing. Their clock-to-output delays are nominal, and the constraints' own 5%
  derate on the view's delays, as the chip will put it on any cell, brings them within 0.7 ps of flat timing.
- ``ahb_hwdata[2]``. The place-and-route tool's delay calculation gives two cells of that port's worst path 6.5 ps
  more each than OpenSTA does, from the same load and slew, so its setup arc is 12.8 ps pessimistic at SS (6.3 at FF).
  Every other arc that no exception bounds is within 1.04 ps at SS and 0.48 ps at FF.
- Exceptions. A ``set_max_delay -ignore_clock_latency`` bound cannot stand in a view. ``rst_fabric_n`` into the core's
  reset synchronizer, ``scan_en`` into each clock's flops and ``rst_core_n``'s recovery (written as a setup arc) are
  plain checks there. These arcs (four at SS, three at FF) are compared but not held to the tolerance. For ``scan_en``
  the check's search, which takes the largest arc among the 20 worst paths of each port and clock, misses the largest
  flat arc (217.1 ps at ``clockgate$_3/SE`` at SS, as a full listing of that port's paths showed), hence the 2.9 ps.
- Memories. Their Liberty views are typical only, under a 10% derate. No port path reaches a memory (none of the
  inputs' endpoints and none of the outputs' startpoints is a memory pin), so no port arc rests on them.
- Port drivers. The views were written without the ``BUFx2`` drivers of the constraints. They came out byte for byte
  equal to those that the previous views stage wrote on the same layout with the drivers left in place.

Netlist and GDS
---------------

The netlist view holds the same 88,849 instances, with the same masters and the same connection on every pin, and the
same four ``assign`` statements, as the netlist that sign-off wrote from ``6_final.def`` in r12; only the order of
the wire declarations differs. Sign-off's gate simulation of that netlist passed every test in r12 (report.json,
check ``gatesim``):

.. code-block:: none

    final/test=workload        pass  passes from seed1, seed2, seed3, ones
    final/test=core_reset      pass  passes from seed1, seed2, seed3, ones
    final/test=stress,seed=2   pass  passes from seed1, seed2, seed3, ones
    (12 tests on the final netlist, all passed)

KLayout reads one top cell, ``sedge_rad``, of exactly the abstract's 263.52 x 166.32 um, with 286 masters placed,
52,318 filler and 78,854 decap cells and 6,046 taps. The ten memories are empty cells, since the kit gives them as
abstracts only; the chip's GDS gets no memory layout from the block.

Clock figures
-------------

``make clock-figures`` timed r12's database at each corner in an OpenROAD session of its own, with sign-off's SPEF
of r12 and the functional constraints, in 415 s on three threads. Arrivals are midway between early and late, in ps
from the clock pin:

.. code-block:: none

    slow corner                     count    least     mean  largest   spread
    core_clk registers              14290    230.1    252.6    270.6     40.5
    core_clk memory clock pins         14    295.9    302.0    307.3     11.5
    fabric_clk registers              414     95.8    110.9    126.3     30.5
    fast corner
    core_clk registers              14290    150.5    165.5    180.0     29.5
    core_clk memory clock pins         14    188.8    192.5    195.6      6.8
    fabric_clk registers              414     58.0     68.3     78.1     20.1
    clock_figures: done, slow corner, core_clk mean 252.6 ps, skew 40.5 ps; fabric_clk mean 110.9 ps, skew 30.5 ps
    clock_figures: done, fast corner, core_clk mean 165.5 ps, skew 29.5 ps; fabric_clk mean 68.3 ps, skew 20.1 ps

The register means equal sign-off's clock arrivals of r12 (252.6 and 110.9 ps at SS, 165.5 and 68.3 ps at FF), and
the largest register spread, ``core_clk`` at SS, equals its clock skew of 41 ps. The memory clock pins, which
sign-off's skew leaves out, arrive about 50 ps after the register mean. The integration notes give the split by unit
clock gate and what the chip's tree must balance.

Self-test
---------

``make check-selftest`` gained eight cases, and passed all 46 of its cases on the commit of r12: the stand-in abstract passes, and
fails with a pin moved to the wrong edge, a pin on the wrong layer and a missing file; the stand-in chain description
passes, and fails with two flops swapped; a small Liberty view passes against its flat arcs, and fails when its setup
is 10 ps short.

Not checked
-----------

The views' clock tree paths, pulse widths and minimum period, their pin capacitances and limits, and their leakage
were read but not compared. The SPEF's couplings are taken to ground by OpenSTA. The netlist view was not simulated
again; the gate simulation cited above is sign-off's, on a netlist shown equal to it. The shift mode was timed only
partly, as above. No view was read by a chip-level flow.
