# Stage: hand-off views of the routed block. With FLOW_VIEW_CORNER set, only that corner's Liberty view,
# each in a session of its own, since a session with both corners loaded gives the fast view slow
# clock-to-output times.
source flow/lib/common.tcl
set views $::env(FLOW_VIEWS)

set_thread_count 8
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

if {[info exists ::env(FLOW_VIEW_CORNER)] && $::env(FLOW_VIEW_CORNER) ne ""} {
  set corner $::env(FLOW_VIEW_CORNER)
  set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
  foreach lib [concat $libs $macro_libs] { read_liberty $lib }
  flow_load 6_final
  set ::clock_tree_built 1
  flow_read_constraints
  # Drivers at the ports belong to the chip's side, so the view counts none
  set_drive 0 [all_inputs]
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
  exit
}

define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] { read_liberty -corner slow $lib }
foreach lib [concat $fast_libs $macro_libs] { read_liberty -corner fast $lib }
flow_load 6_final
set ::clock_tree_built 1
flow_read_constraints

write_abstract_lef -bloat_occupied_layers $views/$design.lef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/$design.spef
write_sdc $views/$design.sdc
