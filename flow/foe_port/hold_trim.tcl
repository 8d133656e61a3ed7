# ============================================================================
# hold_trim.tcl : hold buffers on the tap beyond its need
# ============================================================================

# The hold repair left tap bits with 20 to 38 ps of hold to spare at FF
# while their setup at SS failed by as much (run p7, 1,884 hold buffers):
# it puts buffers in at both ends of the port buffer in two passes. Each
# tap bit's hold buffers are taken out again, the one nearest the register
# first, wherever its hold at FF keeps the repair's margin without it.
set trim_margin [expr {$::env(HOLD_SLACK_MARGIN) + 1.0}]

proc min_arrival {pin_name} {
    set path [sta::vertex_worst_arrival_path [lindex [[get_pins $pin_name] vertices] 0] min]
    return [expr {1e12 * [$path arrival]}]
}

proc hold_slack_fast {pin} {
    set path_end [lindex [find_timing_paths -path_delay min -to $pin -corner fast] 0]
    return [expr {1e12 * [$path_end slack]}]
}

# Hold buffers between the tap pin and the register, nearest the register
# first, through the port buffer.
proc tap_hold_buffers {data_pin} {
    set found {}
    set net [get_nets -of_objects [get_pins $data_pin]]
    while {1} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            break
        }
        set cell [get_cells -of_objects $driver]
        if {![string match BUF* [get_property [get_lib_cells -of_objects $cell] name]]} {
            break
        }
        if {[string match hold* [get_full_name $cell]]} {
            lappend found [get_full_name $cell]
        }
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
    return $found
}

if {![info exists ::trim_parasitics]} {
    set ::trim_parasitics -placement
}
estimate_parasitics $::trim_parasitics
sta::worst_slack_cmd min
set removed 0
set endpoints [lmap pin [get_pins tap_sample*/D] {get_full_name $pin}]
foreach data_pin $endpoints {
    set pin [get_pins $data_pin]
    foreach buffer [tap_hold_buffers $data_pin] {
        set hold  [hold_slack_fast $pin]
        set delay [expr {[min_arrival $buffer/Y] - [min_arrival $buffer/A]}]
        if {$hold - $delay >= $trim_margin} {
            remove_buffers [get_cells $buffer]
            incr removed
        }
    }
}
estimate_parasitics $::trim_parasitics
utl::info FLW 951 "$removed hold buffers taken off the tap"
report_worst_slack -max
report_worst_slack -min
