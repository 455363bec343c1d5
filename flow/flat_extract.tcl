source $::env(LAYOUT_PROCS)
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(DB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)

# a routed database is extracted, a placed one only estimated from where its cells stand
if {$::env(ROUTED)} {
  # the routed top still has router violations, some of them shorts (listed as sign-off misses); their
  # nets are extracted as drawn rather than leaving the run without parasitics
  extract_past_open_nets -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(SPEF_OUT)
} else {
  estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
}
