# ==============================================================================
# stage_slack.tcl
# Worst setup slack at the end of each lane stage
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]

set corner [env_or CORNER slow]
set mode   [env_or MODE func]
set report [env_or REPORT_FILE $reports_dir/stage_slack_${mode}_$corner.txt]
set ::env(MODES)   $mode
set ::env(CORNERS) $corner

load_design [stage_db in 7_eco.odb] 1

# The extracted wires reach the timer through a SPEF.
set spef_file [file rootname $report].spef
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef_file
read_spef $spef_file
refresh_port_budgets

# ------------------------------------------------------------------------------
# Stage ends
# ------------------------------------------------------------------------------

# Each stage ends at the registers named here, in every lane; P0 ends at the
# macros' inputs.
#   stage  register patterns
set stage_ends {
    P1  {*u_interp.window_q* *u_interp.taps_q*}
    P2  {*u_interp.product_sum_q* *u_interp.product_carry_q*}
    P3  {*u_interp.tree_sum_q* *u_interp.tree_carry_q*}
    P4  {*u_interp.sample\[*}
    P5  {*u_slicer.slice_*}
    P6  {*u_filter.p7_*}
    P7  {*u_context.segment*}
}

set block [ord::get_db_block]
set macro_inputs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend macro_inputs [sta::db_to_sta_pin $iterm]
        }
    }
}
if {![llength $macro_inputs]} { error "no macro input pins" }

proc data_pins {patterns} {
    set pins {}
    foreach pattern $patterns {
        foreach cell [get_cells -quiet $pattern] {
            foreach name {D} {
                set pin [get_pins -quiet [get_full_name $cell]/$name]
                if {$pin ne ""} { lappend pins $pin }
            }
        }
    }
    if {![llength $pins]} { error "no register matches $patterns" }
    return $pins
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc worst_path {pins} {
    set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
    if {$path eq ""} { error "no timed path to [llength $pins] pins" }
    return $path
}

set stream [open $report w]
puts $stream "Worst setup slack at each stage end, mode $mode, corner $corner, times in ps"
puts $stream [format "%-6s %7s %10s  %-60s %s" stage pins slack startpoint endpoint]
set rows [list P0 $macro_inputs]
foreach {stage patterns} $stage_ends { lappend rows $stage [data_pins $patterns] }
foreach {stage pins} $rows {
    set path [worst_path $pins]
    puts $stream [format "%-6s %7d %10.1f  %-60s %s" $stage [llength $pins] [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $stream

set stream [open $report]
puts [read $stream]
close $stream
