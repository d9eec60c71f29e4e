# Threshold-voltage recovery of the grade: a cell also counts its drivers' slack
# A slower flavour can have more input capacitance, which slows each driver of its inputs and every path through
# that driver. The 1.0 GHz grade's recovery looks only at the moved cell's own outputs (routed repair runs after
# it, and release 1.2 signed off so). Here a cell is taken as having the worst slack of its outputs and of its
# drivers' outputs, so it moves only where both keep more than the guard, before and after the move.
proc flow_inst_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      set slack [flow_pin_slack $iterm]
      if {$slack < $worst} { set worst $slack }
    } elseif {[$iterm isInputSignal]} {
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set slack [flow_pin_slack $driver]
        if {$slack < $worst} { set worst $slack }
      }
    }
  }
  return $worst
}
