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
read_sdc $::env(VIEW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name foe_port_$corner $::env(VIEW_DIR)/foe_port_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/foe_port.lef
}
