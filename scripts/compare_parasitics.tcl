# The flow's parasitics of one layout against sign-off's SPEF of it, net by net and over all signal nets

proc compare_fail {message} {
  puts stderr "compare_parasitics: $message"
  exit 1
}

proc compare_input {variable {default ""}} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  return $default
}

proc compare_file {variable} {
  set path [compare_input $variable]
  if {$path eq ""} { compare_fail "$variable is not set" }
  if {![file readable $path]} { compare_fail "$variable: no file $path" }
  return $path
}

# Inputs, from the repository's root: COMPARE_DEF (or COMPARE_DB, a database of the router), COMPARE_SIGNOFF_SPEF,
# COMPARE_PARASITICS (extracted, global_routing, placement, or spef with COMPARE_FLOW_SPEF) and COMPARE_WORK.
# COMPARE_OPTIONS adds extraction options, COMPARE_SETTINGS names a Tcl file of trial wire values sourced after the
# platform's setRC.tcl, and COMPARE_PATHS times that many worst setup paths with both parasitics.
set script_dir [file dirname [file normalize [info script]]]
set kind [compare_input COMPARE_PARASITICS]
if {$kind ni {extracted global_routing placement spef}} {
  compare_fail "COMPARE_PARASITICS must be extracted, global_routing, placement or spef, not '$kind'"
}
set signoff_spef [compare_file COMPARE_SIGNOFF_SPEF]
set work [compare_input COMPARE_WORK]
if {$work eq ""} { compare_fail "COMPARE_WORK is not set" }
file mkdir $work
if {[compare_input COMPARE_DB] ne ""} {
  set layout [compare_file COMPARE_DB]
} else {
  set layout [compare_file COMPARE_DEF]
}
set flow_spef $work/flow.spef
if {$kind eq "spef"} { set flow_spef [compare_file COMPARE_FLOW_SPEF] }
set settings [compare_input COMPARE_SETTINGS]
if {$settings ne "" && ![file readable $settings]} { compare_fail "COMPARE_SETTINGS: no file $settings" }
set path_count [compare_input COMPARE_PATHS 0]
# COMPARE_LEVEL picks a speed grade's settings and constraints (default sedge_rad, the 1.0 GHz grade)
set level [compare_input COMPARE_LEVEL sedge_rad]
set sdc [compare_input COMPARE_SDC constraints/${level}_func.sdc]
if {$path_count > 0 && ![file readable $sdc]} { compare_fail "COMPARE_SDC: no file $sdc" }
set_thread_count [compare_input COMPARE_THREADS 4]

interp create flow_settings
foreach file {setup.tcl clock.tcl route.tcl} {
  if {[catch {flow_settings eval [list source flow/$level/$file]} message]} {
    compare_fail "flow/$level/$file: $message"
  }
}
set platform_dir [flow_settings eval {set platform_dir}]
set rules $platform_dir/rcx_patterns.rules

# Layout and libraries
if {[compare_input COMPARE_DB] ne ""} {
  read_db $layout
} else {
  foreach lef [concat [flow_settings eval {set tech_lef}] [flow_settings eval {set cell_lefs}] \
                 [flow_settings eval {set macro_lefs}]] {
    read_lef $lef
  }
}
foreach lib [concat [flow_settings eval {set slow_libs}] [flow_settings eval {set macro_libs}]] {
  read_liberty $lib
}
if {[compare_input COMPARE_DB] eq ""} {
  read_def $layout
}
set block [ord::get_db_block]

# The flow's parasitics
source $platform_dir/setRC.tcl
if {$settings ne ""} { source $settings }
set cuts {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} { lappend cuts "[$layer getName] [format %.4g [$layer getResistance]]" }
}
puts "cut layer resistances in the database (ohm): [join $cuts {, }]"
set started [clock milliseconds]
switch $kind {
  extracted {
    extract_parasitics {*}[compare_input COMPARE_OPTIONS] -ext_model_file $rules
    write_spef $flow_spef
  }
  global_routing {
    if {![grt::have_routes]} {
      set_routing_layers -signal [flow_settings eval {set signal_layers}] \
        -clock [flow_settings eval {set clock_layers}]
      foreach {layer adjustment} [flow_settings eval {set routing_adjustments}] {
        set_global_routing_layer_adjustment $layer $adjustment
      }
      global_route
    }
    estimate_parasitics -global_routing -spef_file $flow_spef
  }
  placement {
    estimate_parasitics -placement -spef_file $flow_spef
  }
}
puts [format "flow parasitics (%s %s): %.1f s" $kind [compare_input COMPARE_OPTIONS] \
  [expr {([clock milliseconds] - $started) / 1000.0}]]

