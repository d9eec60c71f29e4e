r18: release 1.2 against releases 1.1 and 1.0
=============================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit 0fc3aa4, with the locked files beside it, and
gave SIGNOFF PASS in 62 minutes, part of it beside other runs (28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record). It wrote ``runs/signoff.csv``. ``signoff run signoff/sedge_rad.toml --release`` then ran on
the same build and gave SIGNOFF PASS against the release bars in 49 minutes (29 passed; record 17 of 17 against the
file that the first run wrote). At the release bars the mutants count the bench proper alone, which catches 27 of 30
and 19 of 20, as in releases 1.0 and 1.1; the survivors are the same four (12, 19, 29, 107). The views, the clock
figures and the counts by cause below ran on the same build, the last two on a copy of the first run's sign-off
folder, taken before the release run emptied it.

Release 1.2 keeps release 1.0's RTL (frozen at 1488cb4), synthesis, outline, pins, supply straps, constraints and
clock periods, as release 1.1 did; only the layout flow changed. Its flow is trial t26 of r16, and its routed DEF
is byte for byte that of the trial. Release 1.1's figures are r17's, release 1.0's r12's and, for the counts by
cause and power by group, r15's.

.. code-block:: none

    check_fanout: PASS      combiner_fanout  2916 registers, largest fanout 27, limit 32
    check_vt: PASS          slvt_share  4436 of 78736 standard cells (5.6%), limit 35%
    scan_shift: PASS
    combiner_latency: PASS 1248 symbols, each taken 15 cycles after its grid memory read
    fourstate_reset: PASS
    cell_classes: PASS      78,736 placed cells in 16 classes
    PASS  mutants      2 of 2 items passed, 2147 s
            note: survivor 19 (all): rtl/srad_butterfly.sv:23: 'half > 18'sd32767' stuck at 0, ...
    PASS  rtl          7 of 7 items passed, 3003 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sedge_rad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Placed cells by class
---------------------

``make cell-classes`` (``scripts/cell_classes.tcl``) on the routed databases:

==================================  ======  ======  ======
class                               1.0     1.1     1.2
==================================  ======  ======  ======
flops                               14,704  14,704  14,704
inverters beside flops              6,400   6,654   6,614
logic                               49,671  50,170  49,564
buffers from synthesis              121     184     174
tie cells                           411     411     49
unit clock gates                    4       4       4
clock gates from synthesis          820     820     820
clock tree buffers                  559     677     567
clock gate output buffers           786     775     0
memory clock buffers                14      15      16
port buffers                        387     402     402
design repair, fanout buffers       4,632   53      43
design repair, slew buffers         72      1,885   1,852
setup repair, buffers               996     2,577   1,570
setup repair, logic rebuilt         769     473     1,213
hold repair, buffers                8,493   1,152   1,144
placed cells                        88,839  80,956  78,736
==================================  ======  ======  ======

The target was at most 80,000 placed cells. Release 1.2 meets it with 1,264 to spare. Against 1.1, the 775 buffers
behind the gated clocks that the tree left bare went, the tie cells fell from 411 to 49, and with scan flops free to
be sized between SDFHx1 and SDFHx3 (2,148 of them were sized up) setup repair put in 1,007 fewer buffers but rebuilt
740 more cells of logic (r16, t18 to t21).

Repair cells by cause
---------------------

