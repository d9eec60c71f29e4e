# Stage: scan chains stitched by location after the first placement
source flow/lib/common.tcl
flow_setup
flow_load 3_1_prestitch

set block [ord::get_db_block]

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst getFirstInput]}]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Register or port that drives a net, through buffers only
proc data_source {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return port }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { return $inst }
    if {![string match BUF* $master]} { return "" }
    set net [[$inst getFirstInput] getNet]
  }
  return ""
}

# Flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} { error "scan stitch: no clock port found behind [$inst getName]" }
  dict lappend domains $root $inst
}
set domain_of {}
dict for {root insts} $domains { foreach inst $insts { dict set domain_of $inst $root } }

# A first synchronizer stage samples a port or a flop of the other domain, and ends no chain
proc first_stage {inst} {
  global domain_of asynchronous_inputs
  set net [[$inst findITerm D] getNet]
  set source [data_source $net]
  if {$source eq "port"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $asynchronous_inputs} { return 1 }
    }
    return 0
  }
  if {$source eq ""} { return 0 }
  expr {[dict get $domain_of $source] ne [dict get $domain_of $inst]}
}

# Chains per domain, as the block's settings fix them
set roots [dict keys $scan_chains_per_clock]
foreach root [dict keys $domains] {
  if {$root ni $roots} { error "scan stitch: no chains are set aside for the flops of $root" }
}

# Order by location
# The flops of a domain are cut into vertical strips, one for each chain. A chain climbs the west half
# of its strip and comes down the east half, so that both ends lie near the south edge.
proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set chains {}
foreach root $roots {
  if {![dict exists $domains $root]} { error "scan stitch: no flops on $root" }
  set located [lmap inst [dict get $domains $root] { list $inst {*}[location $inst] }]
  set located [lsort -integer -index 1 $located]
  set count [dict get $scan_chains_per_clock $root]
  set size [expr {int(ceil(double([llength $located]) / $count))}]
  if {$size > $scan_chain_limit} { error "scan stitch: $root needs chains of $size flops" }
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $located [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    if {![llength $strip]} { error "scan stitch: too few flops on $root for $count chains" }
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set order [lmap entry [concat $up $down] { lindex $entry 0 }]
    # Move first synchronizer stages off the end of the chain
    set tail {}
    while {[llength $order] > 1 && [first_stage [lindex $order end]]} {
      lappend tail [lindex $order end]
      set order [lrange $order 0 end-1]
    }
    if {[first_stage [lindex $order end]]} { error "scan stitch: a chain of $root holds only first synchronizer stages" }
    set order [concat [lrange $order 0 end-1] $tail [lindex $order end]]
    lappend chains [list [lindex $strip 0 1] $root $order]
  }
}

# Output net of a flop, made if the flop drives nothing yet
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Port net, freed from any constant that the netlist gave it
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan stitch: no port $name" }
  set net [$bterm getNet]
  if {$net ne "NULL" && [$bterm getIoType] eq "OUTPUT"} {
    $bterm disconnect
    set net "NULL"
  }
  return $net
}

# Stitch
# Chain i runs from scan_in[i] to scan_out[i]; the chains of a clock are numbered west to east.
set report {}
set index 0
foreach chain $chains {
  lassign $chain x root order
  set input_net [port_net "scan_in\[$index\]"]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in\[$index\]"]
    [$block findBTerm "scan_in\[$index\]"] connect $input_net
  }
  set previous $input_net
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst]
  }
  port_net "scan_out\[$index\]"
  [$block findBTerm "scan_out\[$index\]"] connect $previous
  lappend report [format "%2d %-10s %4d %s" $index $root [llength $order] [[lindex $order end] getName]]
  incr index
}

# The scan outputs were tied low through buffers in the netlist. Taken off their ports, these drive nothing.
puts "scan stitch: [flow_remove_idle_drivers] buffers and tie cells that drive nothing removed"

set file [open $results/scan_chains.txt w]
puts $file "chain clock     flops last"
puts $file [join $report "\n"]
close $file
puts "scan stitch: [llength $chains] chains, [dict size $domain_of] flops"
foreach root $roots { puts "  $root: [dict get $scan_chains_per_clock $root] chains, [llength [dict get $domains $root]] flops" }
flow_save 3_2_stitch
