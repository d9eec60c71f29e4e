# Failing setup endpoints of one corner (or all under PATHS_SLACK_MAX), by unit and path class, with what a lower
# threshold voltage, a faster adder or useful skew could give the worst path to each
#
# Loads the layout as path_breakdown.tcl does (its PATHS_* variables), and writes PATHS_TABLE, a tab-separated
# line for each of the PATHS_ROWS worst failing endpoints. Figures in ps:
#   clock share   launch clock latency less capture clock latency less the reconvergence credit
#   adder chain   the longest run of full-adder and majority cells on the path, cells and delay
#   adder gain    that run's delay less a prefix carry of the same width, taken as two cells a level over
#                 log2 of the run's length at the run's mean cell delay (an estimate)
#   slvt gain     the path's slack with every logic cell on it moved to SLVT, less its slack now (measured here,
#                 cell by cell, and taken back; loads that the swap adds to drivers off the path are counted)
#   skew room     the worst setup slack of paths that start at the capturing register, which is what a later
#                 capture clock could take from them (hold at the fast corner is not looked at here)

source scripts/path_breakdown.tcl

foreach variable {PATHS_TABLE} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "path_table: $variable is not set"
    exit 2
  }
}
set rows [expr {[info exists ::env(PATHS_ROWS)] ? $::env(PATHS_ROWS) : 60}]
# PATHS_SLACK_MAX (ps) lists endpoints up to that slack instead of the failing ones alone
set slack_limit [expr {[info exists ::env(PATHS_SLACK_MAX)] ? $::env(PATHS_SLACK_MAX) : 0}]

proc table_unit {name} {
  set name [string map {\\ ""} $name]
  set dot [string first . $name]
  expr {$dot < 0 ? "top" : [string range $name 0 [expr {$dot - 1}]]}
}

proc table_pin_slack {pin} {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} { return "" }
  return $slack
}

# Instances and cells of the data path in one full report, launch register first
proc table_path_cells {text} {
  set cells {}
  set previous ""
  foreach line [split $text \n] {
    if {![regexp {(?:^|\s)(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)\s*$} $line -> delay time pin cell]} {
      continue
    }
    if {$cell in {in out}} continue
    set instance [breakdown_instance $pin]
    if {$instance eq $previous && [llength $cells]} {
      lset cells end 2 [expr {[lindex $cells end 2] + $delay}]
    } else {
      lappend cells [list $instance $cell 0.0]
    }
    set previous $instance
  }
  return $cells
}

set_cmd_units -time ps
set ends {}
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_limit] {
  if {[$end is_unconstrained]} continue
  set endpin [[$end path] pin]
  lappend ends [list [sta::time_sta_ui [$end slack]] [get_full_name $endpin] \
    [endpoint_class $endpin [[[$end path] start_path] pin]]]
}
set ends [lsort -real -index 0 $ends]
puts "\npath_table: [llength $ends] setup endpoints with less than $slack_limit ps of slack"

# Those endpoints by unit and class
set groups {}
foreach entry $ends {
  lassign $entry slack name class
  set key [list [table_unit $name] $class]
  if {![dict exists $groups $key]} { dict set groups $key [list 0 $slack 0.0] }
  lassign [dict get $groups $key] count worst total
  dict set groups $key [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
}
puts [format "\n%-20s %-22s %9s %9s %11s" unit class endpoints worst total]
foreach key [lsort [dict keys $groups]] {
  lassign [dict get $groups $key] count worst total
  puts [format "%-20s %-22s %9d %9.1f %11.1f" {*}$key $count $worst $total]
}

# The worst paths, one to each endpoint
set table [open $::env(PATHS_TABLE) w]
puts $table [join {slack unit class levels cells_ps wires_ps clock_share rvt lvt slvt adder_cells adder_ps adder_gain \
  slvt_gain skew_room startpoint endpoint} \t]
set db [ord::get_db]
foreach entry [lrange $ends 0 [expr {$rows - 1}]] {
  lassign $entry slack name class
  set pin [lindex [concat [get_pins -quiet [string map {[ \\[ ] \\]} $name]] [get_ports -quiet $name]] 0]
  sta::redirect_string_begin
  report_checks -path_delay max -to $pin -format full_clock_expanded -fields {input_pin} -digits 2
  set text [sta::redirect_string_end]
  set path [lindex [breakdown_parse $text] 0]
  if {$path eq ""} { error "path_table: no path report for $name" }
  set cells [table_path_cells [lindex [breakdown_split $text] 1]]
  set share [expr {[dict get $path launch] - [dict get $path capture] - [dict get $path pessimism]}]

  # Threshold mix and the adder chain
  set flavours [dict create R 0 L 0 SL 0]
  set run 0
  set run_ps 0.0
  set best 0
  set best_ps 0.0
  set logic {}
  foreach cell [lrange $cells 1 end] {
    lassign $cell instance master delay
    if {[regexp {_75t_(SL|L|R)$} $master -> flavour]} { dict incr flavours $flavour }
    if {[regexp {^(FA|MAJ|MAJI)x} $master]} {
      incr run
      set run_ps [expr {$run_ps + $delay}]
      if {$run_ps > $best_ps} { set best $run; set best_ps $run_ps }
    } else {
      set run 0
      set run_ps 0.0
    }
    if {![regexp {^(SDF|DFF|ICG)} $master] && [regexp {_75t_(L|R)$} $master]} { lappend logic [list $instance $master] }
  }
  set adder_gain 0.0
  if {$best > 1} {
    set levels [expr {ceil(log($best + 1) / log(2))}]
    set adder_gain [expr {max(0.0, $best_ps - 2.0 * $levels * $best_ps / $best)}]
  }

  # Every logic cell of the path in SLVT, then back
  set moved {}
  foreach cell $logic {
    lassign $cell instance master
    set faster [regsub {_75t_(L|R)$} $master _75t_SL]
    if {[$db findMaster $faster] eq "NULL"} continue
    replace_cell $instance $faster
    lappend moved [list $instance $master]
  }
  set swapped [table_pin_slack $pin]
  foreach cell $moved { replace_cell {*}$cell }
  set now [table_pin_slack $pin]
  set slvt_gain [expr {$swapped eq "" || $now eq "" ? "" : [format %.1f [expr {$swapped - $now}]]}]

  # Room at the capturing register's own outputs
  set room ""
  if {![$pin is_top_level_port]} {
    set instance [$pin instance]
    foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
      set value [table_pin_slack $output]
      if {$value ne "" && ($room eq "" || $value < $room)} { set room $value }
    }
  }
  set room [expr {$room eq "" ? "" : [format %.1f $room]}]

  puts $table [join [list [format %.1f $slack] [table_unit $name] $class [dict get $path cell_count] \
    [format %.1f [dict get $path cells]] [format %.1f [dict get $path wires]] [format %.1f $share] \
    [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] $best [format %.1f $best_ps] \
    [format %.1f $adder_gain] $slvt_gain $room [dict get $path start] $name] \t]
}
close $table
puts "path_table: [expr {min($rows, [llength $ends])}] rows in $::env(PATHS_TABLE)"
