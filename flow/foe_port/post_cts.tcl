# ============================================================================
# post_cts.tcl : SLVT hold buffers, the common repair, then the tap's trim
# ============================================================================

source $::env(FOE_FLOW_DIR)/hold_buffers.tcl
source $::env(FOE_COMMON)/post_cts.tcl
source $::env(FOE_FLOW_DIR)/hold_trim.tcl
