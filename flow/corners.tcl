# ==============================================================================
# corners.tcl
# Corners, modes and wire values of timed stages
# ==============================================================================

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set flow_dir    $project_root/flow
set project_dir $project_root
set rcx_rules   $platform_dir/rcx_patterns.rules

# corner name and library process tag
set corner_process {
    slow    SS
    fast    FF
    typical TT
}

proc corner_libraries {corner} {
    corner_libs [dict get $::corner_process $corner]
}

# The macro views are shared by every corner and are read once.
proc read_corners {corners} {
    set ::corners $corners
    set files {}
    foreach corner $corners { lappend files {*}[corner_libraries $corner] }
    foreach file [lsort -unique $files] { read_liberty $file }
    bar_fractional_cells
}

# The bar of the outline's flow options. The kit's hold buffers come in
# fractional drive only, so hold repair keeps them.
source [file join $flow_dir outlines.tcl]
proc bar_fractional_cells {} {
    if {[outline_option bar_fractional] ne "all"} return
    # Only a loaded design is repaired, and the timer refuses the bar before.
    if {[ord::get_db_block] eq "NULL"} return
    set_dont_use $::dont_use_cells
    unset_dont_use [get_lib_cells HB*]
}

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# Each of MODES is read from SDC_DIR as MODE.sdc.
proc mode_files {} {
    set files {}
    foreach mode [env_or MODES {func shift capture bist}] {
        lappend files $mode [file join [env_or SDC_DIR $::project_dir/constraints] $mode.sdc]
    }
    return $files
}

proc read_modes {} {
    set ::modes {}
    foreach {mode file} [mode_files] {
        set ::env(SIGNOFF_MODE) $mode
        read_sdc_checked $file -mode $mode
        lappend ::modes $mode
    }
    set ::modes_wired [timer_has_wires]
}

# The timer has wires once most drivers carry parasitics.
proc timer_has_wires {} {
    with_output_to_variable text { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $text -> bare]} {
        error "no parasitic annotation count in: $text"
    }
    expr {$bare < [llength [[ord::get_db_block] getNets]] / 2}
}

# Port budgets count from the register that at_mean_arrival finds nearest the
# mean clock arrival while the SDC is read. Modes read before the stage has
# its wires get a register that sits off the mean once the wires are in
# (about 8 ps late at SS on r07), so they are read once more.
proc refresh_port_budgets {} {
    if {!$::clock_tree_built || $::modes_wired || ![timer_has_wires]} return
    puts "modes read again for port budgets on wires"
    read_modes
    propagate_clocks
}

# One scene per mode and corner; spef maps a corner to a name of read_spef -name.
proc define_scenes {{spef {}}} {
    foreach mode $::modes {
        foreach corner $::corners {
            set parasitics {}
            if {[dict exists $spef $corner]} { set parasitics [list -spef [dict get $spef $corner]] }
            define_scene ${mode}_$corner -mode $mode \
                -liberty [corner_libraries $corner] {*}$parasitics
        }
    }
}

proc propagate_clocks {} {
    foreach mode $::modes {
        set_mode $mode
        foreach clock [all_clocks] {
            if {![$clock is_virtual]} { set_propagated_clock $clock }
        }
    }
    set_mode [lindex $::modes 0]
}

# ------------------------------------------------------------------------------
# Wire values
# ------------------------------------------------------------------------------

# M8 and M9 have no resistance in the platform, which stops power analysis.
proc set_wire_values {} {
    set_parasitics
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# ------------------------------------------------------------------------------
# Design load
# ------------------------------------------------------------------------------

proc load_design {database tree_built {spef {}}} {
    read_db $database
    read_corners [env_or CORNERS {slow fast}]
    set ::clock_tree_built $tree_built
    read_modes
    define_scenes $spef
    set_wire_values
    if {$tree_built} { propagate_clocks }
}

# Every mode holds scan_mode constant, so repair in the modes never sees the
# slew and load on its nets. Where the outline asks for it, electrical repair
# runs once more with the scan controls free, ahead of hold repair, and the
# modes are read again so that every later step times them as before.
proc repair_constant_nets {} {
    if {![outline_option repair_constants]} return
    foreach mode $::modes {
        set_mode $mode
        unset_case_analysis [get_ports {scan_en scan_mode}]
    }
    set_mode [lindex $::modes 0]
    repair_design
    read_modes
    propagate_clocks
}

proc report_scenes {title} {
    refresh_port_budgets
    puts "==== $title"
    if {![timer_has_wires]} {
        puts "WARNING: the timer has no wire parasitics; extracted ones reach it through write_spef and read_spef"
    }
    foreach mode $::modes {
        foreach corner $::corners {
            puts "---- ${mode}_$corner"
            report_checks -scene ${mode}_$corner -path_delay min_max -format end -group_path_count 1
        }
    }
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
}

proc worst_slack {kind} {
    with_output_to_variable text { report_worst_slack -$kind -digits 3 }
    if {[scan [lindex [split [string trim $text] \n] end] "worst slack %*s %f" slack] == 1} { return $slack }
    error "no $kind slack in: $text"
}

proc write_stage {database} {
    write_db $database
    write_def [file rootname $database].def
}

# ------------------------------------------------------------------------------
# GDS merge
# ------------------------------------------------------------------------------

proc merge_gds {database} {
    set gds_files [lmap lef $::cell_lefs {
        regsub {/lef/(.*)_1x_(.*)\.lef$} $lef {/gds/\1_\2.gds}
    }]
    set command [list [env_or PYTHON_EXE python3] $::flow_dir/merge_gds.py \
        --def   [file rootname $database].def \
        --out   [file rootname $database].gds \
        --tech  $::platform_dir/KLayout/asap7.lyt \
        --allow-empty [env_or GDS_ALLOW_EMPTY {fake.*}]]
    foreach file [concat [list $::tech_lef] $::cell_lefs $::macro_lefs] { lappend command --lef $file }
    foreach file $gds_files { lappend command --gds $file }
    puts [exec {*}$command 2>@1]
}
