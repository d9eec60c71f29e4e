# Sedge-RAD 1G1 floorplan: release 1.2's outline, macros, pins and blockages
# The core is the 1.0 GHz grade's, fixed in the settings, and the pins are release 1.2's. The macro rows and taps
# below repeat the 1.0 GHz grade's floorplan step for step: its script stays as release 1.2 built it, so it
# cannot take a fixed core.

set row_height 0.27
set site_width 0.054
set core_margin 2.16
set core_width $fixed_core_width
set core_height $fixed_core_height
foreach {size pitch} [list $core_width $site_width $core_height $row_height] {
  if {abs($size / $pitch - round($size / $pitch)) > 1e-6} { error "floorplan: core size $size is off the $pitch um grid" }
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2 on a fixed core of %.3f x %.3f um" [flow_cell_area] $core_width $core_height]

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
# Release 1.2's pins, place for place: the chip's floorplan joins them, and the pin placer can put them
# elsewhere for another netlist.
source flow/sedge_rad_1g1/pins.tcl

# Rows and taps
# Rows keep 1.08 um from each macro. The back-to-back gaps are narrower than that and lose their rows.
set macro_halo 1.08
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
