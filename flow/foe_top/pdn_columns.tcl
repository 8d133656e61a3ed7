# ============================================================================
# pdn_columns.tcl : extra M5 straps in the columns between banks
# ============================================================================

# The rows between a port's two banks are cut off at both banks, and the
# core grid's M5 pitch leaves one strap of each net across them, at one end.
# Each column gets one more strap of each net, 2.7 um from that one, copied
# with its stack vias (V2 and up) over the height of the banks. The rest of
# the north band keeps the core pitch, because stacks at 2.7 um everywhere
# left the ECO's route with 5,708 violations (t14).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strap_step [expr {round(2.7 * $dbu)}]
set strap_clear [expr {round(0.5 * $dbu)}]

# ============================================================================
# Columns
# ============================================================================

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set box [$inst getBBox]
    lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set banks [lsort -integer -index 0 $banks]

set columns {}
foreach {left right} $banks {
  lappend columns [list [lindex $left 2] \
                        [expr {max([lindex $left 1], [lindex $right 1])}] \
                        [lindex $right 0] \
                        [expr {min([lindex $left 3], [lindex $right 3])}]]
}

# ============================================================================
# Straps
# ============================================================================

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set boxes [concat {*}[lmap swire [$net getSWires] {$swire getWires}]]

  foreach column $columns {
    lassign $column x1 y1 x2 y2

    set strap ""
    foreach box $boxes {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$middle > $x1 && $middle < $x2 && [$box yMin] <= $y1 && [$box yMax] >= $y2} {
        set strap $box
        set strap_middle $middle
      }
    }
    if {$strap eq ""} {
      utl::error FLW 960 "no $net_name strap on M5 crosses the column at [expr {$x1 / double($dbu)}] um"
    }

    set shift $strap_step
    if {$strap_middle + $shift + $strap_clear > $x2} {
      set shift [expr {-$strap_step}]
    }
    if {$strap_middle + $shift - $strap_clear < $x1} {
      utl::error FLW 961 "no room for a second $net_name strap in the column at [expr {$x1 / double($dbu)}] um"
    }

    set swire [$strap getSWire]
    odb::dbSBox_create $swire [$strap getTechLayer] [expr {[$strap xMin] + $shift}] $y1 \
      [expr {[$strap xMax] + $shift}] $y2 STRIPE

    set copied 0
    foreach box $boxes {
      if {![$box isVia]} {
        continue
      }
      set via_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set via_y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {abs($via_x - $strap_middle) > 2 || $via_y < $y1 || $via_y > $y2} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] eq "M1"} {
        continue
      }
      lassign [$box getViaXY] origin_x origin_y
      odb::dbSBox_create [$box getSWire] $via [expr {$origin_x + $shift}] $origin_y [$box getWireShapeType]
      incr copied
    }
    utl::info FLW 962 "$net_name strap added at [expr {($strap_middle + $shift) / double($dbu)}] um in the column at [expr {$x1 / double($dbu)}] um, $copied vias"
  }
}
