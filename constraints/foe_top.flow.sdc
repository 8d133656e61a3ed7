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
# are static in func. Sign-off times scan_en for setup and hold in shift,
# against scan_clk's 10 ns with the tester's 4.0 ns (foe_top.shift.sdc).
# test_mode is held by case analysis in both sign-off modes (0 in func, 1 in
# shift), so no session times it: it is set before a test and held through
# it. The flow keeps the hold check of both and drops their setup check.
set_false_path -setup -from [get_ports {test_mode scan_en}]
