# Repair cells of a routed layout by cause: hold buffers by the endpoint they serve and the clock skew they
# cover, inverters beside flops by position, and design-repair buffers by the net and limit behind them.
# The classes come from the cell count by class (its CHECK_INSTANCES table), the timing from one corner's
# parasitics in a session of its own.
source scripts/check_lib.tcl
set check_name repair_causes
set def_file [check_env $check_name CAUSES_DEF]
set spef_file [check_env $check_name CAUSES_SPEF]
set classes_file [check_env $check_name CAUSES_CLASSES]
set report_file [check_env $check_name CAUSES_REPORT]
set corner [expr {[info exists ::env(CAUSES_CORNER)] ? $::env(CAUSES_CORNER) : "fast"}]
file delete -force $report_file
foreach file [list $spef_file $classes_file] {
  if {![file readable $file]} {
    check_abort $check_name "cannot read $file"
  }
}
set_thread_count [expr {[info exists ::env(CAUSES_THREADS)] ? $::env(CAUSES_THREADS) : 2}]

if {[catch {

# Classes of the placed cells
set file [open $classes_file]
gets $file header
if {$header ne "instance\tmaster\tclass\tunit"} {
  error "$classes_file: unexpected header '$header'"
}
set class_count 0
while {[gets $file line] >= 0} {
  lassign [split $line \t] name master class unit
  set class_of($name) $class
  incr class_count
}
close $file
if {$class_count == 0} {
  error "$classes_file holds no cells"
}


# Timing at one corner, with the functional constraints as sign-off reads them
interp create flow_settings
flow_settings eval [list source flow/sedge_rad/setup.tcl]
read_lef [flow_setting tech_lef]
foreach lef [concat [flow_setting cell_lefs] [flow_setting macro_lefs]] {
  read_lef $lef
}
set corner_libs [expr {$corner eq "fast" ? "fast_libs" : "slow_libs"}]
foreach lib [concat [flow_setting $corner_libs] [flow_setting macro_libs]] {
  read_liberty $lib
}
if {![file readable $def_file]} {
  error "cannot read $def_file"
}
read_def $def_file
set block [ord::get_db_block]
read_spef $spef_file
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source constraints/sedge_rad_func.sdc
read_spef $spef_file
sta::set_analysis_type_cmd on_chip_variation
set_cmd_units -time ps -capacitance fF
source scripts/path_breakdown.tcl

proc class_of {inst} {
  global class_of
  set name [$inst getName]
  expr {[info exists class_of($name)] ? $class_of($name) : ""}
}
proc is_flop {inst} {
  string match SDF* [[$inst getMaster] getName]
}

# Cells that a chain of repair passes through: buffers of any kind
set pass_classes {synthesis_buffers port_buffers placement_buffers slew_buffers setup_buffers hold_buffers}
proc passes {inst} {
  global pass_classes
  expr {[class_of $inst] in $pass_classes}
}
proc output_net {inst} {
  set iterm [$inst getFirstOutput]
  expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Pins at the far end of a net, through repair buffers (and inverters beside flops when asked)
proc sinks_of {net {through_inverters 0}} {
  set ends {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[passes $inst] || ($through_inverters && [class_of $inst] eq "flop_inverters")} {
        lappend pending [output_net $inst]
      } else {
        lappend ends [list pin $iterm]
      }
    }
  }
  return $ends
}

# The cell or port that drives a net, back through repair buffers
proc source_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list none ""]
    }
    set inst [$driver getInst]
    if {![passes $inst]} {
      return [list pin $driver]
    }
    set net [input_net $inst]
  }
  return [list none ""]
}

proc end_kind {end} {
  lassign $end type object
  if {$type eq "port"} {
    return output_port
  }
  set inst [$object getInst]
  set pin [[$object getMTerm] getName]
  if {[is_flop $inst]} {
    return [expr {$pin eq "SI" ? "scan_input" : ($pin eq "D" ? "register_d" : "register_other")}]
  }
  if {[[$inst getMaster] isBlock]} {
    return memory_pin
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return gate_enable
  }
  return logic
}

