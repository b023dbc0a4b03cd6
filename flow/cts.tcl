# ==============================================================================
# cts.tcl
# Clock trees, macro taps and post-tree timing repair
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]

load_design [stage_db in 3_place.odb] 0
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. Their clock pins are taken off before the tree
# and hung on the register tree after it. A pin behind a clock gate of the
# memory wrapper stays on the gate, and the gate's clock input is taken off
# and hung in its place.
proc clock_gate_input {iterm} {
    set net [$iterm getNet]
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        return [$inst findITerm CLK]
    }
    return ""
}

set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [sta::db_to_sta_pin $iterm]
        if {![sta::is_clock $pin]} continue
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        set load [clock_gate_input $iterm]
        if {$load eq ""} { set load $iterm }
        lappend macro_clock_pins [list $load [[$load getNet] getName] $clock $iterm]
    }
}
foreach entry $macro_clock_pins { [lindex $entry 0] disconnect }
puts "macro clock pins disconnected: [llength $macro_clock_pins]"

# ------------------------------------------------------------------------------
# Register tree
# ------------------------------------------------------------------------------

set tree_buffers [env_or CTS_BUFFERS {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}]
set root_buffer  [env_or CTS_ROOT_BUFFER BUFx12_ASAP7_75t_L]
set max_skew     [env_or CTS_MAX_SKEW 30]
set max_slew     [env_or CTS_MAX_SLEW 55]

# Sign-off allows 60 ps of clock-pin slew at the typical corner; 55 ps at the
# slow corner, where the tree is sized, leaves room for the routed wires.
clock_tree_synthesis \
    -buf_list   $tree_buffers \
    -root_buf   $root_buffer \
    -max_skew   $max_skew \
    -max_slew   $max_slew \
    -apply_ndr  none
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Macro taps
# ------------------------------------------------------------------------------

set tap_lead     [env_or MACRO_TAP_LEAD 50]
set tap_scene    [lindex $modes 0]_[lindex $corners 0]
set tap_distance [env_or MACRO_TAP_PS_PER_UM 0.5]

proc clock_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    foreach line [split $text \n] {
        if {[scan $line "(%s ^) r %f:%f" clock early late] == 3} { return [expr {($early + $late) / 2}] }
    }
    return ""
}

proc is_buffer {inst} {
    set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
    expr {$cell ne "" && [get_property $cell is_buffer]}
}

# The root net and the tree nets below it, through buffers only, with the
# arrival at each net's driver and the driver's place.
proc tree_nets {root scene} {
    set found {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} continue
        set arrival [clock_arrival [sta::db_to_sta_pin $iterm] $scene]
        if {$arrival eq ""} continue
        lassign [[$iterm getInst] getLocation] x y
        dict set found [$root getName] [list $arrival [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        break
    }
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_buffer $inst]} continue
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal]} continue
                set child [$output getNet]
                if {$child eq "NULL"} continue
                set arrival [clock_arrival [sta::db_to_sta_pin $output] $scene]
                if {$arrival eq ""} continue
                lassign [$inst getLocation] x y
                dict set found [$child getName] [list $arrival [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
                lappend queue $child
            }
        }
    }
    return $found
}

proc register_mean_arrival {clock scene} {
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set arrival [clock_arrival $pin $scene]
        if {$arrival eq ""} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    expr {$count ? $total / $count : 0.0}
}

proc best_tap {nets target x y} {
    set best ""
    set best_cost 1e30
    dict for {name values} $nets {
        lassign $values arrival tap_x tap_y
        set cost [expr {abs($arrival - $target) + $::tap_distance * (abs($tap_x - $x) + abs($tap_y - $y))}]
        if {$cost < $best_cost} { set best $name; set best_cost $cost }
    }
    return $best
}

# Each macro gets a buffer of its own on its clock pins, because 25 fF a pin
# would slow the registers of a shared tree net. The buffer's input joins the
# tree net whose arrival lies nearest to the lead ahead of the registers'
# mean, less the buffer's delay, with distance priced in ps per um. The
# delay is guessed first, then measured, and the tap chosen again.
set tap_buffer  [env_or MACRO_TAP_BUFFER BUFx6f_ASAP7_75t_L]
set tap_delay   [env_or MACRO_TAP_DELAY 20]
set trees       {}
set macro_taps  {}
foreach entry $macro_clock_pins {
    lassign $entry iterm root_name clock pin
    dict lappend macro_taps [[$pin getInst] getName] $entry
    if {![dict exists $trees $root_name]} {
        set nets [tree_nets [$block findNet $root_name] $tap_scene]
        set mean [register_mean_arrival $clock $tap_scene]
        dict set trees $root_name [list $nets $mean]
    }
}

