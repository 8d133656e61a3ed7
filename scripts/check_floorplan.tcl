# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

# Run in openroad with CHECK_LEVEL (foe_port or foe_top), CHECK_DB and
# CHECK_CONFIG (the level's config.mk) in the environment. CHECK_STAGE is
# placed (the default) or routed. Utilization is judged on the placed
# database and only reported on the routed one. Exits 1 with a line for
# each miss.

foreach name {CHECK_LEVEL CHECK_DB CHECK_CONFIG} {
    if {![info exists ::env($name)]} {
        puts "check_floorplan: FAIL, $name is not set"
        exit 1
    }
}
set level $::env(CHECK_LEVEL)

set stage placed
if {[info exists ::env(CHECK_STAGE)]} {
    set stage $::env(CHECK_STAGE)
}
if {$stage ni {placed routed}} {
    puts "check_floorplan: FAIL, CHECK_STAGE must be placed or routed, not $stage"
    exit 1
}

# ----------------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------------

# Pin sides go by the first pattern that matches.
set targets [dict create \
    foe_port [dict create \
        utilization 58.0 \
        tolerance   1.0 \
        top_layer   M6 \
        pin_sides   {{tap_* south} {load_* south} {* north}} \
        pin_layers  {M3 M5} \
        partitions  {} \
        channel     12.0] \
    foe_top [dict create \
        utilization 52.0 \
        tolerance   1.0 \
        top_layer   M7 \
        pin_sides   {{tap_* south} {load_* south} {time_sync south} {* north}} \
        pin_layers  {M3 M5 M7} \
        partitions  {u_port0 u_port1 u_port2 u_port3} \
        channel     12.0]]

if {![dict exists $targets $level]} {
    puts "check_floorplan: FAIL, no targets for level $level"
    exit 1
}
set target [dict get $targets $level]

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

# Plain 'export NAME = value' lines of the level's config.mk.
set settings [dict create]
set file [open $::env(CHECK_CONFIG)]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $file

set failures 0
proc fail {topic message} {
    global failures
    incr failures
    puts "check_floorplan: FAIL $topic: $message"
}
proc pass {topic message} {
    puts "check_floorplan: pass $topic: $message"
}
proc some {items} {
    set shown [join [lrange $items 0 2] ", "]
    if {[llength $items] > 3} {
        append shown ", ..."
    }
    return $shown
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set outline [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
if {![dict exists $settings CORE_AREA]} {
    fail outline "config.mk sets no CORE_AREA"
} else {
    set mismatch 0
    foreach wanted [dict get $settings CORE_AREA] found $outline {
        if {abs($wanted - $found) > 0.001} {
            set mismatch 1
        }
    }
    if {$mismatch} {
        fail outline "core $outline in the database, [dict get $settings CORE_AREA] in config.mk"
    } else {
        pass outline "core $outline um"
    }
}

# Utilization is OpenROAD's design utilization: the area of every placed
# instance (standard cells with taps and ties, banks and partitions, fillers
# and decaps left out) over the core area. It is judged after global
# placement and its repair, before the tree, and the routed figure is
# reported beside it.
set instance_area 0.0
set counted [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
        continue
    }
    set instance_area [expr {$instance_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        dict incr counted [$master getName]
    } else {
        dict incr counted "standard cells"
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set goal      [dict get $target utilization]
set tolerance [dict get $target tolerance]
set taken_by  [join [lmap {name count} $counted {string cat "$count $name"}] ", "]
if {$core_area <= 0 || $instance_area <= 0} {
    fail utilization "no core or no instances: [format %.0f $core_area] um2 of core, [format %.0f $instance_area] um2 of instances"
} else {
    set utilization [expr {100.0 * $instance_area / $core_area}]
    set line [format "%s %.1f%% (%.0f of %.0f um2 of core: %s), target %.0f%% +- %.0f at placement" \
                  $stage $utilization $instance_area $core_area $taken_by $goal $tolerance]
    if {$stage eq "routed"} {
        puts "check_floorplan: utilization $line, not judged"
    } elseif {abs($utilization - $goal) > $tolerance} {
        fail utilization $line
    } else {
        pass utilization $line
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set misplaced {}
set wrong_layer {}
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    foreach rule [dict get $target pin_sides] {
        lassign $rule pattern side
        if {[string match $pattern $name]} {
            break
        }
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        lappend misplaced "$name (none)"
        continue
    }
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            incr pins
            if {$side eq "south"} {
                set on_side [expr {[$box yMin] == [$die yMin]}]
            } else {
                set on_side [expr {[$box yMax] == [$die yMax]}]
            }
            if {!$on_side} {
                lappend misplaced "$name (not $side)"
            }
            if {[[$box getTechLayer] getName] ni [dict get $target pin_layers]} {
                lappend wrong_layer "$name ([[$box getTechLayer] getName])"
            }
        }
    }
}
if {[llength $misplaced]} {
    fail pins "[llength $misplaced] off their side: [some $misplaced]"
} else {
    pass pins "$pins pin shapes on their sides"
}
if {[llength $wrong_layer]} {
    fail pin_layers "[llength $wrong_layer] not on [dict get $target pin_layers]: [some $wrong_layer]"
} else {
    pass pin_layers "every pin on [dict get $target pin_layers]"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top_layer   [dict get $target top_layer]
set top_level   [[$tech findLayer $top_layer] getRoutingLevel]
set flow_layer  [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
if {$flow_layer ne $top_layer} {
    fail routing "MAX_ROUTING_LAYER is $flow_layer in config.mk, not $top_layer"
} else {
    pass routing "MAX_ROUTING_LAYER is $top_layer"
}

# The routing layers of a signal wire, paths and vias alike.
proc wire_layers {wire} {
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set layers {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
            lappend layers [[$decoder getTechVia] getTopLayer]
        } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
            lappend layers [[$decoder getVia] getTopLayer]
        } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                                   $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            lappend layers [$decoder getLayer]
        }
    }
    return [lsort -unique $layers]
}

# Shapes above the top layer, on supply straps, pins and any signal wires.
set above {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getRoutingLevel] > $top_level} {
                lappend above "[$net getName] ([$layer getName])"
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach layer [wire_layers $wire] {
            if {[$layer getRoutingLevel] > $top_level} {
                lappend above "[$net getName] ([$layer getName])"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend above "[$bterm getName] ([[$box getTechLayer] getName])"
            }
        }
    }
}
set above [lsort -unique $above]
if {[llength $above]} {
    fail layers "[llength $above] nets or pins above $top_layer: [some $above]"
} else {
    pass layers "nothing above $top_layer"
}

