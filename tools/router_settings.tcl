# ==============================================================================
# router_settings.tcl
# Timer settings of every router session
# ==============================================================================

# The router times the inputs of a gate that carry one signal as switching
# together, which made some arcs 15 ps faster than sign-off's timer, which
# times each input alone. Both then read the same hold slack.
set_joint_inputs 0
