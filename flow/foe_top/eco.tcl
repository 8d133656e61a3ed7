# ============================================================================
# eco.tcl : timing repair on the routed top, function mode
# ============================================================================

# The SDC is read here afresh, because its port budgets follow the mean
# arrival, which the clock balance moved, and an input delay on a reference
# pin can't be replaced within one session.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT_DB) $::env(ECO_INPUT_SDC)
if {![grt::have_routes]} {
    utl::error FLW 922 "$::env(ECO_INPUT_DB) holds no global routes"
}
global_route -start_incremental
source $::env(FOE_COMMON)/eco_place.tcl
set masters_before [eco_masters]

# Nets that the clock balance left alone keep the parasitics extracted from
# the routed wires. Its new nets have none and are timed with their pin loads.
source $::env(FOE_COMMON)/eco_spef.tcl
read_routed_spef $::env(RESULTS_DIR)/6_0_eco_routed.spef

set ::clock_tree_built 1
read_sdc $::env(FOE_FLOW_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
report_tns

# ============================================================================
# Repair
# ============================================================================

# Nets that keep their wires keep their extracted parasitics through the
# repair, so sizing is judged on the routed wires. Pin swaps, clones and
# buffer removal would rewire cells that stay, so they are left out.
set keep_nets {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$keep_nets
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 {*}$keep_nets

report_worst_slack -max
report_worst_slack -min
report_tns

# ============================================================================
# Result
# ============================================================================

# The changed cells are legalized and their nets routed globally. Shift is
# repaired and every changed net is routed in the next session.
eco_legalize $masters_before
check_placement -verbose
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

orfs_write_db $::env(RESULTS_DIR)/6_0_eco_repair.odb