# The supply pins are the straps of the top layer.
set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
if {$supply_layers ne [list $top_layer]} {
    fail supply_pins "supply pins on {$supply_layers}, not $top_layer alone"
} else {
    pass supply_pins "supply pins on $top_layer"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set unpowered {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {[llength $unpowered]} {
    fail supplies "[llength $unpowered] supply pins unconnected: [some $unpowered]"
} else {
    pass supplies "every supply pin connected"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No cell outside the core, and none on a hard placement blockage or a
# macro's halo. A blockage with a density cap (the port buffer strip and the
# channels at the top) or a soft one admits cells, so it is counted and left
# out. Cells over a macro's body are only counted, because global placement
# overlaps the edges of fixed macros and legalization clears them.
set outside {}
set blocked {}
set keepouts {}
set capped 0
foreach blockage [$block getBlockages] {
    set density [$blockage getMaxDensity]
    if {[$blockage isSoft] || ($density > 0 && $density < 100)} {
        incr capped
        continue
    }
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                               [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
}

# Global placement is not legal yet, so a cell counts by its centre.
set unplaced {}
set over_macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
        continue
    }
    set box [$inst getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax]} {
        lappend outside [$inst getName]
    }
    foreach keepout $keepouts {
        lassign $keepout x_min y_min x_max y_max
        if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
            lappend blocked [$inst getName]
            break
        }
    }
    foreach macro_box $macro_boxes {
        lassign $macro_box x_min y_min x_max y_max
        if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
            incr over_macros
            break
        }
    }
}
if {[llength $unplaced]} {
    fail placed "[llength $unplaced] cells have no place: [some $unplaced]"
}
if {[llength $outside] || [llength $blocked]} {
    fail keepouts "[llength $outside] cells outside the core, [llength $blocked] on keep-outs: [some [concat $outside $blocked]]"
} else {
    pass keepouts "cells inside the core, [llength $keepouts] hard keep-outs clear, $capped capped or soft blockages not keep-outs"
}
if {[llength $macro_boxes]} {
    puts "check_floorplan: note keepouts: $over_macros cells over [llength $macro_boxes] macros by their centre, left to legalization"
}

