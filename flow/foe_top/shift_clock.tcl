# ============================================================================
# shift_clock.tcl : scan clock of the MAC tree after the tree
# ============================================================================

# This balance ran at the end of the tree's own session until the leaf
# chains came in front of it. After them the session's timing lost the
# probe clock (FLW-0946 in t6, after EST-0104 twice), while the same steps
# on the saved database in a session of their own gave the balance, so
# they run here.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb

set ::clock_tree_built 1
read_sdc $::env(FOE_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source $::env(PORT_CLOCK_FILE)
source $::env(FOE_ROOT)/flow/foe_top/clock_groups.tcl
set delay_cell BUFx4_ASAP7_75t_L

# In shift both trees hang from scan_clk, and the core tree below its
# multiplexer is some 200 ps longer than the MAC tree below its own. Hold
# then failed from the core side of the crossing FIFOs to the MAC side by
# up to 242 ps in shift (t3-route-1). The MAC multiplexer's scan input is
# delayed until the two trees' means meet, with scan_clk timed for the
# measurement alone. Function mode never passes this input.
puts "clock: [balance_scan_mac $delay_cell clock_delay_scan_mac 40 {estimate_parasitics -placement}]"

detailed_placement
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
