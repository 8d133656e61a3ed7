# ============================================================================
# foe_port.flow.sdc : partition constraints for the flow, scan controls free
# ============================================================================

source $::env(FOE_ROOT)/constraints/foe_port.func.sdc

# ----------------------------------------------------------------------------
# Scan controls
# ----------------------------------------------------------------------------

# The flow times test_mode and scan_en as ordinary north inputs, so that the
# scan paths get hold repair along with the functional ones. Sign-off holds
# both at 0 in func; in shift it holds test_mode at 1 and times scan_en
# against scan_clk with the tester budget (foe_port.shift.sdc).
unset_case_analysis [get_ports {test_mode scan_en}]
