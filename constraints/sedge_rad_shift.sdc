# Sedge-RAD scan shift mode

# Clocks
create_clock -name core_clk -period 10000 [get_ports clk_core]
create_clock -name fabric_clk -period 10000 [get_ports clk_fabric]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift
# The tester holds scan_en and scan_mode high for the whole shift, which selects the scan inputs of
# every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
# The tester also holds both resets inactive while it shifts; reset and capture are timed in func.
set_case_analysis 1 [get_ports {rst_core_n rst_fabric_n}]

source constraints/sedge_rad_interface.sdc

# Scan data, a quarter of the shift period each way
set_input_delay {*}$core_outside -max 2500 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 2500 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max 2500 $fabric_scan_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_inputs
set_output_delay {*}$fabric_outside -max 2500 $fabric_scan_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_outputs
