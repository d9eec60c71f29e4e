# Edits of a functional ECO on a routed database
#
# A net is given by a reference: n:NAME a net of the patch (created as ${eco_prefix}net_NAME), q:REGISTER the
# output of a register, d:REGISTER the net on its data pin as the start database had it, e:REGISTER the
# enable of the clock gate that clocks it, p:PORT an input port behind its port buffer, m:INSTANCE/PIN a
# macro output and t:INSTANCE the output of a cell of the patch. Registers go by their names in the RTL, without
# the suffix that synthesis gives them. Loads of a port or register output take the nearest copy of it behind
# buffers alone, so that a new gate does not hang a wire on a far trunk.

set eco_block [ord::get_db_block]
set eco_units [$eco_block getDbUnitsPerMicron]
set eco_added {}
set eco_removed {}
set eco_touched {}
set eco_redirected {}
set eco_new_registers {}
set eco_start_d {}
set eco_start_cells {}
foreach inst [$eco_block getInsts] {
  dict set eco_start_cells [$inst getName] [[$inst getMaster] getName]
}

# Registers by name, and each register's data net as the start database has it
set eco_registers {}
foreach inst [$eco_block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] && ![string match DFF* $master]} continue
  set name [string map {\\ {}} [lindex [split [$inst getName] {$}] 0]]
  dict set eco_registers $name $inst
  set d [$inst findITerm D]
  if {$d ne "NULL"} { dict set eco_start_d $name [$d getNet] }
}

# Names in the database escape the brackets of bus bits
proc eco_db_name {name} {
  string map {[ \\[ ] \\]} [string map {\\ {}} $name]
}

proc eco_register_inst {name} {
  global eco_registers
  if {![dict exists $eco_registers $name]} { error "eco: no register $name" }
  dict get $eco_registers $name
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc eco_touch {net} {
  global eco_touched
  if {$net ne "NULL" && [lsearch -exact $eco_touched $net] < 0} { lappend eco_touched $net }
}

proc eco_forget {net} {
  global eco_touched eco_redirected
  foreach list_name {eco_touched eco_redirected} {
    upvar #0 $list_name list
    set index [lsearch -exact $list $net]
    while {$index >= 0} {
      set list [lreplace $list $index $index]
      set index [lsearch -exact $list $net]
    }
  }
}

# Nets that carry the same value as net behind buffers alone, with the place of each driver
proc eco_copies {net} {
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend found [$output getNet] }
    }
  }
  return $found
}

proc eco_nearest_copy {net x y} {
  set best $net
  set best_distance ""
  foreach copy [eco_copies $net] {
    set driver [eco_driver $copy]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  return $best
}

proc eco_net {reference {near {}}} {
  global eco_block eco_prefix eco_start_d
  set kind [string range $reference 0 1]
  set name [string range $reference 2 end]
  switch -- $kind {
    n: {
      set net [$eco_block findNet ${eco_prefix}net_$name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $eco_block ${eco_prefix}net_$name]
        eco_touch $net
      }
      return $net
    }
    q: {
      set net [[[eco_register_inst $name] findITerm QN] getNet]
    }
    d: {
      if {![dict exists $eco_start_d $name]} { error "eco: no data net of $name" }
      return [dict get $eco_start_d $name]
    }
    e: {
      return [[[eco_clock_gate $name] findITerm ENA] getNet]
    }
    p: {
      set bterm [$eco_block findBTerm $name]
      if {$bterm eq "NULL"} { error "eco: no port $name" }
      # behind the port buffer, which stays the port's only load
      set net [$bterm getNet]
      set copies [lrange [eco_copies $net] 1 end]
      if {[llength $copies]} { set net [lindex $copies 0] }
    }
    m: {
      lassign [split $name /] inst_name pin
      set inst [$eco_block findInst $inst_name]
      if {$inst eq "NULL"} { error "eco: no macro $inst_name" }
      return [[$inst findITerm $pin] getNet]
    }
    t: {
      set inst [$eco_block findInst [eco_db_name $name]]
      if {$inst eq "NULL"} { error "eco: no cell $name" }
      set output [$inst getFirstOutput]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $eco_block ${eco_prefix}net_[string map {. _ [ _ ] _} $name]]
        $output connect $net
        eco_touch $net
      }
      return $net
    }
    default { error "eco: unknown net reference $reference" }
  }
  if {$near ne ""} { set net [eco_nearest_copy $net {*}$near] }
  return $net
}

