# Sedge-RAD block settings

set design sedge_rad
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Libraries, slow corner
# RVT comes first: it gives the units, the flops and the clock buffers.
set vt_flavors {RVT LVT SLVT}
set slow_libs {}
foreach vt $vt_flavors {
  lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  lappend slow_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend slow_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend slow_libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend slow_libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
# The fast corner serves hold repair in layout; synthesis reads the slow one alone.
set fast_libs {}
foreach vt $vt_flavors {
  lappend fast_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
  lappend fast_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
  lappend fast_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
  lappend fast_libs $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz
  lappend fast_libs $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
}
# The memories have a typical view only, which both corners read under the 10% derate.
set macro_masters {fakeram_256x128 fakeregfile_128x64}
set macro_libs [lmap name $macro_masters { string cat $lib_dir/ $name .lib }]

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [lmap name $macro_masters { string cat $lef_dir/ $name .lef }]

# Cells kept out
# The platform's list bars SDF* and ICG*, which scan and clock gating need. The block's list bars the weak
# x1p and xp cells, DFFHQx4 (no scan twin), falling-edge flops, latches, and the scan flops themselves, which
# come in by the swap after the floorplan. The flop with clear stays free for the reset synchronizer
# alone, which the chains leave out.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHLx* DLLx* SDF* ICGx*DC_*}
# From placement on, repair may size the scan flops between SDFHx1 and SDFHx3, whose clock pins take the same
# load: with SDFHx1 alone, 1,440 repair buffers of trial t19 (r16) stood behind a scan flop's weak QN. SDFHx4
# (a third more clock pin load) and the falling-edge SDFL stay out.
set layout_dont_use_cells [concat [lsearch -all -inline -not -exact $dont_use_cells SDF*] {SDFL* SDFHx4_*}]
set clock_gate_cell ICGx2_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
# Tied pins share a tie cell: at most this many loads, within squares of this many microns
set tie_share_loads 16
set tie_share_span 10
set buffer_cell BUFx2_ASAP7_75t_R

# Scan
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
# Chains by clock, numbered in this order: 0 to 37 for clk_core, 38 and 39 for clk_fabric, as the
# constraints time the scan ports
set scan_chains_per_clock {clk_core 38 clk_fabric 2}
set scan_chain_limit 400
# Ports that reach a synchronizer's first stage, which must not end a chain
set asynchronous_inputs {rst_core_n}

# Layers
# Signal wires start on M2, as on the platform. Router wire on M1 widened the M1 around a pin's V0,
# which the kit's deck does not allow (V0.M1.AUX.3).
set signal_layers M2-M7
set clock_layers M4-M7
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Placement
set place_density 0.55
