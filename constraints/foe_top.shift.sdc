# ============================================================================
# foe_top.shift.sdc : top constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# Both clock multiplexers select scan_clk, and every regional gate is forced
# on through its test enable. Capture runs on the same clock with scan_en
# low, so this mode leaves scan_en free and times both the shift and the
# capture paths at scan_clk.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold  10 [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# test_mode is high for the whole test, so the multiplexers pass scan_clk and
# the gates are open. scan_en is free: it is an input of the scan_clk domain
# with the tester budget below, timed for setup and hold at the SE pin of
# every scan flop of the top. Each partition times its own SE pins from its
# scan_en pin in its shift mode, with 0.5 ns more for the top's wiring.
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

# The banks have only a typical Liberty view, so they carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The tester takes 4.0 ns of the shift period on every port. In this mode the
# resets are plain inputs of the scan_clk domain, so they keep a hold check.
source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival scan_clk]

set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk_core clk_mac scan_clk}} {
        lappend data_inputs $port
    }
}

set_input_delay  {*}$scan_clock -max 4000 $data_inputs
set_input_delay  {*}$scan_clock -min 0    $data_inputs
set_output_delay {*}$scan_clock -max 4000 [all_outputs]
set_output_delay {*}$scan_clock -min 0    [all_outputs]
