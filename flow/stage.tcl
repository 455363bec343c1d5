source $::env(LAYOUT_PROCS)
source [file join [file dirname [info script]] load.tcl]

foreach step $::env(STEPS) {
  source [file join [file dirname [info script]] $step.tcl]
}

fail_unless_constrained
fail_on_illegal_macros
fail_on_open_supplies

write_db $::env(DB_OUT)
if {[info exists ::env(DEF_OUT)] && $::env(DEF_OUT) ne ""} {
  write_def $::env(DEF_OUT)
}
