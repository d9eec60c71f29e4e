# Hand-off views read back, one part a session (CHECK_VIEWS_PART)
source scripts/check_lib.tcl
set part [check_env check_views CHECK_VIEWS_PART]
set check_name views_$part
foreach variable {CHECK_MODE CHECK_CORNER} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    append check_name _$::env($variable)
  }
}
set threads [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]
if {[info commands set_thread_count] ne ""} {
  set_thread_count $threads
} else {
  sta::set_thread_count $threads
}

# The flow's settings give the design's name, LEFs and libraries
set setup [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/sedge_rad/setup.tcl"}]
interp create flow_settings
if {[catch {flow_settings eval [list source $setup]} message]} {
  check_abort $check_name "flow settings $setup: $message"
}
set design [flow_setting design]

proc input_file {variable} {
  global check_name
  set path [check_env $check_name $variable]
  if {![file readable $path] || [file size $path] == 0} {
    check_abort $check_name "cannot read $path"
  }
  return $path
}

proc picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}

# Port bits of the netlist's top module: a list of name and direction
proc netlist_ports {path} {
  set file [open $path]
  set head [read $file 200000]
  close $file
  set ports {}
  foreach {whole direction range msb lsb name} [regexp -all -inline -line \
      {^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} $head] {
    if {$range eq ""} {
      lappend ports $name $direction
      continue
    }
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
      lappend ports "$name\[$bit\]" $direction
    }
  }
  if {![llength $ports]} {
    error "no port declarations at the head of $path"
  }
  return $ports
}

# A top module that holds one instance of the block, each port wired to a port of its own
proc write_scratch {path ports} {
  global design
  set buses {}
  set directions {}
  foreach {bit direction} $ports {
    if {[regexp {^(.*)\[(\d+)\]$} $bit -> name index]} {
      dict lappend buses $name $index
      dict set directions $name $direction
    } else {
      dict set buses $bit {}
      dict set directions $bit $direction
    }
  }
  set file [open $path w]
  puts $file "module views_scratch ([join [dict keys $buses] {, }]);"
  dict for {name indices} $buses {
    set range ""
    if {[llength $indices]} {
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    puts $file "  [dict get $directions $name] $range$name;"
  }
  set connections [lmap name [dict keys $buses] { string cat . $name ( $name ) }]
  puts $file "  $design u_block ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
}

proc interface_of {port} {
  global port_interfaces
  foreach {interface patterns} $port_interfaces {
    if {[match_any $port $patterns]} {
      return $interface
    }
  }
  return other
}

# Port arcs of the loaded design: {port kind clock picoseconds bounded}
# kind is setup, hold, recovery or removal at an input, late or early clock-to-output at an output; bounded
# is 1 where a set_max_delay or set_min_delay sets the path's limit in place of the clock.
# Inputs: each port and capture clock is a path group, so one search gives the worst paths of each. The arc
# is the data delay from the port plus the check's margin less the capture clock's latency, the same for
# a register in the flat design and for a check of the Liberty view on the scratch design. The largest
# arc is taken from the group's 20 worst paths, since a path under a set_max_delay orders by another limit.
proc port_arcs {ports} {
  global clock_ports
  set group 0
  set inputs {}
  foreach {name direction} $ports {
    if {$direction eq "input" && $name ni $clock_ports} {
      dict set inputs $name 1
      foreach clock [all_clocks] {
        group_path -name "port_arc_[incr group]" -from [get_ports $name] -to $clock
      }
    }
  }
  set largest {}
  foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1] {
      if {[$end is_unconstrained] || [$end is_output_delay]} {
        continue
      }
      set start [[$end path] start_path]
      set port [get_full_name [$start pin]]
      if {![dict exists $inputs $port]} {
        continue
      }
      set data [expr {[$end data_arrival_time] - [$start arrival]}]
      set latency [$end target_clk_delay]
      set margin [$end margin]
      set value [picoseconds [expr {$side eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]]
      # The view writes a recovery or removal check as setup or hold
      set kind [string map {recovery setup removal hold} [$end check_role]]
      set key [list $port $kind [get_name [$end target_clk]]]
      if {![dict exists $largest $key] || $value > [lindex [dict get $largest $key] 0]} {
        dict set largest $key [list $value [$end is_path_delay]]
      }
    }
  }
  set arcs {}
  dict for {key value} $largest {
    lappend arcs [concat $key $value]
  }
  foreach {name direction} $ports {
    if {$direction ne "output"} {
      continue
    }
    foreach side {max min} kind {late early} {
      foreach end [find_timing_paths -to [get_ports $name] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_unconstrained]} {
          continue
        }
        set clock [get_property $end startpoint_clock]
        if {$clock eq ""} {
          continue
        }
        lappend arcs [list $name $kind [get_name $clock] [picoseconds [$end data_arrival_time]] [$end is_path_delay]]
      }
    }
  }
  return $arcs
}

