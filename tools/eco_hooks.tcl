# Settings of the place-and-route tool for the ECO stage, sourced by it after the flow's own hooks

# Repair on an ECO's routed database: no start cell moves, and the placement is not redone around the patch
proc hook_eco_options {} {
  return {-skip_cell_moves -skip_placing_again}
}
