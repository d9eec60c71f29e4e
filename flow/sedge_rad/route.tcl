# Sedge-RAD routing settings

# Global-route capacity held back on the lower layers, which the cells' pins and the rails' vias crowd
set routing_adjustments {M2 0.5 M3 0.35 M4 0.2 M5 0.2 M6 0.1 M7 0.1}

# Fill
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${cell}_ASAP7_75t_$vt }
}
