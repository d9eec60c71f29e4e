# Stage: ECO on the routed database. The block's eco.tcl holds a round's edits; only the cells they add or
# resize move in legalization, and the incremental route rewires the nets they touch.
source flow/lib/common.tcl
source flow/lib/checks.tcl
source $block_dir/clock.tcl
source $block_dir/route.tcl
flow_setup
flow_load 6_final
set ::clock_tree_built 1
flow_read_constraints extracted
flow_hook after_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
remove_fillers
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getMaster]
}
global_route -start_incremental

# Edits of this round
source $block_dir/eco.tcl

# Cells that the edits left alone are locked while the new and resized ones are legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getMaster] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -output_drc $results/reports/7_eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
flow_report_timing 7_eco
flow_save 7_eco
write_verilog $results/7_eco.v
