# ============================================================================
# eco_final.tcl : last fixes on the routed top, function mode
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT_DB) $::env(ECO_INPUT_SDC)
if {![grt::have_routes]} {
    utl::error FLW 980 "$::env(ECO_INPUT_DB) holds no global routes"
}
remove_fillers
global_route -start_incremental

# The swaps before this session kept every wire, so the parasitics
# extracted after the shift session still hold.
source $::env(FOE_COMMON)/eco_spef.tcl
read_routed_spef $::env(RESULTS_DIR)/6_0_eco_final.spef

set ::clock_tree_built 1
read_sdc $::env(FOE_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PORT_CLOCK_FILE)
source $::env(FOE_ROOT)/flow/foe_top/clock_groups.tcl

report_worst_slack -max
report_worst_slack -min
report_tns

# Like the ECO's other sessions, this one repairs without the flow's
# dont-use list. A trial that barred HB4xp67 put BUFx2 hold buffers beside
# the accumulate bus registers, and its router stopped with DRT-1231 at one
# of them (t6-eco-2 and t6-eco-3).
set block [ord::get_db_block]
source $::env(FOE_COMMON)/eco_place.tcl
set masters_before [eco_masters]

proc flavour {master} {
    if {[regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base vt]} {
        return [list $base $vt]
    }
    return [list $master ""]
}

proc faster {master} {
    lassign [flavour $master] base vt
    switch -- $vt {
        R {return ${base}_ASAP7_75t_L}
        L {return ${base}_ASAP7_75t_SL}
    }
    return ""
}

# The timer gives plain names, where the database and name patterns escape
# the brackets in a flop's name but not in a pin's bus index.
proc escape {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc master_of {name} {
    return [[[[ord::get_db_block] findInst [escape $name]] getMaster] getName]
}

proc endpoint_slack {pin_name side} {
    set cut [string last / $pin_name]
    set pattern [escape [string range $pin_name 0 [expr {$cut - 1}]]]/[string range $pin_name [expr {$cut + 1}] end]
    return [get_property [get_pins $pattern] slack_$side]
}

# ============================================================================
# Partition clocks
# ============================================================================

# The partitions came 4.4 to 8.1 ps later once routed than the clock session
# expected, and port 2's latest leaf read 595.6 ps at SS (t6-eco). A
# partition whose register mean lies above the aim is made faster by
# threshold swaps on the single-load buffers in front of its clock pin,
# nearest first. The swaps keep every wire, so the arrival read here holds
# once routed.
#
# This session reads a partition's mean as its clock pin plus the
# partition's own mean, which flat timing of both netlists exceeds by 2.4
# to 7.9 ps, most at port 1, whose latest leaf then read 595.6 ps (t8-eco).
# Each partition is therefore judged with its own gap. At FF the tap's hold
# follows the partition's arrival against the top's mean, and on t8-eco
# the two partitions whose clock pins came latest at FF, 2 to 3 ps after
# port 2, missed flat hold at FF on tap bits by up to 1.3 ps. A partition
# whose clock pin comes more than the spread after the earliest one at FF
# is therefore made faster too. A swap that takes the tap's setup at the
# partition's pins below the margin and the setup gap is undone, and the
# partition keeps its chain from there.
set partition_aim    $::env(ECO_FINAL_PARTITION_MEAN)
set partition_gaps   $::env(ECO_FINAL_PARTITION_GAPS)
set fast_spread      $::env(ECO_FINAL_PARTITION_FAST_SPREAD)
set tap_setup_margin [expr {$::env(ECO_SETUP_MARGIN) + $::env(ECO_FINAL_INPUT_SETUP_GAP)}]

proc clock_chain {pin_name} {
    set found {}
    set net [get_nets -of_objects [get_pins $pin_name]]
    while {1} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1 || [llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
            break
        }
        set cell [get_cells -of_objects $driver]
        if {![string match BUF* [get_property $cell ref_name]]} {
            break
        }
        lappend found [get_full_name $cell]
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
    return $found
}

proc partition_flat {port} {
    return [expr {[partition_leaf $port] + [lindex $::partition_gaps $port]}]
}

proc partition_pin_fast {port} {
    sta::worst_slack -min
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins u_port$port/clk] vertices] 0] rise]
    if {![dict exists $arrivals clk_core fast]} {
        utl::error FLW 993 "no arrival of clk_core at u_port$port/clk at the fast corner"
    }
    return [expr {1e12 * [dict get $arrivals clk_core fast]}]
}

