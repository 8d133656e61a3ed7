# ============================================================================
# slvt_share.tcl : share of SLVT cells by level and overall
# ============================================================================

# Run in openroad with SLVT_PORT_DB, SLVT_TOP_DB or both set to final
# databases. With both, the design line counts the top's own cells and each
# partition instance's cells. Exits 1 where a share is over the limit.

set limit_pct 35.0

proc fail {message} {
    puts "slvt_share: FAIL, $message"
    exit 1
}

set levels {}
foreach {level name} {foe_port SLVT_PORT_DB foe_top SLVT_TOP_DB} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        if {![file isfile $::env($name)]} {
            fail "$name names a missing file $::env($name)"
        }
        lappend levels $level $::env($name)
    }
}
if {![llength $levels]} {
    fail "neither SLVT_PORT_DB nor SLVT_TOP_DB is set"
}

# ----------------------------------------------------------------------------
# Counts by flavour
# ----------------------------------------------------------------------------

# Fillers, decaps and taps carry no logic and are left out. Macros and
# partitions are counted apart, and any other cell must name its flavour.
proc count_level {level db_file} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $db_file
    set chip [$db getChip]
    if {$chip eq "NULL" || [[$chip getBlock] getName] ne $level} {
        fail "$db_file holds no block $level"
    }
    set block [$chip getBlock]
    set counts [dict create L 0 R 0 SL 0]
    set partitions 0
    set macros 0
    set unknown {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        if {[$master isBlock]} {
            if {$name eq "foe_port"} {
                incr partitions
            } else {
                incr macros
            }
            continue
        }
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
            || [regexp {^(DECAP|FILLER|TAPCELL)} $name]} {
            continue
        }
        if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
            lappend unknown $name
            continue
        }
        dict incr counts $flavour
    }
    odb::dbDatabase_destroy $db
    if {[llength $unknown]} {
        fail "$level has [llength $unknown] cells of no known flavour, such as [lrange [lsort -unique $unknown] 0 2]"
    }
    return [list $counts $partitions $macros]
}

proc report_share {level cells slvt} {
    global limit_pct failures
    if {$cells <= 0} {
        fail "$level has no cells"
    }
    set share [expr {100.0 * $slvt / $cells}]
    puts [format "SLVT level %s cells %d slvt %d share_pct %.2f" $level $cells $slvt $share]
    if {$share > $limit_pct} {
        puts [format "slvt_share: FAIL, %s is %.2f%% SLVT, over %.0f%%" $level $share $limit_pct]
        incr failures
    }
}

# ----------------------------------------------------------------------------
# Levels and design
# ----------------------------------------------------------------------------

set failures 0
set totals [dict create]
foreach {level db_file} $levels {
    lassign [count_level $level $db_file] counts partitions macros
    set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
    puts [format "slvt_share: %s LVT %d, RVT %d, SLVT %d; %d partitions and %d macros apart" \
              $level [dict get $counts L] [dict get $counts R] [dict get $counts SL] $partitions $macros]
    report_share $level $cells [dict get $counts SL]
    dict set totals $level [list $cells [dict get $counts SL] $partitions]
}

if {[dict exists $totals foe_port] && [dict exists $totals foe_top]} {
    lassign [dict get $totals foe_port] port_cells port_slvt
    lassign [dict get $totals foe_top] top_cells top_slvt copies
    if {$copies != 4} {
        fail "foe_top holds $copies partition instances, not 4"
    }
    report_share design [expr {$top_cells + $copies * $port_cells}] [expr {$top_slvt + $copies * $port_slvt}]
}

if {$failures} {
    exit 1
}
puts "slvt_share: passed"
exit 0
