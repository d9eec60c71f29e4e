r16: layout trials of the area and power recovery
=================================================

The trials below changed the flow one step at a time, on the frozen RTL and the synthesis of release 1.0, and were
judged on the flow's own reports: the placed cells and the worst slack of each stage (setup at the slow corner,
hold at both), and the hold buffers that each stage's log reports. They ran in build folders of their own, from
the stage that changed. r15's counts decided what to try. The figures are the flow's, which reads about 8 ps
more setup delay than sign-off on the worst paths (r12); sign-off was run on the trial marked below and on the
release build (r17).

=====  =====================================================  ============  ========  ========  ==========
trial  change                                                 placed cells  setup ps  hold ps   hold bufs
=====  =====================================================  ============  ========  ========  ==========
1.0    release 1.0, rebuilt (r15)                             88,839        +15.9     +12.8     8,493
t1     constraints after parasitics; placer's buffers taken   86,604        +13.7     +14.3     6,670
       back; hold repair with the kit's delay cells
t2     memory clocks on a tree net 110 ps ahead               83,627        +2.1      +13.0     3,695
t3     t2 without the delay cells                             83,952        +0.4      +12.8     4,020
t4     memory clocks on the root net, one buffer              84,924        +11.5     +14.4     4,806
t5     scan chains reordered along the tree                   84,426        +16.1     +12.3     4,400
t6     memory clocks 100 ps ahead on their branches           83,934        +11.5     +12.6     3,909
t7     hold repair pads only the ends that miss               81,753        +0.6      +10.1     1,262
t8     setup margin 17 ps from global routing on; scan        81,744        +32.6     +10.1     1,687
       hops priced flat at 20 um past -2 ps
t9     scan order priced by the picoseconds of late clock     81,543        +38.6     +10.1     1,164
t11    placement and setup repair give slack back             81,407        +31.8     +10.1     1,547
t12    scan order over the whole chain                        81,489        +29.0     +10.1     1,633
t14    one driver for the grid memories' branches             81,530        +32.0     +10.2     1,517
t15    buffers that drive nothing removed after stitching     80,883        +18.3     +10.1     1,079
t16    routed repair keeps 12 ps of hold                      80,956        +18.3     +12.1     1,152
t17    one driver for the profile memories' branches too      81,319        +20.8     +12.1     1,142
t18    t17, no buffer behind the gates that the tree left     80,542        +27.4     +12.0     1,106
       bare, and the correlator's memory branch driven
       from beside its gate
t19    t18 with setup repaired to 22 ps                       80,464        +27.7     +12.1     1,104
t20    t19 with tied pins sharing tie cells                   80,863        +30.2     +12.1     1,389
t21    t20 with the shared tie nets kept whole, and scan      78,735        +32.9     +12.1     1,143
       flops sized between SDFHx1 and SDFHx3
t22    t19 with the flops sized, ties as before               79,238        +36.0     +12.1     1,415
t23    t21 with an LVT clock tree                             79,160        +30.4     +12.0     1,482
t24    t21 with SDFHx3 barred                                 78,969        +35.2     +12.1     1,255
t25    t21 with power priced against area in repairs          79,280        +30.2     +12.1     1,193
t26    t21 with logic cells moved to a slower threshold       78,736        +32.8     +12.1     1,144
       voltage on the routed database
=====  =====================================================  ============  ========  ========  ==========

t16 is the flow of release 1.1, which r17 signs off, and t26 that of release 1.2, which r18 signs off. Sign-off's structure check failed on t14 (a first try of r17):
the netlist ties ``scan_out`` low through 40 buffers, which the stitch stage takes off the ports, and in release 1.0
the placer's kept repair had removed them. Left driving nets named after the ports, they counted as 40 nets with
drivers that can fight. The stitch stage now removes buffers and tie cells that drive nothing, and the layout that
followed came out 647 cells smaller than t14's.

A second try of r17 on t15 passed every check up to power but found the fast-corner hold at +8.8 ps, under
release 1.0's +9.4 ps: four QN to SI hops lay 0.2 to 1.2 ps under the flow's 10 ps margin at sign-off's
extraction (the worst ``u_grid.bank_wdata[669]`` into ``u_comb.word[120]``). The routed repair now keeps 12 ps
(t16). The same try gave 11.639 mW in the standard cells (power by group: clock network 3.369, registers 3.918,
inverters beside flops 0.450, logic 3.007, repair buffers 0.896 mW).

Constraints and the placer's buffers (t1)
-----------------------------------------

Reading the constraints after each stage's parasitics makes the flow pick the same reference register for the port
budgets as sign-off (r12 record). Taking back the buffers of the timing-driven placer's own repair passes (4,632 in
1.0) let repair_design buffer to the constraints' limits: after placement it found 948 slew, 196 fanout and 9
capacitance violations and put in 2,435 buffers, and setup repair added 2,336, against 592 before. The placed
netlist fell from 79,683 to 78,397 cells and placed setup rose from +14.2 to +18.0 ps.

