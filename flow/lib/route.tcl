# Stage: detailed route on M2 to M7
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/vt_recovery.tcl
source $block_dir/clock.tcl
source $block_dir/route.tcl
flow_setup
flow_load 5_1_grt

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route
detailed_route -output_drc $results/reports/5_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# Timing on extracted wires, with repair where it still misses
set ::clock_tree_built 1
flow_read_constraints extracted
flow_hook after_constraints
set extract_args "-ext_model_file $platform_dir/rcx_patterns.rules"
# Power recovery on the extracted wires, ahead of the repair
puts "route: [flow_raise_vt $vt_raise_steps $vt_raise_guard] cells moved to a slower threshold voltage"
if {[flow_has_hook routed_repair]} {
  flow_hook routed_repair $setup_margin $routed_hold_margin $extract_args
} else {
  repair_timing -setup -setup_margin $setup_margin
  flow_repair_hold $routed_hold_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}

# The repair's own routing can leave a marker or two; a last pass goes on from the wires as they are
detailed_route -output_drc $results/reports/5_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
check_antennas
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
flow_report_timing 5_route
flow_save 5_route
