# Stage: flops to scan flops, and clock gates opened by the scan enable
source flow/lib/common.tcl
flow_setup
flow_load 2_1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan swap: no net scan_en" }

# Each flop is rebuilt on its scan twin under its own name, so registers keep their names.
# The scan flop has QN only, like the flop it replaces, so the chains invert at every stage.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $master_name -> flop vt]} continue
  if {![dict exists $scan_flop_map $flop]} { error "scan swap: no scan twin for $master_name" }
  set scan_master [$db findMaster [dict get $scan_flop_map $flop]_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan_inst setLocation {*}$location
    $scan_inst setOrient $orient
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

# Clock gates that synthesis inferred have their test enable tied low; scan_en opens them in shift
set opened 0
foreach inst [flow_instances_of ICGx*] {
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net ne "NULL" && [$net getName] eq "scan_en"} continue
  set tied 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
    }
  }
  if {!$tied} { error "scan swap: test enable of [$inst getName] is neither scan_en nor tied low" }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr opened
}

flow_remove_idle_ties

global_connect
puts "scan swap: $swapped flops swapped, $opened inferred clock gates opened by scan_en"
flow_save 2_2_scan_swap
