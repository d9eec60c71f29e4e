# Shared steps of the flow stages

set block_dir $::env(FLOW_BLOCK_DIR)
set results $::env(FLOW_RESULTS)
source $block_dir/setup.tcl

proc flow_setup {} {
  global tech_lef cell_lefs macro_lefs slow_libs fast_libs macro_libs dont_use_cells
  set_thread_count 8
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  define_corners slow fast
  foreach lib [concat $slow_libs $macro_libs] { read_liberty -corner slow $lib }
  foreach lib [concat $fast_libs $macro_libs] { read_liberty -corner fast $lib }
  if {[info exists ::env(FLOW_TOOL_HOOK)]} { source $::env(FLOW_TOOL_HOOK) }
}

proc flow_load {stage} {
  global results
  read_db $results/$stage.odb
}

# Constraints of the main mode, with a check that each name in them matches something. Once the tree is
# built, the port budgets count from the register nearest the mean clock arrival, which the constraints pick
# as they are read. Sign-off picks it with parasitics loaded, so a stage after the tree gives its parasitics
# (placement, global_routing or extracted) to be in place before the constraints, and again after them.
proc flow_read_constraints {{parasitics ""}} {
  global block_dir platform_dir
  source $platform_dir/setRC.tcl
  flow_parasitics $parasitics
  sta::redirect_string_begin
  set failed [catch {read_sdc $::env(FLOW_SDC)} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} { error "constraints: $message" }
  set unmatched [lsearch -all -inline -regexp [split $text "\n"] {not found|matches no}]
  if {[llength $unmatched]} {
    error "constraints: [llength $unmatched] names match nothing: [join $unmatched {; }]"
  }
  set_dont_use $::layout_dont_use_cells
  flow_parasitics $parasitics
}

proc flow_parasitics {kind} {
  global platform_dir
  switch $kind {
    "" {}
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted { extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules }
    default { error "flow_parasitics: unknown kind $kind" }
  }
}

proc flow_save {stage} {
  global results
  write_db $results/$stage.odb
  write_def $results/$stage.def
}

# Sum of the cell areas in um2, macros apart
proc flow_cell_area {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  return $area
}

proc flow_master_area {name} {
  set master [[ord::get_db] findMaster $name]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $units / $units}
}

proc flow_instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
  }
  return $found
}

# Tie cells that no longer drive anything
proc flow_remove_idle_ties {} {
  foreach inst [flow_instances_of TIE*] {
    set output [$inst getFirstOutput]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    odb::dbInst_destroy $inst
  }
}

# Tie cells shared by nearby loads. The router's design repair gives each tied pin a tie cell of its own (411
# in release 1.1, 256 of them on the profile memories' write masks). Here the loads of each kind of tie are
# put into squares of max_span microns, each square's loads go in groups of at most max_loads onto one tie
# cell at their middle, and the ties left without loads are removed. Returns how many went.
proc flow_share_ties {max_loads max_span} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set step [expr {$max_span * $units}]
  set before [llength [flow_instances_of TIE*]]
  foreach pattern {TIEHI* TIELO*} {
    set squares {}
    foreach inst [flow_instances_of $pattern] {
      set output [$inst getFirstOutput]
      set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
      if {$net eq "NULL" || [llength [$net getBTerms]]} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} { error "flow_share_ties: [[$iterm getInst] getName] is not placed" }
        dict lappend squares "[expr {int($x / $step)}],[expr {int($y / $step)}]" [list $x $y $iterm $inst]
      }
    }
    dict for {square loads} $squares {
      set loads [lsort -real -index 1 [lsort -real -index 0 $loads]]
      for {set first 0} {$first < [llength $loads]} {incr first $max_loads} {
        set group [lrange $loads $first [expr {$first + $max_loads - 1}]]
        set keeper [lindex $group 0 3]
        set keeper_net [[$keeper getFirstOutput] getNet]
        set sum_x 0
        set sum_y 0
        foreach load $group {
          lassign $load x y iterm inst
          incr sum_x $x
          incr sum_y $y
          if {[$iterm getNet] eq $keeper_net} continue
          $iterm disconnect
          $iterm connect $keeper_net
        }
        $keeper setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $keeper setPlacementStatus PLACED
        # The router's repair would give each load its own tie again
        $keeper_net setDoNotTouch 1
      }
    }
  }
  flow_remove_idle_ties
  return [expr {$before - [llength [flow_instances_of TIE*]]}]
}

# Buffers and tie cells that drive nothing, and then those that drove only them. Returns how many went.
proc flow_remove_idle_drivers {} {
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [concat [flow_instances_of TIE*] [flow_instances_of BUF*]] {
      set output [$inst getFirstOutput]
      set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      odb::dbInst_destroy $inst
      incr removed
      set changed 1
    }
  }
  return $removed
}

# A hook of the place-and-route tool, where it gives one (tools/pnr_hooks.tcl)
proc flow_hook {name args} {
  if {[info procs ::hook_$name] ne ""} { return [::hook_$name {*}$args] }
  return ""
}

proc flow_has_hook {name} {
  expr {[info procs ::hook_$name] ne ""}
}

# Hold repair to the margin, with the tool's own options where it has some
proc flow_repair_hold {margin} {
  repair_timing -hold -hold_margin $margin {*}[flow_hook hold_options]
}

# Timing of the main mode, into the stage's report and the log
proc flow_report_timing {stage} {
  global results
  file mkdir $results/reports
  set path $results/reports/$stage.timing.txt
  sta::redirect_file_begin $path
  puts "$stage: worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, total negative [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps, worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps (setup at the slow corner, hold at both)"
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1
  report_checks -path_delay max -corner slow -group_path_count 20 -format end -digits 1
  report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end
  flow_report_cells $stage
  puts [lindex [split [read [set file [open $path]]] "\n"] 0]
  close $file
}

# Cells, threshold flavours and utilization, into the stage's report
proc flow_report_cells {stage} {
  global results
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / 1e6}]
  set counts {}
  set area 0.0
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
    if {[string match FILLER* $name] || [string match DECAP* $name]} continue
    set used [expr {$used + $size}]
    if {[$master isBlock] || [string match TAPCELL* $name]} continue
    set area [expr {$area + $size}]
    dict incr counts all
    if {[regexp {_75t_(SL|L|R)$} $name -> flavor]} { dict incr counts $flavor }
    if {[string match SDF* $name]} { dict incr counts flops }
  }
  set all [dict get $counts all]
  set file [open $results/reports/$stage.cells.txt w]
  puts $file [format "%s: %d placed cells, %.1f um2, %d flops; utilization %.1f%% of %.1f um2 (cells, taps and macros)" \
    $stage $all $area [dict get $counts flops] [expr {100 * $used / $core_area}] $core_area]
  foreach flavor {R L SL} {
    set count [expr {[dict exists $counts $flavor] ? [dict get $counts $flavor] : 0}]
    puts $file [format "  %-4s %6d cells, %5.1f%%" ${flavor}VT $count [expr {100.0 * $count / $all}]]
  }
  close $file
  set file [open $results/reports/$stage.cells.txt]
  puts [read $file]
  close $file
}
