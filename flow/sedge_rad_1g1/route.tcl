# Sedge-RAD 1G1 routing settings: the 1.0 GHz grade's
source flow/sedge_rad/route.tcl

# The routed stage's threshold-voltage recovery reads its slack from here
if {[info procs flow_raise_vt] ne ""} { source flow/sedge_rad_1g1/vt_recovery.tcl }
