# Stage: hand-off views of the routed block, one part a session (FLOW_VIEW_PART)
source flow/lib/common.tcl
set views $::env(FLOW_VIEWS)
set part $::env(FLOW_VIEW_PART)
set corner [expr {[info exists ::env(FLOW_VIEW_CORNER)] ? $::env(FLOW_VIEW_CORNER) : "slow"}]

# The Liberty library takes the sign-off level's name and the corner, so that the views of each level and
# corner are told apart
if {![info exists ::env(FLOW_VIEW_LIBRARY)] || $::env(FLOW_VIEW_LIBRARY) eq ""} {
  error "views: FLOW_VIEW_LIBRARY is not set; it names the Liberty library of the views after the sign-off level (such as sedge_rad_1g1)"
}
set library $::env(FLOW_VIEW_LIBRARY)_$corner

# Settings of the place-and-route tool for the views
if {[info exists ::env(FLOW_VIEW_HOOK)]} { source $::env(FLOW_VIEW_HOOK) }

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
# One corner a session: with both loaded, the fast model took the slow clock-to-output times.
set libs [expr {$corner eq "fast" ? $fast_libs : $slow_libs}]
foreach lib [concat $libs $macro_libs] { read_liberty $lib }
flow_load 6_final
set block [ord::get_db_block]
set ::clock_tree_built 1

# Masters that count as buffers or inverters on a scan or clock path, and scan flops
set scan_masters [lmap {plain scan} $scan_flop_map { string cat $scan * }]
proc master_kind {master} {
  global scan_masters
  set name [$master getName]
  foreach pattern $scan_masters { if {[string match $pattern $name]} { return scan } }
  if {[string match ICG* $name]} { return gate }
  if {[regexp {^(BUF|HB|CKBUF)} $name]} { return buffer }
  if {[regexp {^(INV|CKINV)} $name]} { return inverter }
  return other
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

proc plain_name {name} { string map {\\ ""} $name }

# Clock port behind a clock pin, through clock gates, buffers and inverters, with the inversions on the way
proc clock_source {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inverted] }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    switch [master_kind [$inst getMaster]] {
      gate { set input [$inst findITerm CLK] }
      buffer { set input [signal_input $inst] }
      inverter { set input [signal_input $inst]; set inverted [expr {!$inverted}] }
      default { error "views: [$inst getName] ([[$inst getMaster] getName]) drives a clock pin" }
    }
    set net [$input getNet]
  }
  error "views: no clock port behind [[$iterm getInst] getName]"
}

# Scan inputs and scan-out ports that a net reaches through buffers and inverters: {kind object inverted}
proc chain_sinks {net inverted} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set kind [master_kind [$inst getMaster]]
    if {$kind eq "scan" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst $inverted]
    } elseif {$kind in {buffer inverter}} {
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      lappend found {*}[chain_sinks [$output getNet] [expr {$inverted ^ ($kind eq "inverter")}]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
      lappend found [list port $bterm $inverted]
    }
  }
  return $found
}