# ----------------------------------------------------------------------------
# Macros, partition order and channels (top)
# ----------------------------------------------------------------------------

set partitions [dict get $target partitions]
if {[llength $partitions]} {
    set boxes {}
    foreach name $partitions {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail partitions "$name is missing"
            continue
        }
        if {[$inst getOrient] ne "R0"} {
            fail partitions "$name is [$inst getOrient], not R0"
        }
        lappend boxes [$inst getBBox]
    }
    # Channels run between neighbouring partitions, and from each partition
    # up to the bank band, measured to the lowest bank above it.
    set bank_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
            lappend bank_boxes [$inst getBBox]
        }
    }
    if {[llength $boxes] == [llength $partitions]} {
        set limit   [dict get $target channel]
        set before  $failures
        set between {}
        set north   {}
        set ordered 1
        for {set index 1} {$index < [llength $boxes]} {incr index} {
            set west_name [lindex $partitions [expr {$index - 1}]]
            set east_name [lindex $partitions $index]
            set gap [microns [expr {[[lindex $boxes $index] xMin] - [[lindex $boxes $index-1] xMax]}]]
            lappend between [format %.3f $gap]
            if {$gap < 0} {
                set ordered 0
                fail partitions "$east_name is not east of $west_name"
            } elseif {$gap > $limit} {
                fail channels "[format %.3f $gap] um between $west_name and $east_name, over $limit um"
            }
        }
        if {$ordered} {
            pass partitions "west to east in order"
        }
        if {![llength $bank_boxes]} {
            fail channels "no banks to measure the north channels against"
        } else {
            set band_bottom [lindex [lsort -integer [lmap box $bank_boxes {$box yMin}]] 0]
            foreach name $partitions box $boxes {
                set above {}
                foreach bank $bank_boxes {
                    if {[$bank xMin] < [$box xMax] && [$bank xMax] > [$box xMin] && [$bank yMin] >= [$box yMax]} {
                        lappend above [$bank yMin]
                    }
                }
                set bottom [expr {[llength $above] ? [lindex [lsort -integer $above] 0] : $band_bottom}]
                set gap [microns [expr {$bottom - [$box yMax]}]]
                lappend north [format %.3f $gap]
                if {$gap < 0 || $gap > $limit} {
                    fail channels "[format %.3f $gap] um from $name to the bank band, not within 0 to $limit um"
                }
            }
        }
        set widths "between partitions [join $between {, }] um; partitions to bank band [join $north {, }] um; limit $limit um"
        if {$failures == $before} {
            pass channels $widths
        } else {
            puts "check_floorplan: channels measured: $widths"
        }
    }

    # The banks are mirrored in pairs, so R0 and MY are both expected.
    set turned {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [$inst getOrient] ni {R0 MY}} {
            lappend turned "[$inst getName] ([$inst getOrient])"
        }
    }
    if {[llength $turned]} {
        fail macros "[llength $turned] banks neither R0 nor MY: [some $turned]"
    } else {
        pass macros "every bank R0 or MY"
    }
}

# ----------------------------------------------------------------------------
# Port buffer strip (top)
# ----------------------------------------------------------------------------

# The rows of the strip lie under the partitions, and every port on the south
# edge meets exactly one buffer, placed in the strip.
if {[llength $partitions] && ![dict exists $settings STRIP_ROWS]} {
    fail strip "config.mk sets no STRIP_ROWS"
} elseif {[llength $partitions]} {
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set strip_top  [expr {[$core yMin] + [dict get $settings STRIP_ROWS] * $row_height}]
    set before     $failures
    foreach name $partitions {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getBBox] yMin] < $strip_top} {
            fail strip "$name reaches into the strip, [format %.3f [microns [expr {$strip_top - [[$inst getBBox] yMin]}]]] um"
        }
    }
    set south      0
    set unbuffered {}
    set outside    {}
    foreach bterm [$block getBTerms] {
        set box [$bterm getBBox]
        if {[$box yMin] > [$die yMin]} {
            continue
        }
        incr south
        set net [$bterm getNet]
        set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
        if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
            lappend unbuffered [$bterm getName]
            continue
        }
        if {[[[[lindex $iterms 0] getInst] getBBox] yMax] > $strip_top} {
            lappend outside [$bterm getName]
        }
    }
    if {!$south} {
        fail strip "no port on the south edge"
    }
    if {[llength $unbuffered]} {
        fail strip "[llength $unbuffered] south ports without a single buffer: [some $unbuffered]"
    }
    if {[llength $outside]} {
        fail strip "[llength $outside] south port buffers above the strip: [some $outside]"
    }
    if {$failures == $before} {
        pass strip "$south south ports, each on one buffer inside the [format %.3f [microns [expr {$strip_top - [$core yMin]}]]] um strip"
    }
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Every flop is a scan flop with SE on scan_en.
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $master_name]} {
        if {[string match SDFH* $master_name]} {
            lappend scan_flops $inst
        } else {
            lappend plain "[$inst getName] ($master_name)"
        }
    }
}
if {[llength $plain]} {
    fail scan_flops "[llength $plain] flops are not scan flops: [some $plain]"
} else {
    pass scan_flops "[llength $scan_flops] flops, all SDFH"
}

