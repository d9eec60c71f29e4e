r17: release 1.1 against release 1.0
====================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit 52120b3, with the locked files beside it, and
gave SIGNOFF PASS in 48 minutes (28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record). It
wrote ``runs/signoff.csv``. ``signoff run signoff/sedge_rad.toml --release`` then ran on the same build and gave
SIGNOFF PASS against the release bars in 42 minutes (29 passed; record 17 of 17, every main figure within 2% of
the file that the first run wrote). At the release bars the mutants count the bench proper alone, which catches 27
of 30 and 19 of 20, as in release 1.0 (r14); the survivors are the same four (12, 19, 29, 107).

The flow of this build is trial t16 of r16, and its routed DEF is byte for byte that of the trial. Release 1.0's
figures are r12's and, for the counts by cause and power by group, r15's. A clean checkout of c8517b2, whose design
files are release 1.0's (1120f5e), rebuilt 88,839 cells again (r15).

.. code-block:: none

    check_fanout: PASS      combiner_fanout  2916 registers, largest fanout 16, limit 32
    check_vt: PASS          slvt_share  12001 of 80956 standard cells (14.8%), limit 35%
    scan_shift: PASS
    combiner_latency: PASS 1248 symbols, each taken 15 cycles after its grid memory read
    fourstate_reset: PASS
    cell_classes: PASS      80,956 placed cells in 16 classes
    PASS  mutants      2 of 2 items passed, 1905 s
            note: survivor 19 (all): rtl/srad_butterfly.sv:23: 'half > 18'sd32767' stuck at 0, ...
    PASS  rtl          7 of 7 items passed, 2610 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sedge_rad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first try of this run on trial t14 stopped at the cell count by class (the memory branch driver was in no class), a
second on t15 failed sign-off's structure check and read +8.8 ps of hold at FF; r16 gives both and their fixes.

Placed cells by class
---------------------

``make cell-classes`` (``scripts/cell_classes.tcl``) on the routed databases:

==================================  ======  ======
class                               1.0     1.1
==================================  ======  ======
flops                               14,704  14,704
inverters beside flops              6,400   6,654
logic                               49,671  50,170
buffers from synthesis              121     184
tie cells                           411     411
unit clock gates                    4       4
clock gates from synthesis          820     820
clock tree buffers                  559     677
clock gate output buffers           786     775
memory clock buffers                14      15
port buffers                        387     402
design repair, fanout buffers       4,632   53
design repair, slew buffers         72      1,885
setup repair, buffers               996     2,577
setup repair, logic rebuilt         769     473
hold repair, buffers                8,493   1,152
placed cells                        88,839  80,956
==================================  ======  ======

The target was at most 80,000. It is missed by 956 cells; README, section Closed and open, gives the cause.

Repair cells by cause
---------------------

