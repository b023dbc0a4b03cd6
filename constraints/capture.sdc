# ==============================================================================
# capture.sdc
# Launch-on-capture scan test at functional clocks
# ==============================================================================

set sdc_dir [file dirname [file normalize [info script]]]

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# Capture: the resets reach the registers through their bypass.
set_case_analysis 1 [get_ports scan_mode]
# Capture: flops take functional data and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# The tester holds every reset at its inactive level from the end of shift to
# the end of capture, so no reset edge is timed against the capture clocks.
set_case_analysis 1 [get_ports {core_rst_n ahb_hresetn jtag_trst_n}]

source [file join $sdc_dir at_speed.sdc]
