# Share of SLVT cells among the standard cells, without taps, fill and decap
source scripts/check_lib.tcl
set check_name check_vt
set def_file [check_env $check_name CHECK_DEF]
set block [check_load $check_name $def_file]

if {[catch {

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  if {![is_logic $inst]} {
    continue
  }
  incr cells
  if {[string match "*$slvt_suffix" [[$inst getMaster] getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  error "no standard cells in $def_file"
}
set share [expr {100.0 * $slvt / $cells}]
set figure [format "%d of %d standard cells (%.1f%%), limit %s%%" $slvt $cells $share $slvt_max_pct]
if {$share > $slvt_max_pct} {
  check_fail slvt_share $figure
} else {
  check_pass slvt_share $figure
}

} message]} {
  check_abort $check_name $message
}
check_finish $check_name
