r08: memory straps that rise to the mesh
=========================================

r04 to r07 put the worst IR drop (6.0 to 6.7%) at the supply pins of the profile memories on the east edge. The
current file of r07's drop analysis shows why. In the profile cluster (x above 238 um, y below 72 um) all the VSS
current that comes down from M8 passes through six M5-to-M8 via stacks, every one of them on the single core M5
strap in the channel between the two memory columns. Each stack had two cuts a level, about 14 ohm from M8 to M5 with
the kit's 11.8 and 8.2 ohm cuts, and carried up to 1.7 mA, so the stacks alone dropped about 24 mV. The memories'
own M5 straps reached the grid only through M6.

.. code-block:: none

    (1.711 mA, M7 246.51 7.521 -> M8 246.51 7.521)      largest currents in r07's VSS.current.csv,
    (1.688 mA, M7 246.51 18.321 -> M8 246.51 18.321)    all on the stack at x = 246.51
    (1.636 mA, M7 246.51 50.721 -> M8 246.51 50.721)

The fix gives every memory four pairs of 0.216 um M5 straps (pitch 1.62 um over a register file, 3.24 um over an
SRAM, still 2 um from the pin edge), and joins them straight to M8 with the same two-row stacks as the core grid. The
M8 and M9 mesh stays at a 10.8 um pitch, which r07's layout already had (its DEF shows straps of each net every
10.8 um).

Before the flow run, the options were compared on r07's routed layout by rebuilding only the grid in a scratch
session and running OpenROAD's analyze_power_grid with sign-off's layer resistances and r07's instance power plus
the specification's memory figures. These are scratch figures, not sign-off's:

=============================================================  =========  =========
grid on r07's layout                                           VDD        VSS
=============================================================  =========  =========
as in r07 (10.8 um mesh, 2 thin straps a memory)               5.94%      6.62%
the same with a 21.6 um mesh                                   9.39%      8.80%
core M5 0.216 um wide, six-row stacks, memory grid unchanged   5.36%      5.18%
memory straps joined to M8, 21.6 um mesh                       1.42%      3.01%
memory straps joined to M8, 10.8 um mesh (kept)                1.48%      2.01%
the same with wider core M5 and six-row stacks                 1.28%      1.76%
=============================================================  =========  =========

The core grid changes were left out, since the drop was already within the limit without them and they would have
changed every M1 rail via. The number of memory straps made no difference between four and twelve pairs.

Sign-off on the routed r08 (``--only power,ir,drc,routing,grid``, same RTL as r04):

.. code-block:: none

    PASS  grid         7 of 7 items passed, 60 s
    PASS  routing      6 of 6 items passed, 613 s
    FAIL  drc          rule/V0.M1.AUX.3: 1 at (37.45, 115.16); rule/V1.S.3: 65
    PASS  power        4 of 4 items passed, 1120 s
    PASS  ir           2 of 2 items passed, 1211 s
    figures: ir_drop_pct=2.127 (14.9 mV), power_mw=54.075 (42.55 in the memories)

==============  ============================  ============================
figure          r07                           r08
==============  ============================  ============================
IR drop         6.02% VDD, 6.72% VSS          2.13% (14.9 mV)
setup, flow     +22.0 ps (routed)             +18.9 ps (final)
hold, flow      +12.4 ps                      +12.5 ps
overflow        2 edges                       3 edges, all with free tracks
DRC             V1.S.3 84, V0.M1.AUX.3 2      V1.S.3 65, V0.M1.AUX.3 1
==============  ============================  ============================

No new DRC class came with the stacks over the memories. The DRC deck ran on 92 of the die's 459 windows, so its
counts are samples. The flow from floorplan to GDS took 5 minutes on 8 threads.
