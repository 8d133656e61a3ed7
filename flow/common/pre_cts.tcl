# ============================================================================
# pre_cts.tcl : clock wire model ahead of the tree
# ============================================================================

# The platform estimates clock wires at about 51 ohm/um, while the tree is
# routed on M4 and M5 (about 19 ohm/um on M5). With the stock estimate the
# builder inserts far more buffers than the routed tree needs.
set_wire_rc -clock -layer M5
