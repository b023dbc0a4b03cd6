# ==============================================================================
# place.tcl
# Timing-driven placement, scan stitching and legalization
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db [stage_db in 2_pdn.odb]
read_slow_libs
read_sdc_checked $sdc_file
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set out_db    [stage_db out 3_place.odb]
set stage_dir [file dirname $out_db]

# ==============================================================================
# Global placement
# ==============================================================================

# The target lies a few points above the free rows' fill at the start, so
# that logic spreads under the macros instead of packing against the pins:
# 0.62 in the released outline, whose free rows start 47% full. Each
# outline's figure is in flow/outlines.tcl.
source [file join [file dirname [info script]] outlines.tcl]
set place_density [dict get [outline_settings [env_or OUTLINE released]] place_density]
global_placement -timing_driven -routability_driven -density $place_density

write_db  $stage_dir/3_1_global.odb
write_def $stage_dir/3_1_global.def

# ==============================================================================
# Scan chains
# ==============================================================================

set scan_stitched [source_hook scan_stitch.tcl]

# ==============================================================================
# Memory clock gates
# ==============================================================================

# A clock gate that drives a macro's clock pin stands beside that pin, just
# outside the macro's keep-out, so that the gated clock wire stays short and
# the gate's enable runs beside the macro's own enable. Legalization below
# puts it on the nearest free sites. An ICGx1 takes about 150 ps at SS to
# drive the macro's 25 fF pin, so the gate takes the strongest drive.
set block       [ord::get_db_block]
set macro_halo  [ord::microns_to_dbu 1.080]
set gate_master [[ord::get_db] findMaster [env_or MEMORY_GATE_CELL ICGx8DC_ASAP7_75t_L]]
set gates_placed 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm GCLK]
    if {[$output getNet] eq "NULL"} continue
    set macro_pin ""
    foreach iterm [[$output getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set macro_pin $iterm }
    }
    if {$macro_pin eq ""} continue
    $inst swapMaster $gate_master
    set macro_box [[$macro_pin getInst] getBBox]
    lassign [$macro_pin getAvgXY] ok pin_x pin_y
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set x [expr {[$macro_box xMin] - $macro_halo - $width}]
    } else {
        set x [expr {[$macro_box xMax] + $macro_halo}]
    }
    $inst setLocation $x [expr {$pin_y - $height / 2}]
    $inst setPlacementStatus PLACED
    incr gates_placed
    puts [format "memory clock gate %-56s at %.2f %.2f beside %s/%s" [$inst getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $pin_y] [[$macro_pin getInst] getName] \
        [[$macro_pin getMTerm] getName]]
}
puts "memory clock gates placed: $gates_placed"

# ==============================================================================
# Repair and legalization
# ==============================================================================

# Placement reads the functional constraints, which hold scan_en and
# scan_mode constant, and both port buffering and repair leave constant nets
# alone. Freed here, they get port buffers and trees for slew and fanout along
# the whole strip. Later stages read every mode again, and the shift mode
# times scan_en.
unset_case_analysis [get_ports {scan_en scan_mode}]

# Every port gets its own buffer beside the pin, so that the outside driver
# and load see one cell and the wire along the strip is driven from inside.
# Later repair may remove a buffer on a path it speeds up, so the port
# buffers are held.
buffer_ports -inputs -outputs
foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
}

# scan_mode is held constant in every mode after this stage, so later repair
# will not see its slew again; the margin keeps it under the limit once
# routed wires replace the estimates.
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20
detailed_placement
optimize_mirroring

# Later repair would swap the like pins of the scan muxes' AND pairs, and the
# chain description and checks name the scan input by its pin. The ports are
# buffered by now, which a dont-touch mux behind a port would have stopped.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match scan_mux_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Repair buffers join the supply nets like every other cell.
global_connect

# ==============================================================================
# Reports
# ==============================================================================

estimate_parasitics -placement
set timing_report $reports_dir/3_place_timing.rpt
report_worst_slack -max > $timing_report
report_tns >> $timing_report
report_worst_slack -min >> $timing_report
report_checks -path_delay max -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_checks -path_delay max -group_path_count 400 -format end -digits 1 \
    > $reports_dir/3_place_endpoints.rpt
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min

# ==============================================================================
# Checks
# ==============================================================================

# Each failed check is listed and the stage ends with an error once the
# files are written, so that the layout can still be looked at.
set failures {}

if {[catch { check_placement -verbose } message]} {
    lappend failures "placement: $message"
}

foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net -error_file $reports_dir/3_place_$net.rpt } message]} {
        lappend failures "power grid of $net: $message"
    }
}

# The timer counts an endpoint that only a set_max_delay bounds as open, so
# each candidate is asked for a constrained path of its own. Without the scan
# step the scan inputs stay open and are left out.
set block [ord::get_db_block]
with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
set unconstrained {}
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning:* $name]} continue
    set split [string last / $name]
    set inst  [$block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$split < 0 || $inst eq "NULL"} {
        set pin [get_ports -quiet $name]
        if {$pin eq ""} { error "unconstrained endpoint $name is neither a pin nor a port" }
    } else {
        set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
        if {!$scan_stitched && [string match */SI $name] && [$iterm getNet] eq "NULL"} continue
        set pin [sta::db_to_sta_pin $iterm]
    }
    with_output_to_variable path { report_checks -to $pin -format end -digits 1 }
    if {![regexp {\((MET|VIOLATED)\)} $path]} { lappend unconstrained $name }
}
set stream [open $reports_dir/3_place_unconstrained.rpt w]
puts $stream [join $unconstrained \n]
close $stream
puts "unconstrained endpoints: [llength $unconstrained]"
if {[llength $unconstrained]} {
    lappend failures "[llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
}

write_db  $out_db
write_def [file rootname $out_db].def

if {[llength $failures]} {
    puts "ERROR: [join $failures {; }]"
    exit 1
}

# ==============================================================================
# Congestion
# ==============================================================================

# A trial global route for the congestion estimate, never saved
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion -verbose \
    -congestion_report_file $reports_dir/3_place_congestion.rpt
