# ============================================================================
# eco_swap.tcl : threshold swaps on the routed top
# ============================================================================

# The kit's three threshold flavours of a cell differ only in their implant
# layers, so a swap keeps every pin and wire in place and the extracted
# parasitics stay valid. This session therefore changes no routing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT_DB) $::env(ECO_INPUT_SDC)

# A swap marks the cell's nets for the global router, which must therefore
# hold the routes of the database first. Its incremental pass is never
# ended, because ending it routes the marked nets again and drops their
# detailed wires (671 nets in a trial on t4-eco-4).
if {![grt::have_routes]} {
    utl::error FLW 930 "$::env(ECO_INPUT_DB) holds no global routes"
}
global_route -start_incremental
source $::env(FOE_COMMON)/eco_spef.tcl
read_routed_spef $::env(RESULTS_DIR)/6_0_eco_final.spef

set ::clock_tree_built 1
read_sdc $::env(FOE_FLOW_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
report_tns

set block [ord::get_db_block]

proc flavour {master} {
    if {[regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base vt]} {
        return [list $base $vt]
    }
    return [list $master ""]
}

# The timer gives plain names, where the database and name patterns escape
# the brackets in a flop's name (rank_magnitude\[29\]$_DFF_P_) but not in a
# pin's bus index.
proc escape {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc db_iterm {pin_name} {
    set cut [string last / $pin_name]
    if {$cut < 0} {
        return NULL
    }
    set inst [[ord::get_db_block] findInst [escape [string range $pin_name 0 [expr {$cut - 1}]]]]
    if {$inst eq "NULL"} {
        return NULL
    }
    return [$inst findITerm [string range $pin_name [expr {$cut + 1}] end]]
}

proc slack {pin_name side} {
    set cut [string last / $pin_name]
    set pattern [escape [string range $pin_name 0 [expr {$cut - 1}]]]/[string range $pin_name [expr {$cut + 1}] end]
    return [get_property [get_pins $pattern] slack_$side]
}

proc footprints {} {
    set result [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set result [$inst getName] [lindex [flavour [[$inst getMaster] getName]] 0]
    }
    return $result
}

proc unrouted_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            incr count
        }
    }
    return $count
}

set before   [footprints]
set unrouted [unrouted_nets]

# ============================================================================
# Setup
# ============================================================================

# The resizer's own threshold move drops the detailed wires of the nets it
# touches on a routed database (496 nets in a trial on t4-eco-4), so the
# swaps are made here one cell at a time. On each failing path the cells
# with the longest delay move first, one flavour faster (R to L, L to SL),
# until the endpoint meets the margin. A swap that takes the cell's own
# hold slack below the hold margin, or lower than it was, is undone.
proc faster {master} {
    lassign [flavour $master] base vt
    switch -- $vt {
        R {return ${base}_ASAP7_75t_L}
        L {return ${base}_ASAP7_75t_SL}
    }
    return ""
}

