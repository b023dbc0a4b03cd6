# ==============================================================================
# route.tcl
# Global routing, repair and detailed routing
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]

load_design [stage_db in 4_cts.odb] 1
set out_db     [stage_db out 5_route.odb]
set report_dir $reports_dir

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers

# layer and share of its tracks held back
set layer_adjustments [env_or LAYER_ADJUSTMENTS {
    M2  0.40
    M3  0.30
    M4  0.25
    M5  0.20
    M6  0.20
    M7  0.20
}]
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Without -allow_congestion the router stops with an error on overflow, and
# so does this stage, before any detailed routing.
global_route \
    -guide_file             $report_dir/5_route.guide \
    -congestion_report_file $report_dir/5_congestion.rpt \
    -verbose

estimate_parasitics -global_routing
report_scenes "after global route"

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

set setup_margin [env_or SETUP_MARGIN 0]
set hold_margin  [env_or HOLD_MARGIN 5]

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_constant_nets
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_clock_skew
report_scenes "after repair on global routes"

# ROUTE_GLOBAL_ONLY=1 ends the stage here with the globally routed database.
if {[env_or ROUTE_GLOBAL_ONLY 0]} {
    write_stage $out_db
    exit 0
}

# Detailed routing on a far-missed clock stalls and hides the misses among
# router markers, so the stage stops here and leaves the globally routed
# database for a look.
set setup_limit [env_or ROUTE_SETUP_LIMIT -50]
set hold_limit  [env_or ROUTE_HOLD_LIMIT -10]
set setup_slack [worst_slack max]
set hold_slack  [worst_slack min]
if {$setup_slack < $setup_limit || $hold_slack < $hold_limit} {
    write_db [file rootname $out_db]_global.odb
    puts "ERROR: setup $setup_slack ps or hold $hold_slack ps is past $setup_limit / $hold_limit ps; no detailed route"
    exit 1
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route \
    -output_drc  $report_dir/5_route_drc.rpt \
    -or_seed     [env_or ROUTE_SEED 0] \
    -verbose     1

detailed_route -check_only -output_drc $report_dir/5_route_check.rpt
set markers 0
if {[file exists $report_dir/5_route_check.rpt]} {
    set stream [open $report_dir/5_route_check.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
}
puts "router markers after detailed route: $markers"

write_stage $out_db
