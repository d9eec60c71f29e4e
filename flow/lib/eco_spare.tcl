# Edits of a metal-only ECO: the patch is built from the spare cells of the routed database
#
# The ECO's edit file declares the patch: eco_spare_gate and eco_spare_flop name a cell of a spare type and the
# net of each pin, eco_spare_redirect moves a register pin to a net of the patch, eco_spare_port_input moves the
# input of an output port's buffer to one, eco_spare_path_input puts a gate in the place of the first inverter on
# a port's path, eco_tie_swap moves a gate pin to the other tie cell of its pair, eco_spare_pin_input moves a
# gate pin to a net of the patch, and eco_spare_move_loads moves every other load of a net to another.
# eco_spare_apply then gives each cell the free spare of its type with the shortest wires to the nets it joins, and
# makes the connections. Net references are those of eco_edit.tcl, f:NAME, a net that scripts/eco_nets.py found
# for a function, o:PORT, the net into an output port's buffer, r:REGISTER, the copy of the core reset nearest to a
# register that is low in reset, and, for a redirect, c:REGISTER, a register's clock net. A pin that leaves a net drops its own stub of wire, and a pin that joins one is noted for the branch route
# (flow/lib/eco_wiring.tcl).

set eco_spare_types {
  INV INVx1_ASAP7_75t_R BUF BUFx2_ASAP7_75t_R NAND2 NAND2x1_ASAP7_75t_R NOR2 NOR2x1_ASAP7_75t_R
  AOI21 AOI21x1_ASAP7_75t_R OAI21 OAI21x1_ASAP7_75t_R AO22 AO22x1_ASAP7_75t_R SDFH SDFHx1_ASAP7_75t_R
}
set eco_spare_cells {}
set eco_spare_redirects {}
set eco_spare_port_inputs {}
set eco_spare_path_inputs {}
set eco_spare_pin_inputs {}
set eco_spare_load_moves {}
set eco_spare_target_weight 0
set eco_spare_avoid {}
set eco_tie_swaps {}
set eco_spare_used {}
set eco_spare_table {}

proc eco_spare_gate {name type pins} {
  global eco_spare_cells
  lappend eco_spare_cells [list $name $type $pins gate]
}

proc eco_spare_flop {name type pins} {
  global eco_spare_cells
  lappend eco_spare_cells [list $name $type $pins flop]
}

# A flop of a synchronizer: on the nearest leaf clock net of eco_spare_leaf_registers, or on the clock net that
# eco_spare_sync_clock(NAME) gives, and out of the chains, with its scan enable and scan input left on the group's
# tie
proc eco_spare_sync_flop {name type pins} {
  global eco_spare_cells
  lappend eco_spare_cells [list $name $type $pins sync]
}

# A function that scripts/eco_nets.py found on a net, or else the AND of two found parts from two spares: the
# net reference of NAME either way
proc eco_spare_found_or_and {name low high} {
  global eco_found
  if {[info exists eco_found($name)] && [lsearch -index 1 $eco_found($name) true] >= 0} { return f:$name }
  foreach part [list $low $high] {
    if {![info exists eco_found($part)] || [lsearch -index 1 $eco_found($part) true] < 0} {
      error "eco: no net carries $name, nor its part $part"
    }
  }
  eco_spare_gate ${name}_n NAND2 [list A f:$low B f:$high Y n:${name}_n]
  eco_spare_gate $name INV [list A n:${name}_n Y n:$name]
  puts "eco: $name built from $low and $high"
  return n:$name
}

proc eco_spare_redirect {register pin reference} {
  global eco_spare_redirects
  lappend eco_spare_redirects [list $register $pin $reference]
}

proc eco_spare_port_input {port reference} {
  global eco_spare_port_inputs
  lappend eco_spare_port_inputs [list $port $reference]
}

proc eco_spare_pin_input {iterm reference} {
  global eco_spare_pin_inputs
  lappend eco_spare_pin_inputs [list $iterm $reference]
}

proc eco_spare_move_loads {from to} {
  global eco_spare_load_moves
  lappend eco_spare_load_moves [list $from $to]
}

