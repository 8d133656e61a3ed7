# ============================================================================
# views_write.tcl : hand-off views of one routed level
# ============================================================================

proc views_fail {message} {
    puts "VIEWS FAIL $message"
    exit 1
}

foreach name {VIEWS_DB VIEWS_DIR VIEWS_WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        views_fail "$name is not set"
    }
}
if {![file isfile $::env(VIEWS_DB)]} {
    views_fail "missing database $::env(VIEWS_DB)"
}
file mkdir $::env(VIEWS_DIR) $::env(VIEWS_WORK)

set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : ""}]
if {$corner ni {"" slow typical fast}} {
    views_fail "VIEWS_CORNER must be slow, typical or fast, not $corner"
}

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

# The platform's issue of each library, as the flow and sign-off read them.
# The folder also holds a later SIMPLE RVT FF library of the same name.
if {$corner ne ""} {
    define_corners $corner
    set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set tag         [dict get {slow SS typical TT fast FF} $corner]
    set families    {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
    foreach flavour {L R SL} {
        foreach {family issue} $families {
            set library [glob -nocomplain $library_dir/asap7sc7p5t_${family}_${flavour}VT_${tag}_nldm_${issue}.lib*]
            if {[llength $library] != 1} {
                views_fail "no single $family ${flavour}VT $tag Liberty in $library_dir"
            }
            read_liberty [lindex $library 0]
        }
    }

    # Banks and partitions
    if {[info exists ::env(VIEWS_LIBS)]} {
        foreach library $::env(VIEWS_LIBS) {
            if {![file isfile $library]} {
                views_fail "missing Liberty $library"
            }
            read_liberty $library
        }
    }
}

if {[catch {read_db $::env(VIEWS_DB)} message]} {
    views_fail "database: $message"
}
set block  [ord::get_db_block]
set design [$block getName]
puts "VIEWS loaded $design from $::env(VIEWS_DB)"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The physical netlist keeps every instance with its supply pins, for LVS
# and for power. The logical one leaves out fill, taps and decaps.
if {[info exists ::env(VIEWS_NETLIST)] && $::env(VIEWS_NETLIST)} {
    set physical_only {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
                lappend physical_only [$master getName]
            }
        }
    }

    set removed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $physical_only} {
            incr removed
        }
    }
    if {$removed == 0} {
        views_fail "no fill, tap or decap instance in $design"
    }

    write_verilog -include_pwr_gnd $::env(VIEWS_DIR)/${design}_physical.v
    write_verilog -remove_cells $physical_only $::env(VIEWS_DIR)/${design}.v
    puts [format "VIEWS netlist %s: %d instances, %d of them fill, tap or decap" \
              $design [llength [$block getInsts]] $removed]
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {[info exists ::env(VIEWS_LEF)] && $::env(VIEWS_LEF)} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/${design}.lef
    puts "VIEWS abstract $design.lef"
}

if {$corner eq ""} {
    exit 0
}

# ----------------------------------------------------------------------------
# Constraints without drivers
# ----------------------------------------------------------------------------

# write_timing_model counts a driving cell into every input arc, the clock
# ports' included, so the model is written from a copy of the SDC without
# set_driving_cell. The partition's SDC leaves it out by itself where
# ::foe_write_views is set.
foreach name {VIEWS_SDC VIEWS_SPEF} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        views_fail "missing $name [expr {[info exists ::env($name)] ? $::env($name) : {}}]"
    }
}
set source [open $::env(VIEWS_SDC)]
set lines  [split [read $source] "\n"]
close $source

set kept    {}
set dropped 0
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
    } else {
        lappend kept $line
    }
}
if {[string match "*set_driving_cell*" [join $kept "\n"]]} {
    views_fail "set_driving_cell left in $::env(VIEWS_SDC) in a form not removed"
}
set sdc_file $::env(VIEWS_WORK)/[file rootname [file tail $::env(VIEWS_SDC)]].$corner.sdc
set copy [open $sdc_file w]
puts -nonewline $copy [join $kept "\n"]
close $copy
puts "VIEWS constraints $sdc_file, $dropped set_driving_cell lines left out"

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The SDC is read before the parasitics for the output loads, and again
# after them with the tree built, so that it takes the routed mean arrival.
set ::foe_write_views   1
set ::clock_tree_built  0
read_sdc $sdc_file
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set unlinked {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
        continue
    }
    if {[get_lib_cells -quiet */[$master getName]] eq ""} {
        lappend unlinked "[$inst getName] ([$master getName])"
    }
}
if {[llength $unlinked]} {
    views_fail "[llength $unlinked] instances without a Liberty view, first [lindex $unlinked 0]"
}

set model $::env(VIEWS_DIR)/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $model
if {![file isfile $model] || [file size $model] == 0} {
    views_fail "no timing model written to $model"
}
puts "VIEWS timing model [file tail $model] at $corner"
