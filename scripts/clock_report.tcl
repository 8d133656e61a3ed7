# ============================================================================
# clock_report.tcl : clk_core and clk_mac latency, skew and gates
# ============================================================================

# CLOCK_SCOPE flat (the default) loads the whole hierarchy through
# flat_load.tcl, in sta. CLOCK_SCOPE block loads one routed database alone,
# in openroad.

proc clock_fail {message} {
    puts "CLOCK FAIL $message"
    exit 1
}

set clock_scope [expr {[info exists ::env(CLOCK_SCOPE)] ? $::env(CLOCK_SCOPE) : "flat"}]
set clock_root  [file dirname [file dirname [file normalize [info script]]]]

# ----------------------------------------------------------------------------
# Flat hierarchy
# ----------------------------------------------------------------------------

if {$clock_scope eq "flat"} {
    source [file join $clock_root scripts flat_load.tcl]
    set corner      $flat_corner
    set parasitics  $flat_parasitics
    set development $flat_development
    set design      foe_top
}

# ----------------------------------------------------------------------------
# One block alone
# ----------------------------------------------------------------------------

if {$clock_scope eq "block"} {
    if {[info commands ::ord::get_db] eq ""} {
        clock_fail "block scope reads a database and runs in openroad"
    }
    if {![info exists ::env(CLOCK_CORNER)] || $::env(CLOCK_CORNER) ni {slow fast}} {
        clock_fail "CLOCK_CORNER must be slow or fast"
    }
    set corner $::env(CLOCK_CORNER)

    # Placement parasitics are for development on a database before routing.
    set parasitics [expr {[info exists ::env(CLOCK_PARASITICS)] ? $::env(CLOCK_PARASITICS) : "spef"}]
    if {$parasitics ni {spef placement}} {
        clock_fail "CLOCK_PARASITICS must be spef or placement, not $parasitics"
    }
    set development [expr {$parasitics ne "spef"}]

    set needed {CLOCK_DB CLOCK_SDC}
    if {$parasitics eq "spef"} {
        lappend needed CLOCK_SPEF
    }
    foreach name $needed {
        if {![info exists ::env($name)]} {
            clock_fail "$name is not set"
        }
        if {![file isfile $::env($name)] || ![file readable $::env($name)]} {
            clock_fail "missing $name $::env($name)"
        }
        puts [format "CLOCK input %-10s %s" $name $::env($name)]
    }
    if {$development} {
        puts "CLOCK DEVELOPMENT RUN: parasitics $parasitics, figures are not sign-off figures"
    }
    if {![info exists ::env(FOE_ROOT)]} {
        set ::env(FOE_ROOT) $clock_root
    }

    define_corners $corner
    set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set corner_tag  [expr {$corner eq "slow" ? "SS" : "FF"}]
    set families    {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
    foreach flavour {L R SL} {
        foreach {family issue} $families {
            set library [glob -nocomplain $library_dir/asap7sc7p5t_${family}_${flavour}VT_${corner_tag}_nldm_${issue}.lib*]
            if {[llength $library] != 1} {
                clock_fail "no single ${family} ${flavour}VT $corner_tag Liberty in $library_dir"
            }
            read_liberty [lindex $library 0]
        }
    }
    read_liberty $library_dir/fakeregfile_64x64.lib

    if {[catch {read_db $::env(CLOCK_DB)} message]} {
        clock_fail "database: $message"
    }
    set design [[ord::get_db_block] getName]

    # The SDC is read before the parasitics for the output loads, and again
    # after them for the mean arrival of the built tree.
    set ::clock_tree_built 0
    read_sdc $::env(CLOCK_SDC)
    if {$parasitics eq "spef"} {
        read_spef $::env(CLOCK_SPEF)
    } else {
        source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    set ::clock_tree_built 1
    read_sdc $::env(CLOCK_SDC)
    set_propagated_clock [all_clocks]
}

if {![info exists design]} {
    clock_fail "CLOCK_SCOPE must be flat or block, not $clock_scope"
}

# ----------------------------------------------------------------------------
# Arrival at a clock pin
# ----------------------------------------------------------------------------

# The latency taken is the propagated arrival of the clock's rising edge at
# the pin, midway between its early and late arrival, so that the 5% derates
# do not count into skew. It is the quantity that the port budgets take for
# the mean arrival. The result is {latency early late} in ps, or empty where
# no propagated arrival of the clock reaches the pin.
proc clock_arrival {pin clock} {
    set edge   [[sta::find_clock $clock] time rise]
    set vertex [lindex [$pin vertices] 0]
    set times  {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
                dict lappend times $side [expr {([$path arrival] - $edge) * 1e12}]
            }
        }
        $paths finish
    }
    if {![dict exists $times min] || ![dict exists $times max]} {
        return {}
    }
    set early [tcl::mathfunc::min {*}[dict get $times min]]
    set late  [tcl::mathfunc::max {*}[dict get $times max]]
    return [list [expr {($early + $late) / 2.0}] $early $late]
}

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

