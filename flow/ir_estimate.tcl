# ==============================================================================
# ir_estimate.tcl
# Static drop of the placed grid at the workload
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db [stage_db in 3_place.odb]
read_slow_libs

# Power of the full-rate workload, spread over the cells by area. Each macro
# takes its own fixed share on top of the logic.
set workload_mw  [env_or WORKLOAD_MW 40.0]
set macro_mw     1.2
set supply_volts 0.7
set bump_files   [env_or BUMP_FILES $results_dir/bumps]

set block [ord::get_db_block]
set cells {}
set cell_area 0.0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[$master getType] ne "CORE"} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight]}]
    lappend cells $inst $area
    set cell_area [expr {$cell_area + $area}]
}
set logic_watts [expr {($workload_mw - $macros * $macro_mw) * 1e-3}]
foreach {inst area} $cells {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$logic_watts * $area / $cell_area}]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$macro_mw * 1e-3}]
    }
}
puts [format "Workload %.1f mW: %.1f mW over %d cells, %.1f mW in %d macros" \
    $workload_mw [expr {$logic_watts * 1e3}] [expr {[llength $cells] / 2}] \
    [expr {$macros * $macro_mw}] $macros]

set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc ${bump_files}_${net}.vsrc \
        -voltage_file $reports_dir/ir_${net}.csv
}
