# ==============================================================================
# at_speed.sdc
# Clocks, port budgets and crossings at functional periods
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The core period is the speed grade's: SPEED_GRADE names its file, and the
# released grade is the default.
set speed_grade [expr {[info exists ::env(SPEED_GRADE)] ? $::env(SPEED_GRADE) : 1067}]
source [file join $sdc_dir grade_$speed_grade.sdc]
set ahb_period  2500
set tck_period  20000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ahb_hclk -period $ahb_period  [get_ports ahb_hclk]
create_clock -name jtag_tck -period $tck_period  [get_ports jtag_tck]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source [file join $sdc_dir common.sdc]

# ------------------------------------------------------------------------------
# Clock arrival for port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set ahb_clock  [at_mean_arrival ahb_hclk]
set tck_clock  [at_mean_arrival jtag_tck]

# ------------------------------------------------------------------------------
# Sample interface (core_clk, north edge)
# ------------------------------------------------------------------------------

set smp_inputs  [get_ports {smp_valid smp_lane* smp_segment* smp_data* smp_req_ready}]
set smp_outputs [get_ports {smp_ready smp_req_valid smp_req_lane* smp_req_segment*}]

set_input_delay  {*}$core_clock -max 375 $smp_inputs
set_input_delay  {*}$core_clock -min 0   $smp_inputs
set_output_delay {*}$core_clock -max 375 $smp_outputs
set_output_delay {*}$core_clock -min 0   $smp_outputs

# ------------------------------------------------------------------------------
# Symbol interface (core_clk, south edge)
# ------------------------------------------------------------------------------

set sym_inputs  [get_ports sym_ready]
set sym_outputs [get_ports {sym_valid sym_data*}]

set_input_delay  {*}$core_clock -max 420 $sym_inputs
set_input_delay  {*}$core_clock -min 0   $sym_inputs
set_output_delay {*}$core_clock -max 420 $sym_outputs
set_output_delay {*}$core_clock -min 0   $sym_outputs

# ------------------------------------------------------------------------------
# AHB-Lite slave (ahb_hclk, west edge)
# ------------------------------------------------------------------------------

set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

set_input_delay  {*}$ahb_clock -max 1250 $ahb_inputs
set_input_delay  {*}$ahb_clock -min 0    $ahb_inputs
set_output_delay {*}$ahb_clock -max 1250 $ahb_outputs
set_output_delay {*}$ahb_clock -min 0    $ahb_outputs

# ------------------------------------------------------------------------------
# TAP (jtag_tck, west edge)
# ------------------------------------------------------------------------------

set tap_inputs [get_ports {jtag_tms jtag_tdi}]

set_input_delay {*}$tck_clock -max 10000 $tap_inputs
set_input_delay {*}$tck_clock -min 0     $tap_inputs

# TDO leaves on the falling edge, and the chip's TAP link re-times it on a
# falling edge, so the budget counts against the fall. Against the rising
# edge it would have no time at all.
set_output_delay {*}$tck_clock -clock_fall -max 10000 [get_ports jtag_tdo]
set_output_delay {*}$tck_clock -clock_fall -min 0     [get_ports jtag_tdo]

# ------------------------------------------------------------------------------
# Scan ports (core_clk, half period)
# ------------------------------------------------------------------------------

set scan_budget [expr {$core_period / 2}]
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]

set_input_delay  {*}$core_clock -max $scan_budget $scan_inputs
set_input_delay  {*}$core_clock -min 0            $scan_inputs
set_output_delay {*}$core_clock -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0            [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# core_rst_n is asynchronous and enters core_clk through a synchronizer (or the
# scan bypass). Bound its wire to one core period instead of cutting it.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n has no hold relation to core_clk.
set_false_path -hold -from [get_ports core_rst_n]

# ahb_hresetn is asynchronous and enters ahb_hclk through a synchronizer (or
# the scan bypass). Bound its wire to one AHB period.
set_max_delay $ahb_period -ignore_clock_latency -from [get_ports ahb_hresetn]
# ahb_hresetn has no hold relation to ahb_hclk.
set_false_path -hold -from [get_ports ahb_hresetn]

# In the levels with ECO 2 the pin also enters core_clk through the bridge's
# synchronizer, which drops an access whose request meets the assertion. The
# drop relies on the pin reaching that synchronizer within one core period.
set bridge_reset_sync [get_cells -quiet {u_bridge.u_ahb_reset_sync.stage1*}]
if {[llength $bridge_reset_sync] > 0} {
    set_max_delay $core_period -ignore_clock_latency -from [get_ports ahb_hresetn] -to $bridge_reset_sync
}

# jtag_trst_n clears the TAP asynchronously. The released levels synchronize
# its release to jtag_tck; the levels with ECO 2 rely on jtag_tms being high
# while it rises. Bound its wire to one TCK period.
set_max_delay $tck_period -ignore_clock_latency -from [get_ports jtag_trst_n]
# jtag_trst_n has no hold relation to jtag_tck.
set_false_path -hold -from [get_ports jtag_trst_n]

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# The bridge request toggle is synchronized and its held access qualified by it.
# One core period bounds the skew between toggle and data.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
# Asynchronous clocks: hold between them is meaningless.
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]

# The acknowledge toggle and reset state are synchronized, the read data
# qualified by the toggle. One core period bounds their skew.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
# Asynchronous clocks: hold between them is meaningless.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]

# The BIST request level is synchronized and the macro mask qualified by it.
# One core period bounds their skew.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks core_clk]
# Asynchronous clocks: hold between them is meaningless.
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks core_clk]

# The BIST acknowledge, done and fail flags are synchronized or qualified on
# the TCK side. One core period bounds their skew.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks jtag_tck]
# Asynchronous clocks: hold between them is meaningless.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks jtag_tck]
