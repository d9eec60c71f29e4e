# Sedge-RAD ports, crossings and margins, shared by every mode

# Drivers and loads
# Each port is taken as driven by a BUFx2 of the neighbouring block and as loading 4 fF: one buffer
# input there and some 20 um of M4 or M5 across the channel between the two blocks.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Samples in, west edge
set sample_inputs [get_ports {sample_data[*] sample_valid sample_last}]
set_input_delay {*}$core_outside -max 650 $sample_inputs
set_input_delay {*}$core_outside -min 0 $sample_inputs
set_output_delay {*}$core_outside -max 650 [get_ports sample_ready]
set_output_delay {*}$core_outside -min 0 [get_ports sample_ready]

# Symbols and reports out, east edge
set east_outputs [get_ports {sym_data[*] sym_valid sym_last rpt_data[*] rpt_valid}]
set_output_delay {*}$core_outside -max 450 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs
set_input_delay {*}$core_outside -max 450 [get_ports {sym_ready rpt_ready}]
set_input_delay {*}$core_outside -min 0 [get_ports {sym_ready rpt_ready}]

# AHB-Lite, north edge
# rst_fabric_n is HRESETn, which the fabric releases synchronously, so it is timed like the bus inputs.
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready rst_fabric_n}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set_input_delay {*}$fabric_outside -max 900 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 900 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Scan ports by clock
# Chains 0 to 37 hold core_clk flops and chains 38 and 39 the fabric_clk flops, so each scan port is
# timed against its own chain's clock.
set core_scan_ports {}
set fabric_scan_ports {}
for {set chain 0} {$chain < 40} {incr chain} {
  set ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
  if {$chain < 38} { lappend core_scan_ports {*}$ports } else { lappend fabric_scan_ports {*}$ports }
}
set core_scan_inputs [get_ports -filter "direction == input" $core_scan_ports]
set core_scan_outputs [get_ports -filter "direction == output" $core_scan_ports]
set fabric_scan_inputs [get_ports -filter "direction == input" $fabric_scan_ports]
set fabric_scan_outputs [get_ports -filter "direction == output" $fabric_scan_ports]

# Crossings between the core and the fabric
# The clocks are asynchronous and every crossing passes a synchronizer or a held handshake word, so each
# path is bounded to one core period from launch to capture, with clock latency left out.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# No hold check across the crossings: the receiving synchronizer takes the value one cycle or more later.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# rst_fabric_n also reaches the core's synchronizer of the fabric reset. Its path starts at the bus's
# 900 ps behind the fabric clock's mean arrival, so its bound is that budget plus half a core period.
set_max_delay 1400 -ignore_clock_latency -from [get_ports rst_fabric_n] -to [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memory macros have a typical view only, so they carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# Design rules
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]
