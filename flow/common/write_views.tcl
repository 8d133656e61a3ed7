# ============================================================================
# write_views.tcl : partition timing view and abstract, one corner
# ============================================================================

# One corner a session, because with several loaded the fast view takes the
# slow clock-to-output and hides hold misses at the top.
set corner  $::env(VIEW_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag     [expr {$corner eq "slow" ? "SS" : "FF"}]

foreach flavour {L R SL} {
  foreach library [glob $lib_dir/asap7sc7p5t_*_${flavour}VT_${tag}_nldm_*.lib*] {
    if {![string match *FAKE* $library]} {
      read_liberty $library
    }
  }
}

read_db $::env(VIEW_DB)

# Routed views take the extracted parasitics and the built tree. Early
# views of a placed database estimate wires with ideal clocks.
set ::foe_write_views 1
if {[info exists ::env(VIEW_SPEF)]} {
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEW_SPEF)
} else {
    read_sdc $::env(VIEW_SDC)
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
}

# Mean register latency below the clock port, which the top's tree adds to
# the arrival at each partition's clock pin when it balances the leaves.
file mkdir $::env(VIEW_DIR)
set clock_file [open $::env(VIEW_DIR)/foe_port_clock_$corner.tcl w]
puts $clock_file [format "set ::port_clock_mean(%s) %.1f" $corner [mean_clock_arrival clk_core]]
close $clock_file

write_timing_model -library_name foe_port_$corner $::env(VIEW_DIR)/foe_port_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/foe_port.lef
}
