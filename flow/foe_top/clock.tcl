# ============================================================================
# clock.tcl : partition and root delays after the tree, then repair
# ============================================================================

orfs_write_db $::env(RESULTS_DIR)/4_0_cts_tree.odb

set ::clock_tree_built 1
read_sdc $::env(FOE_FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source $::env(PORT_CLOCK_FILE)
source $::env(FOE_ROOT)/flow/foe_top/clock_groups.tcl

# ============================================================================
# Procedures
# ============================================================================

# Register mean of the top's own two trees. A buffer in front of the input of
# each tree's root buffer delays all of its leaves alike.
proc top_tree_delay {cell tag} {
    foreach net_name {root_clk_core_regs gclk_acc_regs} {
        set net    [[ord::get_db_block] findNet $net_name]
        set driver [[$net getFirstOutput] getInst]
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                delay_in_front [$driver getName]/[[$iterm getMTerm] getName] $cell ${tag}_$net_name
            }
        }
    }
}

# Latest leaf among the top's own registers at the slow corner. The
# partitions are balanced to the mean, and their own spread is 17.5 ps.
proc latest_leaf {} {
    sta::worst_slack -max
    set latest 0.0
    foreach pin [get_pins -hierarchical */CLK] {
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {[dict exists $arrivals clk_core slow]} {
            set latest [expr {max($latest, 1e12 * [dict get $arrivals clk_core slow])}]
        }
    }
    return $latest
}

# The same on global routes: the new buffer's nets are routed alone and the
# parasitics taken from the routes.
proc routed_delay_in_front {pin_name cell tag} {
    global_route -start_incremental
    delay_in_front $pin_name $cell $tag
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# ============================================================================
# Partition clock routes
# ============================================================================

# Each gate output runs from the root cluster to its partition's clock pin
# at the north edge centre, up to 170 um. The builder leaves a net with a
# single sink alone, so these routes get repeaters here.
repair_clock_nets -max_wire_length 60

# A repeater that the wire repair put in front of several leaf buffers drove
# six of them over 39 um with a BUFx12f, and its leaves were the latest of
# the block, 50 ps after the top's register mean (t3-route-3). Such
# repeaters take the tree's own buffer size.
set upsized 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match wire* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [llength [$net getITerms]] > 2} {
        replace_cell [$inst getName] BUFx24_ASAP7_75t_L
        incr upsized
    }
}
utl::info FLW 947 "$upsized clock repeaters with several loads upsized"
estimate_parasitics -placement

# ============================================================================
# Bank clock structure
# ============================================================================

# The builder gives the banks a tree of their own, whose leaf nets span two
# bank groups, so the banks came 17 ps after the register mean once routed
# (t3-route-1) where the specification wants them about 40 ps before. The
# banks' clock pins leave that tree, which is removed, and each bank group
# gets a buffer in its accumulate column, fed by one buffer beside the
# accumulate gate. The group buffers are delayed to their aim further down.
set block       [ord::get_db_block]
set dbu         [$block getDefUnits]
set bank_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set root_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set acc_net     [$block findNet gclk_acc]
if {$acc_net eq "NULL"} {
    utl::error FLW 942 "no net gclk_acc"
}

set groups [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        regexp {_p(\d+)\.} [$inst getName] -> port
        dict lappend groups $port $inst
    }
}

set gate_inst [$block findInst u_gate_acc.u_icg]
lassign [$gate_inst getLocation] gate_x gate_y
set bank_root [odb::dbInst_create $block $root_master clock_bank_root]
$bank_root setLocation $gate_x [expr {$gate_y - [[$gate_inst getMaster] getHeight]}]
$bank_root setPlacementStatus PLACED
[$bank_root findITerm A] connect $acc_net
set root_net [odb::dbNet_create $block clock_bank_root_net]
$root_net setSigType CLOCK
[$bank_root findITerm Y] connect $root_net

set moved 0
dict for {port banks} $groups {
    set x 0
    set y 0
    foreach bank $banks {
        foreach pin_name {rclk wclk} {
            set box [[$bank findITerm $pin_name] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        }
    }
    set x [expr {$x / (2 * [llength $banks])}]
    set y [expr {$y / (2 * [llength $banks])}]

    set buffer [odb::dbInst_create $block $bank_master clock_bank_p$port]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $root_net
    set group_net [odb::dbNet_create $block clock_bank_p${port}_net]
    $group_net setSigType CLOCK
    [$buffer findITerm Y] connect $group_net
    foreach bank $banks {
        foreach pin_name {rclk wclk} {
            set iterm [$bank findITerm $pin_name]
            $iterm disconnect
            $iterm connect $group_net
            incr moved
        }
    }
}

set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_*_gclk_acc [$inst getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                break
            }
        }
        set net [$output getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
            continue
        }
        $output disconnect
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $inst
        incr removed
        set found 1
    }
}
utl::info FLW 943 "$moved bank clock pins on [dict size $groups] group buffers, $removed bank tree buffers removed"
estimate_parasitics -placement

