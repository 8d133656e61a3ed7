# ============================================================================
# eco.tcl : slew, tap window and hold repair on the routed partition
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT_DB) $::env(ECO_INPUT_SDC)
if {![grt::have_routes]} {
    utl::error FLW 960 "$::env(ECO_INPUT_DB) holds no global routes"
}
remove_fillers
global_route -start_incremental

# The routed wires keep the parasitics extracted from them. A net that the
# ECO adds has none and is timed with its pin loads, which is close for a
# buffer placed on the pin that it drives. The ECO times what sign-off
# judges, so it reads the function mode's SDC, which holds the test
# controls low. The flow's SDC leaves them free, and hold misses from
# scan_en at the scan enable pins then filled the list of worst paths and
# hid a scan path that sign-off failed (run p9).
set ::clock_tree_built 0
read_sdc $::env(ECO_SDC)
source $::env(FOE_COMMON)/eco_spef.tcl
read_routed_spef $::env(ECO_INPUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

# A cell counts as unchanged while its outline and place are, so that a
# swap of threshold flavour is not legalized again.
set block [ord::get_db_block]
proc cell_state {inst} {
    set master [$inst getMaster]
    return [list [$master getWidth] [$master getHeight] {*}[$inst getLocation]]
}

set before_insts [dict create]
foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [cell_state $inst]
}

# ============================================================================
# Slew
# ============================================================================

