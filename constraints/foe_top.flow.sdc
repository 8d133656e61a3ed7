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

# Across the top, scan_en reaches about 8,900 scan flops, so a single-cycle
# budget at clk_core cost the repair 480 ps on its buffer tree. Both controls
# are static in func and switch only in shift, where sign-off times them
# against scan_clk's 10 ns, so the flow keeps their hold check and drops
# their setup check.
set_false_path -setup -from [get_ports {test_mode scan_en}]
