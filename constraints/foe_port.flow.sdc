# ============================================================================
# foe_port.flow.sdc : partition constraints for the flow, scan controls free
# ============================================================================

source $::env(FOE_ROOT)/constraints/foe_port.func.sdc

# ----------------------------------------------------------------------------
# Scan controls
# ----------------------------------------------------------------------------

# The flow times test_mode and scan_en as ordinary north inputs, so that the
# scan paths get hold repair along with the functional ones. Sign-off holds
# them by case analysis in each mode instead.
unset_case_analysis [get_ports {test_mode scan_en}]
