# Stage: global route and the timing repair on its wires
source flow/lib/common.tcl
source flow/lib/checks.tcl
source $block_dir/clock.tcl
source $block_dir/route.tcl
flow_setup
flow_load 4_cts

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/reports/5_1_grt.congestion.rpt

set ::clock_tree_built 1
flow_read_constraints global_routing
flow_hook after_constraints
repair_timing -setup -setup_margin $setup_margin
flow_repair_hold $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $results/reports/5_1_grt.congestion.rpt
estimate_parasitics -global_routing
check_placement -verbose
flow_report_timing 5_1_grt
flow_save 5_1_grt