# Layout part: LEF abstract, SPEF, netlist and scan chain description
if {$part eq "layout"} {
  # LEF abstract
  # Every layer in use is blocked over the whole die, then M8 and M9 are given back between the supply
  # straps: the chip may route across the block there, and an obstruction over the M9 supply pins would
  # hide them from the chip's grid. M8 keeps its straps as obstructions; the M9 straps are the pins.
  set abstract $views/$design.lef
  write_abstract_lef -bloat_occupied_layers $abstract.full
  set m8_straps {}
  set units [$block getDbUnitsPerMicron]
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
        lappend m8_straps [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          expr {double($value) / $units}
        }]
      }
    }
  }
  if {![llength $m8_straps]} { error "views: no M8 supply straps found" }
  set input [open $abstract.full]
  set lines [split [read $input] "\n"]
  close $input
  set output [open $abstract w]
  set in_obs 0
  set skipping 0
  set given_back 0
  foreach line $lines {
    set words [regexp -inline -all {\S+} $line]
    if {[lindex $words 0] eq "OBS"} { set in_obs 1 }
    if {$in_obs && [lindex $words 0] eq "LAYER"} {
      set skipping [expr {[lindex $words 1] in {M8 M9}}]
      if {$skipping} { incr given_back; continue }
    }
    if {$in_obs && [lindex $words 0] eq "END"} {
      puts $output "    LAYER M8 ;"
      foreach strap [lsort -real -index 1 [lsort -unique $m8_straps]] {
        puts $output [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$strap]
      }
      set in_obs 0
      set skipping 0
    }
    if {$skipping} continue
    puts $output $line
  }
  close $output
  file delete $abstract.full
  if {$given_back != 2} { error "views: the abstract blocked [expr {$given_back}] of M8 and M9, expected both" }

  # Parasitics
  # The kit has one set of extraction rules, so one SPEF serves both corners.
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views/$design.spef

  # Netlist without the cells that have no signal pins (fill, decap and taps)
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals [llength [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] { $mterm getSigType }] {POWER|GROUND}]]
      if {$signals == 0} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $views/$design.v

  # Scan chain description
  set chains {}
  set chain_count 0
  foreach {clock count} $scan_chains_per_clock { incr chain_count $count }
  set total 0
  for {set index 0} {$index < $chain_count} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} { error "views: scan_in\[$index\] is not connected" }
    set net [$scan_in getNet]
    set inverted 0
    set flops {}
    set clocks {}
    while {1} {
      set sinks [chain_sinks $net $inverted]
      if {[llength $sinks] != 1} {
        error "views: chain $index reaches [llength $sinks] scan inputs or outputs after [llength $flops] flops"
      }
      lassign [lindex $sinks 0] kind object inverted
      if {$kind eq "port"} break
      lassign [clock_source [$object findITerm CLK]] clock clock_inverted
      lappend clocks [list $clock [expr {$clock_inverted ? "fall" : "rise"}]]
      lappend flops [list [plain_name [$object getName]] [[$object getMaster] getName] $inverted]
      # The scan flops have only QN, so each one passes on the complement of what it holds
      set inverted [expr {!$inverted}]
      set net [[$object findITerm QN] getNet]
      if {$net eq "NULL"} { error "views: [$object getName] on chain $index drives nothing" }
    }
    if {[$object getName] ne "scan_out\[$index\]"} { error "views: chain $index ends at [$object getName]" }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1} { error "views: chain $index has flops on [join $clocks {, }]" }
    lappend chains [list $index {*}[lindex $clocks 0] $inverted $flops]
    incr total [llength $flops]
  }
  set file [open $views/${design}_scan_chains.txt w]
  puts $file "# Scan chains of $design, traced on the routed database (6_final)"
  puts $file "# Shift: scan_en and scan_mode at 1, rst_core_n and rst_fabric_n at 1, one active clock edge a bit."
  puts $file "# chain INDEX clock PORT EDGE length FLOPS scan_in PORT scan_out PORT inverting 0|1"
  puts $file "#   POSITION INSTANCE CELL INVERTED"
  puts $file "# Position 1 is nearest scan_in. INVERTED is 1 where the flop holds the complement of the bit that"
  puts $file "# entered scan_in, and the chain's inverting is 1 where scan_out gives the complement of that bit."
  puts $file "scan_enable scan_en 1"
  puts $file "test_mode scan_mode 1"
  puts $file "chains $chain_count flops $total"
  foreach chain $chains {
    lassign $chain index clock edge inverted flops
    puts $file ""
    puts $file "chain $index clock $clock $edge length [llength $flops] scan_in scan_in\[$index\] scan_out scan_out\[$index\] inverting $inverted"
    set position 0
    foreach flop $flops {
      puts $file "  [incr position] [join $flop { }]"
    }
  }
  close $file
  puts "views: LEF, SPEF, netlist and $chain_count scan chains of $total flops"
  exit
}

# Model part, the Liberty view of one corner, and SDC part, one mode's constraints at one corner
# Sign-off times each mode with SIGNOFF_MODE set, which holds scan_en low in func, and the SDC views are
# written the same way. The model is written from the flow's func constraints instead, where scan_en is
# free, so that the scan ports keep their arcs. Drivers at the ports belong to the chip's side, so the
# model's constraints are read with set_driving_cell switched off.
if {$part eq "sdc"} {
  set mode $::env(FLOW_VIEW_MODE)
  set ::env(SIGNOFF_MODE) $mode
  # (the functional constraints are the level's own, which an ECO level may have)
  if {$mode ne "func"} { set ::env(FLOW_SDC) constraints/${design}_$mode.sdc }
} elseif {$part eq "model"} {
  rename set_driving_cell port_driving_cell
  proc set_driving_cell {args} {}
} else {
  error "views: unknown part $part"
}
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
flow_read_constraints
# A level's additions for its timing model, where it has them
if {$part eq "model" && [info exists ::env(FLOW_VIEW_MODEL)] && $::env(FLOW_VIEW_MODEL) ne ""} {
  source $::env(FLOW_VIEW_MODEL)
}

