# ============================================================================
# eco.tcl : timing repair on the routed top
# ============================================================================

# The SDC is read here afresh, because its port budgets follow the mean
# arrival, which the clock balance moved, and an input delay on a reference
# pin can't be replaced within one session.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT_DB) $::env(ECO_INPUT_SDC)
if {![grt::have_routes]} {
    utl::error FLW 922 "$::env(ECO_INPUT_DB) holds no global routes"
}

# ============================================================================
# Power grid
# ============================================================================

# The floorplan's grid left the banks at 1.64% VSS drop against the top's
# 1.5% (t4), so it is built again here with the banks' own straps, before
# the global router takes its capacities. On t4's routed database this grid
# gave 1.00% on VSS and 0.99% on VDD in sign-off's IR check.
pdngen -ripup
source $::env(PDN_TCL)
source [file dirname $::env(PDN_TCL)]/pdn_banks.tcl
pdngen

global_route -start_incremental

# Nets that the clock balance left alone keep the parasitics extracted from
# the routed wires. Its new nets have none and are timed with their pin loads.
read_spef $::env(RESULTS_DIR)/6_0_eco_routed.spef

set ::clock_tree_built 1
read_sdc $::env(FOE_FLOW_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
report_tns

set block [ord::get_db_block]

# ============================================================================
# Repair
# ============================================================================

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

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
# Routing
# ============================================================================

detailed_placement
check_placement -verbose

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [list [$inst getLocation] [[$inst getMaster] getName]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        incr changed
    }
}
utl::info FLW 921 "$changed instances new, resized or moved by the repair and legalization"

source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# The detailed router takes every net again from its guide, which the
# incremental global route kept for the nets that did not change. Started on
# the routed wires, it stood at 1.2 million violations at 60% of its first
# pass (t4-eco-1), and with them cleared it ran as the flow's own route does
# (t4-eco-2), so the old wires are removed first.
set cleared 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
utl::info FLW 924 "$cleared routed nets cleared for the detailed router"

set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ============================================================================
# Result
# ============================================================================

# The database is written before the extraction, because the extractor
# rewrites the routed wires without the router's min-area patches (all
# 102,328 of them on t4's routed database, and sign-off's routing check of
# t4-eco-3 found 23,953 M2 min-area violations).
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco_final.spef
read_spef $::env(RESULTS_DIR)/6_0_eco_final.spef
report_worst_slack -max
report_worst_slack -min
report_tns
