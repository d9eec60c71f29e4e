# Placed cells by class and unit, from a layout and the logs of the stages that made it
source scripts/check_lib.tcl
set check_name cell_classes
set def_file [check_env $check_name CHECK_DEF]
set log_files [check_env $check_name CHECK_LOGS]
set report_file [check_env $check_name CHECK_REPORT]
file delete -force $report_file
foreach log $log_files {
  if {![file readable $log]} {
    check_abort $check_name "cannot read $log"
  }
}
set block [check_load $check_name $def_file]

if {[catch {

# Units by the first part of an instance name, in the order of the data flow
set units {
  u_ingress       ingress
  u_grid          {grid memory}
  u_corr          correlator
  u_prof          {profile memory}
  u_peak          {peak detector}
  u_assoc         association
  u_dmrs          {DMRS estimator}
  u_comb          combiner
  u_report        {report FIFO}
  u_regs          registers
  u_rst_core_sync {core reset synchronizer}
}
set port_units {sample_ready u_ingress sym_* u_comb rpt_* u_report ahb_* u_regs irq u_regs}

# Classes in the order of the report
set classes {
  flops                {flops}
  flop_inverters       {inverters beside flops}
  logic                {logic}
  synthesis_buffers    {buffers from synthesis}
  ties                 {tie cells}
  unit_gates           {unit clock gates}
  synthesis_gates      {clock gates from synthesis}
  tree_buffers         {clock tree buffers}
  gate_buffers         {clock gate output buffers}
  memory_clock_buffers {memory clock buffers}
  port_buffers         {port buffers}
  placement_buffers    {design repair: fanout buffers}
  slew_buffers         {design repair: slew buffers}
  setup_buffers        {setup repair: buffers}
  setup_logic          {setup repair: logic rebuilt}
  hold_buffers         {hold repair: buffers}
}
# A functional ECO's layout names the cells of its patch and its spare cells in its targets
if {[info exists eco_function_names]} {
  lappend classes eco_function {ECO patch: function} spares {spare cells}
}

# Cells by the names that synthesis and the steps of the flow give them
set name_rules {
  {^clkbuf_}                                          tree_buffers
  {^(clockgate\$_\d+|u_cg_\w+\.u_icg)_clock_buffer\d+$} gate_buffers
  {^u_(grid|prof)_\w+_clock_buffer\d+$}               memory_clock_buffers
  {^clknet_\w+_memory_clock_buffer\d+$}               memory_clock_buffers
  {^u_cg_\w+_memory_clock_buffer\d+$}                memory_clock_buffers
  {^(input|output)\d+$}                               port_buffers
  {^scan_mode_buffer$}                                port_buffers
  {^load_slew\d+$}                                    slew_buffers
  {^fanout\d+$}                                       placement_buffers
  {^rebuffer\d+$}                                     rebuffer
  {^remap\d+$}                                        setup_logic
  {^hold\d+$}                                         hold_buffers
  {^_\d+_$}                                           synthesis
}

proc unit_of_name {name} {
  global units
  set unit [lindex [split $name .] 0]
  if {[dict exists $units $unit]} {
    return $unit
  }
  return ""
}

# Every instance by master and name
set placed 0
set taps 0
set macros 0
set physical 0
set unclassified {}
set port_buffer_numbers {}
set rebuffers {}
set synthesis_cells {}
set synthesis_gates {}
foreach inst [$block getInsts] {
  set id [$inst getId]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[is_macro $inst]} {
    incr macros
    set kind($id) macro
    set unit($id) [unit_of_name $name]
    if {$unit($id) eq ""} {
      lappend unclassified "$name ($master): a macro of no unit"
    }
    continue
  }
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    incr taps
    continue
  }
  if {![is_logic $inst]} {
    if {[match_any $master $physical_masters]} {
      incr physical
    } else {
      lappend unclassified "$name ($master)"
    }
    continue
  }
  incr placed
  set class ""
  if {[info exists eco_function_names] && [match_any $name $eco_spare_names]} {
    set kind($id) cell
    set class spares
  } elseif {[info exists eco_function_names] && [match_any $name $eco_function_names]} {
    set kind($id) [expr {[is_register $inst] ? "flop" : "cell"}]
    set unit($id) [unit_of_name $name]
    set class eco_function
  } elseif {[is_register $inst]} {
    set kind($id) flop
    set unit($id) [unit_of_name $name]
    if {$unit($id) ne ""} {
      set class flops
    }
  } elseif {[string match TIE* $master]} {
    set kind($id) tie
    set class ties
  } elseif {[match_any $master $clock_gate_masters]} {
    set kind($id) gate
    if {[regexp {^u_cg_(\w+)\.u_icg$} $name -> short] && [dict exists $units u_$short]} {
      set unit($id) u_$short
      set class unit_gates
    } elseif {[regexp {^clockgate\$_\d+$} $name]} {
      lappend synthesis_gates $inst
      set class synthesis_gates
    }
  } else {
    set kind($id) cell
    foreach {pattern rule} $name_rules {
      if {[regexp $pattern $name]} {
        set class $rule
        break
      }
    }
    if {$class eq "port_buffers" && [regexp {(\d+)$} $name -> number]} {
      lappend port_buffer_numbers $number
    } elseif {$class eq "rebuffer"} {
      lappend rebuffers $inst
    } elseif {$class eq "synthesis"} {
      lappend synthesis_cells $inst
    }
  }
  if {$class eq ""} {
    lappend unclassified "$name ($master)"
    continue
  }
  set class_of($id) $class
}

# Design repair in the timing-driven placement puts in its buffers before the port buffers, and setup
# repair after them. Instance numbers only grow through the flow, so the first port buffer's number
# tells the two apart.
if {[llength $rebuffers]} {
  if {![llength $port_buffer_numbers]} {
    error "rebuffer cells but no port buffers to tell design repair from setup repair"
  }
  set first_port_buffer [tcl::mathfunc::min {*}$port_buffer_numbers]
  foreach inst $rebuffers {
    regexp {(\d+)$} [$inst getName] -> number
    set class_of([$inst getId]) [expr {$number < $first_port_buffer ? "placement_buffers" : "setup_buffers"}]
  }
}

# Drivers and inputs of every cell
foreach inst [$block getInsts] {
  set id [$inst getId]
  set inst_of($id) $inst
  set inputs($id) {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set driver([$net getId]) $id
    } elseif {[$iterm isInputSignal]} {
      lappend inputs($id) [$net getId]
    }
  }
}

