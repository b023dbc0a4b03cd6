# ==============================================================================
# gate_timing.tcl
# Clock gate enables and macro clock arrivals, one corner
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]

set corner [env_or CORNER slow]
set report [env_or REPORT_FILE $reports_dir/gate_timing_$corner.txt]
set wires  [env_or WIRES extracted]
set ::env(CORNERS) $corner

load_design [env_or IN_DB [stage_db in 7_eco.odb]] 1

# Wires: extracted from a routed database, or global routes before that
if {$wires eq "extracted"} {
    set spef_file [file rootname $report].spef
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef_file
    read_spef $spef_file
} elseif {$wires eq "global"} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
refresh_port_budgets

set block [ord::get_db_block]
set side  [expr {$corner eq "fast" ? "min" : "max"}]

proc slack_of {pin scene side} {
    with_output_to_variable text { report_checks -scene $scene -to $pin -path_delay $side -format end -digits 2 }
    foreach line [split $text \n] {
        if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> slack]} { return $slack }
    }
    return "-"
}

proc arrival_of {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 2 $pin }
    foreach line [split $text \n] {
        if {[scan $line "(%s ^) r %f:%f" clock early late] == 3} { return [format %.1f $late] }
    }
    return "-"
}

set stream [open $report w]
puts $stream "Clock gates and macro clock pins, corner $corner, wires $wires, [expr {$side eq "max" ? "setup" : "hold"}] slack in ps"

# ------------------------------------------------------------------------------
# Gate enables
# ------------------------------------------------------------------------------

puts $stream [format "\n%-64s %-24s %9s %9s %9s %9s %9s" gate cell func shift capture bist clock]
set worst {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master]} continue
    set enable [sta::db_to_sta_pin [$inst findITerm ENA]]
    set row {}
    foreach mode $modes {
        set slack [slack_of $enable ${mode}_$corner $side]
        lappend row $slack
        if {$slack ne "-" && (![dict exists $worst $mode] || $slack < [dict get $worst $mode])} {
            dict set worst $mode $slack
        }
    }
    set clock [arrival_of [sta::db_to_sta_pin [$inst findITerm CLK]] [lindex $modes 0]_$corner]
    puts $stream [format "%-64s %-24s %9s %9s %9s %9s %9s" [$inst getName] $master {*}$row $clock]
}
dict for {mode slack} $worst {
    puts $stream [format "worst enable slack in %-8s %9s" $mode $slack]
}

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# Arrival of each macro clock pin beside the slack of the macro's inputs
puts $stream [format "\n%-52s %-6s %9s %9s" macro pin arrival inputs]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [sta::db_to_sta_pin $iterm]
        }
    }
    set input_slack [slack_of $inputs [lindex $modes 0]_$corner $side]
    foreach name {rclk wclk clk} {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL"} continue
        set arrival [arrival_of [sta::db_to_sta_pin $iterm] [lindex $modes 0]_$corner]
        puts $stream [format "%-52s %-6s %9s %9s" [$inst getName] $name $arrival $input_slack]
    }
}
close $stream
puts "gate timing written to $report"
