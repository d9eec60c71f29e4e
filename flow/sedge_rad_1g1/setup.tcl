# Sedge-RAD speed grade 1G1 settings: the 1.0 GHz grade's, with the changes below
source flow/sedge_rad/setup.tcl

# Core clock of the grade, in ps
set core_period 900

# Outline
# The chip's floorplan keeps release 1.2's die, so the core is fixed here instead of being sized from the
# netlist's cell area (263.52 x 166.32 um die, 2.16 um margin).
set fixed_core_width 259.2
set fixed_core_height 162.0

# Synthesis
# Synthesis estimated release 1.2's netlist to meet 1.0 GHz by 3 ps, and its layout missed 900 ps by 60 ps at
# sign-off's slow corner (run r19). The grade's paths are therefore built against 780 ps, where the estimate
# meets 819 ps, for 1% more logic area than at 900 ps.
set synth_effort high
set synth_period 780
