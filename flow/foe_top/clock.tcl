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

# ============================================================================
# Procedures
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
# later. The buffer takes the pin's old driver.
proc delay_in_front {pin_name cell tag} {
    set iterm [[ord::get_db_block] findITerm $pin_name]
    set box   [$iterm getBBox]
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_name] \
        -location [list $x $y] -buffer_name $tag -net_name ${tag}_net
}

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

# ============================================================================
# Partition clock routes
# ============================================================================

# Each gate output runs from the root cluster to its partition's clock pin
# at the north edge centre, up to 170 um. The builder leaves a net with a
# single sink alone, so these routes get repeaters here.
repair_clock_nets -max_wire_length 60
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
# Root delay
# ============================================================================

# The front end clocks its flops at 595 ps, and the tap budget is counted
# from our mean arrival, so every leaf is aimed at about 560 ps at the slow
# corner. The shortfall is made up in front of the functional input of the
# root multiplexer, shared by every leaf, so it adds no skew.
set root_pin u_clk_mux_core.u_mux/A1
set root_target 560.0
set added 0
set mean [mean_clock_arrival clk_core slow]
while {$root_target - $mean > 10.0 && $added < 60} {
    delay_in_front $root_pin $delay_cell clock_delay_root_$added
    incr added
    estimate_parasitics -placement
    set mean [mean_clock_arrival clk_core slow]
}
puts [format "clock: register mean %.1f ps after %d root delay buffers" $mean $added]

detailed_placement
estimate_parasitics -placement

# ============================================================================
# Constraints on the balanced tree, then repair
# ============================================================================

source $::env(FOE_COMMON)/post_cts.tcl
