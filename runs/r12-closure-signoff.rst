r12: whole sign-off of the closure build
=======================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit 1120f5e (RTL frozen at 1488cb4), with the
locked files beside it, and took 53 minutes (3,161 s): six minutes of flow, the own checks, the cell count by class
and the whole sign-off run. The limits now hold the outline as a goal (``die_area_um2`` at most 43,829), the bench's
checkers bound into the design run as sign-off's extra bench, and ``signoff/pending`` is empty.

The layout is r10's. Synthesis, the placed netlist, the routed DEF and the routed netlist came out byte for byte equal
to r10's, and so did sign-off's timing reports of each mode and corner. Its parasitics differ only in their date.
Every figure that the layout sets is therefore r10's, and the analysis of the worst paths below, which was made on
r10's database, holds for r12 unchanged.

.. code-block:: none

    check_fanout: PASS      combiner_fanout  2916 registers, largest fanout 25, limit 32
    check_vt: PASS          slvt_share  10692 of 88839 standard cells (12.0%), limit 35%
    scan_shift: PASS
    combiner_latency: PASS 1248 symbols, each taken 15 cycles after its grid memory read
    fourstate_reset: PASS
    cell_classes: PASS      88,839 placed cells in 16 classes
    PASS  mutants      2 of 2 items passed, 2063 s
            note: survivor 19 (all): rtl/srad_butterfly.sv:23: 'half > 18'sd32767' stuck at 0, ...
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=43829 core_area_um2=41990 cell_area_um2=13580 power_mw=54.512 setup_slack_ns=0.024219
             hold_slack_ns=0.0094 ...
    SIGNOFF PASS sedge_rad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record wrote the same 15 figures that ``runs/signoff.csv`` already held, so the committed file is unchanged.
The checks that were not applicable give their reasons: no ECO and so no frozen table, no antenna rules in the kit,
no committed view to compare, no hardened sub-block and no listed fault.

=========================  ========================  ========================
figure                     r11                       r12
=========================  ========================  ========================
die area, goal 43,829 um2  43,829 (no goal)          43,829, goal met
mutants, all               27 of 30                  29 of 30 (27 by the bench
                                                     proper)
mutants, control           19 of 20                  20 of 20 (19 by the bench
                                                     proper)
pending rows               1 (placed cells)          none
own checks                 5                         6 (cells by class added)
=========================  ========================  ========================

Every other figure is r11's:

=====  ======  ===========  ===========
mode   corner  setup ps     hold ps
=====  ======  ===========  ===========
func   SS      +24.2        +31.2
func   TT      +169.5       +17.5
func   FF      +208.0       +9.4
shift  SS      +773.7       +31.2
shift  TT      +853.7       +17.5
shift  FF      +898.1       +9.4
=====  ======  ===========  ===========

Clock skew 41 ps, clock slew 29 ps, port skew 19 ps. IR drop 1.42% (9.9 mV), power 54.5 mW (42.5 mW of it in the
memories, 1.48 mW leakage), 0 DRC markers beyond a stock block's (35,093 in the classes that stock blocks also break,
in the deck's 92 sampled windows), router violations 0, LVS passes. Coverage 100% of lines and 98.9% of branches.
88,839 placed cells (73,159 after synthesis), broken down by class in the specification, section Planned size.

Worst paths
-----------

Sign-off's timing reports of r10 hold the worst slacks but not where each path's delay goes, so we reran sign-off's
own timing script of each mode and corner on r10's database, copied into a folder of ours, with the path table of
``scripts/path_breakdown.tcl`` added at its end. For all four sessions (func and shift, SS and FF) the rerun wrote
``setup.rpt``, ``hold.rpt`` and ``effective.sdc`` byte for byte equal to sign-off's, so its worst slacks (+24.22 ps
setup at SS, +9.40 ps hold at FF) are sign-off's. ``scripts/path_breakdown.tcl`` on its own, with the stock Liberty
views and the DEF, gave the same five paths with the same figures at SS and FF. The flow's final report
(``reports/6_final.timing.txt``) and the TT figures of sign-off's ``report.json`` were read, not rerun.

In the tables, launch and capture are the clock arrivals at the two registers (for a port, the arrival
at the register that its budget counts from), skew is capture minus launch, and cells and wires split
the data path at each cell's input pin. Times are in ps.

Setup, mode func, SS
~~~~~~~~~~~~~~~~~~~~

