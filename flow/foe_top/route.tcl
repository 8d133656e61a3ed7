# ============================================================================
# route.tcl : clock nets on default rules ahead of global routing
# ============================================================================

# With the north band's overflow the router dropped the clock rules itself,
# one net per round of its extra iterations, and never finished. The rules
# are taken off every clock net at once instead.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
utl::info FLW 915 "$cleared clock nets on default rules"

# Repair after global routing keeps a margin on slew and capacitance. Sign-off
# counted 72 pins over Liberty's 320 ps at SS on the routed top, all of them
# passed by the repair on global-route parasitics (t3-route-1).
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN)  20
