# Targets of speed grade 1G1: the 1.0 GHz grade's, with room for faster logic on the same core
source scripts/targets.tcl

# Placed utilization of release 1.2's fixed core, 56% at most
set utilization_tolerance_pct 3
