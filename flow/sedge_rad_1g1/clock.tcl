# Sedge-RAD 1G1 clock tree, margins and recovery: the 1.0 GHz grade's, with the changes below
source flow/sedge_rad/clock.tcl

# Power recovery
# Cells move to a slower threshold voltage only with more setup slack than this: 4% of the period, as 40 ps was at
# 1.0 GHz. Routed repair after the step restores the setup margin where a move takes too much.
set vt_raise_guard 36

# Setup margin
# With the grade's parasitics the flow reads the worst paths within 3 ps of sign-off's (r20), so repair aims 15 ps
# above the clock instead of the 1.0 GHz grade's 22.
set setup_margin 15
