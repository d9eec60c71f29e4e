# Targets of metal-only ECO 2 on the 1.0 GHz grade: the grade's, with the spare cells that ECO 2 left unused off the chains
source scripts/targets.tcl

# Spare cells that the edit stage gave to the patch (eco/spares_used.txt of the build)
set eco2_used_spares {spare_23_3 spare_30_1 spare_30_3 spare_30_4 spare_30_5 spare_30_7 spare_30_8 spare_36_1 spare_36_3 spare_37_1 spare_37_3 spare_37_5 spare_37_6 spare_37_8}

# ECO 1 placed 40 groups of nine spare cells and a tie (spare_G_1 to spare_G_9, spare_G_tie). The unused spare
# scan flops (spare_G_8) join no chain, while the two used ones are stitched and held to every chain target.
set eco_spare_names {}
for {set group 0} {$group < 40} {incr group} {
  foreach cell {1 2 3 4 5 6 7 8 9 tie} {
    set name spare_${group}_$cell
    if {[lsearch -exact $eco2_used_spares $name] >= 0} continue
    lappend eco_spare_names $name
    if {$cell == 8} { lappend scan_exempt_registers $name }
  }
}

# Cells of the patches, which the count by class and the power by group show apart from the start cells
set eco_function_names [concat {eco1_* u_regs.u_revision.* u_regs.shadow*168* u_regs.snapshot*168* u_regs.u_cfg_rx.cfg*168*} $eco2_used_spares]
