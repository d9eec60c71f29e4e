r02: first placements of the whole RTL
======================================

The first complete RTL (87,458 cells at synthesis, ``LANES`` = 2, before the detector's rework in r01) went through
the flow to placement with scan flops swapped in, 40 chains stitched by location, clock gates, port buffers and design
repair, and was timed at the slow corner with 5% derates, 10% on the memories and 30 ps of setup uncertainty.

==============================  ==========  ==========  =========
run                             setup WNS   setup TNS   hold WNS
==============================  ==========  ==========  =========
first placement                 -62.8 ps    -931 ps     6.0 ps
after the flow's changes        +22.2 ps    0           18.5 ps
==============================  ==========  ==========  =========

The first run's path report was overwritten by the second, so its failing paths are not on record here; only its
summary line was kept. The flow scripts were still being brought up between the two runs, and which of their changes
moved the slack was not recorded.

After the second run the worst setup path group was the core reset's bound (``rst_core_n`` to a state register of
the estimator, 785 ps against a 1,000 ps bound, +185 ps), and every register-to-register path met 1.0 GHz. The
placed timing was therefore within the 5% of the period that the trial netlist asked for, on the first RTL.

The own checks on this placement (``make check-placed``) passed the floorplan targets (aspect 1.578, utilization
52.9%, bank order, keep-outs, pin sides and layers, supplies on M9) and failed the scan target: all 40 chains held
524 flops against 400. That miss led to the detector's rework (r01).