# The core reset's tree: every net behind the root through buffers and inverters, with its polarity, high or low
# in reset. The root is the synchronizer register's inverted output, which is high in reset. It is taken once,
# before any edit.
proc eco_reset_tree {} {
  global eco_reset_root eco_reset_nets
  if {[info exists eco_reset_nets]} { return $eco_reset_nets }
  set eco_reset_nets [dict create [[eco_net $eco_reset_root] getName] high]
  set queue [list [eco_net $eco_reset_root]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match INV* $master]} continue
      set output [[$inst getFirstOutput] getNet]
      if {$output eq "NULL" || [dict exists $eco_reset_nets [$output getName]]} continue
      set polarity [dict get $eco_reset_nets [$net getName]]
      if {[string match INV* $master]} { set polarity [expr {$polarity eq "high" ? "low" : "high"}] }
      dict set eco_reset_nets [$output getName] $polarity
      lappend queue $output
    }
  }
  set low 0
  dict for {name polarity} $eco_reset_nets { if {$polarity eq "low"} { incr low } }
  puts "eco: core reset tree of [dict size $eco_reset_nets] nets, $low of them low in reset"
  return $eco_reset_nets
}

# The gate pins where the core reset enters a register's next state: the pins on the reset tree in the cone behind
# its data input, which must all be on one gate. Returns the pins, the polarity of their net, and whether that
# gate's output reaches the register's input alone, through buffers and inverters.
proc eco_reset_pins {register} {
  set tree [eco_reset_tree]
  set inst [eco_register_inst $register]
  set found {}
  set seen {}
  set queue [list [list [[$inst findITerm D] getNet] 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    set driver [eco_driver $net]
    if {$driver eq "NULL" || $depth > 12} continue
    set gate [$driver getInst]
    if {[[$gate getMaster] isSequential] || [lsearch -exact $seen $gate] >= 0} continue
    lappend seen $gate
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[dict exists $tree [[$iterm getNet] getName]]} {
        lappend found $iterm
      } else {
        lappend queue [list [$iterm getNet] [expr {$depth + 1}]]
      }
    }
  }
  if {![llength $found]} { error "eco: no reset pin in the input cone of $register" }
  set gate [[lindex $found 0] getInst]
  foreach iterm $found {
    if {[$iterm getInst] ne $gate} { error "eco: the core reset enters the input cone of $register on several gates" }
  }
  set polarity [dict get $tree [[[lindex $found 0] getNet] getName]]
  set names [lmap iterm $found { set name [[$iterm getMTerm] getName] }]
  set net [[$gate getFirstOutput] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set loads [lmap load [$net getITerms] { if {[$load isInputSignal]} { set load } else continue }]
    if {[llength $loads] != 1} break
    set load [lindex $loads 0]
    if {[$load getInst] eq $inst} {
      puts "eco: $register takes the core reset at [$gate getName]/[join $names /], $polarity in reset"
      return [list $found $polarity 1]
    }
    set master [[[$load getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} break
    set net [[[$load getInst] getFirstOutput] getNet]
  }
  puts "eco: $register takes the core reset at [$gate getName]/[join $names /], $polarity in reset, which feeds other loads"
  return [list $found $polarity 0]
}

# A register's next state ANDed with a net that is low in reset: on the pins where the core reset enters it, where
# their gate feeds the register alone (through a spare inverter where those pins are high in reset), or else by a
# spare AO22, its B inputs on the group's tie-low, in front of the register's data input
proc eco_reset_and {name register reference} {
  lassign [eco_reset_pins $register] pins polarity alone
  if {!$alone} {
    eco_spare_gate $name AO22 [list A1 d:$register A2 $reference Y n:$name]
    eco_spare_redirect $register D n:$name
    return
  }
  if {$polarity eq "high"} {
    eco_spare_gate $name INV [list A $reference Y n:$name]
    set reference n:$name
  }
  foreach pin $pins { eco_spare_pin_input $pin $reference }
}

# The copy of the core reset, low in reset, nearest to a register that can take one more load
proc eco_reset_copy {register} {
  lassign [eco_spare_centre [eco_register_inst $register]] x y
  set best ""
  set best_distance ""
  dict for {name polarity} [eco_reset_tree] {
    set net [[ord::get_db_block] findNet $name]
    if {$polarity ne "low" || ![eco_spare_room $net]} continue
    set distance [eco_spare_distance $net $x $y]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco: no copy of the core reset near $register" }
  return $best
}

# A net reference of eco_edit.tcl, c:REGISTER, the clock net of a register, or uN:REGISTER, the clock net N buffers up
# the tree from it (u:REGISTER for one)
proc eco_spare_reference {reference} {
  if {[string match c:* $reference]} { return [[[eco_register_inst [string range $reference 2 end]] findITerm CLK] getNet] }
  if {[regexp {^u(\d*):(.*)$} $reference -> levels register]} {
    set net [[[eco_register_inst $register] findITerm CLK] getNet]
    for {set level 0} {$level < [expr {$levels eq "" ? 1 : $levels}]} {incr level} {
      set driver [eco_driver $net]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "eco: no clock buffer drives [$net getName]"
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
  }
  eco_net $reference
}

# A gate that takes the place of the first inverter after an output port's register, for the path to the port
# alone: the cell that the inverter drives on that path takes its input from the gate's net instead
proc eco_spare_path_input {port reference} {
  global eco_spare_path_inputs
  set path [eco_port_path $port]
  if {![string match INV* [[[lindex $path end-1] getMaster] getName]]} {
    error "eco: the register of port $port drives no inverter on the path"
  }
  lappend eco_spare_path_inputs [list $port $reference [lindex $path end-1] [lindex $path end-2]]
}

# The cells from an output port's buffer back to the register that it carries, through inverters and buffers
proc eco_port_path {port} {
  set path [list [eco_output_buffer $port]]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [eco_driver [[[lindex $path end] findITerm A] getNet]]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend path $inst
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match DFF* $master]} { return $path }
    if {![string match INV* $master] && ![string match BUF* $master]} break
  }
  error "eco: no register behind port $port through inverters and buffers"
}

