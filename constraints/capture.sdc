# ==============================================================================
# capture.sdc
# Launch-on-capture scan test at functional clocks
# ==============================================================================

set sdc_dir [file dirname [file normalize [info script]]]

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# Capture: the tester drives the resets through their bypass, so synchronizers are skipped.
set_case_analysis 1 [get_ports scan_mode]
# Capture: flops take functional data and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join $sdc_dir at_speed.sdc]
