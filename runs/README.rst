Runs
====

Each row is a run that decided something; the records beside this file give the paths or report lines, the
diagnosis and the fix. Timing is the flow's own at the slow corner (setup) and at both corners (hold) unless the stage
says sign-off. Overflow is the global router's count of tracks over its adjusted capacity after the reroute (every
such edge still had free tracks); DRC counts the router's markers, and the
kit deck's rule classes where sign-off ran it. Cell area is the placed standard cells' (macros add 9,550 um2). Runs
r05 to r09 were made in build folders of their own on the same RTL as r04 (commit 99787a2); r10 on a clean clone
with the RTL frozen at 1488cb4, by ``make signoff``, which also wrote ``signoff.csv`` (sign-off's record of the main
figures, written by ``signoff run --record``). r12 was made the same way on commit 1120f5e and built r10's layout
byte for byte, and r14 is the release run on r12's build; they changed the sign-off configuration, the bench's checkers and the limits, not the design.

=====  ====================  ==========  ========  =======  ========  ========  ===========================  ========
run    change                stage       WNS ps    TNS ps   hold ps   overflow  DRC                          cell um2
=====  ====================  ==========  ========  =======  ========  ========  ===========================  ========
r01    first complete RTL    synthesis   --        --       --        --        --                           13,941
r02    first complete RTL    placement   -62.8     -931     +6.0      --        --                           --
r02    flow brought up       placement   +22.2     0        +18.5     --        --                           --
r03    first complete RTL    routed      +16.5     0        +10.1     19        router 0                     --
r03    first complete RTL    sign-off    +38.7     0        +12.0     --        not run                      17,160
r04    detector rework       routed      +16.1     0        +11.2     5         router 0                     13,486
r04    detector rework       sign-off    +24.0     0        +10.8     --        4 classes, 254 markers       13,486
r05    r04's fixes           routed      +17.5     0        +12.6     36        router 0                     13,406
r05    r04's fixes           sign-off    +25.7     0        +11.7     --        2 classes, 75 markers        13,406
r06    denser M8/M9 mesh     sign-off    --        --       --        --        1 class, 71 markers          --
r07    memory clock buffers  routed      +22.0     0        +12.4     2         router 0                     13,526
r07    memory clock buffers  sign-off    +26.6     0        +12.2     --        2 classes, 86 markers        13,526
r08    memory straps to M8   final       +18.9     0        +12.5     3         router 0                     13,372
r08    memory straps to M8   sign-off    --        --       --        --        2 classes, 66 markers        13,372
r09    M2 rails, M2 to M7    final       +14.8     0        +11.5     --        router 0                     --
r09    M2 rails, M2 to M7    sign-off    --        --       --        --        0 extra markers              --
r10    RTL 1488cb4, clean    final       +15.9     0        +12.8     5         router 0                     13,580
r10    RTL 1488cb4, clean    sign-off    +24.2     0        +9.4      --        0 extra markers              13,580
r11    stale rows removed    sign-off    +24.2     0        +9.4      --        0 extra markers              13,580
r12    die-area goal, bound  final       +15.9     0        +12.8     5         router 0                     13,580
       checkers, clean
r12    die-area goal, bound  sign-off    +24.2     0        +9.4      --        0 extra markers              13,580
       checkers, clean
