# ============================================================================
# post_cts.tcl : constraints on the built tree, then timing repair
# ============================================================================

# Port budgets count from the mean arrival at the registers, which is only
# known once the tree is built. The SDC is read again so that its input and
# output delays take their reference pins from the tree.
set ::clock_tree_built 1
read_sdc $::env(FOE_FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
