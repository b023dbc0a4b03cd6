# ==============================================================================
# path_report.tcl
# Worst paths of one mode and corner, by delay share
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]

set mode   [env_or MODE func]
set corner [env_or CORNER slow]
set spef   [env_or SPEF ""]
set report_file [env_or REPORT_FILE $reports_dir/paths_${mode}_$corner.txt]

# Setup closes at SS and hold is reported at FF.
set sides {slow max fast min}
if {![dict exists $sides $corner]} { error "path_report: CORNER is slow or fast, not '$corner'" }
set side [dict get $sides $corner]
set check [dict get {max setup min hold} $side]

# ------------------------------------------------------------------------------
# Design, parasitics and constraints
# ------------------------------------------------------------------------------

set database [stage_db in 7_eco.odb]
read_db $database
read_corners [list $corner]
set ::clock_tree_built 1

# The wires come before the SDC, so that the port budgets count from the mean
# clock arrival on them, as in sign-off. Extracted wires reach the timer
# through a SPEF.
if {$spef ne ""} {
    read_spef $spef
    set parasitics "read from $spef"
} else {
    set spef_file [file rootname $report_file].spef
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef_file
    read_spef $spef_file
    file delete $spef_file
    set parasitics "extracted by the router with [file tail $rcx_rules]"
}
if {![timer_has_wires]} { error "path_report: the timer has no wire parasitics" }

if {![dict exists [mode_files] $mode]} { error "path_report: MODE is one of [dict keys [mode_files]], not '$mode'" }
set mode_file [dict get [mode_files] $mode]
set ::env(SIGNOFF_MODE) $mode
read_sdc_checked $mode_file
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# ------------------------------------------------------------------------------
# Port delays as read
# ------------------------------------------------------------------------------

# {input|output port side} {delay reference_pin}, from the constraints that
# the timer holds after at_mean_arrival has chosen its registers.
set sdc_file [file join [file dirname $report_file] paths_${mode}_$corner.sdc]
write_sdc $sdc_file
set stream [open $sdc_file]
set port_delays {}
foreach line [split [read $stream] \n] {
    if {![regexp {^set_(input|output)_delay (\S+) (.*)\[get_ports \{([^\}]+)\}\]$} $line -> kind delay options port]} continue
    set reference ""
    regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $options -> reference
    set port_sides [regexp -all -inline {min|max} [regexp -all -inline {\-(?:min|max)\M} $options]]
    if {![llength $port_sides]} { set port_sides {min max} }
    foreach port_side $port_sides { dict set port_delays [list $kind $port $port_side] [list $delay $reference] }
}
close $stream
file delete $sdc_file

# ------------------------------------------------------------------------------
# Delay shares of one path
# ------------------------------------------------------------------------------

proc time_ps {seconds} { sta::time_sta_ui $seconds }

# Arrival at a clock pin of the edge that launched a data arrival, less the
# edge's time: the rise or fall that came last before it.
proc launch_latency {clock_pin start_arrival clock side} {
    lassign [lmap time [$clock waveform] { time_ps $time }] rise_time fall_time
    set best ""
    foreach edge {rise fall} edge_time [list $rise_time $fall_time] {
        set arrival [get_property $clock_pin arrival_${side}_$edge]
        if {$arrival eq "" || $arrival > $start_arrival} continue
        if {$best eq "" || $arrival > [lindex $best 0]} { set best [list $arrival $edge_time] }
    }
    if {$best eq ""} { error "path_report: no launching edge at [get_full_name $clock_pin]" }
    return $best
}

