# ============================================================================
# macros.tcl : accumulate banks above their partitions
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ============================================================================
# Partitions as placed by the floorplan
# ============================================================================

set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "foe_port"} {
    regexp {u_port(\d+)$} [$inst getName] -> index
    dict set partitions $index [$inst getBBox]
  }
}

set channel [expr {([[dict get $partitions 1] xMin] - [[dict get $partitions 0] xMax]) / double($dbu)}]
set port_top [expr {[[dict get $partitions 0] yMax] / double($dbu)}]

# ============================================================================
# Banks by port and pair
# ============================================================================

set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {_p(\d+)\M} $name -> port] || ![regexp {pair\D*(\d+)} $name -> pair]} {
    utl::error FLW 911 "no port and pair in bank name $name"
  }
  dict set banks $port $pair $inst
}

# ============================================================================
# Groups in the north band
# ============================================================================

# Two banks face each other across a shared accumulate column, pins on the
# inner edges, and each such couple stands back to back with the next, so a
# group has one column per couple and no other gap. With an odd number of
# rotator pairs the last bank gets a column of its own.
set column [expr {$::env(BANK_COLUMN)}]

# Bank pins are on M4, so the row of banks starts on a multiple of the M4
# pitch (0.048 um) at least one channel above the partitions.
set band_bottom [expr {ceil(($port_top + $channel) / 0.048) * 0.048}]
set core_top    [expr {[[$block getCoreArea] yMax] / double($dbu)}]

dict for {port pairs} $banks {
  set count     [dict size $pairs]
  set bank      [dict get $pairs 0]
  set width     [expr {[[$bank getMaster] getWidth] / double($dbu)}]
  set columns   [expr {($count + 1) / 2}]
  set span      [expr {$count * $width + $columns * $column}]
  set box       [dict get $partitions $port]
  set centre    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set group_left [expr {floor(($centre - $span / 2) / 0.054) * 0.054}]

  for {set pair 0} {$pair < $count} {incr pair} {
    set inst  [dict get $pairs $pair]
    set couple [expr {$pair / 2}]
    set start  [expr {$group_left + $couple * (2 * $width + $column)}]
    if {$pair % 2 == 1} {
      set left   [expr {$start + $width + $column}]
      set orient R0
    } elseif {$pair == $count - 1} {
      set left   [expr {$start + $column}]
      set orient R0
    } else {
      set left   $start
      set orient MY
    }
    place_macro -macro_name [$inst getName] -location [list $left $band_bottom] \
      -orientation $orient -exact
    $inst setPlacementStatus FIRM
    if {[[$inst getBBox] yMax] / double($dbu) > $core_top} {
      utl::error FLW 913 "bank [$inst getName] reaches above the core"
    }
    utl::info FLW 912 [format "bank p%d r%d at (%.3f, %.3f) %s" \
      $port $pair $left $band_bottom $orient]
  }
}
