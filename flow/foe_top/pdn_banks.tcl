# ============================================================================
# pdn_banks.tcl : extra M5 straps across the banks
# ============================================================================

# Two strap pairs of the core grid cross each 8.36 um bank, and the bank
# drew 1.64% on VSS through its M4 rails (t4). Three pairs at a 2.7 um
# pitch replace them over every bank.
add_pdn_stripe -grid banks -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 1.35
add_pdn_connect -grid banks -layers {M5 M6}