proc path_cells {path_end} {
    set block [ord::get_db_block]
    set cells {}
    set previous 0.0
    foreach point [get_property $path_end points] {
        set pin     [get_full_name [get_property $point pin]]
        if {[catch {get_property $point arrival} arrival]} {
            set arrival $previous
        }
        set iterm   [db_iterm $pin]
        if {$iterm ne "NULL" && [$iterm getIoType] eq "OUTPUT"} {
            set master [[[$iterm getInst] getMaster] getName]
            if {[lindex [flavour $master] 1] ne "" && ![regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} {
                lappend cells [list [[$iterm getInst] getName] $pin [expr {$arrival - $previous}]]
            }
        }
        set previous $arrival
    }
    return $cells
}

# The paths are read out first, since a swap rebuilds the timer's paths.
proc failing_paths {side aim} {
    set block [ord::get_db_block]
    set work {}
    foreach path_end [find_timing_paths -path_delay $side -slack_max $aim \
                          -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
        set endpoint [get_full_name [get_property $path_end endpoint]]
        if {[db_iterm $endpoint] ne "NULL"} {
            lappend work [list $endpoint [path_cells $path_end]]
        }
    }
    return $work
}

# Slacks and margins are in ps, the unit of the kit's Liberty.
set setup_aim $::env(ECO_SETUP_MARGIN)
set hold_aim  $::env(ECO_HOLD_MARGIN)

set setup_work [failing_paths max $setup_aim]
utl::info FLW 941 "[llength $setup_work] endpoints below the setup margin"

set sped 0
foreach work $setup_work {
    lassign $work endpoint cells
    foreach entry [lsort -real -decreasing -index 2 $cells] {
        lassign $entry name pin
        while {[slack $endpoint max] < $setup_aim} {
            set master [[[$block findInst $name] getMaster] getName]
            set next [faster $master]
            if {$next eq ""} {
                break
            }
            set hold_before [slack $pin min]
            replace_cell $name $next
            set hold_after [slack $pin min]
            if {$hold_after < $hold_aim && $hold_after < $hold_before} {
                replace_cell $name $master
                break
            }
            incr sped
        }
    }
}
utl::info FLW 942 "$sped threshold swaps for setup"

report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Slew
# ============================================================================

# A driver whose output slew comes within 5% of Liberty's limit is moved to
# a faster flavour, which drives harder from the same pins. The tighter limit
# is set in this session only, to list those drivers.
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

set_max_transition [expr {0.95 * 320}] [current_design]
set faster_count 0
foreach pass {1 2} {
    foreach pin [slew_violators] {
        set iterm [db_iterm $pin]
        if {$iterm eq "NULL" || [$iterm getIoType] ne "OUTPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set next [faster [[$inst getMaster] getName]]
        if {$next ne ""} {
            replace_cell [$inst getName] $next
            incr faster_count
        }
    }
}
utl::info FLW 939 "$faster_count threshold swaps for slew"

# The design-wide limit would also reach the partitions' input pins, which
# Liberty leaves unlimited, so it is lifted again for the reports below.
set_max_transition 1e6 [current_design]

# ============================================================================
# Hold
# ============================================================================

# Each cell on a failing hold path, from the endpoint back, is moved one
# flavour slower (SL to L, L to R) while its own setup slack stays above the
# margin, until the endpoint holds. Registers keep their flavour.
set setup_floor $::env(ECO_SETUP_MARGIN)

proc slower {master} {
    lassign [flavour $master] base vt
    switch -- $vt {
        SL {return ${base}_ASAP7_75t_L}
        L  {return ${base}_ASAP7_75t_R}
    }
    return ""
}

set swapped 0
set hold_work [failing_paths min $hold_aim]
utl::info FLW 931 "[llength $hold_work] endpoints below the hold aim"

foreach work $hold_work {
    lassign $work endpoint cells
    foreach entry [lreverse $cells] {
        lassign $entry name pin
        while {[slack $endpoint min] < $hold_aim} {
            set master [[[$block findInst $name] getMaster] getName]
            set next [slower $master]
            if {$next eq "" || [slack $pin max] < $setup_floor} {
                break
            }
            replace_cell $name $next
            if {[slack $pin max] < $setup_floor} {
                replace_cell $name $master
                break
            }
            incr swapped
        }
    }
}
utl::info FLW 932 "$swapped threshold swaps for hold"

# ============================================================================
# Result
# ============================================================================

set after [footprints]
if {[dict size $after] != [dict size $before]} {
    utl::error FLW 935 "the swaps changed the number of instances"
}
dict for {name base} $after {
    if {[dict get $before $name] ne $base} {
        utl::error FLW 936 "$name changed its footprint"
    }
}
if {[unrouted_nets] != $unrouted} {
    utl::error FLW 940 "[expr {[unrouted_nets] - $unrouted}] nets lost their wires"
}

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
