# ============================================================================
# foe_top.flow.sdc : top constraints for the flow, scan controls free
# ============================================================================

source $::env(FOE_ROOT)/constraints/foe_top.func.sdc

# ----------------------------------------------------------------------------
# Scan controls
# ----------------------------------------------------------------------------

# The flow times test_mode and scan_en as ordinary inputs, so that the scan
# paths get hold repair along with the functional ones. Sign-off holds them
# by case analysis in each mode instead. scan_clk is no clock here, so the
# tree is built from clk_core and clk_mac through the multiplexers.
unset_case_analysis [get_ports {test_mode scan_en}]
