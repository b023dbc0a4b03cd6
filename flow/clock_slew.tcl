# ==============================================================================
# clock_slew.tcl
# Clock-pin slew of the routed block against its limit
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]

set corner [env_or CORNER typical]
set limit  [env_or CLOCK_SLEW_LIMIT 60]

read_db [stage_db in 6_final.odb]
read_corners [list $corner]
set ::clock_tree_built 1
foreach {mode file} [mode_files] {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc_checked $file
    break
}
set_wire_values
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
# The extracted wires reach the timer through a SPEF.
extract_parasitics -ext_model_file $rcx_rules
write_spef $reports_dir/clock_slew.spef
read_spef $reports_dir/clock_slew.spef

# ------------------------------------------------------------------------------
# Register and macro clock pins
# ------------------------------------------------------------------------------

set worst 0.0
set worst_pin ""
set over 0
set pins [all_registers -clock_pins]
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
    if {$slew > $limit} { incr over }
}
puts [format "clock pins %d, worst slew %.1f ps at %s, %d over %.1f ps" \
    [llength $pins] $worst $worst_pin $over $limit]
if {![llength $pins] || $over} {
    puts "ERROR: clock-pin slew over the limit, or no clock pin found"
    exit 1
}
