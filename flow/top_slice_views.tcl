source [file join [file dirname [info script]] checks.tcl]

# one corner a session, so that no view takes another corner's delays
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(DB_IN)
read_constraints $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set corner [string tolower $::env(CORNER)]
write_timing_model -library_name gsr_slice_$corner -cell_name gsr_slice $::env(VIEWS)/gsr_slice_$corner.lib

# every layer that the slice uses is closed over its whole body, so the top routes over it on M7 alone
if {$::env(WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/gsr_slice.lef
}