# The timer finds arrivals only on demand.
sta::worst_slack_cmd max

foreach clock {clk_core clk_mac} {
    if {![llength [get_clocks -quiet $clock]]} {
        set missing($clock) 1
    }
}
if {[info exists missing(clk_core)]} {
    clock_fail "clk_core is not defined by the SDC"
}

set macro_cells [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_64x64" *]

# Leaves are register clock pins. The banks' clock pins are listed apart.
set unreached {}
set leaves    [dict create]
foreach clock {clk_core clk_mac} {
    if {[info exists missing($clock)]} {
        continue
    }
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeregfile_64x64"} {
            continue
        }
        set arrival [clock_arrival $pin $clock]
        if {![llength $arrival]} {
            lappend unreached [get_full_name $pin]
            continue
        }
        dict set leaves $clock [get_full_name $pin] $arrival
    }
}

set macro_pins [dict create]
foreach cell $macro_cells {
    foreach name {rclk wclk} {
        set pin     [get_pins [get_full_name $cell]/$name]
        set arrival [clock_arrival $pin clk_core]
        if {![llength $arrival]} {
            lappend unreached [get_full_name $pin]
            continue
        }
        dict set macro_pins [get_full_name $pin] $arrival
    }
}

# Each wrapper holds one gate cell, u_icg, whose output drives gclk_p0 to
# gclk_p3 or gclk_acc. Names are flat (u_gate_p0.u_icg) in the final
# netlists and hierarchical (u_gate_p0/u_icg) in a netlist that keeps them.
set gate_pins [dict create]
set gate_nets [dict create]
foreach gate {p0 p1 p2 p3 acc} {
    foreach name [list u_gate_$gate.u_icg/GCLK u_gate_$gate/u_icg/GCLK] {
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            break
        }
    }
    if {![llength $pin]} {
        continue
    }
    set arrival [clock_arrival $pin clk_core]
    if {![llength $arrival]} {
        lappend unreached [get_full_name $pin]
        continue
    }
    dict set gate_pins $gate $arrival
    dict set gate_nets $gate [get_full_name [get_nets -of_objects $pin]]
}

# ----------------------------------------------------------------------------
# Leaf file
# ----------------------------------------------------------------------------

set leaf_file [expr {[info exists ::env(CLOCK_LEAVES)] ? $::env(CLOCK_LEAVES) \
                         : "$clock_root/build/clock/leaves_${clock_scope}_$corner.txt"}]
file mkdir [file dirname $leaf_file]
set stream [open $leaf_file w]
puts $stream "# pin latency_ps early_ps late_ps clock kind ($design, $corner, parasitics $parasitics)"
dict for {clock pins} $leaves {
    dict for {pin arrival} $pins {
        puts $stream [format "%s %.1f %.1f %.1f %s register" $pin {*}$arrival $clock]
    }
}
dict for {pin arrival} $macro_pins {
    puts $stream [format "%s %.1f %.1f %.1f clk_core macro" $pin {*}$arrival]
}
close $stream
puts "CLOCK leaves written to $leaf_file"

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc latencies {arrivals} {
    set values {}
    foreach arrival [dict values $arrivals] {
        lappend values [lindex $arrival 0]
    }
    return $values
}