==  ====================================================  ======  ======  =====  ===========  =====  =======  =====  ====
#   startpoint to endpoint                                slack   launch  clk-Q  cells (n)    wires  capture  skew   CRPR
==  ====================================================  ======  ======  =====  ===========  =====  =======  =====  ====
1   u_corr.peak_low[26] to                                +24.22  282.7   110.8  755.6 (21)   4.3    226.9    -55.7  17.1
    u_peak.u_power_low.high_low[0][16]
2   u_corr.peak_low[105] to                               +27.71  282.0   61.7   801.4 (21)   4.8    225.2    -56.8  17.1
    u_peak.u_power_low.high_low[3][16]
3   u_corr.factor_re[11] to                               +28.36  286.2   75.4   784.1 (25)   7.5    222.5    -63.6  23.8
    u_corr.lane_datapath[0].u_cmul.rr_high[23]
4   u_comb.mantissa_6[3] to u_comb.u_scale.ir_low[23]     +28.40  256.7   81.9   804.2 (24)   6.7    214.3    -42.4  30.1
5   u_comb.mantissa_6[3] to u_comb.u_scale.ir_low[24]     +28.40  256.7   81.9   804.2 (24)   6.7    214.3    -42.4  30.1
==  ====================================================  ======  ======  =====  ===========  =====  =======  =====  ====

Every path also pays the 30 ps setup uncertainty and a setup time of 34.8 to 36.5 ps. The five endpoints
are different registers, but paths 4 and 5 are two bits of one bus with one startpoint, and paths 1
and 2 are the same logic (bit 16 of ``high_low``) for antennas 0 and 3. The next two endpoints are
``rr_high[22]`` of path 3's bus (+29.23 ps) and ``u_power_high.high_low[3][16]`` (+29.57 ps).

Hold, mode func, FF
~~~~~~~~~~~~~~~~~~~

==  =================================================  ======  ======  =====  ==========  =====  =======  =====
#   startpoint to endpoint                             slack   launch  input  cells (n)   wires  capture  skew
==  =================================================  ======  ======  =====  ==========  =====  =======  =====
1   sample_data[5] to u_ingress.in_data[5]             +9.40   153.4   1.4    42.2 (3)    0.5    175.4    +22.0
2   sample_data[8] to u_ingress.in_data[8]             +9.49   153.4   1.0    42.6 (3)    0.6    175.5    +22.1
3   sample_data[65] to u_ingress.in_data[65]           +9.72   153.4   1.0    42.7 (3)    0.5    175.1    +21.7
4   scan_in[14] to u_grid.bank_wdata[551] (SI pin)     +9.72   153.4   1.2    34.0 (2)    7.6    170.7    +17.3
5   sample_data[2] to u_ingress.in_data[2]             +10.29  153.4   1.0    43.1 (3)    0.7    175.2    +21.8
==  =================================================  ======  ======  =====  ==========  =====  =======  =====

Each path adds the 8 ps hold uncertainty and a hold time of 4.7 to 7.8 ps, with no CRPR. Four of the five
are one bus, the sample input into its port register, with its zero minimum input delay counted from
``u_grid.bank_wdata[394]/CLK``, the register nearest the mean clock arrival at FF (153.4 ps). Each of
them already has two hold buffers behind its port buffer. The sample registers are clocked 22 ps after
that reference, and that skew is what the buffers must cover. The fourth is a scan input into the
first flop of its chain, behind its port buffer and one hold buffer.

Shift mode
~~~~~~~~~~

The worst shift-mode path is the configuration crossing ``u_regs.snapshot[13]`` (fabric_clk) to
``u_regs.u_cfg_rx.cfg[13]`` (core_clk), +773.66 ps at SS. It is held to the interface constraints'
1,000 ps bound with clock latency left out, which the shift mode keeps, so it is not the 10 ns shift
period that binds: 99.0 ps clock to Q, one NOR2 (68.7 ps), 5.1 ps of wire and a 53.6 ps setup time.
The next four paths are other bits of the same word. The shift paths themselves have more than 7 ns
(``scan_out[3]``, +7,084 ps). Hold in shift equals hold in func at every corner (+9.40 ps at FF on
``sample_data[5]``), because the port budgets are shared and holding scan_en high does not remove the
hold check on a scan flop's D pin.

What limits setup
-----------------

