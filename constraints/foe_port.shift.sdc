# ============================================================================
# foe_port.shift.sdc : partition constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# In shift the top's clock multiplexer puts scan_clk on gclk_pN. Capture runs
# on the same clock with scan_en low, so this mode leaves scan_en free and
# times both the shift and the capture paths at scan_clk.
create_clock -name scan_clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold  10 [get_clocks scan_clk]

# The top's share of the clock path, as in function mode: scan_clk passes
# the same multiplexer, gates and routes to clk. Shift has 10 ns of setup,
# so the flow's session takes the fast share alone.
set top_share [dict create SS 424 TT 314 FF 251]
if {[info exists ::env(SIGNOFF_CORNER)] && [dict exists $top_share $::env(SIGNOFF_CORNER)]} {
    set share [dict get $top_share $::env(SIGNOFF_CORNER)]
} else {
    set share [dict get $top_share FF]
}
if {![info exists ::foe_write_views]} {
    set_clock_latency -source -early [expr {0.95 * $share}] [get_clocks scan_clk]
    set_clock_latency -source -late  [expr {1.05 * $share}] [get_clocks scan_clk]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# test_mode is high for the whole test. scan_en is free: it is an input of
# the scan_clk domain with the tester budget below, timed for setup and hold
# at the SE pin of every scan flop.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The tester takes 4.0 ns of the shift period at the top's pins, and the
# top's wiring from its north edge down to this partition takes 0.5 ns more.
# The tap passes the top's port buffer and strip wire, at least 9 ps at FF.
source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival scan_clk]

set tap_inputs  [get_ports {tap_*}]
set data_inputs [get_ports {rst ctl_* ld_in_* test_mode scan_en scan_in[*]}]

set_input_delay  {*}$scan_clock -max 4500 $tap_inputs
set_input_delay  {*}$scan_clock -min 9    $tap_inputs
set_input_delay  {*}$scan_clock -max 4500 $data_inputs
set_input_delay  {*}$scan_clock -min 0    $data_inputs
set_output_delay {*}$scan_clock -max 4500 [all_outputs]
set_output_delay {*}$scan_clock -min 0    [all_outputs]
