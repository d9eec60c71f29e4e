r21: release 1.3, speed grade 1G1 signed off at 900 ps
======================================================

Release 1.3 adds speed grade 1G1 (level ``sedge_rad_1g1``, ``core_clk`` at 900 ps) to the 1.0 GHz grade of release
1.2. It is commit e9d5839, built in a clean clone with the locked files beside it:

* ``make GRADE=1g1 signoff SIGNOFF_FLAGS=--record``: the flow from synthesis to GDS, the own checks of the routed
  block (combiner fanout, SLVT share, scan shift, combiner latency, four-state reset, cells by class) and the whole
  sign-off run, SIGNOFF PASS with 28 checks passed (54 minutes). ``runs/signoff.csv`` now holds both levels.
* ``signoff run signoff/sedge_rad_1g1.toml --release`` on the same build: SIGNOFF PASS with 29 checks passed and the
  record check 18 of 18 (44 minutes). At the release bars, which count the bench proper alone, the mutants are 27 of
  30 and 19 of 20, with the same four survivors as release 1.2.

The routed DEF and the synthesized netlist are byte for byte those of trial g3 (r20).

The 1.0 GHz grade
-----------------

Its sign-off runs were not repeated. Between release 1.2 (commit 0fc3aa4) and e9d5839 no file of its RTL, bench,
model, constraints, synthesis script, flow library, block settings, design file or sign-off configuration changed
(``git diff 0fc3aa4 e9d5839`` over those paths is empty). The Makefile, ``tools/checks.mk`` and some scripts changed
to take a level, and none of them is an input of a stage's stamp: with the tree of e9d5839 and r18's build, every
one of the eleven stage stamps of the 1.0 GHz grade, from synthesis to ``6_final``, equals r18's, so ``make`` redoes
no stage and release 1.2's database, sign-off and record stand.

The grade against release 1.2
-----------------------------

Timing is sign-off's, in ps. Release 1.2's is at its own 1.0 GHz clock.

=================================  ==================  ==================
figure                             1G1 (r21)           release 1.2 (r18)
=================================  ==================  ==================
setup, func SS                     +19.7               +39.7
setup, func TT                     +93.7               +183.3
setup, func FF                     +122.3              +214.8
setup, shift SS                    +683.7              +778.6
hold, SS (both modes)              +24.8               +26.7
hold, TT (both modes)              +16.9               +17.9
hold, FF (both modes)              +10.9               +11.1
IR drop, VSS                       1.63% (11.4 mV)     1.59% (11.1 mV)
IR drop, VDD                       0.84% (5.9 mV)      0.75% (5.3 mV)
``clk_core`` skew, SS / FF         23.6 / 18.0         30.0 / 22.7
``clk_core`` mean insertion, SS    244.3               244.5
``clk_core`` mean insertion, FF    163.1               164.0
``clk_fabric`` mean insertion, SS  119.2               104.3
``clk_fabric`` mean insertion, FF  81.0                64.5
port skew                          10.0                12.6
utilization, placed / routed       53.3% / 54.2%       53.3% / 53.8%
SLVT share, routed                 7.8%                5.6%
combiner, largest fanout           28                  27
power, sign-off's total            59.21 mW            53.83 mW
power, standard cells              13.10 mW            11.28 mW
=================================  ==================  ==================

The first path table (r19, release 1.2's layout at 900 ps) against the last (r21, the grade's layout, sign-off's
slow-corner parasitics, ``scripts/path_table.tcl`` with ``PATHS_SLACK_MAX=40``):

=========================================  ===================  ===================
figure                                     r19                  r21
=========================================  ===================  ===================
worst setup (ps)                           -60.3                +19.7
failing endpoints, total                   1,609, -53.0 ns      0
endpoints under 40 ps                      --                   664
=========================================  ===================  ===================

The 664 endpoints under 40 ps lie in the estimator (212), the combiner (197 and its two ready inputs), the detector
(78), the correlator (60) and the sample input (107 ``sample_*`` paths into the ingress register). Over the 80 worst,
the register paths have 18 to 27 cells and 700 to 742 ps of cell delay, against 17 to 33 cells and 760 to 843 ps in
r19: synthesis against 780 ps gave shorter logic, and the longest run of adder cells is now 5 (15 in r19). The
clock's share is -0.4 to 39 ps (median 19 ps), and the capturing registers keep 48 to 711 ps at their own outputs.