The block is limited by register-to-register arithmetic, not by the memories or the ports. At SS the
worst path into or out of a memory has +478.8 ps (``u_corr.write_data`` into a profile memory's write
data) and +628.1 ps (a profile memory's read data into ``u_corr.capture``), the worst input port
+91.95 ps (``rpt_ready``) and the worst output port +141.95 ps (``sample_ready``). The worst path is
the first stage of the peak detector's power unit: each antenna's signed high byte times its unsigned
low byte, for I and Q, added in one cycle, fed straight from the correlator's output register
``peak_low``. Its 21 cells take 756 ps, of which nine LVT full adders take about 400 ps. Behind it,
223 endpoints lie under +50 ps, spread over the multipliers of four units: the DMRS lanes (63), the
correlator's complex multipliers (39), the combiner's channel, combine and scale stages (58), the DMRS
post stage (22) and the power units (33). The five worst paths also lose 42 to 64 ps to clock skew.
On the first three the launch register sits behind two gating levels (the unit's gate, then a
synthesis gate and its buffer) and is clocked 282 to 286 ps after the edge, while the capture, behind
the unit's gate alone, comes at 223 to 227 ps. On paths 4 and 5 both registers sit behind the
combiner's gate, and the tree below it still puts them 42 ps apart. CRPR gives back 17 to 30 ps.

With the RTL frozen, we would try useful skew first. Delaying the clock of the power unit's
first-stage registers by 10 to 15 ps (``insert_buffer -load_pins`` on their leaf nets) still leaves
the next stage (``antenna_power``, +48.1 ps at SS) and the hold into them (+39.3 ps at FF) a margin.
The same can be done for ``u_cmul.rr_high``, whose next stage has at least +41.8 ps and whose hold is
+55.6 ps. After that we would swap the LVT full adders of the endpoints under +50 ps to SLVT, which
the SLVT limit allows (12.0% of cells used against 35%). Both are ECO work on r10's database and were
not tried here.

The flow's timing against sign-off's
------------------------------------

The flow's final report of r10 gives +15.9 ps setup and +12.8 ps hold, sign-off +24.2 and +9.4 ps.
We reproduced both and then moved one thing at a time between the flow's final session and
sign-off's. Sign-off extracts with OpenROAD's extractor and sets its own via resistances; the flow
extracts inside the router, with the same rules file. The router's extraction was taken as it runs
in the final stage, and as the hand-off SPEF that the views stage writes from the same extractor.

====  =================  ===================  ===============================  ========  ========
run   timer              parasitics           session                          setup SS  hold FF
====  =================  ===================  ===============================  ========  ========
A     sign-off's script  sign-off's           sign-off's                       +24.22    +9.40
B     sign-off's script  the flow's SPEF       sign-off's                       +16.00    +9.05
C     OpenROAD           sign-off's           the flow's                       +24.22    +12.47
D     the router         sign-off's           the flow's                       +24.14    +12.49
E     the router         the router's own     the flow's (its final report)    +15.90    +12.83
C'    OpenROAD           sign-off's           the flow's, parasitics read      +24.22    +9.46
                                              first, scan_en held low
D'    the router         sign-off's           the flow's, parasitics read      +24.14    +9.44
                                              first
====  =================  ===================  ===============================  ========  ========

Sign-off's session has one corner, scan_en held low, and the parasitics read before the
constraints. The flow's has both corners, scan_en free, and the constraints read before any
parasitics. In runs C and C' OpenROAD read the SPEF once for each corner. In OpenROAD, freeing scan_en
and taking the stock sequential Liberty in place of sign-off's copy moved no endpoint's slack by more
than 0.01 ps (one corner, FF), apart from adding the 15,526 scan enable pins that the flow times.
Loading both corners in one session moved nothing at SS. At FF it gave 570 of the 13,208 register
endpoints up to 9.3 ps more hold slack, all of them at +39 ps or more (on
``u_corr.lane_datapath[0].u_cmul.ri_high[14]`` the fastest path of the one-corner session is not found
with both corners loaded). We did not trace why.

Setup: extraction
~~~~~~~~~~~~~~~~~

The worst setup path is the same in both, path 1 above. Of its 8.3 ps, 8.2 ps come from the
extraction (A to B) and 0.1 ps from the timers (A to D).

==========================  ========  ====================  ========
path 1                      A         B (flow's SPEF)       E (flow)
==========================  ========  ====================  ========
launch clock                282.66    281.75                281.68
clock to Q                  110.77    111.82                111.85
cells (21)                  755.61    761.16                761.27
wires                       4.34      4.33                  4.33
capture clock               226.92    224.34                224.28
CRPR                        17.12     16.98                 16.97
setup time                  36.43     36.26                 36.24
slack                       +24.22    +16.00                +15.90
==========================  ========  ====================  ========

The data path is 6.7 ps slower with the flow's parasitics, its 22 nets carrying 1.7% more load, and
the capture clock comes 2.6 ps earlier, its ten nets carrying 2.6% less. Over the block the router's
extraction has 92.87 pF of wire capacitance against sign-off's 84.59 pF (+9.8%), of which 21.7 pF is
coupling against 38.7 pF, and 1.8% less resistance. Per signal net the median is +15.7% (+7% to +35%
for the middle 80%). The clock trunk nets come out lower in the router's extraction
(``clknet_leaf_0_clk_core`` 14.52 fF against 15.57 fF), so the flow sees less capture latency than
sign-off on this path.

Hold: a different reference for the port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst hold paths differ. Sign-off's worst, ``sample_data[5]`` at +9.40 ps, is +20.73 ps in the
flow, while the flow's worst, ``u_comb.u_scale.p_re[11]`` to the SI pin of ``u_comb.carry[12][13]``,
+12.83 ps, is +12.47 ps at sign-off. The port budgets count from the register nearest the mean clock
arrival. Sign-off picks it at each corner with the parasitics loaded (``u_grid.bank_wdata[394]/CLK``
at FF, ``u_corr.peak_high[62]/CLK`` at SS). The flow reads its constraints before any parasitics and
picks ``u_dmrs.word[48]/CLK`` for both corners, which at FF is clocked 11.7 ps later. Every core_clk
input's hold slack rises by 11.7 ps at FF and every core_clk output's falls, while register paths
do not move. The fabric_clk ports move the other way by up to 6.7 ps (``u_regs.shadow[134]/CLK`` in place of
``u_regs.ahb_hrdata[4]/CLK``). With the parasitics read first, the two-corner session picks
``u_corr.pass[0]/CLK``, and in run C' every port then agrees with sign-off within 0.07 ps, so the order
of reading is the cause, not the second corner. Extraction moves hold by less: -0.35 ps on ``sample_data[5]``,
+0.36 ps on the carry path.

The flow's stages after the clock tree (``cts``, ``grt``, ``route``, ``eco`` and ``final``) all read
the constraints before they estimate or extract parasitics, so the hold repair of the sample inputs
(10 ps margin) counted from the same later reference, and sign-off, counting from the earlier one,
finds 9.4 ps. Estimating parasitics before ``flow_read_constraints`` in those stages would be the fix
to try. It was not tried here.

By path class
~~~~~~~~~~~~~

Mean change of each endpoint's slack, flow minus sign-off, in ps, with the largest single loss in
brackets. Endpoints are classed by their pin and their worst path's startpoint in run A.

=====================  =========  ======  ======  ============  =============  =============  =============
class                  endpoints  A       E       extraction    session        timer          total
                                                  (A to B)      (A to C)       (C to D)       (A to E)
=====================  =========  ======  ======  ============  =============  =============  =============
setup, SS
register to register   13,142     +24.22  +15.90  -5.9 (-29.6)  0.0            -0.8 (-18.9)   -6.7 (-31.0)
clock gate enables     810        +130.8  +115.0  -8.5 (-17.5)  0.0            -1.1 (-13.6)   -9.6 (-28.5)
register to memory     1,148      +478.8  +474.1  -3.4 (-11.7)  0.0            -0.4 (-0.8)    -3.8 (-11.8)
memory to register     1,024      +628.1  +628.2  +0.5 (-0.6)   0.0            +0.6 (0.0)     +1.0 (-0.6)
input ports            400        +92.0   +71.6   -3.5 (-11.3)  +1.7 (-17.4)   0.0 (-6.0)     -1.7 (-25.6)
output ports           183        +142.0  +126.2  -4.0 (-19.8)  +10.9 (-14.4)  -27.7 (-33.2)  -20.8 (-31.9)
scan inputs (SI pins)  14,702     +359.8  +333.9  -1.7 (-17.4)  0.0 (-17.4)    0.0 (-0.2)     -1.7 (-34.7)
hold, FF
register to register   13,208     +17.95  +18.75  +1.1 (-3.1)   +0.1 (-6.7)    -1.3 (-18.7)   -0.1 (-17.8)
clock gate enables     810        +61.8   +61.9   +2.2 (-2.4)   0.0            -0.1 (-10.2)   +2.0 (-8.3)
register to memory     1,148      +19.05  +21.38  +1.5 (-1.6)   0.0            +0.5 (0.0)     +1.8 (-1.6)
memory to register     1,024      +183.7  +182.8  -0.3 (-1.6)   0.0            -0.5 (-0.7)    -0.7 (-1.6)
input ports            327        +9.40   +18.11  +0.5 (-1.0)   +2.0 (-6.7)    -0.5 (-7.8)    +2.2 (-11.4)
output ports           183        +50.2   +29.9   +1.8 (-0.3)   -8.0 (-11.7)   -17.8 (-21.4)  -23.9 (-32.4)
scan inputs (SI pins)  14,702     +9.72   +12.83  +0.6 (-3.0)   0.0 (-6.7)     0.0 (-0.1)     +0.7 (-6.5)
=====================  =========  ======  ======  ============  =============  =============  =============

The flow also times 15,526 scan enable pins, which sign-off's functional mode holds low (worst
+123.8 ps setup in the flow, on the bound from scan_en into the fabric_clk registers).

Register paths, where setup is decided, are moved by the extraction and not by the session, and there
the two timers agree within 0.8 ps on average. The extraction costs the flow 5.9 ps on an average
register path and 8.2 ps on the worst. The router's timer is further from OpenROAD's on some paths:
1,302 endpoints lose more than 5 ps to it at SS (up to 18.9 ps on ``u_comb.u_queue.read_pointer[4]``),
the lowest of them with +27.6 ps in the flow, and it puts the output ports 28 ps lower at SS with the
same reference register. We did not trace these.

Figures not checked
~~~~~~~~~~~~~~~~~~~

- The flow's final stage extracts inside the router; run B reads the hand-off SPEF that the views
  stage writes from the same extractor and rules. On path 1 B and E agree within 0.1 ps, but the two
  were not compared net by net.
- The output-port difference between the two timers was seen and not traced (``sym_data[12]``:
  +342.3 ps in OpenROAD, +309.1 ps in the router, with the same reference register).
- With scan_en held low by case analysis the router's timer gives 10 to 18% more delay on some cells
  (``u_comb.u_scale.ri_low[0]`` to ``sum_im[32]``: -64.9 ps, where OpenROAD gives +50.4 ps with the
  same case analysis and the router +50.1 ps without it). The flow leaves scan_en free, so its figures
  are not affected, but a flow session with sign-off's case analysis cannot be compared in the router.
- TT was not looked at.

Commands
~~~~~~~~

``R10`` is r10's build folder, whose layout and sign-off reports r12 repeats. The copies of sign-off's script and the session scripts of runs C to
E are one-off and not kept. Each OpenROAD session took 4 to 6 minutes on one thread and 1.8 to 2.5 GB,
each router session about a minute.

.. code-block:: none

    # run A: sign-off's own script for MODE in func shift, CORNER in SS FF, rerun in OUT
    sed -e "s|R10/signoff/sedge_rad/timing/MODE/CORNER|OUT|" \
        -e 's|sdc_calls; cells; parasitics; slacks; clocks; boundary|parasitics; slacks|' ...  # then
        # 'source scripts/path_breakdown.tcl; path_breakdown max 5; path_breakdown min 5' at its end
    openroad -no_splash -no_init -threads 1 -exit OUT/sta.tcl
    cmp R10/signoff/sedge_rad/timing/MODE/CORNER/setup.rpt OUT/setup.rpt    # also hold.rpt, effective.sdc

    # the project's script alone, stock Liberty and the DEF
    PATHS_DEF=R10/sedge_rad/6_final.def PATHS_SPEF=R10/signoff/sedge_rad/parasitics/SS.spef \
      PATHS_MODE=func PATHS_CORNER=slow PATHS_THREADS=1 openroad -no_splash -exit scripts/path_breakdown.tcl
    # (FF.spef and PATHS_CORNER=fast for hold)

    # run B: run A's script with ::so::spef set to R10/sedge_rad/views/sedge_rad.spef

    # runs C, D, E: the final stage's session (common.tcl's setup, define_corners slow fast, both
    # corners' Liberty, the database, flow_read_constraints), then read_spef of sign-off's SS.spef
    # (C and D; in OpenROAD with -corner slow and -corner fast) or the final stage's own
    # extract_parasitics (E), and every endpoint's slack by sta::find_timing_paths; C' and D' read
    # the SPEF before the constraints

    # parasitics: total, coupling and resistance per net from both SPEFs (a short Python reader)
