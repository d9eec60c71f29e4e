r04: first whole sign-off
=========================

The RTL with the reworked detector (commit 99787a2) went through the whole flow in ``build/sedge_rad`` (``make
final``, about eight minutes on 8 threads) and then through a whole ``signoff run signoff/sedge_rad.toml`` in both
modes at the slow, typical and fast corners (about 50 minutes).

=====================  =============================================
figure                 value
=====================  =============================================
synthesized cells      72,887 (11,099 um2), 14,696 flops
placed cells           87,952 (13,486 um2), utilization 55.3%
die                    263.52 x 166.32 um (43,829 um2), core 41,990 um2
setup slack, func SS   +24.0 ps
hold slack, func FF    +10.8 ps
setup slack, shift SS  +775 ps
clock latency, skew    236 ps, 81 ps
power (workload)       54.1 mW, 42.5 mW of it in the memories
IR drop                6.03% (VSS), 5.97% (VDD)
wire length            549,840 um, router violations 0
coverage               100% of lines, 98.9% of branches
=====================  =============================================

.. code-block:: none

    PASS  lock design bench coverage mutants size structure equiv rtl gatesim
    PASS  placement grid macros routing lvs parasitics slack corners sdc constrained power goals
    FAIL  crossings    synchroniser/rst_fabric_n: rst_fabric_n to u_regs.ahb_hreadyout: stage 1 of 2 ... must feed
                       one flip-flop of its own clock and nothing else
    FAIL  electrical   port_buffers: 1 ports meet logic with no buffer or pad between: ahb_hwdata[0]
    FAIL  clocks       port_skew/func/SS/core_clk: 0.059245 ns (at most 0.05); 24 of 14283 port registers over
                       slew/func/TT: 139.56 ps (at most 60), u_corr.write_data[82]$_DFF_P_/CLK; 95 of 14696 pins over
    FAIL  exceptions   reasons: 1 of 11 exceptions have no reason: set_false_path at constraints/sedge_rad_func.sdc:44
    FAIL  ir           drop/VDD: 5.9657 % (at most 3), 41.8 mV at u_prof.u_pair0_odd.u_macro (257.18, 19.104)
                       drop/VSS: 6.0284 % (at most 3), 42.2 mV at u_prof.u_pair1_odd.u_macro (257.18, 52.32)
    FAIL  drc          rule/M6.W.2: 145; rule/V1.S.3: 86; rule/V7.M7.EN.1: 22; rule/V0.M1.AUX.3: 1
    ERROR record       runs/signoff.csv has no row for sedge_rad
    SIGNOFF FAIL sedge_rad (not signed off)

Diagnosis and fixes, each carried into r05 unless it says otherwise:

* crossings: the configuration named ``rst_fabric_n`` as a synchronizer source without a destination, so every
  fabric register that the pin resets was taken as a first stage. The entry now names the core's synchronizer of the
  fabric reset as its only destination.
* electrical: a repair after placement rebuffered ``ahb_hwdata[0]`` around its port buffer. The nets between ports
  and their buffers are now kept as they are after placement.
* clocks, slew: the fourteen memory clock pins, 25 fF each, were hung on the nearest register leaf, and several went
  to the same leaf near the profile cluster, whose edges slowed to 140 ps. Each memory pin now takes a leaf of its
  own.
* clocks, port skew: with ``scan_en`` free in the functional SDC, every flop lay on a port path and counted as a port
  register; sign-off now holds ``scan_en`` low in ``func`` (the shift paths are timed in ``shift``).
* exceptions: the comment above the reset pin's hold exception sat right after its ``set_max_delay`` and was taken as
  that line's; each exception now has its own comment.
* drc: M6.W.2 came from the power grid's M5-to-M8 via stacks, whose default cut arrays landed M6 and M7 shapes wider
  than 0.64 um; two rows of cuts were set. V1.S.3 and V0.M1.AUX.3 lie in the standard-cell area and V7.M7.EN.1 on
  the M7 landings of the same stacks; they are not diagnosed yet.
* ir: the worst drop sits on the profile cluster at the east core edge. The likeliest cause, read from the grid
  script and not yet tested by a run: the M9 straps, 21.6 um apart from x = 5.4 um,
  leave no strap over the cluster (the last one is at x = 243 um, the cluster spans 232 to 263 um), so its current
  comes sideways through M8 and the fine M5 and M6 straps. The memories also draw 42.5 mW in this analysis: the
  Liberty's internal power plus the specification's 1.2 and 0.5 mW a macro, where the requirement states the drop
  at those figures alone (9.2 mW for all ten). No grid change was tried in this session.
* record: no row has been recorded yet.
