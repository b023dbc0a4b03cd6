# ==============================================================================
# lowpower_slew.tcl
# ECO edits of the low-power level: slew on the routed wires
# ==============================================================================

# Hold repair runs last in the flow's stages, so its buffers get no
# electrical repair. In the level's first layout (run r24) a hold buffer
# (HB1xp67) drove 75 um of wire to a bank's write data pin, at 329 ps of
# slew at SS against the 320 ps limit. After the released levels' edits,
# electrical repair runs once on the extracted wires.

source [file join [file dirname [info script]] scan_control_slew.tcl]

repair_design -slew_margin 5
