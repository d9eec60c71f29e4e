r20: grade 1G1 trials g1 to g3, and the flow's parasitics against sign-off's
============================================================================

Three layouts of the grade were made from the same RTL and synthesis (core_clk at 900 ps, paths built against
780 ps at high effort, r19) by ``make GRADE=1g1 final``, each judged by sign-off's parasitics, slack and power
checks (``signoff run signoff/sedge_rad_1g1.toml --only parasitics,slack,power``) and by ``make clock-figures``
on sign-off's parasitics.

* g1: the grade's first flow. Its pins came from the pin placer, which for the grade's netlist put 205 of the 420
  signal pins on the north and east edges up to 17.9 um from release 1.2's places. Recovery guard 40 ps, setup margin 22 ps, the platform's parasitics.
* g2: release 1.2's pins, placed from a list generated from release 1.2's floorplan, and the recovery guard at
  36 ps (4% of the period, as 40 ps was at 1.0 GHz).
* g3: g2 with the flow's parasitics brought to sign-off's (below) and setup repaired to 15 ps in place of 22 ps.

===================================  ========  ========  ========
figure                               g1        g2        g3
===================================  ========  ========  ========
flow setup at route, SS (ps)         +24.4     +29.3     +16.4
sign-off setup, func SS (ps)         +23.2     +30.8     +19.7
sign-off setup, func TT (ps)         +87.1     +92.0     +93.7
sign-off setup, func FF (ps)         +119.9    +125.6    +122.3
sign-off hold, SS (ps)               +24.1     +27.3     +24.8
sign-off hold, TT (ps)               +17.4     +17.0     +16.9
sign-off hold, FF (ps)               +10.9     +9.8      +10.9
standard-cell power (mW)             12.87     13.04     13.10
clock network power (mW)             3.78      3.97      3.98
placed cells                         79,943    80,303    80,290
cell area (um2)                      12,988    13,039    13,025
routed utilization                   54.1%     54.2%     54.2%
cells moved to a slower Vt           18,090    20,845    15,804
core_clk skew, SS (ps)               33.0      --        23.6
===================================  ========  ========  ========

Every trial meets the grade's targets for setup, hold, power and utilization. g1's pins differ from release 1.0's,
so it cannot be released. From g1 to g2 the tree and its repair came out with 346 more cells after the placement
changed with the pins, and the clock network drew 0.19 mW more. In g3 the flow reads sign-off's slack within 3.6 ps
and repairs to 15 ps, so sign-off's setup came out at +19.7 ps. Fewer cells then had more than 36 ps of slack, so
the recovery moved 5,041 fewer than in g2 and the standard cells drew 0.06 mW more. g3 is the release candidate,
since its flow spends no repair on the 8 to 10 ps by which the platform's parasitics overstated the worst paths.
Its own checks on the routed database passed (``make GRADE=1g1 check-routed cell-classes``): combiner fanout 28,
SLVT 7.8%, the shift through every chain, and the combiner latency of 15 cycles.

No useful skew was applied. Every path meets 900 ps at sign-off with the tree as the flow builds it, so no capture
register was moved, and release 1.2's tree settings and scan ordering stand. Mean insertion delay at SS is 244.3 ps
to the core registers (release 1.2: 244.5 ps) and 119.2 ps to the fabric registers (104.3 ps).

Parasitics
----------

The routed stage extracts in the router, and sign-off extracts with OpenROAD from the same rules file. On release
1.2's layout (r18), OpenROAD with sign-off's settings reproduced sign-off's SPEF on all 87,161 nets, while the
router's extraction put 9.3% more capacitance on the signal nets, most of it to ground. Dropping ``-for_timing``,
setting sign-off's via resistances, its process corner, coupling threshold or resistor limit left the router's totals
unchanged. Its surroundings and neighbour search did not: one metal layer of context and a coupling search of two
tracks gave sign-off's total within 0.05%. The global-route estimate read 13.6% more capacitance and 6.7% more
resistance than sign-off on the signal nets, and one factor over the layer values of M2 to M7 (0.880 on
capacitance, 0.875 on resistance) gave both within 0.02%. A fit for each layer did worse. The clock nets stay 15%
high in the estimate, since it does not see their wider spacing.

On g3's own layout, with sign-off's parasitics of it (``scripts/compare_parasitics.tcl``, COMPARE_LEVEL=sedge_rad_1g1):

=============================  ======  ========  ===========  ==========  ===========
net                            pins    length    sign-off fF  platform    grade
                                       um                     fF          fF
=============================  ======  ========  ===========  ==========  ===========
net25878                       2       96.9      23.16        22.33       21.59
net22893                       11      140.9     21.57        22.13       20.44
net22779                       4       92.9      21.41        20.82       20.04
_032356_                       4       120.9     20.47        20.07       19.34
clknet_0__015732_ (clock)      4       201.9     25.33        22.99       21.24
all 87,290 signal nets (pF)                      78.94        86.49       79.03
global-route estimate, signal                    78.93        89.70       78.94
nets (pF)
=============================  ======  ========  ===========  ==========  ===========

The largest nets were read lower than sign-off by both extractions; the excess of the platform setting lies in the
many short nets (median ratio 1.100, against 1.014 with the grade's options). Setup slack of sign-off's five worst
endpoints, timed in OpenROAD on each SPEF:

=============================================================================  ========  ========  ========
path                                                                           sign-off  platform  grade
=============================================================================  ========  ========  ========
``sym_ready`` -> ``u_comb.u_queue.count[3]``                                   19.68     18.67     20.60
``u_dmrs.twiddle_im_held[2]`` -> ``lanes[0].u_derotate.ii_low[25]``            20.47     10.20     16.92
``u_dmrs.twiddle_im_held[2]`` -> ``lanes[0].u_derotate.ii_low[26]``            20.49     10.22     16.93
``u_regs.u_cfg_rx.cfg[146]`` -> ``u_peak.product[56]``                         22.04     16.67     22.38
``u_dmrs.lanes[1].u_derotate.p_im[2]`` -> ``lanes[1].u_power.ii_low[25]``      24.56     16.19     22.85
=============================================================================  ========  ========  ========

The remaining 1 to 4 ps on two paths was not traced. Placement and the clock tree keep the platform's values, which
were not compared.
