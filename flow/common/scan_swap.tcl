# ============================================================================
# scan_swap.tcl : swap every DFFHQN flop for its SDFH scan twin
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable net
# ----------------------------------------------------------------------------

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    error "scan_swap: the design has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# SDFH has the same D, CLK and QN as DFFHQN, and adds SE and SI. The odb
# refuses swapMaster between masters with different pins, so each flop is
# rebuilt under its own name with its nets. QN keeps its polarity, and the
# chains invert at every stage, which the scan patterns must allow for.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
    }

    set name  [$inst getName]
    set nets  {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
}

# ----------------------------------------------------------------------------
# Leftovers
# ----------------------------------------------------------------------------

# Any other register would break the chains, so stop on one here. Banks and
# partitions are blocks with chains of their own, not registers of this level.
set plain {}
foreach register [all_registers -cells] {
    set ref [get_property $register ref_name]
    if {![string match SDFH* $ref] && [[[ord::get_db] findMaster $ref] getType] ne "BLOCK"} {
        lappend plain "[get_full_name $register] ([get_property $register ref_name])"
    }
}
if {[llength $plain]} {
    error "scan_swap: [llength $plain] registers have no scan twin: [lrange $plain 0 4]"
}

puts "scan_swap: $swapped flops swapped to SDFH, SE on [$enable_net getName]"
