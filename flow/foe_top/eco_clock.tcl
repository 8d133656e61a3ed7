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
source $::env(FOE_COMMON)/eco_place.tcl
set masters_before [eco_masters]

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
# here, on the routed wires. The partitions are brought to one aim, the
# top's leaf groups to a lead after it, and the banks to 40 ps before the
# groups.
#
# Setup of the tap at SS follows the partitions' own arrival, since its
# input delay is counted from our mean plus the gap between the mean and
# 595 ps. Its hold at FF follows the gap between the mean and the
# partition. On t6, routed before this step, the partitions read 556.1 to
# 585.9 ps and a leaf group 598.9 ps, so a target that is late gives up
# delay buffers of the tree step's chains in front of it, nearest first,
# one for each step that it is late.
#
# A delay buffer put in front of a pin takes that pin off a net that keeps
# its extracted parasitics, and arrivals behind such a buffer, timed in
# this session after each round, came up to 20 ps earlier than the routed
# result showed (t4-eco-2). Each target is therefore judged by the arrival
# before the ECO at the start of its chain, the farthest delay buffer of
# the tree step in front of it or else the target itself, plus the chain's
# delay as it now stands, which the new short nets give well. The first
# buffer of a chain that this step starts has the input capacitance of the
# leaf buffer that it stands in front of, because the smaller BUFx4
# unloaded the upstream nets, and the groups left beside them came up to
# 13 ps earlier once routed.
set first_cell BUFx12f_ASAP7_75t_L
set delay_cell BUFx4_ASAP7_75t_L
set delay_step 24.0

set aim     $::env(ECO_CLOCK_AIM)
set top_aim [expr {$aim + $::env(ECO_CLOCK_TOP_LEAD)}]
puts [format "eco: partition aim %.1f ps, top aim %.1f ps, partitions at %s ps, top register mean %.1f ps" \
    $aim $top_aim [join [lmap port {0 1 2 3} {format %.1f [partition_leaf $port]}] " "] \
    [mean_clock_arrival clk_core slow]]

# Delay buffers of a chain in front of a pin, nearest first: single-load
# buffers that the tree step or this step put in.
proc chain_buffers {pin_name} {
    set found {}
    set net [get_nets -of_objects [get_pins $pin_name]]
    while {1} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            break
        }
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        if {![regexp {^(clock_leaf|clock_routed|clock_delay_p|clock_delay_bank|eco_clock)_} $name]
            || [llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
            break
        }
        lappend found $name
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
    return $found
}

# Targets: pin, chain start, arrival before the ECO as the chain start
# would give it, aim, flops behind it, and the pin where the arrival is
# measured: a group's leaf buffer output, or else the pin itself. The
# arrival is that of what lies behind the pin: the mean of a group's flops,
# of a partition's registers or of a bank group's clock pins.
set targets {}
proc add_target {pin_name measure behind aim count} {
    set chain [chain_buffers $pin_name]
    set start [expr {[llength $chain] ? "[lindex $chain end]/A" : $pin_name}]
    set before [expr {$behind - [clock_arrival $measure] + [clock_arrival $start]}]
    lappend ::targets [list $pin_name $start $before $aim $count $measure]
}
dict for {cell entry} [leaf_groups] {
    lassign $entry mean count
    set input  [get_full_name [lindex [get_pins -of_objects [get_cells $cell] -filter "direction == input"] 0]]
    set output [get_full_name [lindex [get_pins -of_objects [get_cells $cell] -filter "direction == output"] 0]]
    add_target $input $output $mean $top_aim $count
}
for {set port 0} {$port < 4} {incr port} {
    add_target u_port$port/clk u_port$port/clk [partition_leaf $port] $aim 0
    add_target clock_bank_p$port/A clock_bank_p$port/A [bank_arrival $port] [expr {$top_aim - 40.0}] 0
}

# Expected arrival of every target, behind its leaf buffer for a group and
# a partition, timed once for each round. The chain is walked again each
# time, because the first buffer that this step puts in front of a target
# without a chain becomes its start. With the start held at the target's
# own pin, such a chain went unseen, each later round added one more
# buffer, and a group judged at 546.0 ps was given four buffers, about
# 118 ps, for 37 ps (t7-eco).
proc expected_arrivals {targets} {
    sta::worst_slack -max
    set arrivals [dict create]
    foreach target $targets {
        lassign $target pin_name start before target_aim count measure
        set chain [chain_buffers $pin_name]
        if {[llength $chain]} {
            set start "[lindex $chain end]/A"
        }
        set end   [dict get [::clock_arrival::at_vertex [lindex [[get_pins $measure] vertices] 0] rise] clk_core slow]
        set begin [dict get [::clock_arrival::at_vertex [lindex [[get_pins $start] vertices] 0] rise] clk_core slow]
        dict set arrivals $pin_name [expr {$before + 1e12 * ($end - $begin)}]
    }
    return $arrivals
}

