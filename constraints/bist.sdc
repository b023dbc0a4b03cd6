# ==============================================================================
# bist.sdc
# Memory BIST at functional clocks
# ==============================================================================

set sdc_dir [file dirname [file normalize [info script]]]

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# BIST runs in mission configuration: scan muxes select functional data and the reset bypass is off.
set_case_analysis 0 [get_ports scan_mode]
# BIST runs in mission configuration: clock-gate test enables are released.
set_case_analysis 0 [get_ports scan_en]

source [file join $sdc_dir at_speed.sdc]
