# Settings of the place-and-route tool that OpenROAD lacks, sourced by the flow's stages

proc hook_after_constraints {} {
  # Keep the reset gates that synthesis put before registers, so resets stay provable
  set_opt_config -keep_reset_gates 1
}
