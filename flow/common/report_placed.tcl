# ============================================================================
# report_placed.tcl : slow-corner timing, cells and Vt share when placed
# ============================================================================

# Run in openroad with REPORT_DB (a placed database) and REPORT_SDC (the
# level's functional SDC) in the environment, from the project's root.

set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {L R SL} {
    foreach library [glob $library_dir/asap7sc7p5t_*_${flavour}VT_SS_nldm_*.lib*] {
        if {![string match *FAKE* $library]} {
            read_liberty $library
        }
    }
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Taps, fill and decap are left out of the counts, as sign-off does.
set block [ord::get_db_block]
set cells 0
set flops 0
set area  0.0
array set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        incr flavours($flavour)
    }
    if {[string match SDFH* $name] || [string match DFF* $name]} {
        incr flops
    }
}
puts [format "report_placed: cells %d, flops %d, cell area %.0f um2" $cells $flops $area]
puts [format "report_placed: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%% of cells" \
          [expr {100.0 * $flavours(L) / $cells}] [expr {100.0 * $flavours(R) / $cells}] \
          [expr {100.0 * $flavours(SL) / $cells}]]

# ----------------------------------------------------------------------------
# Setup at the slow corner
# ----------------------------------------------------------------------------

report_wns
report_tns
puts "report_placed: [sta::endpoint_violation_count max] violating endpoints"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format summary

# Ports
report_checks -path_delay max -from [all_inputs] -group_path_count 3 -endpoint_path_count 1 -format summary
report_checks -path_delay max -to [all_outputs] -group_path_count 3 -endpoint_path_count 1 -format summary

# Register to register
set launch  [all_registers -clock_pins]
set capture [all_registers -data_pins]
report_checks -path_delay max -from $launch -to $capture \
    -group_path_count 5 -endpoint_path_count 1 -format summary
report_checks -path_delay max -from $launch -to $capture \
    -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
