# ==============================================================================
# synth_timing.tcl
# Worst setup paths of the synthesized netlist
# ==============================================================================

foreach lib $::env(TIMING_LIBS) { read_liberty $lib }
read_verilog $::env(TIMING_NETLIST)
link_design $::env(TIMING_TOP)
read_sdc $::env(TIMING_SDC)

set report $::env(TIMING_REPORT)

# ------------------------------------------------------------------------------
# Summary and worst paths
# ------------------------------------------------------------------------------

with_output_to_variable summary {
    report_wns
    report_tns
    report_worst_slack -max
}
with_output_to_variable worst {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
with_output_to_variable ends {
    report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -format end -digits 1
}

# ------------------------------------------------------------------------------
# Endpoints by register group
# ------------------------------------------------------------------------------

# Bit indices and cell tags are dropped, so each group is one RTL register.
set groups {}
foreach line [split $ends \n] {
    if {[llength $line] < 4 || ![string is double -strict [lindex $line end-1]]} continue
    set endpoint [lindex $line 0]
    set slack [lindex $line end-1]
    if {![string is double -strict $slack]} continue
    regsub {/[A-Z]+$} $endpoint {} register
    regsub {\$_.*$} $register {} register
    regsub -all {\[[0-9]+\]$} $register {} register
    regsub {^u_lane\[[0-9]+\]} $register {u_lane[*]} register
    if {![dict exists $groups $register] || $slack < [lindex [dict get $groups $register] 0]} {
        set count [expr {[dict exists $groups $register] ? [lindex [dict get $groups $register] 1] : 0}]
        dict set groups $register [list $slack $count]
    }
    dict set groups $register [list [lindex [dict get $groups $register] 0] [expr {[lindex [dict get $groups $register] 1] + 1}]]
}

set rows {}
dict for {register figures} $groups { lappend rows [list $register {*}$figures] }

set out [open $report w]
puts $out $summary
puts $out "Worst endpoints by register (slack in ps, endpoints among the worst 2000):"
puts $out [format "%-70s %10s %8s" register slack endpoints]
foreach row [lrange [lsort -real -index 1 $rows] 0 59] {
    puts $out [format "%-70s %10.1f %8d" {*}$row]
}
puts $out ""
puts $out $worst
close $out
