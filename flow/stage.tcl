source $::env(LAYOUT_PROCS)
source [file join [file dirname [info script]] load.tcl]

foreach step $::env(STEPS) {
  source [file join [file dirname [info script]] $step.tcl]
}

finish_stage
