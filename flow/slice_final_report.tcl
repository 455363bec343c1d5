source $::env(LAYOUT_PROCS)
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] slice_report.tcl]

# one corner a session, on extracted parasitics
define_corners $::env(CORNER)
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(DB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
fail_unless_constrained

report_stage final_$::env(CORNER)
