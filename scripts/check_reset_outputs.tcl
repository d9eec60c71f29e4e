# Fall of the handshake outputs after rst_core_n falls, on a routed layout at one corner
# The synchronized core reset gates sample_ready, sym_valid and rpt_valid from metal-only ECO 3 on. Its fall comes
# through the synchronizer's asynchronous clear, which the timer passes by unless preset and clear arcs are
# enabled, so sign-off's timing does not see these paths. This check times them with those arcs and holds the
# delay from the pin to each port to the bound that the interface gives the sender.
source scripts/check_lib.tcl
set check_name reset_outputs
set def_file [check_env $check_name CHECK_DEF]
set corner [check_env $check_name RESET_CORNER]
set spef_file [check_env $check_name RESET_SPEF]
set sdc_file [check_env $check_name RESET_SDC]
if {![info exists reset_output_bounds]} {
  check_abort $check_name "the targets set no reset_output_bounds"
}
if {$corner ni {slow fast}} {
  check_abort $check_name "corner $corner is neither slow nor fast"
}
foreach file [list $spef_file $sdc_file] {
  if {![file readable $file]} {
    check_abort $check_name "cannot read $file"
  }
}

# Libraries of this corner alone
set setup [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/sedge_rad/setup.tcl"}]
if {[catch {
  interp create corner_settings
  corner_settings eval [list source $setup]
  set libs [concat [corner_settings eval [list set ${corner}_libs]] [corner_settings eval {set macro_libs}]]
  interp delete corner_settings
} message]} {
  check_abort $check_name "flow settings $setup: $message"
}
foreach lib $libs {
  if {![file readable $lib]} {
    check_abort $check_name "cannot read $lib"
  }
  read_liberty $lib
}
set block [check_load $check_name $def_file]
if {[catch {read_spef $spef_file} message]} {
  check_abort $check_name "reading $spef_file failed ($message)"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  check_abort $check_name "reading $sdc_file failed ($message)"
}
set sta_preset_clear_arcs_enabled 1
sta::find_timing -full_update

# Latest fall at each port less the pin's fall
if {[catch {
  dict for {port bound} $reset_output_bounds {
    set ends [find_timing_paths -from [get_ports rst_core_n] -to [get_ports $port] -path_delay max -group_path_count 1]
    if {[llength $ends] == 0} {
      check_fail $port "no path from rst_core_n"
      continue
    }
    set points [get_property [lindex $ends 0] points]
    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set text [format "%.1f ps from rst_core_n at the %s corner, bound %s ps" $delay $corner $bound]
    if {$delay <= $bound} { check_pass $port $text } else { check_fail $port $text }
  }
} message]} {
  check_abort $check_name $message
}
check_finish $check_name
