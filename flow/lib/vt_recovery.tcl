# Power recovery by threshold voltage, on the routed database with extracted parasitics: logic cells (no flops,
# clock gates, ties or cells on a clock net) move one step at a time along steps ({from to} suffixes of master
# names, such as {_SL _L}) to a slower and less leaky flavour of the same footprint, where the worst setup slack
# through them stays above guard. Cells are taken from the most slack down, and a move that leaves less than
# guard is taken back. The flavours share their layout but for the implants, so no wire changes.

# Worst setup slack through an instance pin (an ITerm), or through any output of an instance
proc flow_pin_slack {iterm} {
  set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {![llength $pin]} { return 1e9 }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} { return 1e9 }
  return $slack
}
proc flow_inst_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set slack [flow_pin_slack $iterm]
    if {$slack < $worst} { set worst $slack }
  }
  return $worst
}
# Returns how many cells moved
proc flow_raise_vt {steps guard} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set total 0
  foreach step $steps {
    lassign $step from to
    set candidates {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set name [$master getName]
      if {![string match *$from $name] || [regexp {^(SDF|DFF|DHL|DLL|ICG|TIE)} $name]} continue
      if {[$inst isDoNotTouch]} continue
      set clock 0
      set outputs 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        incr outputs
        if {[[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
      }
      if {$clock || !$outputs} continue
      set other [$db findMaster [string range $name 0 end-[string length $from]]$to]
      if {$other eq "NULL"} continue
      set slack [flow_inst_slack $inst]
      if {$slack > $guard} { lappend candidates [list $slack $inst $master $other] }
    }
    set kept 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
      lassign $candidate slack inst master other
      replace_cell [$inst getName] [$other getName]
      if {[flow_inst_slack $inst] < $guard} {
        replace_cell [$inst getName] [$master getName]
      } else {
        incr kept
      }
    }
    puts "raise_vt: $from to $to: [llength $candidates] cells with more than $guard of slack, $kept moved"
    incr total $kept
  }
  return $total
}
