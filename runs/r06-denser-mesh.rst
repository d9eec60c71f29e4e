r06: a denser M8 and M9 mesh (not kept)
=======================================

r04 put the worst IR drop on the profile cluster at the east core edge, and the grid script showed no M9 strap over
the cluster. This run halved the M8 and M9 pitch from 21.6 to 10.8 um, so that a strap pair lay over the cluster, and
ran the flow and ``--only power,ir,drc`` on it.

==============  =========================  =========================
figure          r04 (21.6 um)              r06 (10.8 um)
==============  =========================  =========================
drop VDD        5.97%, 41.8 mV             6.01%, 42.1 mV
drop VSS        6.03%, 42.2 mV             6.71%, 47.0 mV
worst place     u_prof.u_pair0_odd and     u_prof.u_pair0_odd.u_macro
                u_pair1_odd, x = 257.18    x = 257.18
DRC             4 rule classes             V1.S.3 71
==============  =========================  =========================

.. code-block:: none

    PASS  power        4 of 4 items passed
    FAIL  ir           drop/VDD: 6.0147 % (at most 3), 42.1 mV at u_prof.u_pair0_odd.u_macro (257.18, 19.104)
                       drop/VSS: 6.7121 % (at most 3), 47 mV at u_prof.u_pair0_odd.u_macro (257.18, 18.72)
    FAIL  drc          rule/V1.S.3: 71

The mesh was not the cause: with straps over the cluster the drop stayed where it was, at the profile memories' own
supply pins. The drop is therefore local to each memory's connection to the grid: its M4 supply pins reach the core
grid through two M5 straps only, kept 2 um from the memory's edges so that their vias do not block the signal pins.
The change was taken out again. The next attempt, not made in this session, is more and wider M5 straps over the
profile memories where their pins allow, and a check of how much of the 42.5 mW that sign-off counts for the memories
comes from their Liberty views rather than from the specification's figures.
