# ==============================================================================
# clock_latency.tcl
# Clock latency at register and macro clock pins
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]

# With several corners in one session the latencies of one corner leak into
# another, so each corner is measured in a session of its own.
set corner [env_or CORNERS slow]
set mode   [env_or MODES func]
if {[llength $corner] != 1 || [llength $mode] != 1} {
    error "clock_latency: name one corner and one mode, not CORNERS='$corner' MODES='$mode'"
}

set database [stage_db in 7_eco.odb]
load_design $database 1

# The extracted wires reach the timer through a SPEF.
set spef_file $reports_dir/clock_latency_$corner.spef
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef_file
read_spef $spef_file

# ------------------------------------------------------------------------------
# Latency at one pin
# ------------------------------------------------------------------------------

# The rising source edge reaches a pin as a rise, or as a fall behind an
# odd number of inversions. Its latency is taken midway between the early
# and late arrival, as the port budgets take it.
proc pin_latency {clock pin} {
    with_output_to_variable text { report_arrival -digits 4 $pin }
    set number {(-?[0-9.]+(?:e-?[0-9]+)?|---)}
    set pattern "\\(${clock} \\^\\) r ${number}:${number} f ${number}:${number}"
    if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
        error "clock_latency: no $clock arrival at [get_full_name $pin]:\n$text"
    }
    if {$rise_early ne "---" && $rise_late ne "---"} {
        set latency [expr {($rise_early + $rise_late) / 2.0}]
    } elseif {$fall_early ne "---" && $fall_late ne "---"} {
        set latency [expr {($fall_early + $fall_late) / 2.0}]
    } else {
        error "clock_latency: $clock arrival at [get_full_name $pin] is incomplete:\n$text"
    }
    set source_rise [lindex [[lindex [get_clocks $clock] 0] waveform] 0]
    return [expr {($latency - $source_rise) * [sta::unit_scale time] / 1e-12}]
}

proc reaches {clock pin} {
    with_output_to_variable text { report_arrival $pin }
    return [regexp "\\($clock \\^\\)" $text]
}

proc summary {values} {
    if {![llength $values]} {
        return "pins 0 min - mean - max -"
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [format "pins %d min %.1f mean %.1f max %.1f" [llength $values] \
        [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

set macro_names {}
set macro_pins  {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    lappend macro_names $name
    set found 0
    foreach pin [get_pins [string map {[ \\[ ] \\]} $name]/*] {
        if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
            lappend macro_pins $pin
            incr found
        }
    }
    if {!$found} {
        error "clock_latency: macro $name has no clock pin"
    }
}

# ------------------------------------------------------------------------------
# Latency of each clock port
# ------------------------------------------------------------------------------

# Macro clock pins are counted apart. all_registers returns only those with
# a clock-to-output arc, which leaves out the register files' write clocks.
set lines [list "clock_latency database $database corner $corner mode $mode unit ps"]
foreach clock {core_clk ahb_hclk jtag_tck} {
    set registers {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_full_name [$pin instance]] in $macro_names} continue
        lappend registers [pin_latency $clock $pin]
    }
    if {![llength $registers]} {
        error "clock_latency: $clock reaches no register"
    }
    set macros {}
    foreach pin $macro_pins {
        if {[reaches $clock $pin]} { lappend macros [pin_latency $clock $pin] }
    }
    lappend lines "clock $clock registers [summary $registers]"
    lappend lines "clock $clock macros [summary $macros]"
}
lappend lines end

set out_file [file normalize [env_or LATENCY_FILE $reports_dir/clock_latency_$corner.txt]]
file mkdir [file dirname $out_file]
set stream [open $out_file w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