=====  ========  ======  ====  ========  =======  ===============================================================
slack  unit      cells   ps    clock     SLVT     path
ps                             share     gain
=====  ========  ======  ====  ========  =======  ===============================================================
19.7   u_comb    11      336   39.4      46.2     ``sym_ready`` -> ``u_comb.u_queue.count[3]``
20.5   u_dmrs    22      734   13.3      46.2     ``u_dmrs.twiddle_im_held[2]`` -> ``lanes[0].u_derotate.ii_low[25]``
22.0   u_peak    21      700   29.2      23.0     ``u_regs.u_cfg_rx.cfg[146]`` -> ``u_peak.product[56]``
24.6   u_dmrs    18      732   7.5       28.3     ``lanes[1].u_derotate.p_im[2]`` -> ``lanes[1].u_power.ii_low[25]``
24.6   u_comb    20      729   10.3      50.4     ``u_comb.u_scale.p_re[1]`` -> ``u_comb.u_combine.ir_low[26]``
=====  ========  ======  ====  ========  =======  ===============================================================


Placed cells by class (``make cell-classes``):

================================  =========  =========
class                             1G1        1.2
================================  =========  =========
flops                             14,704     14,704
inverters beside flops            6,824      6,614
logic                             50,673     49,564
buffers from synthesis            140        174
tie cells                         53         49
clock gates (unit, synthesis)     4 + 820    4 + 820
clock tree buffers                647        567
memory clock buffers              16         16
port buffers                      402        402
design repair: fanout buffers     84         43
design repair: slew buffers       1,392      1,852
setup repair: buffers             2,738      1,570
setup repair: logic rebuilt       557        1,213
hold repair: buffers              1,236      1,144
placed cells                      80,290     78,736
================================  =========  =========

The flops are the 14,704 that synthesis wrote in both, so no register was cloned, in the combiner or elsewhere. The
grade's synthesis gave 73,960 cells against 73,159.

Standard-cell power by group at the workload, each at its own clock (``make cell-causes``, mW):

=======================  ======  ======  =================
group                    1G1     1.2     1.2 scaled to
                                         900 ps
=======================  ======  ======  =================
clock network            3.975   3.130   3.478
registers                4.615   4.087   4.541
inverters beside flops   0.580   0.437   0.486
logic                    3.236   2.856   3.173
repair buffers           0.694   0.773   0.859
standard cells           13.100  11.283  12.537
=======================  ======  ======  =================

Against release 1.2 scaled to the grade's clock, the grade draws 0.56 mW more in the standard cells, 0.50 mW of it in
the clock network, whose tree has 80 more buffers for the placement of the grade's netlist. Leakage is 0.153 mW
(0.119 mW). The memories' 36.9 mW (33.3 mW) rests on their typical-only Liberty views and is an estimate.

Views
-----

``make GRADE=1g1 views`` wrote the GDS, LEF, Liberty at both corners, netlist, SPEF, scan chain file and the SDC of
each mode at each corner into ``build/sedge_rad_1g1/views/`` (the SDC views by the grade's own
``flow/sedge_rad_1g1/views_sdc.tcl``, since the 1.0 GHz grade's view step names that grade's constraints; they carry
``core_clk`` at 900 ps). ``scripts/compare_abstracts.py`` against release 1.0's LEF (r12): outline 263.52 x
166.32 um and all 422 pins the same, shape for shape.

``make GRADE=1g1 views-check`` passed 11 of its 12 parts and failed one, the slow Liberty view against flat timing
(``views_model_slow``): 7 of its 806 port arcs lie beyond the project's tolerance of 5 ps optimistic and 15 ps
pessimistic.

=====================  ======  ==========  ==========  =========
arc                    kind    view ps     flat ps     view less
                                                       flat
=====================  ======  ==========  ==========  =========
``sym_ready``          setup   134.9       143.9       -9.0
``ahb_hwdata[0]``      hold    2.7         -14.9       +17.6
``ahb_hwdata[25]``     hold    13.0        -3.8        +16.8
``ahb_hwdata[24]``     hold    15.1        -1.6        +16.6
``ahb_hwdata[2]``      hold    -41.9       -57.7       +15.9
``ahb_hwdata[7]``      hold    24.2        8.5         +15.7
``ahb_hwdata[28]``     hold    25.8        10.2        +15.6
=====================  ======  ==========  ==========  =========

The six hold arcs are pessimistic, so a chip timed by the view is safe there. The ``sym_ready`` setup arc is 9.0 ps
optimistic: the view asks 134.9 ps before the clock where the block's flat timing, with its 5% derates, needs
143.9 ps. Without the derates the view is 18.2 ps pessimistic on the same arc, so the gap lies in how the view
folds the derates into one check, on an input whose cone is 11 cells deep. The same check passed on release 1.2's
views, where this path had about 100 ps more slack and fewer cells. This is a listed miss, not fixed here: the chip
should give ``sym_ready`` 9 ps more than the view asks, or time it flat. The fast view, both flat timings, the SDC
views, the abstract, the chains and the GDS passed.

Clock figures are ``make GRADE=1g1 clock-figures`` on the build with sign-off's parasitics (``clk_core`` skew 23.6 ps
at SS, 18.0 ps at FF). The routed layout's picture is ``runs/layout_1g1.png`` (``make GRADE=1g1 picture``).
