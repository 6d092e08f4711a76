# ============================================================================
# power.tcl : standard-cell power of one level from SAIF
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------

foreach liberty $::env(IDLE_POWER_LIBS) {
  read_liberty $liberty
}

if {$::env(IDLE_POWER_ODB) ne ""} {
  read_db $::env(IDLE_POWER_ODB)
} else {
  read_verilog $::env(IDLE_POWER_NETLIST)
  link_design $::env(IDLE_POWER_LEVEL)
}

read_sdc $::env(IDLE_POWER_SDC)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Before routing the wires are estimated from placement, which needs the
# platform's layer resistance and capacitance.
if {$::env(IDLE_POWER_SPEF) ne ""} {
  read_spef $::env(IDLE_POWER_SPEF)
} elseif {$::env(IDLE_POWER_ODB) ne ""} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Activity and power of each instance
# ----------------------------------------------------------------------------

foreach run $::env(IDLE_POWER_RUNS) {
  foreach scope $::env(IDLE_POWER_SCOPES) {
    read_saif -scope $scope $::env(IDLE_POWER_SAIF_[string toupper $run])
    puts "IDLE_POWER begin $run $scope"
    report_activity_annotation
    report_power -digits 6
    puts "IDLE_POWER end $run $scope"
  }
}
