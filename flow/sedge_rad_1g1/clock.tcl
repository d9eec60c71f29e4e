# Sedge-RAD 1G1 clock tree, margins and recovery: the 1.0 GHz grade's, with the changes below
source flow/sedge_rad/clock.tcl