# ============================================================================
# Gate inputs and outputs
# ============================================================================

# The builder balanced the gated trees by delay buffers ahead of the gates,
# so the gate outputs spread over 47.5 ps at SS (t3-route-1). The five gates
# now share the accumulate gate's clock net, the emptied delay buffers are
# removed, and the partitions are balanced below their gates instead. Each
# gate then drives one buffer of the same size beside it, which takes its
# old load.
set shared_net [[[$block findInst u_gate_acc.u_icg] findITerm CLK] getNet]
foreach gate {p0 p1 p2 p3} {
    set iterm [[$block findInst u_gate_$gate.u_icg] findITerm CLK]
    $iterm disconnect
    $iterm connect $shared_net
}

set found 1
set removed 0
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || ![string match BUF* [$master getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                break
            }
        }
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
            continue
        }
        $output disconnect
        odb::dbNet_destroy $net
        odb::dbInst_destroy $inst
        incr removed
        set found 1
    }
}
utl::info FLW 945 "five gates on net [$shared_net getName], $removed delay buffers removed"
estimate_parasitics -placement

foreach gate {p0 p1 p2 p3 acc} {
    lassign [[$block findInst u_gate_$gate.u_icg] getLocation] x y
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net gclk_$gate \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_gate_out_$gate -net_name gclk_${gate}_tree
}
estimate_parasitics -placement

# ============================================================================
# Partition clock pins
# ============================================================================

# Each partition's registers sit port_clock_mean below its clock pin. The
# gate outputs leave the root cluster together, so a partition whose leaves
# come early gets delay buffers at its clock pin until its mean meets the
# mean of the top's registers. The partitions hold most of the registers and
# the tap budget counts from that mean, so they can't be left early.
set delay_cell BUFx4_ASAP7_75t_L
set top_mean   [mean_clock_arrival clk_core slow]
puts [format "clock: top register mean %.1f ps, partition internal mean %.1f ps" $top_mean $::port_clock_mean(slow)]

for {set port 0} {$port < 4} {incr port} {
    set pin  u_port$port/clk
    set leaf [expr {[clock_arrival $pin] + $::port_clock_mean(slow)}]
    set added 0
    while {$top_mean - $leaf > 6.0 && $added < 40} {
        delay_in_front $pin $delay_cell clock_delay_p${port}_$added
        incr added
        estimate_parasitics -placement
        set leaf [expr {[clock_arrival $pin] + $::port_clock_mean(slow)}]
    }
    puts [format "clock: u_port%d leaves at %.1f ps after %d delay buffers" $port $leaf $added]
    lappend port_leaves $leaf
}

# Partitions whose leaves come late hold the top's trees back instead.
set latest [tcl::mathfunc::max {*}$port_leaves]
set added 0
while {$latest - $top_mean > 6.0 && $added < 40} {
    top_tree_delay $delay_cell clock_delay_top_$added
    incr added
    estimate_parasitics -placement
    set top_mean [mean_clock_arrival clk_core slow]
}
puts [format "clock: top register mean %.1f ps after %d delay stages, latest partition %.1f ps" $top_mean $added $latest]

# ============================================================================
# Bank clock delay
# ============================================================================

foreach port [lsort [dict keys $groups]] {
    set added 0
    set arrival [bank_arrival $port]
    while {$top_mean - 40.0 - $arrival > 6.0 && $added < 40} {
        delay_in_front clock_bank_p$port/A $delay_cell clock_delay_bank_p${port}_$added
        incr added
        estimate_parasitics -placement
        set arrival [bank_arrival $port]
    }
    puts [format "clock: banks of port %s at %.1f ps after %d delay buffers, aim %.1f ps" $port $arrival $added [expr {$top_mean - 40.0}]]
}

# ============================================================================
# Gate enable registers
# ============================================================================