# Synthesis cells: buffers, inverters at a flop's QN, D or SI or at a scan output, and logic. The walk
# passes buffers and the inverter pairs of repair. Repair can move a flop's loads off the inverter behind
# it, which then keeps only the scan path.
proc passes {id} {
  global inst_of class_of
  if {[string match BUF* [[$inst_of($id) getMaster] getName]]} {
    return 1
  }
  if {![info exists class_of($id)]} {
    return 0
  }
  return [expr {$class_of($id) in {placement_buffers slew_buffers setup_buffers hold_buffers}}]
}

proc flop_behind {net} {
  global driver kind inst_of
  while {[info exists driver([$net getId])]} {
    set id $driver([$net getId])
    if {[info exists kind($id)] && $kind($id) eq "flop"} {
      return 1
    }
    if {![passes $id]} {
      return 0
    }
    set net [[$inst_of($id) findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc flop_ahead {net} {
  global kind scan_out_port
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[lindex [split [$bterm getName] {[}] 0] eq $scan_out_port} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set id [$inst getId]
      if {[info exists kind($id)] && $kind($id) eq "flop" && [[$iterm getMTerm] getName] in {D SI}} {
        return 1
      }
      if {[passes $id]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return 0
}

foreach inst $synthesis_cells {
  set id [$inst getId]
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    set class_of($id) synthesis_buffers
  } elseif {[match_any $master $inverter_masters]} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {($input ne "NULL" && [flop_behind $input]) || ($output ne "NULL" && [flop_ahead $output])} {
      set class_of($id) flop_inverters
    } else {
      set class_of($id) logic
    }
  } else {
    set class_of($id) logic
  }
}

# Unit of each synthesis clock gate: the unit of most of the flops that its clock reaches through buffers
foreach gate $synthesis_gates {
  set votes {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set id [[$iterm getInst] getId]
      if {[info exists kind($id)] && $kind($id) eq "flop"} {
        dict incr votes $unit($id)
      } elseif {[match_any [[[$iterm getInst] getMaster] getName] [concat $buffer_masters $inverter_masters]]} {
        lappend pending [[[$iterm getInst] getFirstOutput] getNet]
      }
    }
  }
  if {![dict size $votes]} {
    lappend unclassified "[$gate getName]: a clock gate that clocks no flop"
    continue
  }
  set unit([$gate getId]) [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}

# Logic by unit: each logic cell goes to the unit of the nearest flop, clock gate, memory or output port
# that it feeds, counted in cells. At equal distance the unit listed first takes it, and the cell is
# counted as shared.
set seeds {}
foreach {name label} $units {
  dict set seeds $name {}
}
foreach id [array names kind] {
  set inst $inst_of($id)
  switch $kind($id) {
    flop {
      set pins [list [$inst findITerm D]]
    }
    gate {
      set pins [list [$inst findITerm ENA]]
    }
    macro {
      set pins {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend pins $iterm
        }
      }
    }
    default {
      continue
    }
  }
  if {![info exists unit($id)] || $unit($id) eq ""} {
    continue
  }
  foreach pin $pins {
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      dict lappend seeds $unit($id) [[$pin getNet] getId]
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach {pattern name} $port_units {
    if {[string match $pattern [$bterm getName]]} {
      dict lappend seeds $name [[$bterm getNet] getId]
      break
    }
  }
}
set queue {}
dict for {name nets} $seeds {
  foreach net [lsort -integer $nets] {
    lappend queue $net $name 0
  }
}
set head 0
while {$head < [llength $queue]} {
  lassign [lrange $queue $head [expr {$head + 2}]] net name depth
  incr head 3
  if {![info exists driver($net)]} {
    continue
  }
  set id $driver($net)
  if {![info exists class_of($id)] || $class_of($id) in {flops ties unit_gates synthesis_gates}} {
    continue
  }
  incr depth
  if {[info exists reached($id)]} {
    if {$reached_depth($id) < $depth || $name in $reached($id)} {
      continue
    }
    lappend reached($id) $name
  } else {
    set reached($id) [list $name]
    set reached_depth($id) $depth
  }
  foreach input $inputs($id) {
    lappend queue $input $name $depth
  }
}
set unit_names [dict keys $units]
set shared 0
foreach id [array names reached] {
  if {[llength $reached($id)] > 1} {
    set reached($id) [lsort -command {apply {{a b} {
      expr {[lsearch $::unit_names $a] - [lsearch $::unit_names $b]}
    }}} $reached($id)]
    if {$class_of($id) eq "logic"} {
      incr shared
    }
  }
  set reached($id) [lindex $reached($id) 0]
}

# Hold buffers by the pin at the end of their chain
proc hold_end {inst} {
  global kind class_of
  set ends {}
  set pending [list [[$inst findITerm Y] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      lappend ends other
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      set id [$sink getId]
      set pin [[$iterm getMTerm] getName]
      if {[info exists kind($id)] && $kind($id) eq "flop"} {
        lappend ends [expr {$pin eq "SI" ? "scan" : "register"}]
      } elseif {[info exists kind($id)] && $kind($id) eq "macro"} {
        lappend ends memory
      } elseif {[info exists class_of($id)] && $class_of($id) eq "flop_inverters"} {
        lappend ends register
      } elseif {[passes $id]} {
        lappend pending [[$sink findITerm Y] getNet]
      } else {
        lappend ends other
      }
    }
  }
  foreach end {scan register memory} {
    if {$end in $ends} {
      return $end
    }
  }
  return other
}

set hold_ends {scan 0 register 0 memory 0 other 0}
foreach id [array names class_of] {
  if {$class_of($id) eq "hold_buffers"} {
    dict incr hold_ends [hold_end $inst_of($id)]
  }
}

# Counts
set counts {}
set unit_counts {}
foreach {name label} $classes {
  dict set counts $name 0
}
foreach {name label} $units {
  dict set unit_counts $name {flops 0 logic 0}
}
foreach id [array names class_of] {
  set class $class_of($id)
  dict incr counts $class
  if {$class eq "flops"} {
    dict update unit_counts $unit($id) entry { dict incr entry flops }
  } elseif {$class eq "logic"} {
    if {![info exists reached($id)]} {
      set inst $inst_of($id)
      lappend unclassified "[$inst getName] ([[$inst getMaster] getName]): logic that feeds no flop, memory or port"
      continue
    }
    dict update unit_counts $reached($id) entry { dict incr entry logic }
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {[llength $unclassified]} {
  check_fail classes "[llength $unclassified] cells in no class, first [lindex $unclassified 0]"
}
if {$total != $placed} {
  check_fail classes "classes hold $total cells of $placed placed"
}

# The stage logs' own counts of what each step put in
set log_rules {
  taps          {TAP-000[45]\] Inserted (\d+) }
  port_buffers  {RSZ-002[78]\] Inserted (\d+) }
  tree_buffers  {CTS-0018\]\s+Created (\d+) clock buffers}
  hold_buffers  {RSZ-0032\] Inserted (\d+) hold buffers}
}
set logged {}
foreach {name pattern} $log_rules {
  dict set logged $name 0
}
set logged_placed ""
foreach log $log_files {
  set file [open $log]
  foreach line [split [read $file] "\n"] {
    foreach {name pattern} $log_rules {
      if {[regexp $pattern $line -> number]} {
        dict incr logged $name $number
      }
    }
    regexp {^\S+: (\d+) placed cells,} $line -> logged_placed
  }
  close $file
}
set port_buffers_named 0
foreach id [array names class_of] {
  if {$class_of($id) eq "port_buffers" && [regexp {^(input|output)\d+$} [$inst_of($id) getName]]} {
    incr port_buffers_named
  }
}
set found [dict create taps $taps port_buffers $port_buffers_named \
  tree_buffers [dict get $counts tree_buffers] hold_buffers [dict get $counts hold_buffers]]
set agreement {}
# Later setup repair can take out a hold buffer, so the layout may hold fewer than the logs put in
foreach {name pattern} $log_rules {
  set in_layout [dict get $found $name]
  set in_logs [dict get $logged $name]
  if {$in_layout != $in_logs && !($name eq "hold_buffers" && $in_layout < $in_logs)} {
    check_fail logs "$name: $in_layout in the layout, $in_logs in the logs"
  }
  lappend agreement "[string map {_ { }} $name] $in_layout[expr {$in_layout != $in_logs ? " (of $in_logs put in)" : ""}]"
}
if {$logged_placed eq ""} {
  check_fail logs "no line of placed cells in the logs"
} elseif {$logged_placed != $placed} {
  check_fail logs "$placed placed cells in the layout, $logged_placed in the last stage's log"
}

# Report
proc grouped {number} {
  regsub -all {\d(?=(\d{3})+$)} $number {&,}
}
set lines {}
lappend lines "Placed cells by class in $def_file"
lappend lines "A placed cell is a standard cell other than fill, decap and tap cells. Macros are not counted."
lappend lines ""
lappend lines [format "%-40s %8s %8s" unit flops logic]
foreach {name label} $units {
  lappend lines [format "%-40s %8s %8s" "$name ($label)" \
    [grouped [dict get $unit_counts $name flops]] [grouped [dict get $unit_counts $name logic]]]
}
lappend lines ""
lappend lines [format "%-40s %8s" class cells]
foreach {name label} $classes {
  lappend lines [format "%-40s %8s" $label [grouped [dict get $counts $name]]]
}
lappend lines [format "%-40s %8s" "placed cells" [grouped $total]]
lappend lines ""
lappend lines "Hold buffers by the end of their chain:"
foreach {end label} {
  scan     {a flop's scan input}
  register {a flop's D, or the inverter before it}
  memory   {a memory input}
  other    {logic or a port}
} {
  lappend lines [format "  %-38s %8s" $label [grouped [dict get $hold_ends $end]]]
}
lappend lines ""
lappend lines "[grouped $shared] logic cells are as near to a second unit as to the one that counts them."
lappend lines ""
lappend lines [format "%-40s %8s" "tap cells" [grouped $taps]]
lappend lines [format "%-40s %8s" "fill and decap cells" [grouped $physical]]
lappend lines [format "%-40s %8s" "macros" [grouped $macros]]
if {[llength $check_failures] == 0} {
  lappend lines ""
  lappend lines "The stage logs give the same counts: [join $agreement {, }], placed cells $logged_placed."
}
puts [join $lines "\n"]
if {[llength $check_failures] == 0} {
  set file [open $report_file w]
  puts $file [join $lines "\n"]
  close $file

  # Class of each placed cell, for the reports by cause and the power by group
  if {[info exists ::env(CHECK_INSTANCES)] && $::env(CHECK_INSTANCES) ne ""} {
    set file [open $::env(CHECK_INSTANCES) w]
    puts $file "instance\tmaster\tclass\tunit"
    foreach id [lsort -integer [array names class_of]] {
      set inst $inst_of($id)
      set unit_name [expr {[info exists reached($id)] ? $reached($id) : ([info exists unit($id)] ? $unit($id) : "")}]
      puts $file "[$inst getName]\t[[$inst getMaster] getName]\t$class_of($id)\t$unit_name"
    }
    close $file
  }
  check_pass report "[grouped $total] placed cells in [llength [dict keys $counts]] classes, written to $report_file"
}

} message]} {
  check_abort $check_name $message
}
check_finish $check_name
