# ==============================================================================
# scan_enable_report.tcl
# Scan enable arrival and slack in shift mode
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]

set corner [env_or CORNER slow]
set report [env_or REPORT_FILE $reports_dir/scan_enable_$corner.txt]
set ::env(MODES)   shift
set ::env(CORNERS) $corner

load_design [stage_db in 7_eco.odb] 1

# The extracted wires reach the timer through a SPEF.
set spef_file [file rootname $report].spef
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef_file
read_spef $spef_file
refresh_port_budgets

# ------------------------------------------------------------------------------
# Enable pins
# ------------------------------------------------------------------------------

# Every scan flop and clock gate takes scan_en on its SE pin, but for the
# clock gates whose test enable is tied low (the low-power level's macro
# gates), which are counted apart.
set block [ord::get_db_block]
set groups {flop {} gate {}}
set tied 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SE] eq "NULL"} continue
    set kind [expr {[string match ICG* [$master getName]] ? "gate" : "flop"}]
    set net [[$inst findITerm SE] getNet]
    set driver [expr {$net eq "NULL" ? "" : [lsearch -inline -glob \
        [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [[$iterm getInst] getMaster] : [continue]} }] *]}]
    if {$kind eq "gate" && $driver ne "" && [string match TIELO* [$driver getName]]} {
        incr tied
        continue
    }
    dict lappend groups $kind [get_pins [$inst getName]/SE]
}

# ------------------------------------------------------------------------------
# Arrival and slack
# ------------------------------------------------------------------------------

# report_arrival prints 'r early:late f early:late' after each clock edge.
proc arrival_range {pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    set times {}
    foreach {- early late} [regexp -all -inline {[rf] (-?[0-9.]+):(-?[0-9.]+)} $text] {
        lappend times $early $late
    }
    if {![llength $times]} { error "no arrival at [get_full_name $pin]: $text" }
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Arrivals count from the clock edge and include the port's own input delay,
# which is also given, so that the tree's delay is the difference.
lassign [arrival_range [get_ports scan_en]] port_early port_late

set stream [open $report w]
puts $stream "scan_en in shift mode, corner $corner, [file tail [stage_db in 7_eco.odb]], times in ps"
puts $stream [format "port scan_en arrives %.1f to %.1f" $port_early $port_late]
puts $stream "clock gates with the test enable tied low: $tied"
puts $stream [format "%-6s %6s %10s %10s %11s %11s %12s %12s" kind pins earliest latest \
    tree_min tree_max setup_slack hold_slack]
foreach kind {flop gate} {
    set pins [dict get $groups $kind]
    if {![llength $pins]} { error "no $kind SE pins" }
    set earliest  1e9
    set latest   -1e9
    foreach pin $pins {
        lassign [arrival_range $pin] early late
        set earliest [expr {min($earliest, $early)}]
        set latest   [expr {max($latest, $late)}]
    }
    set setup [get_property [lindex [find_timing_paths -from [get_ports scan_en] -through $pins \
        -path_delay max] 0] slack]
    set hold  [get_property [lindex [find_timing_paths -from [get_ports scan_en] -through $pins \
        -path_delay min] 0] slack]
    puts $stream [format "%-6s %6d %10.1f %10.1f %11.1f %11.1f %12.1f %12.1f" $kind [llength $pins] \
        $earliest $latest [expr {$earliest - $port_early}] [expr {$latest - $port_late}] $setup $hold]
}
close $stream

set stream [open $report]
puts [read $stream]
close $stream
