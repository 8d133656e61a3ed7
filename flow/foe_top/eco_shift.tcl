# ============================================================================
# eco_shift.tcl : hold repair in shift and routing of the ECO
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {![grt::have_routes]} {
    utl::error FLW 922 "$::env(ECO_INPUT_DB) holds no global routes"
}
global_route -start_incremental
source $::env(FOE_COMMON)/eco_place.tcl
set masters_before [eco_masters]

# The SDC is read once before the parasitics, so that its output loads are
# set when the SPEF is reduced, and again after them with the tree built,
# so that its port budgets take the mean arrival of the routed tree.
set ::clock_tree_built 0
read_sdc $::env(FOE_SHIFT_SDC)
source $::env(FOE_COMMON)/eco_spef.tcl
read_routed_spef $::env(RESULTS_DIR)/6_0_eco_routed.spef
set ::clock_tree_built 1
read_sdc $::env(FOE_SHIFT_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -min
report_tns -min

# ============================================================================
# Repair
# ============================================================================

# In shift both clock roots pass scan_clk, so the crossings, the reset
# synchronizers and the receive FIFO's words into the parser are paths
# within one clock, between two trees. Function mode bounds each of them by
# a maximum delay of one period with time to spare, so delay cells added
# here cost it nothing. The flow repaired them on estimated wires after the
# tree, and this pass takes what the routed wires left.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

report_worst_slack -min
report_tns -min

eco_legalize $masters_before
check_placement -verbose
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/eco_shift_congestion.rpt

# ============================================================================
# Routing
# ============================================================================

# Every signal wire is removed here and the whole top is routed again from
# its guides. On the grid with M7 at 5.4 um an incremental route of this
# session's nets stopped twice on pins without access points
# (u_rx_fifo.memory_q[4][9]/SI, then u_acquire.u_refine.peak_word[51]/SE)
# and its third attempt stood still, with and without the unchanged cells
# locked (t15-eco, t16-trial). A route from guides has not stopped on this
# design, and the sessions that follow time the new wires from their own
# extraction.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
utl::info FLW 934 "wires of $cleared nets removed before the route"

proc unrouted_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr count
        }
    }
    return $count
}

utl::info FLW 928 "[unrouted_nets] nets to route after the ECO"

source $::env(FOE_COMMON)/eco_route.tcl
eco_detailed_route $::env(REPORTS_DIR)/eco_route_drc.rpt
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

set unrouted [unrouted_nets]
if {$unrouted} {
    utl::error FLW 929 "$unrouted nets without wires after the ECO's routing"
}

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

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco_final.spef