# {stages data macro skew port logic}, in ps
proc path_shares {end side} {
    set start_pin [get_property $end startpoint]
    set end_pin   [get_property $end endpoint]
    set points    [get_property $end points]
    set start_arrival [get_property [lindex $points 0] arrival]
    set end_arrival   [get_property $end arrival]

    set stages 0
    foreach point $points {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} { incr stages }
    }

    set macro 0.0
    set port  0.0
    if {[get_property $start_pin is_port]} {
        set key [list input [get_full_name $start_pin] $side]
        lassign [expr {[dict exists $::port_delays $key] ? [dict get $::port_delays $key] : {0.0 {}}}] port reference
        set launch [expr {$reference eq "" ? 0.0 : [get_property [get_pins $reference] arrival_${side}_rise]}]
        set launch_at $launch
    } else {
        set pins [[$end path] pins]
        set clock_pin [lindex $pins [expr {[lsearch -exact $pins $start_pin] + 1}]]
        # A bound that ignores clock latency launches at the ideal edge, ahead
        # of every propagated arrival at the clock pin.
        if {[catch {launch_latency $clock_pin $start_arrival [$end startpoint_clock] $side} found]} {
            if {![$end is_path_delay]} { error $found }
            set edge [time_ps [lindex [[$end startpoint_clock] waveform] 0]]
            set found [list $edge $edge]
        }
        lassign $found launch_at edge_time
        set launch [expr {$launch_at - $edge_time}]
        set instance [[ord::get_db_block] findInst [get_full_name [get_property $start_pin instance]]]
        if {$instance ne "NULL" && [[$instance getMaster] isBlock]} {
            set macro [expr {$start_arrival - $launch_at}]
        }
    }
    set data [expr {$end_arrival - $launch_at}]
    if {[get_property $end_pin is_port]} {
        set key [list output [get_full_name $end_pin] $side]
        set output_delay [expr {[dict exists $::port_delays $key] ? [lindex [dict get $::port_delays $key] 0] : 0.0}]
        set port [expr {$port + $output_delay}]
        set data [expr {$data + $output_delay}]
    }
    # The timer gives the common-path credit with the sign that it takes at the capture clock.
    set skew [expr {[$end is_path_delay] ? 0.0 : [time_ps [$end target_clk_delay]] + [time_ps [$end crpr]] - $launch}]
    set logic [expr {$data - $macro - $port}]
    return [list $stages $data $macro $skew $port $logic]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set count [env_or PATH_COUNT 10]
set ends [lrange [find_timing_paths -path_delay $side -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack] 0 [expr {$count - 1}]]
if {![llength $ends]} { error "path_report: no $check path in mode $mode" }

set stream [open $report_file w]
puts $stream "Written by flow/path_report.tcl: [llength $ends] worst $check paths of mode $mode at $corner ([dict get $corner_process $corner])"
puts $stream "Database [file tail $database], constraints [file tail $mode_file], parasitics $parasitics"
puts $stream "Shares are of the data-path delay, from the launching clock pin or the port budget's"
puts $stream "reference to the endpoint, output delay included. Skew is capture minus launch"
puts $stream "latency net of the common-path credit: positive skew helps setup and costs hold."
puts $stream ""
puts $stream [format "%8s %6s %8s %6s %6s %6s %6s  %-6s %-8s %s" \
    slack_ps stages data_ps macro% skew% port% logic% most check "startpoint -> endpoint"]
set tally {}
foreach end $ends {
    lassign [path_shares $end $side] stages data macro skew port logic
    set shares [dict create macro $macro skew [expr {abs($skew)}] port $port logic $logic]
    set most [lindex [lsort -real -decreasing -stride 2 -index 1 $shares] 0]
    dict incr tally $most
    set percent [lmap value [list $macro $skew $port $logic] { expr {$data > 0 ? 100.0 * $value / $data : 0.0} }]
    puts $stream [format "%8.2f %6d %8.1f %6.1f %6.1f %6.1f %6.1f  %-6s %-8s %s -> %s" \
        [time_ps [$end slack]] $stages $data {*}$percent $most [$end check_role] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
puts $stream ""
puts $stream "Largest share: [join [lmap {name number} $tally { string cat "$name $number" }] {, }]"
close $stream

set stream [open $report_file]
puts [read $stream]
close $stream