# The buffer that drives an output port, which the flow put between the port and its register
proc eco_output_buffer {port} {
  global eco_block
  set bterm [$eco_block findBTerm $port]
  if {$bterm eq "NULL"} { error "eco: no port $port" }
  set driver [eco_driver [$bterm getNet]]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "eco: no buffer drives port $port"
  }
  return [$driver getInst]
}

proc eco_tie_swap {gate pin from to} {
  global eco_tie_swaps
  lappend eco_tie_swaps [list $gate $pin $from $to]
}

# Centre of a cell, in database units
proc eco_spare_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Distance from a point to the nearest cell or port on a net
proc eco_spare_distance {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [eco_spare_centre [$iterm getInst]] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best} { set best $distance }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$best eq "" || $distance < $best} { set best $distance }
    }
  }
  return $best
}

# A found net: the copy of the function in its true polarity nearest to a point
proc eco_found_net {name x y} {
  global eco_found eco_block
  if {![info exists eco_found($name)]} { error "eco: no net found for function $name" }
  set best ""
  set best_distance ""
  foreach entry $eco_found($name) {
    lassign $entry net_name polarity
    if {$polarity ne "true"} continue
    set net [$eco_block findNet $net_name]
    if {$net eq "NULL"} { error "eco: found net $net_name is not in the database" }
    set distance [eco_spare_distance $net $x $y]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco: no net carries $name in its true polarity" }
  return $best
}

# An input port's signal is taken from the copy behind buffers whose nearest pin is nearest, among the copies
# that feed no further buffer of it and whose driver has at least eco_spare_slack_floor ps of setup slack: a load
# on a trunk copy would slow every copy behind it, and one on a copy with little slack would slow a tight path
# (the fabric reset's copy that reaches the core's reset synchronizer).
proc eco_port_net {name x y} {
  global eco_spare_slack_floor
  set copies [eco_copies [eco_net p:$name]]
  set best ""
  set best_distance ""
  # (a signal with one copy only takes the far pin all the same)
  set far_allowed 1
  foreach copy $copies {
    if {![eco_spare_far_branch $copy $x $y]} { set far_allowed 0 }
  }
  foreach copy $copies {
    set trunk 0
    foreach iterm [$copy getITerms] {
      if {![$iterm isInputSignal]} continue
      set output [[$iterm getInst] getFirstOutput]
      if {$output ne "NULL" && [lsearch -exact $copies [$output getNet]] >= 0} { set trunk 1 }
    }
    if {$trunk || ![eco_spare_room $copy] || !$far_allowed && [eco_spare_far_branch $copy $x $y]} continue
    set driver [eco_driver $copy]
    set slack [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_max]
    if {$slack < $eco_spare_slack_floor} continue
    set distance [eco_spare_distance $copy $x $y]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco: no copy of $name behind buffers has $eco_spare_slack_floor ps of setup slack" }
  return $best
}

# Whether a net already gains a pin more than eco_spare_branch_span um from a point: the branch route anchors a
# net's new pins on the old shape nearest to one of them, so a second pin far from the first is left to a long
# route that may not close. Another copy of the signal serves it instead.
proc eco_spare_far_branch {net x y} {
  global eco_wiring_new_pins eco_block eco_spare_branch_span eco_units
  if {![dict exists $eco_wiring_new_pins [$net getName]]} { return 0 }
  foreach pin [dict get $eco_wiring_new_pins [$net getName]] {
    set iterm [$eco_block findITerm $pin]
    lassign [eco_spare_centre [$iterm getInst]] px py
    if {abs($px - $x) + abs($py - $y) > $eco_spare_branch_span * $eco_units} { return 1 }
  }
  return 0
}

# Whether a net can take one more load within the fanout limit
proc eco_spare_room {net} {
  global eco_spare_max_fanout
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  expr {$loads < $eco_spare_max_fanout}
}

proc eco_spare_net {reference x y} {
  if {[string match f:* $reference]} { return [eco_found_net [string range $reference 2 end] $x $y] }
  if {[string match p:* $reference]} { return [eco_port_net [string range $reference 2 end] $x $y] }
  if {[string match o:* $reference]} { return [[[eco_output_buffer [string range $reference 2 end]] findITerm A] getNet] }
  if {[string match r:* $reference]} { return [eco_reset_copy [string range $reference 2 end]] }
  eco_net $reference [list $x $y]
}

# The leaf clock nets of the registers that a new flop joins, and the scan flops on them
proc eco_spare_leaves {} {
  global eco_spare_leaf_registers
  set leaves {}
  foreach register $eco_spare_leaf_registers {
    set net [[[eco_register_inst $register] findITerm CLK] getNet]
    if {[lsearch -exact $leaves $net] < 0} { lappend leaves $net }
  }
  foreach net $leaves {
    set driver [eco_driver $net]
    if {$driver eq "NULL" || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "eco: leaf clock net [$net getName] is driven by a clock gate or nothing"
    }
  }
  return $leaves
}

# The scan flop on a leaf net nearest to a point, in front of which a new flop joins the chain
proc eco_spare_chain_neighbour {leaf x y} {
  set best ""
  set best_distance ""
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
    lassign [eco_spare_centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco: no scan flop on [$leaf getName]" }
  list $best $best_distance
}

# Wire estimate of a cell of the patch at a spare: the distance from the spare to each net it joins, to the
# placed spares of other cells of the patch for its own nets and to the port buffers that take them, and for a
# flop to its leaf net and chain
proc eco_spare_cost {cell inst assigned} {
  global eco_spare_cells eco_spare_port_inputs eco_spare_path_inputs eco_spare_redirects eco_spare_pin_inputs
  global eco_spare_target_weight eco_spare_load_moves
  lassign $cell name type pins kind
  lassign [eco_spare_centre $inst] x y
  set cost 0
  dict for {pin reference} $pins {
    if {[string match n:* $reference]} {
      # (the wire to a port buffer carries the output to the port on a spare's weak drive, so it counts four times,
      # and a gate in an inverter's place belongs beside that inverter)
      foreach move $eco_spare_port_inputs {
        if {[lindex $move 1] ne $reference} continue
        lassign [eco_spare_centre [eco_output_buffer [lindex $move 0]]] ox oy
        incr cost [expr {4 * (abs($ox - $x) + abs($oy - $y))}]
      }
      foreach move $eco_spare_path_inputs {
        if {[lindex $move 1] ne $reference} continue
        lassign [eco_spare_centre [lindex $move 2]] ox oy
        incr cost [expr {4 * (abs($ox - $x) + abs($oy - $y))}]
      }
      # (and, with eco_spare_target_weight set, the wire to a register or gate pin that the net takes over)
      foreach move $eco_spare_redirects {
        if {[lindex $move 2] ne $reference} continue
        lassign [eco_spare_centre [eco_register_inst [lindex $move 0]]] ox oy
        incr cost [expr {$eco_spare_target_weight * (abs($ox - $x) + abs($oy - $y))}]
      }
      foreach move $eco_spare_pin_inputs {
        if {[lindex $move 1] ne $reference} continue
        lassign [eco_spare_centre [[lindex $move 0] getInst]] ox oy
        incr cost [expr {$eco_spare_target_weight * (abs($ox - $x) + abs($oy - $y))}]
      }
      foreach move $eco_spare_load_moves {
        if {[lindex $move 1] ne $reference} continue
        foreach iterm [[eco_net [lindex $move 0]] getITerms] {
          if {![$iterm isInputSignal] || [string match spare_* [[$iterm getInst] getName]]} continue
          lassign [eco_spare_centre [$iterm getInst]] ox oy
          incr cost [expr {$eco_spare_target_weight * (abs($ox - $x) + abs($oy - $y))}]
        }
      }
      foreach other $eco_spare_cells {
        if {[lindex $other 0] eq $name || ![dict exists $assigned [lindex $other 0]]} continue
        if {[lsearch -exact [dict values [lindex $other 2]] $reference] < 0} continue
        lassign [eco_spare_centre [dict get $assigned [lindex $other 0]]] ox oy
        incr cost [expr {abs($ox - $x) + abs($oy - $y)}]
      }
    } else {
      set net [eco_spare_net $reference $x $y]
      set distance [eco_spare_distance $net $x $y]
      if {$distance ne ""} { incr cost $distance }
    }
  }
  if {$kind eq "flop"} {
    set best ""
    foreach leaf [eco_spare_leaves] {
      set distance [expr {[eco_spare_distance $leaf $x $y] + 2 * [lindex [eco_spare_chain_neighbour $leaf $x $y] 1]}]
      if {$best eq "" || $distance < $best} { set best $distance }
    }
    incr cost $best
  } elseif {$kind eq "sync"} {
    global eco_spare_sync_clock
    if {[info exists eco_spare_sync_clock($name)]} {
      incr cost [eco_spare_distance [eco_spare_reference $eco_spare_sync_clock($name)] $x $y]
    } else {
      set best ""
      foreach leaf [eco_spare_leaves] {
        set distance [eco_spare_distance $leaf $x $y]
        if {$best eq "" || $distance < $best} { set best $distance }
      }
      incr cost $best
    }
  }
  return $cost
}

# A spare that an earlier metal-only ECO used drives a net with loads
proc eco_spare_free {inst} {
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return 1 }
  set net [$output getNet]
  expr {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0}
}

# Each cell of the patch to the free spare of its type with the least wire, flops first, then twice more with the
# others placed. The spares of eco_spare_avoid are left out.
proc eco_spare_assign {} {
  global eco_spare_cells eco_spare_types eco_block eco_spare_avoid
  set free {}
  foreach inst [$eco_block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {[lsearch -exact $eco_spare_avoid [$inst getName]] >= 0 || ![eco_spare_free $inst]} continue
    dict lappend free [[$inst getMaster] getName] $inst
  }
  set order [concat [lsearch -all -inline -index 3 $eco_spare_cells flop] [lsearch -all -inline -index 3 $eco_spare_cells sync] \
    [lsearch -all -inline -index 3 $eco_spare_cells gate]]
  set assigned {}
  for {set pass 0} {$pass < 3} {incr pass} {
    foreach cell $order {
      set name [lindex $cell 0]
      set master [dict get $eco_spare_types [lindex $cell 1]]
      set taken {}
      dict for {other inst} $assigned {
        if {$other ne $name} { lappend taken $inst }
      }
      set best ""
      set best_cost ""
      foreach inst [dict get $free $master] {
        if {[lsearch -exact $taken $inst] >= 0} continue
        set cost [eco_spare_cost $cell $inst $assigned]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best $inst
          set best_cost $cost
        }
      }
      if {$best eq ""} { error "eco: no free spare $master for $name" }
      dict set assigned $name $best
    }
  }
  return $assigned
}

# A pin leaves its net with its own stub of wire, and joins another as a new pin of it
proc eco_spare_move {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    # a spare group's tie net keeps its dont_touch, which must be lifted for the pin to leave it
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    eco_wiring_drop_stub $iterm
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  # (a tie net, which a pin joins, keeps its dont_touch as well)
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  eco_wiring_note_new_pin $iterm
}

proc eco_spare_apply {} {
  global eco_spare_cells eco_spare_redirects eco_tie_swaps eco_spare_used eco_spare_table eco_block eco_units
  global eco_spare_assigned
  set assigned [eco_spare_assign]
  set eco_spare_assigned $assigned

  # the cells of the patch, flops first so that their output nets exist for the chain
  foreach cell $eco_spare_cells {
    lassign $cell name type pins kind
    set inst [dict get $assigned $name]
    $inst setDoNotTouch 0
    lappend eco_spare_used $inst
    lassign [eco_spare_centre $inst] x y
    set cost [eco_spare_cost $cell $inst $assigned]
    dict for {pin reference} $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { error "eco: [[$inst getMaster] getName] has no pin $pin" }
      eco_spare_move $iterm [eco_spare_net $reference $x $y]
    }
    if {$kind eq "flop"} { eco_spare_join_chain $inst }
    if {$kind eq "sync"} { eco_spare_join_leaf $name $inst }
    regexp {^spare_(\d+)_} [$inst getName] -> group
    lappend eco_spare_table [list $name $type [$inst getName] $group [format %.1f [expr {double($x) / $eco_units}]] \
      [format %.1f [expr {double($y) / $eco_units}]] [format %.1f [expr {double($cost) / $eco_units}]]]
  }

  foreach redirect $eco_spare_redirects {
    lassign $redirect register pin reference
    set iterm [[eco_register_inst $register] findITerm $pin]
    eco_spare_move $iterm [eco_spare_reference $reference]
    puts "eco: $register/$pin moved to [[eco_spare_reference $reference] getName]"
  }

  global eco_spare_path_inputs
  foreach move $eco_spare_path_inputs {
    lassign $move port reference inverter cell
    eco_spare_move [$cell findITerm A] [eco_net $reference]
    puts "eco: [$cell getName]/A on the path of port $port moved from [$inverter getName] to [[eco_net $reference] getName]"
  }

  global eco_spare_port_inputs
  foreach move $eco_spare_port_inputs {
    lassign $move port reference
    set buffer [eco_output_buffer $port]
    eco_spare_move [$buffer findITerm A] [eco_net $reference]
    puts "eco: [$buffer getName]/A of port $port moved to [[eco_net $reference] getName]"
  }

  global eco_spare_pin_inputs
  foreach move $eco_spare_pin_inputs {
    lassign $move iterm reference
    set old [$iterm getNet]
    eco_spare_move $iterm [eco_net $reference]
    puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from [$old getName] to [[eco_net $reference] getName]"
  }

  # (the loads that the patch's own cells joined stay)
  global eco_spare_load_moves
  foreach move $eco_spare_load_moves {
    lassign $move from to
    set from_net [eco_net $from]
    set loads {}
    foreach iterm [$from_net getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $eco_spare_used [$iterm getInst]] < 0} { lappend loads $iterm }
    }
    if {![llength $loads]} { error "eco: no load of [$from_net getName] to move" }
    foreach iterm $loads {
      eco_spare_move $iterm [eco_net $to]
      puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from [$from_net getName] to [[eco_net $to] getName]"
    }
  }

  # A tie swap leaves the old tie with no load: its net goes. The other tie gets a net of its own.
  foreach swap $eco_tie_swaps {
    lassign $swap gate pin from to
    set iterm [[$eco_block findInst $gate] findITerm $pin]
    set old [$iterm getNet]
    set from_output [[$eco_block findInst [eco_db_name $from]] getFirstOutput]
    if {$old eq "NULL" || [$from_output getNet] ne $old} { error "eco: $gate/$pin is not on the net of $from" }
    set to_output [[$eco_block findInst [eco_db_name $to]] getFirstOutput]
    if {[$to_output getNet] ne "NULL"} { error "eco: the output of $to is in use" }
    set net [odb::dbNet_create $eco_block eco2_net_[string map {. _ [ _ ] _} $to]]
    $to_output connect $net
    eco_wiring_note_new_pin $to_output
    eco_spare_move $iterm $net
    if {[llength [$old getITerms]] != 1} { error "eco: net [$old getName] of $from has other loads" }
    eco_wiring_drop_stub $from_output
    $from_output disconnect
    odb::dbNet_destroy $old
    puts "eco: $gate/$pin moved from $from to $to"
  }
}

