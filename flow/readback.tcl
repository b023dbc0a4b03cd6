# ==============================================================================
# readback.tcl
# Hand-off views timed alone, one mode and corner
# ==============================================================================

# The session reads only the hand-off files and the kit's Liberty, as the
# top-level owner would, in OpenSTA.
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "readback: $name is not set"
    }
    return $::env($name)
}

set top       [setting READBACK_TOP]
set mode      [setting READBACK_MODE]
set corner    [setting READBACK_CORNER]
set netlist   [setting READBACK_NETLIST]
set libraries [setting READBACK_LIBS]
set spef      [setting READBACK_SPEF]
set sdc       [setting READBACK_SDC]
set result    [setting READBACK_RESULT]

foreach file [concat $libraries [list $netlist $spef $sdc]] {
    if {![file readable $file] || [file size $file] == 0} {
        error "readback: cannot read $file"
    }
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

foreach library $libraries {
    read_liberty $library
}
read_verilog $netlist
link_design $top

# Fill, tap and decap cells have no Liberty view and stand in the netlist as
# empty boxes. A box with a signal pin is a missing view.
set boxes {}
foreach instance [get_cells *] {
    if {[get_property $instance is_hierarchical]} continue
    if {[llength [get_lib_cells -quiet [get_property $instance ref_name]]]} continue
    if {[llength [get_nets -quiet -of_objects $instance]]} { lappend boxes [get_full_name $instance] }
}
if {[llength $boxes]} {
    error "readback: [llength $boxes] connected instances have no Liberty view, such as [lindex $boxes 0]"
}

# Unconnected outputs (the spare carry of an adder) and unread ports carry
# no parasitics and count as unannotated drivers. A driver with a load does
# not.
read_spef $spef
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
        set net [get_nets -quiet -of_objects $driver]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        error "readback: no driver $name in: $annotation"
    }
    if {![llength $net]} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} { lappend bare $name }
}
if {[llength $bare]} {
    error "readback: [llength $bare] loaded drivers have no parasitics in $spef, such as [lindex $bare 0]"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# A query that matches nothing only warns in the timer, and its constraint
# then does nothing. Here it stops the read. The timer's warning would parse
# the calling line as a list, so the query is called quietly through eval.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
foreach query $queries {
    rename ::$query ::plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [eval [linsert $args 0 ::plain_QUERY -quiet]]
        if {![llength $found] && "-quiet" ni $args} { error "SDC query matches nothing: QUERY $args" }
        return $found
    }]
}
set code [catch { read_sdc $sdc } message]
foreach query $queries {
    rename ::$query {}
    rename ::plain_$query ::$query
}
if {$code} {
    error "readback: $sdc does not read alone: $message"
}

# ------------------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------------------

# check_setup also lists endpoints that only a path delay bounds, such as the
# first stage of a reset synchronizer behind set_max_delay. Those that a
# check times are set apart.
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set open {}
set bounded {}
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning*" $name]} continue
    set pins [get_pins -quiet $name]
    if {![llength $pins]} { set pins [get_ports -quiet $name] }
    if {![llength $pins]} { error "readback: no pin $name in: $text" }
    with_output_to_variable path [list report_checks -to $pins -path_delay max -format end]
    if {[string match "*No paths found*" $path]} {
        lappend open $name
    } else {
        lappend bounded $name
    }
}

# ------------------------------------------------------------------------------
# Slack against sign-off
# ------------------------------------------------------------------------------

proc worst_slack {side} {
    with_output_to_variable text [list report_worst_slack -$side -digits 6]
    if {![regexp {worst slack \S+ (\S+)} $text -> slack] || ![string is double -strict $slack]} {
        error "readback: no $side slack in: $text"
    }
    return [expr {[sta::time_ui_sta $slack] * 1e12}]
}

set setup [worst_slack max]
set hold  [worst_slack min]
report_checks -path_delay min_max -format end -group_path_count 1 -digits 3

# READBACK_SIGNOFF is sign-off's report.json of the same layout and
# constraints. Register paths read the same netlist, parasitics and Liberty,
# and agree to rounding. Port budgets count from one reference register for
# all view corners, where sign-off picks one for each corner, and two
# registers near the mean clock arrival can differ by about a picosecond in
# their early or late arrival. READBACK_TOLERANCE_PS bounds the difference.
package require json
set stream [open [setting READBACK_SIGNOFF]]
set figures [dict get [json::json2dict [read $stream]] figures]
close $stream
set tolerance [setting READBACK_TOLERANCE_PS]
set signoff_corner [setting READBACK_SIGNOFF_CORNER]

set row [list $mode $corner]
set faults {}
foreach {side slack} [list setup $setup hold $hold] {
    set key ${side}_slack_${mode}_${signoff_corner}_ns
    if {![dict exists $figures $key]} {
        error "readback: sign-off report has no figure $key"
    }
    set signed [expr {[dict get $figures $key] * 1000.0}]
    set difference [expr {$slack - $signed}]
    lappend row [format %.3f $slack] [format %.3f $signed] [format %+.3f $difference]
    if {abs($difference) > $tolerance} {
        lappend faults "$side slack [format %.3f $slack] ps against sign-off's [format %.3f $signed] ps"
    }
}
lappend row [llength $open] [llength $bounded]
if {[llength $open]} {
    lappend faults "[llength $open] unconstrained endpoints, such as [lindex $open 0]"
}

puts "readback $mode $corner: setup, sign-off, difference, hold, sign-off, difference (ps), unconstrained, bounded only by a path delay"
puts "readback [join $row { }]"
foreach name $bounded { puts "bounded by a path delay only: $name" }
foreach name $open    { puts "unconstrained: $name" }
if {[llength $faults]} {
    foreach fault $faults { puts "readback $mode $corner: $fault" }
    exit 1
}
set stream [open $result w]
puts $stream [join $row \t]
close $stream
