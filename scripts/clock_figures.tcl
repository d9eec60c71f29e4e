# Clock insertion delay and skew of a routed layout at one corner, for the integration notes
source scripts/check_lib.tcl
set check_name clock_figures
set def_file [check_env $check_name CLOCK_DEF]
set corner [check_env $check_name CLOCK_CORNER]
set spef_file [check_env $check_name CLOCK_SPEF]
set sdc_file [check_env $check_name CLOCK_SDC]
set report_file [check_env $check_name CLOCK_REPORT]

# Unit clock gates, reported as branches of the core clock
set unit_gate_pattern {u_cg_*}

if {$corner ni {slow fast}} {
  check_abort $check_name "corner $corner is neither slow nor fast"
}
foreach file [list $spef_file $sdc_file] {
  if {![file readable $file]} {
    check_abort $check_name "cannot read $file"
  }
}

# Libraries of this corner alone: with both loaded, a session mixes the corners' latencies
set setup [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/sedge_rad/setup.tcl"}]
if {[catch {
  interp create corner_settings
  corner_settings eval [list source $setup]
  set libs [concat [corner_settings eval [list set ${corner}_libs]] [corner_settings eval {set macro_libs}]]
  interp delete corner_settings
} message]} {
  check_abort $check_name "flow settings $setup: $message"
}
foreach lib $libs {
  if {![file readable $lib]} {
    check_abort $check_name "cannot read $lib"
  }
  read_liberty $lib
}
set block [check_load $check_name $def_file]

if {[catch {read_spef $spef_file} message]} {
  check_abort $check_name "reading $spef_file failed ($message)"
}
# The constraints propagate the clocks only once the tree is built
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  check_abort $check_name "reading $sdc_file failed ($message)"
}
sta::find_timing -full_update

if {[catch {

set scene [sta::cmd_scene]
set clock_buffers [concat $buffer_masters $inverter_masters]

# Nets of the clock network up to the port, and the unit gate on the way, if any
set upstream {}
proc trace_clock_net {net} {
  global upstream clock_buffers clock_gate_masters unit_gate_pattern
  if {[dict exists $upstream $net]} {
    return [dict get $upstream $net]
  }
  set nets [list $net]
  set gate ""
  set drivers [sta::net_driver_pins $net]
  if {[llength $drivers] != 1} {
    error "clock net [get_full_name $net] has [llength $drivers] drivers"
  }
  set driver [lindex $drivers 0]
  set inst [$driver instance]
  if {$inst ne "NULL" && ![$driver is_top_level_port]} {
    set master [get_property $inst ref_name]
    set input ""
    if {[match_any $master $clock_buffers]} {
      set input [$inst find_pin A]
    } elseif {[match_any $master $clock_gate_masters]} {
      set input [$inst find_pin CLK]
      if {[string match $unit_gate_pattern [get_full_name $inst]]} {
        set gate [get_full_name $inst]
      }
    }
    if {$input ne "" && $input ne "NULL" && [$input net] ne "NULL"} {
      lassign [trace_clock_net [$input net]] above above_gate
      lappend nets {*}$above
      if {$gate eq ""} {
        set gate $above_gate
      }
    }
  }
  set found [list [lsort -unique $nets] $gate]
  dict set upstream $net $found
  return $found
}

# Arrival of the rising edge, midway between early and late, in ps
proc arrival_ps {pin edge_time} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach min_max {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
    if {$path eq "NULL" || $path eq ""} {
      error "no $min_max arrival at [get_full_name $pin]"
    }
    set time [$path arrival]
    if {![string is double -strict $time] || abs($time) > 1e-6} {
      error "arrival $time at [get_full_name $pin] is not a time"
    }
    lappend times $time
  }
  return [expr {1e12 * ((([lindex $times 0] + [lindex $times 1]) / 2) - $edge_time)}]
}

proc figures {name arrivals} {
  if {![llength $arrivals]} {
    return [format "%-30s %6d %8s %8s %8s %8s" $name 0 -- -- -- --]
  }
  set least [tcl::mathfunc::min {*}$arrivals]
  set largest [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [format "%-30s %6d %8.1f %8.1f %8.1f %8.1f" $name [llength $arrivals] $least $mean $largest \
    [expr {$largest - $least}]]
}

# Memory clock pins: every input of a macro that the clock reaches
set memory_pins {}
foreach inst [$block getInsts] {
  if {![is_macro $inst]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "" && [sta::is_clock $pin]} {
      lappend memory_pins $pin
    }
  }
}

set lines {}
set summary {}
set clock_nets {}
set failures {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set source [get_full_name [lindex [$clock sources] 0]]
  set edge_time [lindex [$clock waveform] 0]

  set registers {}
  set branches {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[is_macro [sta::sta_to_db_inst [$pin instance]]]} continue
    set arrival [arrival_ps $pin $edge_time]
    lassign [trace_clock_net [$pin net]] nets gate
    lappend clock_nets {*}$nets
    lappend registers $arrival
    dict lappend branches [expr {$gate eq "" ? "no unit gate" : "behind $gate"}] $arrival
  }
  set memories {}
  foreach pin $memory_pins {
    if {[lsearch -exact [lmap found [get_property $pin clocks] {get_name $found}] $clock_name] < 0} continue
    lappend memories [arrival_ps $pin $edge_time]
    lappend clock_nets {*}[lindex [trace_clock_net [$pin net]] 0]
  }
  if {![llength $registers]} {
    lappend failures "$clock_name ($source) has no register sinks"
    continue
  }

  lappend lines "" "$clock_name from $source"
  lappend lines [figures "registers" $registers]
  lappend lines [figures "memory clock pins" $memories]
  foreach branch [lsort [dict keys $branches]] {
    lappend lines [figures "  $branch" [dict get $branches $branch]]
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set spread [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]
  lappend summary [format "%s mean %.1f ps, skew %.1f ps" $clock_name $mean $spread]
}

# Every net of the clock network carries extracted wire
set bare {}
foreach net [lsort -unique $clock_nets] {
  if {[$net wire_capacitance $scene max] <= 0.0} {
    lappend bare [get_full_name $net]
  }
}
if {[llength $bare]} {
  error "no parasitics from $spef_file on [llength $bare] clock nets, first [lindex $bare 0]"
}

if {[llength $failures]} {
  puts "$check_name: FAIL ([llength $failures] clocks) [lindex $failures 0]"
  exit 1
}

set file [open $report_file w]
puts $file "Clock arrival at the $corner corner, midway between early and late, in ps from the clock pin"
puts $file "layout $def_file, parasitics $spef_file, constraints $sdc_file"
puts $file "skew is the largest less the least arrival at the registers"
puts $file ""
puts $file [format "%-30s %6s %8s %8s %8s %8s" sinks count least mean largest spread]
foreach line $lines {
  puts $file $line
}
close $file

} message]} {
  check_abort $check_name $message
}
puts "$check_name: done, $corner corner, [join $summary {; }], in $report_file"
exit 0