proc report_expected {label targets arrivals} {
    set groups {}
    set total  0.0
    set flops  0
    foreach target $targets {
        lassign $target pin_name start before target_aim count
        set arrival [dict get $arrivals $pin_name]
        if {$count} {
            lappend groups $arrival
            set total [expr {$total + $count * $arrival}]
            incr flops $count
        } else {
            puts [format "eco: %s, %s expected at %.1f ps, aim %.1f ps" $label $pin_name $arrival $target_aim]
        }
    }
    puts [format "eco: %s, leaf groups expected from %.1f to %.1f ps, flop mean %.1f ps" $label \
        [tcl::mathfunc::min {*}$groups] [tcl::mathfunc::max {*}$groups] [expr {$total / $flops}]]
}

set added   0
set removed 0
report_expected "before" $targets [expected_arrivals $targets]
for {set round 0} {$round < 3} {incr round} {
    set round_edits 0
    set arrivals [expected_arrivals $targets]
    foreach target $targets {
        lassign $target pin_name start before target_aim count
        set buffers [expr {int(floor(($target_aim - [dict get $arrivals $pin_name]) / $delay_step + 0.5))}]
        if {$round > 0} {
            set buffers [expr {max(min($buffers, 1), -1)}]
        }
        for {set index 0} {$index < $buffers} {incr index} {
            set tag eco_clock_${added}
            set cell [expr {[llength [chain_buffers $pin_name]] ? $delay_cell : $first_cell}]
            delay_in_front $pin_name $cell $tag
            incr added
            incr round_edits
        }
        for {set index 0} {$index > $buffers} {incr index -1} {
            set chain [chain_buffers $pin_name]
            if {[llength $chain] < 2} {
                puts [format "eco: %s at %.1f ps, aim %.1f ps, keeps its chain of %d" $pin_name \
                    [dict get $arrivals $pin_name] $target_aim [llength $chain]]
                break
            }
            remove_buffers [get_cells [lindex $chain 0]]
            incr removed
            incr round_edits
        }
    }
    report_expected "round $round, $round_edits edits" $targets [expected_arrivals $targets]
    if {!$round_edits} {
        break
    }
}
utl::info FLW 923 "$added clock delay buffers added, $removed removed"

# One step of 24 ps places a target coarsely, and the size of a chain's
# last buffer, which drives one short net, moved its target by less than a
# picosecond (t6). Each group's leaf buffer therefore first takes the
# threshold flavour of its size that brings the group nearest its aim, for
# a group that is late and has no chain to give up. The two nearest buffers
# of each chain then take, in turn, the size and flavour that do so, the
# RVT flavour adding about 5 ps a buffer. Every target is tried at each
# cell in one timing update. The farthest buffer of a leaf group's chain
# keeps its cell, since the upstream net was timed with its input load.
set trial_cells {}
foreach size {BUFx2 BUFx4 BUFx12f} {
    foreach flavour {L SL R} {
        lappend trial_cells ${size}_ASAP7_75t_$flavour
    }
}

proc size_targets {label entries cells} {
    set errors [dict create]
    foreach cell $cells {
        foreach entry $entries {
            replace_cell [lindex $entry 1] [expr {[string is integer $cell] ? [lindex $entry 2 $cell] : $cell}]
        }
        set arrivals [expected_arrivals [lmap entry $entries {lindex $entry 0}]]
        foreach entry $entries {
            lassign [lindex $entry 0] pin_name start before target_aim
            dict lappend errors $pin_name [expr {abs([dict get $arrivals $pin_name] - $target_aim)}]
        }
    }
    foreach entry $entries {
        set pin_name [lindex $entry 0 0]
        set list_errors [dict get $errors $pin_name]
        set best [lsearch -real -exact $list_errors [tcl::mathfunc::min {*}$list_errors]]
        set cell [lindex $cells $best]
        replace_cell [lindex $entry 1] [expr {[string is integer $cell] ? [lindex $entry 2 $cell] : $cell}]
    }
    report_expected $label $::targets [expected_arrivals $::targets]
    return [llength $entries]
}

# Leaf buffers of late groups, with their own size in each flavour
set entries {}
set arrivals [expected_arrivals $targets]
foreach target $targets {
    lassign $target pin_name start before target_aim count
    if {!$count || [dict get $arrivals $pin_name] < $target_aim + 4.0} {
        continue
    }
    set leaf [get_full_name [get_cells -of_objects [get_pins $pin_name]]]
    set master [get_property [get_lib_cells -of_objects [get_cells $leaf]] name]
    regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> base flavour
    lappend entries [list $target $leaf [list ${base}L ${base}SL ${base}R]]
}
set sized [size_targets "leaf buffers in flavour" $entries {0 1 2}]

for {set position 0} {$position < 2} {incr position} {
    set entries {}
    foreach target $targets {
        lassign $target pin_name start before target_aim count
        set chain [chain_buffers $pin_name]
        if {$position >= [llength $chain] - ($count ? 1 : 0)} {
            continue
        }
        lappend entries [list $target [lindex $chain $position] {}]
    }
    incr sized [size_targets "sized at chain position $position" $entries $trial_cells]
}
utl::info FLW 927 "$sized leaf and chain buffers sized"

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

# The new and resized buffers are legalized and their nets routed globally,
# so the repair that follows starts from guides for every net.
eco_legalize $masters_before
check_placement -verbose
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/eco_clock_congestion.rpt

orfs_write_db $::env(RESULTS_DIR)/6_0_eco_clock.odb
