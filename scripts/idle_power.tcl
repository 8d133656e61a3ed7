# ============================================================================
# idle_power.tcl : idle against full-load standard-cell power
# ============================================================================

# Run in sta from the repository root with POWER_TOP_NETLIST,
# POWER_PORT_NETLIST, POWER_FULL_VCD, POWER_IDLE_VCD and POWER_WORK set, and
# optionally POWER_TOP_SPEF and POWER_PORT_SPEF. Exits 1 above the limit or
# on any fault.

set limit_pct      18.0
set annotated_min  95.0
set partitions     {u_port0 u_port1 u_port2 u_port3}
set scope          foe_power_top/bench/dut
set sdc_file       constraints/foe_top.func.sdc

proc fail {message} {
    puts "idle_power: FAIL, $message"
    exit 1
}

foreach name {POWER_TOP_NETLIST POWER_PORT_NETLIST POWER_FULL_VCD POWER_IDLE_VCD POWER_WORK FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {POWER_TOP_NETLIST POWER_PORT_NETLIST POWER_FULL_VCD POWER_IDLE_VCD POWER_TOP_SPEF POWER_PORT_SPEF} {
    if {[info exists ::env($name)] && ![file isfile $::env($name)]} {
        fail "$name names a missing file $::env($name)"
    }
}
if {[info exists ::env(POWER_TOP_SPEF)] != [info exists ::env(POWER_PORT_SPEF)]} {
    fail "POWER_TOP_SPEF and POWER_PORT_SPEF go together"
}
file mkdir $::env(POWER_WORK)

# ----------------------------------------------------------------------------
# Typical corner
# ----------------------------------------------------------------------------

# Sign-off takes power at the kit's typical corner, so the TT views of the
# three flavours are read here. The banks have only a typical view.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend libraries {*}[glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}VT_TT_nldm_*.lib.gz]
    }
    lappend libraries {*}[glob -nocomplain $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_TT_nldm_*.lib]
}
if {[llength $libraries] != 15} {
    fail "found [llength $libraries] of the 15 TT Liberty files in $lib_dir"
}
lappend libraries $lib_dir/fakeregfile_64x64.lib
foreach library $libraries {
    if {![file isfile $library]} {
        fail "missing Liberty file $library"
    }
    read_liberty $library
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

read_verilog $::env(POWER_PORT_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
if {![link_design foe_top]} {
    fail "foe_top does not link"
}
foreach name $partitions {
    set cell [get_cells -quiet $name]
    if {![llength $cell] || ![get_property $cell is_hierarchical]} {
        fail "$name is not linked to the partition netlist"
    }
}
read_sdc $sdc_file

# A netlist before routing has no clock tree, so its clocks stay ideal.
if {[info exists ::env(POWER_TOP_SPEF)]} {
    read_spef $::env(POWER_TOP_SPEF)
    foreach name $partitions {
        read_spef -path $name $::env(POWER_PORT_SPEF)
    }
    set_propagated_clock [all_clocks]
    set parasitics "extracted parasitics of both levels, clocks propagated"
} else {
    set parasitics "no parasitics: pin loads only, wires left out, ideal clocks"
}

# Kit cells by name, so that the banks and any other macro stay apart.
set standard_cells {}
set macros {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        continue
    }
    if {[string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
        lappend standard_cells $cell
    } else {
        lappend macros $cell
    }
}
set macro_masters [lsort -unique [lmap cell $macros {get_property $cell ref_name}]]
if {$macro_masters ne "fakeregfile_64x64"} {
    fail "cells other than the kit's and the banks: $macro_masters"
}
puts "idle_power: [llength $standard_cells] standard cells, [llength $macros] banks left out"

# ----------------------------------------------------------------------------
# Register names
# ----------------------------------------------------------------------------

# The RTL's register bits are found by the flops' names, which synthesis
# builds from the register and a cell suffix. A leaf cell of the RTL (bank,
# clock gate, clock multiplexer) keeps its pins, so its name is taken whole.
set flop_pins [dict create]
set leaf_cells [dict create]
set flops 0
foreach cell $standard_cells {
    set master [get_property $cell ref_name]
    set name   [get_full_name $cell]
    set rtl    [string map {/ .} $name]
    if {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $master]} {
        incr flops
        if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $rtl -> register]} {
            set output [get_pins -quiet -of_objects $cell -filter "direction==output"]
            if {[llength $output] == 1} {
                dict set flop_pins $register [get_full_name $output]
            }
        }
    } else {
        dict set leaf_cells $rtl $name
    }
}
foreach cell $macros {
    dict set leaf_cells [string map {/ .} [get_full_name $cell]] [get_full_name $cell]
}
if {!$flops} {
    fail "no flops in the netlist"
}

# ----------------------------------------------------------------------------
# Window activity
# ----------------------------------------------------------------------------

