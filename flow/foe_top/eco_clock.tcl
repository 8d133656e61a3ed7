# ============================================================================
# eco_clock.tcl : clock balance on the routed top
# ============================================================================

# The routed database before fill keeps its global routes as guides, so the
# global router picks up where the flow left it and routes only the nets
# that this step adds or changes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT_DB) $::env(ECO_INPUT_SDC)
if {![grt::have_routes]} {
    utl::error FLW 922 "$::env(ECO_INPUT_DB) holds no global routes"
}
remove_fillers
global_route -start_incremental

# ============================================================================
# Parasitics of the routed wires
# ============================================================================

# The extraction reaches the timer only through a SPEF. A net that the ECO
# rewires loses its extracted parasitics and is timed with its pin loads
# alone, which is close for a buffer placed on the pin that it drives.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco_routed.spef
read_spef $::env(RESULTS_DIR)/6_0_eco_routed.spef

set ::clock_tree_built 1
read_sdc $::env(FOE_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PORT_CLOCK_FILE)

report_worst_slack -max
report_worst_slack -min
report_tns

# ============================================================================
# Procedures
# ============================================================================

proc clock_arrival {pin_name} {
    sta::worst_slack -max
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    return [expr {1e12 * [dict get [::clock_arrival::at_vertex $vertex rise] clk_core slow]}]
}

proc delay_in_front {pin_name cell tag} {
    set iterm [[ord::get_db_block] findITerm $pin_name]
    set box   [$iterm getBBox]
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_name] \
        -location [list $x $y] -buffer_name $tag -net_name ${tag}_net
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
        dict update sums [get_full_name $cell] entry {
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

# ============================================================================
# Clock balance
# ============================================================================

# Once routed, the top's own registers came 21 ps earlier than global routes
# had given, while the partitions' leaves moved 6 to 11 ps, so the
# partitions sat 16 to 40 ps after the top's register mean (t3-route-3). At
# FF that failed hold on every tap bit of port 3, and the early partitions
# left the tap short of setup at SS. The balance is therefore finished
# here, on the routed wires. The partitions are brought to the
# specification's 560 ps, or to the latest partition's leaves if those come
# later, the top's leaf groups to a lead after that, and the banks to 40 ps
# before the groups. A partition or group that is already late stays as it
# is.
#
# The tap is launched from our mean at a fixed time at SS, so its setup
# follows the partitions alone, while its hold at FF gains from every
# picosecond that the top's registers, and with them the mean, come after
# the partitions.
set delay_cell BUFx4_ASAP7_75t_L
set delay_step 24.0

set partition_leaves [lmap port {0 1 2 3} {partition_leaf $port}]
set aim [tcl::mathfunc::max $::env(ECO_CLOCK_AIM) {*}$partition_leaves]
set aim [expr {min($aim, $::env(ECO_CLOCK_AIM_MAX))}]
set top_aim [expr {$aim + $::env(ECO_CLOCK_TOP_LEAD)}]
puts [format "eco: partition aim %.1f ps, top aim %.1f ps, partitions at %s ps, top register mean %.1f ps" \
    $aim $top_aim [join [lmap leaf $partition_leaves {format %.1f $leaf}] " "] [mean_clock_arrival clk_core slow]]

set added 0
set block [ord::get_db_block]
for {set round 0} {$round < 3} {incr round} {
    set round_added 0
    dict for {cell entry} [leaf_groups] {
        lassign $entry mean count
        set buffers [expr {int(floor(($top_aim - $mean) / $delay_step + 0.5))}]
        if {$round > 0} {
            set buffers [expr {min($buffers, 1)}]
        }
        for {set index 0} {$index < $buffers} {incr index} {
            set input [lindex [get_pins -of_objects [get_cells $cell] -filter "direction == input"] 0]
            delay_in_front [get_full_name $input] $delay_cell eco_clock_leaf_${added}
            incr added
            incr round_added
        }
    }

    for {set port 0} {$port < 4} {incr port} {
        set buffers [expr {int(floor(($aim - [partition_leaf $port]) / $delay_step + 0.5))}]
        if {$round > 0} {
            set buffers [expr {min($buffers, 1)}]
        }
        for {set index 0} {$index < $buffers} {incr index} {
            delay_in_front u_port$port/clk $delay_cell eco_clock_port_${added}
            incr added
            incr round_added
        }
    }

    for {set port 0} {$port < 4} {incr port} {
        set buffers [expr {int(floor(($top_aim - 40.0 - [bank_arrival $port]) / $delay_step + 0.5))}]
        if {$round > 0} {
            set buffers [expr {min($buffers, 1)}]
        }
        for {set index 0} {$index < $buffers} {incr index} {
            delay_in_front clock_bank_p$port/A $delay_cell eco_clock_bank_${added}
            incr added
            incr round_added
        }
    }

    set means [dict values [leaf_groups]]
    set spread [lmap entry $means {lindex $entry 0}]
    puts [format "eco: round %d, %d delay buffers, leaf groups from %.1f to %.1f ps, register mean %.1f ps" \
        $round $round_added [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] [mean_clock_arrival clk_core slow]]
    if {!$round_added} {
        break
    }
}

for {set port 0} {$port < 4} {incr port} {
    puts [format "eco: u_port%d leaves at %.1f ps, banks at %.1f ps" $port [partition_leaf $port] [bank_arrival $port]]
}
utl::info FLW 923 "$added clock delay buffers"

# ============================================================================
# Scan clock of the MAC tree
# ============================================================================

# The core registers moved later, so the MAC multiplexer's scan input is
# delayed again until the two trees' means meet in shift, as in the tree
# step of the flow.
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

create_clock -name scan_probe -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_probe]
set_case_analysis 1 [get_ports test_mode]
set core_scan [scan_mean $core_pins]
set mac_scan  [scan_mean $mac_pins]
set scan_added 0
while {$core_scan - $mac_scan > 15.0 && $scan_added < 20} {
    delay_in_front u_clk_mux_mac.u_mux/B1 $delay_cell eco_clock_scan_mac_$scan_added
    incr scan_added
    set mac_scan [scan_mean $mac_pins]
}
puts [format "eco: in shift, core registers at %.1f ps and MAC registers at %.1f ps after %d delay buffers" $core_scan $mac_scan $scan_added]
unset_case_analysis [get_ports test_mode]
delete_clock [get_clocks scan_probe]

# ============================================================================
# Reset inputs in shift
# ============================================================================

# In shift the resets are inputs of the scan_clk domain with a hold check,
# which the flow's SDC for function mode does not make. The first stage of
# each synchronizer took the port 58 to 97 ps too early (t3-route-3), so
# each reset gets delay buffers in front of that stage. Function mode bounds
# these paths by a maximum delay of one period and has the time.
set reset_added 0
foreach pin {u_core_reset.u_reset_sync.u_sync.stage1_q$_DFF_P_/D u_mac_reset.u_sync.stage1_q$_DFF_P_/D} {
    for {set index 0} {$index < $::env(ECO_RESET_DELAY_BUFFERS)} {incr index} {
        delay_in_front $pin $delay_cell eco_reset_delay_$reset_added
        incr reset_added
    }
}

# ============================================================================
# Result
# ============================================================================

# The new buffers are legalized and their nets routed globally, so the
# repair that follows starts from guides for every net.
detailed_placement
check_placement -verbose
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/eco_clock_congestion.rpt

orfs_write_db $::env(RESULTS_DIR)/6_0_eco_clock.odb
