# Targets of metal-only ECO 4 on speed grade 1G1: ECO 2's, with the spares that ECO 4 used off the spare list
source scripts/targets_1g1_eco2.tcl

# Spare cells that the edit stage gave to ECO 4's patch (eco/spares_used.txt of the build)
set eco4_used_spares {spare_14_1 spare_14_2 spare_15_1 spare_15_3 spare_15_8 spare_16_1 spare_16_2 spare_16_3 spare_16_4 spare_22_8 spare_23_1 spare_23_2 spare_23_7 spare_30_2 spare_32_2 spare_32_7}
set eco_spare_names [lmap name $eco_spare_names {
  if {[lsearch -exact $eco4_used_spares $name] >= 0} continue
  set name
}]
set eco_function_names [concat $eco_function_names $eco4_used_spares]
# The gate that drove the combiner clock gate's old enable, which the patch leaves without a load
lappend eco_function_names _115290_

# The spare flops that became the core reset's two plain stages stay out of the chains, like the synchronizer
lappend scan_exempt_registers spare_22_8 spare_15_8
