# ==============================================================================
# hold_modes.tcl
# Hold buffers that one mode needs at one corner
# ==============================================================================

# Hold repair works on every mode and corner at once, so the buffers that it
# added carry no mode. A buffer is counted for a mode here where the worst
# hold path through it in that mode would miss the repair margin without the
# delay of the hold buffers on that path. A buffer that no path of the mode
# reaches, or whose path keeps the margin without them, is not counted.

source [file join [file dirname [info script]] corners.tcl]

set mode        [env_or MODE func]
set corner      [env_or CORNER fast]
set spef        [env_or SPEF ""]
set hold_list   [env_or HOLD_LIST ""]
set hold_margin [env_or HOLD_MARGIN 5]
set result      [env_or RESULT $reports_dir/hold_${mode}_$corner.tsv]

if {$corner ni {slow fast typical}} { error "hold_modes: CORNER is slow, fast or typical, not '$corner'" }
if {$spef eq "" || ![file readable $spef]} { error "hold_modes: SPEF '$spef' is not readable" }
if {$hold_list eq "" || ![file readable $hold_list]} { error "hold_modes: HOLD_LIST '$hold_list' is not readable" }

# ------------------------------------------------------------------------------
# Design, parasitics and constraints
# ------------------------------------------------------------------------------

set database [stage_db in 7_eco.odb]
read_db $database
read_corners [list $corner]
set ::clock_tree_built 1
read_spef $spef
if {![timer_has_wires]} { error "hold_modes: the timer has no wire parasitics" }

if {![dict exists [mode_files] $mode]} { error "hold_modes: MODE is one of [dict keys [mode_files]], not '$mode'" }
set ::env(SIGNOFF_MODE) $mode
read_sdc_checked [dict get [mode_files] $mode]
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# ------------------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------------------

# The cells that the tree stage's hold repair listed, and every cell that a
# later repair named hold*, as the own check counts them.
set block [ord::get_db_block]
set holds {}
set stream [open $hold_list]
foreach line [split [read $stream] \n] {
    set name [string trim $line]
    if {$name eq "" || [string index $name 0] eq "#"} continue
    if {[$block findInst $name] ne "NULL"} { dict set holds $name 1 }
}
close $stream
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} { dict set holds [$inst getName] 1 }
}
if {![dict size $holds]} { error "hold_modes: no hold buffer of $hold_list is in [file tail $database]" }

proc time_ps {seconds} { sta::time_sta_ui $seconds }

# Output pin of each buffer
proc output_pin {name} {
    set pins [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
    if {[llength $pins] != 1} { error "hold_modes: $name has [llength $pins] output pins" }
    return [lindex $pins 0]
}

# ------------------------------------------------------------------------------
# Worst hold path through each buffer
# ------------------------------------------------------------------------------

set out [open $result.new w]
puts $out "# Written by flow/hold_modes.tcl: hold buffers of mode $mode at $corner, [file tail $database], parasitics [file tail $spef]"
puts $out "# buffer, slack (ps), delay of the path's hold buffers (ps), slack without them (ps), counted"
set counted 0
set unreached 0
foreach name [lsort [dict keys $holds]] {
    set pin [output_pin $name]
    set ends [find_timing_paths -through $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        incr unreached
        puts $out [join [list $name - - - 0] \t]
        continue
    }
    set end [lindex $ends 0]
    set slack [time_ps [$end slack]]
    set buffered 0.0
    set previous ""
    foreach point [get_property $end points] {
        set point_pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && ![get_property $point_pin is_port] &&
            [get_property $point_pin direction] eq "output" &&
            [dict exists $holds [get_full_name [get_property $point_pin instance]]]} {
            set buffered [expr {$buffered + $arrival - $previous}]
        }
        set previous $arrival
    }
    set bare [expr {$slack - $buffered}]
    set needed [expr {$bare < $hold_margin}]
    incr counted $needed
    puts $out [join [list $name [format %.2f $slack] [format %.2f $buffered] [format %.2f $bare] $needed] \t]
}
close $out
file rename -force $result.new $result
puts "hold_modes $mode $corner: [dict size $holds] hold buffers, $counted counted, $unreached on no timed hold path"
