r01: first synthesis and the lane count
=======================================

The whole RTL was synthesized at the slow corner for 1.0 GHz at both lane counts that the plan allows, with the
project's synthesis script (``make synth``; the lane count set on the top's parameter for the second run).

==========  ========  =========  ======  ===========  =====
``LANES``   cells     cell area  flops   clock gates  SLVT
==========  ========  =========  ======  ===========  =====
2           87,458    13,941     20,811  1,272        11.7%
4           111,276   17,373     23,495  1,274        14.5%
==========  ========  =========  ======  ===========  =====

Areas are in um2, macros (9,550 um2) left out. Both counts lie above the plan's 50,000 placed cells; two lanes come
nearest, and are also the least that meets the throughput goals, so ``LANES`` stays at 2.

The flop count decided more than the cell count. The specification fixes 40 scan chains of at most 400 flops, so the
design can hold 16,000 flops, and 20,811 did not fit. By unit:

==========  ======
unit        flops
==========  ======
u_peak      7,512
u_dmrs      4,474
u_comb      2,916
u_corr      1,961
u_grid      1,754
u_report    1,102
u_regs      589
u_ingress   423
==========  ======

5,330 of the detector's flops were two stacks that kept every cyclic-shift window's strongest bin, with antenna 0's
value for the phase, until the root's total power, and so the threshold, was known. The detector was changed to sum
the total power during the transform's last stage and then read the final bins back from the profile banks in a
second pass, judging one window at a time. Reports are unchanged (the bench and the model agree bit for bit); the
occasion takes 9,934 cycles in place of 9,430, within the goal of 10,500.

After the change:

==========  ========  =========  ======  ===========  =====
``LANES``   cells     cell area  flops   clock gates  SLVT
==========  ========  =========  ======  ===========  =====
2           72,887    11,099     14,696  823          12.7%
==========  ========  =========  ======  ===========  =====

14,696 flops fit 40 chains of 368. The design is still about 45% above the plan's 50,000 placed cells. The largest
remaining parts are the estimator's per-PRB tables and wide products and the combiner's output queue; none of them is
logic added for size, and no further reduction was tried.
