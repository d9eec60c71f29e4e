# Placement-estimated parasitics of a stand-in layout, written as SPEF for the clock figures
source flow/sedge_rad/setup.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_def $::env(STANDIN_DEF)
source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $::env(STANDIN_SPEF)
