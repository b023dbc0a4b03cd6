# ==============================================================================
# finish.tcl
# Fill, final checks, database, netlist and GDS
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]

load_design [stage_db in 5_route.odb] 1
set block      [ord::get_db_block]
set out_db     [stage_db out 6_final.odb]
set report_dir $reports_dir
set stage      [file rootname [file tail $out_db]]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fillers only: decap cells placed after routing can break spacing to
# the wires above them.
filler_placement [env_or FILL_CELLS {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# A failed check ends the stage with an error once the files are written, so
# that the layout can be looked at.
set failures {}
check_placement

# Every row must be covered by cells, so the row area and the area of the
# cells standing in rows must agree.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set cell_area 0.0
set taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] eq "CORE_WELLTAP"} { incr taps }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "rows %.2f um2, cells in rows %.2f um2, taps %d" $row_area $cell_area $taps]
if {abs($row_area - $cell_area) > 0.01 || $taps == 0} {
    lappend failures "rows not filled exactly, or taps gone"
}

foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net -error_file $report_dir/${stage}_$net.grid.rpt } message]} {
        lappend failures "power grid of $net: $message"
    }
}
detailed_route -check_only -output_drc $report_dir/${stage}_drc.rpt
check_antennas -report_file $report_dir/${stage}_antenna.rpt

# ------------------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------------------

# Written before any extraction, which drops the router's patches.
write_stage $out_db
write_verilog [file rootname $out_db].v
write_verilog -include_pwr_gnd -remove_cells {FILLER* TAPCELL*} [file rootname $out_db]_pg.v

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# The kit's fakeram and fakeregfile macros have abstracts only, so their
# cells stay empty in the GDS and the checks treat them as black boxes.
merge_gds $out_db

# ------------------------------------------------------------------------------
# Final timing
# ------------------------------------------------------------------------------

# The extracted wires reach the timer through a SPEF.
extract_parasitics -ext_model_file $rcx_rules
write_spef [file rootname $out_db].spef
read_spef [file rootname $out_db].spef
report_clock_skew
report_scenes "after extraction"

if {[llength $failures]} {
    puts "ERROR: [join $failures {; }]"
    exit 1
}
