# Checks that stop the flow

# Every endpoint is constrained, and no loop or unclocked register is left
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set text [sta::redirect_string_end]
  puts -nonewline $text
  set findings [lsearch -all -inline -regexp [split $text "\n"] {^Warning: There (is|are) }]
  if {[llength $findings]} { error "check_setup: [join $findings { }]" }

  # Ports are endpoints too: each one that carries a signal needs a timed path
  set open {}
  set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set net [[ord::get_db_block] findBTerm $name]
    set net [expr {$net eq "NULL" ? "NULL" : [$net getNet]}]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] == 0} continue
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} continue
    if {[get_property $port direction] eq "input"} {
      if {$name in $clock_ports} continue
      if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} continue
      set paths [find_timing_paths -from $port -path_delay min_max]
    } else {
      set paths [find_timing_paths -to $port -path_delay min_max]
    }
    if {![llength $paths]} { lappend open $name }
  }
  if {[llength $open]} { error "constraints: [llength $open] ports without a timed path, such as [lrange $open 0 4]" }
}

# Memories are fixed inside the core, upright or mirrored, on the grid and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
    if {[$inst getOrient] ni {R0 MY}} { lappend faults "$name is turned [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach value [lrange $corners 0 1] {
      if {$value % $grid} { lappend faults "$name is off the manufacturing grid" }
    }
    foreach {other others} $boxes {
      lassign $others x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $corners
  }
  if {![llength $boxes]} { lappend faults "no memory macro found" }
  if {[llength $faults]} { error "macros: [join $faults {; }]" }
  puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}

# Every supply pin is on its net, and both grids are whole
proc check_supplies {{floorplanning 0}} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "supplies: [llength $faults] supply pins off their nets, such as [lrange $faults 0 4]"
  }
  foreach net {VDD VSS} {
    if {$floorplanning} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
  puts "supplies: every supply pin connected"
}
