# ============================================================================
# eco_spef.tcl : routed parasitics for every corner of a session
# ============================================================================

# A read_spef without a corner left the fast corner of a two-corner session
# on other parasitics, so that a scan path read +5.6 ps of hold at FF where
# sign-off read -0.9 ps (run p9). Each corner reads the file itself.
proc read_routed_spef {file} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $file
    }
}
