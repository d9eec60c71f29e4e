# Stage: global placement; FLOW_PLACE_PASS is first (before the chains are stitched) or final
source flow/lib/common.tcl
source flow/lib/checks.tcl
flow_setup

if {$::env(FLOW_PLACE_PASS) eq "first"} {
  flow_load 2_2_scan_swap
  flow_read_constraints
  global_placement -density $place_density
  flow_save 3_1_prestitch
  exit
}

flow_load 3_2_stitch
flow_read_constraints
flow_hook after_constraints
check_constraints

# Timing-driven placement from the first placement's places
# The placer's own repair passes buffer to limits of their own, tighter than the constraints', and left
# 4,632 buffers in release 1.0. They are taken back here, so that repair_design below buffers to the
# constraints' slew and fanout limits and setup repair to the clock.
global_placement -timing_driven -incremental -density $place_density -keep_resize_below_overflow 0

# Port buffers
# Case analysis keeps scan_mode out of buffer_ports, so it gets its buffer by hand where it drives logic.
buffer_ports
set test_mode [[ord::get_db_block] findNet scan_mode]
if {$test_mode ne "NULL" && [llength [$test_mode getITerms]]} {
  insert_buffer -buffer_cell $buffer_cell -net scan_mode -buffer_name scan_mode_buffer -net_name scan_mode_buffered
}

# Repairs later rebuffered some port nets around their port buffers; the nets between the ports and their
# buffers are kept as they are from here on.
set_dont_touch [get_nets -of_objects [all_inputs -no_clocks]]
set_dont_touch [get_nets -of_objects [all_outputs]]

estimate_parasitics -placement
repair_design
repair_timing -setup
puts "place: [flow_share_ties $tie_share_loads $tie_share_span] tie cells shared by nearby loads removed"
detailed_placement
check_placement -verbose

check_macros
check_supplies
check_constraints

estimate_parasitics -placement
flow_report_timing 3_place
flow_save 3_place
write_verilog $results/3_place.v
