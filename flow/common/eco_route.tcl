# ============================================================================
# eco_route.tcl : detailed route of an ECO, with a retry on pin access
# ============================================================================

# The router of an ECO on the routed top can stop with DRT-1231 at a pin of
# a cell that the ECO left alone, whose old wire no longer leaves it an
# access point beside a new or moved neighbour (t6-eco-2, t6-eco-3 and the
# shift session of t7-eco). The pin is read from the router's own message,
# the wires of every net of that cell are removed, and the route is run
# again, up to three times.
proc clear_cell_nets {inst} {
    set cleared 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    return $cleared
}

# A pin that stops the router again takes the nets of every cell within
# 3 um of its own with it.
proc eco_detailed_route {drc_report} {
    set block [ord::get_db_block]
    set stopped {}
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc_report \
                               -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
            utl::error FLW 975 "detailed route stopped: $message"
        }
        set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
        if {$inst eq "NULL"} {
            utl::error FLW 976 "no instance for $pin_name"
        }
        set cleared [clear_cell_nets $inst]
        if {$pin_name in $stopped} {
            set reach [expr {3 * [$block getDbUnitsPerMicron]}]
            set box [$inst getBBox]
            foreach other [$block getInsts] {
                set other_box [$other getBBox]
                if {[$other_box xMax] > [$box xMin] - $reach && [$other_box xMin] < [$box xMax] + $reach
                    && [$other_box yMax] > [$box yMin] - $reach && [$other_box yMin] < [$box yMax] + $reach} {
                    incr cleared [clear_cell_nets $other]
                }
            }
        }
        lappend stopped $pin_name
        utl::warn FLW 977 "route attempt $attempt stopped at $pin_name, wires of $cleared nets removed"
    }
}
