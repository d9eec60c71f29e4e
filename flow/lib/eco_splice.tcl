# Stage: the branch wires of a metal-only ECO spliced into the edited routed database, and its final views.
# Every old wire stays as it was; the branches from the route of the change are added to their nets.
source flow/lib/common.tcl
source flow/lib/checks.tcl
flow_setup
if {[info exists ::env(ECO_TOOL_HOOK)]} { source $::env(ECO_TOOL_HOOK) }
flow_load 6_1_edit

source flow/lib/eco_wiring.tcl
eco_wiring_splice $::env(ECO_BRANCHES)

check_placement -verbose
check_macros
check_supplies
set ::clock_tree_built 1
flow_read_constraints extracted
flow_report_timing 6_final

# Setup and hold slack at the output of each spare cell that the ECO used
set spares {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *_tie [$inst getName]]} continue
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  lappend spares [$inst getName]
}
sta::redirect_file_begin $results/reports/6_final.spares.txt
puts "spare cell output: worst setup slack at the slow corner, worst hold slack at the fast corner (ps)"
foreach name $spares {
  set inst [[ord::get_db_block] findInst $name]
  set pin [get_pins $name/[[[$inst getFirstOutput] getMTerm] getName]]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts [format "%-14s %-22s %8.1f %8.1f" $name [[$inst getMaster] getName] $setup $hold]
}
sta::redirect_file_end
puts "eco: [llength $spares] spare cells drive nets, slack in reports/6_final.spares.txt"

flow_save 6_final
write_verilog $results/6_final.v
