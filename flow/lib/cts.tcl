# Stage: clock tree, FLOW_CTS_PASS tree (build it) or repair (timing behind the tree)
source flow/lib/common.tcl
source flow/lib/checks.tcl
source $block_dir/clock.tcl
flow_setup

if {$::env(FLOW_CTS_PASS) eq "tree"} {
  flow_load 3_place
  flow_read_constraints
  flow_hook after_constraints
  set block [ord::get_db_block]

  # Memory clock pins off the tree
  set detached {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $memory_clock_pins $master]} continue
    foreach pin [dict get $memory_clock_pins $master] {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} { error "cts: [$inst getName]/$pin has no clock" }
      lappend detached [list $iterm [$net getName]]
      $iterm disconnect
    }
  }

  set_wire_rc -clock -layer $clock_wire_layer
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

  # Memory clock pins onto the nearest leaf of their own tree
  proc leaf_nets {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set registers 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
          lappend pending [[$inst getFirstOutput] getNet]
        } elseif {[string match SDFH* $master]} {
          incr registers
        }
      }
      if {$registers} { lappend leaves $net }
    }
    return $leaves
  }
  # Each memory pin takes a leaf of its own: two 25 fF pins on one leaf slowed its edges past the
  # clock slew limit at the typical corner.
  set taken {}
  foreach entry $detached {
    lassign $entry iterm net_name
    set leaves [leaf_nets [$block findNet $net_name]]
    if {![llength $leaves]} { error "cts: no register leaf on $net_name for [[$iterm getInst] getName]" }
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
      if {[lsearch -exact $taken [$leaf getName]] >= 0} continue
      foreach driver [$leaf getITerms] {
        if {![$driver isOutputSignal]} continue
        lassign [$driver getAvgXY] found dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $leaf] }
      }
    }
    if {$best eq ""} { error "cts: no free register leaf on $net_name for [[$iterm getInst] getName]" }
    $iterm connect [lindex $best 1]
    lappend taken [[lindex $best 1] getName]

    # A buffer of its own keeps the memory pin's load off the leaf; a bare pin on a leaf still slowed
    # that leaf's register clocks to 77 ps at the typical corner.
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set label [regsub -all {[^A-Za-z0-9_]} $pin_name _]
    insert_buffer -buffer_cell $memory_clock_buffer -load_pins [list $pin_name] \
      -buffer_name ${label}_clock_buffer -net_name ${label}_clock
  }

  # A gated clock of a few registers can be left with no buffer; give it one
  foreach gate [flow_instances_of ICGx*] {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set buffered 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set buffered 1 }
    }
    if {!$buffered} {
      insert_buffer -buffer_cell [lindex $clock_buffers 0] -net [$net getName] \
        -buffer_name [$gate getName]_clock_buffer -net_name [$net getName]_buffered
    }
  }
  detailed_placement
  flow_save 4_1_cts
} else {
  # Port budgets now count from the tree's mean arrival, so the constraints are read afresh
  flow_load 4_1_cts
  set ::clock_tree_built 1
  flow_read_constraints
  flow_hook after_constraints
  estimate_parasitics -placement
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement -verbose
  check_supplies
  estimate_parasitics -placement
  flow_report_timing 4_cts
  report_clock_skew
  flow_save 4_cts
  write_verilog $results/4_cts.v
}
