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

  # Memory clock pins onto branches of their own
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
  # A memory input needs 50 ps of hold. A memory clocked on a leaf, behind a buffer of its own, came about 27 ps
  # after the registers at the fast corner, so every memory input took four or five hold buffers (5,058 in
  # release 1.0). The memory clock pins of each tree get a branch of their own from the tree's root net (the
  # root buffer's output, or the unit clock gate's): on the root buffer's net one driver at their middle, then
  # for each memory its own buffer beside the pin and as many more as bring the pin memory_clock_lead before
  # the registers' mean arrival. A load on the root net delays every register of that tree alike, so the skew between registers
  # does not change. Clocked earlier still, the memory's read data (196 ps after its clock at the fast corner)
  # would fail hold into the registers that capture it. A register to memory path has some 480 ps of setup
  # slack to give.
  estimate_parasitics -placement
  proc pin_arrival {iterm} {
    set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $pin]} { error "cts: no timing pin for [[$iterm getInst] getName]" }
    get_property $pin arrival_max_rise
  }
  proc parent_net {net} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return "NULL" }
      return [[$inst getFirstInput] getNet]
    }
    return "NULL"
  }
  set mean_arrival {}
  foreach entry $detached {
    set net_name [lindex $entry 1]
    if {[dict exists $mean_arrival $net_name]} continue
    set total 0.0
    set count 0
    foreach leaf [leaf_nets [$block findNet $net_name]] {
      foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
          set total [expr {$total + [pin_arrival $iterm]}]
          incr count
        }
      }
    }
    dict set mean_arrival $net_name [expr {$total / $count}]
  }

  proc memory_clock_insert {pins place label} {
    set inst [insert_buffer -buffer_cell $::memory_clock_buffer -load_pins $pins -location $place \
      -buffer_name ${label}_clock_buffer -net_name ${label}_clock]
    if {[catch {$inst getName}]} { set inst [[ord::get_db_block] findInst $inst] }
    return $inst
  }

  set units [$block getDbUnitsPerMicron]
  set branches {}
  foreach entry $detached {
    lassign $entry iterm net_name
    set leaves [leaf_nets [$block findNet $net_name]]
    if {![llength $leaves]} { error "cts: no register leaf on $net_name for [[$iterm getInst] getName]" }
    set tap [lindex $leaves 0]
    while {1} {
      set parent [parent_net $tap]
      if {$parent eq "NULL" || [llength [$parent getBTerms]]} break
      set tap $parent
    }
    $iterm connect $tap

    # The memory's own buffer stands beside its clock pin and keeps the pin's load off the tree
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set label [regsub -all {[^A-Za-z0-9_]} $pin_name _]
    lassign [$iterm getAvgXY] found x y
    set place [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    set buffer [memory_clock_insert [list $pin_name] $place $label]
    dict lappend branches [$tap getName] [list $iterm $buffer $place $label $net_name]
  }

  # One driver for the memories of each tree net. On the root buffer's net it stands at their middle, so
  # that one long wire leaves the root. On a unit clock gate's net it stands beside the gate, so that the
  # gate drives one short stub and its gated registers, whose branches the tree builder balanced without
  # the memories, are not slowed by the long wire to them (in release 1.1 that wire and the memories' own
  # buffers on the correlator's gate net clocked its 1,968 registers some 30 ps after the others).
  dict for {root members} $branches {
    set root_net [$block findNet $root]
    set gate NULL
    foreach iterm [$root_net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    set pins {}
    set xs {}
    set ys {}
    foreach member $members {
      lassign $member iterm buffer place
      lappend pins [$buffer getName]/A
      lappend xs [lindex $place 0]
      lappend ys [lindex $place 1]
    }
    if {$gate ne "NULL"} {
      lassign [$gate getLocation] x y
      set driver_place [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
      set label [regsub -all {[^A-Za-z0-9_]} [$gate getName] _]_memory
    } else {
      set driver_place [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
      set label [regsub -all {[^A-Za-z0-9_]} $root _]_memory
    }
    memory_clock_insert $pins $driver_place $label
  }

  # More buffers ahead of each memory's own, until the pin is memory_clock_lead before the registers
  dict for {root members} $branches {
    foreach member $members {
      lassign $member iterm buffer place label net_name
      set target [expr {[dict get $mean_arrival $net_name] - $memory_clock_lead}]
      for {set added 0} {$added < 8} {incr added} {
        estimate_parasitics -placement
        if {[pin_arrival $iterm] >= $target} break
        set buffer [memory_clock_insert [list [$buffer getName]/A] $place $label]
      }
      puts [format "cts: %s from %s behind %d buffers of its own, %.1f ps, %.1f ps before the registers' mean" \
        [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $root [expr {$added + 1}] [pin_arrival $iterm] \
        [expr {[dict get $mean_arrival $net_name] - [pin_arrival $iterm]}]]
    }
  }

  # A gated clock of a few registers is left on its gate's output with no buffer of its own, as the tree
  # builder balanced it. In release 1.1 a buffer went onto each of those 775 nets after the tree was built,
  # which clocked their 8,222 registers about 19 ps after the others (slow corner, flow extraction).
  # Scan chains along the tree
  source flow/lib/scan_order.tcl
  scan_reorder [tcl::mathop::+ {*}[dict values $scan_chains_per_clock]] $scan_order_window $scan_order_penalty \
    $scan_order_threshold

  detailed_placement
  flow_save 4_1_cts
} else {
  # Port budgets now count from the tree's mean arrival, so the constraints are read afresh
  flow_load 4_1_cts
  set ::clock_tree_built 1
  flow_read_constraints placement
  flow_hook after_constraints
  repair_timing -setup
  flow_repair_hold $hold_margin
  detailed_placement
  check_placement -verbose
  check_supplies
  estimate_parasitics -placement
  flow_report_timing 4_cts
  report_clock_skew
  flow_save 4_cts
  write_verilog $results/4_cts.v
}
