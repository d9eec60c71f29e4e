# Sedge-RAD 1G1 routing settings: the 1.0 GHz grade's
source flow/sedge_rad/route.tcl

# The routed stage's threshold-voltage recovery reads its slack from here
if {[info procs flow_raise_vt] ne ""} { source flow/sedge_rad_1g1/vt_recovery.tcl }

# Parasitics nearer sign-off's
# On release 1.2's layout the router's extraction put 9.3% more capacitance on the signal nets than sign-off's, and
# its global-route estimate 13.6% more (r20). One metal layer of context and a coupling search of two tracks bring
# the extraction within 0.1% of sign-off's total; the estimate's layer values scaled by 0.880 (capacitance) and
# 0.875 (resistance) do the same for the estimate. Every extraction and global-route estimate of the stages that
# source this file takes them, the routed repair's own extractions included. Placement and the tree keep the
# platform's values, which were not compared.
set extraction_options {-context_depth 1 -cc_model 2}
set estimate_scale {capacitance 0.880 resistance 0.875}

proc flow_scale_layer_rc {} {
  global platform_dir estimate_scale
  set file [open $platform_dir/setRC.tcl]
  set text [read $file]
  close $file
  set scaled 0
  foreach {line layer resistance capacitance} \
    [regexp -all -inline -line {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $text] {
    set_layer_rc -layer $layer -resistance [expr {$resistance * [dict get $estimate_scale resistance]}] \
      -capacitance [expr {$capacitance * [dict get $estimate_scale capacitance]}]
    incr scaled
  }
  if {$scaled != 6} { error "flow_scale_layer_rc: $scaled of the signal layers M2 to M7 found in setRC.tcl" }
}

if {[info commands extract_parasitics] ne "" && [info commands platform_extract_parasitics] eq ""} {
  rename extract_parasitics platform_extract_parasitics
  proc extract_parasitics {args} { platform_extract_parasitics {*}$::extraction_options {*}$args }
  rename estimate_parasitics platform_estimate_parasitics
  proc estimate_parasitics {args} {
    if {"-global_routing" in $args} { flow_scale_layer_rc }
    platform_estimate_parasitics {*}$args
  }
}