# The smaller clusters of the tree left 15 loads of one 70-pin net at up to
# 333.5 ps against Liberty's 320 ps at SS on the routed wires (run p8).
# Its edge is set by the wire, and repair_design, which estimates wires by
# wire load here, left it. A buffer that drives a load over the limit, less
# the margin, is sized up until every load meets it.
set slew_limit [expr {320.0 - $::env(ECO_SLEW_MARGIN)}]
set buffer_sizes {BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

proc worst_load_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

set slow_nets {}
foreach net [get_nets *] {
    if {[worst_load_slew $net] > $slew_limit} {
        lappend slow_nets $net
    }
}
foreach net $slow_nets {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set cell   [get_cells -quiet -of_objects $driver]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    set index  [lsearch -exact $buffer_sizes $master]
    if {$index < 0} {
        utl::warn FLW 965 "[get_full_name $net]: driver $master is no buffer of the list, left as it is"
        continue
    }
    foreach size [lrange $buffer_sizes [expr {$index + 1}] end] {
        replace_cell [get_full_name $cell] $size
        if {[worst_load_slew $net] <= $slew_limit} {
            break
        }
    }
    puts [format "eco: net %s, driver %s sized to %s, worst load %.1f ps" [get_full_name $net] \
        [get_full_name $cell] [get_property [get_lib_cells -of_objects $cell] name] [worst_load_slew $net]]
}
utl::info FLW 966 "[llength $slow_nets] nets with loads over [format %.0f $slew_limit] ps"
report_check_types -max_slew -violators

# ============================================================================
# Tap window and last misses
# ============================================================================

# The session holds SS and FF with the FF share of the top's clock path as
# source latency, and every maximum port delay carries the SS share's extra
# spread (foe_port.func.sdc). Setup at SS and hold at FF are then exact,
# while hold at SS from a port reads 0.1 x (424 - 251) ps better than with
# the SS share, so that difference is taken off it here. Paths between
# registers share the source latency at both ends and need no correction.
set setup_margin    $::env(ECO_SETUP_MARGIN)
set hold_margin     $::env(ECO_HOLD_MARGIN)
set slow_hold_shift 17.3
set port_names      [dict create]
foreach port [get_ports *] {
    dict set port_names [get_full_name $port] 1
}

source $::env(FOE_ROOT)/flow/foe_port/eco_paths.tcl

# A hold buffer's delay is about 13 ps at FF and 30 ps at SS, coarser than
# the tap's window, so each endpoint is mended by edits chosen from a short
# list and timed in place, and an edit that leaves the endpoint worse is
# undone. An endpoint short of hold gets up to two delay buffers in front
# of it, each of the flavour that leaves the best balance of its margins,
# while its setup can pay for one. An endpoint short of setup has the
# buffers that drive it moved to the SLVT flavour of their size, nearest
# first, which keeps their outline, pins and place, and sized up only
# while its setup is still negative. New nets are timed without wires,
# which read 6 ps of setup too well on tap bits with two new buffers, and
# a buffer sized up and moved by the legalizer read 9 ps too well once
# routed again (run p9). A second round on the routed result of the first,
# with its own extraction, therefore takes what the first left, with a
# wider setup margin, since its router moved a tap bit that it had not
# touched by 9.4 ps.
set delay_cells  {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set delay_cost   14.0
set faster_cells {BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}


sta::worst_slack_cmd max
set endpoints [lmap pin [get_pins tap_sample*/D] {get_full_name $pin}]
lappend endpoints {*}[missing_endpoints min fast $hold_margin]
lappend endpoints {*}[missing_endpoints min slow [expr {$hold_margin + $slow_hold_shift}]]
lappend endpoints {*}[missing_endpoints max slow $setup_margin]
set endpoints [lsort -unique $endpoints]

set inserted 0
set swapped  0
set resized  0
set unmet    {}
foreach data_pin $endpoints {
    set start [end_slacks $data_pin]
    if {[end_score $start] >= 0.0} {
        continue
    }
    lassign $start setup fast slow

    if {$fast < $hold_margin || $slow < $hold_margin} {
        for {set step 0} {$step < 2} {incr step} {
            set slacks [end_slacks $data_pin]
            if {[end_score $slacks] >= 0.0 || [lindex $slacks 0] < $setup_margin + $delay_cost} {
                break
            }
            set tag eco_hold_$inserted
            insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins $data_pin] \
                -location [pin_location $data_pin] -buffer_name $tag -net_name ${tag}_net
            set tag [pin_driver $data_pin]
            set best_cell  ""
            set best_score [end_score $slacks]
            foreach cell $delay_cells {
                replace_cell $tag $cell
                set score [end_score [end_slacks $data_pin]]
                if {$score > $best_score} {
                    set best_cell  $cell
                    set best_score $score
                }
            }
            if {$best_cell eq ""} {
                remove_buffers [get_cells $tag]
                break
            }
            replace_cell $tag $best_cell
            incr inserted
        }
    } else {
        foreach buffer [upstream_buffers $data_pin] {
            set master [get_property [get_lib_cells -of_objects [get_cells $buffer]] name]
            if {[end_score [end_slacks $data_pin]] >= 0.0} {
                break
            }
            if {[slvt_flavour $master] ne $master} {
                set score [end_score [end_slacks $data_pin]]
                replace_cell $buffer [slvt_flavour $master]
                if {[end_score [end_slacks $data_pin]] > $score} {
                    set master [slvt_flavour $master]
                    incr swapped
                } else {
                    replace_cell $buffer $master
                }
            }
        }
        foreach buffer [upstream_buffers $data_pin] {
            set master [get_property [get_lib_cells -of_objects [get_cells $buffer]] name]
            if {[lindex [end_slacks $data_pin] 0] >= 0.0} {
                break
            }
            foreach cell $faster_cells {
                set score [end_score [end_slacks $data_pin]]
                replace_cell $buffer $cell
                if {[end_score [end_slacks $data_pin]] > $score} {
                    set master $cell
                    incr resized
                } else {
                    replace_cell $buffer $master
                }
            }
        }
    }

    set slacks [end_slacks $data_pin]
    puts [format "eco: %s setup %.1f -> %.1f, hold FF %.1f -> %.1f, hold SS %.1f -> %.1f ps" $data_pin \
        [lindex $start 0] [lindex $slacks 0] [lindex $start 1] [lindex $slacks 1] [lindex $start 2] [lindex $slacks 2]]
    if {[end_score $slacks] < 0.0} {
        lappend unmet $data_pin
    }
}
utl::info FLW 961 "[llength $endpoints] endpoints: $inserted delay buffers, $swapped buffers to SLVT, $resized buffers sized up, [llength $unmet] endpoints short of the margins"

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

# ============================================================================
# Placement
# ============================================================================

# Only new and resized cells are legalized, so that the routed wires of
# the others stay on their pins. Every net of a cell that was added, sized
# or moved loses its wires and is routed again from its guide.
set new_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        continue
    }
    set name [$inst getName]
    if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq [cell_state $inst]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        incr new_cells
    }
}
utl::info FLW 962 "$new_cells cells added or sized by the ECO"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

set cleared 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq [cell_state $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
utl::info FLW 968 "$cleared nets of changed cells to route again"

source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# ============================================================================
# Routing
# ============================================================================

# The detailed router keeps the wires of every net that the ECO left alone
# and routes the rest from their guides.
proc unrouted_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr count
        }
    }
    return $count
}

utl::info FLW 963 "[unrouted_nets] nets to route after the ECO"

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

set unrouted [unrouted_nets]
if {$unrouted} {
    utl::error FLW 964 "$unrouted nets without wires after the ECO's routing"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written before any extraction, which would rewrite the
# routed wires without the router's patches.
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT_DB)
