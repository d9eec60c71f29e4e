# Sedge-RAD 1G1 power grid: the 1.0 GHz grade's
source flow/sedge_rad/pdn.tcl
