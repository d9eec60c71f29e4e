# Scan chains reordered along the clock tree
#
# A chain joins each flop's QN to the next flop's SI with no logic between, so a hop into a flop that the tree
# clocks later than the one before it fails hold and takes hold buffers (2,744 in release 1.0). Once the tree
# is built, each chain keeps its flops and its ends, and its order is rebuilt: from the first flop, the next
# one is the nearest of the earliest unvisited flops of the old order, where each picosecond by which a hop's
# capture clock comes later than its launch clock, past a threshold, counts as scan_order_penalty microns of
# detour. A window short of the chain keeps it on its old route along its strip.

proc scan_order_arrival {inst} {
  set name [string map {\\ {}} "[$inst getName]/CLK"]
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {![llength $pin]} { error "scan order: no timing pin $name" }
  get_property $pin arrival_max_rise
}

proc scan_order_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# The scan input reached from a net through buffers and the inverter pairs of repair, and the cells passed
proc scan_order_next {net} {
  set pending [list $net]
  set passed {}
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[string match BUF* $master] || ([string match INV* $master] && ![regexp {^_\d+_$} [$inst getName]])} {
        lappend passed $inst
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  list $found $passed
}

proc scan_order_location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Length in database units of a hop, and by how much (ps) its capture clock comes later than the threshold
proc scan_order_hop {from to} {
  upvar arrival arrival place place threshold threshold
  lassign [dict get $place $from] x1 y1
  lassign [dict get $place $to] x2 y2
  set late [expr {max(0.0, [dict get $arrival $to] - [dict get $arrival $from] - $threshold)}]
  list [expr {abs($x1 - $x2) + abs($y1 - $y2)}] $late
}

proc scan_reorder {chain_count window penalty threshold} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set penalty_dbu [expr {$penalty * $units}]
  set moved_hops 0
  set before_late 0
  set after_late 0
  set before_length 0.0
  set after_length 0.0
  set freed {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    # Trace the chain from its scan input port
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "scan order: no net on scan_in\[$chain\]" }
    set head_net [$bterm getNet]
    set order {}
    set net $head_net
    set visited {}
    while {1} {
      lassign [scan_order_next $net] found passed
      if {[llength $found] > 1} { error "scan order: chain $chain branches at [$net getName]" }
      if {![llength $found]} break
      set inst [[lindex $found 0] getInst]
      if {[dict exists $visited [$inst getName]]} { error "scan order: chain $chain loops at [$inst getName]" }
      dict set visited [$inst getName] 1
      lappend order $inst
      set net [[$inst findITerm QN] getNet]
    }
    set tail_net $net
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$out_bterm eq "NULL" || [$out_bterm getNet] eq "NULL"} { error "scan order: no net on scan_out\[$chain\]" }
    if {[llength $order] < 2} { error "scan order: chain $chain holds [llength $order] flops" }

    # Arrival and place of each flop
    set arrival {}
    set place {}
    foreach inst $order {
      dict set arrival $inst [scan_order_arrival $inst]
      dict set place $inst [scan_order_location $inst]
    }

    # The chain's last flop stays last: it may not be a synchronizer's first stage, and the stitch
    # stage chose it so
    set last [lindex $order end]
    set pending [lrange $order 1 end-1]
    set current [lindex $order 0]
    set new_order [list $current]
    while {[llength $pending]} {
      set best ""
      set best_index 0
      set index 0
      foreach candidate [lrange $pending 0 [expr {$window - 1}]] {
        lassign [scan_order_hop $current $candidate] length late
        set cost [expr {$length + $late * $penalty_dbu}]
        if {$best eq "" || $cost < $best} {
          set best $cost
          set best_index $index
        }
        incr index
      }
      set current [lindex $pending $best_index]
      set pending [lreplace $pending $best_index $best_index]
      lappend new_order $current
    }
    lappend new_order $last

    # Hops into a later clock and wire, before and after
    foreach {list_name length_name late_name} {order before_length before_late new_order after_length after_late} {
      set sequence [set $list_name]
      for {set i 1} {$i < [llength $sequence]} {incr i} {
        lassign [scan_order_hop [lindex $sequence [expr {$i - 1}]] [lindex $sequence $i]] length late
        set $length_name [expr {[set $length_name] + double($length) / $units}]
        incr $late_name [expr {$late > 0}]
      }
    }

    # Rewire: the first flop keeps its scan input, each other flop takes the QN net of the one before it,
    # and the scan output port's driver takes the last flop's QN
    foreach inst [lrange $order 0 end-1] {
      lassign [scan_order_next [[$inst findITerm QN] getNet]] found passed
      lappend freed {*}$passed
    }
    for {set i 1} {$i < [llength $new_order]} {incr i} {
      set inst [lindex $new_order $i]
      set previous [lindex $new_order [expr {$i - 1}]]
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL" && [[$scan_input getNet] getName] eq [[[$previous findITerm QN] getNet] getName]} continue
      $scan_input disconnect
      $scan_input connect [[$previous findITerm QN] getNet]
      incr moved_hops
    }
  }

  # Buffers that served only the old scan hops drive nothing now, nor, once those go, the buffers before them
  set removed 0
  set freed [lsort -unique [lmap inst $freed { $inst getName }]]
  set changed 1
  while {$changed} {
    set changed 0
    set left {}
    foreach name $freed {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set net [[$inst getFirstOutput] getNet]
      set loads 0
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} { incr loads }
        }
        incr loads [llength [$net getBTerms]]
      }
      if {$loads} {
        lappend left $name
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      incr removed
      set changed 1
    }
    set freed $left
  }
  puts [format "scan order: %d hops rewired, hops into a clock over %.0f ps later %d -> %d, chain wire %.0f -> %.0f um, %d buffers removed" \
    $moved_hops $threshold $before_late $after_late $before_length $after_length $removed]
}
