# ============================================================================
# eco_paths.tcl : endpoint slacks and drivers for the partition's ECO
# ============================================================================

# A path end is read as soon as it is found, because the next search
# frees it.
proc end_slack {pin delay corner} {
    set path_end [lindex [find_timing_paths -path_delay $delay -to $pin -corner $corner] 0]
    if {$path_end eq "" || $path_end eq "NULL"} {
        utl::error FLW 967 "no $delay path to [get_full_name $pin] at the $corner corner"
    }
    set slack [expr {1e12 * [$path_end slack]}]
    set start [get_full_name [get_property $path_end startpoint]]
    if {$delay eq "min" && $corner eq "slow" && [dict exists $::port_names $start]} {
        set slack [expr {$slack - $::slow_hold_shift}]
    }
    return $slack
}

proc end_slacks {pin_name} {
    set pin [get_pins $pin_name]
    return [list [end_slack $pin max slow] [end_slack $pin min fast] [end_slack $pin min slow]]
}

# Worst of an endpoint's three slacks against their margins, positive when
# it fits.
proc end_score {slacks} {
    lassign $slacks setup fast slow
    return [expr {min($setup - $::setup_margin, $fast - $::hold_margin, $slow - $::hold_margin)}]
}

# Buffers that drive a pin through a chain of buffers, nearest first.
proc upstream_buffers {data_pin} {
    set found {}
    set net [get_nets -of_objects [get_pins $data_pin]]
    while {1} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            break
        }
        set cell [get_cells -of_objects $driver]
        if {![string match BUF* [get_property [get_lib_cells -of_objects $cell] name]]} {
            break
        }
        lappend found [get_full_name $cell]
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
    return $found
}

# Name of the cell that drives a pin, such as a buffer just put in front
# of it, whose name the tool may have extended.
proc pin_driver {pin_name} {
    set net [get_nets -of_objects [get_pins $pin_name]]
    return [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
}

proc pin_location {pin_name} {
    set box [[sta::sta_to_db_pin [get_pins $pin_name]] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Endpoints of the worst paths of one kind that miss their margin.
proc missing_endpoints {delay corner margin} {
    set found {}
    foreach path_end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 2000 -endpoint_path_count 1] {
        if {1e12 * [$path_end slack] < $margin} {
            lappend found [get_full_name [get_property $path_end endpoint]]
        }
    }
    return $found
}

proc slvt_flavour {master} {
    return [regsub {_ASAP7_75t_(L|R|SL)$} $master {_ASAP7_75t_SL}]
}
