# extracted parasitics of a routed database, written beside it
proc read_routed_parasitics {} {
  set spef [file rootname $::env(DB_IN)].spef
  extract_past_open_nets -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  return $spef
}

# The constraints pick the port reference register from the clock arrivals that stand when they are read, so the
# routed wires are extracted first, as sign-off reads its parasitics ahead of the constraints. Read ahead of any
# wires, they chose a register 24.5 ps ahead of the mean at SS on release 1.2's layout. The loads that the
# constraints set are timed only once the parasitics are read again
proc read_constraints_on_routed_wires {file} {
  set spef [read_routed_parasitics]
  read_constraints $file
  read_spef $spef
}
