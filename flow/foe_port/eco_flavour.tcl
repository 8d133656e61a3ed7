# ============================================================================
# eco_flavour.tcl : threshold flavour trim of the routed partition
# ============================================================================

# The kit's flavours of a cell share its outline and pins, so this session
# neither places nor routes, and the parasitics that it reads stay exact.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT_DB) $::env(ECO_INPUT_SDC)

set ::clock_tree_built 0
read_sdc $::env(ECO_SDC)
source $::env(FOE_COMMON)/eco_spef.tcl
read_routed_spef $::env(ECO_INPUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Tap window
# ============================================================================

# The two rounds before this one leave most tap bits within a picosecond
# or two of their hold at FF, while flat timing with the top read up to
# 3.5 ps less hold on the tap than the partition alone (t6). Each bit short
# of the hold margin has the buffers that drive it alone moved to slower
# flavours, nearest first, while its setup keeps its own margin, and a bit
# short of setup has them moved to faster ones. An edit that leaves the
# bit's worst margin lower, or turns one of its slacks negative, is undone.
# The SS hold correction is that of eco.tcl.
set setup_margin    $::env(ECO_SETUP_MARGIN)
set hold_margin     $::env(ECO_HOLD_MARGIN)
set slow_hold_shift 17.3
set port_names      [dict create]
foreach port [get_ports *] {
    dict set port_names [get_full_name $port] 1
}
source $::env(FOE_ROOT)/flow/foe_port/eco_paths.tcl

proc turns_negative {before after} {
    foreach old $before new $after {
        if {$old >= 0.0 && $new < 0.0} {
            return 1
        }
    }
    return 0
}

# Flavours from slowest to fastest
set flavours {R L SL}

proc other_flavours {master direction} {
    regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> base flavour
    set index [lsearch -exact $::flavours $flavour]
    set next [expr {$direction eq "slower" ? [lreverse [lrange $::flavours 0 $index-1]] : [lrange $::flavours $index+1 end]}]
    return [lmap name $next {string cat $base $name}]
}

# Buffers that drive the endpoint's path alone, nearest first.
proc own_buffers {data_pin} {
    set found {}
    foreach buffer [upstream_buffers $data_pin] {
        set output [get_pins -of_objects [get_cells $buffer] -filter "direction == output"]
        if {[llength [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]] != 1} {
            break
        }
        lappend found $buffer
    }
    return $found
}

sta::worst_slack_cmd max
set endpoints [lmap pin [get_pins tap_sample*/D] {get_full_name $pin}]
lappend endpoints {*}[missing_endpoints min fast $hold_margin]
lappend endpoints {*}[missing_endpoints max slow $setup_margin]
set endpoints [lsort -unique $endpoints]

set changed 0
set unmet   {}
foreach data_pin $endpoints {
    set start [end_slacks $data_pin]
    if {[end_score $start] >= 0.0} {
        continue
    }
    lassign $start setup fast slow
    set direction [expr {$fast < $hold_margin || $slow < $hold_margin ? "slower" : "faster"}]

    foreach buffer [own_buffers $data_pin] {
        set slacks [end_slacks $data_pin]
        if {[end_score $slacks] >= 0.0} {
            break
        }
        set master [get_property [get_lib_cells -of_objects [get_cells $buffer]] name]
        foreach cell [other_flavours $master $direction] {
            replace_cell $buffer $cell
            set trial [end_slacks $data_pin]
            if {[end_score $trial] > [end_score $slacks] && ![turns_negative $slacks $trial]} {
                set slacks $trial
                incr changed
                set master $cell
            } else {
                replace_cell $buffer $master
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
utl::info FLW 969 "[llength $endpoints] endpoints: $changed buffers moved to another flavour, [llength $unmet] endpoints short of the margins"

report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT_DB)
