r12: whole sign-off of the closure build
========================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit 1120f5e (RTL frozen at 1488cb4), with the
locked files beside it, and took 53 minutes (3,161 s): six minutes of flow, the own checks, the cell count by class
and the whole sign-off run. The limits now hold the outline as a goal (``die_area_um2`` at most 43,829), the bench's
checkers bound into the design run as sign-off's extra bench, and ``signoff/pending`` is empty.

The layout is r10's. Synthesis, the placed netlist, the routed DEF and the routed netlist came out byte for byte equal
to r10's, and sign-off's timing figures of each mode and corner equal r10's, so every figure that the layout sets is
r10's. The analysis of the worst paths below was made on a rebuild of the same design, described there.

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

Sign-off's reports give the worst slack of each mode and corner, but not where a path's delay goes. The tables
below come from the project's script ``scripts/path_breakdown.tcl``, which reads the routed DEF, the stock
Liberty views of one corner, that corner's SPEF and the mode's constraints in a session of its own, and splits
each path into clock arrivals, clock to Q, cells and wires. It was run on a rebuild of release 1.0 (the design
files of commit 1120f5e), whose final flow report gives r12's +15.9 ps setup and +12.8 ps hold, with the
parasitics that sign-off extracted from that rebuild in a run of its parasitics, power and slack checks alone.
That run's slack figures equal r12's in every mode and corner. In the functional mode the script's worst slacks
are the same figures: +24.22 ps setup and +31.19 ps hold at SS, +208.01 ps setup and +9.40 ps hold at FF. The
commands are at the end of this record.

In the tables, launch and capture are the clock arrivals at the two registers (for a port, the arrival at the
register that its budget counts from), skew is capture minus launch, and cells and wires split the data path at
each cell's input pin. Times are in ps.

Setup, mode func, SS
~~~~~~~~~~~~~~~~~~~~

r12, ``scripts/path_breakdown.tcl`` with sign-off's SS parasitics:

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

Every path also pays the 30 ps setup uncertainty and a setup time of 34.8 to 36.5 ps. The five endpoints are
different registers, but paths 4 and 5 are two bits of one bus with one startpoint, and paths 1 and 2 are the
same logic (bit 16 of ``high_low``) for antennas 0 and 3. The next two endpoints are ``rr_high[22]`` of path 3's
bus (+29.23 ps) and ``u_power_high.high_low[3][16]`` (+29.57 ps).

Hold, mode func, FF
~~~~~~~~~~~~~~~~~~~

r12, ``scripts/path_breakdown.tcl`` with sign-off's FF parasitics:

==  =================================================  ======  ======  =====  ==========  =====  =======  =====
#   startpoint to endpoint                             slack   launch  input  cells (n)   wires  capture  skew
==  =================================================  ======  ======  =====  ==========  =====  =======  =====
1   sample_data[5] to u_ingress.in_data[5]             +9.40   153.4   1.4    42.2 (3)    0.5    175.4    +22.0
2   sample_data[8] to u_ingress.in_data[8]             +9.49   153.4   1.0    42.6 (3)    0.6    175.5    +22.1
3   sample_data[65] to u_ingress.in_data[65]           +9.72   153.4   1.0    42.7 (3)    0.5    175.1    +21.7
4   scan_in[14] to u_grid.bank_wdata[551] (SI pin)     +9.72   153.4   1.2    34.0 (2)    7.6    170.7    +17.3
5   sample_data[2] to u_ingress.in_data[2]             +10.29  153.4   1.0    43.1 (3)    0.7    175.2    +21.8
==  =================================================  ======  ======  =====  ==========  =====  =======  =====

Each path adds the 8 ps hold uncertainty and a hold time of 4.7 to 7.8 ps, with no CRPR. Four of the five are
one bus, the sample input into its port register, with its zero minimum input delay counted from
``u_grid.bank_wdata[394]/CLK``, the register nearest the mean clock arrival at FF (153.4 ps), as the script
reports. Each of them already has two hold buffers behind its port buffer. The sample registers are clocked 22
ps after that reference, and that skew is what the buffers must cover. The fourth is a scan input into the first
flop of its chain, behind its port buffer and one hold buffer.

