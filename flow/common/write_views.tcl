# ============================================================================
# write_views.tcl : partition timing view and abstract, one corner
# ============================================================================

# One corner a session, because with several loaded the fast view takes the
# slow clock-to-output and hides hold misses at the top.
set corner  $::env(VIEW_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag     [dict get {slow SS fast FF typical TT} $corner]

# The platform's issue of each library. The kit also holds a later issue of
# the fast SIMPLE RVT library under another name, which must not be read
# beside it.
foreach flavour {L R SL} {
    foreach library [list \
        asap7sc7p5t_AO_${flavour}VT_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${flavour}VT_${tag}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${flavour}VT_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${flavour}VT_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${flavour}VT_${tag}_nldm_220123.lib] {
        read_liberty $lib_dir/$library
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
