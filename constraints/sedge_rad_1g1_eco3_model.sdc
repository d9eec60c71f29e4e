# Sedge-RAD timing model of a metal-only ECO 3 level: read after the functional constraints

# Release of the core reset at the handshake outputs
# The timing model's writer does not apply the functional constraints' false path from the reset synchronizer's
# register to sample_ready, sym_valid and rpt_valid, so the view would give those outputs the release path as
# their clock-to-output arc. The model session disables the register's launch arc instead. Its other paths end
# at registers inside the block, which the model does not show.
set_disable_timing -from CLK -to QN [get_cells {u_rst_core_sync.rst_sync_n*}]
