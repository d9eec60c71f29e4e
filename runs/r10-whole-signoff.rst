r10: whole sign-off from a clean checkout
=========================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 883d7f9: synthesis of the RTL frozen at 1488cb4,
the flow to GDS with r08's memory straps and r09's M2 rails, the own checks of the routed database and netlist, and
the whole sign-off run in both modes. The flow took 6 minutes and the sign-off run 41 (47 minutes in all, 8 threads
for the flow). The run wrote ``runs/signoff.csv``.

Every check passed except two that failed only on stale rows of ``signoff/pending``: the DRC classes and the record
had nothing left to fail under their rows, and sign-off asks for such rows to be removed. The lock check had nothing
to compare in the clone's folder.

.. code-block:: none

    PASS  combiner_fanout        2916 registers, largest fanout 25, limit 32
    PASS  slvt_share             10692 of 88839 standard cells (12.0%), limit 35%
    scan_shift: PASS
    combiner_latency: PASS 1248 symbols, each taken 15 cycles after its grid memory read
    fourstate_reset: PASS
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    FAIL  drc          fail pending/rule/V1.S.3: nothing fails under the pending row ...: remove the row
                       fail pending/rule/V0.M1.AUX.3: nothing fails under the pending row ...: remove the row
    FAIL  record       fail pending/*: nothing fails under the pending row sedge_rad:record: remove the row
    SIGNOFF FAIL sedge_rad (not signed off): 26 passed; failed: drc, record

=====================================  ==================  ==================
figure                                 r07 (sign-off)      r10
=====================================  ==================  ==================
setup slack, func SS                   +26.6 ps            +24.2 ps
setup slack, func TT / FF              +165.8 / +204.0 ps  +169.5 / +208.0 ps
hold slack, func SS / TT / FF          +28.8 / +16.9 /     +31.2 / +17.5 /
                                       +12.2 ps            +9.4 ps
setup slack, shift SS                  +767 ps             +774 ps
clock skew, slew                       42 ps, 32 ps        41 ps, 29 ps
port skew                              16 ps               19 ps
IR drop (worse rail)                   6.72%               1.42% (9.9 mV)
power                                  54.0 mW             54.5 mW (42.5 in the memories)
DRC beyond a stock block's             86 markers          0
router violations                      0                   0
synthesized cells                      72,887              73,159
placed cells                           87,952 (r04)        88,839
utilization after routing              --                  55.5%
coverage, lines / branches             100% / 98.9% (r04)  100% / 98.9%
mutants, all / control (r04)           26 of 30, 19 of 20  27 of 30, 19 of 20
=====================================  ==================  ==================

The IR drop fell again from r08's 2.13%, since the M2 rails double each row's rail. The fast-corner hold slack of
9.4 ps is the smallest margin; the flow's own figure was +12.8 ps. Placed cells remain 78% above the plan's about
50,000 (``signoff/pending``).