Shift mode
~~~~~~~~~~

The project's script cannot time the shift mode. With ``scan_en`` held high, OpenSTA passes no clock edge
through a clock gate (as found for the views in r13), so the registers behind the gates go untimed and the
script times only 1,264 setup endpoints, against 31,409 in the functional mode. Its port budgets then count from
the mean clock arrival of the registers that it does clock. Its shift figures (+817.70 ps setup at SS, +5.87 ps
hold at FF on ``sample_data[5]``) are therefore not the block's, and are not used. The shift figures here are
read from sign-off's shift reports of the same run, whose worst path at SS is:

.. code-block:: none

    Startpoint: u_regs.snapshot[13]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by fabric_clk)
    Endpoint: u_regs.u_cfg_rx.cfg[13]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: path delay
                        0.0273    0.0000    0.0000 ^ u_regs.snapshot[13]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
         2    2.1299    0.0483    0.0990    0.0990 v u_regs.snapshot[13]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
         1    7.2114    0.1186    0.0690    0.1680 ^ _102701_/Y (NOR2x1_ASAP7_75t_R)
                        0.1192    0.0048    0.1728 ^ u_regs.u_cfg_rx.cfg[13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                  1.0000    1.0000   max_delay
                                 -0.0536    0.9464   library setup time
                                            0.7737   slack (MET)

This is the configuration crossing from the fabric clock to the core clock, held to the interface constraints'
1,000 ps bound with clock latency left out, which the shift mode keeps, so it is not the 10 ns shift period that
binds. The next four paths are other bits of the same word (+773.7 to +776.7 ps). The shift paths themselves
have more than 7 ns (``scan_out[3]``, +7,084 ps). Hold in shift equals hold in func at every corner (+9.40 ps at
FF on ``sample_data[5]``), because the port budgets are shared and holding scan_en high does not remove the hold
check on a scan flop's D pin.

What limits setup
-----------------

The figures in this section come from the same r12 sessions of ``scripts/path_breakdown.tcl``, which also wrote
every endpoint's worst slack (``PATHS_ENDPOINTS``). The block is limited by register-to-register arithmetic, not
by the memories or the ports. At SS the worst path into a memory has +478.8 ps (``u_corr.write_data`` into a
profile memory's write data) and the worst path out of one +628.1 ps (a profile memory's read data into
``u_corr.capture``). Both are estimates, since the memories' timing views are typical only. The worst input port
has +91.95 ps (``rpt_ready``) and the worst output port +141.95 ps (``sample_ready``).

The worst path is the first stage of the peak detector's power unit: each antenna's signed high byte times its
unsigned low byte, for I and Q, added in one cycle, fed straight from the correlator's output register
``peak_low``. Its 21 cells take 756 ps, of which nine arcs through seven LVT full adders take 403 ps. Behind it,
223 endpoints lie under +50 ps, all of them register to register and spread over the multipliers of four units:
the DMRS lanes (63), the correlator's complex multipliers (39), the combiner's channel, combine and scale stages
(58), the DMRS post stage (22), the power units (33) and eight other registers of the estimator and the
detector. The five worst paths also lose 42 to 64 ps to clock skew. On the first three the launch register sits
behind two gating levels (the unit's gate, then a synthesis gate and its buffer) and is clocked 282 to 286 ps
after the edge, while the capture, behind the unit's gate alone, comes at 223 to 227 ps. On paths 4 and 5 both
registers sit behind the combiner's gate, and the tree below it still puts them 42 ps apart. CRPR gives back 17
to 30 ps.

With the RTL frozen, useful skew is the first thing to try. Delaying the clock of the power unit's first-stage
registers (``high_low``, ``low_low`` and ``high_high``) by 10 to 15 ps at SS, with ``insert_buffer -load_pins``
on their leaf nets, leaves the next stage (``antenna_power``, +48.1 ps at SS) a margin. Their D pins have +39.3
ps of hold at FF, but their SI pins only +16.0 ps (``u_power_high.high_low[3][15]``, from ``scan_in[30]``), and
the delay comes out of that. The same can be done for ``u_cmul.rr_high``, whose next stage (``sum_re`` and
``sum_im``) has at least +41.8 ps, with +55.6 ps of hold on the D pins and +16.5 ps on the SI pins at FF. After
that, the LVT full adders of the endpoints under +50 ps can be swapped to SLVT, which the SLVT limit allows
(12.0% of cells used against 35%). Both are ECO work on r12's database and were not tried.

The flow's timing against sign-off's
------------------------------------

The flow's final report of r12 gives +15.9 ps setup and +12.8 ps hold, sign-off +24.2 and +9.4 ps. To find where
the difference comes from, the final stage's session was opened again on the rebuilt database and one thing was
changed at a time: the parasitics (sign-off's SPEF of each corner in place of the router's own extraction), the
timer (OpenROAD in place of the router) and the session itself. Sign-off extracts with OpenROAD's extractor and
sets its own via resistances, while the flow extracts inside the router with the same rules file. Every session
loaded ``scripts/path_breakdown.tcl`` for its path tables and endpoint lists.

====  ==========  ===================  ===========================================  ========  ========
run   timer       parasitics           session                                      setup SS  hold FF
====  ==========  ===================  ===========================================  ========  ========
P     OpenROAD    sign-off's           the project's script: one corner, SPEF       +24.22    +9.40
                                       read before and after the constraints,
                                       scan_en held low
C'    OpenROAD    sign-off's           the final stage's: both corners, scan_en     +24.22    +9.46
                                       free, SPEF read before and after the
                                       constraints
C     OpenROAD    sign-off's           the final stage's, SPEF read after the       +24.22    +12.47
                                       constraints only, as the flow reads its
                                       parasitics
D     the router  sign-off's           as C                                         +24.14    +12.49
E     the router  the router's own     as C, which is the final stage itself        +15.90    +12.83
====  ==========  ===================  ===========================================  ========  ========

Run E repeats the final report's figures and its worst paths. In OpenROAD, loading both corners and leaving
``scan_en`` free (P to C') moved no register endpoint at SS and only the paths from and to the ports, by at most
0.6 ps, because the two sessions pick different registers near the mean clock arrival. At FF it gave 579 of the
13,208 register endpoints up to 9.3 ps more hold slack, all of them at +39.2 ps or more. This was not traced.
Run C' agrees with run P on every port's hold at FF within 0.07 ps.

Setup: extraction
~~~~~~~~~~~~~~~~~

The worst setup path is the same in all five runs, path 1 above. Of its 8.3 ps, 8.2 ps come from the extraction
(D to E), 0.1 ps from the timers (C to D) and nothing from the session (P to C).

==========================  ========  ==========  ==============
path 1                      P         D           E (flow)
==========================  ========  ==========  ==============
launch clock                282.66    282.59      281.68
clock to Q                  110.77    110.79      111.85
cells (21)                  755.61    755.70      761.27
wires                       4.34      4.34        4.33
capture clock               226.92    226.86      224.28
CRPR                        17.12     17.11       16.97
setup time                  36.43     36.41       36.24
slack                       +24.22    +24.14      +15.90
==========================  ========  ==========  ==============

With the router's own extraction the data path arrives 5.7 ps later (clock to Q and cells 6.6 ps slower, the
launch clock 0.9 ps earlier) and the capture clock comes 2.6 ps earlier. Over the block, r10's hand-off SPEF,
which the views stage writes with the router's extractor and rules, held 92.87 pF of wire capacitance against
84.59 pF in sign-off's SPEF of r10 (+9.8%), of which 21.7 pF is coupling against 38.7 pF, and 1.8% less
resistance. Per signal net the median was +15.7% (+7% to +35% for the middle 80%). The clock trunk nets came out
lower in the router's extraction (``clknet_leaf_0_clk_core`` 14.52 fF against 15.57 fF), so the flow sees less
capture latency than sign-off on this path. Sign-off reports the same 84.59 pF for r12. The other totals were
not measured again for r12.

Hold: a different reference for the port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst hold paths differ. Sign-off's worst, ``sample_data[5]`` at +9.40 ps, is +20.73 ps in the flow (run E),
while the flow's worst, ``u_comb.u_scale.p_re[11]`` to the SI pin of ``u_comb.carry[12][13]``, +12.83 ps, is
+12.47 ps in run P. The port budgets count from the register nearest the mean clock arrival. With the parasitics
loaded, run P picks it at each corner (``u_grid.bank_wdata[394]/CLK`` at FF, ``u_corr.peak_high[62]/CLK`` at
SS), the same registers that sign-off's written constraints name. The flow reads its constraints before any
parasitics and picks ``u_dmrs.word[48]/CLK`` for both corners (runs C, D and E), which at FF is clocked 11.7 ps
later. The hold slack of 153 core_clk input endpoints then rises by 11.7 ps at FF and that of every core_clk
output falls, while register paths do not move. The fabric_clk ports move the other way by 6.7 ps
(``u_regs.shadow[134]/CLK`` in place of ``u_regs.ahb_hrdata[4]/CLK``). With the parasitics read first, the
two-corner session picks ``u_corr.pass[0]/CLK`` (run C') and agrees with run P, so the order of reading is the
cause, not the second corner. Extraction moves hold by less: -0.37 ps on ``sample_data[5]``, +0.34 ps on the
carry path (D to E).

The flow's stages after the clock tree (``cts``, ``grt``, ``route``, ``eco`` and ``final``) all read the
constraints before they estimate or extract parasitics, so the hold repair of the sample inputs (10 ps margin)
counted from the same later reference, and sign-off, counting from the earlier one, finds 9.4 ps. Estimating
parasitics before ``flow_read_constraints`` in those stages would be the fix to try. It was not tried here.

By path class
~~~~~~~~~~~~~

Columns P and E give each class's worst slack. The others give the mean change of each endpoint's slack between
two runs, in ps, with the largest single loss in brackets. Endpoints are classed by their pin and their worst
path's startpoint in run P, as the script classes them. The memory rows are estimates.

=====================  =========  ======  ======  ============  =============  =============  =============
class                  endpoints  P       E       extraction    session        timer          total
                                                  (D to E)      (P to C)       (C to D)       (P to E)
=====================  =========  ======  ======  ============  =============  =============  =============
setup, SS
register to register   13,142     +24.22  +15.90  -5.9 (-29.5)  0.0            -0.8 (-18.9)   -6.7 (-31.0)
clock gate enables     810        +130.8  +115.0  -8.5 (-17.5)  0.0            -1.1 (-13.6)   -9.6 (-28.5)
register to memory     1,148      +478.8  +474.1  -3.3 (-11.2)  0.0            -0.4 (-0.8)    -3.7 (-11.8)
memory to register     1,024      +628.1  +628.2  +0.4 (-0.6)   0.0            +0.6 (0.0)     +1.0 (-0.6)
input ports            400        +92.0   +71.6   -3.3 (-11.2)  +1.7 (-17.4)   0.0 (-6.0)     -1.7 (-25.6)
output ports           183        +142.0  +126.2  -4.1 (-19.8)  +10.9 (-14.4)  -27.7 (-33.2)  -20.8 (-31.9)
scan inputs (SI pins)  14,702     +359.8  +333.9  -1.7 (-17.1)  0.0 (-17.4)    0.0 (-0.2)     -1.7 (-34.7)
hold, FF
register to register   13,208     +17.95  +18.75  +1.1 (-3.1)   +0.1 (-6.7)    -1.3 (-18.6)   -0.1 (-17.8)
clock gate enables     810        +61.8   +61.9   +2.2 (-2.4)   0.0            -0.1 (-10.2)   +2.0 (-8.3)
register to memory     1,148      +19.05  +21.38  +1.4 (-1.6)   0.0            +0.5 (-0.1)    +1.8 (-1.6)
memory to register     1,024      +183.7  +182.8  -0.3 (-1.0)   0.0            -0.5 (-0.7)    -0.7 (-1.6)
input ports            327        +9.40   +18.11  +0.4 (-1.0)   +2.0 (-6.7)    -0.2 (-6.0)    +2.2 (-11.4)
output ports           183        +50.2   +29.9   +1.9 (-0.2)   -8.0 (-11.7)   -17.8 (-21.4)  -23.9 (-32.4)
scan inputs (SI pins)  14,702     +9.72   +12.83  +0.6 (-3.0)   0.0 (-6.7)     0.0 (-0.1)     +0.7 (-6.5)
=====================  =========  ======  ======  ============  =============  =============  =============

The flow also times 15,526 scan enable pins, which the functional mode of run P holds low (worst +123.8 ps setup
in the flow, on the bound from scan_en into the fabric_clk registers).

Register paths, where setup is decided, are moved by the extraction and not by the session, and there the two
timers agree within 0.8 ps on average. The extraction costs the flow 5.9 ps on an average register path and 8.2
ps on the worst. The router's timer is further from OpenROAD's on some paths: 1,302 endpoints lose more than 5
ps to it at SS (up to 18.9 ps on ``u_comb.u_queue.read_pointer[4]``), the lowest of them with +27.6 ps in the
flow, and it puts the output ports 28 ps lower at SS with the same reference register. These were not traced.

Figures not checked
~~~~~~~~~~~~~~~~~~~

- The flow's hand-off SPEF was not timed with the project's script, and no figure of that kind is given, since
  the views stage that writes it was not built for this. The extraction's share is taken in the router instead
  (D to E), where only the parasitics change.
- The parasitic totals above are r10's, read from its two SPEF files by a short reader that is not kept. They
  were not compared net by net along the worst paths.
- The output-port difference between the two timers was seen and not traced (``sym_data[12]``: +342.3 ps in
  OpenROAD, +309.1 ps in the router, with the same reference register).
- In r10's sessions, with scan_en held low by case analysis, the router's timer gave 10 to 18% more delay on
  some cells (``u_comb.u_scale.ri_low[0]`` to ``sum_im[32]``: -64.9 ps, where OpenROAD gave +50.4 ps with the
  same case analysis and the router +50.1 ps without it). The flow leaves scan_en free, so its figures are not
  affected. This was not repeated for r12.
- The shift mode was not timed with the project's script, as above. Its figures are sign-off's.
- The full path reports that the script prints after its tables hold a few garbled lines (a name cut and
  repeated) when OpenROAD's standard output goes to a file. The same text written to a file from inside the
  session is clean, and the tables are parsed inside the session, so they are not affected. Every row's parts
  add up to its slack within 0.02 ps.
- TT was not run. Its figures are sign-off's.

Commands
~~~~~~~~

``B`` is the build folder of the rebuild, and ``B/signoff_ps`` the output folder of the sign-off run
``signoff run --only parasitics,power,slack`` on it (SIGNOFF PARTIAL, slack 39 of 39 items passed). Each
OpenROAD session took 4.5 to 7.5 minutes on two threads and 1.9 GB (one corner) to 3.8 GB (two), each router
session under a minute.

.. code-block:: none

    # run P and the path tables, for MODE in func and shift, CORNER in SS (slow) and FF (fast)
    PATHS_DEF=B/sedge_rad/6_final.def PATHS_SPEF=B/signoff_ps/parasitics/SS.spef \
      PATHS_MODE=func PATHS_CORNER=slow PATHS_THREADS=2 PATHS_COUNT=7 PATHS_ENDPOINTS=func_SS.tsv \
      openroad -no_splash -exit scripts/path_breakdown.tcl > func_SS.txt

    # runs C', C, D and E: the final stage's session from flow/lib/finish.tcl (flow_setup, the database,
    # flow_read_constraints) on 2 threads, without fill or saving, with these parasitics
    #   C', C, D: read_spef -corner slow B/signoff_ps/parasitics/SS.spef and -corner fast FF.spef
    #             (C' also before flow_read_constraints)
    #   E:        the final stage's own extract_parasitics
    # and at the end
    source scripts/path_breakdown.tcl
    path_breakdown max 5
    path_breakdown min 5
    path_endpoints E_slow.tsv slow
    path_endpoints E_fast.tsv fast
    # OpenROAD (C', C) reads B/sedge_rad/6_final.def, since the router's database has a newer schema;
    # the router (D, E) reads B/sedge_rad/6_final.odb and is started as the flow starts a stage (tools/)

    # the class table: endpoints joined by check and name across the runs' lists, setup from the slow
    # lists and hold from the fast ones (a few lines of Python, not kept)