# Each gate's enable register sits beside its gate on the root branch, where
# the builder clocks it some 300 ps before the other leaves. It must be an
# ordinary leaf of the balanced tree, or the sequencer's paths into it lose
# that time, so it is delayed to the top's register mean as well.
set enable_pins [get_pins -of_objects [get_cells u_gate_*.enable_q*] -filter "direction == input && is_clock"]
if {[llength $enable_pins] != 5} {
    utl::error FLW 941 "expected five gate enable registers, found [llength $enable_pins]"
}
set enable_pins [lmap pin $enable_pins {get_full_name $pin}]
foreach pin $enable_pins {
    set tag   clock_delay_[regsub -all {\W} [lindex [split $pin .] 0] _]
    set added 0
    set leaf  [clock_arrival $pin]
    while {$top_mean - $leaf > 6.0 && $added < 40} {
        delay_in_front $pin $delay_cell ${tag}_$added
        incr added
        estimate_parasitics -placement
        set leaf [clock_arrival $pin]
    }
    puts [format "clock: %s at %.1f ps after %d delay buffers" $pin $leaf $added]
}

# ============================================================================
# Global routes
# ============================================================================

# The tree was built and balanced with every clock wire on M5. Routed on M2
# to M7, the top's trees came 25 to 35 ps later and the partitions' clock
# pins 12 to 19 ps later (run t3-grt-1), so the groups are measured again on
# global routes and brought back together, and the root delay is set there.
# The flow clears the routing stage's settings here, so the layers of
# config.mk are named again for route.tcl.
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
source $::env(FOE_ROOT)/flow/foe_top/route.tcl
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing

# ============================================================================
# Leaf nets with slow edges
# ============================================================================

# Clock pins must see at most 60 ps at the typical corner. A leaf that
# missed in t4 drove 17 flops along 37 um from one BUFx24, at 77 ps at TT
# and 81 ps at SS, so its edge is set by the wire. Such a leaf is split by
# position into two halves, each behind a buffer of its own at its centre,
# before the groups are balanced.
proc pin_centre {pin_name} {
    set box [[[ord::get_db_block] findITerm $pin_name] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

sta::worst_slack -max
set slow_nets {}
foreach pin [get_pins -hierarchical */CLK] {
    if {![string match *DF* [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} {
        continue
    }
    if {1e12 * [[lindex [$pin vertices] 0] slew rise max] > $::env(CLOCK_SPLIT_SLEW)} {
        lappend slow_nets [get_full_name [get_nets -of_objects $pin]]
    }
}

global_route -start_incremental
set split 0
foreach net_name [lsort -unique $slow_nets] {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
        lassign [pin_centre [[sta::sta_to_db_pin $pin] getName]] x y
        lappend loads [list $x $y $pin]
    }
    set loads [lsort -real -index 0 $loads]
    set half  [expr {[llength $loads] / 2}]
    foreach part [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
        set x [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 0}]] / [llength $part]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]] / [llength $part]}]
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [lmap load $part {lindex $load 2}] \
            -location [list $x $y] -buffer_name clock_split_$split -net_name clock_split_${split}_net
        incr split
    }
    puts [format "clock: leaf net %s split in two, %d loads" $net_name [llength $loads]]
}
global_route -end_incremental
estimate_parasitics -global_routing
utl::info FLW 948 "$split split buffers on [llength [lsort -unique $slow_nets]] slow leaf nets"

# ============================================================================
# Group balance on global routes
# ============================================================================

set top_mean [mean_clock_arrival clk_core slow]
puts [format "clock: top register mean %.1f ps on global routes" $top_mean]

for {set port 0} {$port < 4} {incr port} {
    set pin   u_port$port/clk
    set leaf  [expr {[clock_arrival $pin] + $::port_clock_mean(slow)}]
    set added 0
    while {$top_mean - $leaf > 6.0 && $added < 20} {
        routed_delay_in_front $pin $delay_cell clock_routed_p${port}_$added
        incr added
        set leaf [expr {[clock_arrival $pin] + $::port_clock_mean(slow)}]
    }
    puts [format "clock: u_port%d leaves at %.1f ps on global routes after %d delay buffers" $port $leaf $added]
}

foreach pin $enable_pins {
    set tag   clock_routed_[regsub -all {\W} [lindex [split $pin .] 0] _]
    set added 0
    set leaf  [clock_arrival $pin]
    while {$top_mean - $leaf > 6.0 && $added < 20} {
        routed_delay_in_front $pin $delay_cell ${tag}_$added
        incr added
        set leaf [clock_arrival $pin]
    }
    puts [format "clock: %s at %.1f ps on global routes after %d delay buffers" $pin $leaf $added]
}

foreach port [lsort [dict keys $groups]] {
    set added 0
    set arrival [bank_arrival $port]
    while {$top_mean - 40.0 - $arrival > 6.0 && $added < 20} {
        routed_delay_in_front clock_bank_p$port/A $delay_cell clock_routed_bank_p${port}_$added
        incr added
        set arrival [bank_arrival $port]
    }
    puts [format "clock: banks of port %s at %.1f ps on global routes after %d delay buffers" $port $arrival $added]
}