# The driving port of a net, through buffers and inverters.
proc source_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
                foreach pin {CLK A1 A} {
                    set input [$inst findITerm $pin]
                    if {$input ne "NULL"} {
                        set next [$input getNet]
                        break
                    }
                }
            }
        }
        set net $next
    }
    return ""
}

set enable_missing {}
foreach inst $scan_flops {
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
        lappend enable_missing [$inst getName]
    }
}
if {[llength $enable_missing]} {
    fail scan_enable "[llength $enable_missing] scan flops have SE off scan_en: [some $enable_missing]"
} else {
    pass scan_enable "every SE reaches scan_en"
}

# Chains, traced from scan_in through port buffers to scan_out.
proc next_stops {net} {
    set stops {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend stops [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
            lappend stops [list flop $inst]
        } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && $pin eq "A"} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend stops {*}[next_stops $output]
            }
        }
    }
    return $stops
}

set first_stages {}
if {[dict exists $settings SCAN_SYNC_FIRST]} {
    set first_stages [dict get $settings SCAN_SYNC_FIRST]
}
set chained [dict create]
set chain_faults {}
set lengths {}
if {![dict exists $settings SCAN_GROUPS]} {
    fail chains "config.mk sets no SCAN_GROUPS"
} else {
    foreach {root first count} [dict get $settings SCAN_GROUPS] {
        for {set number $first} {$number < $first + $count} {incr number} {
            set scan_in [$block findBTerm "scan_in\[$number\]"]
            if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
                lappend chain_faults "chain $number has no scan_in"
                continue
            }
            set net    [$scan_in getNet]
            set length 0
            set last   ""
            while 1 {
                set stops [next_stops $net]
                if {[llength $stops] != 1} {
                    lappend chain_faults "chain $number forks or stops after $length flops"
                    break
                }
                lassign [lindex $stops 0] kind stop
                if {$kind eq "port"} {
                    if {$stop ne "scan_out\[$number\]"} {
                        lappend chain_faults "chain $number ends at $stop"
                    }
                    break
                }
                if {[dict exists $chained [$stop getName]]} {
                    lappend chain_faults "chain $number meets [$stop getName] twice"
                    break
                }
                dict set chained [$stop getName] $number
                if {[source_port [[$stop findITerm CLK] getNet]] ne $root} {
                    lappend chain_faults "chain $number leaves the $root tree at [$stop getName]"
                }
                set last $stop
                set net  [[$stop findITerm QN] getNet]
                incr length
                if {$net eq "NULL"} {
                    lappend chain_faults "chain $number stops at [$stop getName]"
                    break
                }
            }
            foreach pattern $first_stages {
                if {$last ne "" && [string match $pattern [$last getName]]} {
                    lappend chain_faults "chain $number ends on the first stage [$last getName]"
                }
            }
            lappend lengths $length
        }
    }
    set missed {}
    foreach inst $scan_flops {
        if {![dict exists $chained [$inst getName]]} {
            lappend missed [$inst getName]
        }
    }
    if {[llength $missed]} {
        lappend chain_faults "[llength $missed] scan flops in no chain, such as [some $missed]"
    }
    if {[llength $chain_faults]} {
        foreach fault $chain_faults {
            fail chains $fault
        }
    } else {
        pass chains "[llength $lengths] chains of [join $lengths {, }] flops"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $level FAILED, $failures misses"
    exit 1
}
puts "check_floorplan: $level passed"
exit 0