proc tap_setup {port} {
    set worst 1e9
    foreach pin [get_pins u_port$port/tap_data*] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc report_partition {port label} {
    puts [format "final: u_port%d %s, mean %.1f ps at SS with its gap, clock pin %.1f ps at FF, tap setup %.1f ps" \
        $port $label [partition_flat $port] [partition_pin_fast $port] [tap_setup $port]]
}

set earliest_fast [tcl::mathfunc::min {*}[lmap port {0 1 2 3} {partition_pin_fast $port}]]
set clock_swaps 0
for {set port 0} {$port < 4} {incr port} {
    report_partition $port before
    set stop 0
    foreach name [clock_chain u_port$port/clk] {
        while {[partition_flat $port] > $partition_aim || [partition_pin_fast $port] > $earliest_fast + $fast_spread} {
            set old  [master_of $name]
            set next [faster $old]
            if {$next eq ""} {
                break
            }
            replace_cell [escape $name] $next
            if {[tap_setup $port] < $tap_setup_margin} {
                replace_cell [escape $name] $old
                set stop 1
                break
            }
            incr clock_swaps
        }
        if {$stop} {
            break
        }
    }
    report_partition $port after
}
utl::info FLW 981 "$clock_swaps threshold swaps on the partitions' clock chains"

# ============================================================================
# Latest leaf of the top's groups
# ============================================================================

# The clock session brings each of the top's leaf groups to its aim by its
# mean, and the far end of a group came up to 11 ps after it: the latest
# leaf read 595.1 ps at SS against the 595 ps limit (t9-eco). The last
# routing of this session also moved whole groups by up to 1.5 ps with no
# edit on their clock nets (a trial on t9-eco that swapped three chains),
# so the limit here leaves a margin. A group whose latest clock pin lies
# above it is made faster by threshold swaps on its leaf buffer and then on
# the single-load buffers in front of it, nearest first. The swaps keep
# every wire. A swap that takes the setup at the group's registers below
# the margin, or below where it stood, is undone, and the group keeps its
# chain from there. The hold repair below mends what the earlier launch
# costs, the scan inputs included, which function mode times too.
set leaf_limit $::env(ECO_FINAL_LEAF_LIMIT)

proc group_pins {leaf} {
    set output [get_pins -of_objects [get_cells [escape $leaf]] -filter "direction == output"]
    set pins {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        if {[is_flop [get_cells -of_objects $pin]]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc group_latest {pins} {
    sta::worst_slack -max
    set latest 0.0
    foreach pin $pins {
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $arrivals clk_core slow]} {
            utl::error FLW 997 "no arrival of clk_core at [get_full_name $pin] at the slow corner"
        }
        set latest [expr {max($latest, 1e12 * [dict get $arrivals clk_core slow])}]
    }
    return $latest
}

proc group_setup {pins} {
    set worst 1e9
    foreach pin $pins {
        foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
            set slack [get_property $input slack_max]
            if {$slack ne "" && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

set leaf_swaps 0
set late_groups 0
dict for {leaf entry} [leaf_groups] {
    set pins   [group_pins $leaf]
    set before [group_latest $pins]
    if {$before <= $leaf_limit} {
        continue
    }
    incr late_groups
    set floor [expr {min($::env(ECO_SETUP_MARGIN), [group_setup $pins])}]
    set input [get_full_name [lindex [get_pins -of_objects [get_cells [escape $leaf]] -filter "direction == input"] 0]]
    set stop  0
    foreach name [concat [list $leaf] [clock_chain $input]] {
        while {[group_latest $pins] > $leaf_limit} {
            set old  [master_of $name]
            set next [faster $old]
            if {$next eq ""} {
                break
            }
            replace_cell [escape $name] $next
            if {[group_setup $pins] < $floor} {
                replace_cell [escape $name] $old
                set stop 1
                break
            }
            incr leaf_swaps
        }
        if {$stop || [group_latest $pins] <= $leaf_limit} {
            break
        }
    }
    puts [format "final: leaf group %s, %d pins, latest %.1f ps at SS before, %.1f ps after" \
        $leaf [llength $pins] $before [group_latest $pins]]
}
utl::info FLW 995 "$late_groups leaf groups with a clock pin over $leaf_limit ps, $leaf_swaps threshold swaps on their buffers"

# ============================================================================
# Setup
# ============================================================================

# The shift session adds delay for hold in shift without weighing function
# mode, and one such cell (61 ps) cost time_sync 17.8 ps of setup (t6-eco).
# A hold buffer on a path below the setup margin here takes the slowest
# buffer that the flow allows. If that still misses, it goes. The hold of
# shift is then judged by sign-off.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_cell    BUFx2_ASAP7_75t_R

set hold_cells {}
foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin \
                      -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell ne "" && [regexp {^hold\d+$} [get_full_name $cell]]} {
            lappend hold_cells [list [get_full_name $cell] [get_full_name [get_property $path_end endpoint]]]
        }
    }
}

set resized 0
set removed 0
foreach entry [lsort -unique $hold_cells] {
    lassign $entry name endpoint
    if {[[ord::get_db_block] findInst [escape $name]] eq "NULL" || [master_of $name] eq $hold_cell} {
        continue
    }
    replace_cell [escape $name] $hold_cell
    incr resized
    if {[endpoint_slack $endpoint max] < $setup_margin} {
        remove_buffers [get_cells [escape $name]]
        incr removed
    }
}
utl::info FLW 982 "$resized hold buffers on setup paths resized, $removed of them removed"

report_worst_slack -max

# ============================================================================
# Slew
# ============================================================================

# One net from placement ran 183 um from a BUFx6f to two NAND2 cells and
# reached 448 ps of slew (t6). The routed parasitics show it to the
# resizer. A buffer that still drives a load over Liberty's limit, which
# the resizer left on the routed base of t7 (324 ps), is then sized up
# within its flavour until every load meets the limit.
# The flow's dont-use list holds for this repair alone. Without it the
# resizer buffered the four nets that the shift session's route left over
# the limit with HB1xp67 hold cells, which then drove 28 fF at 0.53 ns and
# missed setup by 120 ps at sign-off (t17-eco).
set_dont_use $::env(DONT_USE_CELLS)
repair_design
unset_dont_use $::env(DONT_USE_CELLS)

proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set sized_up 0
foreach pass {1 2 3 4} {
    foreach pin_name [slew_violators] {
        set pin [get_pins -quiet [escape [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]/[string range $pin_name [expr {[string last / $pin_name] + 1}] end]]
        if {$pin eq "" || [get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        lassign [flavour [get_property $cell ref_name]] base vt
        set index [lsearch -exact $buffer_sizes $base]
        if {$index < 0 || $index == [llength $buffer_sizes] - 1} {
            utl::warn FLW 991 "$pin_name: [get_property $cell ref_name] is over the slew limit and is not sized here"
            continue
        }
        replace_cell [escape [get_full_name $cell]] [lindex $buffer_sizes [expr {$index + 1}]]_ASAP7_75t_$vt
        incr sized_up
    }
}
utl::info FLW 992 "$sized_up buffer size steps for slew"
report_check_types -max_slew -max_capacitance -violators

# ============================================================================
# Setup by flavour
# ============================================================================

# The swap session's timer lost track once its first swaps were made (its
# worst setup read -72 ps, then -805 ps and -1349 ps, on t8-eco), and this
# session then found a scan lane's running maximum at -1.9 ps at SS with
# six RVT cells on its path. On the worst path of each endpoint below the
# margin, the cell with the longest delay that has a faster flavour takes
# it, one cell at a time. A swap that takes the hold through that cell
# below the hold margin is undone, and the cell is left out from then on.
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_swaps 0
set refused {}
for {set round 0} {$round < 400} {incr round} {
    set choice ""
    foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin \
                          -group_path_count 50 -endpoint_path_count 1] {
        set longest  0.0
        set previous ""
        foreach point [get_property $path_end points] {
            set pin     [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $pin direction] eq "output"} {
                set cell [get_cells -of_objects $pin]
                set name [get_full_name $cell]
                set next [faster [get_property $cell ref_name]]
                if {$next ne "" && ![is_flop $cell] && $name ni $refused
                    && ![regexp {^(clkbuf|clock_|eco_clock)} $name]
                    && $arrival - $previous > $longest} {
                    set longest [expr {$arrival - $previous}]
                    set choice  [list $name [get_property $cell ref_name] $next]
                }
            }
            set previous $arrival
        }
        if {$choice ne ""} {
            break
        }
    }
    if {$choice eq ""} {
        break
    }
    lassign $choice name old next
    replace_cell [escape $name] $next
    set output [get_pins -of_objects [get_cells [escape $name]] -filter "direction == output"]
    if {[get_property [lindex $output 0] slack_min] < $hold_margin} {
        replace_cell [escape $name] $old
        lappend refused $name
        continue
    }
    incr setup_swaps
}
utl::info FLW 994 "$setup_swaps threshold swaps for setup, [llength $refused] refused for hold"
report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Hold across the partition boundary
# ============================================================================

# The partition's fast view holds one table per arc, so the top reads the
# hold of a partition's inputs and of its accumulate bus better than flat
# timing of both netlists does (up to 10.8 ps at the tap and 14.7 ps at
# the accumulate bus at FF, up to 16.6 ps of tap setup at SS, t6-eco with
# p13). The repair therefore takes those gaps as extra clock uncertainty
# at the capturing clock pins, the partitions' own and those of the top's
# registers behind the accumulate bus, and keeps the setup of the
# partitions' inputs with its gap as well.
set input_gap  $::env(ECO_FINAL_INPUT_HOLD_GAP)
set output_gap $::env(ECO_FINAL_OUTPUT_HOLD_GAP)
set setup_gap  $::env(ECO_FINAL_INPUT_SETUP_GAP)

# The registers behind the accumulate bus are found by walking each bus
# net through the buffers that the repairs put in front of them.
proc bus_register_clocks {} {
    set clocks {}
    set work {}
    foreach port {0 1 2 3} {
        foreach iterm [[[ord::get_db_block] findInst u_port$port] getITerms] {
            if {[$iterm isOutputSignal] && [string match acc_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend work [list [$iterm getNet] 0]
            }
        }
    }
    while {[llength $work]} {
        lassign [lindex $work 0] net depth
        set work [lrange $work 1 end]
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            set inst   [$load getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(DFF|SDF)} $master]} {
                lappend clocks [$inst getName]/CLK
            } elseif {$depth < 6 && [regexp {^(BUF|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend work [list [$output getNet] [expr {$depth + 1}]]
                    }
                }
            }
        }
    }
    return [lsort -unique $clocks]
}

set partition_clocks [get_pins {u_port0/clk u_port1/clk u_port2/clk u_port3/clk}]
set bus_clocks {}
foreach name [bus_register_clocks] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        utl::error FLW 986 "no timer pin for $name"
    }
    lappend bus_clocks $pin
}
if {![llength $bus_clocks]} {
    utl::error FLW 987 "no register found behind the accumulate bus"
}
utl::info FLW 983 "[llength $bus_clocks] register clock pins behind the partitions' outputs"

set_clock_uncertainty -hold  [expr {10 + $input_gap}]  $partition_clocks
set_clock_uncertainty -setup [expr {30 + $setup_gap}]  $partition_clocks
set_clock_uncertainty -hold  [expr {10 + $output_gap}] $bus_clocks

report_worst_slack -min
report_tns -min

set keep_nets {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 {*}$keep_nets

report_worst_slack -max
report_worst_slack -min
report_tns

# ============================================================================
# Routing
# ============================================================================

eco_legalize $masters_before
check_placement -verbose
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/eco_final_congestion.rpt

proc unrouted_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr count
        }
    }
    return $count
}

utl::info FLW 984 "[unrouted_nets] nets to route after the last fixes"

source $::env(FOE_COMMON)/eco_route.tcl
eco_detailed_route $::env(REPORTS_DIR)/eco_final_drc.rpt
check_antennas -report_file $::env(REPORTS_DIR)/eco_final_antennas.log

set unrouted [unrouted_nets]
if {$unrouted} {
    utl::error FLW 985 "$unrouted nets without wires after the last fixes"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
