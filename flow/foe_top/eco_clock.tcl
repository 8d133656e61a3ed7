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

# The routed wires were extracted in a session of their own
# (eco_extract.tcl), because the extractor rewrites the wires it reads
# without the router's patches, and this session's database keeps its
# wires for the router. A net that the ECO rewires loses its extracted
# parasitics and is timed with its pin loads alone, which is close for a
# buffer placed on the pin that it drives.
source $::env(FOE_COMMON)/eco_spef.tcl
read_routed_spef $::env(RESULTS_DIR)/6_0_eco_routed.spef

set ::clock_tree_built 1
read_sdc $::env(FOE_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PORT_CLOCK_FILE)

report_worst_slack -max
report_worst_slack -min
report_tns

source $::env(FOE_ROOT)/flow/foe_top/clock_groups.tcl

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
#
# A delay buffer put in front of a pin takes that pin off a net that keeps
# its extracted parasitics, and arrivals behind such a buffer, timed in
# this session after each round, came up to 20 ps earlier than the routed
# result showed (t4-eco-2). Each target is therefore judged by its arrival
# before the ECO plus the delay of its own chain, from the chain's first
# input to the target, which the new short nets give well. The first buffer
# of a chain has the input capacitance of the leaf buffer that it stands in
# front of, because the smaller BUFx4 unloaded the upstream nets, and the
# groups left beside them came up to 13 ps earlier once routed.
set first_cell BUFx12f_ASAP7_75t_L
set delay_cell BUFx4_ASAP7_75t_L
set delay_step 24.0

set partition_leaves [lmap port {0 1 2 3} {partition_leaf $port}]
set aim [tcl::mathfunc::max $::env(ECO_CLOCK_AIM) {*}$partition_leaves]
set aim [expr {min($aim, $::env(ECO_CLOCK_AIM_MAX))}]
set top_aim [expr {$aim + $::env(ECO_CLOCK_TOP_LEAD)}]
puts [format "eco: partition aim %.1f ps, top aim %.1f ps, partitions at %s ps, top register mean %.1f ps" \
    $aim $top_aim [join [lmap leaf $partition_leaves {format %.1f $leaf}] " "] [mean_clock_arrival clk_core slow]]

# Targets: pin, arrival before the ECO, aim, flops behind it
set targets {}
dict for {cell entry} [leaf_groups] {
    lassign $entry mean count
    set input [get_full_name [lindex [get_pins -of_objects [get_cells $cell] -filter "direction == input"] 0]]
    lappend targets [list $input $mean $top_aim $count]
}
for {set port 0} {$port < 4} {incr port} {
    lappend targets [list u_port$port/clk [lindex $partition_leaves $port] $aim 0]
    lappend targets [list clock_bank_p$port/A [bank_arrival $port] [expr {$top_aim - 40.0}] 0]
}

# Chain delays of every target, timed once for each round.
proc chain_delays {targets} {
    sta::worst_slack -max
    set delays [dict create]
    foreach target $targets {
        set pin_name [lindex $target 0]
        if {![info exists ::chain_first($pin_name)]} {
            dict set delays $pin_name 0.0
            continue
        }
        set end   [dict get [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise] clk_core slow]
        set start [dict get [::clock_arrival::at_vertex [lindex [[get_pins $::chain_first($pin_name)/A] vertices] 0] rise] clk_core slow]
        dict set delays $pin_name [expr {1e12 * ($end - $start)}]
    }
    return $delays
}

set added 0
set block [ord::get_db_block]
for {set round 0} {$round < 3} {incr round} {
    set round_added 0
    set expected {}
    set delays [chain_delays $targets]
    foreach target $targets {
        lassign $target pin_name before target_aim count
        set buffers [expr {int(floor(($target_aim - $before - [dict get $delays $pin_name]) / $delay_step + 0.5))}]
        if {$round > 0} {
            set buffers [expr {min($buffers, 1)}]
        }
        for {set index 0} {$index < $buffers} {incr index} {
            set tag eco_clock_${added}
            if {[info exists ::chain_first($pin_name)]} {
                delay_in_front $pin_name $delay_cell $tag
            } else {
                set ::chain_first($pin_name) [delay_in_front $pin_name $first_cell $tag]
            }
            incr added
            incr round_added
        }
    }

    set total 0.0
    set flops 0
    set delays [chain_delays $targets]
    foreach target $targets {
        lassign $target pin_name before target_aim count
        set arrival [expr {$before + [dict get $delays $pin_name]}]
        if {$count} {
            lappend expected $arrival
            set total [expr {$total + $count * $arrival}]
            incr flops $count
        }
    }
    puts [format "eco: round %d, %d delay buffers, leaf groups expected from %.1f to %.1f ps, flop mean %.1f ps" \
        $round $round_added [tcl::mathfunc::min {*}$expected] [tcl::mathfunc::max {*}$expected] [expr {$total / $flops}]]
    if {!$round_added} {
        break
    }
}

# One step of 24 ps places a target coarsely, so the last buffer of each
# chain takes the size that brings its target nearest the aim. Every chain
# is tried at each size in one timing update. A chain of one buffer keeps
# its first cell, whose input load the upstream net was timed with, except
# at a partition pin or a bank group, which are alone on their nets.
set last_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set sized {}
foreach target $targets {
    lassign $target pin_name before target_aim count
    if {![info exists ::chain_first($pin_name)]} {
        continue
    }
    set net  [get_nets -of_objects [get_pins $pin_name]]
    set last [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    if {$count && [get_full_name $last] eq $::chain_first($pin_name)} {
        continue
    }
    lappend sized [list $target $last]
}

set errors [dict create]
foreach size $last_sizes {
    foreach entry $sized {
        replace_cell [lindex $entry 1] $size
    }
    set delays [chain_delays [lmap entry $sized {lindex $entry 0}]]
    foreach entry $sized {
        lassign [lindex $entry 0] pin_name before target_aim count
        dict lappend errors $pin_name [expr {abs($before + [dict get $delays $pin_name] - $target_aim)}]
    }
}
foreach entry $sized {
    set pin_name [lindex $entry 0 0]
    set list_errors [dict get $errors $pin_name]
    set best [lsearch -real -exact $list_errors [tcl::mathfunc::min {*}$list_errors]]
    replace_cell [lindex $entry 1] [lindex $last_sizes $best]
}
utl::info FLW 927 "[llength $sized] chains sized at their last buffer"

set delays [chain_delays $targets]
set expected {}
set total 0.0
set flops 0
foreach target $targets {
    lassign $target pin_name before target_aim count
    if {$count} {
        set arrival [expr {$before + [dict get $delays $pin_name]}]
        lappend expected $arrival
        set total [expr {$total + $count * $arrival}]
        incr flops $count
    }
}
puts [format "eco: sized, leaf groups expected from %.1f to %.1f ps, flop mean %.1f ps" \
    [tcl::mathfunc::min {*}$expected] [tcl::mathfunc::max {*}$expected] [expr {$total / $flops}]]

foreach target $targets {
    lassign $target pin_name before target_aim count
    if {!$count} {
        puts [format "eco: %s expected at %.1f ps, aim %.1f ps" $pin_name [expr {$before + [dict get $delays $pin_name]}] $target_aim]
    }
}
utl::info FLW 923 "$added clock delay buffers"

# ============================================================================
# Scan clock of the MAC tree
# ============================================================================

# The core registers moved later, so the MAC multiplexer's scan input is
# delayed again until the two trees' means meet in shift, as in the tree
# step of the flow.
puts "eco: [balance_scan_mac $delay_cell eco_clock_scan_mac 20 {}]"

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