dict for {macro entries} $macro_taps {
    lassign [lindex $entries 0] first_iterm root_name clock first_pin
    lassign [dict get $trees $root_name] nets mean
    lassign [$first_iterm getAvgXY] ok x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set tap [best_tap $nets [expr {$mean - $tap_lead - $tap_delay}] $x $y]
    if {$tap eq ""} { set tap $root_name }
    set tap_net [$block findNet $tap]
    set pins {}
    foreach entry $entries {
        [lindex $entry 0] connect $tap_net
        lappend pins [sta::db_to_sta_pin [lindex $entry 0]]
    }
    set buffer [insert_buffer -buffer_cell $tap_buffer -load_pins $pins \
        -location [list $x $y] -buffer_name macro_clock_buf -net_name macro_clock]
    dict set macro_taps $macro [list $entries $buffer $tap]
}
detailed_placement
estimate_parasitics -placement

dict for {macro values} $macro_taps {
    lassign $values entries buffer tap
    lassign [lindex $entries 0] first_iterm root_name clock first_pin
    lassign [dict get $trees $root_name] nets mean
    set input [lindex [lmap iterm [$buffer getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    set delay [expr {[clock_arrival [sta::db_to_sta_pin $first_pin] $tap_scene] - [lindex [dict get $nets $tap] 0]}]
    lassign [$first_iterm getAvgXY] ok x y
    set better [best_tap $nets [expr {$mean - $tap_lead - $delay}] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    if {$better ne "" && $better ne $tap} {
        $input disconnect
        $input connect [$block findNet $better]
        set tap $better
    }
}
estimate_parasitics -placement

dict for {macro values} $macro_taps {
    lassign $values entries buffer tap
    foreach entry $entries {
        lassign $entry iterm root_name clock pin
        set mean [lindex [dict get $trees $root_name] 1]
        set arrival [clock_arrival [sta::db_to_sta_pin $pin] $tap_scene]
        puts [format "macro clock %-48s tap %-28s arrival %7.1f lead %6.1f" \
            $macro/[[$pin getMTerm] getName] $tap $arrival [expr {$mean - $arrival}]]
    }
}

# ------------------------------------------------------------------------------
# Test and control nets
# ------------------------------------------------------------------------------

# scan_en, scan_mode and the other wide nets stand under case analysis in the
# functional modes, which repair leaves unbuffered without -case_ports.
set max_fanout [env_or MAX_FANOUT 32]
foreach mode $modes {
    set_mode $mode
    set_max_fanout $max_fanout [current_design]
}
set_mode [lindex $modes 0]
repair_design -case_ports
foreach port [env_or CONTROL_PORTS {scan_en scan_mode}] {
    set net [get_nets -quiet $port]
    if {$net eq ""} continue
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    puts "control net $port: $loads loads on the port net"
}

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_modes
propagate_clocks
estimate_parasitics -placement
report_clock_skew
report_scenes "after clock tree"

set setup_margin [env_or SETUP_MARGIN 0]
set hold_margin  [env_or HOLD_MARGIN 5]

repair_timing -setup -setup_margin $setup_margin
repair_constant_nets

set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold -hold_margin $hold_margin

# Hold buffers are the cells that hold repair added. The share is counted
# against all cells but macros, taps and fill, and holds for every mode.
set hold_area 0.0
set cell_area 0.0
set hold_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {![dict exists $before [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        lappend hold_cells [$inst getName]
    }
}
puts [format "hold buffers: %d cells, %.1f um2 of %.1f um2 (%.2f %%)" \
    [llength $hold_cells] $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
set out_db [stage_db out 4_cts.odb]
set list_file [open [file rootname $out_db].hold_cells w]
puts $list_file [join $hold_cells \n]
close $list_file

detailed_placement
check_placement
estimate_parasitics -placement
report_clock_skew
report_scenes "after repair"

write_stage $out_db