The kit's delay cells (HB1 to HB4) halved the hold buffers of the clock stage (2,645 against 5,431 for the same
1,960 endpoints), but they are slow at the slow corner: on the sample inputs four of them took 230 ps, and setup
there fell to +2.1 ps (t2). They were dropped from t3 on.

Memory clocks (t2 to t6)
------------------------

r15 put 5,058 hold buffers on memory inputs. A tap on a tree net 110 ps ahead of the registers (t2, t3) loaded a
subtree of the register tree with long wires: the ingress registers behind it came later at the fast corner, and
each stage padded the sample inputs again, so that one of them ended with six hold buffers and +58.8 ps of hold.
Taps on the root net alone (t4) delay every register alike, but with one buffer the grid memories came 150 ps ahead
of the registers, and the read data (196 ps after the memory clock at FF) then needed hold buffers into its
capture registers. With as many buffers on each branch as bring the pin 100 ps (slow corner) ahead of the
registers' mean arrival (t6), the memory inputs and their read data both meet hold without buffers. In t14 the six
grid memories share one driver at their middle, so that one long wire leaves the root; the profile memories stay
on the correlator's gate net, 21 to 24 ps ahead.

Hold repair (t7)
----------------

In t6 the global route stage still put 1,798 hold buffers in, 1,015 of them on grid read data whose hold slack
before the repair was +72.7 ps. The router's hold repair keeps slack in hand at ends that already meet the margin
unless told to pad only the ends that miss it. With that, the global route stage put in 290 hold buffers and the
routed stage 19, and the layout came to 81,753 cells. The routed stage's setup fell to +0.6 ps, on
``u_comb.word[66]`` into ``u_comb.lanes[0].u_channel.ir_low[19]`` behind a QN with 112 ps of slew, so t8 repairs
setup to a margin of 17 ps from global routing on. That cost no cells (81,744).

Sign-off's parasitics and power checks on t7 gave 11.523 mW in the standard cells (3.278 mW in the clock network),
against 11.966 mW in 1.0.

Scan chains (t5, t9, t12)
-------------------------

