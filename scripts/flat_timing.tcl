# ============================================================================
# flat_timing.tcl : setup and hold of the flat hierarchy, one corner
# ============================================================================

source [file join [file dirname [file normalize [info script]]] flat_load.tcl]

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# The timer returns seconds, and a slack of 1e30 where no path is timed.
set figures [dict create]
foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    if {$worst > 1e-6} {
        flat_fail "$flat_corner $check: no constrained path"
    }
    dict set figures ${check}_wns_ps  [expr {$worst * 1e12}]
    dict set figures ${check}_tns_ps  [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
    dict set figures ${check}_failing [sta::endpoint_violation_count $side]
}

# Worst slack at the registers inside each partition, for comparison with
# the partition's own sign-off, where hold reads a few ps better.
set data_pins [all_registers -data_pins]
foreach partition $partitions {
    set inside {}
    foreach pin $data_pins {
        if {[string match $partition/* [get_full_name $pin]]} {
            lappend inside $pin
        }
    }
    foreach {check side} {setup max hold min} {
        set path [find_timing_paths -path_delay $side -to $inside -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
        if {![llength $path]} {
            flat_fail "$flat_corner $check: no constrained path into $partition"
        }
        puts [format "FLAT %s %s %s_worst_ps %.1f at %s" $flat_corner $partition $check \
                  [get_property [lindex $path 0] slack] [get_full_name [get_property [lindex $path 0] endpoint]]]
    }
}

puts [format "FLAT %s setup_wns_ps %.1f tns_ps %.1f failing %d hold_wns_ps %.1f tns_ps %.1f failing %d parasitics %s" \
          $flat_corner \
          [dict get $figures setup_wns_ps] [dict get $figures setup_tns_ps] [dict get $figures setup_failing] \
          [dict get $figures hold_wns_ps] [dict get $figures hold_tns_ps] [dict get $figures hold_failing] \
          $flat_parasitics]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# Setup is closed at the slow corner only, hold at both.
set failures 0
if {$flat_corner eq "slow" && [dict get $figures setup_wns_ps] < 0} {
    puts [format "FLAT FAIL %s setup_wns_ps %.1f 0" $flat_corner [dict get $figures setup_wns_ps]]
    incr failures
}
if {[dict get $figures hold_wns_ps] < 0} {
    puts [format "FLAT FAIL %s hold_wns_ps %.1f 0" $flat_corner [dict get $figures hold_wns_ps]]
    incr failures
}

if {$flat_development} {
    puts "FLAT $flat_corner DEVELOPMENT RUN, parasitics $flat_parasitics: no verdict"
    exit 2
}
if {$failures} {
    exit 1
}
puts "FLAT $flat_corner PASS"
