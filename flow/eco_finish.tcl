# ==============================================================================
# eco_finish.tcl
# Checks and writes the spliced ECO database
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
set in_def [env_or IN_DEF ""]
read_def $in_def
read_corners [env_or CORNERS {slow fast}]
set ::clock_tree_built 1
read_modes
define_scenes
set_wire_values
propagate_clocks

set block      [ord::get_db_block]
set out_db     [stage_db out 8_eco1.odb]
set report_dir $reports_dir
set stage      [file rootname [file tail $out_db]]

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_placement
detailed_route -check_only -output_drc $report_dir/${stage}_drc.rpt
set markers 0
if {[file exists $report_dir/${stage}_drc.rpt]} {
    set stream [open $report_dir/${stage}_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
}
puts "router markers after the ECO: $markers"

# ------------------------------------------------------------------------------
# Write
# ------------------------------------------------------------------------------

# The DEF is the spliced one; the database and netlist follow it.
write_db $out_db
write_verilog [file rootname $out_db].v
if {[file normalize $in_def] ne [file normalize [file rootname $out_db].def]} {
    file copy -force $in_def [file rootname $out_db].def
}
merge_gds $out_db

# ------------------------------------------------------------------------------
# Timing of the new paths, extracted
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
write_spef [file rootname $out_db].spef
read_spef [file rootname $out_db].spef

set stream [open $report_dir/${stage}_cells.txt]
set new_cells [split [string trim [read $stream]] \n]
close $stream
set eco_pins {}
foreach name $new_cells {
    set net [[[$block findInst $name] findITerm Y] getNet]
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend eco_pins $pin }
    }
}
puts "==== new macro pins, routed ([llength $eco_pins])"
foreach mode $::modes {
    foreach corner $::corners {
        foreach delay {max min} {
            puts "---- ${mode}_$corner $delay"
            report_checks -scene ${mode}_$corner -to $eco_pins -path_delay $delay -format end -group_path_count 40
        }
    }
}
report_scenes "after the ECO"

if {$markers} { error "eco: $markers router markers after the ECO" }
