# Sedge-RAD 1G1 constraint views, one mode at one corner a session
# The view step of the 1.0 GHz grade names that grade's constraint files, so the grade writes its own SDC views
# here, the same way: extracted parasitics first, then the mode's constraints with SIGNOFF_MODE set.
source flow/lib/common.tcl
set views $::env(FLOW_VIEWS)
set corner $::env(FLOW_VIEW_CORNER)
set mode $::env(FLOW_VIEW_MODE)

set_thread_count $::env(FLOW_THREADS)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat [expr {$corner eq "fast" ? $fast_libs : $slow_libs}] $macro_libs] { read_liberty $lib }
flow_load 6_final
set ::clock_tree_built 1

set ::env(SIGNOFF_MODE) $mode
# (the functional constraints are the level's own, which an ECO level may have; the others are the grade's)
if {$mode ne "func"} { set ::env(FLOW_SDC) constraints/[file tail $::env(FLOW_BLOCK_DIR)]_$mode.sdc }
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
flow_read_constraints
write_sdc $views/${design}_${mode}_$corner.sdc
