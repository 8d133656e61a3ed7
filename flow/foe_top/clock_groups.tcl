# ============================================================================
# clock_groups.tcl : clock arrivals of leaf groups, partitions and banks
# ============================================================================

# Rising arrival of clk_core at a pin at the slow corner, from the clock
# edge, midway between early and late, as the SDC's mean arrival counts
# it, in ps. The pin's arrival property can't serve, since it may come from
# the next edge.
proc clock_arrival {pin_name} {
    sta::worst_slack -max
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    return [expr {1e12 * [dict get [::clock_arrival::at_vertex $vertex rise] clk_core slow]}]
}

# One delay buffer in front of a load pin, placed on the pin and legalized
# later. The buffer takes the pin's old driver, and its name is returned.
proc delay_in_front {pin_name cell tag} {
    set iterm [[ord::get_db_block] findITerm $pin_name]
    set box   [$iterm getBBox]
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_name] \
        -location [list $x $y] -buffer_name $tag -net_name ${tag}_net
    set net [get_nets -of_objects [get_pins $pin_name]]
    return [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
}

# Flop clock pins of the top's own trees, grouped by the buffer that drives
# them, with their mean arrival at the slow corner. A buffer that also drives
# other clock buffers or gates is no leaf, so its pins are left out. The
# builder's dummy loads drive nothing and don't count.
proc is_flop {cell} {
    return [string match *DF* [get_property [get_lib_cells -of_objects $cell] name]]
}

proc drives_nothing {cell} {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            return 0
        }
    }
    return 1
}

proc leaf_groups {} {
    sta::worst_slack -max
    set sums   [dict create]
    set leaves [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        if {![is_flop [get_cells -of_objects $pin]]} {
            continue
        }
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $arrivals clk_core slow]} {
            continue
        }
        set net    [get_nets -of_objects $pin]
        set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
        set cell   [get_cells -of_objects $driver]
        if {![string match BUF* [get_property [get_lib_cells -of_objects $cell] name]]} {
            continue
        }
        set name [get_full_name $cell]
        if {![dict exists $leaves $name]} {
            set only_flops 1
            foreach load [get_pins -of_objects $net -filter "direction == input"] {
                set load_cell [get_cells -of_objects $load]
                if {![is_flop $load_cell] && ![drives_nothing $load_cell]} {
                    set only_flops 0
                    break
                }
            }
            dict set leaves $name $only_flops
        }
        if {![dict get $leaves $name]} {
            continue
        }
        dict update sums $name entry {
            lassign [expr {[info exists entry] ? $entry : {0.0 0}}] total count
            set entry [list [expr {$total + 1e12 * [dict get $arrivals clk_core slow]}] [incr count]]
        }
    }
    set means [dict create]
    dict for {cell entry} $sums {
        lassign $entry total count
        dict set means $cell [list [expr {$total / $count}] $count]
    }
    return $means
}

# A partition's registers sit port_clock_mean below its clock pin.
proc partition_leaf {port} {
    return [expr {[clock_arrival u_port$port/clk] + $::port_clock_mean(slow)}]
}

proc bank_arrival {port} {
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [get_nets clock_bank_p${port}_net] -filter "direction == input"] {
        set total [expr {$total + [clock_arrival [get_full_name $pin]]}]
        incr count
    }
    return [expr {$total / $count}]
}

# In shift both trees hang from scan_clk. Delay buffers in front of the MAC
# multiplexer's scan input bring the mean of the MAC registers to within
# 15 ps of the core registers', with scan_clk timed for the measurement
# alone. After each buffer the script given is run, which updates the
# parasitics where the session estimates them.
proc scan_mean {pins} {
    sta::worst_slack -max
    set total 0.0
    set count 0
    foreach pin $pins {
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {[dict exists $arrivals scan_probe slow]} {
            set total [expr {$total + 1e12 * [dict get $arrivals scan_probe slow]}]
            incr count
        }
    }
    if {!$count} {
        utl::error FLW 946 "no register reached by scan_clk"
    }
    return [expr {$total / $count}]
}

proc balance_scan_mac {cell tag limit after_insert} {
    sta::worst_slack -max
    set core_pins {}
    set mac_pins  {}
    foreach pin [get_pins -hierarchical */CLK] {
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {[dict exists $arrivals clk_mac slow]} {
            lappend mac_pins $pin
        } elseif {[dict exists $arrivals clk_core slow]} {
            lappend core_pins $pin
        }
    }

    create_clock -name scan_probe -period 10000 [get_ports scan_clk]
    set_propagated_clock [get_clocks scan_probe]
    set_case_analysis 1 [get_ports test_mode]
    set core_scan [scan_mean $core_pins]
    set mac_scan  [scan_mean $mac_pins]
    set added 0
    while {$core_scan - $mac_scan > 15.0 && $added < $limit} {
        delay_in_front u_clk_mux_mac.u_mux/B1 $cell ${tag}_$added
        uplevel #0 $after_insert
        incr added
        set mac_scan [scan_mean $mac_pins]
    }
    unset_case_analysis [get_ports test_mode]
    delete_clock [get_clocks scan_probe]
    return [format "in shift, core registers at %.1f ps and MAC registers at %.1f ps after %d delay buffers" $core_scan $mac_scan $added]
}
