# ============================================================================
# pins.tcl : partition pins by side, on M3 and M5
# ============================================================================

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

# Both edges are horizontal, so every pin is on a vertical layer. Neighbours
# alternate between M3 and M5 to give each layer twice the pitch.
set pin_layers  {M3 M5}
set edge_margin 2.0
set clock_gap   1.0

# ----------------------------------------------------------------------------
# Ports and positions
# ----------------------------------------------------------------------------

# Ports whose names match the patterns, in the order given, with the bits of
# each bus from 0 upwards.
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        lappend names [$bterm getName]
    }
    set found {}
    foreach pattern $patterns {
        set group [lsearch -all -inline -glob $names $pattern]
        if {![llength $group]} {
            error "pins.tcl: no port matches $pattern"
        }
        lappend found {*}[lsort -dictionary $group]
    }
    return $found
}

# Places the ports evenly between two x positions on one edge, each on the
# nearest track of its layer, taking the layers in turn.
proc place_row {names x_from x_to y layers} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set count [llength $names]
    set step  [expr {($x_to - $x_from) / $count}]
    set dbu   [$block getDbUnitsPerMicron]
    for {set index 0} {$index < $count} {incr index} {
        set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
        set layer [$tech findLayer $layer_name]
        set grid  [$block findTrackGrid $layer]
        lassign [$grid getGridPatternX 0] origin lines pitch
        set wanted [expr {($x_from + ($index + 0.5) * $step) * $dbu}]
        set track  [expr {round(($wanted - $origin) / double($pitch))}]
        set x      [expr {($origin + $track * $pitch) / double($dbu)}]
        set size   [list [expr {[$layer getWidth] / double($dbu)}] 0.2]
        place_pin -pin_name [lindex $names $index] -layer $layer_name \
            -location [list $x $y] -pin_size $size -force_to_die_boundary
    }
}

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------

# The tap runs west to east in bit order, so each symbol's fields sit above
# their own span of the top's port buffers. The load word closes the row in
# the east, below its feedthrough.
set south [ports_matching {tap_valid tap_data* load_word* load_valid}]
place_row $south $edge_margin [expr {$width - $edge_margin}] 0 $pin_layers

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------

# clk takes the centre of the edge on M5, where the top delivers gclk_pN.
# The accumulate bus is split about it in bit order, with the controls to
# the west and the load word feedthrough to the east.
set accumulate [ports_matching {acc_data*}]
set half       [expr {[llength $accumulate] / 2}]
set north_west [concat [ports_matching {scan_in* scan_en test_mode rst ctl_start ctl_slot ctl_seed*}] \
                       [lrange $accumulate 0 [expr {$half - 1}]]]
set north_east [concat [lrange $accumulate $half end] \
                       [ports_matching {acc_valid acc_index* acc_first acc_last acc_slot acc_abort \
                                        ld_in_valid ld_in_word* scan_out*}]]

set centre [expr {$width / 2}]
place_row $north_west $edge_margin [expr {$centre - $clock_gap}] $height $pin_layers
place_row clk [expr {$centre - 0.5}] [expr {$centre + 0.5}] $height M5
place_row $north_east [expr {$centre + $clock_gap}] [expr {$width - $edge_margin}] $height $pin_layers

# Every port must have been placed by one of the rows above.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        error "pins.tcl: port [$bterm getName] has no side"
    }
}
