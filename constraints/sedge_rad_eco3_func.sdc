# Sedge-RAD functional mode, metal-only ECO 3

source constraints/sedge_rad_func.sdc

# Core reset at the handshake outputs
# The synchronized core reset gates sample_ready, sym_valid and rpt_valid. On core_clk its register launches only
# the reset's release, at an edge where the three output registers are still low (assertion release_quiet in the
# top), so the release never changes a port and the path is false for setup. The reset's fall comes through the
# synchronizer's asynchronous clear, which the timer does not propagate; scripts/check_reset_outputs.tcl bounds it.
set_false_path -setup -from [get_pins {u_rst_core_sync.rst_sync_n*/CLK}] -to [get_ports {sample_ready sym_valid rpt_valid}]