proc read_libraries {corner} {
  set libs [flow_setting [expr {$corner eq "fast" ? "fast_libs" : "slow_libs"}]]
  foreach lib [concat $libs [flow_setting macro_libs]] {
    read_liberty $lib
  }
}

# Netlist and parasitics; a driver without parasitics counts only where its net has loads
proc read_routed {netlist spef} {
  global design
  read_verilog $netlist
  link_design $design
  read_spef $spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set loaded {}
  foreach line [split $report "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [string match Found* $pin]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend loaded $pin
    }
  }
  return $loaded
}

proc check_annotation {unannotated} {
  if {[llength $unannotated]} {
    check_fail annotated "[llength $unannotated] drivers with loads have no parasitics, first [lindex $unannotated 0]"
  } else {
    check_pass annotated "every driver with loads has parasitics from the SPEF"
  }
}

# Clock gate ahead of a clock pin, back through buffers and inverters; empty if none. Known nets are kept.
proc clock_gate_of {pin} {
  global clock_gate_masters gate_of_net
  set seen {}
  set gate ""
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      break
    }
    set net_name [get_full_name $net]
    if {[info exists gate_of_net($net_name)]} {
      set gate $gate_of_net($net_name)
      break
    }
    lappend seen $net_name
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set inst [get_cells -of_objects $driver]
    set cell [get_lib_cells -of_objects $inst]
    if {[match_any [get_name $cell] $clock_gate_masters]} {
      set gate [get_full_name $inst]
      break
    }
    if {![$cell is_buffer] && ![$cell is_inverter]} {
      break
    }
    set pin [get_pins -of_objects $inst -filter "direction == input"]
  }
  foreach net_name $seen {
    set gate_of_net($net_name) $gate
  }
  return $gate
}

proc held_open {gate} {
  return [expr {$gate ne "" && [sta::pin_sim_logic_value [get_pins $gate/SE]] eq "1"}]
}

# Constraints, with the lines of the timing tool's findings
proc read_constraints {path} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $path} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "reading $path: $message"
  }
  return [lsearch -all -inline -regexp [split $text "\n"] {(?i)warning|error|not found|matches no}]
}

