# Targets of metal-only ECO 3 on the 1.0 GHz grade: ECO 2's, with the spares that ECO 3 used off the spare list
source scripts/targets_eco2.tcl

# Spare cells that the edit stage gave to ECO 3's patch (eco/spares_used.txt of the build)
set eco3_used_spares {spare_12_7 spare_14_2 spare_18_7 spare_23_1 spare_23_2 spare_24_2 spare_25_7}
set eco_spare_names [lmap name $eco_spare_names {
  if {[lsearch -exact $eco3_used_spares $name] >= 0} continue
  set name
}]
set eco_function_names [concat $eco_function_names $eco3_used_spares]

# Latest fall of each handshake output after rst_core_n falls, in ps at any corner (interface, Resets)
set reset_output_bounds {sample_ready 750 sym_valid 650 rpt_valid 650}
