# Constraints of the stand-in block for the views read-back self-test
current_design sedge_rad
create_clock -name core_clk -period 1000 [get_ports {clk_core}]
set_input_delay 650 -clock [get_clocks {core_clk}] -reference_pin [get_pins {u_port.reg/CLK}] [get_ports {sample_valid}]
set_output_delay 450 -clock [get_clocks {core_clk}] [get_ports {sym_valid}]