if {[catch {

switch $part {

files {
  # Every view there and not empty
  set views [check_env $check_name CHECK_VIEWS]
  set expected [list $design.gds $design.lef $design.v $design.spef ${design}_scan_chains.txt]
  foreach corner {slow fast} {
    lappend expected ${design}_$corner.lib model/${design}_$corner.sdc
    foreach mode {func shift} {
      lappend expected ${design}_${mode}_$corner.sdc
    }
  }
  set missing {}
  foreach name $expected {
    if {![file readable $views/$name] || [file size $views/$name] == 0} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    check_fail files "[llength $missing] of [llength $expected] views missing or empty in $views, first [lindex $missing 0]"
  } else {
    check_pass files "[llength $expected] views in $views"
  }
}

abstract {
  # The LEF abstract on a scratch design: pins by edge and layer, obstructions, supply pins
  set lef [input_file CHECK_LEF]
  set ports [netlist_ports [input_file CHECK_NETLIST]]
  set work [check_env $check_name CHECK_WORK]
  file mkdir $work

  # Scratch design
  read_lef [flow_setting tech_lef]
  if {[catch {read_lef $lef} message]} {
    check_abort $check_name "the router does not read $lef ($message)"
  }
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    check_abort $check_name "$lef has no macro $design"
  }
  write_scratch $work/scratch.v $ports
  read_verilog $work/scratch.v
  link_design views_scratch
  set block [ord::get_db_block]
  set inst [$block findInst u_block]
  $inst setOrigin 0 0
  $inst setPlacementStatus PLACED
  set outline [$inst getBBox]
  set width [$outline xMax]
  set height [$outline yMax]
  set tolerance [expr {round($pin_edge_tolerance_um * [$block getDbUnitsPerMicron])}]
  check_pass outline [format "%s, %.2f x %.2f um, class %s" [$master getName] [microns $block $width] \
    [microns $block $height] [$master getType]]

  # Pins against the netlist's ports
  set expected [dict create {*}$ports]
  set signal_pins {}
  set supplies {}
  set pin_faults {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies $mterm
    } elseif {![dict exists $expected $name]} {
      lappend pin_faults "pin $name is no port of the netlist"
    } else {
      lappend signal_pins $mterm
      set direction [string tolower [$mterm getIoType]]
      if {$direction ne [dict get $expected $name]} {
        lappend pin_faults "pin $name is $direction, the netlist's port [dict get $expected $name]"
      }
      dict unset expected $name
    }
  }
  foreach name [dict keys $expected] {
    lappend pin_faults "port $name has no pin"
  }
  if {[llength $pin_faults]} {
    check_fail pins "[llength $pin_faults] faults, first [lindex $pin_faults 0]"
  } else {
    check_pass pins "[llength $signal_pins] signal pins, one for each port bit of the netlist"
  }

  # Edge and layer of every pin shape
  set side_faults {}
  set layer_faults {}
  set counts {}
  foreach mterm $signal_pins {
    set name [$mterm getName]
    set expected_side ""
    foreach {side patterns} $pin_sides {
      if {[match_any $name $patterns]} {
        set expected_side $side
        break
      }
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    if {![llength $boxes]} {
      lappend side_faults "pin $name has no shape"
      continue
    }
    foreach box $boxes {
      set layer [[$box getTechLayer] getName]
      set touches {}
      if {abs([$box xMin]) <= $tolerance} { lappend touches west }
      if {abs([$box xMax] - $width) <= $tolerance} { lappend touches east }
      if {abs([$box yMax] - $height) <= $tolerance} { lappend touches north }
      if {abs([$box yMin]) <= $tolerance} { lappend touches south }
      set side [expr {[llength $touches] ? [join $touches /] : "inside"}]
      dict incr counts "$side $layer"
      if {$expected_side eq ""} {
        lappend side_faults "pin $name has no edge in the floorplan targets"
      } elseif {$side ne $expected_side} {
        lappend side_faults "pin $name is on the $side edge, not $expected_side"
      }
      if {[dict exists $pin_layers $side] && $layer ne [dict get $pin_layers $side]} {
        lappend layer_faults "pin $name is on $layer at the $side edge, not [dict get $pin_layers $side]"
      }
    }
  }
  set table [lmap key [lsort [dict keys $counts]] { string cat $key " " [dict get $counts $key] }]
  if {[llength $side_faults]} {
    check_fail pin_sides "[llength $side_faults] misplaced, first [lindex $side_faults 0]"
  } else {
    check_pass pin_sides "shapes by edge and layer: [join $table {, }]"
  }
  if {[llength $layer_faults]} {
    check_fail pin_layers "[llength $layer_faults] on the wrong layer, first [lindex $layer_faults 0]"
  } else {
    check_pass pin_layers "west and east on [dict get $pin_layers west], north and south on [dict get $pin_layers north]"
  }

  # Obstructions: signal layers blocked over the whole outline, the supply layers not
  set covered {}
  set shares {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
      lappend covered $layer
    }
    set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $width / $height}]
    dict set shares $layer [expr {([dict exists $shares $layer] ? [dict get $shares $layer] : 0.0) + $area}]
  }
  set top_level [layer_level $signal_top_layer]
  set open_layers {}
  set blocked_above {}
  set above {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set name [$layer getName]
    if {[$layer getRoutingLevel] <= $top_level} {
      if {$name ni $covered} {
        lappend open_layers $name
      }
      continue
    }
    if {$name in $covered} {
      lappend blocked_above $name
    }
    set share [expr {[dict exists $shares $name] ? [dict get $shares $name] : 0.0}]
    lappend above [format "%s %.0f%%" $name [expr {100 * $share}]]
  }
  if {[llength $open_layers]} {
    check_fail obstructions "[join $open_layers {, }] not blocked over the whole block"
  } elseif {[llength $blocked_above]} {
    check_fail obstructions "[join $blocked_above {, }] blocked over the whole block, the supply straps included"
  } else {
    check_pass obstructions "M1 to $signal_top_layer blocked over the whole block; above, blocked shares [join $above {, }]"
  }

  # Supply pins
  set supply_faults {}
  set found {}
  foreach mterm $supplies {
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr shapes
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          lappend supply_faults "[$mterm getName] has a shape on [[$box getTechLayer] getName]"
        }
      }
    }
    lappend found "[$mterm getName] ([string tolower [$mterm getSigType]]) $shapes shapes"
  }
  foreach net $supply_nets {
    if {[$master findMTerm $net] eq "NULL"} {
      lappend supply_faults "no supply pin $net"
    }
  }
  if {[llength $supply_faults]} {
    check_fail supply_pins [lindex $supply_faults 0]
  } else {
    check_pass supply_pins "[join $found {, }], all on $supply_pin_layer"
  }
}

