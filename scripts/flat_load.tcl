# ============================================================================
# flat_load.tcl : whole hierarchy flat, one corner, in sta
# ============================================================================

# Run in sta (OpenSTA), which keeps the hierarchy of the netlists, so that
# each partition's SPEF is read under its own instance.

proc flat_fail {message} {
    puts "FLAT FAIL $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# openroad would flatten the netlists into its database and lose the
# partitions' own nets, which their SPEF describes.
if {[info commands ::ord::get_db] ne ""} {
    flat_fail "run in sta, not openroad"
}

if {![info exists ::env(FLAT_CORNER)] || $::env(FLAT_CORNER) ni {slow fast}} {
    flat_fail "FLAT_CORNER must be slow or fast"
}
set flat_corner $::env(FLAT_CORNER)

set flat_root [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(FOE_ROOT)]} {
    set ::env(FOE_ROOT) $flat_root
}

set top_results  $flat_root/build/top_flow/results/asap7/foe_top/eco
set port_results $flat_root/build/port_flow/results/asap7/foe_port/eco

set defaults [dict create \
    FLAT_TOP_NETLIST  $top_results/6_final.v \
    FLAT_TOP_SPEF     $top_results/6_final.spef \
    FLAT_PORT_NETLIST $port_results/6_final.v \
    FLAT_PORT_SPEF    $port_results/6_final.spef \
    FLAT_SDC          $flat_root/constraints/foe_top.func.sdc \
    FLAT_PARASITICS   spef]

set flat_files [dict create]
dict for {name value} $defaults {
    if {[info exists ::env($name)]} {
        set value $::env($name)
    }
    dict set flat_files $name $value
}

# Development runs on unrouted databases take the partitions' SPEF alone
# (port) or no parasitics at all (none). Their figures are not sign-off
# figures, and the scripts that source this file say so in every verdict.
set flat_parasitics [dict get $flat_files FLAT_PARASITICS]
switch -- $flat_parasitics {
    spef    { set needed {FLAT_TOP_NETLIST FLAT_PORT_NETLIST FLAT_SDC FLAT_TOP_SPEF FLAT_PORT_SPEF} }
    port    { set needed {FLAT_TOP_NETLIST FLAT_PORT_NETLIST FLAT_SDC FLAT_PORT_SPEF} }
    none    { set needed {FLAT_TOP_NETLIST FLAT_PORT_NETLIST FLAT_SDC} }
    default { flat_fail "FLAT_PARASITICS must be spef, port or none, not $flat_parasitics" }
}
set flat_development [expr {$flat_parasitics ne "spef"}]

foreach name $needed {
    set path [dict get $flat_files $name]
    if {![file isfile $path] || ![file readable $path]} {
        flat_fail "missing $name $path"
    }
    puts [format "FLAT input %-17s %s" $name $path]
}
if {$flat_development} {
    puts "FLAT DEVELOPMENT RUN: parasitics $flat_parasitics, figures are not sign-off figures"
}

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

# The corner is named slow or fast, because the SDC measures the mean
# arrival for the front end's gap only where a corner named slow is loaded.
define_corners $flat_corner

set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tag  [expr {$flat_corner eq "slow" ? "SS" : "FF"}]

# The families and issues of the platform's own corner lists. The folder
# also holds a later SIMPLE RVT FF library of the same name, which a glob
# would read as well.
set families {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

foreach flavour {L R SL} {
    foreach {family issue} $families {
        set library [glob -nocomplain $library_dir/asap7sc7p5t_${family}_${flavour}VT_${corner_tag}_nldm_${issue}.lib*]
        if {[llength $library] != 1} {
            flat_fail "no single ${family} ${flavour}VT $corner_tag Liberty in $library_dir"
        }
        read_liberty [lindex $library 0]
    }
}
read_liberty $library_dir/fakeregfile_64x64.lib

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

if {[catch {
    read_verilog [dict get $flat_files FLAT_TOP_NETLIST]
    read_verilog [dict get $flat_files FLAT_PORT_NETLIST]
    link_design foe_top
} message]} {
    flat_fail "netlist: $message"
}

# A module that is missing links as a black box with a warning only.
set partitions {u_port0 u_port1 u_port2 u_port3}
foreach partition $partitions {
    set instance [get_cells -quiet $partition]
    if {![llength $instance] || ![get_property $instance is_hierarchical]} {
        flat_fail "netlist: $partition is not linked to the partition's netlist"
    }
}

# Taps, fill and decap are physical only and have no Liberty view.
set unbound {}
set leaf_count 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        continue
    }
    incr leaf_count
    if {[get_property $cell liberty_cell] eq ""} {
        set master [get_property $cell ref_name]
        if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            lappend unbound "[get_full_name $cell] ($master)"
        }
    }
}
if {[llength $unbound]} {
    flat_fail "netlist: [llength $unbound] cells without a Liberty view, first [lindex $unbound 0]"
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# The SDC is read once before the parasitics, so that the output loads are
# set when the SPEF is reduced, and again after them with the tree built, so
# that the port budgets take the mean arrival of the routed tree.
set ::clock_tree_built 0
read_sdc [dict get $flat_files FLAT_SDC]

if {$flat_parasitics eq "spef"} {
    read_spef [dict get $flat_files FLAT_TOP_SPEF]
}
if {$flat_parasitics in {spef port}} {
    foreach partition $partitions {
        read_spef -path $partition [dict get $flat_files FLAT_PORT_SPEF]
    }
}

# A net that crosses into a partition is stitched from both files at the
# partition's pin, so a name that differs between netlist and SPEF leaves
# it partly annotated. Drivers without loads (the tree's dummy loads) have
# no wire and no SPEF entry.
if {$flat_parasitics eq "spef"} {
    with_output_to_variable annotation {
        report_parasitic_annotation -report_unannotated
    }
    set section ""
    set unannotated {}
    set partial {}
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found \d+ unannotated drivers} $line]} {
            set section unannotated
        } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
            set section partial
        } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section ne ""} {
            lappend $section $name
        } elseif {[string trim $line] ne ""} {
            flat_fail "annotation: unread line '$line'"
        }
    }
    if {$section ne "partial"} {
        flat_fail "annotation: report_parasitic_annotation gave no counts"
    }
    set loaded {}
    foreach name $unannotated {
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net eq "NULL" || ![llength $net]} {
            continue
        }
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend loaded $name
        }
    }
    puts [format "FLAT parasitics: %d drivers unannotated (%d with loads), %d partly annotated" \
              [llength $unannotated] [llength $loaded] [llength $partial]]
    if {[llength $loaded] || [llength $partial]} {
        flat_fail "annotation: [llength $loaded] loaded nets without parasitics, [llength $partial] partly annotated, first [lindex [concat $loaded $partial] 0]"
    }
}

set ::clock_tree_built 1
read_sdc [dict get $flat_files FLAT_SDC]
set_propagated_clock [all_clocks]

puts [format "FLAT loaded %s: %d leaf cells, %d register clock pins, parasitics %s" \
          $flat_corner $leaf_count [llength [all_registers -clock_pins]] $flat_parasitics]
