# Sedge-RAD floorplan: outline, macros, pins and blockages

# Outline
# Cells, taps and macros together fill 53% of the core. The flops grow by the swap to scan flops, which
# comes after this step, so their growth is counted here.
set target_utilization 0.53
set aspect 1.6
set row_height 0.27
set site_width 0.054
# A margin of 2.16 um keeps rows on the row pitch and puts the macros' M4 pins on M4 tracks.
set core_margin 2.16

set cell_area [flow_cell_area]
set swap_growth 0.0
foreach {flop scan_flop} $scan_flop_map {
  foreach vt {R L SL} {
    set count [llength [flow_instances_of ${flop}_ASAP7_75t_$vt]]
    set step [expr {[flow_master_area ${scan_flop}_ASAP7_75t_$vt] - [flow_master_area ${flop}_ASAP7_75t_$vt]}]
    set swap_growth [expr {$swap_growth + $count * $step}]
  }
}
set macro_area 0.0
set macro_rows 0
foreach inst [flow_instances_of fake*] {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [flow_master_area [$master getName]]}]
  set macro_rows [expr {$macro_rows + [$master getHeight] / 1000.0 / $row_height}]
}
# Taps every tap distance along each row, and a tap at both ends of each row piece, macros cutting rows
set tap_area [flow_master_area $tap_cell]
set tap_total 0.0
for {set round 0} {$round < 3} {incr round} {
  set core_area [expr {($cell_area + $swap_growth + $tap_total + $macro_area) / $target_utilization}]
  set core_width [expr {sqrt($core_area * $aspect)}]
  set core_height [expr {$core_width / $aspect}]
  set taps [expr {($core_height / $row_height) * ($core_width / $tap_distance + 2) + 2 * $macro_rows}]
  set tap_total [expr {$taps * $tap_area}]
}
set core_width [expr {ceil($core_width / $site_width / 40) * 40 * $site_width}]
set core_height [expr {ceil($core_height / $row_height / 8) * 8 * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, scan swap %.1f, taps %.1f, macros %.1f; core %.3f x %.3f um" \
  $cell_area $swap_growth $tap_total $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set database_units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

# Grid memory row
# Banks 0 to 5 run west to east along the south edge, bank 5 (the preamble) nearest the correlator.
# Each pair faces a shared pin channel: the west bank is mirrored so that its pins face east.
set grid_start [expr {$core_left + 16.2}]
set pin_channel 12.0
set back_gap 1.35
set grid_banks {}
foreach inst [flow_instances_of fakeram_256x128] {
  if {![regexp {u_grid\D*?(\d+)} [$inst getName] -> bank]} {
    error "floorplan: no bank index in [$inst getName]"
  }
  lappend grid_banks [list $bank $inst]
}
set grid_banks [lsort -integer -index 0 $grid_banks]
if {[llength $grid_banks] != 6} { error "floorplan: [llength $grid_banks] grid macros, 6 expected" }

set x $grid_start
set back_to_back {}
foreach entry $grid_banks {
  lassign $entry bank inst
  set width [expr {[[$inst getMaster] getWidth] / $database_units}]
  if {$bank % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation MY -exact
    set x [expr {$x + $width + $pin_channel}]
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation R0 -exact
    set x [expr {$x + $width}]
    if {$bank < 5} {
      lappend back_to_back [list $x [expr {$x + $back_gap}]]
      set x [expr {$x + $back_gap}]
    }
  }
}
set grid_end $x
set grid_height [expr {[[[lindex $grid_banks 0 1] getMaster] getHeight] / $database_units}]

# Back-to-back gaps take no logic
foreach gap $back_to_back {
  lassign $gap left right
  create_blockage -soft -region [list $left $core_bottom $right [expr {$core_bottom + $grid_height}]]
}

# Profile memory cluster
# Two columns of two in the south-east corner, upright, with their pins to the west, where the
# correlator sits; the east column's pins face a 12 um channel, as in the grid row. Each antenna pair
# takes one row, pair 0 at the bottom, even bank in the west column and odd bank in the east column.
# Mirrored, this macro's supply pins reach past its M4 obstruction beside the signal pins, and the
# router shorted wires to them there, so the cluster stays upright.
set profile_banks {}
foreach inst [flow_instances_of fakeregfile_128x64] {
  if {![regexp {u_prof\D*?(\d+)_(even|odd)} [$inst getName] -> pair parity]} {
    error "floorplan: no antenna pair and parity in [$inst getName]"
  }
  lappend profile_banks [list [expr {2 * $pair + ($parity eq "odd")}] $inst]
}
set profile_banks [lsort -integer -index 0 $profile_banks]
if {[llength $profile_banks] != 4} { error "floorplan: [llength $profile_banks] profile macros, 4 expected" }
set profile_master [[lindex $profile_banks 0 1] getMaster]
set profile_width [expr {[$profile_master getWidth] / $database_units}]
set profile_height [expr {[$profile_master getHeight] / $database_units}]
set profile_left [expr {$core_right - 2 * $profile_width - $pin_channel}]
foreach entry $profile_banks {
  lassign $entry bank inst
  set x [expr {$bank % 2 ? $core_right - $profile_width : $profile_left}]
  set y [expr {$core_bottom + ($bank / 2) * $profile_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
}
set profile_top [expr {$core_bottom + 2 * $profile_height}]
foreach inst [flow_instances_of fake*] { $inst setPlacementStatus FIRM }

# Pins
# Samples in the middle of the west edge, symbols and reports on the east edge above the profile
# cluster, the bus and its clock in the middle of the north edge, and scan, clk_core and rst_core_n
# on the south edge between the grid row and the profile cluster.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [lmap p [get_ports $pattern] { get_full_name $p }]] { lappend names $port }
  }
  return $names
}
set middle [expr {$die_height / 2}]
set_io_pin_constraint -group -order -region left:[expr {$middle - 20}]-[expr {$middle + 20}] \
  -pin_names [port_names {sample_ready sample_last sample_valid sample_data[*]}]
set_io_pin_constraint -group -order -region right:[expr {$profile_top + 6}]-[expr {$core_top - 4}] \
  -pin_names [port_names {rpt_ready rpt_valid rpt_data[*] sym_ready sym_last sym_valid sym_data[*]}]
set_io_pin_constraint -group -order -region top:[expr {$die_width * 0.4}]-[expr {$die_width * 0.8}] \
  -pin_names [port_names {clk_fabric rst_fabric_n ahb_* irq}]
set_io_pin_constraint -group -order -region bottom:[expr {$grid_end + 2}]-[expr {$profile_left - 2}] \
  -pin_names [port_names {scan_in[*] scan_en rst_core_n clk_core scan_mode scan_out[*]}]
place_pins -hor_layers M4 -ver_layers M5

# Rows and taps
# Rows keep 1.08 um from each macro. The back-to-back gaps are narrower than that and lose their rows.
set macro_halo 1.08
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