r13    views read back       views       +16.0     0        +10.1     --        --                           13,580
r14    release bars          sign-off    +24.2     0        +9.4      --        0 extra markers              13,580
r15    release 1.0 counted   counts      +24.2     0        +9.4      --        not run                      13,580
r16    recovery trials, t16  final       +18.3     0        +12.1     4         router 0                     12,996
r17    release 1.1           final       +18.3     0        +12.1     4         router 0                     12,996
r17    release 1.1           sign-off    +22.4     0        +10.6     --        0 extra markers              12,996
r17    release 1.1 bars      sign-off    +22.4     0        +10.6     --        0 extra markers              12,996
r16    recovery trials, t26  final       +32.8     0        +12.1     4         router 0                     12,879
r18    release 1.2           final       +32.8     0        +12.1     4         router 0                     12,879
r18    release 1.2           sign-off    +39.7     0        +11.1     --        0 extra markers              12,879
r18    release 1.2 bars      sign-off    +39.7     0        +11.1     --        0 extra markers              12,879
r19    1.2 at 900 ps         SS only     -60.3     -53,000  --        --        --                           12,879
r20    grade 1G1, g1         final       +24.4     0        +12.1     4         router 0                     12,988
r20    grade 1G1, g1         sign-off    +23.2     0        +10.9     --        not run                      12,988
r20    grade 1G1, g2         sign-off    +30.8     0        +9.8      --        not run                      13,039
r20    grade 1G1, g3         final       +16.4     0        +12.1     1         router 0                     13,025
r20    grade 1G1, g3         sign-off    +19.7     0        +10.9     --        not run                      13,025
r21    release 1.3, 1G1      final       +16.4     0        +12.1     1         router 0                     13,025
r21    release 1.3, 1G1      sign-off    +19.7     0        +10.9     --        0 extra markers              13,025
r21    release 1.3 bars      sign-off    +19.7     0        +10.9     --        0 extra markers              13,025
r22    ECO 1 on 1.2, rd 1    final       +18.5     0        +12.1     --        router 0                     12,930
r22    ECO 1 on 1.2, rd 2    final       +32.8     0        +12.1     --        router 0                     12,930
r22    ECO 1 on 1.2, rd 2    sign-off    +37.6     0        +11.1     --        0 extra markers              12,930
r22    ECO 1 on 1.2, rd 4    final       +32.8     0        +12.1     --        router 0                     12,930
r22    ECO 1 on 1.3, rd 4    final       +16.4     0        +12.1     --        router 0                     13,076
r22    ECO 1 on 1.3, rd 4    sign-off    +18.9     0        +11.3     --        0 extra markers              13,076
r23    views, both grades    views       --        --       --        --        --                           --
r24    release 1.4, ECO      sign-off    +38.0     0        +11.1     --        0 extra markers              12,930
r24    release 1.4, 1G1 ECO  sign-off    +18.9     0        +11.3     --        0 extra markers              13,076
r25    1.4 bars, ECO         sign-off    +38.0     0        +11.1     --        0 extra markers              12,930
r25    1.4 bars, 1G1 ECO     sign-off    +18.9     0        +11.3     --        0 extra markers              13,076
r26    ECO 2 on 1.4, rd 1    final       +11.1     0        +12.1     --        router 0                     12,930
r26    ECO 2 on 1.4, rd 3    final       +32.8     0        +12.1     --        router 0                     12,930
r26    ECO 2 on 1.4, rd 6    final       +32.7     0        +12.1     --        router 0                     12,930
r26    ECO 2 on 1.4, rd 6    sign-off    +37.0     0        +11.1     --        0 extra markers              12,930
r27    ECO 2 on 1G1, rd 3    final       -35.8     -66.6    +11.9     --        router 0                     13,076
r27    ECO 2 on 1G1, rd 5    final       +9.7      0        +11.9     --        router 0                     13,076
r27    ECO 2 on 1G1, rd 5    sign-off    +18.9     0        +11.1     --        0 extra markers              13,076
r28    release 1.5, ECO 2    sign-off    +37.0     0        +11.1     --        0 extra markers              12,930
r28    release 1.5, 1G1 ECO  sign-off    +18.9     0        +11.1     --        0 extra markers              13,076
r29    ECO 3 on 1.5, rd 1    final       -366.2    --       +12.1     --        router 0                     12,930
r29    ECO 3 on 1.5, rd 2    sign-off    +37.0     0        +11.1     --        0 extra markers              12,930
r29    ECO 3 on 1G1, rd 2    sign-off    -39.3     -39.3    +11.3     --        0 extra markers              13,076
r29    ECO 3 on 1G1, rd 3    final       -101.4    --       +12.1     --        router 0                     13,076
r29    ECO 3 on 1G1, rd 4    sign-off    -10.1     -10.1    +11.0     --        not run                      13,076
r29    ECO 3 on 1G1, rd 6    sign-off    -23.7     -23.7    +10.7     --        not run                      13,076
r29    ECO 3 on 1.5, rd 7    sign-off    +37.0     0        +11.1     --        0 extra markers              12,930
r29    ECO 3 on 1G1, rd 7    sign-off    -4.9      -4.9     +11.0     --        0 extra markers              13,076
r29    ECO 3 on 1G1, rd 8    sign-off    +2.4      0        +11.3     --        0 extra markers              13,076
r30    release 1.6, ECO 3    sign-off    +37.0     0        +11.1     --        0 extra markers              12,930
r30    release 1.6, 1G1 ECO  sign-off    +2.4      0        +11.3     --        0 extra markers              13,076
r31    ECO 4 on 1.5          sign-off    +37.0     0        +11.1     --        0 extra markers              12,930
r31    ECO 4 on 1G1          sign-off    +9.8      0        +10.5     --        0 extra markers              13,076
r32    ECO 4, comb gate      sign-off    +37.0     0        +11.1     --        0 extra markers              12,930
r32    ECO 4 1G1, comb gate  sign-off    +9.6      0        +11.2     --        0 extra markers              13,076
=====  ====================  ==========  ========  =======  ========  ========  ===========================  ========

