# Worst paths of one mode and corner, split into clock latency, cell delay and wire delay

# The table reads the timer's own full report of each path: a pin line on the same instance as the line
# before it is a cell arc, any other pin line a wire, and the clock lines up to the register give its
# latency.

proc breakdown_instance {pin} {
  set slash [string last / $pin]
  expr {$slash < 0 ? "" : [string range $pin 0 [expr {$slash - 1}]]}
}

proc breakdown_parse {text} {
  set paths {}
  foreach block [lrange [breakdown_split $text] 1 end] {
    set path [dict create start "" end "" slack "" launch 0.0 clock_to_q 0.0 cells 0.0 cell_count 0 wires 0.0 \
      external 0.0 capture 0.0 uncertainty 0.0 pessimism 0.0 library 0.0 output 0.0 bound "" group ""]
    set section launch_clock
    set edge 0.0
    set previous ""
    foreach line [split $block \n] {
      if {[regexp {^Startpoint: (\S+)} $line -> name]} {
        dict set path start $name
        continue
      }
      if {[regexp {^Endpoint: (\S+)} $line -> name]} {
        dict set path end $name
        continue
      }
      if {[regexp {^Path Group: (.+)$} $line -> name]} {
        dict set path group $name
        continue
      }
      if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value]} {
        dict set path slack $value
        continue
      }

      # Pin lines
      if {[regexp {(?:^|\s)(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)\s*$} $line -> delay time pin cell]} {
        set instance [expr {$cell in {in out} ? $pin : [breakdown_instance $pin]}]
        switch $section {
          launch_clock {
            if {$instance eq [dict get $path start]} {
              dict set path launch [expr {$time - $edge}]
              set section clock_to_q
            }
          }
          clock_to_q {
            dict set path clock_to_q $delay
            set section data
          }
          data {
            if {$cell eq "in"} {
              dict set path external [expr {$time - $edge - [dict get $path launch]}]
            } elseif {$instance eq $previous} {
              dict set path cells [expr {[dict get $path cells] + $delay}]
              dict incr path cell_count
            } else {
              dict set path wires [expr {[dict get $path wires] + $delay}]
            }
          }
          capture_clock {
            dict set path capture [expr {$time - $edge}]
          }
        }
        set previous $instance
        continue
      }

      # Labelled lines
      if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[v^]\s+)?(\S.*)$} $line -> delay time label]} {
        continue
      }
      switch -glob -- $label {
        "clock * edge)" {
          set edge $time
          if {$section ne "launch_clock"} {
            set section capture_clock
          }
        }
        "input external delay" {
          dict set path launch [expr {$time - $delay - $edge}]
          set section data
        }
        "clock network delay*" {
          if {$section eq "launch_clock"} {
            dict set path launch [expr {$time - $edge}]
          } else {
            dict set path capture [expr {$time - $edge}]
          }
        }
        "max_delay" - "min_delay" {
          dict set path bound $delay
          set section capture_clock
          set edge $time
        }
        "clock uncertainty" {
          dict set path uncertainty $delay
        }
        "clock reconvergence pessimism" {
          dict set path pessimism $delay
        }
        "library *" {
          dict set path library $delay
        }
        "output external delay" {
          dict set path output $delay
        }
      }
    }
    lappend paths $path
  }
  return $paths
}

proc breakdown_split {text} {
  set parts {}
  set start 0
  foreach match [regexp -all -indices -inline -line {^Startpoint:} $text] {
    lappend parts [string range $text $start [expr {[lindex $match 0] - 1}]]
    set start [lindex $match 0]
  }
  lappend parts [string range $text $start end]
  return $parts
}

# The count worst paths of one check, each to its own endpoint, and their full reports after the table.
# Given pin or port names, only paths to them count.
proc path_breakdown {side count {ends {}}} {
  set_cmd_units -time ps
  set to {}
  if {[llength $ends]} {
    # Flattened instance names hold brackets, which a pattern would take as a character class, while a
    # port's brackets select a bit of its bus
    set objects {}
    foreach name $ends {
      set pattern [string map {[ \\[ ] \\]} $name]
      lappend objects {*}[get_pins -quiet $pattern] {*}[get_ports -quiet $name]
    }
    if {![llength $objects]} {
      error "path_breakdown: no pin or port named $ends"
    }
    set to [list -to $objects]
  }
  sta::redirect_string_begin
  report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack {*}$to \
    -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 2
  set text [sta::redirect_string_end]
  set paths [lrange [breakdown_parse $text] 0 [expr {$count - 1}]]

  set check [expr {$side eq "max" ? "setup" : "hold"}]
  puts "\n$check, worst [llength $paths] endpoints (ps)"
  puts [format "%-4s %8s %8s %8s %8s %8s %8s %5s %8s %8s %8s %8s %8s %8s  %s -> %s" \
    path slack launch input clk-q cells wires cells capture skew crpr uncert library output startpoint endpoint]
  set number 0
  foreach path $paths {
    incr number
    dict with path {
      set skew [expr {$bound eq "" ? $capture - $launch : 0.0}]
      puts [format "%-4d %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f %5d %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f  %s -> %s" \
        $number $slack $launch $external $clock_to_q $cells $wires $cell_count $capture $skew \
        $pessimism $uncertainty $library $output $start $end]
    }
  }
  puts "\nFull reports of these paths:\n"
  puts [join [lrange [breakdown_split $text] 0 [llength $paths]] ""]
}

