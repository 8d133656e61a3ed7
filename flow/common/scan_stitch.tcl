# ============================================================================
# scan_stitch.tcl : scan chains stitched by location after global placement
# ============================================================================

# SCAN_GROUPS holds one triple per clock tree: the clock port, the first
# chain number and the number of chains. Chains never cross between trees.
# SCAN_SYNC_FIRST, if set, is a pattern for the first stages of synchronizers.
# SCAN_PORT_BUFFER is the cell that buffers the scan ports and long links.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band  [expr {round(1.08 * $dbu)}]

# A link between units longer than this starts with a buffer beside its
# driving flop, so that the long SI wire does not load the flop's functional
# output. Without it the load word's south registers lost 70 ps to links up
# to the north edge.
set long_link [expr {20 * $dbu}]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# The clock port behind a clock pin, through buffers, clock gates and the
# functional input of a clock multiplexer.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set net  "NULL"
        foreach pin {CLK A1 A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set net [$input getNet]
                break
            }
        }
    }
    return ""
}

# The flop that a synchronizer's first stage feeds, directly or through a
# few buffers or inverters. Timing-driven placement may keep a buffer that it
# put behind the inverter (t5, the core reset's synchronizer).
proc second_stage {first} {
    set nets [list [list [[$first findITerm QN] getNet] 0]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        lassign [lindex $nets $index] net depth
        foreach load [$net getITerms] {
            set inst [$load getInst]
            set name [[$inst getMaster] getName]
            if {[string match SDFH* $name] && [[$load getMTerm] getName] eq "D"} {
                return $inst
            }
            if {[regexp {^(BUF|INV|HB)} $name] && $depth < 3 && ![$load isOutputSignal]} {
                lappend nets [list [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
            }
        }
    }
    error "scan_stitch: no second stage behind [$first getName]"
}

# The centre of a cell in database units.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders units along a half stripe in bands of a few rows, turning at the
# end of each band, from north to south or from south to north.
proc snake {units band southward} {
    set keyed {}
    foreach unit $units {
        lassign [centre [lindex $unit 0]] x y
        set row [expr {$y / $band}]
        if {$southward} {
            set row [expr {-$row}]
        }
        set along [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list $row $along $unit]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# A buffer between two nets, placed at a point.
proc add_buffer {name from to x y} {
    set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
    set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $to
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# The point of the core nearest to a port.
proc port_point {bterm} {
    set core [[ord::get_db_block] getCoreArea]
    set box  [$bterm getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 1000)}]
    return [list $x $y]
}

# ----------------------------------------------------------------------------
# Flops by clock tree
# ----------------------------------------------------------------------------

set first_stages {}
if {[info exists ::env(SCAN_SYNC_FIRST)]} {
    set first_stages $::env(SCAN_SYNC_FIRST)
}

set units_of [dict create]
set seconds  {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set root [clock_root [$inst findITerm CLK]]
        set unit [list $inst]
        foreach pattern $first_stages {
            if {[string match $pattern [$inst getName]]} {
                set second [second_stage $inst]
                lappend unit $second
                lappend seconds [$second getName]
            }
        }
        dict lappend units_of $root $unit
    }
}

# A second stage travels with its first stage, so that no chain ends on a
# first stage and a first stage feeds nothing but its second.
dict for {root units} $units_of {
    set kept {}
    foreach unit $units {
        if {[llength $unit] == 2 || [[lindex $unit 0] getName] ni $seconds} {
            lappend kept $unit
        }
    }
    dict set units_of $root $kept
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Each group is cut into vertical stripes of equal flop count, one a chain.
# A chain runs south down the west half of its stripe and back north up the
# east half, so that both of its ends are near the scan pins on the north.
set stitched 0
foreach {root first count} $::env(SCAN_GROUPS) {
    if {![dict exists $units_of $root]} {
        error "scan_stitch: no flop is clocked from $root"
    }
    set units  [dict get $units_of $root]
    set sorted {}
    foreach unit $units {
        lappend sorted [list [lindex [centre [lindex $unit 0]] 0] $unit]
    }
    set sorted [lsort -integer -index 0 $sorted]
    set total  [llength $sorted]

    for {set chain 0} {$chain < $count} {incr chain} {
        set from   [expr {$chain * $total / $count}]
        set to     [expr {($chain + 1) * $total / $count - 1}]
        set stripe {}
        foreach entry [lrange $sorted $from $to] {
            lappend stripe [lindex $entry 1]
        }
        set middle [expr {[llength $stripe] / 2}]
        set order  [concat [snake [lrange $stripe 0 [expr {$middle - 1}]] $band 1] \
                           [snake [lrange $stripe $middle end] $band 0]]

        set number   [expr {$first + $chain}]
        set scan_in  [$block findBTerm "scan_in\[$number\]"]
        set scan_out [$block findBTerm "scan_out\[$number\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "scan_stitch: chain $number has no scan_in or scan_out port"
        }

        # Port buffer behind scan_in
        set previous [odb::dbNet_create $block "scan_chain_${number}_in"]
        add_buffer "scan_in_buffer_$number" [$scan_in getNet] $previous {*}[port_point $scan_in]

        set driver ""
        set links  0
        foreach unit $order {
            foreach flop $unit {
                if {$driver ne "" && $flop eq [lindex $unit 0]} {
                    lassign [centre $driver] x_from y_from
                    lassign [centre $flop] x_to y_to
                    if {abs($x_to - $x_from) + abs($y_to - $y_from) > $long_link} {
                        set link [odb::dbNet_create $block "scan_chain_${number}_link_$links"]
                        add_buffer "scan_link_buffer_${number}_$links" $previous $link $x_from $y_from
                        set previous $link
                        incr links
                    }
                }
                [$flop findITerm SI] connect $previous
                set output [$flop findITerm QN]
                if {[$output getNet] eq "NULL"} {
                    $output connect [odb::dbNet_create $block "scan_chain_${number}_[$flop getId]"]
                }
                set previous [$output getNet]
                set driver $flop
                incr stitched
            }
        }

        # The RTL ties scan_out low. The tie goes, and a port buffer drives
        # the port from the last flop of the chain.
        set out_net [$scan_out getNet]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set tie [$iterm getInst]
                if {![string match TIE* [[$tie getMaster] getName]] || [llength [$out_net getITerms]] > 1} {
                    error "scan_stitch: scan_out\[$number\] is driven by [$tie getName], not by a tie of its own"
                }
                odb::dbInst_destroy $tie
            }
        }
        add_buffer "scan_out_buffer_$number" $previous $out_net {*}[port_point $scan_out]
        puts "scan_stitch: chain $number from $root, [llength $order] units, $links link buffers"
    }
}

# ----------------------------------------------------------------------------
# Leftovers
# ----------------------------------------------------------------------------

set loose {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        lappend loose [$inst getName]
    }
}
if {[llength $loose]} {
    error "scan_stitch: [llength $loose] scan flops are in no chain, such as [lrange $loose 0 2]"
}
puts "scan_stitch: $stitched flops in chains"

# The port buffers here and the placer's own buffers need their supplies.
global_connect