chains {
  # The scan chain description against the netlist
  set netlist [input_file CHECK_NETLIST]
  set description [input_file CHECK_CHAINS]
  read_lef [flow_setting tech_lef]
  foreach lef [concat [flow_setting cell_lefs] [flow_setting macro_lefs]] {
    read_lef $lef
  }
  read_libraries slow
  read_verilog $netlist
  link_design $design
  set block [ord::get_db_block]

  # Instances by their names as the netlist writes them
  array set instance {}
  foreach inst [$block getInsts] {
    set instance([string map {\\ ""} [$inst getName]]) $inst
  }

  # What drives a net, back through buffers, inverters and clock gates:
  # {port NAME inversions}, {flop INST inversions}, or another kind with a text
  proc source_of {net} {
    global scan_flop_masters clock_gate_masters function
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
      if {$net eq "NULL"} {
        return [list open "" $inversions]
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName] $inversions]
        }
      }
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL"} {
        return [list open [$net getName] $inversions]
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![info exists function($master)]} {
        set cell [lindex [get_lib_cells -quiet $master] 0]
        set function($master) [expr {$cell eq "" ? "" : [$cell is_buffer] ? "buffer" : [$cell is_inverter] ? "inverter" : ""}]
      }
      if {$function($master) ne ""} {
        incr inversions [expr {$function($master) eq "inverter"}]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
          }
        }
      } elseif {[match_any $master $clock_gate_masters]} {
        set net [[$inst findITerm CLK] getNet]
      } elseif {[match_any $master $scan_flop_masters]} {
        return [list flop $inst $inversions]
      } else {
        return [list other "[$inst getName] ($master)" $inversions]
      }
    }
    return [list deep [$net getName] $inversions]
  }

  proc plain_name {kind object} {
    return [expr {$kind eq "flop" ? [string map {\\ ""} [$object getName]] : $object}]
  }

  # Description
  set file [open $description]
  set lines [split [read $file] "\n"]
  close $file
  set header {}
  set chains {}
  foreach line $lines {
    set words [regexp -inline -all {\S+} $line]
    if {![llength $words] || [string match #* [lindex $words 0]]} {
      continue
    }
    switch -regexp -- [lindex $words 0] {
      {^(scan_enable|test_mode|chains)$} {
        dict set header [lindex $words 0] [lrange $words 1 end]
      }
      {^chain$} {
        set keywords [lmap position {2 5 7 9 11} { lindex $words $position }]
        if {[llength $words] != 13 || $keywords ne {clock length scan_in scan_out inverting}} {
          error "unparsed line: $line"
        }
        lappend chains [dict create index [lindex $words 1] clock [lindex $words 3] edge [lindex $words 4] \
          length [lindex $words 6] scan_in [lindex $words 8] scan_out [lindex $words 10] \
          inverting [lindex $words 12] flops {}]
      }
      {^[0-9]+$} {
        if {![llength $chains] || [llength $words] != 4} {
          error "unparsed line: $line"
        }
        set last [lindex $chains end]
        dict lappend last flops $words
        lset chains end $last
      }
      default {
        error "unparsed line: $line"
      }
    }
  }
  foreach key {scan_enable test_mode chains} {
    if {![dict exists $header $key]} {
      error "the description has no $key line"
    }
  }
  set declared [lindex [dict get $header chains] 0]
  if {[llength $chains] != $scan_chain_count || $declared != $scan_chain_count} {
    check_fail header "[llength $chains] chains described, $declared declared, target $scan_chain_count"
  } else {
    check_pass header "$scan_chain_count chains; scan enable [dict get $header scan_enable],\
      test mode [dict get $header test_mode]"
  }
  set enable_port [lindex [dict get $header scan_enable] 0]

  # Every link of every chain traced back on the netlist
  set on_chain {}
  set flop_total 0
  set longest 0
  set enable_faults {}
  set chain_faults 0
  set per_clock {}
  foreach chain $chains {
    set index [dict get $chain index]
    set flops [dict get $chain flops]
    set clock [dict get $chain clock]
    set fault ""
    if {[dict get $chain scan_in] ne "$scan_in_port\[$index\]" || [dict get $chain scan_out] ne "$scan_out_port\[$index\]"} {
      set fault "ports [dict get $chain scan_in] and [dict get $chain scan_out]"
    } elseif {[dict get $chain length] != [llength $flops]} {
      set fault "length [dict get $chain length] with [llength $flops] flops listed"
    } elseif {$clock ni $clock_ports} {
      set fault "clock $clock is no clock port"
    }
    set previous ""
    set previous_inverted 0
    set position 0
    foreach flop $flops {
      if {$fault ne ""} {
        break
      }
      lassign $flop listed name cell inverted
      incr position
      if {$listed != $position} {
        set fault "position $listed where $position was due"
        break
      }
      if {![info exists instance($name)]} {
        set fault "no instance $name in the netlist"
        break
      }
      set inst $instance($name)
      if {[[$inst getMaster] getName] ne $cell} {
        set fault "$name is a [[$inst getMaster] getName], listed as $cell"
        break
      }
      if {[dict exists $on_chain $name]} {
        set fault "$name is also on chain [dict get $on_chain $name]"
        break
      }
      dict set on_chain $name $index
      # The flop holds what reaches SI; it passes on the complement at QN
      lassign [source_of [[$inst findITerm SI] getNet]] kind object inversions
      if {$previous eq ""} {
        set expected_source "port $scan_in_port\[$index\]"
        set expected_inverted [expr {$inversions % 2}]
      } else {
        set expected_source "flop $previous"
        set expected_inverted [expr {($previous_inverted + 1 + $inversions) % 2}]
      }
      set source "$kind [plain_name $kind $object]"
      if {$source ne $expected_source} {
        set fault "SI of $name (position $position) comes from $source, not $expected_source"
        break
      }
      if {$inverted != $expected_inverted} {
        set fault "$name (position $position) is listed with inverted $inverted, traced $expected_inverted"
        break
      }
      lassign [source_of [[$inst findITerm CLK] getNet]] kind object inversions
      set edge [expr {$inversions % 2 ? "fall" : "rise"}]
      if {"$kind $object $edge" ne "port $clock [dict get $chain edge]"} {
        set fault "$name is clocked from $kind [plain_name $kind $object] ($edge), listed as $clock [dict get $chain edge]"
        break
      }
      lassign [source_of [[$inst findITerm SE] getNet]] kind object inversions
      if {$kind ne "port" || $object ne $enable_port || $inversions % 2} {
        lappend enable_faults "SE of $name from $kind [plain_name $kind $object]"
      }
      set previous $name
      set previous_inverted $inverted
    }
    if {$fault eq ""} {
      set out [$block findBTerm "$scan_out_port\[$index\]"]
      lassign [source_of [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]] kind object inversions
      if {"$kind [plain_name $kind $object]" ne "flop $previous"} {
        set fault "$scan_out_port\[$index\] comes from $kind [plain_name $kind $object], not $previous"
      } elseif {($previous_inverted + 1 + $inversions) % 2 != [dict get $chain inverting]} {
        set fault "listed with inverting [dict get $chain inverting], traced the other way"
      } elseif {[llength $flops] > $scan_chain_max_flops} {
        set fault "[llength $flops] flops, limit $scan_chain_max_flops"
      }
    }
    if {$fault ne ""} {
      check_fail chain_$index $fault
      incr chain_faults
      # The flops listed past the fault still count as described
      foreach flop $flops {
        if {![dict exists $on_chain [lindex $flop 1]]} {
          dict set on_chain [lindex $flop 1] $index
        }
      }
    }
    incr flop_total [llength $flops]
    set longest [expr {max($longest, [llength $flops])}]
    dict lappend per_clock "$clock [dict get $chain edge]" [llength $flops]
  }
  if {!$chain_faults} {
    set summary [lmap {clock lengths} $per_clock {
      format "%s, %d chains of %d to %d flops" $clock [llength $lengths] [tcl::mathfunc::min {*}$lengths] \
        [tcl::mathfunc::max {*}$lengths]
    }]
    check_pass links "every link of $flop_total flops traced on the netlist with its inversions; [join $summary {; }]"
  }

  # Every scan flop of the netlist on exactly one chain, but those that the targets exempt by name (the spare
  # flops of an ECO level)
  set missing {}
  set scan_flops 0
  set exempt 0
  foreach name [array names instance] {
    if {[match_any [[$instance($name) getMaster] getName] $scan_flop_masters]} {
      if {[match_any $name $scan_exempt_registers]} {
        incr exempt
        continue
      }
      incr scan_flops
      if {![dict exists $on_chain $name]} {
        lappend missing $name
      }
    }
  }
  if {[llength $missing]} {
    check_fail coverage "[llength $missing] of $scan_flops scan flops are on no chain, first [lindex $missing 0]"
  } else {
    set text "all $scan_flops scan flops of the netlist described, the longest chain $longest flops"
    check_pass coverage "$text, $exempt exempt by name"
  }
  if {[llength $enable_faults]} {
    check_fail scan_enable "[llength $enable_faults] flops, first [lindex $enable_faults 0]"
  } else {
    check_pass scan_enable "every described flop's SE comes from $enable_port"
  }
}

