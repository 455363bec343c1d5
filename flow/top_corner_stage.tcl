source $::env(LAYOUT_PROCS)
source $::env(LAYOUT_TIMING_PROCS)
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

# one corner a session, as sign-off times each: with both loaded, the ports' reference register is chosen
# for both corners at once, and hold at the inputs read up to 15 ps better at FF than sign-off found it
set corner $::env(CORNER)
define_corners $corner
foreach lib $::env(LIB_FILES) { read_liberty -corner $corner $lib }
read_db $::env(DB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
set ::clock_tree_built 1
read_constraints_on_routed_wires $::env(FLOW_SDC)

foreach step $::env(STEPS) {
  source [file join [file dirname [info script]] $step.tcl]
}

finish_stage