# Clock gate behind a register's clock pin, through clock buffers
proc eco_clock_gate {name} {
  set net [[[eco_register_inst $name] findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [eco_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
    set net [[$inst getFirstInput] getNet]
  }
  error "eco: no clock gate clocks $name"
}

# Middle of the placed pins that a new cell will join
proc eco_pins_middle {references} {
  global eco_block
  set sum_x 0
  set sum_y 0
  set count 0
  foreach reference $references {
    if {[string match n:* $reference] || [string match t:* $reference]} continue
    if {[string match q:* $reference]} {
      lassign [[eco_register_inst [string range $reference 2 end]] getLocation] x y
    } else {
      set net [eco_net $reference]
      set driver [eco_driver $net]
      if {$driver eq "NULL"} continue
      lassign [[$driver getInst] getLocation] x y
    }
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} { return {} }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# A cell of the patch: eco_cell NAME MASTER {PIN REFERENCE ...}
proc eco_cell {name master pins} {
  global eco_block eco_added
  set master_object [[ord::get_db] findMaster $master]
  if {$master_object eq "NULL"} { error "eco: no cell master $master" }
  set name [eco_db_name $name]
  if {[$eco_block findInst $name] ne "NULL"} { error "eco: cell $name exists already" }
  set inst [odb::dbInst_create $eco_block $master_object $name]
  set near [eco_pins_middle [dict values $pins]]
  if {$near ne ""} {
    $inst setLocation {*}$near
    $inst setPlacementStatus PLACED
  }
  dict for {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $master has no pin $pin" }
    set net [eco_net $reference $near]
    $iterm connect $net
    eco_touch $net
  }
  lappend eco_added $inst
  return $inst
}

# A new register, as a scan flop on the clock net of its nearest neighbour among siblings, the registers that
# share its clock gate or clock in the patched netlist; scan input and enable come with the chain
proc eco_register {name master pins siblings} {
  global eco_block eco_registers scan_flop_map eco_new_registers
  lappend eco_new_registers [lindex [split $name {$}] 0]
  set short [regsub {_ASAP7_75t_.*$} $master ""]
  set flavor [regsub {^.*_ASAP7_75t_} $master ""]
  if {![dict exists $scan_flop_map $short]} { error "eco: no scan flop for $master" }
  set scan_master [dict get $scan_flop_map $short]_ASAP7_75t_$flavor
  set locations {}
  foreach sibling $siblings {
    lappend locations [list [eco_register_inst $sibling] {*}[[eco_register_inst $sibling] getLocation]]
  }
  set locations [lsort -integer -index 1 $locations]
  lassign [lindex $locations [expr {[llength $locations] / 2}]] neighbour x y
  set inst [eco_cell $name $scan_master $pins]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set clock [[$neighbour findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock
  eco_touch $clock
  dict set eco_registers [string map {\\ {}} [lindex [split $name {$}] 0]] $inst
  puts "eco: register $name ($scan_master) on clock net [$clock getName] of [$neighbour getName]"
  return $inst
}

# A register's pin moved to a net of the patch; the old net is kept for the sweep
proc eco_redirect {register pin reference} {
  global eco_redirected
  set iterm [[eco_register_inst $register] findITerm $pin]
  set old [$iterm getNet]
  set new [eco_net $reference]
  $iterm disconnect
  $iterm connect $new
  eco_touch $old
  eco_touch $new
  lappend eco_redirected $old
}

# The enable of the clock gates that clock these registers
proc eco_redirect_enable {registers reference} {
  global eco_redirected
  set gates {}
  foreach register $registers {
    set gate [eco_clock_gate $register]
    if {[lsearch -exact $gates $gate] < 0} { lappend gates $gate }
  }
  set new [eco_net $reference]
  foreach gate $gates {
    set iterm [$gate findITerm ENA]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $new
    eco_touch $old
    lappend eco_redirected $old
    puts "eco: clock gate [$gate getName] enabled by [$new getName]"
  }
  eco_touch $new
}

# Gates of the start database that drive nothing after the edits, back from the nets that lost a load
proc eco_sweep {keep} {
  global eco_block eco_redirected eco_removed eco_added
  set queue [lmap net $eco_redirected { $net getName }]
  while {[llength $queue]} {
    set net [$eco_block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads} continue
    set driver [eco_driver $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master] || [string match ICG* $master]} continue
    if {[$inst getMaster] isBlock} continue
    if {[lsearch -exact $eco_added $inst] >= 0} continue
    set kept 0
    foreach pattern $keep { if {[string match $pattern [$inst getName]]} { set kept 1 } }
    if {$kept} continue
    set others 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $net} { incr others }
    }
    if {$others} continue
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input eq "NULL" || [$iterm isOutputSignal]} continue
      eco_touch $input
      lappend queue [$input getName]
    }
    lappend eco_removed [list [$inst getName] $master]
    odb::dbInst_destroy $inst
    eco_forget $net
    odb::dbNet_destroy $net
  }
}

