r14: release 1.0
================

Release 1.0 is commit 1120f5e, the commit that r12 built and signed off from a clean clone. In that clone, after
``make signoff`` had passed, the release run ``signoff run signoff/sedge_rad.toml --release --out
build/signoff/release`` took 50 minutes (2,978 s) on r12's build and gave SIGNOFF PASS against the release bars. The
views of r13 were made from the same build, so the release hands over the layout, views and figures of r12. The
commits after 1120f5e change documents and run records only.

.. code-block:: none

    PASS  lock         2 of 2 items passed, 0 s
    PASS  coverage     3 of 3 items passed, 245 s
    PASS  gatesim      24 of 24 items passed, 1913 s
    PASS  mutants      2 of 2 items passed, 2108 s
            note: survivor 12 (all): rtl/sedge_rad.sv:173: '~rst_core_sync_n' stuck at 0, in the logic of u_cg_peak.enable
            note: survivor 19 (all): rtl/srad_butterfly.sv:23: 'half > 18'sd32767' stuck at 0, ...
            note: survivor 29 (all): rtl/srad_dmrs.sv:667: 'start || state != IDLE' stuck at 1, ...
            note: survivor 107 (control): rtl/srad_corr.sv:291: u_corr.read_done[3] stuck at 1
    PASS  drc          3 of 3 items passed, 2113 s
    PASS  ir           2 of 2 items passed, 2150 s
    PASS  rtl          7 of 7 items passed, 2961 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sedge_rad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals r12's, and the record check compared all 17 of them with ``runs/signoff.csv``. At a release
sign-off counts the bench proper alone, without the extra bench of bound checkers, so coverage stays at 100% of
lines and 98.9% of branches and the mutants come to 27 of 30 and 19 of 20 (90% and 95%, against bars of 85% and 70%).
The four survivors are those that the checkers catch in r12 (12, 29 and 107) and the butterfly's clamp (19), whose
reasons stand in the testbench notes. The not-applicable checks give the same reasons as in r12. No pending row was
open.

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

Clock skew 41 ps and slew 29 ps; insertion delay to the core registers 252.6 ps mean at SS and 165.5 ps at FF, to
the fabric registers 110.9 and 68.3 ps (r13). IR drop 1.42% (9.9 mV), power 54.5 mW at sign-off's memory figures and
21.2 mW at the specification's, DRC 0 markers beyond a stock block's in the deck's 92 sampled windows, router
violations 0, LVS passes, 88,839 placed cells.

The release run shared the machine with a dry run of continuous integration on a clean clone of 5e54eeb, which passed
in 1,502 s, and took 50 minutes against r12's 46 for the sign-off command alone.