proc spread {values} {
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set failures 0
proc judge {item figure limit} {
    global corner failures
    if {$figure > $limit} {
        puts [format "CLOCK FAIL %s_%s %.1f %s" $item $corner $figure $limit]
        incr failures
    }
}

proc figure {item figure {note ""}} {
    global corner
    set shown [expr {[string is integer $figure] ? $figure : [format %.1f $figure]}]
    puts [string trimright [format "CLOCK %-5s %-26s %8s  %s" $corner $item $shown $note]]
}

proc absent {item} {
    global corner design
    puts [format "CLOCK %-5s %-26s  absent in %s" $corner $item $design]
}

foreach pin $unreached {
    puts "CLOCK no propagated clk arrival at $pin"
}
if {[llength $unreached]} {
    clock_fail "unreached_pins_$corner [llength $unreached] 0"
}
if {![dict exists $leaves clk_core]} {
    clock_fail "clk_core reaches no register"
}

# clk_core register leaves
set core_leaves [dict get $leaves clk_core]
set core_values [latencies $core_leaves]
set insertion   [tcl::mathfunc::max {*}$core_values]
set core_mean   [mean $core_values]
set block_skew  [spread $core_values]
set late_values {}
foreach arrival [dict values $core_leaves] {
    lappend late_values [lindex $arrival 2]
}

figure leaves          [llength $core_values] "clk_core register clock pins"
figure insertion_ps    $insertion             "latest leaf, limit 595 at slow"
figure insertion_late_ps [tcl::mathfunc::max {*}$late_values] "latest leaf, late arrival with derate"
figure earliest_ps     [tcl::mathfunc::min {*}$core_values]
figure mean_ps         $core_mean             "aim about 560 at slow"
figure skew_block_ps   $block_skew            "limit 100"
if {$corner eq "slow"} {
    judge insertion_ps $insertion 595
}
judge skew_block_ps $block_skew 100

# Skew within each partition
if {$design eq "foe_port"} {
    set partitions [dict create foe_port $core_values]
} else {
    set partitions [dict create]
    dict for {pin arrival} $core_leaves {
        if {[regexp {^(u_port\d)/} $pin -> partition]} {
            dict lappend partitions $partition [lindex $arrival 0]
        }
    }
}
foreach partition {u_port0 u_port1 u_port2 u_port3} {
    if {$design eq "foe_top" && ![dict exists $partitions $partition]} {
        if {$clock_scope eq "flat"} {
            clock_fail "no clk_core register leaf under $partition"
        }
        absent skew_${partition}_ps
    }
}
dict for {partition values} $partitions {
    set skew [spread $values]
    figure skew_${partition}_ps $skew [format "limit 80, %d leaves, mean %.1f" [llength $values] [mean $values]]
    judge skew_${partition}_ps $skew 80
}

# Regional gate outputs
if {[dict size $gate_pins] == 5} {
    dict for {gate arrival} $gate_pins {
        figure gate_${gate}_ps [lindex $arrival 0] "net [dict get $gate_nets $gate]"
    }
    set gate_spread [spread [latencies $gate_pins]]
    figure gate_spread_ps $gate_spread "limit 40"
    judge gate_spread_ps $gate_spread 40
} elseif {$clock_scope eq "flat" || [dict size $gate_pins]} {
    clock_fail "gates_$corner [dict size $gate_pins] 5"
} else {
    absent gate_spread_ps
}

# Bank macros, clocked ahead of their registers for hold
if {[dict size $macro_pins]} {
    set macro_values [latencies $macro_pins]
    dict for {pin arrival} $macro_pins {
        figure macro_ps [lindex $arrival 0] $pin
    }
    figure macro_mean_ps [mean $macro_values] "[llength $macro_values] pins"
    set macro_lead [expr {$core_mean - [mean $macro_values]}]
    figure macro_lead_ps $macro_lead "register mean less macro mean, aim about 40"

    # The lead serves the banks' hold. Their view's hold of 50 ps carries
    # the macro's 10% here (5 ps more), since the SDC derates only its
    # delays. The lead that the banks need is the measured one less the
    # worst of those slacks.
    set macro_hold_extra 5.0
    set macro_slacks {}
    foreach cell $macro_cells {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_clock] || [regexp {/(rclk|wclk)$} [get_full_name $pin]]} {
                continue
            }
            set slack [get_property $pin slack_min]
            if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
                continue
            }
            lappend macro_slacks $slack
        }
    }
    if {![llength $macro_slacks]} {
        clock_fail "macro_hold_$corner no timed bank input"
    } else {
        set macro_hold [expr {[tcl::mathfunc::min {*}$macro_slacks] - $macro_hold_extra}]
        set lead_needed [expr {$macro_lead - $macro_hold}]
        figure macro_hold_ps $macro_hold "worst hold slack at [llength $macro_slacks] bank inputs, 5 ps of the macro's derate taken"
        figure macro_lead_needed_ps $lead_needed "lead at which that slack is 0"
        if {$lead_needed > $macro_lead} {
            puts [format "CLOCK FAIL macro_lead_%s %.1f needed %.1f" $corner $macro_lead $lead_needed]
            incr failures
        }
    }
} elseif {$clock_scope eq "flat"} {
    clock_fail "macro_pins_$corner 0 16"
} else {
    absent macro_lead_ps
}

# clk_mac tree
if {[dict exists $leaves clk_mac]} {
    set mac_values [latencies [dict get $leaves clk_mac]]
    figure mac_leaves       [llength $mac_values] "clk_mac register clock pins"
    figure mac_insertion_ps [tcl::mathfunc::max {*}$mac_values]
    figure mac_skew_ps      [spread $mac_values]
} elseif {$clock_scope eq "flat"} {
    clock_fail "clk_mac reaches no register"
} else {
    absent mac_insertion_ps
}

# ----------------------------------------------------------------------------
# Timer's own view
# ----------------------------------------------------------------------------

report_clock_latency -include_internal_latency

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$development} {
    puts "CLOCK $corner DEVELOPMENT RUN, parasitics $parasitics: no verdict"
    exit 2
}
if {$failures} {
    puts "CLOCK $corner FAIL"
    exit 1
}
puts "CLOCK $corner PASS"
