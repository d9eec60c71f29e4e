# Scan targets on a placed DEF: chains traced through the scan flops' SI pins, lengths, clock domains, coverage
source scripts/check_lib.tcl
set check_name check_scan
set def_file [check_env $check_name CHECK_DEF]
set block [check_load $check_name $def_file]

proc net_of {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : $net}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_of {inst pin} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ($pin eq "" || [[$iterm getMTerm] getName] eq $pin)} {
      return $iterm
    }
  }
  return ""
}

# Scan inputs and block outputs reached from a net through buffers and inverters
proc scan_sinks {net parity {seen {}}} {
  global scan_flop_masters buffer_masters inverter_masters scan_out_port
  set found {}
  if {[lsearch -exact $seen $net] >= 0} {
    return $found
  }
  lappend seen $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[match_any $master $scan_flop_masters]} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list si $inst $parity]
      }
    } elseif {[match_any $master $buffer_masters] || [match_any $master $inverter_masters]} {
      set output [output_of $inst]
      if {$output ne "" && [net_of $output] ne ""} {
        set flip [match_any $master $inverter_masters]
        lappend found {*}[scan_sinks [net_of $output] [expr {$parity ^ $flip}] $seen]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match "${scan_out_port}\\\[*" [$bterm getName]]} {
      lappend found [list port $bterm $parity]
    }
  }
  return $found
}

# The port that drives a net through buffers, inverters and clock gates, with the inversions on the way
proc driver_root {net} {
  global buffer_masters inverter_masters clock_gate_masters root_memo
  set key [$net getName]
  if {[info exists root_memo($key)]} {
    return $root_memo($key)
  }
  set root [list "" 0 "undriven net $key"]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [list [$bterm getName] 0 ""]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set input ""
    set flip 0
    if {[match_any $master $clock_gate_masters]} {
      set input [input_of $inst CLK]
    } elseif {[match_any $master $buffer_masters]} {
      set input [input_of $inst ""]
    } elseif {[match_any $master $inverter_masters]} {
      set input [input_of $inst ""]
      set flip 1
    } else {
      set root [list "" 0 "$key comes from [$inst getName] ($master)"]
      break
    }
    if {$input eq "" || [net_of $input] eq ""} {
      set root [list "" 0 "[$inst getName] on $key has an open input"]
      break
    }
    lassign [driver_root [net_of $input]] port parity problem
    set root [list $port [expr {$parity ^ $flip}] $problem]
  }
  set root_memo($key) $root
  return $root
}

