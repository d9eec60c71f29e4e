# Fanout of the combiner's registers: input pins and block outputs on each net that one of them drives
source scripts/check_lib.tcl
set check_name check_fanout
set def_file [check_env $check_name CHECK_DEF]
set block [check_load $check_name $def_file]

if {[catch {

set registers 0
set worst_count -1
set worst ""
set over {}
foreach inst [$block getInsts] {
  if {![string match "${combiner_prefix}*" [$inst getName]] || ![is_register $inst]} {
    continue
  }
  incr registers
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    # a buffer on the net is one sink, whatever it drives
    set sinks 0
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal]} {
        incr sinks
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr sinks
      }
    }
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$sinks > $worst_count} {
      set worst_count $sinks
      set worst $pin
    }
    if {$sinks > $combiner_fanout_max} {
      lappend over "$pin drives $sinks"
    }
  }
}
if {$registers == 0} {
  error "no register named ${combiner_prefix}* in $def_file"
}
if {[llength $over] > 0} {
  check_fail combiner_fanout "[llength $over] registers over $combiner_fanout_max sinks, first [lindex $over 0]"
} else {
  check_pass combiner_fanout "$registers registers, largest fanout $worst_count ($worst), limit $combiner_fanout_max"
}

} message]} {
  check_abort $check_name $message
}
check_finish $check_name