``make cell-causes`` (``scripts/repair_causes.tcl`` with sign-off's FF parasitics of each run), hold buffers by the
endpoint class they serve:

==================  =====  =====  ==============================================
class               1.0    1.1    skew of the worst hold path in 1.1 (ps)
==================  =====  =====  ==============================================
memory pins         5,058  17     all under 0: the memory clocks come first
scan inputs         2,744  759    388 at 20 to 30, 237 at 30 to 40, 126 over 40
input ports         424    320    290 at 10 to 20
register D pins     248    56     32 over 40
output ports        19     0
all                 8,493  1,152
==================  =====  =====  ==============================================

The scan hops that still take hold buffers (668 SI pins) join flops whose clocks lie 20 ps or more apart at FF. The inverters beside flops by position, in 1.0 and 1.1:
QN to logic 2,530 and 2,847, QN to D 1,044 and 1,126, QN to memory 945 and 991, logic to D 832 and 828, QN to D and
logic 530 and 516, others 519 and 346. Design repair now buffers 304 nets for fanout (824 buffers, the largest the
scan enable tree) and 1,009 for slew or capacitance (1,114 buffers).

Power by group
--------------

``scripts/power_groups.py`` on sign-off's power of each instance (the workload at TT), in mW:

======================  ======  ======
group                   1.0     1.1
======================  ======  ======
clock network           3.408   3.369
registers               3.920   3.918
inverters beside flops  0.335   0.450
logic                   2.894   3.007
repair buffers          1.410   0.897
standard cells          11.966  11.640
memories (Liberty)      33.346  33.346
sign-off's total        54.512  54.186
======================  ======  ======

Of the repair buffers, hold buffers fell from 0.471 to 0.030 mW and design repair's from 0.758 to 0.488 mW, while
setup repair's rose from 0.167 to 0.367 mW. The inverters and logic that now drive the wires that hold buffers drove
rose by 0.228 mW. The target was at most 11.4 mW; it is missed by 0.24 mW.

Timing
------

Sign-off's worst slack of each mode and corner, in ps:

=====  ======  ============  ============  ============  ============
mode   corner  setup 1.0     setup 1.1     hold 1.0      hold 1.1
=====  ======  ============  ============  ============  ============
func   SS      +24.2         +22.4         +31.2         +27.8
func   TT      +169.5        +187.5        +17.5         +18.0
func   FF      +208.0        +217.5        +9.4          +10.6
shift  SS      +773.7        +782.6        +31.2         +27.8
shift  TT      +853.7        +859.7        +17.5         +18.0
shift  FF      +898.1        +902.0        +9.4          +10.6
=====  ======  ============  ============  ============  ============

The worst setup path at SS runs from ``u_dmrs.lanes[1].u_derotate.conj_s1`` to ``sum_re[32]``; the flow read it at
+18.3 ps, just over its repair margin of 17 ps. The worst hold at FF is a scan hop,
``u_grid.rd_data[39]`` into the SI pin of ``u_comb.word[63]``. Setup at SS and hold at SS and shift mode's hold at SS
fall below release 1.0's; the targets' smallest margins (setup +24.2 ps at SS, hold +9.4 ps at FF) are met for hold
and missed by 1.8 ps for setup.

Clocks
------

``make clock-figures`` on sign-off's parasitics of this run, in ps (release 1.0: r13):

=====================================  =======================  =======================
sinks                                  slow: least, mean,       fast: least, mean,
                                       largest (1.0 mean)       largest (1.0 mean)
=====================================  =======================  =======================
``clk_core`` registers                 231.0, 255.1, 301.8      151.7, 170.1, 193.7
                                       (252.6)                  (165.5)
behind ``u_cg_corr``                   266.0, 281.4, 301.8      169.7, 181.1, 193.7
                                       (251.7)                  (164.9)
other ``clk_core`` registers           231.0 to 268.1,          151.7 to 183.4,
                                       means 248.8 to 252.0     means 163.5 to 169.6
``clk_core`` memory clock pins         161.4, 195.5, 220.9      101.6, 123.7, 139.9
                                       (302.0)                  (192.5)
``clk_core`` skew at the registers     70.9 (40.5)              42.0 (29.5)
``clk_fabric`` registers               101.2, 113.2, 127.2      62.0, 69.8, 79.0
                                       (110.9)                  (68.3)
``clk_fabric`` skew at the registers   26.0 (30.5)              17.0 (20.1)
=====================================  =======================  =======================

The chip's tree sees ``clk_core``'s mean insertion delay 2.5 ps later at SS (255.1 against 252.6 ps) and 4.6 ps later
at FF (170.1 against 165.5 ps), and ``clk_fabric``'s 2.3 and 1.5 ps later. The memory clocks now come 60 ps (SS)
and 46 ps (FF) ahead of the register mean, where they came 49 and 27 ps after it.

The register skew of ``clk_core`` rose from 40.5 to 70.9 ps at SS, against the specification's tree target of 40 ps.
Its cause is the correlator's gated subtree, clocked 30 ps after the others at SS: the eight profile memory clock
pins hang on the net of the correlator's unit clock gate, each by a wire and a buffer of its own, and that load
delays every register behind the gate. Sign-off's clock skew figure is 71 ps (41 ps in 1.0), and its port skew
46.8 ps against its bar of 50 ps (19 ps in 1.0), on ``u_corr.peak_high[35]``, a register behind that gate. A single
driver on the gate's net, as the grid memories have on the root's, is the fix; it was not in this release (r16,
trial t17).

Other figures
-------------

==============================  ====================  ====================
figure                          1.0 (r12)             1.1 (r17)
==============================  ====================  ====================
IR drop, VSS                    1.42% (9.9 mV)        1.51% (10.6 mV)
clock slew at TT                29 ps                 30 ps
utilization, placed             53.5%                 53.3%
utilization, routed             55.5%                 54.1%
cell area                       13,580 um2            12,996 um2
signal wire                     567,739 um            549,038 um
SLVT share                      12.0%                 14.8%
combiner fanout, largest        25                    16
DRC markers beyond a stock's    0                     0
mutants                         29 of 30, 20 of 20    29 of 30, 20 of 20
coverage, lines and branches    100%, 98.9%           100%, 98.9%
==============================  ====================  ====================

Views
-----

``make views`` and ``make views-check`` on this build: ``views-check: 12 parts passed, 0 failed``. The abstract
has release 1.0's outline and pins, shape for shape (``scripts/compare_abstracts.py`` on the LEF of a rebuild of
release 1.0's views and this one's): ``compare_abstracts: PASS outline 263.52 x 166.32 um, 422 pins (2 supply) with
the same direction, use, layers and shapes``. The supply straps are the floorplan's, which did not change.

Not checked
-----------

- The DRC deck samples 92 of the die's 459 windows, as in every run.
- The memories' timing and power are typical-only estimates.
- Sign-off's skew figure is not broken down by its own report; the register skew above is the project's script's.
