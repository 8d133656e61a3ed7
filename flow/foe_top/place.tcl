# ============================================================================
# place.tcl : clock roots and regional gates before global placement
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ============================================================================
# Legal spot near a point
# ============================================================================

# Rows beside the root hold tap cells and earlier picks, so each cell moves
# east along its row to the first free run of sites.
proc place_near {block inst x y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      break
    }
  }
  set site  [[$row getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set left  [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach other [$block getInsts] {
      if {![$other isPlaced] || $other eq $inst} {
        continue
      }
      set used [$other getBBox]
      if {[$used yMin] < [$box yMax] && [$used yMax] > [$box yMin] &&
          [$used xMin] < $left + $width && [$used xMax] > $left} {
        set left [expr {[$box xMin] + (([$used xMax] - [$box xMin] + $site - 1) / $site) * $site}]
        set moved 1
      }
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $left [$box yMin]
  $inst setPlacementStatus FIRM
  return [expr {$left + $width}]
}

proc cells_under {block prefix} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match "${prefix}.*" [$inst getName]]} {
      lappend cells $inst
    }
  }
  return [lsort -command {apply {{a b} {
    expr {[[$a getMaster] isSequential] - [[$b getMaster] isSequential]}}}} $cells]
}

proc pin_centre {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# ============================================================================
# clk_core root and the five regional gates
# ============================================================================

# The core multiplexer sits in the top row under clk_core. The gates follow
# one row down, each with its enable register on its west side, ordered by
# the side their clock leaves to.
lassign [pin_centre $block clk_core] root_x root_y
set top_row [expr {$root_y - $row_height}]

set x [expr {$root_x - 2 * $row_height}]
foreach inst [cells_under $block u_clk_mux_core] {
  set x [place_near $block $inst $x $top_row]
}

# The run of five gates and registers is about 11 um long, centred on the pin.
set gate_row [expr {$top_row - $row_height}]
set gates    {u_gate_p0 u_gate_p1 u_gate_acc u_gate_p2 u_gate_p3}
set x        [expr {$root_x - round(5.5 * $dbu)}]
foreach gate $gates {
  set cells [cells_under $block $gate]
  if {[llength $cells] != 2} {
    utl::error FLW 931 "$gate has [llength $cells] cells, expected a gate and its register"
  }
  foreach inst [lreverse $cells] {
    set x [place_near $block $inst $x $gate_row]
  }
}

# ============================================================================
# clk_mac root
# ============================================================================

lassign [pin_centre $block clk_mac] mac_x mac_y
set x [expr {$mac_x - $row_height}]
foreach inst [cells_under $block u_clk_mux_mac] {
  set x [place_near $block $inst $x [expr {$mac_y - $row_height}]]
}

# ============================================================================
# Record
# ============================================================================

foreach prefix [concat u_clk_mux_core $gates u_clk_mux_mac] {
  foreach inst [cells_under $block $prefix] {
    lassign [$inst getLocation] x y
    utl::info FLW 932 [format "%s at (%.3f, %.3f)" [$inst getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