proc grouped {number} {
  regsub -all {\d(?=(\d{3})+$)} $number {&,}
}

set lines {}
lappend lines "Repair cells of $def_file by cause, timed at the $corner corner on $spef_file"

# Hold buffers
# Each chain of hold buffers is followed to the pins it serves and back to what drives it. A chain fed by an
# input port is counted with the input ports; any other by the pin at its end. Skew is the capture clock's
# arrival less the launch clock's on the worst hold path into that pin (for a port, less the arrival at the
# register that its budget counts from).
set hold_buffers {}
set end_pins {}
foreach inst [$block getInsts] {
  if {[class_of $inst] ne "hold_buffers"} {
    continue
  }
  lassign [source_of [input_net $inst]] source_type source
  set ends [sinks_of [output_net $inst] 1]
  set kinds [lsort -unique [lmap end $ends { end_kind $end }]]
  if {$source_type eq "port"} {
    set kind input_port
  } else {
    set kind other
    foreach candidate {scan_input register_d memory_pin gate_enable output_port register_other logic} {
      if {$candidate in $kinds} {
        set kind $candidate
        break
      }
    }
  }
  set pin_names {}
  foreach end $ends {
    lassign $end type object
    if {$type eq "pin"} {
      lappend pin_names "[[$object getInst] getName]/[[$object getMTerm] getName]"
    } else {
      lappend pin_names $object
    }
  }
  lappend hold_buffers [list [$inst getName] $kind $pin_names]
  foreach name $pin_names {
    dict set end_pins $name 1
  }
}

# Worst hold path into every pin that a hold buffer serves
set skew_of {}
set slack_of {}
set pins [dict keys $end_pins]
for {set first 0} {$first < [llength $pins]} {incr first 500} {
  set batch [lrange $pins $first [expr {$first + 499}]]
  set objects {}
  foreach name $batch {
    # A flop's name holds escaped brackets, a memory's bus pin plain ones
    set plain [string map {\\ {}} $name]
    set found [concat [get_pins -quiet [string map {[ \\[ ] \\]} $plain]] [get_ports -quiet $name]]
    if {![llength $found]} {
      set found [get_pins -quiet $plain]
    }
    if {[llength $found] != 1} {
      error "[llength $found] pins or ports match $name"
    }
    lappend objects {*}$found
  }
  sta::redirect_string_begin
  report_checks -path_delay min -to $objects -group_path_count [llength $objects] -endpoint_path_count 1 \
    -format full_clock_expanded -digits 2
  set text [sta::redirect_string_end]
  if {[info exists ::env(CAUSES_DUMP)]} {
    set dump [open $::env(CAUSES_DUMP) a]
    puts $dump "BATCH [lrange $batch 0 4]\n$text"
    close $dump
  }
  set blocks [lrange [breakdown_split $text] 1 end]
  if {[llength $blocks] != [llength $objects]} {
    puts "repair_causes: [llength $blocks] hold paths reported for [llength $objects] pins, such as [lrange $batch 0 2]"
  }
  # The report names a register endpoint by its instance; the pin is the last one of the data path
  foreach report_block $blocks {
    set data [string range $report_block 0 [string first "data arrival time" $report_block]]
    set pin_lines [regexp -all -inline -line {[v^]\s+(\S+)\s+\([^()]*\)\s*$} $data]
    if {![llength $pin_lines]} {
      error "no endpoint pin in a hold path report"
    }
    set key [string map {\\ {}} [lindex $pin_lines end]]
    set path [lindex [breakdown_parse $report_block] 0]
    dict set skew_of $key [expr {[dict get $path capture] - [dict get $path launch]}]
    dict set slack_of $key [dict get $path slack]
  }
}

