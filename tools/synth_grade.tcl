# Synthesis of a speed grade at the slow corner: gatesyn synth_grade.tcl OUT_DIR SETUP SDC RTL_FILES..
# synth.tcl stays as release 1.2 built the 1.0 GHz grade; this script is the same with the grade's settings and
# constraints as arguments, and the effort and timing settings that the grade's settings give.
lassign $argv out_dir setup sdc
set rtl_files [lrange $argv 3 end]
source $setup
file mkdir $out_dir

set_thread_count 8

# Libraries, macros last
foreach lib $slow_libs { read_liberty $lib }
foreach lib $macro_libs { read_liberty $lib }
set_dont_use $dont_use_cells
set_tie_cells -high $tie_high -low $tie_low

# Registers stay as written, in their own polarity, so the sign-off register check and eqcheck pair them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Enabled register banks get clock gates; the RTL gates stay as instantiated
set_clock_gating -cells $clock_gate_cell

# Memories stay instances of their Liberty cells, also where a simulation model is among the sources
set boxes {}
foreach macro $macro_masters { lappend boxes -blackbox $macro }
read_rtl -top $design {*}$boxes {*}$rtl_files
link_design $design
read_sdc -read_dir /opt/signoff $sdc

# A synthesis period below the clock, where the settings give one, times every path against it with the ports
# at a fifth of it; layout then meets the constraints' clock with the margin that the estimate lacks.
set timing {}
if {[info exists synth_period]} { set timing [list -period $synth_period] }
synthesize -effort $synth_effort {*}$timing -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist $out_dir/$design.v

# Report of cells, area, flops and threshold flavours, counted in the netlist as written
set counts {}
set areas {}
set master_areas {}
set netlist [open $out_dir/$design.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\(} $line -> name]} continue
  if {[string match fake* $name]} {
    set kind macro
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor]} {
    set kind [expr {[regexp {^(DFF|SDF)} $name] ? "flop" : [string match ICG* $name] ? "clock_gate" : "logic"}]
    dict incr counts vt_$flavor
  } else {
    continue
  }
  if {![dict exists $master_areas $name]} {
    dict set master_areas $name [get_property [lindex [get_lib_cells */$name] 0] area]
  }
  dict incr counts $kind
  set area [dict get $master_areas $name]
  dict set areas $kind [expr {[dict exists $areas $kind] ? [dict get $areas $kind] + $area : $area}]
}
close $netlist
set standard [expr {[dict get $counts flop] + [dict get $counts logic] + [dict get $counts clock_gate]}]
set standard_area [expr {[dict get $areas flop] + [dict get $areas logic] + [dict get $areas clock_gate]}]
set slvt_share [expr {100.0 * ([dict exists $counts vt_SL] ? [dict get $counts vt_SL] : 0) / $standard}]
set report [open $out_dir/synth_report.txt w]
puts $report "Synthesis of $design at the slow corner, core_clk at $core_period ps, effort $synth_effort[expr {[info exists synth_period] ? ", all paths at $synth_period ps" : ""}]"
puts $report [format "standard cells %d, %.1f um2" $standard $standard_area]
puts $report [format "  flops %d, %.1f um2" [dict get $counts flop] [dict get $areas flop]]
puts $report [format "  clock gates %d, %.1f um2" [dict get $counts clock_gate] [dict get $areas clock_gate]]
puts $report [format "  logic %d, %.1f um2" [dict get $counts logic] [dict get $areas logic]]
puts $report [format "macros %d, %.1f um2" [dict get $counts macro] [dict get $areas macro]]
foreach vt {R L SL} {
  set count [expr {[dict exists $counts vt_$vt] ? [dict get $counts vt_$vt] : 0}]
  puts $report [format "%-4s cells %6d  %5.1f%%" ${vt}VT $count [expr {100.0 * $count / $standard}]]
}
close $report
report_results
if {$slvt_share > 35.0} { error [format "SLVT cells are %.1f%% of the cells, over the 35%% allowed" $slvt_share] }