# Per-net totals of both files
proc compare_totals {spef name} {
  global script_dir work
  set tsv $work/$name.tsv
  if {[catch {exec python3 $script_dir/spef_nets.py $spef $tsv} message]} {
    compare_fail "reading $spef: $message"
  }
  puts $message
  set totals {}
  set channel [open $tsv]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line \t]
    if {[llength $fields] != 7} { compare_fail "$tsv: cannot read '$line'" }
    dict set totals [lindex $fields 0] [lrange $fields 1 end]
  }
  close $channel
  return $totals
}
set flow [compare_totals $flow_spef flow]
set signoff [compare_totals $signoff_spef signoff]

# Net classes and pin counts from the layout. Names are compared without escapes.
set classes {}
set pins {}
set db_names {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} continue
  set name [string map {\\ {}} [$net getName]]
  dict set classes $name [expr {$type eq "CLOCK" ? "clock" : "signal"}]
  dict set pins $name [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  dict set db_names $name [$net getName]
}

# Sums by class over the nets in both files, and each signal net's ratio
set unmatched {flow 0 signoff 0}
set changed 0
set keys {count flow_cap signoff_cap flow_cc signoff_cc flow_res signoff_res}
foreach class {signal clock} {
  foreach key $keys { dict set sums $class $key 0.0 }
}
set ratios {}
dict for {name values} $signoff {
  if {![dict exists $flow $name] || ![dict exists $classes $name]} {
    dict incr unmatched signoff
    continue
  }
  # A net that repair or routing reconnected between the two layouts is left out
  if {[lindex [dict get $flow $name] 5] != [lindex $values 5]} {
    dict incr changed
    continue
  }
  set class [dict get $classes $name]
  lassign [dict get $flow $name] flow_cap - flow_cc flow_res
  lassign $values signoff_cap - signoff_cc signoff_res
  set count 1
  foreach key $keys {
    dict set sums $class $key [expr {[dict get $sums $class $key] + [set $key]}]
  }
  # Nets under 0.5 fF (a pin beside its driver) would only widen the spread
  if {$class eq "signal" && $signoff_cap > 0.5} {
    lappend ratios [list [expr {$flow_cap / $signoff_cap}] [expr {$signoff_res > 0 ? $flow_res / $signoff_res : 1.0}]]
  }
}
dict for {name values} $flow {
  if {![dict exists $signoff $name]} { dict incr unmatched flow }
}
if {[dict get $sums signal count] == 0} { compare_fail "no signal net is in both files" }

# Named nets: by default the four signal nets and two clock nets with the most capacitance in sign-off's file
set named [compare_input COMPARE_NETS]
if {$named eq ""} {
  set largest {signal {} clock {}}
  dict for {name values} $signoff {
    if {[dict exists $flow $name] && [dict exists $classes $name]} {
      dict lappend largest [dict get $classes $name] [list $name [lindex $values 0]]
    }
  }
  foreach class {signal clock} count {4 2} {
    foreach entry [lrange [lsort -real -decreasing -index 1 [dict get $largest $class]] 0 [expr {$count - 1}]] {
      lappend named [lindex $entry 0]
    }
  }
}
foreach name $named {
  if {![dict exists $flow $name] || ![dict exists $signoff $name] || ![dict exists $classes $name]} {
    compare_fail "net $name is not in the layout and both files"
  }
}

# Wire length of the named nets, from the layout's routes
set lengths {}
set length_file $work/lengths.txt
set route [expr {$kind eq "global_routing" ? "-global_route" : "-detailed_route"}]
if {[catch {report_wire_length -net [lmap name $named { dict get $db_names $name }] $route -file $length_file} message]} {
  compare_fail "report_wire_length: $message"
}
set channel [open $length_file]
# One line per net and route kind: the net's name, then its length in microns
foreach line [split [read $channel] \n] {
  set fields [lmap field [split [string map {, " "} $line]] { string map {\\ {}} $field }]
  set fields [lsearch -all -inline -not -exact $fields ""]
  foreach name $named {
    set index [lsearch -exact $fields $name]
    if {$index >= 0 && [string is double -strict [lindex $fields $index+1]]} {
      dict set lengths $name [lindex $fields $index+1]
    }
  }
}
close $channel

