# ==============================================================================
# pdn.tcl
# Power grid from M1 rails to M9 bump straps
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db [stage_db in 2_floorplan.odb]
read_slow_libs
read_sdc_checked $sdc_file

# ==============================================================================
# Supply nets
# ==============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The platform leaves M8 and M9 without resistance, which stops the grid
# analysis. Values are those of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# ==============================================================================
# Core grid
# ==============================================================================

# Straps on M9 sit one pair every 5.4 um, so a 16 um bump pad covers three of
# its own rail. M8 crosses them on the same pitch, and M7 follows every M9 pair.
# The M5 pairs that feed the rails follow the outline's pitch
# (flow/outlines.tcl): 5.4 um released, 2.7 um in the compact outline. The
# ECO levels, laid out anew in the released outline, take 2.7 um too
# (M5_PITCH), because a macro clock buffer at the end of a row beside a bank
# set their drop at the full-rate workload, and the 1.2 GHz grade's takes M6
# pairs every 2.7 um (M6_PITCH) for its feed to the east macros
# (specification section 15.6).
source [file join [file dirname [info script]] outlines.tcl]
set m5_pitch [env_or M5_PITCH [dict get [outline_settings [env_or OUTLINE released]] m5_pitch]]
set m6_pitch [env_or M6_PITCH 5.400]
#   layer  width   spacing  pitch      offset
set strap_table [subst {
    M5     0.120   0.072    $m5_pitch  0.300
    M6     0.288   0.096    $m6_pitch  0.513
    M7     0.544   2.156    5.400      1.000
    M8     1.600   1.100    5.400      2.000
    M9     1.600   1.100    5.400      1.000
}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer width spacing pitch offset} $strap_table {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 and V8 arrays break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ==============================================================================
# Macro grids
# ==============================================================================

# The macros' supply pins run across them on M4. Dense M5 straps pick them up
# and join the core grid's M6. The grid's halo stays inside the cut rows, so
# that the first rail beyond them keeps its vias.
set macro_halo 0.540
define_pdn_grid -name macros -macro -cells $macro_masters -orient {R0 MY} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 0.540
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# At the ECO levels' full-rate workload the macros' feed from M5 to M7 sets
# the drop on VSS, so their macro grid adds M6 straps on twice the core grid's
# density (specification section 15.6).
set macro_m6_pitch [env_or MACRO_M6_PITCH 0]
if {$macro_m6_pitch > 0} {
    add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch $macro_m6_pitch \
        -offset [expr {$macro_m6_pitch / 2.0}]
    add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen

# A rail or cell that the grid does not reach stops the stage.
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports_dir/2_pdn_$net.rpt
}

set out_db [stage_db out 2_pdn.odb]
write_db  $out_db
write_def [file rootname $out_db].def