# Every endpoint's worst setup and hold slack, one tab-separated line each (check, class, slack in ps,
# endpoint, startpoint of its worst path), and the count and worst slack of each class on standard output.
# A session with more than one corner names the corner.
proc path_endpoints {file {corner ""}} {
  set_cmd_units -time ps
  set channel [open $file w]
  set scope [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach side {max min} check {setup hold} {
    set found {}
    foreach end [find_timing_paths -path_delay $side {*}$scope -group_path_count 1000000 -endpoint_path_count 1] {
      if {[$end is_unconstrained]} {
        continue
      }
      set endpoint [[$end path] pin]
      set startpoint [[[$end path] start_path] pin]
      set name [get_full_name $endpoint]
      set slack [sta::time_sta_ui [$end slack]]

      # An endpoint in more than one path group keeps its worst path
      if {[dict exists $found $name] && [lindex [dict get $found $name] 1] <= $slack} {
        continue
      }
      dict set found $name [list [endpoint_class $endpoint $startpoint] $slack [get_full_name $startpoint]]
    }
    if {![dict size $found]} {
      error "path_endpoints: no constrained $check endpoint"
    }
    set count {}
    set worst {}
    dict for {name entry} $found {
      lassign $entry class slack startpoint
      puts $channel [format "%s\t%s\t%.2f\t%s\t%s" $check $class $slack $name $startpoint]
      dict incr count $class
      if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
        dict set worst $class $slack
      }
    }
    puts "\n$check, endpoints by class (ps)"
    puts [format "%-24s %9s %9s" class endpoints worst]
    foreach class [lsort [dict keys $count]] {
      puts [format "%-24s %9d %9.2f" $class [dict get $count $class] [dict get $worst $class]]
    }
  }
  close $channel
}

# Endpoint pin first, then the startpoint
proc endpoint_class {endpoint startpoint} {
  if {[$endpoint is_top_level_port]} {
    return "output port"
  }
  set instance [$endpoint instance]
  switch -- [$endpoint port_name] {
    SI { return "scan input" }
    SE { return "scan enable" }
  }
  if {[$startpoint is_top_level_port]} {
    return "input port"
  }
  if {[string match ICG* [[$instance cell] name]]} {
    return "clock gate enable"
  }
  if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
    return "register to memory"
  }
  if {[[[sta::sta_to_db_inst [$startpoint instance]] getMaster] isBlock]} {
    return "memory to register"
  }
  return "register to register"
}

# A session of its own when nothing is loaded yet, one corner and one mode: PATHS_DEF, PATHS_SPEF,
# PATHS_MODE (func or shift) and PATHS_CORNER (slow or fast), from the repository's root. PATHS_ENDPOINTS
# names a file for every endpoint's slack.
if {[ord::get_db_block] eq "NULL"} {
  foreach variable {PATHS_DEF PATHS_SPEF PATHS_MODE PATHS_CORNER} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
      puts "path_breakdown: $variable is not set"
      exit 2
    }
  }
  set_thread_count [expr {[info exists ::env(PATHS_THREADS)] ? $::env(PATHS_THREADS) : 2}]
  interp create flow_settings
  # PATHS_LEVEL picks a speed grade's settings and constraints (default sedge_rad, the 1.0 GHz grade)
  set level [expr {[info exists ::env(PATHS_LEVEL)] ? $::env(PATHS_LEVEL) : "sedge_rad"}]
  flow_settings eval [list source flow/$level/setup.tcl]
  foreach lef [concat [flow_settings eval {set tech_lef}] [flow_settings eval {set cell_lefs}] \
                 [flow_settings eval {set macro_lefs}]] {
    read_lef $lef
  }
  set corner_libs [expr {$::env(PATHS_CORNER) eq "fast" ? "fast_libs" : "slow_libs"}]
  foreach lib [concat [flow_settings eval [list set $corner_libs]] [flow_settings eval {set macro_libs}]] {
    read_liberty $lib
  }
  read_def $::env(PATHS_DEF)

  # The constraints ask for the mean clock arrival, so the parasitics come first. They are read again
  # after the constraints, because a net's reduced model does not see a later set_load.
  read_spef $::env(PATHS_SPEF)
  # The functional constraints hold scan_en low only where this is set
  set ::env(SIGNOFF_MODE) $::env(PATHS_MODE)
  set ::clock_tree_built 1
  source constraints/${level}_$::env(PATHS_MODE).sdc
  read_spef $::env(PATHS_SPEF)
  foreach budget [list $core_outside $fabric_outside] {
    if {[dict exists $budget -reference_pin]} {
      puts "port budgets of [dict get $budget -clock] count from [get_full_name [dict get $budget -reference_pin]]"
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  set_cmd_units -time ps
  puts [format "worst setup %.2f ps, worst hold %.2f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 5}]
  path_breakdown max $count
  path_breakdown min $count
  if {[info exists ::env(PATHS_ENDPOINTS)] && $::env(PATHS_ENDPOINTS) ne ""} {
    path_endpoints $::env(PATHS_ENDPOINTS)
  }
}