# Table
set table $work/table.txt
set channel [open $table w]
proc both {channel text} {
  puts $channel $text
  puts $text
}
both $channel "# generated by scripts/compare_parasitics.tcl"
both $channel "# layout $layout"
both $channel "# flow: $kind [compare_input COMPARE_OPTIONS] [expr {$settings eq {} ? {} : "settings $settings"}]"
both $channel "# sign-off: $signoff_spef"
both $channel [format "%-44s %6s %5s %9s %9s %9s %7s %9s %9s %7s %9s %9s" net class pins "length um" \
  "flow fF" "s/o fF" "C ratio" "flow ohm" "s/o ohm" "R ratio" "flow cc" "s/o cc"]
foreach name $named {
  lassign [dict get $flow $name] flow_cap - flow_cc flow_res
  lassign [dict get $signoff $name] signoff_cap - signoff_cc signoff_res
  set length [expr {[dict exists $lengths $name] ? [dict get $lengths $name] : "-"}]
  both $channel [format "%-44s %6s %5d %9s %9.3f %9.3f %7.3f %9.1f %9.1f %7.3f %9.3f %9.3f" $name \
    [dict get $classes $name] [dict get $pins $name] $length $flow_cap $signoff_cap [expr {$flow_cap / $signoff_cap}] \
    $flow_res $signoff_res [expr {$signoff_res > 0 ? $flow_res / $signoff_res : 0}] $flow_cc $signoff_cc]
}
both $channel ""
both $channel [format "%-8s %6s %11s %11s %7s %11s %11s %7s %11s %11s" class nets "flow pF" "s/o pF" "C ratio" \
  "flow kohm" "s/o kohm" "R ratio" "flow cc pF" "s/o cc pF"]
foreach class {signal clock} {
  dict with sums $class {
    if {$count == 0} continue
    both $channel [format "%-8s %6d %11.3f %11.3f %7.4f %11.1f %11.1f %7.4f %11.3f %11.3f" $class [expr {int($count)}] \
      [expr {$flow_cap / 1e3}] [expr {$signoff_cap / 1e3}] [expr {$flow_cap / $signoff_cap}] \
      [expr {$flow_res / 1e3}] [expr {$signoff_res / 1e3}] [expr {$signoff_res > 0 ? $flow_res / $signoff_res : 0}] \
      [expr {$flow_cc / 1e3}] [expr {$signoff_cc / 1e3}]]
  }
}
proc quantile {values fraction} {
  lindex $values [expr {int($fraction * ([llength $values] - 1))}]
}
foreach index {0 1} quantity {capacitance resistance} {
  set sorted [lsort -real [lmap entry $ratios { lindex $entry $index }]]
  both $channel [format "signal nets over 0.5 fF, flow/sign-off %s: median %.3f, middle 80%% %.3f to %.3f (%d nets)" \
    $quantity [quantile $sorted 0.5] [quantile $sorted 0.1] [quantile $sorted 0.9] [llength $sorted]]
}
both $channel "nets in one file only: [dict get $unmatched flow] of the flow's, [dict get $unmatched signoff] of sign-off's; with other pins: $changed"
close $channel

# Worst setup paths under sign-off's parasitics, then the same endpoints under the flow's. The constraints pick
# the port budgets' reference register with sign-off's parasitics loaded, so that both runs share it.
if {$path_count > 0} {
  read_spef $signoff_spef
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  if {[catch {source $sdc} message]} { compare_fail "$sdc: $message" }
  read_spef $signoff_spef
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  set_cmd_units -time ps

  set ends {}
  foreach end [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
    set pin [[$end path] pin]
    lappend ends [list $pin [sta::time_sta_ui [$end slack]] [get_full_name [[[$end path] start_path] pin]]]
  }
  set ends [lrange [lsort -real -index 1 $ends] 0 [expr {$path_count - 1}]]
  if {![llength $ends]} { compare_fail "no setup path is timed" }
  set signoff_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]

  read_spef $flow_spef
  set flow_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set channel [open $table a]
  both $channel ""
  both $channel [format "worst setup slack: flow %.2f ps, sign-off %.2f ps" $flow_worst $signoff_worst]
  both $channel [format "%-4s %10s %10s %8s  %s -> %s" path "flow ps" "s/o ps" "diff" startpoint endpoint]
  set number 0
  foreach entry $ends {
    lassign $entry pin signoff_slack start
    set path [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {![llength $path]} { compare_fail "no path to [get_full_name $pin] with the flow's parasitics" }
    set flow_slack [sta::time_sta_ui [[lindex $path 0] slack]]
    both $channel [format "%-4d %10.2f %10.2f %8.2f  %s -> %s" [incr number] $flow_slack $signoff_slack \
      [expr {$flow_slack - $signoff_slack}] $start [get_full_name $pin]]
  }
  close $channel
}