if {[catch {

# Registers
set registers {}
set non_scan {}
set exempt {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    if {[match_any [$inst getName] $scan_exempt_registers]} {
      lappend exempt [$inst getName]
      continue
    }
    lappend registers $inst
    if {![match_any [[$inst getMaster] getName] $scan_flop_masters]} {
      lappend non_scan $inst
    }
  }
}
if {[llength $registers] == 0} {
  error "the DEF has no registers"
}

# Chains from scan_in[i] to scan_out[i]
set chain_lines {}
set enable_faults {}
array set chain_of {}
for {set i 0} {$i < $scan_chain_count} {incr i} {
  set item "chain_$i"
  set bterm [$block findBTerm "$scan_in_port\[$i\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    check_fail $item "no connected port $scan_in_port\[$i\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set parity 0
  set domains {}
  set fault ""
  set last "$scan_in_port\[$i\]"
  while {1} {
    set sinks [scan_sinks $net 0]
    set flops [lsearch -all -inline -index 0 $sinks si]
    set ports [lsearch -all -inline -index 0 $sinks port]
    if {[llength $flops] == 1 && [llength $ports] == 0} {
      lassign [lindex $flops 0] kind flop way
      set flop_name [$flop getName]
      if {[info exists chain_of($flop_name)]} {
        set fault "$flop_name after $last is already on chain $chain_of($flop_name)"
        break
      }
      set chain_of($flop_name) $i
      incr length
      # SDFH flops shift the complement of SI
      set parity [expr {$parity ^ $way ^ 1}]
      lassign [driver_root [net_of [input_of $flop CLK]]] clock clock_flip problem
      if {$problem ne ""} {
        set fault "clock of $flop_name: $problem"
        break
      }
      if {[lsearch $clock_ports $clock] < 0} {
        set fault "$flop_name is clocked from $clock"
        break
      }
      lappend domains [expr {$clock_flip ? "$clock inverted" : $clock}]
      set enable [input_of $flop SE]
      if {$enable eq "" || [net_of $enable] eq ""} {
        set enable_root [list "" 0 "open SE pin"]
      } else {
        set enable_root [driver_root [net_of $enable]]
      }
      lassign $enable_root enable_port enable_flip problem
      if {$enable_port ne $scan_enable_port || $enable_flip} {
        lappend enable_faults "SE of $flop_name: [expr {$problem ne "" ? $problem : "driven from $enable_port"}]"
      }
      set output [output_of $flop]
      if {$output eq "" || [net_of $output] eq ""} {
        set fault "$flop_name has an open output"
        break
      }
      set net [net_of $output]
      set last $flop_name
    } elseif {[llength $flops] == 0 && [llength $ports] == 1} {
      lassign [lindex $ports 0] kind port way
      set parity [expr {$parity ^ $way}]
      if {[$port getName] ne "$scan_out_port\[$i\]"} {
        set fault "ends at [$port getName]"
      }
      break
    } else {
      set fault "after $last the chain reaches [llength $flops] scan inputs and [llength $ports] outputs"
      break
    }
  }
  set domains [lsort -unique $domains]
  if {$fault eq "" && $length > 0} {
    lappend chain_lines "$i $length $parity [join $domains +]"
  }
  if {$fault ne ""} {
    check_fail $item $fault
  } elseif {$length == 0} {
    check_fail $item "holds no flop"
  } elseif {$length > $scan_chain_max_flops} {
    check_fail $item "$length flops, limit $scan_chain_max_flops"
  } elseif {[llength $domains] != 1} {
    check_fail $item "$length flops on clocks [join $domains {, }]"
  } else {
    check_pass $item "$length flops on [lindex $domains 0][expr {$parity ? ", inverting" : ""}]"
  }
}

# Every register on exactly one chain, every scan enable from the port
set missing {}
foreach inst $registers {
  if {![info exists chain_of([$inst getName])]} {
    lappend missing [$inst getName]
  }
}
if {[llength $non_scan] > 0} {
  check_fail coverage "[llength $non_scan] registers are not scan flops, first [[lindex $non_scan 0] getName]\
    ([[[lindex $non_scan 0] getMaster] getName])"
} elseif {[llength $missing] > 0} {
  check_fail coverage "[llength $missing] of [llength $registers] registers are on no chain, first [lindex $missing 0]"
} else {
  check_pass coverage "all [llength $registers] registers on one chain each, [llength $exempt] exempt by name"
}
if {[llength $enable_faults] > 0} {
  check_fail scan_enable "[llength $enable_faults] flops, first [lindex $enable_faults 0]"
} else {
  check_pass scan_enable "every chained flop's SE comes from $scan_enable_port"
}

# The flow's scan settings
set flow_count 0
foreach {clock count} [flow_setting scan_chains_per_clock] {
  incr flow_count $count
}
set flow_limit [flow_setting scan_chain_limit]
if {$flow_count != $scan_chain_count || $flow_limit > $scan_chain_max_flops} {
  check_fail flow_scan "the flow stitches $flow_count chains of up to $flow_limit flops"
} else {
  check_pass flow_scan "the flow stitches $flow_count chains of up to $flow_limit flops"
}

# Chain list for the shift simulation
if {[info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS) ne ""} {
  set out [open $::env(CHECK_CHAINS) w]
  puts $out "# chain flops inversions clock"
  puts $out [join $chain_lines "\n"]
  close $out
}

} message]} {
  check_abort $check_name $message
}
check_finish $check_name
