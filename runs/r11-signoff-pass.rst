r11: the same layout after the stale pending rows
=================================================

r10 failed only because ``signoff/pending`` still listed the DRC classes and the record, which had nothing left to
fail under them. With those rows removed and r10's ``runs/signoff.csv`` committed (commit 24ac3c3), ``make signoff``
ran again in the same clone. Make found every stage of the flow up to date, so the layout, netlist and parasitics are
r10's; the own checks and the whole sign-off run were made again (53 minutes).

.. code-block:: none

    check_fanout: PASS
    check_vt: PASS
    scan_shift: PASS
    combiner_latency: PASS 1248 symbols, each taken 15 cycles after its grid memory read
    fourstate_reset: PASS
    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2248 s
    PASS  rtl          7 of 7 items passed, 3086 s
    PASS  record       17 of 17 items passed, 0 s
    figures: setup_slack_ns=0.024219 hold_slack_ns=0.0094 power_mw=54.512 synth_cells=73159 core_area_um2=41990
    SIGNOFF PASS sedge_rad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals r10's. The checks that were not applicable give their reasons in the last line: no frozen table
(no ECO yet), no antenna rules in the kit, no hardened sub-block and no listed fault or rebuilt view. The plan's
about 50,000 placed cells is not met (88,839) and stays in ``signoff/pending``; the specification's limit of 100,000
cells does not catch it.
