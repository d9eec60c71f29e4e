# Stage: netlist to floorplan with macros, pins, taps and the power grid
source flow/lib/common.tcl
source flow/lib/checks.tcl
flow_setup

read_verilog $::env(FLOW_NETLIST)
link_design $design
flow_read_constraints
check_constraints

source $block_dir/floorplan.tcl
source $block_dir/pdn.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

check_macros
check_supplies 1
flow_save 2_1_floorplan