constraints {
  # One mode's constraints on the netlist and SPEF at one corner
  set corner [check_env $check_name CHECK_CORNER]
  set mode [check_env $check_name CHECK_MODE]
  set sdc [input_file CHECK_SDC]
  read_libraries $corner
  check_annotation [read_routed [input_file CHECK_NETLIST] [input_file CHECK_SPEF]]
  set findings [read_constraints $sdc]
  if {[llength $findings]} {
    check_fail read "[llength $findings] findings, first [lindex $findings 0]"
  } else {
    check_pass read "[file tail $sdc] read without a finding"
  }

  # The mode's clocks and held ports
  set mode_faults {}
  set periods {}
  set clocked {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clocked [get_full_name $source]
    }
    if {![get_property $clock is_propagated]} {
      lappend mode_faults "[get_name $clock] is not propagated"
    }
    lappend periods "[get_name $clock] [format %.0f [get_property $clock period]] ps"
  }
  foreach port $clock_ports {
    if {$port ni $clocked} {
      lappend mode_faults "no clock on $port"
    }
  }
  set held [expr {$mode eq "shift" ? {scan_en 1 scan_mode 1 rst_core_n 1 rst_fabric_n 1} : {scan_en 0 scan_mode 0}}]
  foreach {port value} $held {
    set logic [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $port]]]
    if {$logic ne $value} {
      lappend mode_faults "$port is $logic, not held at $value"
    }
  }
  if {[llength $mode_faults]} {
    check_fail mode [lindex $mode_faults 0]
  } else {
    check_pass mode "[join $periods {, }], propagated; [join [lmap {port value} $held { string cat $port = $value }] {, }]"
  }

  # Endpoints that the timer leaves unconstrained
  # Where a mode holds a clock gate's SE at 1, this timer passes no rising edge through the gate, so the
  # registers behind it go untimed here. Those are counted apart; any other unconstrained endpoint fails.
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set report [sta::redirect_string_end]
  set behind_gates 0
  set ports 0
  set open_ends {}
  set unknown {}
  foreach line [split $report "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
      continue
    }
    if {[get_ports -quiet $name] ne ""} {
      incr ports
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend unknown $name
      continue
    }
    set inst [get_cells -of_objects $pin]
    if {[match_any [get_name [get_lib_cells -of_objects $inst]] $clock_gate_masters]} {
      set gate [get_full_name $inst]
    } else {
      set gate ""
      foreach other [get_pins -of_objects $inst] {
        if {[get_property $other is_clock]} {
          set gate [clock_gate_of $other]
        }
      }
    }
    if {[held_open $gate]} {
      incr behind_gates
    } else {
      lappend open_ends $pin
    }
  }

  # An endpoint whose every start is a clock pin behind such a gate, or a port without a delay, is untimed too
  set fed_from_gates 0
  set others $unknown
  foreach pin $open_ends {
    set timed_start ""
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {[get_ports -quiet [get_full_name $start]] ne ""} {
        continue
      }
      if {![get_property $start is_clock] || ![held_open [clock_gate_of $start]]} {
        set timed_start [get_full_name $start]
        break
      }
    }
    if {$timed_start eq ""} {
      incr fed_from_gates
    } else {
      lappend others "[get_full_name $pin] (from $timed_start)"
    }
  }
  set open_ends $others
  set untimed "$ports ports without a delay in this mode, $behind_gates pins of clock gates held open by SE and of\
    the registers and memories behind them, which this timer leaves untimed, and $fed_from_gates pins fed only from those"
  if {[llength $open_ends]} {
    check_fail constrained "[llength $open_ends] other endpoints unconstrained, first [lindex $open_ends 0]; $untimed"
  } elseif {$ports + $behind_gates + $fed_from_gates == 0} {
    check_pass constrained "no unconstrained endpoint"
  } else {
    check_pass constrained "unconstrained: $untimed"
  }

  # Worst slack of each kind
  foreach side {max min} kind {setup hold} {
    set worst ""
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      if {[$end is_unconstrained]} {
        continue
      }
      set slack [picoseconds [$end slack]]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [$end pin]]]
      }
    }
    if {$worst eq ""} {
      check_fail $kind "no constrained path"
    } elseif {[lindex $worst 0] < 0} {
      check_fail $kind [format "%+.1f ps at %s" {*}$worst]
    } else {
      check_pass $kind [format "%+.1f ps at %s" {*}$worst]
    }
  }
}

