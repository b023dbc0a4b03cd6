# ==============================================================================
# ir_estimate.tcl
# Static drop of the placed grid at the workload
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db [stage_db in 3_place.odb]
read_slow_libs

# Power of the full-rate workload, spread over the cells by area. Each macro
# takes its own fixed share of it. Sign-off's workload power gives each
# register file 7.07 mW and each RAM 4.21 mW of the 85.4 mW (run r19, its
# Liberty power and the limits' 1.2 mW), so the macros draw most of the
# current, and the defaults are those figures.
set workload_mw  [env_or WORKLOAD_MW 85.4]
set macro_mw_of  [dict create fakeregfile_128x64 [env_or REGFILE_MW 7.07] fakeram7_128x64 [env_or RAM_MW 4.21]]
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
set macro_total_mw 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_total_mw [expr {$macro_total_mw + [dict get $macro_mw_of [$master getName]]}]
    }
}
set logic_watts [expr {($workload_mw - $macro_total_mw) * 1e-3}]
foreach {inst area} $cells {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$logic_watts * $area / $cell_area}]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw_of [$master getName]] * 1e-3}]
    }
}
# INSTANCE_POWER names a file of "instance watts" lines, such as a power
# report's, that replaces the spread above for the instances it names.
set instance_power [env_or INSTANCE_POWER ""]
if {$instance_power ne ""} {
    set stream [open $instance_power]
    set named 0
    set missing 0
    while {[gets $stream line] >= 0} {
        lassign $line name watts
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            incr missing
            continue
        }
        set_pdnsim_inst_power -inst $name -power $watts
        incr named
    }
    close $stream
    puts "Instance power from $instance_power: $named instances, $missing not in the design"
}
puts [format "Workload %.1f mW: %.1f mW over %d cells, %.1f mW in %d macros" \
    $workload_mw [expr {$logic_watts * 1e3}] [expr {[llength $cells] / 2}] \
    $macro_total_mw $macros]

set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc ${bump_files}_${net}.vsrc \
        -voltage_file $reports_dir/ir_${net}.csv
}
