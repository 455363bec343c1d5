source [file join [file dirname [info script]] checks.tcl]

foreach lib $::env(LIB_FILES) { read_liberty $lib }

if {[info exists ::env(DB_IN)] && $::env(DB_IN) ne ""} {
  read_db $::env(DB_IN)
} else {
  foreach lef $::env(LEF_FILES) { read_lef $lef }
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
}

read_constraints $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