flat {
  # Port arcs of flat timing with the constraints that the Liberty view was made from
  set corner [check_env $check_name CHECK_CORNER]
  set arcs_file [check_env $check_name CHECK_ARCS]
  set ports [netlist_ports [input_file CHECK_NETLIST]]
  read_libraries $corner
  check_annotation [read_routed [input_file CHECK_NETLIST] [input_file CHECK_SPEF]]
  set findings [read_constraints [input_file CHECK_SDC]]
  if {[llength $findings]} {
    check_fail read "[llength $findings] findings, first [lindex $findings 0]"
  }

  # Arcs with the constraints' derates, then without
  set derated {}
  foreach arc [port_arcs $ports] {
    dict set derated [lrange $arc 0 2] [lindex $arc 3]
  }
  unset_timing_derate
  set plain [port_arcs $ports]
  set file [open $arcs_file w]
  puts $file "# port kind clock flat_ps flat_derated_ps bounded"
  foreach arc $plain {
    set key [lrange $arc 0 2]
    set with_derates [expr {[dict exists $derated $key] ? [format %.2f [dict get $derated $key]] : "-"}]
    puts $file [format "%s %s %s %.2f %s %d" {*}$key [lindex $arc 3] $with_derates [lindex $arc 4]]
  }
  close $file
  check_pass arcs "[llength $plain] port arcs of flat timing in $arcs_file"
}