# Scan enable from the copy of scan_en on the SE pin of the nearest scan flop of the same clock within
# eco_spare_se_reach um whose SE pin has eco_spare_se_floor ps of setup slack, or failing that the one with the
# most slack there: scan_en reaches the fabric flops through a tight budget, which the new pin shares
proc eco_spare_scan_enable {x y root} {
  global eco_block eco_spare_se_reach eco_spare_se_floor eco_units
  set reach [expr {$eco_spare_se_reach * $eco_units}]
  set candidates {}
  foreach inst [$eco_block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set se [$inst findITerm SE]
    set net [$se getNet]
    if {$net eq "NULL"} continue
    lassign [eco_spare_centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance > $reach || [eco_clock_root [$inst findITerm CLK]] ne $root || ![eco_spare_room $net]} continue
    lappend candidates [list $net $distance [get_property [get_pins [$inst getName]/SE] slack_max]]
  }
  if {![llength $candidates]} { error "eco: no scan flop of $root within $eco_spare_se_reach um" }
  set ample {}
  foreach candidate $candidates {
    if {[lindex $candidate 2] >= $eco_spare_se_floor} { lappend ample $candidate }
  }
  if {[llength $ample]} {
    lassign [lindex [lsort -real -index 1 $ample] 0] best - slack
  } else {
    lassign [lindex [lsort -real -decreasing -index 2 $candidates] 0] best - slack
  }
  puts "eco: scan enable from [$best getName], [format %.1f $slack] ps of setup slack at its nearest SE pin"
  return $best
}