set bins {{-inf 0} {0 10} {10 20} {20 30} {30 40} {40 inf}}
proc bin_of {skew} {
  global bins
  foreach bin $bins {
    lassign $bin low high
    if {($low eq "-inf" || $skew >= $low) && ($high eq "inf" || $skew < $high)} {
      return $bin
    }
  }
}
set kinds {
  scan_input     {scan inputs (SI)}
  register_d     {register D pins}
  input_port     {input ports}
  memory_pin     {memory pins}
  gate_enable    {clock gate enables}
  output_port    {output ports}
  register_other {other register pins}
  logic          {other logic}
  other          {no endpoint found}
}
set table {}
set untimed 0
foreach entry $hold_buffers {
  lassign $entry name kind pin_names
  set worst ""
  foreach pin $pin_names {
    set key [string map {\\ {}} $pin]
    if {[dict exists $skew_of $key] && ($worst eq "" || [dict get $skew_of $key] > $worst)} {
      set worst [dict get $skew_of $key]
    }
  }
  if {$worst eq ""} {
    incr untimed
    set bin untimed
  } else {
    set bin [bin_of $worst]
  }
  dict incr table "$kind|$bin"
  dict incr table "$kind|all"
  dict incr table "all|$bin"
  dict incr table "all|all"
}
lappend lines ""
lappend lines "Hold buffers by endpoint class and by the skew, capture less launch, of the worst hold path into the pins"
lappend lines "they serve (ps):"
set head [format "  %-26s %7s" class all]
foreach bin $bins {
  append head [format " %9s" "[lindex $bin 0]..[lindex $bin 1]"]
}
append head [format " %8s" untimed]
lappend lines $head
foreach {kind label} [concat $kinds {all {all hold buffers}}] {
  if {![dict exists $table "$kind|all"]} {
    continue
  }
  set row [format "  %-26s %7s" $label [grouped [dict get $table "$kind|all"]]]
  foreach bin [concat $bins untimed] {
    set key "$kind|$bin"
    append row [format [expr {$bin eq "untimed" ? " %8s" : " %9s"}] [expr {[dict exists $table $key] ? [grouped [dict get $table $key]] : 0}]]
  }
  lappend lines $row
}
set endpoints_by_kind {}
foreach entry $hold_buffers {
  lassign $entry name kind pin_names
  foreach pin $pin_names {
    dict set endpoints_by_kind $kind $pin 1
  }
}
set parts {}
foreach {kind label} $kinds {
  if {[dict exists $endpoints_by_kind $kind]} {
    lappend parts "$label [grouped [dict size [dict get $endpoints_by_kind $kind]]]"
  }
}
lappend lines "  Pins served: [join $parts {, }]."
if {$untimed > [llength $hold_buffers] / 100} {
  set missing {}
  foreach entry $hold_buffers {
    foreach pin [lindex $entry 2] {
      if {![dict exists $skew_of [string map {\\ {}} $pin]] && [llength $missing] < 3} { lappend missing $pin }
    }
  }
  error "$untimed of [llength $hold_buffers] hold buffers serve pins with no timed hold path, such as\
    [join $missing {, }]; timed pins such as [join [lrange [dict keys $skew_of] 0 2] {, }]"
} elseif {$untimed} {
  lappend lines "  $untimed hold buffers serve pins with no timed hold path."
}

# Inverters beside flops by position
# From: the flop's QN (through buffers) or other logic. To: what the inverter's output reaches through buffers.
set positions {}
foreach inst [$block getInsts] {
  if {[class_of $inst] ne "flop_inverters"} {
    continue
  }
  lassign [source_of [input_net $inst]] source_type source
  set from [expr {$source_type eq "pin" && [is_flop [$source getInst]] ? "QN" : ($source_type eq "port" ? "port" : "logic")}]
  set to {}
  foreach end [sinks_of [output_net $inst]] {
    set kind [end_kind $end]
    switch $kind {
      scan_input { lappend to SI }
      register_d { lappend to D }
      memory_pin { lappend to memory }
      output_port {
        lassign $end type port
        lappend to [expr {[string match scan_out* $port] ? "scan_out" : "port"}]
      }
      default { lappend to logic }
    }
  }
  set to [lsort -unique $to]
  dict incr positions "$from -> [join $to { + }]"
}
lappend lines ""
lappend lines "Inverters beside flops by position, from what drives the inverter to what its output reaches:"
foreach {position count} [lsort -stride 2 -index 1 -integer -decreasing $positions] {
  lappend lines [format "  %-40s %7s" $position [grouped $count]]
}
lappend lines [format "  %-40s %7s" all [grouped [tcl::mathop::+ 0 {*}[dict values $positions]]]]

