# Floorplan, scan and cell targets that the layout checks hold the block to

# Outline
set die_aspect 1.6
set die_aspect_tolerance_pct 3
set utilization_pct 53
set utilization_tolerance_pct 2

# Macros
set grid_macro fakeram_256x128
set grid_macro_count 6
set profile_macro fakeregfile_128x64
set profile_macro_count 4
set macro_orients {R0 MY}
set grid_bank_regexp {^u_grid.*bank[^0-9]{0,3}([0-9]+)}
set grid_east_bank 5

# No standard cell may come closer to a macro than this
set macro_halo_um 1.0

# A grid macro within one row height of the south core edge counts as flush
set flush_tolerance_um 0.27

# Pins, by die edge
set pin_sides {
  west  {sample_*}
  east  {sym_* rpt_*}
  north {ahb_* irq clk_fabric rst_fabric_n}
  south {scan_* clk_core rst_core_n}
}
set pin_edge_tolerance_um 0.1
# Pin layers by die edge
set pin_layers {west M4 east M4 north M5 south M5}

# Layers
set signal_top_layer M7
set supply_pin_layer M9
set supply_nets {VDD VSS}

# Scan
set scan_chain_count 40
set scan_chain_max_flops 400
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set clock_ports {clk_core clk_fabric}
# The core reset synchronizer's two stages clear asynchronously and stay off the chains
set scan_exempt_registers {u_rst_core_sync.*}

# Cells by master name
set scan_flop_masters {SDFH*}
set register_masters {SDF* DFF* ASYNC_DFF* DHL* DLL*}
set clock_gate_masters {ICG*}
set buffer_masters {BUF* HB* CKBUF*}
set inverter_masters {INV* CKINV*}
set physical_masters {TAPCELL* FILLER* DECAP*}

# Combiner fanout after placement
set combiner_prefix u_comb
set combiner_fanout_max 32

# Threshold voltage mix
set slvt_suffix _SL
set slvt_max_pct 35

# Hand-off views: interfaces by port name, and how far a Liberty view's port arc may stand from flat timing,
# on the optimistic side (a smaller check or late delay, a larger early delay) and on the pessimistic side
set port_interfaces {
  samples {sample_*}
  symbols {sym_*}
  reports {rpt_*}
  AHB     {ahb_* irq}
  scan    {scan_*}
  resets  {rst_*}
}
set port_arc_optimism_ps 5
set port_arc_pessimism_ps 15
