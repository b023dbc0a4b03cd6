# ==============================================================================
# eco.tcl
# Timing ECO round on the routed block
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]

# ------------------------------------------------------------------------------
# Design and sign-off parasitics
# ------------------------------------------------------------------------------

# ECO_SPEF maps each corner to sign-off's parasitics file; without it the
# layout is extracted here.
set spef_files [env_or ECO_SPEF {}]
read_db [stage_db in 6_final.odb]
read_corners [env_or CORNERS {slow fast}]
set ::clock_tree_built 1
read_modes
set spef_names {}
foreach corner $corners {
    if {![dict exists $spef_files $corner]} continue
    read_spef -name signoff_$corner [dict get $spef_files $corner]
    dict set spef_names $corner signoff_$corner
}
define_scenes $spef_names
set_wire_values
propagate_clocks
# The extracted wires reach the timer through a SPEF.
if {![dict size $spef_names]} {
    extract_parasitics -ext_model_file $rcx_rules
    write_spef [file rootname [stage_db out 7_eco.odb]]_before.spef
    read_spef [file rootname [stage_db out 7_eco.odb]]_before.spef
}
report_scenes "before the ECO"

set block      [ord::get_db_block]
set out_db     [stage_db out 7_eco.odb]
set report_dir $reports_dir
set stage      [file rootname [file tail $out_db]]

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

remove_fillers

proc cell_state {block} {
    set state {}
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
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

set cells_before [cell_state $block]
set pins_before  [net_pins $block]

global_route -start_incremental

# ------------------------------------------------------------------------------
# Router violations
# ------------------------------------------------------------------------------

# A violation that the router left between a wire and a cell's pins comes
# back when the net alone is routed again. Each cell that the router's check
# names moves by ECO_MOVE_SITES sites and is legalized with that padding and
# with its row neighbours within ECO_FREE_UM free, and its nets and the named
# nets are routed again.
set drc_report [env_or ECO_DRC_REPORT $reports_dir/6_final_drc.rpt]
if {![file exists $drc_report]} { error "no router check report $drc_report" }
set move_sites [env_or ECO_MOVE_SITES 2]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set violation_nets  {}
set violation_insts {}
set violations 0
set stream [open $drc_report]
foreach line [split [read $stream] \n] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    incr violations
    foreach source [split $sources] {
        if {[regexp {^net:(.+)$} $source -> name]} {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
            if {$net eq "NULL"} { error "router check names an unknown net $name" }
            dict set violation_nets [$net getName] 1
        } elseif {[regexp {^inst:(.+)$} $source -> name]} {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
            if {$inst eq "NULL"} { error "router check names an unknown cell $name" }
            dict set violation_insts [$inst getName] $inst
        }
    }
}
close $stream
set free_span [expr {round([env_or ECO_FREE_UM 3.0] * [$block getDbUnitsPerMicron])}]
set free_windows {}
dict for {name inst} $violation_insts {
    lassign [$inst getLocation] x y
    lappend free_windows [list [expr {$x - $free_span}] [expr {$x + $free_span}] $y]
    $inst setLocation [expr {$x - $move_sites * $site_width}] $y
    set_placement_padding -instances $inst -left $move_sites -right $move_sites
}
puts "eco: $violations router violations in [file tail $drc_report], [dict size $violation_insts] cells moved"

# ECO_TCL holds hand edits; otherwise the round repairs timing.
if {[env_or ECO_TCL ""] ne ""} {
    source $::env(ECO_TCL)
} else {
    repair_timing -setup -setup_margin [env_or SETUP_MARGIN 0]
    repair_timing -hold  -hold_margin  [env_or HOLD_MARGIN 5]
}

# Cells that kept their master and place are locked, so that only new and
# resized cells move in legalisation, with the row neighbours of each moved
# violation cell.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    lassign [dict get $cells_before $name] master location status
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} continue
    if {$status ni {PLACED}} continue
    lassign $location x y
    set free 0
    foreach window $free_windows {
        lassign $window left right row
        if {$y == $row && $x >= $left && $x <= $right} { set free 1 }
    }
    if {$free} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
dict for {name inst} $violation_insts {
    set_placement_padding -instances $inst -left 0 -right 0
}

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
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $cells_before $name] && [lrange [dict get $cells_before $name] 0 1] eq $state} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
}
foreach name [dict keys $violation_nets] { dict set touched $name 1 }


set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: [dict size $touched] nets touched, $destroyed wires removed"

global_route -end_incremental

# ------------------------------------------------------------------------------
# Route, fill and write
# ------------------------------------------------------------------------------

detailed_route -output_drc $report_dir/${stage}_route_drc.rpt -verbose 1

filler_placement [env_or FILL_CELLS {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}]
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement
detailed_route -check_only -output_drc $report_dir/${stage}_drc.rpt

write_stage $out_db
write_verilog [file rootname $out_db].v

merge_gds $out_db

extract_parasitics -ext_model_file $rcx_rules
write_spef [file rootname $out_db].spef
read_spef [file rootname $out_db].spef
report_scenes "after the ECO"