Global routing's first pass left 340 to 625 tracks of overflow in every run; the reroute brought that down to the
figures above, all on edges with free tracks, and detailed routing left no router marker.

r12 moved no timing or layout figure. Its before-and-after figures are the die-area goal (43,829 um2, now a locked
goal, met exactly), the mutants (27 of 30 and 19 of 20 before, 29 of 30 and 20 of 20 with the bound checkers of the
extra bench) and the open items (one row, placed cells, before; none after). r13's timing is OpenSTA's on the views'
netlist, SPEF and constraints (func, slow setup and fast hold), which the record compares with sign-off's.

r15 counted release 1.0's repair cells and standard-cell power by cause on a rebuild of r12's layout, before any
change. Its timing is that of sign-off's slack check in a run of its parasitics, power and slack checks alone,
which equals r12's, and no DRC was run.

r16 holds the layout trials of releases 1.1 (t1 to t17) and 1.2 (t18 to t26), each judged on the flow's own reports
and six of the later ones on sign-off's parasitics, slack and power checks; the table above gives t16, the flow that
r17 signs off, and t26, the flow that r18 signs off. r17 is release 1.1 and r18 release 1.2: each is ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone and the release run on the same build, r17 with release 1.0's figures
beside 1.1's, r18 with 1.0's and 1.1's beside 1.2's.

r19 to r21 are speed grade 1G1 (``make GRADE=1g1``, core_clk at 900 ps). r19 times release 1.2's routed database
with the grade's constraints on sign-off's parasitics of it, and changes nothing. r20 holds the grade's layout trials
g1 to g3, each judged by sign-off's parasitics, slack and power checks; g3 is the flow that r21 signs off. r21 is
release 1.3: ``make GRADE=1g1 signoff SIGNOFF_FLAGS=--record`` in a clean clone and the release run on the same
build, with release 1.2's figures beside the grade's. ``layout_1g1.png`` is r21's routed layout.

r26 and r27 are metal-only ECO 2 on release 1.4's ECO 1 levels, built in the working build round by round from the
edit stage (about 40 s a round) and judged on the flow's own timing of the final database, read in a session of its
own; the sign-off rows are the working build's full runs, which failed only the record check for want of a row. r28
is release 1.5: ``make ECO=eco2 signoff SIGNOFF_FLAGS=--record`` (and ``GRADE=1g1``) in clean clones and the release
runs on the same builds. ``layout_eco2.png`` and ``layout_1g1_eco2.png`` are r26's and r27's layouts, with the used
spares in yellow.

r29 is metal-only ECO 3 on release 1.5's ECO 2 levels, built round by round in the working build after the base
was rebuilt from an empty build folder, and judged on the flow's own timing of the final database or on sign-off's
``slack`` alone; the rows of rounds 7 and 8 are the full ``--record`` runs. ``layout_eco3.png`` and ``layout_1g1_eco3.png``
are its layouts, with ECO 3's spares in yellow. r30 is release 1.6: ``make ECO=eco3 signoff
SIGNOFF_FLAGS=--record`` (and ``GRADE=1g1``) in clean clones and the release runs on the same builds.

r31 is metal-only ECO 4 on release 1.5's ECO 2 levels in the working build, in six forms judged by sign-off's
``slack``; its rows are the recorded sign-off runs of the final form. r32 gives ECO 4's combiner clock gate the early
reset, after the base levels were rebuilt from an empty build folder equal to their releases (``base-check``); its
rows are the recorded runs of the working build. ``layout_eco4.png`` and ``layout_1g1_eco4.png`` are r32's layouts,
with ECO 4's spares in yellow.

``layout.png`` is the routed layout of r18 from ``make picture`` (``flow/lib/picture.py``), 900 pixels wide.
