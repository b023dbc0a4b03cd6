# ==============================================================================
# synth.tcl
# gatesyn script: RTL to ASAP7 gate netlist
# ==============================================================================

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $::env($name)
}

set top        [setting SYNTH_TOP]
set sources    [setting SYNTH_SOURCES]
set sdc_file   [setting SYNTH_SDC]
set netlist    [setting SYNTH_NETLIST]
set stages_dir [setting SYNTH_STAGES]
set report_dir [setting SYNTH_REPORTS]

file mkdir $report_dir

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# LVT first, since the first library sets the units; SLVT serves late paths.
# The macros' Liberty is in ns and pF, so it goes last.
foreach lib [setting SYNTH_STDCELL_LIBS] { read_liberty $lib }
foreach lib [setting SYNTH_MACRO_LIBS]   { read_liberty $lib }

# Fractional-drive cells are barred by the platform. DFFHQx4 has no scan twin,
# and scan flops and clock gates are placed by hand or by the scan step only.
set_dont_use [setting SYNTH_DONT_USE]

set_thread_count [setting THREADS]

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------

# Registers store the RTL's value, never its complement, and keep their names
# and twins, so that the equivalence and register checks can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top -language 1364-2005 $sources

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

read_sdc -read_dir [setting SIGNOFF_SDC_DIR] $sdc_file

# Hand-placed clock gates stay, also those that an enable holds open.
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

synthesize -effort [setting SYNTH_EFFORT] -stages $stages_dir

report_results                  > [file join $report_dir synth_results.txt]
report_estimate -path_count 4   > [file join $report_dir synth_estimate.txt]
report_cell_usage -flat         > [file join $report_dir synth_cells.txt]
report_self_check               > [file join $report_dir synth_self_check.txt]
report_memories                 > [file join $report_dir synth_memories.txt]

write_netlist $netlist
write_register_record [file join $report_dir synth_registers.tsv]
