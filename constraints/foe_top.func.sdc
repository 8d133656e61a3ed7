# ============================================================================
# foe_top.func.sdc : top constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The regional gates u_gate_p0 to u_gate_p3 and u_gate_acc are not clocks of
# their own. clk_core propagates through them onto gclk_p0 to gclk_p3 and
# gclk_acc, and the gates' enables are checked as clock gating.
create_clock -name clk_core -period 888  [get_ports clk_core]
create_clock -name clk_mac  -period 2560 [get_ports clk_mac]

set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_mac}]
set_clock_uncertainty -hold  10 [get_clocks {clk_core clk_mac}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds both test controls low, so the clock multiplexers
# pass clk_core and clk_mac, the gates follow their enables and every scan
# flop takes D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
# Front-end gap
# ----------------------------------------------------------------------------

# The front end clocks its flops at 595 ps at the slow corner, so every tap
# and time_sync input carries 578 ps plus the gap between 595 ps and our own
# mean arrival there, at every corner. The mean is measured where the slow
# corner is loaded after the tree. Before the tree, and in a session of the
# fast corner alone, the tree's target of 560 ps stands in for it.
source /opt/signoff/sdc.tcl

set core_mean_slow 560
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    if {[info exists ::env(SIGNOFF_ROLE)]} {
        if {$::env(SIGNOFF_ROLE) eq "slow"} {
            set measured [mean_clock_arrival clk_core]
        }
    } elseif {[sta::find_scene slow] ne "NULL"} {
        set measured [mean_clock_arrival clk_core slow]
    }
    if {[info exists measured] && $measured > 0} {
        set core_mean_slow $measured
    }
}
set front_end_gap [expr {max(0.0, 595 - $core_mean_slow)}]

# ----------------------------------------------------------------------------
# Front end, clk_core
# ----------------------------------------------------------------------------

set core_clock [at_mean_arrival clk_core]

set front_inputs  [get_ports {tap_p*_data[*] tap_p*_valid time_sync}]
set front_outputs [get_ports {load_p*_word[*] load_p*_valid}]

set_input_delay  {*}$core_clock -max [expr {578 + $front_end_gap}] $front_inputs
set_input_delay  {*}$core_clock -min 0                             $front_inputs
set_output_delay {*}$core_clock -max 578                           $front_outputs
set_output_delay {*}$core_clock -min 0                             $front_outputs

# ----------------------------------------------------------------------------
# MAC streams, clk_mac
# ----------------------------------------------------------------------------

set mac_clock [at_mean_arrival clk_mac]

set mac_inputs  [get_ports {mac_rx_data[*] mac_rx_last mac_rx_valid mac_tx_ready}]
set mac_outputs [get_ports {mac_rx_ready mac_tx_data[*] mac_tx_last mac_tx_valid}]

set_input_delay  {*}$mac_clock -max 1150 $mac_inputs
set_input_delay  {*}$mac_clock -min 0    $mac_inputs
set_output_delay {*}$mac_clock -max 1150 $mac_outputs
set_output_delay {*}$mac_clock -min 0    $mac_outputs

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------

# The test ports carry no data in this mode, but scan_in still reaches SI and
# scan_out still follows its last flop. They take the tester's 40% of the
# period of their chain's clock: chains 0 to 38 run on clk_core, chain 39 on
# clk_mac.
set core_chains {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend core_chains $chain
}
set core_test_inputs  [get_ports [concat {test_mode scan_en} [lmap chain $core_chains {string cat "scan_in\[" $chain "\]"}]]]
set core_test_outputs [get_ports [lmap chain $core_chains {string cat "scan_out\[" $chain "\]"}]]
set mac_test_inputs   [get_ports {scan_in[39]}]
set mac_test_outputs  [get_ports {scan_out[39]}]

set_input_delay  {*}$core_clock -max 355 $core_test_inputs
set_input_delay  {*}$core_clock -min 0   $core_test_inputs
set_output_delay {*}$core_clock -max 355 $core_test_outputs
set_output_delay {*}$core_clock -min 0   $core_test_outputs

set_input_delay  {*}$mac_clock -max 1024 $mac_test_inputs
set_input_delay  {*}$mac_clock -min 0    $mac_test_inputs
set_output_delay {*}$mac_clock -max 1024 $mac_test_outputs
set_output_delay {*}$mac_clock -min 0    $mac_test_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asynchronous and each meets only the first stage of its own
# two-flop synchronizer, so their paths are bounded by one period of the
# receiving clock and have no hold check.
set_max_delay 888  -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 2560 -ignore_clock_latency -from [get_ports rst_mac_n]
set_false_path -hold -from [get_ports rst_mac_n]

# ----------------------------------------------------------------------------
# Crossings between clk_core and clk_mac
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Every crossing goes through a Gray pointer or
# a flag into a two-flop synchronizer, or is FIFO data read two stages after
# its pointer. Each path is bounded by one clk_core period, so that pointer
# bits arrive within a cycle of each other on either side, and has no hold
# check.
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mac]
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk_mac]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mac]
set_false_path -hold -from [get_clocks clk_mac]  -to [get_clocks clk_core]
