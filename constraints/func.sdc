# ==============================================================================
# func.sdc
# Functional mode constraints
# ==============================================================================

set sdc_dir [file dirname [file normalize [info script]]]

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# Mission mode: scan muxes select functional data and the reset bypass is off.
set_case_analysis 0 [get_ports scan_mode]
# Mission mode: clock-gate test enables are released.
set_case_analysis 0 [get_ports scan_en]

source [file join $sdc_dir at_speed.sdc]
