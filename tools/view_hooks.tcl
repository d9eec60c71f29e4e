# Settings of the place-and-route tool for the hand-off views, sourced by flow/lib/views.tcl

# Inputs of a gate that carry one signal are timed one by one, as sign-off's timer and the views' read-back
# do. laypnr's default (set_joint_inputs 1) times them as switching together, which made release 1.3's AHB
# hold checks of grade 1G1 15.6 to 17.6 ps longer in the Liberty view than in flat timing.
proc hook_view_timing {} {
  set_joint_inputs 0
}
