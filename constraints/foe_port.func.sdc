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
# plus the gap between the front end's 595 ps and that mean at the slow
# corner. The partition can't see the top's mean, so the tree's target of
# 560 ps stands in for it. The top's port buffer and its wire up to the
# partition pin take a further 60 ps of the tap and of the load word.
#
#   tap input        578 + (595 - 560) + 60   673 ps
#   load output      578 + 60                 638 ps
#   north ports      888 / 2                  444 ps
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# Front-end tap and load word, south edge
set tap_inputs   [get_ports {tap_data[*] tap_valid}]
set load_outputs [get_ports {load_word[*] load_valid}]

set_input_delay  {*}$core_clock -max 673 $tap_inputs
set_input_delay  {*}$core_clock -min 0   $tap_inputs
set_output_delay {*}$core_clock -max 638 $load_outputs
set_output_delay {*}$core_clock -min 0   $load_outputs

# Controls, accumulate bus, load word feedthrough and scan, north edge
set north_inputs  [get_ports {rst ctl_* ld_in_* test_mode scan_en scan_in[*]}]
set north_outputs [get_ports {acc_* scan_out[*]}]

set_input_delay  {*}$core_clock -max 444 $north_inputs
set_input_delay  {*}$core_clock -min 0   $north_inputs
set_output_delay {*}$core_clock -max 444 $north_outputs
set_output_delay {*}$core_clock -min 0   $north_outputs
