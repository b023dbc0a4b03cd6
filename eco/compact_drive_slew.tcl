# ==============================================================================
# compact_drive_slew.tcl
# ECO edits of new layouts: the scan_mode tree, then its weak drivers
# ==============================================================================

# Every mode holds scan_mode constant, so the flow's repair leaves its cone
# alone, while sign-off judges the slew on every pin. In the compact level's
# layout with the core M5 pairs every 2.7 um (run r20) three fractional-drive
# inverters (INVxp33) that repair_timing had added as rebuffers on the
# ECO 1 gating behind scan_mode left ten pins at up to 481 ps of slew at SS
# against the 320 ps limit, one of them driving 46 um of wire to five loads.
# After the edits of the released levels, every fractional-drive cell that
# only scan_mode and scan_en drive, through cells that they alone drive,
# takes the same function at drive x2 (x1 where the kit has no x2). Hold buffers (HB*) and the few functions that
# the kit has only in fractional drive stay, and are counted. The ECO levels, laid out anew in the released outline
# since ECO 2, showed the same on the scan_mode inverters (12 pins at up to 555 ps at SS). The released levels keep
# their own round, so that their databases do not change.

source [file join [file dirname [info script]] scan_control_slew.tcl]

# Cells whose every input is a net that only the scan controls drive:
# outputs of such cells are constant wherever the modes hold scan_mode and
# scan_en, so the flow's repair never sees them. The walk starts at the ports
# and stops at sequential cells and macros.
proc eco_control_cells {block port_names} {
    set control_nets {}
    set pending {}
    foreach name $port_names {
        set port [$block findBTerm $name]
        if {$port ne "NULL" && [$port getNet] ne "NULL"} {
            dict set control_nets [[$port getNet] getName] 1
            lappend pending [$port getNet]
        }
    }
    set cells {}
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential]} continue
            if {[dict exists $cells [$inst getName]]} continue
            set all_control 1
            foreach input [$inst getITerms] {
                if {![$input isInputSignal]} continue
                set input_net [$input getNet]
                if {$input_net eq "NULL" || ![dict exists $control_nets [$input_net getName]]} {
                    set all_control 0
                }
            }
            if {!$all_control} continue
            dict set cells [$inst getName] $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    dict set control_nets [[$output getNet] getName] 1
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return [dict values $cells]
}

set eco_db [ord::get_db]
set eco_strengthened 0
set eco_kept 0
foreach inst [eco_control_cells $eco_block {scan_mode scan_en}] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*?)xp\d+(_ASAP7_.*)$} $master -> function suffix] || [$inst isDoNotTouch]} continue
    if {[string match HB* $master]} continue
    set stronger ""
    foreach drive {x2 x1} {
        if {[$eco_db findMaster $function$drive$suffix] ne "NULL"} {
            set stronger $function$drive$suffix
            break
        }
    }
    if {$stronger eq ""} {
        puts "eco: [$inst getName] $master has no full-drive twin and stays"
        incr eco_kept
        continue
    }
    puts "eco: [$inst getName] $master -> $stronger"
    replace_cell [$inst getName] $stronger
    incr eco_strengthened
}
puts "eco: $eco_strengthened fractional-drive cells strengthened, $eco_kept without a twin kept (cells driven by the scan controls alone)"

# Repair also places delay cells (HB*) as buffers in that cone, and they keep
# their fractional drive above. At the 1.2 GHz grade's ECO level (run r31)
# one drove 108 um of wire (half perimeter) to nine loads at 543 ps of slew
# at SS, and an HB1xp67 over 75 um already read 329 ps in run r24. Each such
# delay cell whose net spans more than 40 um becomes a BUFx4; the others
# stay, which in the other levels' layouts of ECO 2 is every one of them (18
# um at most).
set eco_span_limit 40.0
set eco_buffered 0
set eco_units [$eco_block getDbUnitsPerMicron]
foreach inst [eco_control_cells $eco_block {scan_mode scan_en}] {
    set master [[$inst getMaster] getName]
    if {![string match HB* $master] || [$inst isDoNotTouch]} continue
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set xs {}
        set ys {}
        foreach iterm [[$output getNet] getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $eco_units}]
        if {$span <= $eco_span_limit} continue
        puts [format "eco: %s %s drives a net of %.1f um -> BUFx4_ASAP7_75t_L" [$inst getName] $master $span]
        replace_cell [$inst getName] BUFx4_ASAP7_75t_L
        incr eco_buffered
    }
}
puts "eco: $eco_buffered delay cells on nets over $eco_span_limit um buffered (cells driven by the scan controls alone)"