``make cell-causes`` (``scripts/repair_causes.tcl`` with sign-off's FF parasitics of each run), hold buffers by the
endpoint class they serve:

==================  =====  =====  =====  ==============================================
class               1.0    1.1    1.2    skew of the worst hold path in 1.2 (ps)
==================  =====  =====  =====  ==============================================
memory pins         5,058  17     53     9 under 0, 10 at 0 to 10, 34 at 10 to 20
scan inputs         2,744  759    629    488 at 20 to 30, 120 at 30 to 40
input ports         424    320    445    344 at 20 to 30
register D pins     248    56     17     13 at 30 to 40
output ports        19     0      0
all                 8,493  1,152  1,144
==================  =====  =====  =====  ==============================================

No hold buffer in 1.2 serves a path whose capture clock comes more than 40 ps after its launch clock at FF (175 in
1.1). The inverters beside flops by position in 1.2: QN to logic 2,888, QN to D 1,172, QN to memory 1,002, logic to
D 830, QN to D and logic 488, others 234. Design repair buffers 270 nets for fanout (888 buffers) and 927 for
slew or capacitance (1,007 buffers).

Power by group
--------------

``scripts/power_groups.py`` on sign-off's power of each instance (the workload at TT), in mW:

======================  ======  ======  ======
group                   1.0     1.1     1.2
======================  ======  ======  ======
clock network           3.408   3.369   3.130
registers               3.920   3.918   4.087
inverters beside flops  0.335   0.450   0.437
logic                   2.894   3.007   2.856
repair buffers          1.410   0.897   0.773
standard cells          11.966  11.640  11.283
memories (Liberty)      33.346  33.346  33.346
sign-off's total        54.512  54.186  53.829
======================  ======  ======  ======

The target was at most 11.4 mW in the standard cells, with the clock network's share given: 11.283 mW, of which
3.130 mW (27.7%) is the clock network, the tree buffers 2.463 mW of it. The clock network fell by 0.239 mW, most of
it the 775 gate output buffers (0.217 mW in 1.1). The registers rose by 0.169 mW: the 2,148 larger flops drive the
loads that repair buffers drove before. Leakage fell from 0.205 to 0.119 mW as 15,974 logic cells moved to a slower
threshold voltage on the routed database (r16, t26), which also lowered their internal power.

Timing
------

Sign-off's worst slack of each mode and corner, in ps:

=====  ======  =========  =========  =========  =========  =========  =========
mode   corner  setup 1.0  setup 1.1  setup 1.2  hold 1.0   hold 1.1   hold 1.2
=====  ======  =========  =========  =========  =========  =========  =========
func   SS      +24.2      +22.4      +39.7      +31.2      +27.8      +26.7
func   TT      +169.5     +187.5     +183.3     +17.5      +18.0      +17.9
func   FF      +208.0     +217.5     +214.8     +9.4       +10.6      +11.1
shift  SS      +773.7     +782.6     +778.6     +31.2      +27.8      +26.7
shift  TT      +853.7     +859.7     +856.8     +17.5      +18.0      +17.9
shift  FF      +898.1     +902.0     +899.3     +9.4       +10.6      +11.1
=====  ======  =========  =========  =========  =========  =========  =========

The targets' smallest margins, setup +24.2 ps at SS and hold +9.4 ps at FF, are met with +39.7 and +11.1 ps. Every
setup figure is at or above release 1.0's. Hold at SS, +26.7 ps in both modes, lies under release 1.0's +31.2 ps
(and 1.1's +27.8 ps): 1.0 carried 7,349 more hold buffers. The worst SS hold path runs from
``u_comb.u_scale.p_re[9]`` to ``u_comb.carry[10][10]``. The block's worst hold is at FF, +11.1 ps.

Clocks
------

``make clock-figures`` on sign-off's parasitics of this run, in ps (release 1.1: r17; release 1.0: r13):

=====================================  =======================  =======================
sinks                                  slow: least, mean,       fast: least, mean,
                                       largest (1.1, 1.0 mean)  largest (1.1, 1.0 mean)
=====================================  =======================  =======================
``clk_core`` registers                 230.4, 244.5, 260.4      153.5, 164.0, 176.2
                                       (255.1, 252.6)           (170.1, 165.5)
behind ``u_cg_corr``                   233.8, 247.0, 257.7      156.9, 165.7, 173.0
                                       (281.4, 251.7)           (181.1, 164.9)
other ``clk_core`` registers           230.4 to 260.4,          153.5 to 176.2,
                                       means 241.3 to 246.8     means 161.3 to 166.0
``clk_core`` memory clock pins         160.5, 206.3, 239.9      101.3, 131.2, 152.8
                                       (195.5, 302.0)           (123.7, 192.5)
``clk_core`` skew at the registers     30.0 (70.9, 40.5)        22.7 (42.0, 29.5)
``clk_fabric`` registers               100.8, 104.3, 109.1      60.9, 64.5, 67.7
                                       (113.2, 110.9)           (69.8, 68.3)
``clk_fabric`` skew at the registers   8.2 (26.0, 30.5)         6.8 (17.0, 20.1)
=====================================  =======================  =======================

The register skew of ``clk_core`` is 30.0 ps at SS, within the specification's tree target of 40 ps (70.9 ps in 1.1,
40.5 ps in 1.0). Sign-off's clock skew figure is 30 ps (71 ps in 1.1), its port skew 12.6 ps against its bar of 50 ps
(46.8 ps in 1.1), and its clock slew 30 ps. The correlator's gated subtree now comes 2.5 ps after the register mean
at SS, where it came 26 ps after it in 1.1.

The chip's tree sees ``clk_core``'s mean insertion delay 10.6 ps earlier at SS than in 1.1 (244.5 against 255.1 ps)
and 6.1 ps earlier at FF (164.0 against 170.1 ps); against 1.0, 8.1 ps earlier at SS and 1.5 ps earlier at FF.
``clk_fabric``'s comes 8.9 and 5.3 ps earlier than in 1.1 (104.3 and 64.5 ps). The memory clocks come 38 ps (SS)
and 33 ps (FF) ahead of the register mean, against 60 and 46 ps in 1.1.

Other figures
-------------

==============================  ====================  ====================  ====================
figure                          1.0 (r12)             1.1 (r17)             1.2 (r18)
==============================  ====================  ====================  ====================
IR drop, VSS                    1.42% (9.9 mV)        1.51% (10.6 mV)       1.59% (11.1 mV)
clock slew at TT                29 ps                 30 ps                 30 ps
utilization, placed             53.5%                 53.3%                 53.3%
utilization, routed             55.5%                 54.1%                 53.8%
cell area                       13,580 um2            12,996 um2            12,879 um2
signal wire                     567,739 um            549,038 um            543,001 um
SLVT share                      12.0%                 14.8%                 5.6%
combiner fanout, largest        25                    16                    27
DRC markers beyond a stock's    0                     0                     0
mutants                         29 of 30, 20 of 20    29 of 30, 20 of 20    29 of 30, 20 of 20
coverage, lines and branches    100%, 98.9%           100%, 98.9%           100%, 98.9%
==============================  ====================  ====================  ====================

The combiner's largest register fanout rose from 16 to 27 (limit 32): with flops free to be sized, repair drives
more loads from the register itself instead of buffering them.

Views
-----

``make views`` and ``make views-check`` on this build: ``views-check: 12 parts passed, 0 failed``. The abstract has
release 1.0's outline and pins, shape for shape (``scripts/compare_abstracts.py`` on the LEF of a rebuild of release
1.0's views and this one's): ``compare_abstracts: PASS outline 263.52 x 166.32 um, 422 pins (2 supply) with the same
direction, use, layers and shapes``. The supply straps are the floorplan's, which did not change. The scan chain
file keeps release 1.1's flops and ends, in a new order, and names the 2,148 flops that are now SDFHx2 or SDFHx3.

Not checked
-----------

- The DRC deck samples 92 of the die's 459 windows, as in every run.
- The memories' timing and power are typical-only estimates.
- Sign-off's skew figure is not broken down by its own report; the register skew above is the project's script's.
