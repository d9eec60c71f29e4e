# Floorplan targets on a placed DEF: outline, utilization, macros, keep-outs, pins and layers
source scripts/check_lib.tcl
set check_name check_floorplan
set def_file [check_env $check_name CHECK_DEF]
set block [check_load $check_name $def_file]

if {[catch {

# Outline
set die [$block getDieArea]
set die_x0 [microns $block [$die xMin]]
set die_y0 [microns $block [$die yMin]]
set die_x1 [microns $block [$die xMax]]
set die_y1 [microns $block [$die yMax]]
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set rectangular [[$block getDieAreaPolygon] isRect]
set aspect [expr {$die_width / $die_height}]
set deviation [expr {abs($aspect / $die_aspect - 1.0) * 100.0}]
set outline [format "die %.2f x %.2f um, aspect %.3f, target %s within %s%%" \
  $die_width $die_height $aspect $die_aspect $die_aspect_tolerance_pct]
if {!$rectangular} {
  check_fail outline "the die is a polygon, not a rectangle"
} elseif {$die_width <= $die_height} {
  check_fail outline "long side runs north-south: $outline"
} elseif {$deviation > $die_aspect_tolerance_pct} {
  check_fail outline "aspect off by [format %.1f $deviation]%: $outline"
} else {
  check_pass outline $outline
}

# Utilization of cells, taps and macros over the core
set core [$block getCoreArea]
set core_x0 [microns $block [$core xMin]]
set core_y0 [microns $block [$core yMin]]
set core_x1 [microns $block [$core xMax]]
set core_y1 [microns $block [$core yMax]]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
if {$core_area <= 0} {
  error "the DEF has no rows, so no core area"
}
set used_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_macro $inst]} {
    lappend macros $inst
  } elseif {[is_logic_or_tap $inst]} {
    lappend cells $inst
  } else {
    continue
  }
  set used_area [expr {$used_area + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
}
set utilization [expr {100.0 * $used_area / $core_area}]
set figure [format "%.1f%% of %.0f um2 core, target %s within %s points" \
  $utilization $core_area $utilization_pct $utilization_tolerance_pct]
if {abs($utilization - $utilization_pct) > $utilization_tolerance_pct} {
  check_fail utilization $figure
} else {
  check_pass utilization $figure
}

# Macros: count, placement, orientation, inside the core
set grid {}
set profile {}
set macro_faults {}
foreach inst $macros {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $grid_macro} {
    lappend grid $inst
  } elseif {$master_name eq $profile_macro} {
    lappend profile $inst
  } else {
    lappend macro_faults "[$inst getName] is an unplanned macro $master_name"
    continue
  }
  set box [$inst getBBox]
  if {![is_placed $inst]} {
    lappend macro_faults "[$inst getName] is not placed"
  } elseif {[lsearch $macro_orients [$inst getOrient]] < 0} {
    lappend macro_faults "[$inst getName] has orientation [$inst getOrient]"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "[$inst getName] reaches outside the core"
  }
}
if {[llength $grid] != $grid_macro_count || [llength $profile] != $profile_macro_count} {
  lappend macro_faults "[llength $grid] $grid_macro and [llength $profile] $profile_macro,\
    expected $grid_macro_count and $profile_macro_count"
}
if {[llength $macro_faults] > 0} {
  check_fail macros [lindex $macro_faults 0]
} else {
  check_pass macros "[llength $macros] placed inside the core, orientations [lsort -unique [lmap m $macros {$m getOrient}]]"
}

# Grid row: flush with the south core edge, west part, bank 5 eastmost
set row_faults {}
set banks {}
foreach inst $grid {
  if {![regexp $grid_bank_regexp [$inst getName] -> bank]} {
    lappend row_faults "no bank number in [$inst getName]"
    continue
  }
  set box [$inst getBBox]
  lappend banks [list $bank [microns $block [$box xMin]] [microns $block [$box xMax]] [microns $block [$box yMin]]]
  set gap [expr {[microns $block [$box yMin]] - $core_y0}]
  if {abs($gap) > $flush_tolerance_um} {
    lappend row_faults "[$inst getName] stands [format %.2f $gap] um off the south core edge"
  }
}
if {[llength $banks] == [llength $grid] && [llength $grid] > 0} {
  set west_to_east [lsort -real -index 1 $banks]
  set order [lmap bank $west_to_east {lindex $bank 0}]
  if {[lindex $order end] != $grid_east_bank} {
    lappend row_faults "bank [lindex $order end] is eastmost, not bank $grid_east_bank (west to east: $order)"
  }
  set row_west [lindex $west_to_east 0 1]
  set row_east [lindex $west_to_east end 2]
  if {($row_west + $row_east) / 2.0 > ($die_x0 + $die_x1) / 2.0} {
    lappend row_faults "the grid row is centred in the east half"
  }
}
if {[llength $row_faults] > 0} {
  check_fail grid_row [lindex $row_faults 0]
} else {
  check_pass grid_row [format "banks %s west to east, x %.1f to %.1f um, flush with the south core edge" \
    [join $order ,] $row_west $row_east]
}

# Profile macros: a 2 x 2 cluster east of the grid row, in the south-east
set cluster_faults {}
set xs {}
set ys {}
set grid_east [expr {[llength $banks] ? [lindex [lsort -real -index 2 $banks] end 2] : $die_x0}]
foreach inst $profile {
  set box [$inst getBBox]
  lappend xs [microns $block [$box xMin]]
  lappend ys [microns $block [$box yMin]]
  if {[microns $block [$box xMin]] < $grid_east} {
    lappend cluster_faults "[$inst getName] is not east of the grid row"
  }
}
if {[llength $profile] == 4} {
  set columns [lsort -unique [lmap x $xs {format %.0f $x}]]
  set rows [lsort -unique [lmap y $ys {format %.0f $y}]]
  set pairs [lsort -unique [lmap x $xs y $ys {format %.0f,%.0f $x $y}]]
  if {[llength $columns] != 2 || [llength $rows] != 2 || [llength $pairs] != 4} {
    lappend cluster_faults "the profile macros are not two columns by two rows (x $columns, y $rows)"
  }
  set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  if {$centre_x < ($die_x0 + $die_x1) / 2.0 || $centre_y > ($die_y0 + $die_y1) / 2.0} {
    lappend cluster_faults [format "the profile cluster is centred at %.0f, %.0f um, outside the south-east" \
      $centre_x $centre_y]
  }
} else {
  lappend cluster_faults "[llength $profile] profile macros"
}
if {[llength $cluster_faults] > 0} {
  check_fail profile_cluster [lindex $cluster_faults 0]
} else {
  check_pass profile_cluster [format "2 x 2 from x %.1f um, east of the grid row" [tcl::mathfunc::min {*}$xs]]
}

# Keep-outs: no standard cell within the halo of any macro
set halo [expr {round($macro_halo_um * [$block getDbUnitsPerMicron])}]
set rings {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend rings [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders {}
foreach inst $cells {
  if {![is_placed $inst]} {
    continue
  }
  set box [$inst getBBox]
  foreach ring $rings {
    lassign $ring macro x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend intruders "[$inst getName] near $macro"
    }
  }
}
if {[llength $intruders] > 0} {
  check_fail keepout "[llength $intruders] cells within $macro_halo_um um of a macro, first [lindex $intruders 0]"
} else {
  check_pass keepout "no standard cell within $macro_halo_um um of the [llength $macros] macros"
}

# Pins: side by pattern, signals no higher than the top signal layer, supplies on their layer
set top_level [layer_level $signal_top_layer]
set supply_level [layer_level $supply_pin_layer]
set tolerance [expr {round($pin_edge_tolerance_um * [$block getDbUnitsPerMicron])}]
array set side_count {west 0 east 0 north 0 south 0}
set side_faults {}
set layer_faults {}
set supply_faults {}
set supplies {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[lsearch {POWER GROUND} [$bterm getSigType]] >= 0} {
    lappend supplies $port
    if {[llength $boxes] == 0} {
      lappend supply_faults "supply pin $port has no shape"
    }
    foreach box $boxes {
      if {[[$box getTechLayer] getRoutingLevel] != $supply_level} {
        lappend supply_faults "supply pin $port has a shape on [[$box getTechLayer] getName]"
      }
    }
    continue
  }
  set expected {}
  foreach {side patterns} $pin_sides {
    if {[match_any $port $patterns]} {
      set expected $side
      break
    }
  }
  if {$expected eq ""} {
    lappend side_faults "port $port has no side in the floorplan"
    continue
  }
  if {[llength $boxes] == 0} {
    lappend side_faults "port $port is not placed"
    continue
  }
  foreach box $boxes {
    set level [[$box getTechLayer] getRoutingLevel]
    if {$level > $top_level || $level == 0} {
      lappend layer_faults "port $port is on [[$box getTechLayer] getName]"
    }
    set touches {}
    if {abs([$box xMin] - [$die xMin]) <= $tolerance} { lappend touches west }
    if {abs([$box xMax] - [$die xMax]) <= $tolerance} { lappend touches east }
    if {abs([$box yMax] - [$die yMax]) <= $tolerance} { lappend touches north }
    if {abs([$box yMin] - [$die yMin]) <= $tolerance} { lappend touches south }
    if {[lsearch $touches $expected] < 0} {
      set where [expr {[llength $touches] ? [join $touches /] : "no"}]
      lappend side_faults "port $port is on the $where edge, not $expected"
    }
  }
  incr side_count($expected)
}
if {[llength $side_faults] > 0} {
  check_fail pin_sides "[llength $side_faults] misplaced, first [lindex $side_faults 0]"
} else {
  check_pass pin_sides "west $side_count(west), east $side_count(east), north $side_count(north),\
    south $side_count(south)"
}
if {[llength $layer_faults] > 0} {
  check_fail pin_layers "[llength $layer_faults] above $signal_top_layer, first [lindex $layer_faults 0]"
} else {
  check_pass pin_layers "every signal pin on $signal_top_layer or below"
}
foreach net $supply_nets {
  if {[lsearch $supplies $net] < 0} {
    lappend supply_faults "no supply pin $net"
  }
}
if {[llength $supply_faults] > 0} {
  check_fail supply_pins [lindex $supply_faults 0]
} else {
  check_pass supply_pins "[join [lsort $supplies] ,] on $supply_pin_layer"
}

# The flow's layer settings
set layer_settings {}
set flow_layers {}
foreach variable {signal_layers clock_layers} {
  set layers [flow_setting $variable]
  set top [lindex [split $layers -] end]
  if {[layer_level $top] > $top_level} {
    lappend layer_settings "$variable $layers reaches above $signal_top_layer"
  }
  lappend flow_layers "$variable $layers"
}
if {[llength $layer_settings] > 0} {
  check_fail flow_layers [lindex $layer_settings 0]
} else {
  check_pass flow_layers [join $flow_layers ", "]
}

} message]} {
  check_abort $check_name $message
}
check_finish $check_name
