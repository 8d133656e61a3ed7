# ============================================================================
# floorplan.tcl : partitions above the port buffer strip
# ============================================================================

source $::env(FOE_COMMON)/scan_swap.tcl

# ============================================================================
# Outline and named dimensions
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width  [expr {[$core dx] / double($dbu)}]

set row_height   [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set strip_height [expr {$::env(STRIP_ROWS) * $row_height}]

# Partition origins snap to 0.144 um, the common pitch of M3 and M5, so that
# their south pins land on the top's own vertical tracks.
set track_step 0.144

# ============================================================================
# Partitions
# ============================================================================

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "foe_port"} {
    regexp {u_port(\d+)$} [$inst getName] -> index
    lappend partitions [list $index $inst]
  }
}
set partitions [lsort -integer -index 0 $partitions]
set count [llength $partitions]
if {$count != 4} {
  utl::error FLW 901 "expected four foe_port instances, found $count"
}

# The four partitions stand one channel apart, and the row is centred, so
# that any width left over goes to the two edges of the block.
set master      [[lindex $partitions 0 1] getMaster]
set port_width  [expr {[$master getWidth] / double($dbu)}]
set port_height [expr {[$master getHeight] / double($dbu)}]
set pitch       [expr {ceil(($port_width + $::env(CHANNEL)) / $track_step) * $track_step}]
set row_width   [expr {$count * $pitch - ($pitch - $port_width)}]
set row_left    [expr {$core_left + ($core_width - $row_width) / 2}]
set row_left    [expr {round($row_left / $track_step) * $track_step}]
set port_bottom [expr {$core_bottom + $strip_height}]

if {$row_left < $core_left} {
  utl::error FLW 905 [format "partitions need %.3f um, the core has %.3f um" $row_width $core_width]
}

foreach entry $partitions {
  lassign $entry index inst
  set left [expr {$row_left + $index * $pitch}]
  place_macro -macro_name [$inst getName] -location [list $left $port_bottom] \
    -orientation R0 -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 902 [format "%s at (%.3f, %.3f) R0, %.3f x %.3f um" \
    [$inst getName] $left $port_bottom $port_width $port_height]
}

# ============================================================================
# Port buffer strip
# ============================================================================

# The strip is the free area nearest to nothing but the ports, so the placer
# spills loosely tied pipeline flops into it when the north band is full. The
# cap leaves room for the 2,500 port buffers (13% of the strip), the taps and
# a round of hold buffers on the tap paths.
create_blockage -region [list $core_left $core_bottom \
  [expr {[$core xMax] / double($dbu)}] $port_bottom] -max_density 35

# ============================================================================
# Channels
# ============================================================================

set channel_max $::env(CHANNEL_MAX)

for {set index 1} {$index < $count} {incr index} {
  set west    [[[lindex $partitions [expr {$index - 1}] 1] getBBox] xMax]
  set east    [[[lindex $partitions $index 1] getBBox] xMin]
  set channel [expr {($east - $west) / double($dbu)}]
  utl::info FLW 903 [format "channel %d-%d: %.3f um" [expr {$index - 1}] $index $channel]
  if {$channel > $channel_max} {
    utl::error FLW 904 [format "channel of %.3f um is over %.1f um" $channel $channel_max]
  }

  # The channels between partitions carry time_sync and feedthroughs only.
  # A density cap keeps the placer from filling them with north band logic.
  set box [[lindex $partitions $index 1] getBBox]
  create_blockage -region [list [expr {$west / double($dbu)}] $port_bottom \
    [expr {$east / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] \
    -max_density 30
}
