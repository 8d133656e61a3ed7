# ============================================================================
# shift_hold.tcl : hold repair in scan shift after the tree
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb

set ::clock_tree_built 1
read_sdc $::env(FOE_SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

report_worst_slack -min
report_tns -min

# ============================================================================
# Repair
# ============================================================================

# In shift both clock roots pass scan_clk, so the crossings, the reset
# synchronizers and the receive FIFO's words into the parser become paths
# within one clock, between two trees. Function mode bounds each of them by
# a maximum delay of one period with time to spare (142 ps on the FIFO's
# words in t4-eco-5), so delay cells added here cost it nothing.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -min
report_tns -min

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
