# Stage: a functional ECO on a routed database, in one session so that the incremental global route follows
# every edit. The patch's cells are legalized around locked start cells, the nets they touch are routed again,
# and a repair round that moves no start cell follows on extracted wires.
source flow/lib/common.tcl
source flow/lib/checks.tcl
source $block_dir/clock.tcl
source $block_dir/route.tcl
flow_setup
if {[info exists ::env(ECO_TOOL_HOOK)]} { source $::env(ECO_TOOL_HOOK) }
read_db $::env(FLOW_BASE)/6_final.odb
set ::clock_tree_built 1
flow_read_constraints extracted
flow_hook after_constraints
flow_report_timing 7_0_start

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental

# Edits: the new registers and their cones, the changes to old cones, the sweep, spare cells and the chains
source flow/lib/eco_edit.tcl
set eco_cone_file $::env(ECO_CONES)
source $::env(ECO_EDITS)
eco_sweep $eco_keep
set spares [eco_spares $eco_spare_prefix $eco_spare_masters $eco_spare_tie {*}$eco_spare_grid $eco_spare_groups]
eco_place_new
eco_stitch $eco_new_registers
global_connect
eco_legalize
puts "eco: [llength $eco_added] cells added for the function, [llength $eco_removed] removed, [llength $spares] spare cells"
foreach removed $eco_removed { puts "eco: removed [join $removed { }]" }

# Route of the touched nets, judged at global route first
puts "eco: [eco_unroute [eco_changed_nets]] nets lose their wires"
global_route -end_incremental
flow_parasitics global_routing
flow_report_timing 7_1_grt
detailed_route -output_drc $results/reports/7_1_eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
flow_parasitics extracted
flow_report_timing 7_1_eco
flow_save 7_1_eco

# Repair round: sizes within the footprint, buffers, no start cell moved
set before_repair [llength [[ord::get_db_block] getInsts]]
set eco_touched {}
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -match_cell_footprint -skip_gate_cloning {*}[flow_hook eco_options]
repair_timing -hold -hold_margin $routed_hold_margin -match_cell_footprint {*}[flow_hook eco_options] {*}[flow_hook hold_options]
eco_legalize
puts "eco: repair added [expr {[llength [[ord::get_db_block] getInsts]] - $before_repair}] cells"
puts "eco: [eco_unroute [eco_changed_nets]] nets lose their wires"
global_route -end_incremental
detailed_route -output_drc $results/reports/6_final.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
check_antennas

# Fill and the final database
filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies
flow_read_constraints extracted
flow_report_timing 6_final
flow_save 6_final
write_verilog $results/6_final.v
