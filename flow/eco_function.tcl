# ==============================================================================
# eco_function.tcl
# Functional ECO round on a released database
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_db [stage_db in 7_eco.odb]
read_corners [env_or CORNERS {slow fast}]
set ::clock_tree_built 1
read_modes
define_scenes
set_wire_values
propagate_clocks

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set out_db     [stage_db out 8_eco1.odb]
set report_dir $reports_dir
set stage      [file rootname [file tail $out_db]]
file mkdir $report_dir

proc cell_state {block} {
    set state {}
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    }
    return $pins
}

proc is_fill {inst} {
    string match FILLER* [[$inst getMaster] getName]
}

set cells_before [cell_state $block]
set pins_before  [net_pins $block]

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

# ECO_TCL makes the cells and connections and leaves ::eco_new_cells and
# ::eco_targets (name, then x and y in microns).
set ::eco_new_cells {}
set ::eco_targets   {}
source [env_or ECO_TCL ""]
if {![llength $::eco_new_cells]} { error "eco: the edits added no cell" }

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------

# Fill cells make way in a window of the target row around each new cell,
# and only the new cells are free in legalisation. Fill goes back into what
# the new cells leave of each window.
set window [expr {round([env_or ECO_FILL_WINDOW_UM 1.5] * $dbu)}]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
}

# The row segment at y nearest to x; macros and keep-outs cut the rows.
proc row_at {rows x y} {
    set best ""
    set best_distance 0
    foreach row $rows {
        lassign $row low high left right
        if {$y < $low || $y >= $high} continue
        set distance [expr {$x < $left ? $left - $x : ($x > $right ? $x - $right : 0)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    return $best
}

set fill_removed 0
foreach name $::eco_new_cells {
    set inst [$block findInst $name]
    lassign [dict get $::eco_targets $name] x_um y_um
    set x [expr {round($x_um * $dbu)}]
    set y [expr {round($y_um * $dbu)}]
    set row [row_at $rows $x $y]
    if {$row eq ""} { error "eco: $name target $x_um $y_um is in no row" }
    lassign $row low high left right
    set width [[$inst getMaster] getWidth]
    set x [expr {max($left, min($x, $right - $width))}]
    foreach other [$block getInsts] {
        if {![is_fill $other]} continue
        set box [$other getBBox]
        if {[$box yMin] != $low} continue
        if {[$box xMax] <= $x - $window || [$box xMin] >= $x + $width + $window} continue
        odb::dbInst_destroy $other
        incr fill_removed
    }
    $inst setLocation $x $low
    $inst setPlacementStatus PLACED
}
puts "eco: $fill_removed fill cells removed in the windows of [llength $::eco_new_cells] new cells"

set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $::eco_new_cells [$inst getName]] >= 0} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set fill_cells [env_or FILL_CELLS {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}]
filler_placement -prefix ECO1_FILL_ $fill_cells
check_placement

# No start cell may move or change.
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "eco: start cell $name moved or changed"
        incr moved
    }
}
if {$moved} { error "eco: $moved start cells moved or changed" }

foreach name $::eco_new_cells {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    lassign [dict get $::eco_targets $name] x_um y_um
    puts [format "eco: %-32s %-22s at %8.3f %7.3f, %5.2f um from its target" $name \
        [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [expr {abs(double($x) / $dbu - $x_um) + abs(double($y) / $dbu - $y_um)}]]
}

# ------------------------------------------------------------------------------
# Timing of the new paths on placed wires
# ------------------------------------------------------------------------------

# The macro pins behind the new gates, each mode and corner, setup and hold
estimate_parasitics -placement
set eco_pins {}
foreach name $::eco_new_cells {
    set net [[[$block findInst $name] findITerm Y] getNet]
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend eco_pins $pin }
    }
}
puts "eco: [llength $eco_pins] macro pins behind new gates"
proc report_eco_pins {title pins} {
    puts "==== $title"
    foreach mode $::modes {
        foreach corner $::corners {
            foreach delay {max min} {
                with_output_to_variable text {
                    report_checks -scene ${mode}_$corner -to $pins -path_delay $delay -format end -group_path_count 40
                }
                puts "---- ${mode}_$corner $delay"
                puts $text
            }
        }
    }
}
report_eco_pins "new macro pins, placed" $eco_pins

# ------------------------------------------------------------------------------
# Touched nets
# ------------------------------------------------------------------------------

set touched {}
set pins_after [net_pins $block]
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set touched $name 1
    }
}
set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: [dict size $touched] nets touched, $destroyed wires removed"
set stream [open $report_dir/${stage}_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $stream $name }
close $stream

# New cells and the supplies
set stream [open $report_dir/${stage}_cells.txt w]
foreach name $::eco_new_cells { puts $stream $name }
close $stream
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Hold list of the released layout, with any hold cells that the edits added
set hold_in [env_or HOLD_LIST ""]
if {$hold_in ne ""} {
    set stream [open $hold_in]
    set hold_cells [split [string trim [read $stream]] \n]
    close $stream
    foreach name $::eco_new_cells {
        if {[string match HB* [[[$block findInst $name] getMaster] getName]]} { lappend hold_cells $name }
    }
    set stream [open [file rootname $out_db].hold_cells w]
    puts $stream [join $hold_cells \n]
    close $stream
}

# The touched nets are routed in a session of their own and spliced in.
write_def [file rootname $out_db]_placed.def
