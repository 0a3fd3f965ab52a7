# Routed database, its parasitics at both corners, then the flow SDC

# The port budgets count from the register nearest the mean clock arrival,
# which is chosen while the SDC is read. 5_route.sdc holds the choice made
# at the clock tree, 7.3 ps early at FF on the routed wires, and an input
# delay with a reference pin can't be replaced. So the flow SDC is read
# afresh after the routed parasitics, and they are read again for the
# SDC's port loads (runs/hold-three-timers.rst).
proc load_routed {spef} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/5_route.odb
  if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(IOMMU_FLOW_SDC)
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
