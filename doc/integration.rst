Integration notes
=================

``sedge_rad`` is one hard block per sector; the SoC places four copies. Each is a rectangle of about 1.6:1, long side
east-west, with signal pins on M4 (east and west edges) and M5 (north and south edges) and its supplies on M9 straps.
This page lists what the chip needs to know to place, connect, time and test it. Figures that come from a layout run
name that run in ``runs/``.

Placement and pins
------------------

=========  =====================================================  ===========================================
edge       pins                                                   meets
=========  =====================================================  ===========================================
west       ``sample_*``, in the middle of the edge                front-end FFT, across the die
east       ``sym_*``, ``rpt_*``                                   PUSCH decoder and the control processor's queue
north      ``ahb_*``, ``irq``, ``clk_fabric``, ``rst_fabric_n``   AHB fabric
south      ``scan_*``, ``clk_core``, ``rst_core_n``               clock and reset tree, test controller
=========  =====================================================  ===========================================

The block routes its signals on M2 to M7 (M1 carries cell pins and supply rails only) and uses M8 and M9 for its
grid. Chip routing may cross the block on M8 and M9 only between its supply straps; nothing of the chip may be routed
over the block on M1 to M7.

Clocks and resets
-----------------

``clk_core`` (1.0 GHz) and ``clk_fabric`` (500 MHz) are asynchronous. The block's port budgets count from the mean
clock arrival at its port registers, so the chip's tree should deliver ``clk_core`` and ``clk_fabric`` with their
latency balanced against the neighbouring blocks' registers; the block's own insertion delay is given in its Liberty
view.

``rst_core_n`` may be asserted asynchronously; the block synchronizes it. ``rst_fabric_n`` is the fabric's HRESETn and
must be deasserted synchronously to ``clk_fabric``. Either reset may be applied alone; the interface description says
what each does.

Timing budgets
--------------

=====================  =================  ======================================
interface              budget outside     left inside the block at 1.0 GHz
=====================  =================  ======================================
samples in, ready out  650 ps each way    350 ps less uncertainty
symbols, reports       450 ps each way    550 ps less uncertainty
AHB-Lite               900 ps each way    1,100 ps less uncertainty (2 ns clock)
=====================  =================  ======================================

``sample_ready``, ``sym_valid``, ``rpt_valid`` and every data output come straight from a flop. ``sym_ready`` and
``rpt_ready`` reach the port registers and queue pops through a few gates, within the 520 ps left after the input
delay and uncertainty.

Power
-----

The supplies ``VDD`` and ``VSS`` are the block's M9 straps. The specification allows 3% static IR drop per rail at the
block's workload power with 1.2 mW for each grid SRAM and 0.5 mW for each profile register file; the chip's own drop
to the block's straps adds to the block's, so the share left for the chip is 3% less the block's figure in
``runs/``.

Test
----

Full scan with 40 chains of at most 400 flops, SDFH flops (QN only, so each chain inverts an odd or even number of
times, as the scan description in ``runs/`` states per chain). Hold ``scan_mode`` at 1 for the whole test. The core
reset is synchronous in every scanned register; only the two stages of its synchronizer are not on a chain. Shift at 100 MHz with ``scan_en`` at 1. Chains are clocked by one
clock each; ``clk_fabric`` chains are separate. The SRAMs have no built-in self-test in this block.

Views
-----

``make views`` builds the hand-off views from the committed sources: GDS, LEF abstract, Liberty (slow and fast
corners), the routed netlist, SPEF and the SDC. Timing views are written one corner a session, from an SDC without the
driving-cell lines, so that the fast view keeps fast clock-to-output times.
