# ============================================================================
# pins.tcl : port pins from the partitions and the north band
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top    [expr {[$die yMax] / double($dbu)}]
set die_centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# ============================================================================
# Tap and load word pins under their partition pins
# ============================================================================

# Every tap and load word port runs straight to one south pin of a partition,
# so the top's pin takes that pin's x and layer and the route stays vertical.
set aligned 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match tap_p* $name] && ![string match load_p* $name]} {
    continue
  }
  set target ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "foe_port"} {
      set target $iterm
    }
  }
  if {$target eq ""} {
    utl::error FLW 921 "port $name reaches no partition pin"
  }
  set shape [lindex [[lindex [[$target getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  set box   [$target getBBox]
  set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set width [expr {[$box dx] / double($dbu)}]
  place_pin -pin_name $name -layer $layer -location [list $x $die_bottom] \
    -pin_size [list $width [expr {4 * $width}]] -force_to_die_boundary
  incr aligned
}
utl::info FLW 922 "$aligned tap and load word pins aligned with partition pins"

# ============================================================================
# time_sync in the channel between ports 1 and 2
# ============================================================================

set west [[[$block findInst u_port1] getBBox] xMax]
set east [[[$block findInst u_port2] getBBox] xMin]
set x    [expr {0.012 + round((($west + $east) / 2.0 / $dbu - 0.012) / 0.048) * 0.048}]
place_pin -pin_name time_sync -layer M5 -location [list $x $die_bottom] \
  -pin_size {0.024 0.096} -force_to_die_boundary

# ============================================================================
# North edge
# ============================================================================

# Signal pins are four M5 tracks apart. The clock pins keep a micron of free
# edge on each side, and clk_core sits at the centre of the edge.
set pitch      0.192
set clock_gap  1.0

proc port_names {block patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc place_run {names start step die_top} {
  set x $start
  foreach name $names {
    set on_track [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M5 -location [list $on_track $die_top] \
      -pin_size {0.024 0.096} -force_to_die_boundary
    set x [expr {$x + $step}]
  }
  return $x
}

place_run clk_core $die_centre 0 $die_top

set west_side [port_names $block {mac_rx_* rst_mac_n}]
set next [place_run $west_side [expr {$die_centre - $clock_gap}] -$pitch $die_top]
set next [place_run clk_mac [expr {$next - $clock_gap + $pitch}] 0 $die_top]
set next [place_run [port_names $block {test_mode scan_en}] \
  [expr {$next - $clock_gap}] -$pitch $die_top]
place_run [port_names $block {scan_in*}] $next -$pitch $die_top

set east_side [port_names $block {rst_core_n mac_tx_*}]
set next [place_run $east_side [expr {$die_centre + $clock_gap}] $pitch $die_top]
set next [place_run scan_clk [expr {$next + $clock_gap - $pitch}] 0 $die_top]
place_run [port_names $block {scan_out*}] [expr {$next + $clock_gap}] $pitch $die_top

# ============================================================================
# Every port placed
# ============================================================================

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 923 "ports without a pin: [lrange $unplaced 0 9]"
}
