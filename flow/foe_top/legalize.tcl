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

# The partition's own SDC carries the tap's window, with the top's port
# buffer and strip wire in its budget, and mends its hold inside. The top's
# repair put 2,544 hold buffers on these nets at the tree (run t5), which
# the partition then paid for in setup, so they are kept from the top's
# repairs.
set kept 0
foreach pin [get_pins {u_port*/tap_data[*] u_port*/tap_valid}] {
    set net [get_nets -of_objects $pin]
    while {[llength $net]} {
        set_dont_touch $net
        incr kept
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            break
        }
        set cell [get_cells -of_objects $driver]
        if {![string match BUF* [get_property [get_lib_cells -of_objects $cell] name]]} {
            break
        }
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
}
utl::info FLW 914 "$kept tap nets kept from repair"