The chains are reordered once the tree is built (``flow/lib/scan_order.tcl``). Pricing each hop into a later clock
as a flat detour (t5, 15 um for more than 3 ps) took the hops into a clock more than 3 ps later from 930 to 301 and
the chains' wire from 29,088 to 26,160 um. A flat 20 um for any hop less than 2 ps earlier (t8) priced nearly every
hop alike, lengthened the chains to 32,452 um and put more hold buffers on them (1,194 in the clock stage against
819). Pricing each picosecond past 5 ps as 2 um (t9) and looking over the whole
chain rather than the next 40 flops of the old order (t12) took the wire to 22,472 um and the hops more than 5 ps
late from 683 to 223. The chains of t12 and t14 end 945 hold buffers at scan inputs (r17's count by class), on
hops whose clocks lie 20 ps or more apart at the fast corner.

What did not help
-----------------

- A pass of power recovery after the global route stage's repairs (t10) changed no cell and was dropped.
- Giving the placer's and setup repair's spare slack back for area and power (t11) saved 414 cells at placement
  and 136 in the routed layout. It stays in the flow.
- Synthesis without its same-polarity rule gave the same netlist, cell for cell (73,159): its register policy
  ``keep``, which pairs registers by name with the RTL, already holds each register's polarity. With the policy
  ``free`` synthesis gave 72,236 cells, 923 fewer, but dropped or joined 256 of the 14,704 registers, which the
  sign-off register check and the equivalence checker pair by name. It was not taken.

Not checked
-----------

Only t7 and the release build went through sign-off's checks. The trials' hold figures are the flow's own, which
counts its port budgets from the same register as sign-off since t1 (r12 record).

The correlator's subtree (t17)
------------------------------

r17 found the registers behind the correlator's unit clock gate clocked about 30 ps after the others at SS, so that
the ``clk_core`` skew at the registers rose to 70.9 ps: in t16 the eight profile memory clock pins hang on that gate's
net each by a wire and a buffer of its own. t17 gives them one driver, as the grid memories have. With the flow's
own extraction (``make clock-figures`` on a SPEF written by the final stage's extraction, slow corner), the register
skew went from 71.6 ps (t16) to 50.3 ps, the correlator's subtree from 26.6 to 8.6 ps after the registers' mean,
and the profile memories from 60 ps ahead to 45 ps ahead of the mean. t17 came after r17 had started and is not in release 1.1.

Trials after release 1.1 (t18 to t26)
-------------------------------------

Release 1.1 missed three of its targets: placed cells (80,956 against 80,000), standard-cell power (11.64 against
11.4 mW) and setup at SS (+22.4 against +24.2 ps), and its register skew had risen to 70.9 ps. The trials below
started from t17 and ran from the stage that changed, in build folders of their own. Sign-off's parasitics, slack
and power checks (with its clocks and electrical checks on t19, t21 and t26) were run on t19, t21, t23 to t26, each with
``--only`` into a folder of its own; power is the standard cells' at the workload by ``scripts/power_groups.py``.
Clock skew is the flow's own extraction of each routed database (a SPEF written by ``extract_parasitics`` with the
kit's rules) read by ``scripts/clock_figures.tcl`` at the slow corner.

=====  ============  ==============  =============  ===========  ===============================================
trial  sign-off      sign-off hold   standard-cell  flow skew    note
       setup SS ps   FF ps           power mW       SS ps
=====  ============  ==============  =============  ===========  ===============================================
t17    --            --              --             50.3         registers behind ``u_cg_corr`` 259.3 ps mean,
                                                                 the others 247.6 to 250.6
t18    --            --              --             29.4
t19    +36.1         +10.0           11.505         28.7         sign-off's skew 28.1 ps, port skew 10.8 ps
t21    +39.9         +11.1           11.440         28.1         sign-off's skew 30.0 ps, port skew 12.6 ps
t23    +38.2         +9.0            11.560         34.7         insertion 269.4 ps against 243.8 (t21)
t24    +42.9         +10.2           11.474         --
t25    +38.4         +10.6           11.501         25.5
t26    +39.7         +11.1           11.283         --           sign-off's skew 30.0 ps, port skew 12.6 ps;
                                                                 SLVT 5.6% of the cells (12.9% in t21)
=====  ============  ==============  =============  ===========  ===============================================

Clock gates left bare (t18). In t17 the 8,222 registers behind the 775 buffers that the clock stage put on the
gated clocks that the tree left bare came 275.1 ps after the clock pin at SS on average, against 256.2 ps for the
other registers (arrival_max_rise on the flow's extraction): the tree builder had balanced those gates without the
buffers. t18 leaves them bare, and drives the correlator's profile memory branch from beside its gate, so that the
gate no longer drives the long wire to the memories (in t17 its output slew was 28.1 ps against 14.8 and 15.9 ps at
the combiner's and the DMRS estimator's gates). The register skew fell from 50.3 to 29.4 ps, and the 775 buffers went. Sign-off's clocks
check passes with the gates driving their registers (t19).

Setup margin (t19). At 17 ps, release 1.1 signed off at +22.4 ps; at 22 ps t19 signed off at +36.1 ps with 78 fewer
cells than t18.

Tie cells (t20, t21). Design repair gives each tied pin a tie cell of its own: 411 in t17, of which 256 tie the
profile memories' write masks high and 145 tie register D pins. t20 shares them after placement's repair, up to 16
loads within 10 um (49 tie cells), but the clock stage's repair split them into 411 again; the layout's other repairs
then came out 399 cells larger than t19. In t21 the shared nets are kept whole, and they stay at 49.

Scan flop sizes (t21, t22, t24). In t19 1,440 repair buffers stood behind a scan flop's QN, which SDFHx1 drives
weakly: 553 for slew and 887 for setup. The cell list that keeps scan flops out of synthesis also kept them from
being sized in layout. With SDFHx2 and SDFHx3 free for the layout's repairs (the same clock pin load
as SDFHx1), 2,148 flops were sized up, setup repair buffers fell from 2,786 to 1,570, and the layout came to 78,735
cells (t21); the flops alone, without the shared ties, gave 79,238 (t22). The registers' power rose from 3.918 to
4.090 mW, since the flops now drive the loads that the buffers drove, and the standard cells fell to 11.440 mW.
With SDFHx3 barred (t24) the cells were 78,969 and the power 11.474 mW.

What did not help. An LVT clock tree (t23) drew more power (11.560 mW), with 25 ps more insertion delay and hold at
FF of +9.0 ps, under release 1.0's +9.4 ps. Power priced against area in placement and repair (t25) gave 545 more
cells and 11.501 mW.

Threshold voltage (t26). On the routed database, before the routed repair, logic cells move one step to a slower
and less leaky flavour (SLVT to LVT, then LVT to RVT) where the worst setup slack through them stays over 40 ps
(``flow/lib/vt_recovery.tcl``): 5,741 of 8,059 SLVT candidates and 10,233 of 21,005 LVT candidates moved. The flavours
share their layout but for the implants, so no wire changed. The standard cells came to 11.283 mW (logic 2.963 to
2.856 mW, repair buffers 0.807 to 0.773, leakage 0.175 to 0.119), and the placed cells, setup and hold stayed as in
t21. The step takes about six minutes of the routed stage.

