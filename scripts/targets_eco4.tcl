# Targets of metal-only ECO 4 on the 1.0 GHz grade: ECO 2's, with the spares that ECO 4 used off the spare list
source scripts/targets_eco2.tcl

# Spare cells that the edit stage gave to ECO 4's patch (eco/spares_used.txt of the build)
set eco4_used_spares {spare_14_2 spare_16_2 spare_16_3 spare_16_9 spare_23_1 spare_23_2 spare_23_4 spare_23_8 spare_25_2}
set eco_spare_names [lmap name $eco_spare_names {
  if {[lsearch -exact $eco4_used_spares $name] >= 0} continue
  set name
}]
set eco_function_names [concat $eco_function_names $eco4_used_spares]

# The spare flop that became the core reset synchronizer's middle stage stays out of the chains, like the
# synchronizer's other stages
lappend scan_exempt_registers spare_23_8
