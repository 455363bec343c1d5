source $::env(LAYOUT_PROCS)
source [file join [file dirname [info script]] checks.tcl]

# slow and fast corners in one session, so that hold is repaired at both
define_corners slow fast
foreach lib $::env(LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(DB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

# behind the tree the port delays take their reference pin from the registers' mean arrival
if {$::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_constraints $::env(FLOW_SDC)
if {$::env(CLOCK_TREE_BUILT)} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

foreach step $::env(STEPS) {
  source [file join [file dirname [info script]] $step.tcl]
}

finish_stage