model {
  # Port arcs of the Liberty view on a scratch design, against the flat ones
  set corner [check_env $check_name CHECK_CORNER]
  set expected_library [check_env $check_name CHECK_LIBRARY]
  set liberty [input_file CHECK_LIBERTY]
  set flat_file [input_file CHECK_ARCS]
  set ports [netlist_ports [input_file CHECK_NETLIST]]
  set work [check_env $check_name CHECK_WORK]
  file mkdir $work

  # The view, and its ports against the netlist's
  if {[catch {read_liberty $liberty} message]} {
    check_abort $check_name "the timing tool does not read $liberty ($message)"
  }
  set cell [lindex [get_lib_cells -quiet */$design] 0]
  if {$cell eq ""} {
    check_abort $check_name "$liberty has no cell $design"
  }
  set library [[$cell liberty_library] name]
  if {$library ne $expected_library} {
    check_fail library "[file tail $liberty] names its library $library, not $expected_library"
  } else {
    check_pass library "[file tail $liberty] names its library $library, cell $design"
  }
  set port_faults {}
  foreach {name direction} $ports {
    set pin [get_lib_pins -quiet $library/$design/$name]
    if {$pin eq ""} {
      lappend port_faults "no pin $name"
    } elseif {[get_property $pin direction] ne $direction} {
      lappend port_faults "$name is [get_property $pin direction], the netlist's port $direction"
    }
  }
  if {[llength $port_faults]} {
    check_fail ports "[llength $port_faults] faults, first [lindex $port_faults 0]"
  } else {
    check_pass ports "$library: [expr {[llength $ports] / 2}] port bits, as the netlist's"
  }

  # Scratch design with the constraints that the view was made from, less what names the inside
  write_scratch $work/scratch_$corner.v $ports
  read_verilog $work/scratch_$corner.v
  link_design views_scratch
  set file [open [input_file CHECK_SDC]]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  set kept {}
  foreach line [split $text "\n"] {
    regsub {\s*-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $line "" line
    if {![regexp {get_pins|get_cells|get_lib_cells|^current_design} $line]} {
      lappend kept $line
    }
  }
  set file [open $work/scratch_$corner.sdc w]
  puts $file [join $kept "\n"]
  close $file
  set findings [read_constraints $work/scratch_$corner.sdc]
  if {[llength $findings]} {
    check_fail read "[llength $findings] findings in the scratch constraints, first [lindex $findings 0]"
  }
  # The view's arcs with the constraints' derates, which the chip puts on the view's delays as on any cell,
  # then without
  set model_arcs {}
  foreach arc [port_arcs $ports] {
    dict set model_arcs [lrange $arc 0 2] [lindex $arc 3]
  }
  unset_timing_derate
  foreach arc [port_arcs $ports] {
    set key [lrange $arc 0 2]
    if {[dict exists $model_arcs $key]} {
      dict lappend model_arcs $key [lindex $arc 3]
    }
  }

  set file [open $work/view_arcs_$corner.txt w]
  puts $file "# port kind clock view_derated_ps view_ps"
  dict for {key values} $model_arcs {
    puts $file [format "%s %s %s %.2f %.2f" {*}$key {*}$values]
  }
  close $file

  # Against the flat arcs
  set file [open $flat_file]
  set flat {}
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    if {[llength $line] != 6} {
      error "unparsed line in $flat_file: $line"
    }
    dict set flat [lrange $line 0 2] [lrange $line 3 5]
  }
  close $file
  if {![dict size $flat]} {
    error "no arcs in $flat_file"
  }
  set missing {}
  set extra {}
  set worst {}
  set over {}
  set bounded {}
  dict for {key values} $flat {
    lassign $key port kind clock
    lassign $values plain derated exception
    if {![dict exists $model_arcs $key] || $derated eq "-"} {
      lappend missing $key
      continue
    }
    lassign [dict get $model_arcs $key] value value_plain
    set difference [expr {$value - $derated}]
    set difference_plain [expr {$value_plain eq "" ? 0.0 : $value_plain - $plain}]
    # Largest difference of each interface and kind, with the largest without derates beside it
    set slot "[interface_of $port] $kind"
    if {![dict exists $worst $slot] || abs($difference) > abs([lindex [dict get $worst $slot] 0])} {
      dict set worst $slot [list $difference $port $clock $value $derated]
    }
    if {![dict exists $worst "$slot plain"] || abs($difference_plain) > abs([lindex [dict get $worst "$slot plain"] 0])} {
      dict set worst "$slot plain" [list $difference_plain $port]
    }
    set text [format "%s %s to %s: view %.1f ps, flat %.1f ps" $port $kind $clock $value $derated]
    set optimism [expr {$kind eq "early" ? $difference : -$difference}]
    if {$exception} {
      lappend bounded $text
    } elseif {$optimism > $port_arc_optimism_ps || -$optimism > $port_arc_pessimism_ps} {
      lappend over $text
    }
  }
  dict for {key value} $model_arcs {
    if {![dict exists $flat $key]} {
      lappend extra $key
    }
  }

  puts [format "%-8s %-9s %-18s %-10s %8s %8s %9s   %s" interface kind port clock view flat view-flat \
    "without derates (port)"]
  foreach slot [lsort [dict keys $worst]] {
    if {[string match "* plain" $slot]} {
      continue
    }
    lassign $slot interface kind
    lassign [dict get $worst $slot] difference port clock value flat_value
    lassign [dict get $worst "$slot plain"] gap gap_port
    puts [format "%-8s %-9s %-18s %-10s %8.1f %8.1f %+9.1f   %+.1f (%s)" $interface $kind $port $clock $value \
      $flat_value $difference $gap $gap_port]
  }
  foreach text $bounded {
    puts "bounded by an exception, not held to the tolerance: $text"
  }
  foreach key $missing {
    puts "not in the view: $key"
  }
  foreach key $extra {
    puts "in the view only: $key"
  }
  if {[llength $missing]} {
    check_fail arcs "[llength $missing] arcs of flat timing are not in the view, first [lindex $missing 0]"
  } else {
    set note [expr {[llength $extra] ? ", first [lindex $extra 0]" : ""}]
    check_pass arcs "[dict size $flat] arcs of flat timing, each in the view; [llength $extra] in the view only$note"
  }
  set limits "$port_arc_optimism_ps ps optimistic and $port_arc_pessimism_ps ps pessimistic"
  if {[llength $over]} {
    check_fail tolerance "[llength $over] arcs beyond $limits, first [lindex $over 0]"
  } else {
    check_pass tolerance "[expr {[dict size $flat] - [llength $bounded] - [llength $missing]}] arcs within $limits\
      of flat timing, [llength $bounded] bounded by exceptions"
  }
}

default {
  check_abort $check_name "unknown part $part"
}
}

} message]} {
  check_abort $check_name $message
}
check_finish $check_name
