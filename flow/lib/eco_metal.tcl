# Stage: the edits of a metal-only ECO on a routed database. No cell is added, removed, moved or resized: spare
# cells are rewired into the patch, each pin that leaves a net takes only its own stub of wire, and the pins that
# join nets are written out for the branch route of the next stage.
source flow/lib/common.tcl
source flow/lib/checks.tcl
flow_setup
if {[info exists ::env(ECO_TOOL_HOOK)]} { source $::env(ECO_TOOL_HOOK) }
read_db $::env(FLOW_BASE)/6_final.odb
set ::clock_tree_built 1
flow_read_constraints extracted

set block [ord::get_db_block]
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

source flow/lib/eco_edit.tcl
source flow/lib/eco_wiring.tcl
source flow/lib/eco_spare.tcl
source $::env(ECO_FOUND)
foreach edits $::env(ECO_EDITS) { source $edits }
eco_spare_apply

# The spares used, by type and group, and those left with the group ties. A spare that an earlier metal-only ECO
# used is neither used here nor left.
set idle_at_start {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [lsearch -exact $eco_spare_used $inst] >= 0} continue
  if {[string match *_tie [$inst getName]] || [eco_spare_free $inst]} {
    lappend idle_at_start $inst
  }
}
puts "eco: spare assignment (cell, type, spare, group, x um, y um, wire estimate um)"
foreach row $eco_spare_table { puts "eco:   [join $row {  }]" }
set left {}
foreach inst $idle_at_start {
  if {[string match *_tie [$inst getName]]} continue
  dict incr left [[$inst getMaster] getName]
}
puts "eco: [llength $eco_spare_used] spare cells used, left: [join [lmap {master count} $left {list $master $count}] {, }]"
file mkdir $results/eco
set used_file [open $results/eco/spares_used.txt w]
puts $used_file [join [lsort [lmap inst $eco_spare_used {$inst getName}]] "\n"]
close $used_file
set left_file [open $results/eco/spares_left.txt w]
foreach inst $idle_at_start { puts $left_file [$inst getName] }
close $left_file

# The new registers and the spare flops that hold them, for the proof of the changed cones
set register_file [open $results/eco/registers.txt w]
foreach {cell register} $eco_spare_registers {
  puts $register_file "$register [[dict get $eco_spare_assigned $cell] getName]"
}
close $register_file

# Nothing but connections may differ from the start
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} { error "eco: cell $name was added" }
  if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "eco: cell $name was resized or moved"
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} { error "eco: cells were removed" }

eco_wiring_write_changes $results/eco/changes.txt
flow_save 6_1_edit
write_verilog $results/6_1_edit.v
