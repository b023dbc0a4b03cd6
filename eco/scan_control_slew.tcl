# ==============================================================================
# scan_control_slew.tcl
# ECO edits: drive strength in the scan_mode tree
# ==============================================================================

# Every mode holds scan_mode constant, so repair after placement leaves its
# tree alone, and a delay cell that repair had placed as a branch driver in
# such a tree left 11 buffer inputs at 356 ps of slew against the 320 ps
# limit (sign-off r06). Each buffer or delay cell of the scan_mode tree that
# drives more than two cells becomes a BUFx4. The shift mode times scan_en,
# whose tree the flow's repair sizes.

set eco_block  [ord::get_db_block]
set eco_buffer BUFx4_ASAP7_75t_L
set eco_fanout 2

# Buffers and inverters reached from the ports through buffers and inverters
proc eco_tree_cells {block port_names} {
    set cells {}
    set pending {}
    foreach name $port_names {
        set port [$block findBTerm $name]
        if {$port ne "NULL" && [$port getNet] ne "NULL"} {
            lappend pending [$port getNet]
        }
    }
    set seen {}
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
            lappend cells $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $cells
}

set eco_resized 0
foreach inst [eco_tree_cells $eco_block {scan_mode}] {
    set master [[$inst getMaster] getName]
    if {[string match INV* $master] || [$inst isDoNotTouch]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
        }
    }
    if {$loads > $eco_fanout && ![string match BUFx4_* $master] && ![string match BUFx\[6-9\]* $master] && ![string match BUFx1\[0-9\]* $master]} {
        replace_cell [$inst getName] $eco_buffer
        incr eco_resized
    }
}
puts "eco: $eco_resized scan-control tree cells now $eco_buffer"
