# Sedge-RAD functional mode

# Clocks
create_clock -name core_clk -period 1000 [get_ports clk_core]
create_clock -name fabric_clk -period 2000 [get_ports clk_fabric]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable in sign-off
# The flow leaves scan_en free so that its repairs see the shift paths; sign-off times those in the
# shift mode and holds scan_en low here, so that only real port paths count as port registers.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Mission mode holds scan enable low
  set_case_analysis 0 [get_ports scan_en]
}

# Test mode off
# The tester holds scan_mode low in mission mode.
set_case_analysis 0 [get_ports scan_mode]

source constraints/sedge_rad_interface.sdc

# Scan ports in capture
# scan_en stays free and timed here, so that the flow repairs hold on the shift paths as well. It
# reaches the flops of both clocks.
set_input_delay {*}$core_outside -max 300 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_outside -max 300 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$core_outside -max 300 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 300 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max 300 $fabric_scan_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_inputs
set_output_delay {*}$fabric_outside -max 300 $fabric_scan_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_outputs

# Core reset
# rst_core_n is asynchronous at its pin: it clears both stages of the core reset synchronizer, which
# releases the reset on core_clk. The input delay only gives its paths a start, and the bound below, one
# core period, replaces their recovery and setup checks.
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
# One core period bounds the reset pin's paths in place of recovery and setup
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]

# No hold or removal check on the asynchronous reset pin: the synchronizer resolves an edge at any time.
set_false_path -hold -from [get_ports rst_core_n]
