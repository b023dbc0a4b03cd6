# ==============================================================================
# shift.sdc
# Scan shift at 100 MHz on all three clocks
# ==============================================================================

set sdc_dir [file dirname [file normalize [info script]]]

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# scan_mode is static for the whole test: resets come straight from their
# pins and the TAP clear is held off.
set_case_analysis 1 [get_ports scan_mode]

# scan_en is left free. The tester moves it between shift and capture at the
# shift clock, so its tree is timed at SS and FF like any core input, and the
# capture cycle at the shift clock is timed with it, across domains too.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The tester drives all three clocks from one 100 MHz source, so they are
# timed together and the chains may cross domains through lockup latches.
set shift_period 10000

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name ahb_hclk -period $shift_period [get_ports ahb_hclk]
create_clock -name jtag_tck -period $shift_period [get_ports jtag_tck]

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

set shift_budget [expr {$shift_period / 2}]

# ------------------------------------------------------------------------------
# Core ports, scan chains and core reset (core_clk)
# ------------------------------------------------------------------------------

set core_inputs  [get_ports {core_rst_n smp_valid smp_lane* smp_segment* smp_data* smp_req_ready sym_ready scan_en scan_mode scan_in*}]
set core_outputs [get_ports {smp_ready smp_req_valid smp_req_lane* smp_req_segment* sym_valid sym_data* scan_out*}]

set_input_delay  {*}$core_clock -max $shift_budget $core_inputs
set_input_delay  {*}$core_clock -min 0             $core_inputs
set_output_delay {*}$core_clock -max $shift_budget $core_outputs
set_output_delay {*}$core_clock -min 0             $core_outputs

# The TAP's TDO flop takes data on the falling edge of jtag_tck, inside the
# half period that the budget leaves scan_en. The tester changes scan_en only
# in a cycle in which it pulses no clock, so the first fall to see the change
# is that of the next cycle. The capture simulation of the final netlist
# (tests/capture_tb.v) fails any run in which scan_en changes in a tester
# cycle that holds an edge of core_clk, ahb_hclk or jtag_tck.
set_multicycle_path -setup 2 -from [get_ports scan_en] -fall_to [get_clocks jtag_tck]
# Hold is checked against the fall before the change, as for one cycle.
set_multicycle_path -hold  1 -from [get_ports scan_en] -fall_to [get_clocks jtag_tck]

# ------------------------------------------------------------------------------
# AHB-Lite ports and AHB reset (ahb_hclk)
# ------------------------------------------------------------------------------

set ahb_inputs  [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

set_input_delay  {*}$ahb_clock -max $shift_budget $ahb_inputs
set_input_delay  {*}$ahb_clock -min 0             $ahb_inputs
set_output_delay {*}$ahb_clock -max $shift_budget $ahb_outputs
set_output_delay {*}$ahb_clock -min 0             $ahb_outputs

# ------------------------------------------------------------------------------
# TAP ports and TAP reset (jtag_tck)
# ------------------------------------------------------------------------------

set tap_inputs [get_ports {jtag_trst_n jtag_tms jtag_tdi}]

set_input_delay {*}$tck_clock -max $shift_budget $tap_inputs
set_input_delay {*}$tck_clock -min 0             $tap_inputs

# TDO leaves on the falling edge, and the chip's TAP link re-times it on a
# falling edge, so the budget counts against the fall. Against the rising
# edge it would have no time at all.
set_output_delay {*}$tck_clock -clock_fall -max $shift_budget [get_ports jtag_tdo]
set_output_delay {*}$tck_clock -clock_fall -min 0             [get_ports jtag_tdo]
