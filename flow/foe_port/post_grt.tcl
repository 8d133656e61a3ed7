# ============================================================================
# post_grt.tcl : the tap's hold trim after the repair on global routes
# ============================================================================

set ::trim_parasitics -global_routing
global_route -start_incremental
source $::env(FOE_FLOW_DIR)/hold_trim.tcl
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
