# ============================================================================
# eco_place.tcl : legalize only the cells that an ECO changed
# ============================================================================

proc eco_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Cells that keep their master are locked while the placer runs, so that
# only new and resized cells move. A moved neighbour loses its wires, and
# the router's ECO pass then rips up and reroutes every net around it, which
# on the denser grid ended at pins without access points (t15-eco).
proc eco_legalize {masters_before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
            && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    detailed_placement

    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    utl::info FLW 933 "[llength $locked] cells held in place during legalization"
}