# read_vcd finds leaf pins and ports only, so each register bit of the RTL's
# dump gets a scalar of its own under the flop's output pin. The header is
# built here and the value changes are split by awk, which is many times
# faster than Tcl on dumps of several hundred megabytes.
set split_program {
    FNR == NR { count[$1]++; width[$1] = $3; place[$1, count[$1]] = $2; alias[$1, count[$1]] = $4; next }
    {
        head = substr($0, 1, 1)
        if (head == "b") {
            gap = index($0, " ")
            code = substr($0, gap + 1)
            if (code in count) {
                value = substr($0, 2, gap - 2)
                fill = substr(value, 1, 1)
                if (fill == "1") fill = "0"
                while (length(value) < width[code]) value = fill value
                for (i = 1; i <= count[code]; i++) {
                    bit = substr(value, place[code, i] + 1, 1)
                    target = alias[code, i]
                    if (last[target] != bit) { print bit target; last[target] = bit }
                }
            }
        } else if (head == "0" || head == "1" || head == "x" || head == "z") {
            code = substr($0, 2)
            if (code in count) {
                for (i = 1; i <= count[code]; i++) {
                    target = alias[code, i]
                    if (last[target] != head) { print head target; last[target] = head }
                }
            }
        }
        print
    }
}
set split_file $::env(POWER_WORK)/split.awk
set file [open $split_file w]
puts $file $split_program
close $file

# Identifiers for the new scalars, in VCD's printable range and clear of the
# simulator's own.
proc scalar_code {number taken} {
    while 1 {
        set code ""
        set rest $number
        while 1 {
            append code [format %c [expr {33 + $rest % 94}]]
            set rest [expr {$rest / 94}]
            if {!$rest} {
                break
            }
        }
        if {![dict exists $taken $code]} {
            return [list $code [expr {$number + 1}]]
        }
        incr number
    }
}

