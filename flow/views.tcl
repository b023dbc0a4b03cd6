# ==============================================================================
# views.tcl
# Hand-off views of the block for one corner
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]

# With several corners loaded, the fast view takes the slow clock-to-output
# and hides hold at the top, so each corner's views come from a session of
# their own.
set corner      [env_or CORNER slow]
set handoff_dir [file normalize [env_or HANDOFF_DIR $results_dir/handoff]]
set mode        [env_or MODE func]
set design      $design_name
file mkdir $handoff_dir

read_db [stage_db in 6_final.odb]
read_corners [list $corner]
set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# Constraints without driving cells
# ------------------------------------------------------------------------------

# The timing model would count the clock port's driving cell into every arc.
# Every constraint file is copied without those lines, since the mode files
# source the common ones from their own folder. Continued lines are joined
# first, so that a whole command is dropped.
set model_dir $handoff_dir/model_sdc
file mkdir $model_dir
foreach file [glob [file join $project_root constraints *.sdc]] {
    set stream [open $file]
    set text [string map [list "\\\n" " "] [read $stream]]
    close $stream
    set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\M}]
    set stream [open $model_dir/[file tail $file] w]
    puts $stream [join $kept \n]
    close $stream
}
set ::env(SIGNOFF_MODE) $mode
read_sdc_checked $model_dir/$mode.sdc
set_wire_values
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
write_spef $handoff_dir/${design}_$corner.spef

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_timing_model -library_name ${design}_$corner $handoff_dir/${design}_$corner.lib
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
write_verilog $handoff_dir/$design.v

# The mode files source the common ones from their own folder.
foreach file [glob [file join $project_root constraints *.sdc]] {
    file copy -force $file $handoff_dir/[file tail $file]
}

report_checks -path_delay min_max -format end -group_path_count 1
