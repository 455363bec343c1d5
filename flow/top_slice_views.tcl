source $::env(LAYOUT_PROCS)
source [file join [file dirname [info script]] checks.tcl]

# one corner a session, so that no view takes another corner's delays
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(DB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

# routed parasitics, and port delays from the registers' mean clock arrival as at sign-off
extract_for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set corner [string tolower $::env(CORNER)]
write_timing_model -library_name gsr_slice_$corner -cell_name gsr_slice $::env(VIEWS)/gsr_slice_$corner.lib

# mean clock arrival at the registers, from which the port budgets count, for the budget view
set arrival [open $::env(VIEWS)/gsr_slice_$corner.arrival w]
puts $arrival [format "clk %.3f" [mean_clock_arrival clk]]
close $arrival

# the slice's layers are closed over its body but for a 1 um margin at its edges, which keeps its real
# shapes so that the top can reach its pins; a body closed to the edge left no access point on any pin
if {$::env(WRITE_LEF)} {
  write_partition_abstract 1.0 $::env(VIEWS)/gsr_slice.lef
}