# A new flop takes the leaf clock net and chain place of the nearest scan flop on the leaf nets
proc eco_spare_join_chain {inst} {
  lassign [eco_spare_centre $inst] x y
  set best ""
  foreach leaf [eco_spare_leaves] {
    lassign [eco_spare_chain_neighbour $leaf $x $y] neighbour distance
    set distance [expr {[eco_spare_distance $leaf $x $y] + 2 * $distance}]
    if {$best eq "" || $distance < [lindex $best 2]} { set best [list $leaf $neighbour $distance] }
  }
  lassign $best leaf neighbour
  eco_spare_move [$inst findITerm CLK] $leaf
  eco_spare_move [$inst findITerm SE] [eco_spare_scan_enable $x $y [eco_clock_root [$neighbour findITerm CLK]]]
  set si_net [[$neighbour findITerm SI] getNet]
  eco_spare_move [$inst findITerm SI] $si_net
  eco_spare_move [$neighbour findITerm SI] [[$inst findITerm QN] getNet]
  puts "eco: [$inst getName] on clock net [$leaf getName], in the chain in front of [$neighbour getName]"
}

# A synchronizer's flop takes its own clock net or the nearest leaf clock net, and keeps its scan pins on its
# group's tie
proc eco_spare_join_leaf {name inst} {
  global eco_spare_sync_clock
  lassign [eco_spare_centre $inst] x y
  set best ""
  if {[info exists eco_spare_sync_clock($name)]} {
    set best [list [eco_spare_reference $eco_spare_sync_clock($name)] 0]
  } else {
    foreach leaf [eco_spare_leaves] {
      set distance [eco_spare_distance $leaf $x $y]
      if {$best eq "" || $distance < [lindex $best 1]} { set best [list $leaf $distance] }
    }
  }
  foreach pin {SE SI} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || ![string match *_tie* [[[eco_driver $net] getInst] getName]]} {
      error "eco: [$inst getName]/$pin is not on its group's tie"
    }
  }
  eco_spare_move [$inst findITerm CLK] [lindex $best 0]
  puts "eco: [$inst getName] on clock net [[lindex $best 0] getName], out of the chains"
}
