# ============================================================================
# foe_port.func.sdc : partition constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The top drives clk from gclk_pN, a gated copy of clk_core.
create_clock -name clk_core -period 888 [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  10 [get_clocks clk_core]

# The top's tree reaches clk some 420 ps after its clock entry at SS. Alone,
# the partition would take that share as ideal and miss the 5% derates that
# flat timing puts on it, so the share is given as source latency, early and
# late, from the top's clock report of run t4-eco-5 (the latest of the four
# clock pins at each corner). The timing views are written without it,
# because the top's own tree stands in front of them.
#
# The timer keeps one source latency for every corner of a session, and the
# flow loads SS and FF together. There the fast share sets the latency, so
# that hold is repaired against what FF will see, and the slow share's extra
# spread, 0.1 x (424 - 251) = 17.3 ps, is added to every maximum port delay
# instead, so that setup at SS sees the same pessimism. A sign-off session
# holds one corner and takes its own share.
set top_share [dict create SS 424 TT 314 FF 251]
if {[info exists ::env(SIGNOFF_CORNER)] && [dict exists $top_share $::env(SIGNOFF_CORNER)]} {
    set share       [dict get $top_share $::env(SIGNOFF_CORNER)]
    set setup_extra 0.0
} else {
    set share       [dict get $top_share FF]
    set setup_extra [expr {0.1 * ([dict get $top_share SS] - $share)}]
}
if {![info exists ::foe_write_views]} {
    set_clock_latency -source -early [expr {0.95 * $share}] [get_clocks clk_core]
    set_clock_latency -source -late  [expr {1.05 * $share}] [get_clocks clk_core]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds both test controls low, so every scan flop takes D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

# The partition's timing views are written without a driving cell, since
# write_timing_model counts the driver into every arc, clock port included.
if {![info exists ::foe_write_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets count from the mean arrival of clk at this partition's registers,
# which the top balances to its own mean. At the top the tap carries 578 ps
# plus the gap between the front end's 595 ps and the mean register arrival
# at the slow corner, 565 ps in the flat clock report of run t4-eco-5. The
# top's port buffer and its strip wire up to the partition pin take 30 ps of
# the tap and of the load word at SS, and at least 9 ps at FF, which counts
# as the tap's minimum delay (run t4-eco-5 measured 20 to 25 ps and 9.5 ps
# on the bits without a hold buffer of the top's own).
#
#   tap input, max   578 + (595 - 565) + 30   638 ps
#   tap input, min   9                          9 ps
#   load output      578 + 30                 608 ps
#   north ports      888 / 2                  444 ps
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# Front-end tap and load word, south edge
set tap_inputs   [get_ports {tap_data[*] tap_valid}]
set load_outputs [get_ports {load_word[*] load_valid}]

set_input_delay  {*}$core_clock -max [expr {638 + $setup_extra}] $tap_inputs
set_input_delay  {*}$core_clock -min 9                          $tap_inputs
set_output_delay {*}$core_clock -max [expr {608 + $setup_extra}] $load_outputs
set_output_delay {*}$core_clock -min 0                          $load_outputs

# Controls, accumulate bus, load word feedthrough and scan, north edge
set north_inputs  [get_ports {rst ctl_* ld_in_* test_mode scan_en scan_in[*]}]
set north_outputs [get_ports {acc_* scan_out[*]}]

set_input_delay  {*}$core_clock -max [expr {444 + $setup_extra}] $north_inputs
set_input_delay  {*}$core_clock -min 0                          $north_inputs
set_output_delay {*}$core_clock -max [expr {444 + $setup_extra}] $north_outputs
set_output_delay {*}$core_clock -min 0                          $north_outputs
