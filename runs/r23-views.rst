r23: hand-off views, two faults of the timing model and the library names
=========================================================================

The read-back of release 1.3's views of grade 1G1 (r21) passed 11 of its 12 parts. ``views_model_slow`` failed on 7
of 806 port arcs: the ``sym_ready`` setup check was 9.0 ps optimistic against flat timing with the 5% derates, and
six ``ahb_hwdata`` hold checks were 15.6 to 17.6 ps pessimistic. Both gaps came from the session that writes the
Liberty view, and neither from the derates: with the derates taken out the gaps stay, and the read-back's column
"without derates" had compared the derated view with underated flat timing, so it mostly showed the derates
themselves (+18.2 ps on ``sym_ready`` before the fix, +27.2 ps after it).

Causes
------

**sym_ready setup.** In the view's own session, path timing gives the same worst path as the read-back's flat
timing: 143.98 ps against 143.91 ps, to ``u_comb.u_queue.count[3]``. The path runs through the full adder
``_102610_`` (FAx1) from A to CON and then from CON to SN, an arc between two outputs of one cell. The model took
130.45 ps (rising input) and 134.92 ps (falling), exactly the next path, from A straight to SN. With the CON to SN
arcs of FAx1 and HAxp5 disabled in the same session, path timing gives those two values, so the model writer leaves
out paths through an arc between two outputs. ``rpt_ready`` lost 2.8 ps the same way, within the tolerance.

::

   view session, report_checks, sym_ready rising, slow
      1.58   72.99   42.71  952.74 ^ _102610_/CON (FAx1_ASAP7_75t_L)
      0.51   39.42   19.76  972.50 v _102610_/SN (FAx1_ASAP7_75t_L)
   143.98 ps with A to CON to SN; 130.45 ps with A to SN; the model 130.45 ps

**ahb_hwdata hold.** ``ahb_hwdata[0]`` reaches the AO32x1 ``_115982_`` on both A2 and A3. The place-and-route
tool times two inputs of a gate that carry one signal as switching together, and the read-back's timer, like
sign-off's, takes them one by one. The early A2 to Y fall delay is 37.43 ps in the view's session and 54.52 ps in
flat timing, which made the hold check 17.6 ps longer in the view. With such inputs timed one by one the session
gives -14.92 ps against flat -14.93 ps. The same effect had made the 1.0 GHz grade's view 12.7 ps pessimistic on
``ahb_hwdata[2]`` setup, within the tolerance.

Clock latency, the reference register and the driving cell agree on both sides: the launch at
``u_dmrs.energy_sum[24]`` (246.30 ps) and the capture latency (211.14 ps) to 0.1 ps, and the model's constraints
carry no driving cell.

Fix
---

``flow/lib/views.tcl`` calls the tool hook ``view_timing`` (``tools/view_hooks.tcl``) before it writes the model,
which makes the tool time such inputs one by one. After the model is written, the same session times the worst path
from every input port to each clock, for both edges and both checks; where a setup or hold table of the model falls
short of it at zero slew, the whole table is raised by the shortfall, and each raise is printed:

::

   grade 1G1, slow:  sym_ready setup_rising to clk_core (rise) raised by 13.54 ps
                     sym_ready setup_rising to clk_core (fall) raised by 7.75 ps
                     rpt_ready setup_rising to clk_core (fall) raised by 2.83 ps
                     sedge_rad_1g1_slow at slow, 3 of 876 input checks raised to path timing
   grade 1G1, fast:  sym_ready raised by 6.01 and 4.88 ps, 2 of 876
   1.0 GHz grade:    0 of 876 input checks raised, at both corners

Each level's Liberty library now carries the level's name and the corner (``sedge_rad_slow``, ``sedge_rad_1g1_fast``,
``sedge_rad_eco1_slow``, ...); release 1.3 named both grades' libraries ``sedge_rad_slow`` and ``sedge_rad_fast``.
The cell stays ``sedge_rad``. The view script stops when the level name is not given, and the read-back's model part
checks the name; on release 1.3's slow view of grade 1G1 it fails with ``library: sedge_rad_slow.lib names its
library sedge_rad_slow, not sedge_rad_1g1``, and the self-test shows it failing on another level's name and on none.

Results
-------

``make GRADE=1g1 views`` and ``make GRADE=1g1 views-check`` on release 1.3's routed database, and the same for the
1.0 GHz grade on release 1.2's (both databases byte-equal to the releases', ``make base-check``). Worst arc of each
view against flat timing with derates, over the arcs held to the tolerance (5 ps optimistic, 15 ps pessimistic):

=================  ===================================  ===================================
level, corner      before (r21, r18)                    after
=================  ===================================  ===================================
1G1, slow          ``sym_ready`` setup -9.0 ps,         ``scan_in[1]`` hold -0.1 ps,
                   ``ahb_hwdata[0]`` hold +17.6 ps      ``scan_out[33]`` late +0.8 ps
1G1, fast          ``sym_ready`` setup -4.9 ps,         ``rpt_ready`` setup -0.1 ps,
                   ``ahb_hwdata[0]`` hold +8.9 ps       ``scan_out[7]`` late +0.5 ps
1G1 read-back      11 passed, 1 failed                  12 passed, 0 failed
1.0 GHz, slow      ``scan_in[0]`` hold -0.2 ps,         ``scan_in[0]`` hold -0.2 ps,
                   ``ahb_hwdata[2]`` setup +12.7 ps     ``scan_out[25]`` late +0.7 ps
1.0 GHz, fast      ``scan_in[6]`` hold -0.1 ps,         ``scan_in[6]`` hold -0.1 ps,
                   ``ahb_hwdata[2]`` setup +6.1 ps      ``scan_out[9]`` late +0.4 ps
1.0 GHz read-back  12 passed, 0 failed                  12 passed, 0 failed
=================  ===================================  ===================================

The arcs that failed, slow corner of grade 1G1, in ps (view less flat in brackets):

==================  =====  =======  ================  ===============
arc                 kind   flat     before            after
==================  =====  =======  ================  ===============
``sym_ready``       setup  143.91   134.92 (-9.0)     143.99 (+0.1)
``ahb_hwdata[0]``   hold   -14.93   2.69 (+17.6)      -14.92 (+0.0)
``ahb_hwdata[25]``  hold   -3.75    13.03 (+16.8)     -3.71 (+0.0)
``ahb_hwdata[24]``  hold   -1.55    15.05 (+16.6)     -1.54 (+0.0)
``ahb_hwdata[2]``   hold   -57.72   -41.85 (+15.9)    -57.68 (+0.0)
``ahb_hwdata[7]``   hold   8.49     24.15 (+15.7)     8.47 (-0.0)
``ahb_hwdata[28]``  hold   10.24    25.82 (+15.6)     10.25 (+0.0)
==================  =====  =======  ================  ===============

Only the Liberty files changed: the LEF, SPEF, netlist, scan chain file and every SDC file came out byte-equal to the
releases' views. The GDS of the 1.0 GHz grade differs from release 1.2's in the date fields of its records only.

What was not done
-----------------

- The raise covers input checks only. No clock-to-output arc is off by more than 0.8 ps, so none needed it. A table is
  raised by its shortfall at zero slew, at every slew, so at other slews it may be off by a little either way.
- The figures of the table were read from the first after-run, with the library named after the level alone; the
  final runs, with the corner in the name, gave the same closing lines (12 of 12 parts on both grades, 802 and 803
  arcs within the tolerance on the slow views) and the same raises.
- The ECO levels' views are in r24.