# ============================================================================
# Leaf balance and root delay
# ============================================================================

# The front end clocks its flops at 595 ps, and the tap budget is counted
# from a mean arrival of 565 ps at the slow corner, so the partitions' leaves
# are aimed there once routed, the top's leaf groups a lead after them, which
# the tap's hold at FF gains, and the banks 40 ps before the groups. On
# global routes the top's registers read about 20 ps later than once routed
# and the partitions 9 to 18 ps later (run t5), so the aims here are set
# that much higher. Delay buffers in front of the root multiplexer's
# functional input serve every target alike and come first, while every
# target is still short by more than half a step. Each target's remaining
# shortfall is then made up by a chain of its own. With the root alone
# delayed, the top's leaf groups spread over 80 ps and the ECO had to put
# 1,010 delay buffers on the routed wires (t5-eco).
set ::partition_aim $::env(CLOCK_AIM)
set ::top_aim       [expr {$::partition_aim + $::env(CLOCK_TOP_LEAD)}]
set ::bank_aim      [expr {$::top_aim - 40.0}]
set first_cell    BUFx12f_ASAP7_75t_L
set delay_step    24.0

# Targets: pin, arrival, aim, flops behind it
proc balance_targets {} {
    set targets {}
    dict for {cell entry} [leaf_groups] {
        lassign $entry mean count
        set input [get_full_name [lindex [get_pins -of_objects [get_cells $cell] -filter "direction == input"] 0]]
        lappend targets [list $input $mean $::top_aim $count]
    }
    for {set port 0} {$port < 4} {incr port} {
        lappend targets [list u_port$port/clk [partition_leaf $port] $::partition_aim 0]
        lappend targets [list clock_bank_p$port/A [bank_arrival $port] $::bank_aim 0]
    }
    return $targets
}

proc report_targets {label targets} {
    set groups {}
    set total  0.0
    set flops  0
    foreach target $targets {
        lassign $target pin_name arrival aim count
        if {$count} {
            lappend groups $arrival
            set total [expr {$total + $count * $arrival}]
            incr flops $count
        } else {
            puts [format "clock: %s %s at %.1f ps, aim %.1f ps" $label $pin_name $arrival $aim]
        }
    }
    puts [format "clock: %s, %d leaf groups from %.1f to %.1f ps, flop mean %.1f ps" $label \
        [llength $groups] [tcl::mathfunc::min {*}$groups] [tcl::mathfunc::max {*}$groups] [expr {$total / $flops}]]
}

set root_pin u_clk_mux_core.u_mux/A1
set added 0
while {$added < 60} {
    set shortfall [tcl::mathfunc::min {*}[lmap target [balance_targets] {expr {[lindex $target 2] - [lindex $target 1]}}]]
    if {$shortfall < $delay_step / 2} {
        break
    }
    routed_delay_in_front $root_pin $delay_cell clock_delay_root_$added
    incr added
}
utl::info FLW 949 "$added root delay buffers"
report_targets "after the root delay" [balance_targets]

# A chain's first buffer has the input capacitance of the leaf buffer that
# it stands in front of, so the nets above it keep their load. Later rounds
# add at most one buffer a target, so that no target overshoots. The
# targets are timed before the global router opens its incremental session,
# since timing inside it, and sizing after it, left the parasitics in a
# state that the next estimate refused (EST-0104 in t6).
set chained 0
for {set round 0} {$round < 3} {incr round} {
    set round_added 0
    set targets [balance_targets]
    global_route -start_incremental
    foreach target $targets {
        lassign $target pin_name arrival aim count
        set buffers [expr {int(floor(($aim - $arrival) / $delay_step + 0.5))}]
        if {$round > 0} {
            set buffers [expr {min($buffers, 1)}]
        }
        for {set index 0} {$index < $buffers} {incr index} {
            set tag clock_leaf_$chained
            if {[info exists chain_first($pin_name)]} {
                delay_in_front $pin_name $delay_cell $tag
            } else {
                set chain_first($pin_name) [delay_in_front $pin_name $first_cell $tag]
            }
            incr chained
            incr round_added
        }
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
    report_targets "round $round, $round_added delay buffers" [balance_targets]
    if {!$round_added} {
        break
    }
}

utl::info FLW 950 "$chained leaf delay buffers"
puts [format "clock: register mean %.1f ps, latest leaf %.1f ps, on global routes" [mean_clock_arrival clk_core slow] [latest_leaf]]

# The SDC is read next with these parasitics, so that its port budgets take
# the mean arrival of the routed tree.
detailed_placement

# ============================================================================
# Constraints on the balanced tree, then repair
# ============================================================================

source $::env(FOE_COMMON)/post_cts.tcl