# Each new register goes into the chain of the nearest scan flop of its clock, in front of that flop
proc eco_stitch {registers} {
  global eco_block eco_prefix
  foreach name $registers {
    set inst [eco_register_inst $name]
    lassign [$inst getLocation] x y
    set clock_root [eco_clock_root [$inst findITerm CLK]]
    set best ""
    set best_distance ""
    foreach candidate [$eco_block getInsts] {
      if {$candidate eq $inst || ![string match SDFH* [[$candidate getMaster] getName]]} continue
      set si [$candidate findITerm SI]
      if {[$si getNet] eq "NULL" || [string match spare* [$candidate getName]]} continue
      lassign [$candidate getLocation] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best_distance ne "" && $distance >= $best_distance} continue
      if {[eco_clock_root [$candidate findITerm CLK]] ne $clock_root} continue
      set best $candidate
      set best_distance $distance
    }
    if {$best eq ""} { error "eco: no chain for $name" }
    set si_net [[$best findITerm SI] getNet]
    set qn [[$inst findITerm QN] getNet]
    set se [[$best findITerm SE] getNet]
    [$best findITerm SI] disconnect
    [$inst findITerm SI] connect $si_net
    [$best findITerm SI] connect $qn
    [$inst findITerm SE] connect $se
    eco_touch $si_net
    eco_touch $qn
    eco_touch $se
    puts "eco: register $name stitched in front of [$best getName]"
  }
}

proc eco_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [eco_driver $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst getFirstInput]}]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Spare cells: groups of the given masters at points spread over the standard-cell rows, every input and
# clock pin on the group's low tie, outputs open
proc eco_spares {prefix masters tie_low columns rows groups} {
  global eco_block eco_added
  set core [$eco_block getCoreArea]
  set macros {}
  foreach inst [$eco_block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
  }
  set margin [expr {5 * [$eco_block getDbUnitsPerMicron]}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + ([$core dx] * (2 * $column + 1)) / (2 * $columns)}]
      set y [expr {[$core yMin] + ([$core dy] * (2 * $row + 1)) / (2 * $rows)}]
      set inside 0
      foreach box $macros {
        if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
          set inside 1
        }
      }
      if {!$inside} { lappend points [list $x $y] }
    }
  }
  if {[llength $points] < $groups} { error "eco: [llength $points] free points for $groups spare groups" }
  set spares {}
  for {set group 0} {$group < $groups} {incr group} {
    lassign [lindex $points [expr {($group * [llength $points]) / $groups}]] x y
    set tie [odb::dbInst_create $eco_block [[ord::get_db] findMaster $tie_low] ${prefix}${group}_tie]
    set tie_net [odb::dbNet_create $eco_block ${prefix}${group}_low]
    [$tie getFirstOutput] connect $tie_net
    lappend spares $tie
    set index 0
    foreach master $masters {
      set inst [odb::dbInst_create $eco_block [[ord::get_db] findMaster $master] ${prefix}${group}_[incr index]]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} { $iterm connect $tie_net }
      }
      lappend spares $inst
    }
    foreach inst [lrange $spares end-[llength $masters] end] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
    }
    $tie_net setDoNotTouch 1
    eco_touch $tie_net
  }
  return $spares
}

# Cells of the patch go to the middle of the placed pins on their nets, in a few passes for those that
# join other new cells only
proc eco_place_new {} {
  global eco_added
  set floating {}
  foreach inst $eco_added {
    if {[$inst getPlacementStatus] eq "NONE"} { lappend floating $inst }
  }
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $floating {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
          lassign [$other_inst getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {$count == 0} continue
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
  # A cell with no net yet, such as the open tie of a REVISION bit, stands beside the cell whose name is most
  # like its own
  foreach inst $floating {
    if {[$inst getPlacementStatus] ne "NONE"} continue
    set best ""
    set best_length -1
    foreach other $eco_added {
      if {[$other getPlacementStatus] eq "NONE"} continue
      set length 0
      set name [$inst getName]
      set other_name [$other getName]
      while {$length < [string length $name] && [string index $name $length] eq [string index $other_name $length]} {
        incr length
      }
      if {$length > $best_length} {
        set best $other
        set best_length $length
      }
    }
    if {$best eq ""} { error "eco: no place found for [$inst getName]" }
    $inst setLocation {*}[$best getLocation]
    $inst setPlacementStatus PLACED
  }
}

# New and resized cells are legalized into free sites near their places, with every other start cell locked
proc eco_legalize {} {
  global eco_block eco_start_cells
  set locked {}
  foreach inst [$eco_block getInsts] {
    set name [$inst getName]
    if {![dict exists $eco_start_cells $name] || [dict get $eco_start_cells $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Nets whose pins the edits or a repair changed lose their wires, so that the incremental route lays them again
proc eco_changed_nets {} {
  global eco_block eco_start_cells eco_touched
  set changed $eco_touched
  foreach inst [$eco_block getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_start_cells $name] && [dict get $eco_start_cells $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $changed $net] < 0} { lappend changed $net }
    }
  }
  return $changed
}

proc eco_unroute {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
