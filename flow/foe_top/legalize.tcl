# ============================================================================
# legalize.tcl : density caps lifted and supplies joined, then legalization
# ============================================================================

# The caps over the port buffer strip and the channels steer global
# placement only. The legalizer takes any blockage for a full one and left
# all 2,146 port buffers in the strip unplaced, so the caps go here.
set block [ord::get_db_block]
set lifted 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] < 100.0} {
        odb::dbBlockage_destroy $blockage
        incr lifted
    }
}
utl::info FLW 910 "$lifted density caps lifted ahead of detailed placement"

# Buffers that timing-driven global placement keeps come without supply
# connections, which nothing else makes before the tree (four of them in
# run t5, reported by the floorplan check of the placed database).
global_connect