# Design-repair buffers by the net they buffer
# Each buffer tree of design repair is followed back to the net's driver and out to its sinks. A net with more
# sinks than the constraints' fanout limit counts as buffered for fanout; any other for slew or capacitance,
# which are not told apart here (the repair logs count them apart). A tree that setup repair rebuffered is
# cut where setup repair's cells stand, so one net can count as several.
set max_fanout 32
set trees {}
foreach inst [$block getInsts] {
  if {[class_of $inst] ni {placement_buffers slew_buffers}} {
    continue
  }
  set net [input_net $inst]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [class_of [$driver getInst]] ni {placement_buffers slew_buffers}} {
      break
    }
    set net [input_net [$driver getInst]]
  }
  dict lappend trees [$net getName] [$inst getName]
}
set by_rule {fanout 0 slew 0}
set tree_rules {fanout 0 slew 0}
set examples {}
set units [$block getDbUnitsPerMicron]
foreach {root buffers} $trees {
  set net [$block findNet $root]
  set ends [sinks_of $net]
  set xs {}
  set ys {}
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  foreach end $ends {
    lassign $end type object
    if {$type eq "pin"} {
      lassign [$object getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  set span [expr {[llength $xs] ? (([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($units) : 0.0}]
  set rule [expr {[llength $ends] > $max_fanout ? "fanout" : "slew"}]
  dict incr by_rule $rule [llength $buffers]
  dict incr tree_rules $rule
  lappend examples [list [llength $buffers] $root [llength $ends] [format %.1f $span] $rule]
}
lappend lines ""
lappend lines "Design-repair buffers (fanout and slew classes) by the limit that their net breaks as a single wire:"
lappend lines [format "  %-22s %8s %8s" limit buffers nets]
foreach {rule label} {fanout "fanout (over 32 sinks)" slew "slew or capacitance"} {
  lappend lines [format "  %-22s %8s %8s" $label [grouped [dict get $by_rule $rule]] [grouped [dict get $tree_rules $rule]]]
}
lappend lines "  Nets with the most buffers (buffers, net, sinks, bounding box half-perimeter um, limit):"
foreach example [lrange [lsort -integer -decreasing -index 0 $examples] 0 14] {
  lappend lines [format "    %5d  %-52s %6d %8s  %s" {*}$example]
}
set sink_histogram {}
foreach example $examples {
  set sinks [lindex $example 2]
  set bucket [expr {$sinks <= 32 ? "up to 32" : ($sinks <= 64 ? "33 to 64" : ($sinks <= 128 ? "65 to 128" : ($sinks <= 512 ? "129 to 512" : "over 512")))}]
  dict incr sink_histogram $bucket [lindex $example 0]
}
lappend lines "  Buffers by the sinks of their net:"
foreach bucket {"up to 32" "33 to 64" "65 to 128" "129 to 512" "over 512"} {
  lappend lines [format "    %-12s %8s" $bucket [expr {[dict exists $sink_histogram $bucket] ? [grouped [dict get $sink_histogram $bucket]] : 0}]]
}

puts [join $lines "\n"]
set file [open $report_file w]
puts $file [join $lines "\n"]
close $file
check_pass report "[grouped [llength $hold_buffers]] hold buffers, [grouped [tcl::mathop::+ 0 {*}[dict values $positions]]] inverters, [grouped [tcl::mathop::+ 0 {*}[dict values $by_rule]]] design-repair buffers, written to $report_file"

} message]} {
  check_abort $check_name "$message ($::errorInfo)"
}
check_finish $check_name