if {$part eq "sdc"} {
  write_sdc $views/${design}_${mode}_$corner.sdc
  exit
}

# Liberty view, with the constraints it was made from for the read-back
# Sign-off's timer takes the inputs of a gate one by one, also where one net drives two of them. The
# place-and-route tool may take those as switching together, which made release 1.3's AHB hold checks of
# grade 1G1 up to 17.6 ps longer than flat timing, so the hook view_timing has it time the view as sign-off does.
flow_hook view_timing
set liberty $views/${design}_$corner.lib
write_timing_model -library_name $library $liberty
file mkdir $views/model
write_sdc $views/model/${design}_$corner.sdc

# Input checks raised to path timing
# The model leaves out paths through an arc between two outputs of one cell (CON to SN of the full and half
# adders), so an input whose worst path takes that arc gets too short a check: sym_ready setup of grade 1G1
# came out 9 ps short in release 1.3. Each setup and hold table whose zero-slew value (the ports' slew in
# these constraints) falls short of the worst path timed here is raised by the shortfall.
set clock_ports {}
foreach clock [all_clocks] {
  dict set clock_ports [get_name $clock] [get_full_name [lindex [get_property $clock sources] 0]]
}
set needed {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in [dict values $clock_ports]} continue
  foreach edge {rise fall} {
    foreach side {max min} kind {setup hold} {
      foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
        if {[$end is_unconstrained] || [$end is_output_delay] || [$end is_path_delay]} continue
        set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        set latency [$end target_clk_delay]
        set value [expr {1e12 * (($side eq "max" ? $data - $latency : $latency - $data) + [$end margin])}]
        set key [list $name [dict get $clock_ports [get_name [$end target_clk]]] ${kind}_rising $edge]
        if {![dict exists $needed $key] || $value > [dict get $needed $key]} { dict set needed $key $value }
      }
    }
  }
}

set input [open $liberty]
set lines [split [read $input] "\n"]
close $input
set output [open $liberty w]
set pin ""
set related ""
set type ""
set table ""
set raised {}
set found {}
foreach line $lines {
  if {[regexp {^\s*pin\("(.*)"\) \{} $line -> pin]} {
    set table ""
  } elseif {[regexp {^\s*timing\(\) \{} $line]} {
    set related ""
    set type ""
    set table ""
  } elseif {[regexp {^\s*related_pin : "(.*)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\(\w*\) \{} $line -> group]} {
    set table [expr {$group in {rise_constraint fall_constraint} ? [list $pin $related $type [string range $group 0 3]] : ""}]
    set offset 0.0
    set first 1
  } elseif {$table ne "" && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
    if {$first && [dict exists $needed $table]} {
      dict set found $table 1
      set shortfall [expr {[dict get $needed $table] - [lindex [split $numbers ,] 0]}]
      if {$shortfall > 0.05} {
        set offset [expr {ceil($shortfall * 100) / 100}]
        lappend raised [list $offset {*}$table]
      }
    }
    set first 0
    if {$offset > 0} {
      set line $head[join [lmap number [split $numbers ,] { format %.2f [expr {$number + $offset}] }] ,]$tail
    }
  }
  puts $output $line
}
close $output

set missing {}
foreach key [dict keys $needed] {
  if {![dict exists $found $key]} { lappend missing $key }
}
foreach entry [lsort -real -decreasing -index 0 $raised] {
  puts [format "views: %s %s to %s (%s) raised by %.2f ps" [lindex $entry 1] [lindex $entry 3] [lindex $entry 2] \
    [lindex $entry 4] [lindex $entry 0]]
}
puts "views: $library at $corner, [llength $raised] of [dict size $needed] input checks raised to path timing"
if {[llength $missing]} {
  error "views: [llength $missing] input checks of path timing have no table in the model, first [lindex $missing 0]"
}
