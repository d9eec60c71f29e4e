# Settings of the place-and-route tool that OpenROAD lacks, sourced by the flow's stages

proc hook_after_constraints {} {
  # Keep the reset gates that synthesis put before registers, so resets stay provable
  set_opt_config -keep_reset_gates 1
  # Timing-driven placement and setup repair give the slack beyond their target back for area and power
  set_opt_config -spend_slack 1
}

# Hold repair pads only the ends that miss the margin. By default laypnr's repair_timing also keeps slack in
# hand at ends that already meet it, which put 1,015 buffers on memory read data with 70 ps of hold to spare.
proc hook_hold_options {} {
  return {-hold_missed_only}
}

# Repair on the routed database: laypnr's repair_routed_timing repairs on extracted parasitics, routes the
# changes and extracts again, in rounds
proc hook_routed_repair {setup_margin hold_margin extract_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args $extract_args \
    -hold_args [hook_hold_options]
}
