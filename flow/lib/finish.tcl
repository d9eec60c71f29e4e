# Stage: fill and the final views
source flow/lib/common.tcl
source flow/lib/checks.tcl
source $block_dir/route.tcl
flow_setup
flow_load 5_route

filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies
set ::clock_tree_built 1
flow_read_constraints extracted
flow_report_timing 6_final
flow_save 6_final
write_verilog $results/6_final.v