proc split_dump {window source} {
    global scope flop_pins leaf_cells
    set work   $::env(POWER_WORK)
    set input  [open $source]
    set header {}
    set taken  [dict create]
    set path   {}
    set mapped {}
    set found_scope 0
    set ended  0
    while {[gets $input line] >= 0} {
        lappend header $line
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            {$scope} {
                lappend path [lindex $words 2]
                if {[join $path /] eq $scope} {
                    set found_scope 1
                }
            }
            {$upscope} {
                set path [lrange $path 0 end-1]
            }
            {$var} {
                dict set taken [lindex $words 3] 1
                set here [join $path /]
                if {($here ne $scope && ![string match $scope/* $here]) || [lindex $words 1] eq "real"} {
                    continue
                }
                lassign [lrange $words 2 4] width code name
                set owner [join [lrange $path [llength [split $scope /]] end] .]
                set range [lindex $words 5]
                if {[regexp {^\[(-?\d+):(-?\d+)\]$} $range -> msb lsb]} {
                    set bits {}
                    set step [expr {$msb >= $lsb ? -1 : 1}]
                    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
                        lappend bits $bit
                    }
                } elseif {$width == 1} {
                    set bits {{}}
                } else {
                    continue
                }
                set place 0
                foreach bit $bits {
                    set member [expr {$bit eq "" ? $name : "$name\[$bit\]"}]
                    set register [expr {$owner eq "" ? $member : "$owner.$member"}]
                    if {[dict exists $flop_pins $register]} {
                        lappend mapped [list $code $place $width [dict get $flop_pins $register]]
                    } elseif {$owner ne "" && [dict exists $leaf_cells $owner]} {
                        lappend mapped [list $code $place $width "[dict get $leaf_cells $owner]/$member"]
                    }
                    incr place
                }
            }
            {$enddefinitions} {
                set ended 1
                break
            }
        }
    }
    close $input
    if {!$ended} {
        fail "$window dump $source has no end of definitions"
    }
    if {!$found_scope} {
        fail "$window dump $source has no scope $scope"
    }

    # New scalars sit in a second copy of the scope path, after the original.
    set map_file $work/$window.map
    set header_file $work/$window.header
    set map [open $map_file w]
    set out [open $header_file w]
    foreach line [lrange $header 0 end-1] {
        puts $out $line
    }
    foreach level [split $scope /] {
        puts $out "\$scope module $level \$end"
    }
    set pins [dict create]
    set number 0
    foreach entry $mapped {
        lassign $entry code place width pin
        if {[dict exists $pins $pin]} {
            continue
        }
        lassign [scalar_code $number $taken] alias number
        dict set pins $pin $alias
        puts $map "$code $place $width $alias"
        puts $out "\$var wire 1 $alias $pin \$end"
    }
    foreach level [split $scope /] {
        puts $out "\$upscope \$end"
    }
    puts $out "\$enddefinitions \$end"
    close $out
    close $map

    set dump $work/$window.vcd
    set header_lines [llength $header]
    exec sh -c "cat '$header_file' > '$dump' && tail -n +[expr {$header_lines + 1}] '$source' | awk -f '$::split_file' '$map_file' - >> '$dump'"
    return [list $dump [dict size $pins]]
}

# Flop outputs and inputs that the dump leaves alone would take default
# activity, so the share of flops under the dump is held to a floor.
proc window_power {window source} {
    global scope flop_pins standard_cells macros annotated_min flops
    lassign [split_dump $window $source] dump mapped
    sta::redirect_string_begin
    read_vcd -scope $scope $dump
    set text [sta::redirect_string_end]
    if {![regexp {Annotated (\d+) pin activities} $text -> annotated]} {
        fail "read_vcd of $window printed no annotation count: $text"
    }
    set flop_annotated 0
    foreach pin [dict values $flop_pins] {
        if {[lindex [get_property [get_pins $pin] activity] 2] eq "vcd"} {
            incr flop_annotated
        }
    }
    set flop_pct [expr {100.0 * $flop_annotated / $flops}]
    set bare_inputs {}
    foreach port [all_inputs] {
        if {[lindex [get_property $port activity] 2] ni {vcd clock}} {
            lappend bare_inputs [get_full_name $port]
        }
    }
    if {[llength $bare_inputs]} {
        fail "$window dump leaves [llength $bare_inputs] inputs without activity, such as [lrange $bare_inputs 0 2]"
    }
    set first [exec grep -m1 {^#} $dump]
    set last  [exec sh -c "tail -n 4096 '$dump' | grep '^#' | tail -n 1"]
    set span_ns [expr {([string range $last 1 end] - [string range $first 1 end]) / 1000.0}]
    puts [format "idle_power: %s window %.1f ns, %d pins from the dump (%d mapped scalars), %d of %d flops (%.1f%%)" \
              $window $span_ns $annotated $mapped $flop_annotated $flops $flop_pct]
    if {$span_ns <= 0} {
        fail "$window dump spans no time"
    }
    if {$flop_pct < $annotated_min} {
        fail [format "%s dump annotates %.1f%% of the flops, under %.0f%%" $window $flop_pct $annotated_min]
    }
    if {[info exists ::first_annotated] && $annotated != $::first_annotated} {
        fail "$window dump annotates $annotated pins, the first window $::first_annotated"
    }
    set ::first_annotated $annotated

    sta::redirect_string_begin
    report_power -digits 6
    set total_text [sta::redirect_string_end]
    sta::redirect_string_begin
    report_power -instances $macros -digits 6
    set macro_text [sta::redirect_string_end]
    foreach line [split $total_text "\n"] {
        if {[regexp {^\s*(Group|Sequential|Combinational|Clock|Macro|Pad|Total)\s} $line]} {
            puts "idle_power: $window  $line"
        }
    }
    set total [report_total $total_text "design"]
    set macro [report_instances $macro_text [llength $macros]]
    return [list $total $macro]
}

# Total of the design report, in watts.
proc report_total {text what} {
    foreach line [split $text "\n"] {
        if {[regexp {^\s*Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+} $line -> internal switching leakage total]} {
            if {![string is double -strict $total]} {
                fail "unparsed total in the $what power report: $line"
            }
            return $total
        }
    }
    fail "no total in the $what power report"
}

# Sum over an instance report, one row for each instance, in watts.
proc report_instances {text expected} {
    set sum 0.0
    set rows 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage total name]
            && [string is double -strict $total]} {
            set sum [expr {$sum + $total}]
            incr rows
        }
    }
    if {$rows != $expected} {
        fail "instance power report has $rows rows for $expected banks"
    }
    return $sum
}

# ----------------------------------------------------------------------------
# Ratio
# ----------------------------------------------------------------------------

puts "idle_power: corner TT (typical, 0.7 V), $parasitics"
puts "idle_power: activity from the RTL simulation of the workload run, set on flop outputs by register name, on bank and clock-gate pins and on ports, and propagated through the logic by OpenSTA"

lassign [window_power full $::env(POWER_FULL_VCD)] full_total full_macro
lassign [window_power idle $::env(POWER_IDLE_VCD)] idle_total idle_macro

set full_mw [expr {1000.0 * ($full_total - $full_macro)}]
set idle_mw [expr {1000.0 * ($idle_total - $idle_macro)}]
puts [format "idle_power: full %.4f mW in all, %.4f mW in banks; idle %.4f mW in all, %.4f mW in banks" \
          [expr {1000.0 * $full_total}] [expr {1000.0 * $full_macro}] \
          [expr {1000.0 * $idle_total}] [expr {1000.0 * $idle_macro}]]
if {$full_mw <= 0.0} {
    fail "full-load standard-cell power is $full_mw mW"
}
set ratio_pct [expr {100.0 * $idle_mw / $full_mw}]
puts [format "IDLE_POWER full_mw %.4f idle_mw %.4f ratio_pct %.2f" $full_mw $idle_mw $ratio_pct]
if {$ratio_pct > $limit_pct} {
    puts [format "idle_power: FAIL, idle standard-cell power is %.2f%% of full load, over %.0f%%" $ratio_pct $limit_pct]
    exit 1
}
puts [format "idle_power: passed, %.2f%% of full load within %.0f%%" $ratio_pct $limit_pct]
exit 0
