# ==============================================================================
# views.tcl
# Hand-off views of the block, one kind a session
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]

# VIEW is abstract, parasitics, model (with CORNER) or constraints (with MODE
# and CORNER).
# Every view is read from the DEF that sign-off judges.
set view        [env_or VIEW abstract]
set view_def    [file normalize [env_or VIEW_DEF $results_dir/7_eco.def]]
set handoff_dir [file normalize [env_or HANDOFF_DIR $results_dir/handoff]]
set work_dir    [file normalize [env_or VIEW_WORK $results_dir/views]]
set design      $design_name
set all_corners [env_or VIEW_CORNERS {slow fast typical}]
set sdc_dir     [env_or SDC_DIR $project_root/constraints]
if {$view ni {abstract parasitics model constraints}} {
    error "unknown view $view"
}
file mkdir $handoff_dir $work_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

proc spef_file {corner} {
    return $::handoff_dir/${::design}_$corner.spef
}

# ------------------------------------------------------------------------------
# Abstract and netlist
# ------------------------------------------------------------------------------

if {$view eq "abstract"} {
    read_def $view_def
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
    write_verilog $handoff_dir/$design.v
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, so every corner gets the same
# file. The kit gives its via resistances only to set_layer_rc in setRC.tcl,
# which OpenROAD keeps out of the database that the extraction reads, so they
# are set on the cut layers here.
if {$view eq "parasitics"} {
    read_def $view_def
    set stream [open $platform_dir/setRC.tcl]
    foreach line [split [read $stream] \n] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
        }
    }
    close $stream
    extract_parasitics -ext_model_file $rcx_rules
    foreach corner $all_corners {
        write_spef [spef_file $corner]
    }
}

# ------------------------------------------------------------------------------
# Timing model of one corner
# ------------------------------------------------------------------------------

# With several corners loaded, the fast view takes the slow clock-to-output
# and hides hold at the top, so each corner's model comes from a session of
# its own.
#
# The model is written from the functional constraints without driving cells,
# which the model would otherwise count into every arc, and without case
# analysis. The test controls then keep their arcs, so that one model serves
# every mode. Continued lines are joined first, so that a whole command is
# dropped, and every constraint file is copied, since the mode files source
# the common ones from their own folder.
if {$view eq "model"} {
    set corner    [env_or CORNER slow]
    set mode      [env_or MODEL_MODE func]
    set model_dir $work_dir/model_$corner
    file mkdir $model_dir
    foreach file [glob [file join $sdc_dir *.sdc]] {
        set stream [open $file]
        set text [string map [list "\\\n" " "] [read $stream]]
        close $stream
        set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*(set_driving_cell|set_case_analysis)\M}]
        set stream [open $model_dir/[file tail $file] w]
        puts $stream [join $kept \n]
        close $stream
    }

    read_def $view_def
    read_corners [list $corner]
    set ::clock_tree_built 1
    read_spef [spef_file $corner]
    set ::env(SIGNOFF_MODE) $mode
    read_sdc_checked $model_dir/$mode.sdc
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
    write_timing_model -library_name ${design}_$corner $handoff_dir/${design}_$corner.lib
    report_checks -path_delay min_max -format end -group_path_count 1
}

# ------------------------------------------------------------------------------
# Standalone constraints of one mode at one corner
# ------------------------------------------------------------------------------

# The mode's constraints are read with only the corner's libraries and
# parasitics loaded, as sign-off reads them, so that each port budget counts
# from the register nearest the mean clock arrival at that corner, which is
# the register that sign-off takes. One file for all corners had to name one
# register for all of them, and the 1.2 GHz grade's read-back (run r14) then
# missed sign-off's slack by up to 2.97 ps. The timer writes the constraints
# out with every value resolved.
if {$view eq "constraints"} {
    set mode   [env_or MODE func]
    set corner [env_or CORNER slow]
    read_corners [list $corner]
    read_def $view_def
    set ::clock_tree_built 1
    read_spef [spef_file $corner]
    set ::env(SIGNOFF_MODE) $mode
    read_sdc_checked [file join $sdc_dir $mode.sdc]
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
    set written $work_dir/${mode}_$corner.sdc
    write_sdc -no_timestamp -digits 4 $written

    set stream [open $written]
    set body [read $stream]
    close $stream
    if {[regexp -line {^\s*(source|read_sdc)\M.*$} $body line]} {
        error "$written still reads another file: $line"
    }

    # Distance of each budget's reference register from the mean arrival
    set notes {}
    foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $body] {
        if {[dict exists $notes "$clock $pin"]} continue
        with_output_to_variable text [list report_arrival -digits 4 [get_pins $pin]]
        if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
            error "no rising arrival of $clock at $pin in: $text"
        }
        set mean [mean_clock_arrival $clock]
        dict set notes "$clock $pin" [format "%+.2f" [expr {($early + $late) / 2.0 - $mean}]]
    }

    with_output_to_variable text { report_units }
    if {![regexp -line {^\s*time 1(\S+)$} $text -> time_unit] ||
        ![regexp -line {^\s*capacitance 1(\S+)$} $text -> capacitance_unit]} {
        error "no time or capacitance unit in: $text"
    }

    set handoff $handoff_dir/${mode}_$corner.sdc
    set stream [open $handoff w]
    puts $stream "# [file tail $handoff]: standalone constraints of mode $mode at the $corner corner for $design"
    puts $stream "# Written by flow/views.tcl from [file join $sdc_dir $mode.sdc] on [file tail $view_def]."
    puts $stream "# Port budgets count from the clock arrival at a reference register,"
    puts $stream "# whose offset from the mean register arrival of its clock at this"
    puts $stream "# corner (in $time_unit) follows."
    dict for {key offset} $notes {
        puts $stream "#   reference [lindex $key 0] [lindex $key 1]: $offset"
    }
    puts $stream "set_units -time $time_unit -capacitance $capacitance_unit"
    puts $stream $body
    close $stream
    puts "wrote $handoff"
    dict for {key offset} $notes { puts "reference $key: $offset" }
}
